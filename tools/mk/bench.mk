# Top-level testbench: every run of tests/cases/runs.txt in the simulator and in Verilator

BENCH_BUILD := build/tb
BENCH_TOP := mop_tb
BENCH_RTL := rtl/mop_pkg.sv $(filter-out rtl/mop_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(if $(shell grep -l "module ICGx1_ASAP7_75t_R" tests/models/*.sv 2>/dev/null),,$(BENCH_KIT_CELLS))
BENCH_MODELS := $(sort $(wildcard tests/models/*.sv)) $(BENCH_CELLS)
BENCH_TB := tb/mop_model.sv tb/mop_stimulus.sv tb/mop_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_RUNS := tests/cases/runs.txt
BENCH_PERIOD ?= 0.943
BENCH_CPUS ?= 0-3
BENCH_RANDOM_STARTS ?= 1 2 3
BENCH_PIN := taskset -c $(BENCH_CPUS)
BENCH_VERILATE := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# Sign-off builds the bench with Verilator itself, which departs from the simulator's own
# verilate mode in places (arrays of queues in classes), so that is the default here
BENCH_VERILATOR ?= verilator

# Pass only when the bench's own last line is BENCH PASS; Verilator appends lines of its own that start with "- "
define bench_verdict
tail_line=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ "$$tail_line" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then echo "pass  $(2)"; \
else echo "FAIL  $(2)  ($(1))"; misses="$$misses $(2)"; fi
endef

.PHONY: bench bench-verilator bench-random

bench:
	@mkdir -p $(BENCH_BUILD)/sim
	@misses=""; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/sim/$$name.log; \
	  $(BENCH_PIN) $(SIM) --threads 1 --build-threads 4 --cache $(BENCH_BUILD)/sim/cache \
	    --timescale 1ns/1ps --top $(BENCH_TOP) $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$name); \
	done < $(BENCH_RUNS); \
	if [ -n "$$misses" ]; then echo "bench failed:$$misses"; exit 1; fi

bench-verilator:
	@mkdir -p $(BENCH_BUILD)/verilator
	@$(BENCH_PIN) $(BENCH_VERILATOR) $(BENCH_VERILATE) --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) $(BENCH_FILES) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { echo "bench-verilator: build failed ($(BENCH_BUILD)/verilator/build.log)"; exit 1; }
	@misses=""; start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/verilator/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  $(BENCH_PIN) $(BENCH_BUILD)/verilator/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  run_end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log,$$name  $$(echo "$$run_end - $$run_start" | bc) s); \
	done < $(BENCH_RUNS); \
	end=$$(date +%s.%N); \
	echo "bench-verilator: all runs took $$(echo "$$end - $$start" | bc) s"; \
	if [ -n "$$misses" ]; then echo "bench-verilator failed:$$misses"; exit 1; fi

# The reset runs again from random start states of the design
bench-random:
	@mkdir -p $(BENCH_BUILD)/random
	@misses=""; \
	grep '+test=reset' $(BENCH_RUNS) > $(BENCH_BUILD)/random/runs.txt || { echo "bench-random: no reset runs"; exit 1; }; \
	for start in $(BENCH_RANDOM_STARTS); do \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'),start=$$start; \
	    log=$(BENCH_BUILD)/random/$$name.log; \
	    $(BENCH_PIN) $(SIM) --threads 1 --build-threads 4 --cache $(BENCH_BUILD)/random/cache \
	      --two-state=random:$$start --two-state-module mop_top \
	      --timescale 1ns/1ps --top $(BENCH_TOP) $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	      > $$log 2>&1; \
	    $(call bench_verdict,$$log,$$name); \
	  done < $(BENCH_BUILD)/random/runs.txt; \
	done; \
	if [ -n "$$misses" ]; then echo "bench-random failed:$$misses"; exit 1; fi
