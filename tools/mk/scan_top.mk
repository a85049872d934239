# Own netlist simulations of the routed top with its four routed partitions:
# a shift through every scan chain, and the control outputs after reset in
# four states. They take the partition's cell model file.

TOP_SIM_OUT          := $(TOP_BUILD)/sim
TOP_SIM_CPUS         ?= 6-8
TOP_SIM_RUN          := taskset -c $(TOP_SIM_CPUS)
TOP_SIM_NET          ?= $(TOP_FINAL)/mop_top.v
TOP_SIM_PART_NET     ?= $(PART_FINAL)/mop_part.v
TOP_SCAN_CHAINS      ?= $(TOP_FINAL)/scan_chains.tsv
TOP_SCAN_PART_CHAINS ?= $(PART_FINAL)/scan_chains.tsv
TOP_SIM_FILES         = $(TOP_SIM_NET) $(TOP_SIM_PART_NET) tests/models/fakeram_256x128.sv $(PART_CELLS)
TOP_SIM_FLAGS        := --seed 1 --timescale 1ns/1ps -nospecify

.PHONY: scan-top reset-top

scan-top: $(PART_CELLS)
	@mkdir -p $(TOP_SIM_OUT)
	$(TOP_SIM_RUN) python3 scripts/spares.py flops --netlist $(TOP_SIM_NET) $(TOP_SIM_PART_NET) \
	  --chains $(TOP_SCAN_CHAINS) $(TOP_SCAN_PART_CHAINS) | tee $(TOP_SIM_OUT)/flops.log; test $${PIPESTATUS[0]} -eq 0
	spine=$$(sed -n 's|^$(TOP_SIM_NET): \([0-9]*\) spare flip-flops off the chains.*|\1|p' $(TOP_SIM_OUT)/flops.log); \
	part=$$(sed -n 's|^$(TOP_SIM_PART_NET): \([0-9]*\) spare flip-flops off the chains.*|\1|p' $(TOP_SIM_OUT)/flops.log); \
	$(TOP_SIM_RUN) $(SIM) $(TOP_SIM_FLAGS) --top mop_top_scan_tb tests/scan/mop_top_scan_tb.sv $(TOP_SIM_FILES) \
	  +part_chains=$(TOP_SCAN_PART_CHAINS) +spine_chains=$(TOP_SCAN_CHAINS) \
	  +spine_spare_flops=$$spine +part_spare_flops=$$part > $(TOP_SIM_OUT)/scan.log 2>&1; \
	  status=$$?; grep -E "^(chain|SCAN|ERROR|FATAL)|error:" $(TOP_SIM_OUT)/scan.log | tail -20; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(TOP_SIM_OUT)/scan.log

reset-top: $(PART_CELLS)
	@mkdir -p $(TOP_SIM_OUT)
	$(TOP_SIM_RUN) $(SIM) $(TOP_SIM_FLAGS) --top mop_top_reset_tb tests/scan/mop_top_reset_tb.sv $(TOP_SIM_FILES) \
	  > $(TOP_SIM_OUT)/reset.log 2>&1; \
	  status=$$?; grep -E "control outputs|^(RESET|ERROR|FATAL)|error:" $(TOP_SIM_OUT)/reset.log | tail -12; \
	  [ $$status -eq 0 ] && grep -q "^RESET PASS" $(TOP_SIM_OUT)/reset.log
