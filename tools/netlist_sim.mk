# Netlist simulations for the Makefile

SIM_NETLIST ?= build/flow/final.v
SIM_DIR ?= build/netlist_sim
SCAN_CHAINS ?= build/flow/scan_chains.txt
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_WAYS ?= $(or $(WAYS),4)
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACRO_MODELS := $(sort $(wildcard models/*.v))

.PHONY: scan-sim four-state-sim scan-sim-bad four-state-sim-bad

# Kit cell models under the Vt names of the netlist
$(SIM_DIR)/kit_cells.v: scripts/kit_cell_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/kit_cell_models.py $(SIM_CELL_DIR) $@

# Simulator run: $(1) run name, $(2) testbench top, $(3) netlist, $(4) plusargs
# The cells run without their specify blocks, from unknown values. The log and exit
# status are kept under the run name.
define run_netlist_sim
	@mkdir -p $(dir $(SIM_DIR)/$(1))
	@printf '%s\n' '// Written by tools/netlist_sim.mk' $(SIM_DIR)/kit_cells.v $(SIM_MACRO_MODELS) $(3) tb/$(2).sv > $(SIM_DIR)/$(1).f
	@echo "simulation: $(1), $(2) on $(3)"
	@start=$$(date +%s); \
	{ poppy sim -f $(SIM_DIR)/$(1).f --top $(2) --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4); echo $$? > $(SIM_DIR)/$(1).status; } 2>&1 \
		| tee $(SIM_DIR)/$(1).log | grep -v -E '^ +Time:'; \
	echo "simulation: $(1) exit $$(cat $(SIM_DIR)/$(1).status) after $$(( $$(date +%s) - start )) s"
endef

# Pass on exit 0 with the summary line: $(1) run name, $(2) summary words
define expect_pass
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" = 0 ] && grep -q '^$(2) PASS' $(SIM_DIR)/$(1).log; then \
		echo "simulation: $(1) passed"; \
	else echo "simulation: $(1) failed"; exit 1; fi
endef

# Pass only when the check itself failed, not the build: $(1) run name, $(2) summary words
define expect_fail
	@if [ "$$(cat $(SIM_DIR)/$(1).status)" != 0 ] && grep -q '$(2) FAIL' $(SIM_DIR)/$(1).log; then \
		echo "simulation: $(1) failed as it must"; \
	else echo "simulation: $(1) did not fail on its bad input"; exit 1; fi
endef

# Scan shift through every chain
scan-sim: $(SIM_DIR)/kit_cells.v $(SIM_NETLIST) $(SCAN_CHAINS)
	$(call run_netlist_sim,scan_shift,scan_shift_tb,$(SIM_NETLIST),+chains=$(SCAN_CHAINS))
	$(call expect_pass,scan_shift,SCAN SHIFT)

# Control outputs known after reset
four-state-sim: $(SIM_DIR)/kit_cells.v $(SIM_NETLIST)
	$(call run_netlist_sim,four_state,four_state_tb,$(SIM_NETLIST),+ways=$(SIM_WAYS))
	$(call expect_pass,four_state,FOUR STATE)

# Scan check on two flops swapped, one flop stuck and one wrong chain length
scan-sim-bad: $(SIM_DIR)/kit_cells.v $(SIM_NETLIST) $(SCAN_CHAINS)
	@python3 tests/cases/scan_chain_bad.py $(SIM_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/bad
	$(call run_netlist_sim,bad/scan_swap,scan_shift_tb,$(SIM_DIR)/bad/swap.v,+chains=$(SCAN_CHAINS))
	$(call expect_fail,bad/scan_swap,SCAN SHIFT)
	$(call run_netlist_sim,bad/scan_stuck,scan_shift_tb,$(SIM_DIR)/bad/stuck.v,+chains=$(SCAN_CHAINS))
	$(call expect_fail,bad/scan_stuck,SCAN SHIFT)
	$(call run_netlist_sim,bad/scan_lengths,scan_shift_tb,$(SIM_NETLIST),+chains=$(SIM_DIR)/bad/lengths.txt)
	$(call expect_fail,bad/scan_lengths,SCAN SHIFT)

# Four-state check on a valid flop that leaves reset unknown
four-state-sim-bad: $(SIM_DIR)/kit_cells.v $(SIM_NETLIST)
	@python3 tests/cases/four_state_bad.py $(SIM_NETLIST) $(SIM_DIR)/bad/four_state.v
	$(call run_netlist_sim,bad/four_state,four_state_tb,$(SIM_DIR)/bad/four_state.v,+ways=$(SIM_WAYS))
	$(call expect_fail,bad/four_state,FOUR STATE)
