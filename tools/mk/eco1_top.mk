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
TOP_ECO1_EDITS ?= eco/eco1/edits.tcl
TOP_ECO1_BOTTOM_LAYER ?= M2
TOP_ECO1_TOP_LAYER ?= M6
TOP_ECO1_RUN = ECO_LEFS="$(TOP_LEFS)" ECO_BOTTOM_LAYER=$(TOP_ECO1_BOTTOM_LAYER) ECO_TOP_LAYER=$(TOP_ECO1_TOP_LAYER) ECO_NETS=$(TOP_ECO1)/nets.txt

.PHONY: eco1-top
eco1-top:
	@mkdir -p $(TOP_ECO1) $(TOP_ECO1_RESULTS)
	@test -f $(TOP_PART_GDS) || { echo "eco1-top: no partition GDS at $(TOP_PART_GDS)"; exit 1; }
	$(TOP_ECO1_RUN) ECO_STEP=patch ECO_DEF=$(TOP_ECO1_BASE) ECO_EDITS=$(TOP_ECO1_EDITS) ECO_OUT_DEF=$(TOP_ECO1)/patched.def ECO_OUT_NETLIST=$(TOP_ECO1)/patched.v \
	  $(TOP_PIN) $(PNR) -exit -no_init -threads $(TOP_CORES) flow/mop_top/eco_route.tcl > $(TOP_ECO1)/patch.log 2>&1 \
	  || { tail -20 $(TOP_ECO1)/patch.log; exit 1; }
	$(if $(filter eco/eco1/edits.tcl,$(TOP_ECO1_EDITS)),$(MAKE) --no-print-directory eqcheck-top-eco1 ECO1_REF=patched \
	  ECO1_NET=$(TOP_ECO1)/patched.v ECO1_EQUIV=$(abspath $(shell realpath -m $(TOP_ECO1)))/eqcheck_patched)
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

# The ECO's final layout where its sign-off configuration reads it; the scan
# chains are the base's
TOP_ECO1_FINAL := $(BUILD)/top_eco1/final
.PHONY: final-top-eco1
final-top-eco1:
	@mkdir -p $(TOP_ECO1_FINAL)
	for kind in def gds v spef; do cp $(TOP_ECO1_RESULTS)/6_final.$$kind $(TOP_ECO1_FINAL)/mop_top.$$kind; done
	cp $(TOP_FINAL)/scan_chains.tsv $(TOP_ECO1_FINAL)/scan_chains.tsv

# Picture of ECO 1's top: the spare cells of both levels and the nets that
# the ECO rerouted, over the dimmed layout
TOP_ECO1_PICTURE ?= doc/images/mop_top_eco1.png
.PHONY: picture-top-eco1
picture-top-eco1:
	@mkdir -p $(dir $(TOP_ECO1_PICTURE))
	PICTURE_SPARES=1 PICTURE_NETS=$(TOP_ECO1)/nets.txt PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_ECO1_FINAL)/mop_top.def \
	  PICTURE_BLOCKS="mop_part=$(PART_FINAL)/mop_part.def" PICTURE_OUT=$(abspath $(TOP_ECO1_PICTURE)) \
	  timeout 300 $(TOP_PIN) python3 flow/common/picture.py > $(TOP_ECO1)/picture.log 2>&1 \
	  || { tail -20 $(TOP_ECO1)/picture.log; exit 1; }
	@grep "spare cells" $(TOP_ECO1)/picture.log
	@ls -l $(TOP_ECO1_PICTURE)
