# Tool commands for the Makefile

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# Synthesis: $(1) output folder
define run_synthesis
	@echo "synthesis: WAYS=$(WAYS), $(FLOW_PERIOD) ps, into $(1)"
	@SYNTH_DIR=$(1) RTL_FILES="$(RTL_FILES)" WAYS=$(WAYS) CORE_PERIOD=$(FLOW_PERIOD) SYNTH_THREADS=$(SYNTH_THREADS) \
		gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|^worst' $(1)/synth.log
	@if grep -E 'SDC-00[0-9].*constraints/' $(1)/synth.log; then echo "synthesis: a constraint failed"; exit 1; fi
endef

# Layout stage: $(1) script, $(2) log, $(3) further settings, $(4) threads if not PNR_THREADS
# A constraint that matches nothing is only a warning in the router's timer, so the log is searched for it.
define run_layout
	@echo "layout: $(1)"
	@FLOW_DIR=$(FLOW_DIR) CORE_PERIOD=$(FLOW_PERIOD) NETLIST=$(NETLIST) $(3) \
		laypnr -exit -no_splash -threads $(or $(4),$(PNR_THREADS)) -log $(2) $(1) > $(2).out 2>&1 \
		|| { grep -E 'ERROR|Error' $(2).out | tail -20; tail -20 $(2).out; exit 1; }
	@grep -E '^(stage|floorplan|scan|place|repair|report|check|clock|route|finish):' $(2).out | grep -v '^clock: macro ' || true
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(2).out; then echo "layout: a constraint matches nothing"; exit 1; fi
endef

# Libraries for equivalence
EQUIV_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))
EQUIV_MACROS := $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Equivalence in two steps: $(1) job folder, $(2) synthesized netlist, $(3) placed netlist, $(4) stages folder
# The RTL, as synthesis read it, is proved against the synthesized netlist with the hints
# of that run, and the synthesized netlist against the placed one without the scan
# outputs, which the chains rewire. One proof of the placed netlist against the RTL
# gave no answer in 900 s. The checker refuses a path through a link, so each step runs
# in the real folder.
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/layout/in
	@cp $(dir $(2))reference.v $(dir $(2))reference.v.boxes $(1)/rtl/in/
	@cp $(2) $(1)/rtl/in/synthesized.v
	@tclsh scripts/drop_scan_outputs.tcl $(2) $(1)/layout/in/synthesized.v
	@tclsh scripts/drop_scan_outputs.tcl $(3) $(1)/layout/in/placed.v
	@sed -e "s|@STAGES@|$(realpath $(4))|" -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBERTY) $(EQUIV_MACROS))|" tools/eqcheck_rtl.yaml > $(1)/rtl/job.yaml
	@sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBERTY) $(EQUIV_MACROS))|" tools/eqcheck_layout.yaml > $(1)/layout/job.yaml
	@for step in rtl layout; do \
		echo "equivalence: $$step step"; \
		( cd $$(realpath $(1)/$$step) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); status=$$?; \
		grep -E 'Verdict' $(1)/$$step/eqcheck.log | cut -c1-240; \
		if [ $$status -ne 0 ]; then echo "equivalence: $$step step exit $$status, not proved"; exit 1; fi; \
	done
endef
comma := ,

# Equivalence bad case: $(1) job folder, $(2) synthesized netlist, $(3) placed netlist
# with one gate changed
# The placed step must find the change. Only the checker's exit for a difference passes
# here, and a proof or no answer fails the target.
define run_equivalence_bad
	@rm -rf $(1) && mkdir -p $(1)/in
	@tclsh scripts/drop_scan_outputs.tcl $(2) $(1)/in/synthesized.v
	@tclsh scripts/drop_scan_outputs.tcl $(3) $(1)/in/placed.v
	@sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBERTY) $(EQUIV_MACROS))|" tools/eqcheck_layout.yaml > $(1)/job.yaml
	@echo "equivalence: $(3) against $(2), which must differ"
	@start=$$(date +%s); ( cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); status=$$?; \
		grep -E 'Found difference|suspect|Verdict' $(1)/eqcheck.log | cut -c1-240; \
		echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.log; then \
			echo "equivalence: the changed gate was not found"; exit 1; fi; \
		echo "equivalence: the changed netlist is not equivalent, as it must be"
endef

# ECO equivalence
# Equivalence of an ECO round with the frozen netlist: $(1) job folder, $(2) frozen
# netlist, $(3) netlist of the round. An ECO keeps every register and its name, so the
# two are compared register by register, with the scan ports and chains included.
define run_eco_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/frozen.v
	@cp $(3) $(1)/in/round.v
	@sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBERTY) $(EQUIV_MACROS))|" tools/eqcheck_eco.yaml > $(1)/job.yaml
	@echo "equivalence: $(3) against $(2)"
	@( cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); status=$$?; \
		grep -E 'Verdict' $(1)/eqcheck.log | cut -c1-240; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef
