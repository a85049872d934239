# Flat timing of mop_top with its four partitions, in laypnr

# Each level's netlist and parasitics come from one sign-off output, so both
# are written from the same final database.
TOP_FLAT ?= build/top/flat
TOP_FLAT_MODES ?= func bist shift capture
TOP_FLAT_CORNERS ?= SS TT FF
TOP_FLAT_PART ?= build/signoff/mop_part
TOP_FLAT_TOP ?= build/signoff/mop_top
TOP_FLAT_CPUS ?= $(TOP_CPUS)
TOP_FLAT_THREADS ?= $(TOP_CORES)

# Standard cells of every threshold voltage, with CORNER replaced in the
# recipe. The SRAM model is typical only and serves every corner.
TOP_FLAT_LIBS = $(foreach vt,$(TOP_VT),$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_CORNER_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_CORNER_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_CORNER_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_CORNER_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_CORNER_nldm_220123.lib) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib

# One session for each mode and corner; every one runs, and any failure
# fails the target
.PHONY: flat-top
flat-top:
	@mkdir -p $(TOP_FLAT)
	@status=0; libs="$(TOP_FLAT_LIBS)"; \
	for mode in $(TOP_FLAT_MODES); do \
	  for corner in $(TOP_FLAT_CORNERS); do \
	    log=$(TOP_FLAT)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mop_top/$$mode.sdc \
	      FLAT_LIBS="$${libs//CORNER/$$corner}" FLAT_TOP_DIR=$(TOP_FLAT_TOP) FLAT_PART_DIR=$(TOP_FLAT_PART) \
	      FLAT_OUT=$(TOP_FLAT)/$${mode}_$$corner \
	      taskset -c $(TOP_FLAT_CPUS) $(PNR) -threads $(TOP_FLAT_THREADS) -exit -no_init scripts/flat_timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep "^flat " $$log || { echo "flat $$mode $$corner FAIL no result"; tail -5 $$log; }; \
	    grep -q "^flat $$mode $$corner PASS" $$log || status=1; \
	  done; \
	done; exit $$status

# Latency of clk by segment at each corner, on the same netlists and
# parasitics as flat timing (scripts/clock_latency.tcl)
TOP_LATENCY ?= build/top/latency
TOP_LATENCY_CORNERS ?= SS TT FF

.PHONY: clock-latency clock-latency-probe
clock-latency:
	@mkdir -p $(TOP_LATENCY)
	@status=0; libs="$(TOP_FLAT_LIBS)"; \
	for corner in $(TOP_LATENCY_CORNERS); do \
	  LATENCY_CORNER=$$corner LATENCY_SDC=constraints/mop_top/func.sdc LATENCY_LIBS="$${libs//CORNER/$$corner}" \
	    LATENCY_TOP_DIR=$(TOP_FLAT_TOP) LATENCY_PART_DIR=$(TOP_FLAT_PART) LATENCY_OUT=$(TOP_LATENCY)/$$corner.txt \
	    taskset -c $(TOP_FLAT_CPUS) $(PNR) -threads $(TOP_FLAT_THREADS) -exit -no_init scripts/clock_latency.tcl \
	    > $(TOP_LATENCY)/$$corner.log 2>&1 || status=1; \
	  grep "^latency " $(TOP_LATENCY)/$$corner.log || { echo "latency $$corner FAIL no result"; tail -5 $(TOP_LATENCY)/$$corner.log; }; \
	  grep -q "^latency $$corner PASS" $(TOP_LATENCY)/$$corner.log || status=1; \
	done; exit $$status

# The script on a bad input: the partition's parasitics given as the top's.
# It must fail.
clock-latency-probe:
	@mkdir -p $(TOP_LATENCY)/probe/layout $(TOP_LATENCY)/probe/parasitics
	cp $(TOP_FLAT_TOP)/layout/final.v $(TOP_LATENCY)/probe/layout/final.v
	cp $(TOP_FLAT_PART)/parasitics/SS.spef $(TOP_LATENCY)/probe/parasitics/SS.spef
	@libs="$(TOP_FLAT_LIBS)"; \
	LATENCY_CORNER=SS LATENCY_SDC=constraints/mop_top/func.sdc LATENCY_LIBS="$${libs//CORNER/SS}" \
	  LATENCY_TOP_DIR=$(TOP_LATENCY)/probe LATENCY_PART_DIR=$(TOP_FLAT_PART) LATENCY_OUT=$(TOP_LATENCY)/probe/SS.txt \
	  taskset -c $(TOP_FLAT_CPUS) $(PNR) -threads $(TOP_FLAT_THREADS) -exit -no_init scripts/clock_latency.tcl \
	  > $(TOP_LATENCY)/probe/SS.log 2>&1; \
	grep "^latency " $(TOP_LATENCY)/probe/SS.log; \
	if grep -q "^latency SS FAIL" $(TOP_LATENCY)/probe/SS.log; then echo "clock-latency-probe PASS: the script failed on the bad input"; \
	else echo "clock-latency-probe FAIL: the script did not fail on the bad input"; exit 1; fi
