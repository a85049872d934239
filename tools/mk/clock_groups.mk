# Clock arrival of the top's port register groups and clock domains at SS,
# TT and FF, a session each, and the hold cells by path class, on the final
# database with the ECO stage's last extraction

TOP_GROUPS = $(TOP_BUILD)/clock_groups
TOP_GROUPS_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_GROUPS_SPEF ?= $(lastword $(sort $(wildcard $(TOP_ECO)/round*.spef)))
TOP_GROUPS_MODE ?= func
TOP_GROUPS_CPUS ?= 12 13 14

.PHONY: clocks-top
clocks-top:
	@mkdir -p $(TOP_GROUPS) && rm -f $(TOP_GROUPS)/*.txt
	@test -n "$(TOP_GROUPS_SPEF)" || { echo "clocks-top: no extraction in $(TOP_ECO)"; exit 1; }
	cpus=($(TOP_GROUPS_CPUS)); i=0; \
	for corner in SS:slow TT:typical FF:fast; do \
	  name=$${corner%%:*}; \
	  case $$name in SS) libs="$(call TOP_ECO_LIBS,SS,slow)";; TT) libs="$(call TOP_ECO_LIBS,TT,typical)";; *) libs="$(call TOP_ECO_LIBS,FF,fast)";; esac; \
	  GROUPS_DB=$(TOP_GROUPS_DB) GROUPS_SPEF=$(TOP_GROUPS_SPEF) GROUPS_LIBS="$$libs" \
	    GROUPS_SDC=constraints/mop_top/$(TOP_GROUPS_MODE).sdc GROUPS_CORNER=$$name GROUPS_OUT=$(TOP_GROUPS)/$$name.txt \
	    GROUPS_HOLD=$$([ $$name = SS ] && echo 1 || echo 0) PLATFORM_DIR=$(ASAP7) \
	    taskset -c $${cpus[$$i]} $(PNR) -exit -no_init -threads 1 scripts/clock_groups.tcl > $(TOP_GROUPS)/$$name.log 2>&1 & \
	  i=$$((i + 1)); \
	done; wait; status=0; \
	for name in SS TT FF; do \
	  grep -q "^core port registers" $(TOP_GROUPS)/$$name.txt 2>/dev/null || { echo "clocks-top: $$name failed"; grep "FAIL" $(TOP_GROUPS)/$$name.log; status=1; }; \
	done; \
	cat $(TOP_GROUPS)/SS.txt $(TOP_GROUPS)/TT.txt $(TOP_GROUPS)/FF.txt 2>/dev/null; exit $$status
