# Project tests outside the sign-off bench: memory BIST and the latency probe

# Keep the including Makefile's default goal
OWN_GOAL := $(.DEFAULT_GOAL)

OWN_BUILD := build/owntests
OWN_RTL := rtl/mop_pkg.sv $(filter-out rtl/mop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OWN_MODELS := tests/models/fakeram_256x128.sv $(OWN_CELLS)
OWN_VERILATE := --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps
OWN_SEED ?= 1

.PHONY: test-bist test-bist-unit test-bist-top test-probe

test-bist: test-bist-unit test-bist-top

# March C- engine alone, staging and ring sizes
test-bist-unit:
	@mkdir -p $(OWN_BUILD)/unit
	@misses=""; \
	for halves in 1 2; do \
	  log=$(OWN_BUILD)/unit/sim_halves$$halves.log; \
	  $(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps -G HALVES=$$halves --top mop_bist_tb tests/bist/mop_bist_tb.sv \
	    rtl/mop_bist.sv rtl/mop_sram.sv tests/models/fakeram_256x128.sv > $$log 2>&1 \
	    && grep -q "BIST UNIT PASS" $$log || misses="$$misses sim/halves$$halves"; \
	  dir=$(OWN_BUILD)/unit/verilated_halves$$halves; \
	  log=$(OWN_BUILD)/unit/verilated_halves$$halves.log; \
	  $(SIM_VERILATE) $(OWN_VERILATE) -GHALVES=$$halves --top-module mop_bist_tb -Mdir $$dir \
	    tests/bist/mop_bist_tb.sv rtl/mop_bist.sv rtl/mop_sram.sv tests/models/fakeram_256x128.sv > $$log.build 2>&1 \
	    && $$dir/Vmop_bist_tb +verilator+seed+$(OWN_SEED) > $$log 2>&1 \
	    && grep -q "BIST UNIT PASS" $$log || misses="$$misses verilated/halves$$halves"; \
	done; \
	if [ -n "$$misses" ]; then echo "test-bist-unit failed:$$misses"; exit 1; fi; \
	echo "test-bist-unit passed"

# Whole packer over APB: one clean run, then one stuck bit in each macro
test-bist-top:
	@mkdir -p $(OWN_BUILD)/bist
	@test -f $(OWN_CELLS) || { echo "no clock gate model at $(OWN_CELLS)"; exit 1; }
	@dir=$(OWN_BUILD)/bist/verilated; \
	$(SIM_VERILATE) $(OWN_VERILATE) --top-module mop_bist_top_tb -Mdir $$dir \
	  $(OWN_RTL) $(OWN_MODELS) tests/bist/mop_bist_top_tb.sv > $(OWN_BUILD)/bist/verilated.build.log 2>&1 \
	  || { echo "test-bist-top: build failed, see $(OWN_BUILD)/bist/verilated.build.log"; exit 1; }
	@misses=""; \
	grep -v '^#' tests/cases/faults.txt | grep -v '^ *$$' > $(OWN_BUILD)/bist/faults.list; \
	echo "clean" >> $(OWN_BUILD)/bist/faults.list; \
	while read -r name macro addr bit value flag; do \
	  if [ "$$name" = clean ]; then \
	    args=""; \
	  else \
	    args="+stuck_macro=$$macro +stuck_addr=$$addr +stuck_bit=$$bit +stuck_value=$$value +expect_fail=$$flag"; \
	  fi; \
	  log=$(OWN_BUILD)/bist/$$name.verilated.log; \
	  $(OWN_BUILD)/bist/verilated/Vmop_bist_top_tb +verilator+seed+$(OWN_SEED) $$args > $$log 2>&1 \
	    && grep -q "^BIST PASS" $$log || misses="$$misses $$name/verilated"; \
	  log=$(OWN_BUILD)/bist/$$name.sim.log; \
	  $(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps --top mop_bist_top_tb $(OWN_RTL) $(OWN_MODELS) tests/bist/mop_bist_top_tb.sv \
	    $$args > $$log 2>&1 \
	    && grep -q "^BIST PASS" $$log || misses="$$misses $$name/sim"; \
	  echo "$$name: `grep -h -E '^BIST (PASS|FAIL)' $(OWN_BUILD)/bist/$$name.*.log | sort -u | tr '\n' ' '`"; \
	done < $(OWN_BUILD)/bist/faults.list; \
	grep -h "^BIST_SIG" $(OWN_BUILD)/bist/clean.sim.log; \
	if [ -n "$$misses" ]; then echo "test-bist-top failed:$$misses"; exit 1; fi; \
	echo "test-bist-top passed"

# Lane-to-staging and grant-to-output edges of every partition. PROBE_ARGS
# passes plusargs to both runs, such as +lane_budget=N or +grant_budget=N.
test-probe:
	@mkdir -p $(OWN_BUILD)/probe
	@test -f $(OWN_CELLS) || { echo "no clock gate model at $(OWN_CELLS)"; exit 1; }
	@misses=""; \
	dir=$(OWN_BUILD)/probe/verilated; \
	log=$(OWN_BUILD)/probe/verilated.log; \
	$(SIM_VERILATE) $(OWN_VERILATE) --top-module mop_probe_tb -Mdir $$dir \
	  $(OWN_RTL) $(OWN_MODELS) tests/probe/mop_probe_tb.sv > $$log.build 2>&1 \
	  && $$dir/Vmop_probe_tb +verilator+seed+$(OWN_SEED) $(PROBE_ARGS) > $$log 2>&1 \
	  && grep -q "^PROBE PASS" $$log || misses="$$misses verilated"; \
	log=$(OWN_BUILD)/probe/sim.log; \
	$(SIM) --seed $(OWN_SEED) --timescale 1ns/1ps --top mop_probe_tb $(OWN_RTL) $(OWN_MODELS) tests/probe/mop_probe_tb.sv \
	  $(PROBE_ARGS) > $$log 2>&1 \
	  && grep -q "^PROBE PASS" $$log || misses="$$misses sim"; \
	grep -h "^PROBE u_part" $$log; \
	if [ -n "$$misses" ]; then echo "test-probe failed:$$misses"; exit 1; fi; \
	echo "test-probe passed"

.DEFAULT_GOAL := $(OWN_GOAL)
