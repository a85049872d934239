# Memory BIST on the routed top with its four routed partitions

BISTNET_OUT      ?= $(BUILD)/bistnet
BISTNET_CPUS     ?= 0-3
BISTNET_JOBS     ?= 4
BISTNET_RUN      := taskset -c $(BISTNET_CPUS)
BISTNET_FAULTS   ?= tests/cases/faults.txt
BISTNET_NET      ?= $(TOP_FINAL)/mop_top.v
BISTNET_PART_NET ?= $(PART_FINAL)/mop_part.v
BISTNET_BENCH    := tests/bist/mop_bist_top_tb.sv
BISTNET_FILES     = $(BISTNET_NET) $(BISTNET_PART_NET) tests/models/fakeram_256x128.sv $(PART_CELLS)
BISTNET_RTL_FILES = $(OWN_RTL) $(OWN_MODELS)
BISTNET_SIM_FLAGS := --seed 1 --timescale 1ns/1ps --threads 1
BISTNET_VERILATE  = --binary --timing -j $(BISTNET_JOBS) -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique
BISTNET_MODEL     = $(BISTNET_OUT)/verilated/Vmop_bist_top_tb
BISTNET_CASES     = $(shell sed -n 's/^\([a-z][a-z0-9_]*\) .*/\1/p' $(BISTNET_FAULTS)) clean

.PHONY: test-bist-netlist

# The netlists keep the macros under escaped names such as
# \u_staging.g_macro[0].u_sram.u_macro, which both simulators print in %m
# without the escape. The stuck-bit list's paths therefore match as they
# stand, and every faulty run must show exactly one macro taking its bit.
test-bist-netlist:
	@rm -rf $(BISTNET_OUT)/cases
	@mkdir -p $(BISTNET_OUT)/cases
	@$(MAKE) --no-print-directory -s $(PART_CELLS)
	@for file in $(BISTNET_NET) $(BISTNET_PART_NET) $(BISTNET_FAULTS) $(PART_CELLS); do \
	  test -f $$file || { echo "test-bist-netlist: no $$file"; exit 1; }; \
	done
	@awk '!/^#/ && NF && NF != 6 { print FILENAME ":" FNR ": expected six fields"; bad = 1 } END { exit bad }' $(BISTNET_FAULTS)
	@md5sum $(BISTNET_NET) $(BISTNET_PART_NET) | tee $(BISTNET_OUT)/netlists.md5

	@$(BISTNET_RUN) $(SIM_VERILATE) $(BISTNET_VERILATE) --top-module mop_bist_top_tb -Mdir $(BISTNET_OUT)/verilated \
	  $(BISTNET_BENCH) $(BISTNET_FILES) > $(BISTNET_OUT)/verilated.build.log 2>&1 \
	  || { echo "test-bist-netlist: build failed, see $(BISTNET_OUT)/verilated.build.log"; exit 1; }

	@started=`date +%s`; \
	$(MAKE) --no-print-directory -j $(BISTNET_JOBS) $(addprefix bistnet-case-,$(BISTNET_CASES)); \
	echo "$$((`date +%s` - started)) s for $(words $(BISTNET_CASES)) cases on CPUs $(BISTNET_CPUS)" > $(BISTNET_OUT)/elapsed.txt

	@grep -v '^#' $(BISTNET_FAULTS) | grep -v '^ *$$' > $(BISTNET_OUT)/cases/list; \
	echo "clean" >> $(BISTNET_OUT)/cases/list; \
	faults=0; flagged=0; clean=miss; \
	printf '%-18s %-9s %-9s %-9s %s\n' case expected rtl netlist result; \
	while read -r name macro addr bit value flag; do \
	  out=$(BISTNET_OUT)/cases/$$name; \
	  if [ "$$name" = clean ]; then \
	    want=00000000; lands=0; \
	  else \
	    want=`printf '%08x' $$((1 << flag))`; lands=1; faults=$$((faults + 1)); \
	  fi; \
	  result=""; \
	  grep -E '^(BIST_SIG|BIST PASS)' $$out.rtl.log > $$out.rtl.result; \
	  [ "`cat $$out.rtl.status`" = 0 ] && grep -q "^BIST PASS, BIST_FAIL $$want$$" $$out.rtl.log || result="$$result rtl"; \
	  for run in sim verilated; do \
	    grep -E '^(BIST_SIG|BIST PASS)' $$out.$$run.log > $$out.$$run.result; \
	    [ "`cat $$out.$$run.status`" = 0 ] \
	      && grep -q "^BIST PASS, BIST_FAIL $$want$$" $$out.$$run.log \
	      && cmp -s $$out.rtl.result $$out.$$run.result \
	      && [ "`grep -c '^fakeram_256x128: .* stuck at' $$out.$$run.log`" = $$lands ] \
	      || result="$$result $$run"; \
	  done; \
	  rtl_fail=`sed -n 's/^BIST .*BIST_FAIL \([0-9a-f]*\).*/\1/p' $$out.rtl.log | head -1`; \
	  net_fail=`sed -n 's/^BIST .*BIST_FAIL \([0-9a-f]*\).*/\1/p' $$out.sim.log | head -1`; \
	  if [ -z "$$result" ]; then \
	    printf '%-18s %-9s %-9s %-9s %s\n' $$name $$want "$$rtl_fail" "$$net_fail" pass; \
	    if [ "$$name" = clean ]; then clean=pass; else flagged=$$((flagged + 1)); fi; \
	  else \
	    printf '%-18s %-9s %-9s %-9s %s\n' $$name $$want "$$rtl_fail" "$$net_fail" "miss in$$result"; \
	  fi; \
	done < $(BISTNET_OUT)/cases/list; \
	grep -h "^BIST_SIG" $(BISTNET_OUT)/cases/clean.sim.log; \
	cat $(BISTNET_OUT)/elapsed.txt; \
	echo "test-bist-netlist: $$flagged of $$faults stuck bits flagged, clean run $$clean"; \
	[ $$faults -gt 0 ] && [ $$flagged -eq $$faults ] && [ $$clean = pass ]

# One case: the RTL run it is compared with, then the netlist in both simulators
bistnet-case-%:
	@set -f; \
	args=`awk -v name=$* '!/^#/ && $$1 == name { print "+stuck_macro=" $$2, "+stuck_addr=" $$3, "+stuck_bit=" $$4, "+stuck_value=" $$5, "+expect_fail=" $$6 }' $(BISTNET_FAULTS)`; \
	out=$(BISTNET_OUT)/cases/$*; \
	$(BISTNET_RUN) $(SIM) $(BISTNET_SIM_FLAGS) --top mop_bist_top_tb $(BISTNET_RTL_FILES) $(BISTNET_BENCH) \
	  $$args > $$out.rtl.log 2>&1; \
	echo $$? > $$out.rtl.status; \
	$(BISTNET_RUN) $(SIM) $(BISTNET_SIM_FLAGS) -nospecify --top mop_bist_top_tb $(BISTNET_BENCH) $(BISTNET_FILES) \
	  $$args > $$out.sim.log 2>&1; \
	echo $$? > $$out.sim.status; \
	$(BISTNET_RUN) $(BISTNET_MODEL) +verilator+seed+1 +verilator+rand+reset+2 $$args > $$out.verilated.log 2>&1; \
	echo $$? > $$out.verilated.status
