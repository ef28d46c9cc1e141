# Testbench build for the Makefile

BENCH_THREADS ?= 6
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench binary of the RTL and bench files that design.json lists: $(1) object folder
# The kit's sequential cells give the clock gate cell its model.
define build_bench
	@mkdir -p $(dir $(1))
	@echo "simulator: bench build into $(1)"
	@poppy verilate --binary --timing -O1 -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module oakham_encap_tb -Mdir $(1) $(sort $(wildcard models/*.v)) $(BENCH_CELLS) \
		$$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
		> $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef
