# Hold that a sender must give the top's input ports to spare its port-input hold cells, from the hand-off views, in laypnr

SENDER_HANDOFF ?= $(HANDOFF_DIR)
SENDER_OUT     ?= $(BUILD)/sender
SENDER_MODES   ?= func bist shift
SENDER_CORNERS ?= SS TT FF
SENDER_CPUS    ?= 13-14
SENDER_THREADS ?= 1

# port-input: the chains that start at an input port, as the hold-cell
# classes of the routed top count them; all: every hold cell
SENDER_REMOVE  ?= port-input

# Cells of one corner with the partition's own Liberty, as the top's hand-off
# views are made; FOLDER is replaced in the recipe
SENDER_LIBS_SS = $(call asap7_libs,SS) FOLDER/mop_part/mop_part_SS.lib
SENDER_LIBS_TT = $(call asap7_libs,TT) FOLDER/mop_part/mop_part_TT.lib
SENDER_LIBS_FF = $(call asap7_libs,FF) FOLDER/mop_part/mop_part_FF.lib

# One session of scripts/sender_hold.tcl: $(1) hand-off folder, $(2) mode,
# $(3) corner, $(4) in or out, $(5) output prefix
sender_session = case $(3) in SS) libs="$(SENDER_LIBS_SS)";; TT) libs="$(SENDER_LIBS_TT)";; FF) libs="$(SENDER_LIBS_FF)";; \
  *) echo "sender: no corner $(3)"; exit 1;; esac; \
  SENDER_MODE=$(2) SENDER_CORNER=$(3) SENDER_CELLS=$(4) SENDER_OUT=$(5) SENDER_REMOVE=$(SENDER_REMOVE) \
  SENDER_NETLIST=$(1)/mop_top/mop_top.v SENDER_SPEF=$(1)/mop_top/mop_top_$(3).spef \
  SENDER_SDC=$(1)/mop_top/mop_top_$(2).sdc SENDER_LIBS="$${libs//FOLDER/$(1)}" \
  taskset -c $(SENDER_CPUS) $(PNR) -threads $(SENDER_THREADS) -exit -no_init scripts/sender_hold.tcl > $(5).log 2>&1

# Every mode at every corner, with the hold cells in and out, a session each;
# every session runs, and any failure fails the target
.PHONY: sender-hold sender-hold-probe
sender-hold:
	@mkdir -p $(SENDER_OUT)
	@rm -f $(SENDER_OUT)/*.result
	@start=$$(date +%s); status=0; \
	for mode in $(SENDER_MODES); do \
	  for corner in $(SENDER_CORNERS); do \
	    for cells in in out; do \
	      prefix=$(SENDER_OUT)/$${mode}_$${corner}_$$cells; \
	      ( $(call sender_session,$(SENDER_HANDOFF),$$mode,$$corner,$$cells,$$prefix) ) || status=1; \
	      grep "^sender " $$prefix.log || { echo "sender $$mode $$corner $$cells FAIL no result"; tail -5 $$prefix.log; status=1; }; \
	    done; \
	  done; \
	done; \
	python3 scripts/sender_hold.py table $(SENDER_OUT) --modes $(SENDER_MODES) --corners $(SENDER_CORNERS) \
	  | tee $(SENDER_OUT)/table.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "sender-hold: $$(( $$(date +%s) - start )) s"; exit $$status

# Two bad copies of the views, each of which must fail the script: the
# lw_* minimum input delays 200 ps later in the func SDC, and the netlist
# without one hold cell that is not on a port-input chain (the first of the
# other class), against the same parasitics
SENDER_PROBE := $(SENDER_OUT)/probe
sender-hold-probe:
	@rm -rf $(SENDER_PROBE)
	@mkdir -p $(SENDER_PROBE)/good $(SENDER_PROBE)/sdc/mop_top $(SENDER_PROBE)/netlist/mop_top
	@for folder in sdc netlist; do \
	  ln -s $(abspath $(SENDER_HANDOFF))/mop_part $(SENDER_PROBE)/$$folder/mop_part; \
	  for file in $(abspath $(SENDER_HANDOFF))/mop_top/*; do ln -s $$file $(SENDER_PROBE)/$$folder/mop_top/; done; \
	done

	rm $(SENDER_PROBE)/sdc/mop_top/mop_top_func.sdc
	sed -E '/^set_input_delay .* -min .*\[get_ports \{lw_/s/^set_input_delay 0\.0000 /set_input_delay 200.0000 /' \
	  $(SENDER_HANDOFF)/mop_top/mop_top_func.sdc > $(SENDER_PROBE)/sdc/mop_top/mop_top_func.sdc
	@echo "lines changed: $$(diff $(SENDER_HANDOFF)/mop_top/mop_top_func.sdc $(SENDER_PROBE)/sdc/mop_top/mop_top_func.sdc | grep -c '^>')"

	@( $(call sender_session,$(SENDER_HANDOFF),func,SS,in,$(SENDER_PROBE)/good/func_SS_in) ); \
	grep "^sender " $(SENDER_PROBE)/good/func_SS_in.log
	@cell=$$(awk '$$2 == "other" { print $$1; exit }' $(SENDER_PROBE)/good/func_SS_in.holds); \
	test -n "$$cell" || { echo "sender-hold-probe FAIL: no hold cell of the other class"; exit 1; }; \
	rm $(SENDER_PROBE)/netlist/mop_top/mop_top.v; \
	python3 scripts/sender_hold.py drop $(SENDER_HANDOFF)/mop_top/mop_top.v $$cell $(SENDER_PROBE)/netlist/mop_top/mop_top.v

	@status=0; \
	for probe in sdc netlist; do \
	  for cells in in out; do \
	    prefix=$(SENDER_PROBE)/$$probe/func_SS_$$cells; \
	    ( $(call sender_session,$(SENDER_PROBE)/$$probe,func,SS,$$cells,$$prefix) ); \
	    grep "^sender " $$prefix.log || echo "(no result line)"; \
	    if grep -q "^sender func SS $$cells FAIL" $$prefix.log; then echo "probe $$probe $$cells: the script failed, as it must"; \
	    else echo "probe $$probe $$cells: the script did not fail"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "sender-hold-probe PASS"; else echo "sender-hold-probe FAIL"; fi; exit $$status
