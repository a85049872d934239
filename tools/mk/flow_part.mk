# Partition mop_part: synthesis, layout through placement, views and checks

PART_OUT      := $(BUILD)/part
PART_CPUS     ?= 0-5
PART_THREADS  := 6
PART_RUN      := taskset -c $(PART_CPUS)
PART_SOURCES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mop_part.json"))["files"]))')
PART_SDC      := $(wildcard constraints/mop_part/*.sdc)
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB     := $(ASAP7_DIR)/lib/NLDM

# Cell libraries of one corner (SS, TT or FF) in all three threshold voltages, the staging macro last
asap7_libs = $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x128.lib
PART_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and only rising-edge flops are swapped for scan flops.
# Layout may size the scan flops, so SDF* is free there.
PART_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
PART_FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis
PART_NETLIST := $(PART_OUT)/synth/mop_part.v

.PHONY: synth-part
synth-part: $(PART_NETLIST)

$(PART_NETLIST): designs/mop_part.json $(PART_SOURCES) $(PART_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@printf '%s\n' $(PART_SOURCES) > $(@D)/files.f
	$(PART_RUN) $(SYNTH) tools/synth.tcl -top mop_part -files $(@D)/files.f \
	  -sdc constraints/mop_part/layout.sdc -libs "$(call asap7_libs,SS)" -lefs "$(PART_LEFS)" \
	  -rc $(ASAP7_DIR)/setRC.tcl -reset rst_n -dont_use "$(PART_DONT_USE)" \
	  -threads $(PART_THREADS) -out $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/units.txt

# Layout through placement, one database a stage; PART_FROM restarts at a stage (e.g. 3_3_place_gp)
PART_FLOW_DIR := $(PART_OUT)/flow
PART_RESULTS  := $(PART_FLOW_DIR)/results/asap7/mop_part/base
PART_ORFS = $(PART_RUN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/mop_part/config.mk WORK_HOME=$(PART_FLOW_DIR) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(PART_THREADS) \
  DONT_USE_CELLS="$(PART_FLOW_DONT_USE)" ROUTE_TOOL_TCL=$(CURDIR)/tools/hooks/part_repair.tcl

PART_SYNTH_STEPS := do-yosys-canonicalize do-yosys do-1_synth
PART_FLOOR_STEPS := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PART_GPL_STEPS   := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PART_DPL_STEPS   := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
PART_CTS_STEPS   := do-4_1_cts do-4_cts
PART_GRT_STEPS   := do-5_1_grt
PART_DRT_STEPS   := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
PART_FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
PART_TO_DPL       = $(PART_SYNTH_STEPS) $(PART_FLOOR_STEPS) $(PART_GPL_STEPS) $(PART_DPL_STEPS)
PART_FROM ?= yosys-canonicalize
part_steps = $(shell echo "$(1) " | sed 's/.*\(do-$(PART_FROM) \)/\1/')

.PHONY: flow-part flow-part-gpl floorplan-part
floorplan-part: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_SYNTH_STEPS) $(PART_FLOOR_STEPS))

flow-part-gpl: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_SYNTH_STEPS) $(PART_FLOOR_STEPS) $(PART_GPL_STEPS))

flow-part: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_TO_DPL))

# Clock tree, global route, detailed route and the final stage with the GDS
.PHONY: flow-part-cts flow-part-grt flow-part-route flow-part-final
flow-part-cts: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_TO_DPL) $(PART_CTS_STEPS))

flow-part-grt: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_TO_DPL) $(PART_CTS_STEPS) $(PART_GRT_STEPS))

flow-part-route: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_TO_DPL) $(PART_CTS_STEPS) $(PART_GRT_STEPS) $(PART_DRT_STEPS))

flow-part-final: $(PART_NETLIST)
	$(PART_ORFS) $(call part_steps,$(PART_TO_DPL) $(PART_CTS_STEPS) $(PART_GRT_STEPS) $(PART_DRT_STEPS) $(PART_FINAL_STEPS))

# The routed partition where the sign-off configuration reads it
PART_FINAL := $(PART_OUT)/final
.PHONY: final-part
final-part:
	@mkdir -p $(PART_FINAL)
	cp $(PART_RESULTS)/6_final.def $(PART_FINAL)/mop_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_FINAL)/mop_part.gds
	cp $(PART_RESULTS)/6_final.v $(PART_FINAL)/mop_part.v
	cp $(PART_RESULTS)/4_scan_chains.tsv $(PART_FINAL)/scan_chains.tsv
	cp $(PART_RESULTS)/3_spares.tsv $(PART_FINAL)/spares.tsv

# Views for the top: the LEF, and the Liberty of each corner in a session of its own
PART_VIEWS      := $(PART_OUT)/views
PART_VIEW_STAGE ?= 6_final
PART_VIEW_SPEF   = $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(PART_RESULTS)/6_final.spef)
PART_VIEW_WIRES  = $(if $(PART_VIEW_SPEF),extracted wires,estimated wires)
PART_VIEW_RUN = VIEW_DATABASE=$(PART_RESULTS)/$(PART_VIEW_STAGE).odb VIEW_SPEF=$(PART_VIEW_SPEF) PLATFORM_DIR=$(ASAP7_DIR) \
  $(PART_RUN) $(PNR) -threads $(PART_THREADS) -no_init -exit flow/mop_part/views.tcl

.PHONY: views-part views-part-lef
views-part-lef:
	@mkdir -p $(PART_VIEWS)
	VIEW_KIND=lef VIEW_OUT=$(PART_VIEWS)/mop_part.lef $(PART_VIEW_RUN) > $(PART_VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(PART_VIEWS)/lef.log; exit 1; }
	@sed -i '/^mop_part.lef /d' $(PART_VIEWS)/README.txt 2>/dev/null || true
	@echo "mop_part.lef  abstract (pins, obstructions, M6 supply straps) from $(PART_VIEW_STAGE)" >> $(PART_VIEWS)/README.txt

# The flow writes no constraints file at global placement; the floorplan's serves there.
PART_VIEW_STAGE_SDC = $(firstword $(wildcard $(PART_RESULTS)/$(PART_VIEW_STAGE).sdc) $(PART_RESULTS)/2_floorplan.sdc)
views-part: views-part-lef
	grep -v '^set_driving_cell' $(PART_VIEW_STAGE_SDC) > $(PART_VIEWS)/mop_part.sdc
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; \
	  case $$corner in *SS) libs="$(call asap7_libs,SS)";; *TT) libs="$(call asap7_libs,TT)";; *) libs="$(call asap7_libs,FF)";; esac; \
	  VIEW_KIND=lib VIEW_CORNER=$$name VIEW_LIBS="$$libs" VIEW_SDC=$(PART_VIEWS)/mop_part.sdc \
	    VIEW_OUT=$(PART_VIEWS)/mop_part_$$name.lib $(PART_VIEW_RUN) > $(PART_VIEWS)/$$name.log 2>&1 \
	    || { tail -20 $(PART_VIEWS)/$$name.log; exit 1; }; \
	  sed -i "/^mop_part_$$name.lib /d" $(PART_VIEWS)/README.txt; \
	  echo "mop_part_$$name.lib  timing model at the $$name corner from $(PART_VIEW_STAGE), $(PART_VIEW_WIRES), clock insertion delay included, typical-only SRAM derated" >> $(PART_VIEWS)/README.txt; \
	done

# Timing of a saved stage at the slow corner in func and bist (PART_TIMING_STAGE, PART_TIMING_CORNER)
PART_TIMING_STAGE  ?= 3_place
PART_TIMING_CORNER ?= SS
.PHONY: timing-part
timing-part:
	@mkdir -p $(PART_OUT)/timing
	for mode in func bist; do \
	  out=$(PART_OUT)/timing/$(PART_TIMING_STAGE)_$${mode}_$(PART_TIMING_CORNER); \
	  TIMING_DATABASE=$(PART_RESULTS)/$(PART_TIMING_STAGE).odb TIMING_SDC=constraints/mop_part/$$mode.sdc \
	    TIMING_LIBS="$(call asap7_libs,$(PART_TIMING_CORNER))" TIMING_OUT=$$out PLATFORM_DIR=$(ASAP7_DIR) \
	    $(PART_RUN) $(PNR) -threads $(PART_THREADS) -no_init -exit flow/common/timing.tcl > $$out.log 2>&1 \
	    || { tail -20 $$out.log; exit 1; }; \
	  echo "== $$mode $(PART_TIMING_CORNER) $(PART_TIMING_STAGE)"; cat $$out.summary; \
	done

# A saved stage as DEF and netlist (PART_EXPORT_STAGE)
PART_EXPORT_STAGE ?= 3_place
PART_EXPORT = $(PART_OUT)/export/$(PART_EXPORT_STAGE)

.PHONY: export-part
export-part:
	@mkdir -p $(dir $(PART_EXPORT))
	EXPORT_DATABASE=$(PART_RESULTS)/$(PART_EXPORT_STAGE).odb EXPORT_STEM=$(PART_EXPORT) \
	  $(PART_RUN) $(PNR) -threads $(PART_THREADS) -no_init -exit flow/common/export.tcl > $(PART_EXPORT).log 2>&1 \
	  || { tail -20 $(PART_EXPORT).log; exit 1; }

# Floorplan and scan targets on the placed partition
.PHONY: check-part
check-part: export-part
	CHECK_DEF=$(PART_EXPORT).def CHECK_LEFS="$(PART_LEFS)" CHECK_CONFIG=flow/mop_part/config.mk CHECK_STAGE=$(PART_EXPORT_STAGE) \
	  $(PART_RUN) $(PNR) -threads $(PART_THREADS) -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v 'generated-by\|^\[INFO\|^read' | tee $(PART_OUT)/check.log; exit $${PIPESTATUS[0]}

# Constraints and taps of the placed partition before routing
.PHONY: early-part
early-part: export-part
	$(PART_RUN) signoff run signoff/mop_part.toml --early $(PART_EXPORT).def

# Equivalence of the last netlist of the CI flow with the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. The scan outputs are
# compared nowhere: they are taken off both designs, with scan_en held low.
PART_EQUIV := $(abspath $(shell realpath -m $(PART_OUT)))/eqcheck
part_comma := ,
part_space := $(subst x,,x x)
PART_EQUIV_LIBS = $(subst $(part_space),$(part_comma)$(part_space),$(strip $(foreach lib,$(call asap7_libs,SS),'$(lib)')))
eqcheck-part: PART_EXPORT_STAGE = 3_3_place_gp
.PHONY: eqcheck-part
eqcheck-part: export-part
	rm -rf $(PART_EQUIV) && mkdir -p $(PART_EQUIV)/in
	perl -0pe 's/(module mop_part \([^;]*?)\s*,\s*scan_out\s*\)/$$1)/s; s/(module mop_part \([^;]*?)\bscan_out\s*,\s*/$$1/s; \
	  s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' $(PART_EXPORT).v > $(PART_EQUIV)/in/net.v
	$(SYNTH) ref --top mop_part $(addprefix --lib ,$(call asap7_libs,SS)) --remove-port scan_out \
	  --findings $(PART_EQUIV)/in/ref.found -o $(PART_EQUIV)/in/ref.v $(PART_SOURCES) > $(PART_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(PART_EQUIV)/ref.log; exit 1; }
	cp -r $(PART_OUT)/synth/stages $(PART_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mop_part'"; \
	  echo "verilog_design2_top: 'mop_part'"; \
	  echo "liberty_files: [$(PART_EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PART_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(PART_EQUIV)/job.yaml
	cd $(PART_EQUIV) && $(PART_RUN) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep Verdict run.log; exit $$status

# The partition's CI: flow through global placement, then equivalence, the
# early sign-off and the floorplan check on that placement. Every step runs,
# and any that fails fails the target.
.PHONY: ci-part
ci-part:
	$(MAKE) --no-print-directory flow-part-gpl
	status=0; \
	for target in eqcheck-part early-part check-part; do \
	  $(MAKE) --no-print-directory $$target PART_EXPORT_STAGE=3_3_place_gp || { echo "ci-part: $$target failed"; status=1; }; \
	done; exit $$status

# Own netlist simulations of the routed partition: a shift through every scan
# chain, and the control outputs after reset in four states. The kit's cell
# models are copied at run time for all three threshold voltages, with the
# altos primitives once, and a 20 ps clock-to-output on the flops, because
# in zero delay a flop behind a deeper clock branch would take its
# neighbour's new value.
PART_SIM_OUT  := $(PART_OUT)/sim
PART_CELLS    := $(PART_SIM_OUT)/asap7_cells.v
PART_CELL_SRC := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
PART_SIM_NET  ?= $(PART_FINAL)/mop_part.v
PART_SCAN_CHAINS ?= $(PART_FINAL)/scan_chains.tsv
PART_RESET_ARGS  ?=
PART_SIM_FILES = $(PART_SIM_NET) tests/models/fakeram_256x128.sv $(PART_CELLS)

$(PART_CELLS): $(PART_CELL_SRC)
	@mkdir -p $(@D)
	awk '/^primitive/ { skip = seen[$$2]++ } !skip { print } /^endprimitive/ { skip = 0 }' $(PART_CELL_SRC) \
	  | sed 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' > $@.R
	for vt in L SL; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $@.R \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $@.$$vt; \
	done
	cat $@.R $@.L $@.SL > $@

# The flush takes every scan flop of the netlist to be on the chain table and
# every plain flop to be a spare (scripts/spares.py flops), and names the spares.
.PHONY: scan-part reset-part
scan-part: $(PART_CELLS)
	$(PART_RUN) python3 scripts/spares.py flops --netlist $(PART_SIM_NET) --chains $(PART_SCAN_CHAINS) \
	  | tee $(PART_SIM_OUT)/flops.log; test $${PIPESTATUS[0]} -eq 0
	spares=$$(sed -n 's/.*: \([0-9]*\) spare flip-flops off the chains.*/\1/p' $(PART_SIM_OUT)/flops.log); \
	$(PART_RUN) $(SIM) --seed 1 --timescale 1ns/1ps -nospecify --top mop_part_scan_tb \
	  tests/scan/mop_part_scan_tb.sv $(PART_SIM_FILES) +chains=$(PART_SCAN_CHAINS) +spare_flops=$$spares > $(PART_SIM_OUT)/scan.log 2>&1; \
	  status=$$?; grep -E "^chain|SCAN (PASS|FAIL)" $(PART_SIM_OUT)/scan.log | tail -20; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(PART_SIM_OUT)/scan.log

reset-part: $(PART_CELLS)
	$(PART_RUN) $(SIM) --seed 1 --timescale 1ns/1ps -nospecify --top mop_part_reset_tb \
	  tests/scan/mop_part_reset_tb.sv $(PART_SIM_FILES) $(PART_RESET_ARGS) > $(PART_SIM_OUT)/reset.log 2>&1; \
	  status=$$?; grep -E "control outputs|RESET (PASS|FAIL)" $(PART_SIM_OUT)/reset.log | tail -8; \
	  [ $$status -eq 0 ] && grep -q "^RESET PASS" $(PART_SIM_OUT)/reset.log

# Picture of the routed partition for the documents
PART_PICTURE ?= doc/images/mop_part.png
.PHONY: picture-part
picture-part:
	@mkdir -p $(dir $(PART_PICTURE))
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_FINAL)/mop_part.def PICTURE_OUT=$(abspath $(PART_PICTURE)) \
	  timeout 300 $(PART_RUN) python3 flow/common/picture.py > $(PART_OUT)/picture.log 2>&1 \
	  || { tail -20 $(PART_OUT)/picture.log; exit 1; }
	@ls -l $(PART_PICTURE)
