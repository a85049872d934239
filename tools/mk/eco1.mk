# ECO 1 (ID and STATUS[6]): the patched copy of the sources, its bench, synthesis and equivalence

ECO1_PATCH := eco/eco1/eco1.patch
ECO1_BUILD := build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_STAMP := $(ECO1_BUILD)/source_inputs.txt
ECO1_COPIED := rtl tb tests/models

# Patched copy. The stamp's recipe always runs but rewrites the stamp, and so
# starts what depends on it, only when the patch or a copied file has changed
# content. The patch must apply with no offset, fuzz or rejected hunk.
.PHONY: eco1-source eco1-inputs
eco1-source: $(ECO1_STAMP)

$(ECO1_STAMP): eco1-inputs
	@mkdir -p $(ECO1_BUILD)
	@sha256sum $(ECO1_PATCH) $$(find $(ECO1_COPIED) -type f | sort) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO1_SOURCE) ]; then rm $@.new; exit 0; fi; \
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r --parents $(ECO1_COPIED) $(ECO1_SOURCE)/; \
	patch -p1 -N --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) -i $(CURDIR)/$(ECO1_PATCH) \
	  > $(ECO1_BUILD)/patch.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -qi 'hunk\|offset\|fuzz\|reject\|reversed\|malformed\|only garbage' $(ECO1_BUILD)/patch.log; then \
	  cat $(ECO1_BUILD)/patch.log; echo "eco1-source: $(ECO1_PATCH) does not apply cleanly"; \
	  rm -rf $(ECO1_SOURCE) $@ $@.new; exit 1; \
	fi; \
	mv $@.new $@; sed 's|^|eco1-source: |' $(ECO1_BUILD)/patch.log

# Bench of the patched copy in the simulator, every run of the base bench.
# ECO1_BENCH_TB takes the unpatched bench instead, as a run on the ECO netlist will.
ECO1_BENCH_OUT ?= $(ECO1_BUILD)/bench
ECO1_BENCH_TB ?= $(addprefix $(ECO1_SOURCE)/,$(BENCH_TB))
ECO1_BUILD_THREADS ?= 4
ECO1_BENCH_FILES = $(addprefix $(ECO1_SOURCE)/,$(BENCH_RTL) $(sort $(wildcard tests/models/*.sv))) $(BENCH_CELLS) \
  $(ECO1_BENCH_TB)

.PHONY: bench-eco1
bench-eco1: $(ECO1_STAMP)
	@mkdir -p $(ECO1_BENCH_OUT)
	@misses=""; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO1_BENCH_OUT)/$$name.log; \
	  $(BENCH_PIN) $(SIM) --threads 1 --build-threads $(ECO1_BUILD_THREADS) --cache $(ECO1_BENCH_OUT)/cache \
	    --timescale 1ns/1ps --top $(BENCH_TOP) $(ECO1_BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$name); \
	done < $(BENCH_RUNS); \
	if [ -n "$$misses" ]; then echo "bench-eco1 failed:$$misses"; exit 1; fi

# Synthesis of the patched top, as synth-top does the base
ECO1_TOP := build/top_eco1
ECO1_TOP_RTL = $(addprefix $(ECO1_SOURCE)/,$(TOP_BASE_RTL))

.PHONY: synth-top-eco1
synth-top-eco1: $(ECO1_TOP)/synth/mop_top.v

$(ECO1_TOP)/synth/mop_top.v: $(ECO1_STAMP) $(wildcard constraints/mop_top/*.sdc) tools/synth.tcl
	@mkdir -p $(ECO1_TOP)/synth
	printf '%s\n' $(ECO1_TOP_RTL) > $(ECO1_TOP)/synth/files.txt
	$(TOP_PIN) $(SYNTH) tools/synth.tcl -top mop_top -files $(ECO1_TOP)/synth/files.txt \
	  -sdc constraints/mop_top/layout.sdc -libs "$(TOP_SLOW_LIBS)" -lefs "$(TOP_LEFS)" \
	  -rc $(ASAP7)/setRC.tcl -dont_use "$(TOP_DONT_USE)" -threads $(TOP_CORES) -out $(ECO1_TOP)/synth \
	  > $(ECO1_TOP)/synth/synth.log 2>&1 || { tail -20 $(ECO1_TOP)/synth/synth.log; exit 1; }

# Equivalence of a flat top netlist (ECO1_NET) with the patched or the base
# RTL (ECO1_REF), the partitions and macros compared at their pins as boxes.
# The scan outputs are taken off both designs, with scan_en held low. The
# three clocks are unrelated, so glitches and crossings are not judged here.
# The hints come from the synthesis of the RTL compared against. Against the
# patched RTL, hints from the base synthesis leave the ECO's netlist
# undecided. The checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder below.
ECO1_SYNTH_NET := $(ECO1_TOP)/synth/mop_top.v
ECO1_NET ?= $(ECO1_SYNTH_NET)
ECO1_REF ?= patched
ECO1_REF_RTL = $(if $(filter base,$(ECO1_REF)),$(TOP_BASE_RTL),$(ECO1_TOP_RTL))
ECO1_HINT_SYNTH = $(if $(filter base,$(ECO1_REF)),synth-top,synth-top-eco1)
ECO1_HINTS ?= $(if $(filter base,$(ECO1_REF)),$(TOP_BUILD),$(ECO1_TOP))/synth/stages
ECO1_EQUIV ?= $(abspath $(shell realpath -m $(ECO1_TOP)))/eqcheck/$(ECO1_REF)_$(notdir $(basename $(ECO1_NET)))
ECO1_EQUIV_SECONDS ?= 3600
eco1_comma := ,
eco1_space := $(subst x,,x x)
ECO1_EQUIV_LIBS = $(subst $(eco1_space),$(eco1_comma)$(eco1_space),$(strip $(foreach lib,$(shell realpath -m $(TOP_SLOW_LIBS)),'$(lib)')))

.PHONY: eqcheck-top-eco1
eqcheck-top-eco1: $(ECO1_STAMP) $(ECO1_HINT_SYNTH)
	@case "$(ECO1_REF)" in patched|base) ;; *) echo "eqcheck-top-eco1: ECO1_REF is patched or base, not '$(ECO1_REF)'"; exit 1;; esac
	@test -f $(ECO1_NET) || { echo "eqcheck-top-eco1: no netlist $(ECO1_NET)"; exit 1; }
	rm -rf $(ECO1_EQUIV) && mkdir -p $(ECO1_EQUIV)/in
	perl -0pe 's/(module mop_top\s*\([^;]*?)\s*,\s*scan_out\s*\)/$$1)/s; s/(module mop_top\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; \
	  s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' $(ECO1_NET) > $(ECO1_EQUIV)/in/net.v
	@if grep -q '^\s*output\s.*\bscan_out\b' $(ECO1_EQUIV)/in/net.v; then echo "eqcheck-top-eco1: scan_out is still an output of $(ECO1_EQUIV)/in/net.v"; exit 1; fi
	$(SYNTH) ref --top mop_top $(addprefix --lib ,$(TOP_SLOW_LIBS)) --remove-port scan_out \
	  --findings $(ECO1_EQUIV)/in/ref.found -o $(ECO1_EQUIV)/in/ref.v $(ECO1_REF_RTL) > $(ECO1_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(ECO1_EQUIV)/ref.log; exit 1; }
	cp -r $(ECO1_HINTS) $(ECO1_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mop_top'"; \
	  echo "verilog_design2_top: 'mop_top'"; \
	  echo "liberty_files: [$(ECO1_EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOP_CORES)"; \
	  echo "budget_wall_s: $(ECO1_EQUIV_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO1_EQUIV)/job.yaml
	cd $(ECO1_EQUIV) && $(TOP_PIN) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep Verdict run.log; \
	  if [ $$status -ne 0 ]; then \
	    python3 $(CURDIR)/tools/hooks/eqcheck_points.py report.json in/ref.v 2>&1 | tee points.txt | sed 's/^/eqcheck-top-eco1: /'; \
	  fi; exit $$status
