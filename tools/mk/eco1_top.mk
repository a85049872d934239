# Metal-only ECO on the routed top (variant eco1). The connection edits of
# TOP_ECO1_EDITS apply to the ECO rounds' final DEF, the nets whose pins they
# change are routed again on M2 to M4 with every other net held, and the
# result takes the flow's final stage and GDS merge. laypnr makes the patched
# DEF and the database; OpenROAD routes, because laypnr's detailed_route
# counts the held nets' special wires as violations (README.rst).

TOP_ECO1 = $(TOP_BUILD)/eco1
TOP_ECO1_RESULTS = $(TOP_ORFS)/results/asap7/mop_top/eco1
TOP_ECO1_BASE ?= $(TOP_ECO_RESULTS)/6_final.def
TOP_ECO1_BASE_SDC ?= $(TOP_ECO_RESULTS)/6_final.sdc
TOP_ECO1_EDITS ?= tests/cases/eco1_swap.tcl
TOP_ECO1_RUN = ECO_LEFS="$(TOP_LEFS)" ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4 ECO_NETS=$(TOP_ECO1)/nets.txt

.PHONY: eco1-top
eco1-top:
	@mkdir -p $(TOP_ECO1) $(TOP_ECO1_RESULTS)
	@test -f $(TOP_PART_GDS) || { echo "eco1-top: no partition GDS at $(TOP_PART_GDS)"; exit 1; }
	$(TOP_ECO1_RUN) ECO_STEP=patch ECO_DEF=$(TOP_ECO1_BASE) ECO_EDITS=$(TOP_ECO1_EDITS) ECO_OUT_DEF=$(TOP_ECO1)/patched.def \
	  $(TOP_PIN) $(PNR) -exit -no_init -threads $(TOP_CORES) flow/mop_top/eco_route.tcl > $(TOP_ECO1)/patch.log 2>&1 \
	  || { tail -20 $(TOP_ECO1)/patch.log; exit 1; }
	$(TOP_ECO1_RUN) ECO_STEP=route ECO_DEF=$(TOP_ECO1)/patched.def ECO_OUT_DEF=$(TOP_ECO1)/routed.def \
	  ECO_DRC_REPORT=$(TOP_ECO1)/route_drc.rpt \
	  $(TOP_PIN) openroad -exit -no_init -threads $(TOP_CORES) flow/mop_top/eco_route.tcl > $(TOP_ECO1)/route.log 2>&1 \
	  || { tail -20 $(TOP_ECO1)/route.log; exit 1; }
	$(TOP_ECO1_RUN) ECO_STEP=database ECO_DEF=$(TOP_ECO1)/routed.def ECO_OUT_ODB=$(TOP_ECO1_RESULTS)/6_1_fill.odb \
	  ECO_TOOL_TCL=$(TOP_TOOL_TCL) \
	  $(TOP_PIN) $(PNR) -exit -no_init -threads $(TOP_CORES) flow/mop_top/eco_route.tcl > $(TOP_ECO1)/database.log 2>&1 \
	  || { tail -20 $(TOP_ECO1)/database.log; exit 1; }
	@grep -h "^eco_route" $(TOP_ECO1)/patch.log $(TOP_ECO1)/route.log
	cp $(TOP_ECO1_BASE_SDC) $(TOP_ECO1_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO1_BASE_SDC) $(TOP_ECO1_RESULTS)/6_final.sdc
	$(TOP_ORFS_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds
	$(MAKE) --no-print-directory eco1-frozen
