# Partition port budgets from flat timing of both levels, in laypnr

# Same netlists, parasitics and cells as flat-top: setup at SS, hold at FF
PORT_BUDGETS ?= build/budgets/port
PORT_BUDGETS_MODE ?= func
PORT_BUDGETS_CORNERS ?= SS FF
PORT_BUDGETS_PART ?= $(TOP_FLAT_PART)
PORT_BUDGETS_TOP ?= $(TOP_FLAT_TOP)
PORT_BUDGETS_CPUS ?= $(TOP_FLAT_CPUS)
PORT_BUDGETS_THREADS ?= $(TOP_FLAT_THREADS)

# One session for each corner; both run, and any failure fails the target
.PHONY: port-budgets
port-budgets:
	@mkdir -p $(PORT_BUDGETS)
	@status=0; libs="$(TOP_FLAT_LIBS)"; mode=$(PORT_BUDGETS_MODE); \
	for corner in $(PORT_BUDGETS_CORNERS); do \
	  log=$(PORT_BUDGETS)/$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mop_top/$$mode.sdc \
	    FLAT_LIBS="$${libs//CORNER/$$corner}" FLAT_TOP_DIR=$(PORT_BUDGETS_TOP) FLAT_PART_DIR=$(PORT_BUDGETS_PART) \
	    FLAT_OUT=$(PORT_BUDGETS)/$${mode}_$$corner \
	    taskset -c $(PORT_BUDGETS_CPUS) $(PNR) -threads $(PORT_BUDGETS_THREADS) -exit -no_init scripts/port_budgets.tcl \
	    > $$log 2>&1 || status=1; \
	  grep "^budget\|^untimed " $$log; \
	  grep -q "^budgets $$mode $$corner PASS" $$log || { status=1; grep -q "^budgets " $$log || { echo "budgets $$mode $$corner FAIL no result"; tail -5 $$log; }; }; \
	done; exit $$status
