# Top level mop_top: synthesis, layout to GDS, early sign-off and the
# floorplan check. Layout runs on laypnr inside the ORFS make flow.

TOP_BUILD := build/top
TOP_CONFIG := flow/mop_top/config.mk
TOP_CORES ?= 6
TOP_CPUS ?= 9-14
TOP_PIN := taskset -c $(TOP_CPUS)
TOP_PART_VIEWS ?= build/part/views
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/mop_top/base
TOP_REPORTS := $(TOP_ORFS)/reports/asap7/mop_top/base
TOP_LOGS := $(TOP_ORFS)/logs/asap7/mop_top/base
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Spine RTL: every source but the partition's own units, which the
# partition's Liberty view stands for. The top is built from the copy with
# ECO 1's patch (eco/eco1/eco1.patch), whose stamp changes only with the
# content of the patch and the sources.
TOP_BASE_RTL ?= rtl/mop_pkg.sv $(filter-out rtl/mop_pkg.sv rtl/mop_part.sv $(PART_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_RTL ?= $(addprefix $(ECO1_SOURCE)/,$(TOP_BASE_RTL))
PART_ONLY_RTL ?= rtl/mop_part_input.sv rtl/mop_prefix.sv rtl/mop_pack.sv rtl/mop_rotate.sv \
  rtl/mop_assembler.sv rtl/mop_staging.sv rtl/mop_drain.sv rtl/mop_rebase.sv

TOP_VT := LVT RVT SLVT
TOP_SLOW_LIBS := $(foreach vt,$(TOP_VT),$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(TOP_PART_VIEWS)/mop_part_slow.lib
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(TOP_PART_VIEWS)/mop_part.lef
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

.PHONY: synth-top flow-top early-top check-top

synth-top: $(TOP_BUILD)/synth/mop_top.v

$(TOP_BUILD)/synth/mop_top.v: $(ECO1_STAMP) $(wildcard constraints/mop_top/*.sdc) tools/synth.tcl
	@mkdir -p $(TOP_BUILD)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/files.txt
	$(TOP_PIN) $(SYNTH) tools/synth.tcl -top mop_top -files $(TOP_BUILD)/synth/files.txt \
	  -sdc constraints/mop_top/layout.sdc -libs "$(TOP_SLOW_LIBS)" -lefs "$(TOP_LEFS)" \
	  -rc $(ASAP7)/setRC.tcl -dont_use "$(TOP_DONT_USE)" -threads $(TOP_CORES) -out $(TOP_BUILD)/synth \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }

# Layout through global route. The netlist is made above, so the flow's own
# synthesis targets are marked as made. A congested first global route stops
# the flow but still leaves its database, which the reports below read.
# The layout tool's own settings, sourced by the floorplan step
TOP_TOOL_TCL := $(CURDIR)/tools/hooks/top_layout.tcl
# and those of the global-route stage's repair, sourced by its pre-route step
TOP_ROUTE_TOOL_TCL := $(CURDIR)/tools/hooks/top_route_repair.tcl
TOP_ORFS_MAKE = $(TOP_PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) TOP_BUILD=$(CURDIR)/$(TOP_BUILD) PART_VIEWS=$(CURDIR)/$(TOP_PART_VIEWS) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_FLOW_DONT_USE)" \
  LAYOUT_TOOL_TCL=$(TOP_TOOL_TCL) ROUTE_TOOL_TCL=$(TOP_ROUTE_TOOL_TCL) \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc
# The weak xp cells stay out of layout, but the HB delay cells are free, so
# that hold repair pads a port path with one delay cell where it would take
# three or four buffers.
TOP_XP_CELLS := A2O1A1*xp* AO*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OA*xp* XNOR*xp* XOR*xp*
TOP_FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(TOP_XP_CELLS)) ICG* DFFHQx4*
TOP_STAGE_RUN = RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) TOP_FLOW=flow/mop_top PROJECT=$(CURDIR) \
  PLATFORM_DIR=$(ASAP7) SLOW_LIBS="$(TOP_SLOW_LIBS)" $(TOP_PIN) $(PNR) -threads $(TOP_CORES) -exit -no_init

# Inputs whose content differs from those the saved stages were made from
# start the layout anew: the netlist, the layout scripts and settings, the
# hooks and the partition's views. The flow's own make rule goes by file
# dates, and only for some of them.
TOP_STAGE_INPUTS = $(TOP_BUILD)/synth/mop_top.v $(sort $(wildcard flow/mop_top/*.tcl flow/mop_top/*.mk flow/common/*.tcl flow/common/*.mk)) \
  flow/outline.mk $(wildcard constraints/mop_top/*.sdc) $(TOP_TOOL_TCL) $(TOP_ROUTE_TOOL_TCL) \
  $(TOP_PART_VIEWS)/mop_part.lef $(wildcard $(TOP_PART_VIEWS)/mop_part_*.lib $(TOP_PART_VIEWS)/mop_part_*.clock)
flow-top: $(TOP_BUILD)/synth/mop_top.v
	@mkdir -p $(TOP_RESULTS)
	sha256sum $(TOP_STAGE_INPUTS) | sed 's|  $(CURDIR)/|  |' > $(TOP_RESULTS)/stages_inputs.new
	if ! cmp -s $(TOP_RESULTS)/stages_inputs.new $(TOP_RESULTS)/stages_inputs.txt; then \
	  rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*; \
	  mv $(TOP_RESULTS)/stages_inputs.new $(TOP_RESULTS)/stages_inputs.txt; \
	fi
	cp $(TOP_BUILD)/synth/mop_top.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/mop_top/layout.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS_MAKE) $(CURDIR)/$(TOP_RESULTS)/5_1_grt.odb; status=$$?; \
	$(MAKE) --no-print-directory top-reports; exit $$status

# Placed timing by mode, the DEFs, the wires crossing the spine's mid-height
# of the first global route
.PHONY: top-reports
top-reports:
	grt=$$(ls $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt-failed.odb 2>/dev/null | head -1); \
	for stage in 3_place $$(basename $$grt .odb); do \
	  STAGE=$$stage $(TOP_STAGE_RUN) flow/mop_top/export.tcl > $(TOP_LOGS)/export_$$stage.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/export_$$stage.log; exit 1; }; \
	done; \
	for mode in func bist; do \
	  STAGE=3_place MODE=$$mode $(TOP_STAGE_RUN) flow/mop_top/report_modes.tcl > $(TOP_REPORTS)/timing_3_place_$$mode.log 2>&1 \
	    || { tail -20 $(TOP_REPORTS)/timing_3_place_$$mode.log; exit 1; }; \
	  grep -A3 "^mode" $(TOP_REPORTS)/timing_3_place_$$mode.log; \
	done; \
	STAGE=$$(basename $$grt .odb) $(TOP_STAGE_RUN) flow/mop_top/spine_crossings.tcl 2>&1 \
	  | grep -v 'generated-by\|^read' | tee $(TOP_REPORTS)/spine_crossings.txt

# Clock tree through detailed routing, fill and the final stage, whose GDS
# holds the partitions' own GDS. After the ECO rounds (mk/eco_top.mk) the
# final files go where the sign-off configuration reads them.
TOP_FINAL := $(TOP_BUILD)/final
TOP_PART_GDS := $(TOP_BUILD)/part_gds/mop_part.gds
$(TOP_PART_GDS): build/part/final/mop_part.gds scripts/strip_library_cells.py
	@mkdir -p $(@D)
	$(TOP_PIN) $(PYTHON_EXE) scripts/strip_library_cells.py $< $@ \
	  --library $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
eco-top: $(TOP_PART_GDS)

.PHONY: route-top final-top
route-top: flow-top $(TOP_PART_GDS)
	$(TOP_ORFS_MAKE) $(CURDIR)/$(TOP_RESULTS)/6_final.gds

final-top:
	@mkdir -p $(TOP_FINAL)
	for kind in def gds v spef; do cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_FINAL)/mop_top.$$kind; done
	cp $(TOP_RESULTS)/4_scan_chains.tsv $(TOP_FINAL)/scan_chains.tsv
	cp $(TOP_RESULTS)/3_spares.tsv $(TOP_FINAL)/spares.tsv

# Pictures of the top for the documents: the final layout with the
# partitions' contents, from the final DEF unless TOP_PICTURE_DEF names
# another, and the congestion map of the first global route
TOP_PICTURE ?= doc/images/mop_top.png
TOP_PICTURE_DEF ?= $(TOP_FINAL)/mop_top.def
TOP_PICTURE_PART_DEF ?= $(PART_FINAL)/mop_part.def
TOP_CONGESTION_PICTURE ?= doc/images/mop_top_congestion.png
.PHONY: picture-top
picture-top:
	@mkdir -p $(dir $(TOP_PICTURE)) $(dir $(TOP_CONGESTION_PICTURE))
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PICTURE_DEF) PICTURE_BLOCKS="mop_part=$(TOP_PICTURE_PART_DEF)" \
	  PICTURE_OUT=$(abspath $(TOP_PICTURE)) timeout 300 $(TOP_PIN) python3 flow/common/picture.py \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	grt=$$(ls $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt-failed.odb 2>/dev/null | head -1); \
	test -n "$$grt" || { echo "no global route database in $(TOP_RESULTS)"; exit 1; }; \
	GCELL_DB=$$grt GCELL_OUT=$(TOP_BUILD)/gcell_usage.txt $(TOP_PIN) $(PNR) -threads 1 -exit -no_init \
	  flow/common/gcell_usage.tcl > $(TOP_BUILD)/gcell_usage.log 2>&1 || { tail -20 $(TOP_BUILD)/gcell_usage.log; exit 1; }; \
	CONGESTION_GRID=$(TOP_BUILD)/gcell_usage.txt CONGESTION_SKIP=mop_part PICTURE_LEFS="$(TOP_LEFS)" \
	  PICTURE_DEF=$(TOP_RESULTS)/$$(basename $$grt .odb).def PICTURE_OUT=$(abspath $(TOP_CONGESTION_PICTURE)) \
	  timeout 300 $(TOP_PIN) python3 flow/common/congestion_picture.py > $(TOP_BUILD)/congestion_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/congestion_picture.log; exit 1; }
	@grep "busier direction" $(TOP_BUILD)/congestion_picture.log
	@ls -l $(TOP_PICTURE) $(TOP_CONGESTION_PICTURE)

# The top's clock tree alone, over the macro and partition outlines
TOP_CLOCK_PICTURE ?= doc/images/mop_top_clock.png
.PHONY: picture-top-clock
picture-top-clock:
	@mkdir -p $(dir $(TOP_CLOCK_PICTURE))
	PICTURE_CLOCK_ONLY=1 PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PICTURE_DEF) \
	  PICTURE_OUT=$(abspath $(TOP_CLOCK_PICTURE)) timeout 300 $(TOP_PIN) python3 flow/common/picture.py \
	  > $(TOP_BUILD)/picture_clock.log 2>&1 || { tail -20 $(TOP_BUILD)/picture_clock.log; exit 1; }
	@grep "clock cells" $(TOP_BUILD)/picture_clock.log
	@ls -l $(TOP_CLOCK_PICTURE)

early-top:
	$(TOP_PIN) signoff run signoff/mop_top.toml -j $(TOP_CORES) --out $(TOP_BUILD)/signoff-early \
	  --early $(or $(wildcard $(TOP_RESULTS)/3_place.def),$(TOP_BUILD)/synth/mop_top.v)

# The floorplan check reads the placement unless TOP_CHECK_DEF names another
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_place.def
check-top:
	CHECK_DEF=$(TOP_CHECK_DEF) CHECK_LEFS="$(TOP_LEFS)" CHECK_CONFIG=$(TOP_CONFIG) \
	  $(TOP_PIN) $(PNR) -threads $(TOP_CORES) -exit -no_init scripts/check_floorplan_top.tcl 2>&1 \
	  | grep -v 'generated-by\|^\[INFO\|^read' | tee $(TOP_BUILD)/check_floorplan.log; exit $${PIPESTATUS[0]}
