# oakham_encap build

WAYS ?= 4
FLOW_PERIOD ?= 943
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
NETLIST := $(SYNTH_DIR)/oakham_encap.v
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell grep -v '^\s*#' rtl/files.f),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/oakham_encap_func.sdc constraints/oakham_encap_scan_shift.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/oakham_encap_func.sdc
EARLY_DEF ?= $(FLOW_DIR)/5_detail_place.def
ROUTE_THREADS ?= 8

# Databases of this release
# A0 is the routed database of the RTL of rtl/ with spare cells in its free sites. B0
# follows from A0 by the timing rounds of eco/.
A0_DIR ?= $(BUILD_DIR)/a0
SIM_NETLIST ?= $(A0_DIR)/final.v
SCAN_CHAINS ?= $(A0_DIR)/scan_chains.txt

include tools/tools.mk
include tools/netlist_sim.mk
include tools/bench.mk
.DEFAULT_GOAL := synth

# Pictures from a DEF in OpenROAD's viewer: $(1) DEF, $(2) script
define run_pictures
	@echo "pictures: $(1)"
	@FLOW_DIR=$(FLOW_DIR) DEF_FILE=$(1) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -threads $(PNR_THREADS) -log $(FLOW_DIR)/pictures.log $(2) > $(FLOW_DIR)/pictures.out 2>&1 \
		|| { tail -20 $(FLOW_DIR)/pictures.out; exit 1; }
endef


.PHONY: synth floorplan place pictures clock-tree route route-picture congestion-picture equivalence early check-floorplan check-floorplan-bad check-floorplan-on ci-flow ci power-sources reports reports-bad own-checks signoff clean-flow force stress

# Stage inputs by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone
# for new content and never for a new date.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Synthesis of the RTL of rtl/, which the layout and the sign-off's equivalence read
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: force
	$(call write_stamp,$@,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),WAYS=$(WAYS) PERIOD=$(FLOW_PERIOD))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(SYNTH_DIR))

# Floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.sha: force $(NETLIST)
	$(call write_stamp,$@,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

# Scan flop swap
$(FLOW_DIR)/3_scan_swap.sha: force $(FLOW_DIR)/2_floorplan.odb
	$(call write_stamp,$@,$(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_DIR)/3_scan_swap.log)

# Global placement and scan stitching
$(FLOW_DIR)/4_global_place.sha: force $(FLOW_DIR)/3_scan_swap.odb
	$(call write_stamp,$@,$(FLOW_DIR)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/4_global_place.sha
	$(call run_layout,flow/global_place.tcl,$(FLOW_DIR)/4_global_place.log)

# Repair and detailed placement
$(FLOW_DIR)/5_detail_place.sha: force $(FLOW_DIR)/4_global_place.odb
	$(call write_stamp,$@,$(FLOW_DIR)/4_global_place.odb flow/detail_place.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/5_detail_place.sha
	$(call run_layout,flow/detail_place.tcl,$(FLOW_DIR)/5_detail_place.log)

# Placed reports at both periods
$(FLOW_DIR)/5_report.sha: force $(FLOW_DIR)/5_detail_place.odb
	$(call write_stamp,$@,$(FLOW_DIR)/5_detail_place.odb flow/report.tcl $(FLOW_COMMON),PERIODS=943 980)

$(FLOW_DIR)/timing_980.txt: $(FLOW_DIR)/5_report.sha
	$(call run_layout,flow/report.tcl,$(FLOW_DIR)/5_report_943.log,CORE_PERIOD=943)
	$(call run_layout,flow/report.tcl,$(FLOW_DIR)/5_report_980.log,CORE_PERIOD=980)

place: $(FLOW_DIR)/timing_980.txt pictures

pictures: $(FLOW_DIR)/5_detail_place.odb
	$(call run_pictures,$(FLOW_DIR)/5_detail_place.def,flow/pictures.tcl)

# Clock trees and repair at both corners
clock-tree: $(FLOW_DIR)/6_clock_tree.odb

$(FLOW_DIR)/6_clock_tree.sha: force $(FLOW_DIR)/5_detail_place.odb
	$(call write_stamp,$@,$(FLOW_DIR)/5_detail_place.odb flow/clock_tree.tcl constraints/oakham_encap_scan_shift.sdc $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/6_clock_tree.sha
	$(call run_layout,flow/clock_tree.tcl,$(FLOW_DIR)/6_clock_tree.log)

# Global routing and repair on its wires
$(FLOW_DIR)/7_global_route.sha: force $(FLOW_DIR)/6_clock_tree.odb
	$(call write_stamp,$@,$(FLOW_DIR)/6_clock_tree.odb flow/global_route.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/7_global_route.sha
	$(call run_layout,flow/global_route.tcl,$(FLOW_DIR)/7_global_route.log)

# Detailed routing, on more threads than the other stages
$(FLOW_DIR)/8_detail_route.sha: force $(FLOW_DIR)/7_global_route.odb
	$(call write_stamp,$@,$(FLOW_DIR)/7_global_route.odb flow/detail_route.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/8_detail_route.odb: $(FLOW_DIR)/8_detail_route.sha
	$(call run_layout,flow/detail_route.tcl,$(FLOW_DIR)/8_detail_route.log,,$(ROUTE_THREADS))

# Macro clock advance on the routed wires
$(FLOW_DIR)/8_clock_eco.sha: force $(FLOW_DIR)/8_detail_route.odb
	$(call write_stamp,$@,$(FLOW_DIR)/8_detail_route.odb flow/clock_eco.tcl $(FLOW_COMMON),PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/8_clock_eco.odb: $(FLOW_DIR)/8_clock_eco.sha
	$(call run_layout,flow/clock_eco.tcl,$(FLOW_DIR)/8_clock_eco.log,,$(ROUTE_THREADS))

# Filler cells, the final database and routed timing
$(FLOW_DIR)/9_finish.sha: force $(FLOW_DIR)/8_clock_eco.odb
	$(call write_stamp,$@,$(FLOW_DIR)/8_clock_eco.odb flow/finish.tcl $(FLOW_COMMON),PERIODS=943 980)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/9_finish.sha
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/9_finish.log)

# GDS by the layout viewer's merge of the DEF with the kit's cell layouts
# The viewer finds the LEF files of its technology file from the DEF's folder, so a copy
# with full paths is written first. The SRAMs of the kit have no layout and stay empty.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Merge of a database folder's final.def: $(1) folder
define merge_gds
	@echo "gds: merging $(1)/final.def with the cell layouts"
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' $(KIT_DIR)/KLayout/asap7.lyt > $(1)/klayout.lyt
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=oakham_encap -rd in_def=$(1)/final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; rm -f $(1)/final.gds; exit 1; }
	@grep -E 'ERROR|WARNING' $(1)/gds.log | sort | uniq -c | head -20 || true
	@if grep -q 'ERROR' $(1)/gds.log; then echo "gds: the merge reported errors"; rm -f $(1)/final.gds; exit 1; fi
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	$(call merge_gds,$(FLOW_DIR))

route: $(FLOW_DIR)/final.gds route-picture congestion-picture

# Spare cells on the routed database: the A0 database of this release
# The stage places the spare groups in free sites of the routed layout, ties their
# inputs, routes the new nets with every other wire held and puts the spare flops in
# the scan chains.
ECO_COMMON := eco/common.tcl eco/settings.tcl constraints/oakham_encap_scan_shift.sdc $(FLOW_COMMON)
SPARE_ECO := eco/spare_cells.tcl eco/spare_settings.tcl eco/cone_cells.tcl eco/length_claim_cells.tcl

.PHONY: a0 eco-picture eco-paths equivalence-a0 equivalence-a0-bad

a0: $(A0_DIR)/final.gds

$(A0_DIR)/inputs.sha: force $(FLOW_DIR)/final.def
	$(call write_stamp,$@,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/scan_chains.txt $(SPARE_ECO) $(ECO_COMMON),)

$(A0_DIR)/final.odb: $(A0_DIR)/inputs.sha
	$(call run_layout,eco/spare_cells.tcl,$(A0_DIR)/eco.log,ECO_FROM=$(FLOW_DIR) ECO_DIR=$(A0_DIR) ROUTE_THREADS=$(ROUTE_THREADS))

$(A0_DIR)/final.def $(A0_DIR)/final.v $(A0_DIR)/scan_chains.txt $(A0_DIR)/used_spares.csv: $(A0_DIR)/final.odb

$(A0_DIR)/final.gds: $(A0_DIR)/final.odb
	$(call merge_gds,$(A0_DIR))

# Equivalence of A0 with the RTL, in the two steps of the placed netlist's
equivalence-a0: $(A0_DIR)/final.def $(NETLIST)
	$(call run_equivalence,$(BUILD_DIR)/equivalence_a0,$(NETLIST),$(A0_DIR)/final.v,$(SYNTH_DIR)/stages)

# Equivalence bad case: A0's netlist with one AND2 made an OR2 must fail the proof
EQUIV_BAD_DIR := $(BUILD_DIR)/equivalence_a0_bad

equivalence-a0-bad: $(A0_DIR)/final.def $(NETLIST)
	@mkdir -p $(EQUIV_BAD_DIR)
	@tclsh tests/cases/equivalence_bad.tcl $(A0_DIR)/final.v $(EQUIV_BAD_DIR)/changed.v
	$(call run_equivalence_bad,$(EQUIV_BAD_DIR)/layout,$(NETLIST),$(EQUIV_BAD_DIR)/changed.v)

# Ends and paths of the spare stage, on its start and on A0, at SS and FF
eco-paths: $(A0_DIR)/final.def
	$(call run_layout,scripts/report_eco_paths.tcl,$(A0_DIR)/eco_paths_base.log,PATHS_DIR=$(FLOW_DIR) PATHS_REPORT=$(A0_DIR)/eco_paths_base.txt)
	$(call run_layout,scripts/report_eco_paths.tcl,$(A0_DIR)/eco_paths.log,PATHS_DIR=$(A0_DIR) PATHS_REPORT=$(A0_DIR)/eco_paths.txt)

# Picture of where the spare cells stand
eco-picture: $(A0_DIR)/final.def
	python3 flow/eco_picture.py $(A0_DIR)/final.def $(A0_DIR)/eco_cells.png --base $(FLOW_DIR)/final.def --lef $(KIT_LEFS) --labels

# Count of the spare stage
# The edited database is held to the counts that the stage wrote, against the routed
# database that it started from.
.PHONY: eco-count eco-count-bad eco-count-on

eco-count: $(A0_DIR)/eco_count.txt

$(A0_DIR)/eco_count.txt: $(A0_DIR)/final.odb scripts/count_eco.tcl
	$(call run_layout,scripts/count_eco.tcl,$(A0_DIR)/eco_count.log,COUNT_BASE=$(FLOW_DIR)/final.odb COUNT_EDITED=$(A0_DIR)/final.odb COUNT_EXPECTED=$(A0_DIR)/counts.txt COUNT_REPORT=$@)

eco-count-bad: $(A0_DIR)/final.odb
	@mkdir -p $(A0_DIR)/bad
	$(call run_layout,tests/cases/eco_count_bad.tcl,$(A0_DIR)/bad/make_bad.log,COUNT_EDITED=$(A0_DIR)/final.odb BAD_ODB=$(A0_DIR)/bad/shifted.odb REMOVED_ODB=$(A0_DIR)/bad/removed.odb)
	@echo "not a database" > $(A0_DIR)/bad/unreadable.odb
	@for case in shifted:base.cells.moved,pins.reconnected.against removed:cells.removed.against unreadable:cannot.read; do \
		name=$${case%%:*}; symptoms=$${case#*:}; \
		if $(MAKE) --no-print-directory eco-count-on ODB=$(A0_DIR)/bad/$$name.odb LOG=$(A0_DIR)/bad/count_$$name.log; then \
			echo "eco-count-bad: the count passed $$name.odb"; exit 1; fi; \
		for symptom in $$(echo $$symptoms | tr , ' '); do \
			if ! grep -q "check: .*$$symptom" $(A0_DIR)/bad/count_$$name.log.out; then \
				echo "eco-count-bad: the count failed on $$name.odb without $$symptom"; exit 1; fi; \
		done; \
		echo "eco-count-bad: the count failed on $$name.odb as it must"; \
	done

eco-count-on:
	$(call run_layout,scripts/count_eco.tcl,$(LOG),COUNT_BASE=$(FLOW_DIR)/final.odb COUNT_EDITED=$(ODB) COUNT_EXPECTED=$(A0_DIR)/counts.txt)

# Spare cells of A0
# The groups are held to eco/spare_settings.tcl: every input tied, every gate output
# open, the flops in the scan chains and an unused spare of each kind near every
# standard cell. Spares in the used list are exempt from the ties and open outputs.
SPARES_BAD_DIR := $(A0_DIR)/bad_spares
SPARES_OPTIONS := --settings eco/spare_settings.tcl --lef $(KIT_LEFS)
.PHONY: check-spares check-spares-bad

# Spares that a metal-only change takes into use are listed by that change, and the
# check fails without the list. A database with no change needs a list with only the
# header line.
USED_SPARES ?= $(A0_DIR)/used_spares.csv

check-spares: $(A0_DIR)/final.def
	python3 scripts/check_spares.py $(A0_DIR)/final.def $(SPARES_OPTIONS) --used $(USED_SPARES) --report $(A0_DIR)/spares.txt

# The check must fail on a floating input, an input on a real signal, a group taken out
# and a connected spare left out of the used list, and must pass the spare that is listed
check-spares-bad: $(A0_DIR)/final.def
	python3 tests/cases/spares_bad.py $(A0_DIR)/final.def $(SPARES_BAD_DIR) $(SPARES_OPTIONS) --used $(USED_SPARES)
	@cases=0; while IFS='|' read -r name expected listed; do \
		cases=$$((cases + 1)); \
		if python3 scripts/check_spares.py $(SPARES_BAD_DIR)/$$name.def $(SPARES_OPTIONS) --used $(SPARES_BAD_DIR)/$$name.csv \
			> $(SPARES_BAD_DIR)/$$name.log 2>&1; then \
			echo "check-spares-bad: the check passed $$name.def"; exit 1; fi; \
		if ! grep -qF "check: FAIL  $$expected" $(SPARES_BAD_DIR)/$$name.log; then \
			echo "check-spares-bad: the check failed on $$name.def without: $$expected"; exit 1; fi; \
		if [ -n "$$listed" ] && grep '^check: FAIL' $(SPARES_BAD_DIR)/$$name.log | grep -qwF "$$listed"; then \
			echo "check-spares-bad: the check failed the listed spare $$listed in $$name.def"; exit 1; fi; \
		echo "check-spares-bad: the check failed on $$name.def as it must"; \
	done < $(SPARES_BAD_DIR)/expected.txt; \
	test $$cases -eq 4 || { echo "check-spares-bad: $$cases cases, not 4"; exit 1; }

# Spare cells: area and power at TT, and the flops' clock arrivals at SS
.PHONY: spare-report spare-list metal-trial

# The list of spare cells in doc/ is written from A0 by this target
spare-list: $(A0_DIR)/final.def
	$(call run_layout,scripts/list_spares.tcl,$(A0_DIR)/spare_list.log,LIST_DATABASE=$(A0_DIR) SPARE_LIST=doc/spare_cells.csv)

spare-report: $(A0_DIR)/final.def
	$(call run_layout,scripts/report_spares.tcl,$(A0_DIR)/spares_tt.log,FLOW_DIR=$(A0_DIR) CORE_PERIOD=980 REPORT_CORNER=tt SPARE_REPORT=$(A0_DIR)/spares_tt.txt)
	$(call run_layout,scripts/report_spares.tcl,$(A0_DIR)/spares_ss.log,FLOW_DIR=$(A0_DIR) CORE_PERIOD=980 REPORT_CORNER=ss SPARE_REPORT=$(A0_DIR)/spares_ss.txt)

# Metal-only trial
# A copy of A0 takes one spare input off its tie and onto a signal, routed in metal. The
# frozen check that keeps the base layers must pass on it and fail on a copy with the
# spare moved by one site.
TRIAL_DIR := $(BUILD_DIR)/metal_trial

metal-trial: $(A0_DIR)/final.def
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	$(call run_layout,eco/metal_trial.tcl,$(TRIAL_DIR)/trial.log,ECO_FROM=$(A0_DIR) ECO_DIR=$(TRIAL_DIR) ROUTE_THREADS=$(ROUTE_THREADS))
	signoff run signoff/oakham_encap_metal_trial.toml --only frozen -D trial_def=$(TRIAL_DIR)/final.def --out $(TRIAL_DIR)/signoff_trial
	@if signoff run signoff/oakham_encap_metal_trial.toml --only frozen -D trial_def=$(TRIAL_DIR)/moved.def \
		--out $(TRIAL_DIR)/signoff_moved > $(TRIAL_DIR)/signoff_moved.out 2>&1; then \
		cat $(TRIAL_DIR)/signoff_moved.out; echo "metal-trial: the frozen check passed a spare moved by one site"; exit 1; fi
	@grep -E '^(FAIL|SIGNOFF)|fail ' $(TRIAL_DIR)/signoff_moved.out
	@if ! grep -q 'fail base_layers' $(TRIAL_DIR)/signoff_moved.out; then \
		echo "metal-trial: the moved spare failed for another reason"; exit 1; fi
	@echo "metal-trial: the frozen check failed on the moved spare as it must"

# Merge the cells, the macros and the clock trunk, then name the macros
# Each highlighted layer keeps only the pixels of its own colour, which drops the die
# outline that the viewer always draws. The trunk wires are thinner than a pixel at the
# final size, so they are widened by a pixel on each side first. Keep 32 colours, which
# brings the picture under 150 KB for runs/.
route-picture: $(FLOW_DIR)/final.def
	$(call run_pictures,$(FLOW_DIR)/final.def,flow/route_picture.tcl)
	@grep '^pictures:' $(FLOW_DIR)/pictures.out
	@convert \( $(FLOW_DIR)/final_routed_cells.png -channel RGB -evaluate multiply 0.6 +channel \) \
		\( $(FLOW_DIR)/final_routed_macros.png -separate -delete 1 -swap 0,1 -compose MinusSrc -composite -threshold 20% \
			-colorspace sRGB -fill '#36598f' -opaque white -transparent black \) -compose Over -composite \
		\( $(FLOW_DIR)/final_routed_trunk.png -separate -delete 2 -compose MinusSrc -composite -threshold 8% \
			-morphology Dilate Disk:1 -colorspace sRGB -fill red -opaque white -transparent black \) -compose Over -composite \
		-resize 800x $(FLOW_DIR)/final_routed.png
	@python3 flow/label_picture.py $(FLOW_DIR)/final_routed_labels.txt $(FLOW_DIR)/final_routed.png --names
	@convert $(FLOW_DIR)/final_routed.png -colors 32 $(FLOW_DIR)/final_routed_small.png
	@echo "pictures: wrote $(FLOW_DIR)/final_routed_small.png"

# Congestion map of the flow's own global route on the clock-tree placement
# The router draws no picture, so the script routes as the global route stage does and
# writes the router's gcell grid, which is drawn in Python. Six levels a channel keep
# the picture under 150 KB. A reduction to the 32 most used colours dropped the
# legend's overflow colour, which no gcell shows.
congestion-picture: $(FLOW_DIR)/6_clock_tree.odb
	$(call run_layout,flow/congestion_picture.tcl,$(FLOW_DIR)/7_congestion_map.log)
	@grep '^pictures:' $(FLOW_DIR)/7_congestion_map.log.out
	@python3 flow/congestion_map.py $(FLOW_DIR)/7_congestion_map.txt $(FLOW_DIR)/7_congestion_map_labels.txt $(FLOW_DIR)/7_congestion_map.png
	@python3 flow/label_picture.py $(FLOW_DIR)/7_congestion_map_labels.txt $(FLOW_DIR)/7_congestion_map.png --outline
	@convert $(FLOW_DIR)/7_congestion_map.png +dither -posterize 6 PNG8:$(FLOW_DIR)/7_congestion_map.png
	@echo "pictures: wrote $(FLOW_DIR)/7_congestion_map.png"

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_DIR)/5_detail_place.odb
	$(call run_equivalence,$(BUILD_DIR)/equivalence,$(NETLIST),$(FLOW_DIR)/5_detail_place.v,$(SYNTH_DIR)/stages)

# Constraints and taps before routing, on the placed DEF
early: $(EARLY_DEF)
	signoff run signoff/oakham_encap.toml --early $(EARLY_DEF)

# Floorplan and scan targets
check-floorplan: $(FLOW_DIR)/5_detail_place.odb
	$(call run_layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log,CHECK_ODB=$(FLOW_DIR)/5_detail_place.odb)

# The check must fail on a placement that breaks its targets
check-floorplan-bad: $(FLOW_DIR)/5_detail_place.odb
	@mkdir -p $(FLOW_DIR)/bad
	$(call run_layout,tests/cases/floorplan_bad.tcl,$(FLOW_DIR)/bad/make_bad.log)
	@if $(MAKE) --no-print-directory check-floorplan-on ODB=$(FLOW_DIR)/bad/bad.odb; then \
		echo "check-floorplan-bad: the check passed a bad placement"; exit 1; \
	else echo "check-floorplan-bad: the check failed as it must"; fi

check-floorplan-on:
	$(call run_layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/bad/check.log,CHECK_ODB=$(ODB))

ci-flow: $(FLOW_DIR)/5_detail_place.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha $(FLOW_DIR)/*.gds

# Proof of the egress credit
# The proof and its cover traces must pass. The same harness must fail on the credit of
# release 1.3 and on this release's credit with the later_credit bound taken out. Both
# proofs also show that at most two packets are open from the correction timing, and a
# task that ends in anything but PASS, a time-out included, fails the target. The units
# that must fail are written by absolute path, because patch refuses a relative output
# path through the build link.
FORMAL_DIR ?= $(BUILD_DIR)/formal
RELEASE_13 := d01f49f

.PHONY: formal formal-bad

formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: k-induction of the egress credit and of at most two open packets, and its cover traces, in $(FORMAL_DIR)"
	@rm -rf $(addprefix $(FORMAL_DIR)/credit_,prove reach)
	@sby -f -j 3 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby prove reach > $(FORMAL_DIR)/credit.log 2>&1; status=$$?; \
	failed=0; \
	for task in prove reach; do \
		verdict=$$(cut -d' ' -f1 $(FORMAL_DIR)/credit_$$task/status 2>/dev/null); \
		settings=$$(grep -hE '^(mode|depth|timeout) ' $(FORMAL_DIR)/credit_$$task/config.sby 2>/dev/null | paste -sd ' ' -); \
		engine=$$(grep -h -A1 '^\[engines\]' $(FORMAL_DIR)/credit_$$task/config.sby 2>/dev/null | tail -n 1); \
		echo "formal: $$task $${verdict:-did not run} ($$settings, $$engine)"; \
		grep -h 'Elapsed clock\|basecase\|induction\|failed assertion\|reached cover\|unreached cover' $(FORMAL_DIR)/credit_$$task/$$verdict 2>/dev/null; \
		if [ "$$verdict" != PASS ]; then failed=1; fi; \
	done; \
	if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "formal: sby exit $$status, the credit is not proved"; exit 1; fi
	@echo "formal: the credit and the open packet bound are proved"

formal-bad:
	@mkdir -p $(FORMAL_DIR)
	@git show $(RELEASE_13):rtl/descriptor_queue.sv > $(FORMAL_DIR)/descriptor_queue_release13.sv
	@patch --quiet -o $(abspath $(FORMAL_DIR))/descriptor_queue_without_later.sv rtl/descriptor_queue.sv < tests/cases/credit_without_later.patch
	@echo "formal-bad: bounded checks of release 1.3 and of the credit without later_credit"
	@rm -rf $(addprefix $(FORMAL_DIR)/credit_,release13 without_later)
	@FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f -j 2 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby release13 without_later \
		> $(FORMAL_DIR)/credit_bad.log 2>&1 || true
	@for task in release13 without_later; do \
		if ! grep -q '^FAIL' $(FORMAL_DIR)/credit_$$task/status; then \
			echo "formal-bad: $$task ended with $$(cat $(FORMAL_DIR)/credit_$$task/status), not a failure"; exit 1; fi; \
		if ! grep -q 'failed assertion credit_proof.credit_above_finish' $(FORMAL_DIR)/credit_$$task/logfile.txt; then \
			echo "formal-bad: $$task failed for another reason"; exit 1; fi; \
		grep -o 'failed assertion .*' $(FORMAL_DIR)/credit_$$task/logfile.txt; \
		echo "formal-bad: the proof failed on $$task as it must"; \
	done

# Proof of the length threshold
# The threshold must prove with every slip, one in the cycle after the admission of the
# packet ahead included (review row P8), and its cover traces must be reached. A task
# that ends in anything but PASS, a time-out included, fails the target.
THRESHOLD_TASKS := threshold threshold_reach

.PHONY: formal-threshold formal-threshold-bad

formal-threshold:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal-threshold: k-induction of the length threshold with a slip after an admission, and its cover traces, in $(FORMAL_DIR)"
	@rm -rf $(addprefix $(FORMAL_DIR)/credit_,$(THRESHOLD_TASKS))
	@sby -f -j 3 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby $(THRESHOLD_TASKS) > $(FORMAL_DIR)/threshold.log 2>&1; \
	status=$$?; \
	failed=0; \
	for task in $(THRESHOLD_TASKS); do \
		verdict=$$(cut -d' ' -f1 $(FORMAL_DIR)/credit_$$task/status 2>/dev/null); \
		settings=$$(grep -hE '^(mode|depth|timeout) ' $(FORMAL_DIR)/credit_$$task/config.sby 2>/dev/null | paste -sd ' ' -); \
		engine=$$(grep -h -A1 '^\[engines\]' $(FORMAL_DIR)/credit_$$task/config.sby 2>/dev/null | tail -n 1); \
		echo "formal-threshold: $$task $${verdict:-did not run} ($$settings, $$engine)"; \
		grep -h 'Elapsed clock\|basecase\|induction\|failed assertion\|reached cover\|unreached cover' $(FORMAL_DIR)/credit_$$task/$$verdict 2>/dev/null; \
		if [ "$$verdict" != PASS ]; then failed=1; fi; \
	done; \
	if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "formal-threshold: sby exit $$status, the threshold is not proved"; exit 1; fi
	@echo "formal-threshold: the threshold is proved with a slip after an admission, and the open packet bound with it"

# The threshold check must fail on the unit whose threshold is taken before the cycle's
# count and on the unit that admits a first beat after a slip that follows an admission
THRESHOLD_BAD_TASKS := threshold_before_count threshold_without_refusal

formal-threshold-bad:
	@mkdir -p $(FORMAL_DIR)
	@patch --quiet -o $(abspath $(FORMAL_DIR))/descriptor_queue_before_count.sv rtl/descriptor_queue.sv < tests/cases/threshold_before_count.patch
	@patch --quiet -o $(abspath $(FORMAL_DIR))/descriptor_queue_without_refusal.sv rtl/descriptor_queue.sv < tests/cases/threshold_without_refusal.patch
	@echo "formal-threshold-bad: bounded checks of the threshold taken before the cycle's count and of the admission after a slip that follows an admission"
	@rm -rf $(addprefix $(FORMAL_DIR)/credit_,$(THRESHOLD_BAD_TASKS))
	@FORMAL_DIR=$(abspath $(FORMAL_DIR)) sby -f -j 2 --prefix $(FORMAL_DIR)/credit tests/formal/credit.sby $(THRESHOLD_BAD_TASKS) \
		> $(FORMAL_DIR)/threshold_bad.log 2>&1 || true
	@for task in $(THRESHOLD_BAD_TASKS); do \
		if ! grep -q '^FAIL' $(FORMAL_DIR)/credit_$$task/status; then \
			echo "formal-threshold-bad: $$task ended with $$(cat $(FORMAL_DIR)/credit_$$task/status), not a failure"; exit 1; fi; \
		if ! grep -q 'failed assertion credit_proof.threshold_within_limit' $(FORMAL_DIR)/credit_$$task/FAIL; then \
			echo "formal-threshold-bad: $$task failed for another reason"; exit 1; fi; \
		grep -o 'failed assertion .*' $(FORMAL_DIR)/credit_$$task/FAIL; \
		echo "formal-threshold-bad: the threshold check failed on $$task as it must"; \
	done

# Layout reports of the routed database
# Each report fails on a broken limit, and each bad case passes only when its report
# fails on the limit that the case breaks.
REPORT_DIR := $(BUILD_DIR)/reports
REPORT_BAD_CASES := utilization vt clock_tree macro_hold

reports: $(A0_DIR)/final.def
	@mkdir -p $(REPORT_DIR)
	$(call run_layout,scripts/report_utilization.tcl,$(REPORT_DIR)/utilization_start.log,REPORT_DIR=$(REPORT_DIR) REPORT_STAGE=3_scan_swap)
	$(call run_layout,scripts/report_utilization.tcl,$(REPORT_DIR)/utilization_final.log,REPORT_DIR=$(REPORT_DIR) FLOW_DIR=$(A0_DIR))
	$(call run_layout,scripts/report_vt.tcl,$(REPORT_DIR)/vt.log,REPORT_DIR=$(REPORT_DIR) FLOW_DIR=$(A0_DIR))
	$(call run_layout,scripts/report_clock_tree.tcl,$(REPORT_DIR)/clock_tree_ss.log,REPORT_DIR=$(REPORT_DIR) REPORT_CORNER=ss FLOW_DIR=$(A0_DIR))
	$(call run_layout,scripts/report_clock_tree.tcl,$(REPORT_DIR)/clock_tree_ff.log,REPORT_DIR=$(REPORT_DIR) REPORT_CORNER=ff FLOW_DIR=$(A0_DIR))
	$(call run_layout,scripts/report_macro_hold.tcl,$(REPORT_DIR)/macro_hold.log,REPORT_DIR=$(REPORT_DIR) FLOW_DIR=$(A0_DIR))
	$(call run_layout,scripts/report_port_budgets.tcl,$(REPORT_DIR)/port_budgets.log,REPORT_DIR=$(REPORT_DIR) FLOW_DIR=$(A0_DIR))

reports-bad: $(foreach case,$(REPORT_BAD_CASES),report-bad-$(case))

# The starting utilization is the base's, which A0 does not hold
report-bad-%: $(A0_DIR)/final.def
	@mkdir -p $(REPORT_DIR)/bad
	$(call run_layout,tests/cases/$*_bad.tcl,$(REPORT_DIR)/bad/$*.log,REPORT_DIR=$(REPORT_DIR)/bad FLOW_DIR=$(if $(filter utilization,$*),$(FLOW_DIR),$(A0_DIR)))

# Stress runs of the testbench at full rate on the RTL of rtl/, STRESS_JOBS at a time
STRESS_DIR ?= $(BUILD_DIR)/stress
STRESS_RUNS ?= 2000
STRESS_PACKETS ?= 300
STRESS_JOBS ?= 5
STRESS_SEED ?= 1

$(STRESS_DIR)/bench/Voakham_encap_tb: design.json $(RTL_FILES) $(wildcard model/*.sv tb/*.sv models/*.v)
	$(call build_bench,$(STRESS_DIR)/bench)

# Replays of the directed cases and the drop rate test on the RTL of rtl/, each of which
# must pass
.PHONY: cases

cases: $(STRESS_DIR)/bench/Voakham_encap_tb
	@mkdir -p $(STRESS_DIR)/cases_run
	@failed=0; for case in tests/cases/*.txt drop_rate mixed_rate; do \
		name=$$(basename $$case .txt); \
		if [ $$case = drop_rate ] || [ $$case = mixed_rate ]; then plusargs="+test=$$case"; else plusargs="+test=drop_run +replay=$$case"; fi; \
		$< $$plusargs +period_ns=0.98 > $(STRESS_DIR)/cases_run/$$name.log 2>&1; \
		verdict=$$(grep -o 'BENCH [A-Z]*' $(STRESS_DIR)/cases_run/$$name.log | tail -1); \
		echo "cases: $$name: $${verdict:-no verdict}, $$(grep -o 'worst latency [0-9]* cycles\|[0-9.]* first beats per 1,000 cycles over' $(STRESS_DIR)/cases_run/$$name.log | tail -1 | sed 's/ over$$//')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "cases: $$failed cases did not pass"; exit 1; fi

stress: $(STRESS_DIR)/bench/Voakham_encap_tb
	tclsh tests/stress.tcl --bench $< --runs $(STRESS_RUNS) --packets $(STRESS_PACKETS) --jobs $(STRESS_JOBS) \
		--seed $(STRESS_SEED) --out $(STRESS_DIR) --label "on $(abspath rtl)"

# Test command of the README, run by continuous integration
ci:
	signoff run signoff/oakham_encap.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD_DIR)/signoff_ci
	$(MAKE) --no-print-directory ci-flow

# Bump sites of the routed die as sign-off power sources
power-sources: $(FLOW_DIR)/final.def
	python3 scripts/bump_sites.py $(FLOW_DIR)/final.def signoff/oakham_encap_power.toml

# Whole sign-off of A0 and of B0 from its ECO rounds, and the project's own checks, outside continuous integration
# The own checks run even when the sign-off fails, and either failure fails the target.
OWN_CHECKS := reports reports-bad equivalence-a0 equivalence-a0-bad eco-count eco-count-bad eco-picture check-spares check-spares-bad spare-report metal-trial scan-sim scan-sim-bad four-state-sim four-state-sim-bad touches-bad views views-bad

own-checks: $(OWN_CHECKS)

# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: route a0 power-sources
	@status=0; signoff run signoff/oakham_encap.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff_a0 || status=1; \
	$(MAKE) --no-print-directory b0 || status=1; \
	signoff run signoff/oakham_encap_b0.toml $(SIGNOFF_FLAGS) -D a0_dir=$(A0_DIR) -D b0_dir=$(B0_DIR) --out $(B0_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# B0 timing ECO
# Each round is a stage on the routed database of the round before, the first on A0's
# final database, which make never rebuilds from here. A round is redone when the
# content of its inputs changes, and every round gets its touch count, its Vt share and
# a proof against A0's routed netlist.
B0_DIR ?= $(BUILD_DIR)/b0
B0_ROUNDS := $(shell ls eco/round_*.tcl 2>/dev/null | sed -e 's|eco/round_||' -e 's|\.tcl$$||' | sort -n)
B0_LAST := $(B0_DIR)/round_$(lastword $(B0_ROUNDS))
B0_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff_b0
.PHONY: b0 b0-round signoff-b0 touches-bad touches-on

b0:
	@for round in $(B0_ROUNDS); do \
		echo "b0: round $$round"; \
		$(MAKE) --no-print-directory b0-round ROUND=$$round || exit 1; \
	done
	@$(MAKE) --no-print-directory $(B0_DIR)/final.gds

# One round, by number
ROUND ?= 1
ROUND_DIR := $(B0_DIR)/round_$(ROUND)
ROUND_FROM := $(if $(filter 1,$(ROUND)),$(A0_DIR),$(B0_DIR)/round_$(shell expr $(ROUND) - 1))

b0-round: $(ROUND_DIR)/touches.txt $(ROUND_DIR)/reports/vt_final.txt $(ROUND_DIR)/equivalence/proved

$(ROUND_DIR)/inputs.sha: force $(ROUND_FROM)/final.odb
	$(call write_stamp,$@,$(ROUND_FROM)/final.odb $(ROUND_FROM)/final.spef eco/round_$(ROUND).tcl $(ECO_COMMON),ROUND=$(ROUND))

$(ROUND_DIR)/final.odb: $(ROUND_DIR)/inputs.sha
	$(call run_layout,eco/round_$(ROUND).tcl,$(ROUND_DIR)/round.log,ECO_FROM=$(ROUND_FROM) ECO_DIR=$(ROUND_DIR) ROUTE_THREADS=$(ROUTE_THREADS))

# Touches of this round and of all rounds up to it
$(ROUND_DIR)/touches.txt: $(ROUND_DIR)/final.odb scripts/count_touches.tcl
	$(call run_layout,scripts/count_touches.tcl,$(ROUND_DIR)/touches.log,COUNT_BASE=$(A0_DIR)/final.odb COUNT_ROUNDS="$(foreach round,$(shell seq 1 $(ROUND)),$(B0_DIR)/round_$(round)/final.odb)" COUNT_REPORT=$@)

$(ROUND_DIR)/reports/vt_final.txt: $(ROUND_DIR)/final.odb
	$(call run_layout,scripts/report_vt.tcl,$(ROUND_DIR)/vt.log,FLOW_DIR=$(ROUND_DIR) REPORT_DIR=$(ROUND_DIR)/reports)

$(ROUND_DIR)/equivalence/proved: $(ROUND_DIR)/final.odb
	$(call run_eco_equivalence,$(ROUND_DIR)/equivalence,$(A0_DIR)/final.v,$(ROUND_DIR)/final.v)
	@echo "$(ROUND_DIR)/final.v equals $(A0_DIR)/final.v" > $@

# The last round is the B0 database
$(B0_DIR)/final.def: $(B0_LAST)/final.odb
	@for file in final.odb final.def final.v final.spef; do cp $(B0_LAST)/$$file $(B0_DIR)/$$file; done
	@cp $(A0_DIR)/used_spares.csv $(B0_DIR)/used_spares.csv
	@echo "b0: $(B0_LAST) copied to $(B0_DIR), with A0's list of used spares"

$(B0_DIR)/final.gds: $(B0_DIR)/final.def
	$(call merge_gds,$(B0_DIR))

signoff-b0: b0
	signoff run signoff/oakham_encap_b0.toml -D a0_dir=$(A0_DIR) -D b0_dir=$(B0_DIR) --out $(B0_SIGNOFF_OUT)

# The counter must fail on a database over the budget, on one with a spare cell touched
# and on one that it cannot read
touches-bad: $(A0_DIR)/final.odb
	@mkdir -p $(B0_DIR)/bad
	$(call run_layout,tests/cases/touch_budget_bad.tcl,$(B0_DIR)/bad/make_bad.log,COUNT_BASE=$(A0_DIR)/final.odb BAD_ODB=$(B0_DIR)/bad/resized.odb SPARE_ODB=$(B0_DIR)/bad/spare.odb)
	@echo "not a database" > $(B0_DIR)/bad/unreadable.odb
	@for case in resized:over.the.budget spare:spare.cells.touched unreadable:cannot.read; do \
		name=$${case%%:*}; symptom=$${case#*:}; \
		if $(MAKE) --no-print-directory touches-on ODB=$(B0_DIR)/bad/$$name.odb LOG=$(B0_DIR)/bad/count_$$name.log; then \
			echo "touches-bad: the counter passed $$name.odb"; exit 1; fi; \
		if ! grep -q "check: .*$$symptom" $(B0_DIR)/bad/count_$$name.log.out; then \
			echo "touches-bad: the counter failed on $$name.odb for another reason"; exit 1; fi; \
		echo "touches-bad: the counter failed on $$name.odb as it must"; \
	done

touches-on:
	$(call run_layout,scripts/count_touches.tcl,$(LOG),COUNT_BASE=$(A0_DIR)/final.odb COUNT_ROUNDS=$(ODB))

# Hand-off views
# Each revision's views are written from its routed database as it stands, which these
# targets never rebuild: A0 comes from the route target and B0 from its ECO rounds.
# A database folder must hold final.odb and final.gds, as the B0 rounds leave them in
# B0_DIR. The floorplan is frozen for B0, so the abstracts of both revisions are held
# to the A0 die.
VIEWS_DIR ?= $(BUILD_DIR)/views
A0_DEF ?= $(A0_DIR)/final.def

.PHONY: views views-a0 views-b0 views-bad

# Views of one database: $(1) database folder, $(2) views folder, $(3) core period
# Every corner's timing model and SPEF come from a session of their own.
define write_views
	@test -f $(1)/final.odb -a -f $(1)/final.gds || { echo "views: $(1) holds no final.odb and final.gds"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/work
	@echo "views: $(1) into $(2) at $(3) ps"
	$(call run_layout,flow/views/block.tcl,$(2)/work/block.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2))
	$(call run_layout,flow/views/timing.tcl,$(2)/work/timing_ss.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2) VIEWS_CORNER=ss CORE_PERIOD=$(3))
	$(call run_layout,flow/views/timing.tcl,$(2)/work/timing_tt.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2) VIEWS_CORNER=tt CORE_PERIOD=$(3))
	$(call run_layout,flow/views/timing.tcl,$(2)/work/timing_ff.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2) VIEWS_CORNER=ff CORE_PERIOD=$(3))
	$(call run_layout,flow/views/constraints.tcl,$(2)/work/func.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2) VIEWS_MODE=func CORE_PERIOD=$(3))
	$(call run_layout,flow/views/constraints.tcl,$(2)/work/scan_shift.log,VIEWS_DATABASE=$(1) VIEWS_DIR=$(2) VIEWS_MODE=scan_shift CORE_PERIOD=$(3))
	$(call run_layout,scripts/list_spares.tcl,$(2)/work/spares.log,LIST_DATABASE=$(1) SPARE_LIST=$(2)/spare_cells.csv)
	@cp $(1)/final.gds $(2)/oakham_encap.gds
	@echo "views: copied $(1)/final.gds"
	python3 scripts/check_views.py $(2) $(A0_DEF)
endef

views: views-a0 views-b0

views-a0:
	$(call write_views,$(A0_DIR),$(VIEWS_DIR)/a0,980)

views-b0:
	$(call write_views,$(B0_DIR),$(VIEWS_DIR)/b0,943)

# The check must fail on copies of the A0 views with a renamed port and a wrong size
views-bad:
	python3 tests/cases/views_bad.py $(VIEWS_DIR)/a0 $(A0_DEF) $(VIEWS_DIR)/a0_bad
