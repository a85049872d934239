# ECO rounds on the routed top
# The repair runs on the layout constraints, which hold the functional and
# test modes' budgets together, so that a hold fix for one mode is held to
# the other's setup.

TOP_ECO = $(TOP_BUILD)/eco
TOP_ECO_RESULTS = $(TOP_ORFS)/results/asap7/mop_top/eco
TOP_ECO_MODES ?= func bist shift capture
TOP_ECO_ROUNDS ?= 3
# The repair keeps more hold in hand than the rounds ask for, because its own
# extraction reads hold better than the rounds' check does
TOP_ECO_HOLD_MARGIN ?= 6
# The rounds go on until every mode meets the top's targets (setup 33.6 ps,
# hold 5 ps)
TOP_ECO_SETUP_MARGIN ?= 34
TOP_ECO_HOLD_AIM ?= 5
# Delay cell for the ends that the check finds under the aim
TOP_ECO_HOLD_CELL ?= HB2xp67_ASAP7_75t_R
# A round that still misses these after the last round fails the stage
TOP_ECO_SETUP_BAR ?= 10
# The repair aims well above the target, because it judges the layout
# constraints, whose reference register differs from each mode's
TOP_ECO_REPAIR_SETUP_MARGIN ?= 50
# laypnr's hold repair keeps hold in hand at ends that meet narrowly; in the
# routed rounds it pads only the ends that miss
TOP_ECO_HOLD_ARGS ?= -hold_missed_only
TOP_ECO_CHECK_CPUS ?= 9 10 11 12 13 14
TOP_ECO_LIBS = $(call top_corner_libs,$(1)) $(TOP_PART_VIEWS)/mop_part_$(2).lib
TOP_ECO_FILL = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
top_corner_libs = $(foreach vt,$(TOP_VT),$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib

# Parasitics of one DEF (make eco-extract-top DEF=... SPEF=...)
TOP_ECO_EXTRACT = EXTRACT_LEFS="$(TOP_LEFS)" PLATFORM_DIR=$(ASAP7) taskset -c $(firstword $(TOP_ECO_CHECK_CPUS)) \
  openroad -exit -no_init -threads 1 flow/common/extract.tcl

# Timing of one database in every mode and corner, a session each, as many
# at once as TOP_ECO_CHECK_CPUS has cores; fails where a mode misses
define top_eco_check
	@mkdir -p $(3); i=0; cpus=($(TOP_ECO_CHECK_CPUS)); \
	for mode in $(TOP_ECO_MODES); do \
	  for corner in SS:slow TT:typical FF:fast; do \
	    name=$${corner%%:*}; view=$${corner##*:}; \
	    case $$name in SS) libs="$(call TOP_ECO_LIBS,SS,slow)";; TT) libs="$(call TOP_ECO_LIBS,TT,typical)";; *) libs="$(call TOP_ECO_LIBS,FF,fast)";; esac; \
	    ECO_LIBS="$$libs" ECO_DB=$(1) ECO_SPEF=$(2) ECO_SDC=constraints/mop_top/$$mode.sdc ECO_MODE=$$mode ECO_CORNER=$$name \
	      ECO_REPORT=$(3)/$${mode}_$$name.rpt taskset -c $${cpus[$$((i % $${#cpus[@]}))]} $(PNR) -exit -no_init -threads 1 \
	      flow/mop_top/eco_timing.tcl > $(3)/$${mode}_$$name.log 2>&1 & \
	    i=$$((i + 1)); if (( i % $${#cpus[@]} == 0 )); then wait; fi; \
	  done; \
	done; wait; \
	for mode in $(TOP_ECO_MODES); do for name in SS TT FF; do \
	  grep -h "^eco " $(3)/$${mode}_$$name.log || echo "eco $$mode $$name FAIL no result"; \
	done; done > $(3)/summary.txt; cat $(3)/summary.txt
endef

.PHONY: eco-top eco-check-top
eco-top:
	@mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/round0.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO)/round0.def
	set -e; round=0; \
	while :; do \
	  EXTRACT_DEF=$(TOP_ECO)/round$$round.def EXTRACT_SPEF=$(TOP_ECO)/round$$round.spef \
	    $(TOP_ECO_EXTRACT) > $(TOP_ECO)/round$$round.extract.log 2>&1 || { tail -5 $(TOP_ECO)/round$$round.extract.log; exit 1; }; \
	  $(MAKE) --no-print-directory eco-check-top TOP_ECO_DB=$(TOP_ECO)/round$$round.odb \
	    TOP_ECO_SPEF=$(TOP_ECO)/round$$round.spef TOP_ECO_CHECK=$(TOP_ECO)/round$$round.check; \
	  failing=$$(awk '$$1 == "eco" && ($$3 == "FAIL" || $$5 < $(TOP_ECO_SETUP_MARGIN) || $$7 < $(TOP_ECO_HOLD_AIM)) { print $$2 }' \
	    $(TOP_ECO)/round$$round.check/summary.txt | sort -u | tr '\n' ' '); \
	  if [ -z "$$failing" ]; then echo "ECO: round $$round meets the targets in every mode and corner"; break; fi; \
	  if [ $$round -ge $(TOP_ECO_ROUNDS) ]; then \
	    missing=$$(awk '$$1 == "eco" && ($$3 == "FAIL" || $$5 < $(TOP_ECO_SETUP_BAR) || $$7 < 0) { print $$2 }' \
	      $(TOP_ECO)/round$$round.check/summary.txt | sort -u | tr '\n' ' '); \
	    if [ -n "$$missing" ]; then echo "ECO: still failing after $$round rounds: $$missing"; exit 1; fi; \
	    echo "ECO: round $$round meets in every mode and corner, below the targets in: $$failing"; break; \
	  fi; \
	  next=$$((round + 1)); \
	  awk -v aim=$(TOP_ECO_HOLD_AIM) '/^min_delay\/hold/ { table = 1; next } /^Startpoint/ { table = 0 } \
	    table && $$2 ~ /^\(/ && $$5 + 0 < aim { print $$1 }' $(TOP_ECO)/round$$round.check/*.rpt | sort -u > $(TOP_ECO)/round$$next.hold_pins; \
	  ECO_LIBS_SS="$(call TOP_ECO_LIBS,SS,slow)" ECO_LIBS_TT="$(call TOP_ECO_LIBS,TT,typical)" ECO_LIBS_FF="$(call TOP_ECO_LIBS,FF,fast)" \
	    ECO_IN=$(TOP_ECO)/round$$round.odb ECO_OUT=$(TOP_ECO)/round$$next.odb ECO_SPEF=$(TOP_ECO)/round$$round.spef \
	    ECO_SDC=constraints/mop_top/layout.sdc ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_HOLD_ARGS="$(TOP_ECO_HOLD_ARGS)" \
	    ECO_HOLD_PINS=$(TOP_ECO)/round$$next.hold_pins ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_REPAIR_SETUP_MARGIN) PLATFORM_DIR=$(ASAP7) TOP_FLOW=flow/mop_top \
	    ECO_DONT_USE="$(TOP_FLOW_DONT_USE)" ECO_FILL_CELLS="$(TOP_ECO_FILL)" ECO_REPAIR_TCL=$(CURDIR)/tools/hooks/top_eco_repair.tcl \
	    $(TOP_PIN) $(PNR) -exit -no_init -threads $(TOP_CORES) flow/mop_top/eco.tcl > $(TOP_ECO)/round$$next.log 2>&1 \
	    || { tail -20 $(TOP_ECO)/round$$next.log; exit 1; }; \
	  grep -A3 "^ECO " $(TOP_ECO)/round$$next.log; \
	  round=$$next; \
	done; \
	cp $(TOP_ECO)/round$$round.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS_MAKE) FLOW_VARIANT=eco do-6_report do-gds

eco-check-top:
	$(call top_eco_check,$(TOP_ECO_DB),$(TOP_ECO_SPEF),$(TOP_ECO_CHECK))
