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

include tools/tools.mk

.PHONY: synth floorplan place pictures eqcheck early check-floorplan check-floorplan-bad check-floorplan-on ci-flow clean-flow force

# Stage inputs by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone
# for new content and never for a new date.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Synthesis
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

# Reports at both periods
$(FLOW_DIR)/6_report.sha: force $(FLOW_DIR)/5_detail_place.odb
	$(call write_stamp,$@,$(FLOW_DIR)/5_detail_place.odb flow/report.tcl $(FLOW_COMMON),PERIODS=943 980)

$(FLOW_DIR)/timing_980.txt: $(FLOW_DIR)/6_report.sha
	$(call run_layout,flow/report.tcl,$(FLOW_DIR)/6_report_943.log,CORE_PERIOD=943)
	$(call run_layout,flow/report.tcl,$(FLOW_DIR)/6_report_980.log,CORE_PERIOD=980)

place: $(FLOW_DIR)/timing_980.txt pictures

pictures: $(FLOW_DIR)/5_detail_place.odb
	$(call run_pictures,$(FLOW_DIR)/5_detail_place.def)

# Equivalence of the placed netlist with the RTL
eqcheck: $(FLOW_DIR)/5_detail_place.odb
	$(call run_equivalence,$(BUILD_DIR)/eqcheck,$(NETLIST),$(FLOW_DIR)/5_detail_place.v,$(SYNTH_DIR)/stages)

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
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha
