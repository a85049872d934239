# Mesh output packer: build, test and layout targets.
# Tool command lines live in tools/ (see tools/README.rst).

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
PYTHON_EXE ?= python3

include tools/tools.mk
-include model/model.mk

.PHONY: help
help:
	@echo "targets: ci signoff bench test-bist test-bist-netlist test-probe proofs proofs-probe proofs-lane15 proofs-bist-rule proofs-vbase model flow-part flow-top eco-top eco1-source bench-eco1 synth-top-eco1 eqcheck-top-eco1 eco1-top flat-top clock-latency handoff sender-hold well-taps"

# Sign-off checks that need only the sources; mutants join once the
# testbench passes.
SIGNOFF_QUICK ?= lock,design,bench,mutants,coverage

.PHONY: signoff-quick
signoff-quick:
	signoff run signoff/mop_top.toml --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff/quick

# The top in CI: the partition's views from its global placement, then the
# top's synthesis and its early sign-off on that netlist.
.PHONY: ci-top
ci-top:
	$(MAKE) --no-print-directory views-part PART_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory early-top

# Continuous integration: every step runs, and the summary line counts them.
CI_STEPS := signoff-quick proofs ci-part ci-top

.PHONY: ci
ci:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. Each step runs, the summary line counts them, and the
# failures are the next work.
SIGNOFF_STEPS := signoff-part-layout signoff-part signoff-part-own \
  signoff-top-layout signoff-top signoff-top-own well-taps well-taps-probe wells-rule wells-rule-probe flat-top clock-latency clock-latency-probe port-budgets \
  test-bist test-bist-netlist test-probe bench-random proofs proofs-probe proofs-lane15 proofs-bist-rule proofs-vbase layout-digests

.PHONY: signoff signoff-part-layout signoff-part signoff-part-own signoff-top-layout signoff-top signoff-top-own
signoff-part-layout:
	$(MAKE) --no-print-directory flow-part-final
	$(MAKE) --no-print-directory final-part views-part picture-part

signoff-part:
	signoff run signoff/mop_part.toml --record --out $(BUILD)/signoff/mop_part

signoff-part-own:
	$(MAKE) --no-print-directory scan-part reset-part
	$(MAKE) --no-print-directory check-part PART_EXPORT_STAGE=6_final

signoff-top-layout:
	$(MAKE) --no-print-directory synth-top route-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory final-top picture-top picture-top-clock
	$(MAKE) --no-print-directory check-top TOP_CHECK_DEF=$(TOP_FINAL)/mop_top.def

signoff-top:
	signoff run signoff/mop_top.toml --record --out $(BUILD)/signoff/mop_top

signoff-top-own:
	$(MAKE) --no-print-directory scan-top reset-top

# Proofs that the drain mutants 23 and 108 of the partition's mutant draw
# change no port of the partition under its input contract, and 98 of the
# top's (108's change in u_part2) no port of the top under its input rules
# (tests/formal). The mutants are patches of rtl/mop_drain.sv. The RTL's
# concurrent drain-hold assertion is taken out of the copies, because the
# prover does not read that form; the proof states and proves the same
# property. Each probe runs a check on a variant that a legal input
# distinguishes (an assumption dropped, or at the top a spine whose ready
# ignores the end of a workgroup) and passes only when the prover then finds
# a trace in which the drains' outputs differ. An undecided or timed-out
# proof fails. proofs-lane15 proves that no port of the partition reads lane
# 15 of the partial rows of the assembler that
# tests/formal/lane15_assembler.patch restores, which the current RTL no
# longer holds; its probe drains one lane more of a partial row.
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := drain_proof:m23 drain_proof:m108 drain_proof:cover top_proof:m98 top_proof:top_cover
FORMAL_PROBES := drain_proof:m23_probe drain_proof:m108_probe top_proof:m98_probe
FORMAL_SECONDS ?= 1800

.PHONY: proofs proofs-probe proofs-lane15 formal-src
formal-src:
	@rm -rf $(FORMAL)/src && mkdir -p $(FORMAL)/src
	@cp rtl/*.sv tests/formal/*.sv tests/formal/*.svh $(FORMAL)/src/
	@for number in 23 108; do \
	  cp rtl/mop_drain.sv $(FORMAL)/src/m$$number.sv; \
	  patch -s $(FORMAL)/src/m$$number.sv tests/formal/m$$number.patch || { echo "formal-src: patch m$$number failed"; exit 1; }; \
	done
	@cp rtl/mop_drain.sv $(FORMAL)/src/lane15_drain.sv
	@patch -s $(FORMAL)/src/lane15_drain.sv tests/formal/lane15_drain.patch || { echo "formal-src: patch lane15_drain failed"; exit 1; }
	@cp rtl/mop_assembler.sv $(FORMAL)/src/lane15_assembler.sv
	@patch -s $(FORMAL)/src/lane15_assembler.sv tests/formal/lane15_assembler.patch || { echo "formal-src: patch lane15_assembler failed"; exit 1; }
	@cp rtl/mop_input.sv $(FORMAL)/src/mop_input_open.sv
	@patch -s $(FORMAL)/src/mop_input_open.sv tests/formal/spine_open.patch || { echo "formal-src: patch spine_open failed"; exit 1; }
	@cp rtl/mop_bist_seq.sv $(FORMAL)/src/bist_rule_seq.sv
	@patch -s $(FORMAL)/src/bist_rule_seq.sv tests/formal/bist_rule_seq.patch || { echo "formal-src: patch bist_rule_seq failed"; exit 1; }
	@cp rtl/mop_drain.sv $(FORMAL)/src/vbase_drain.sv
	@patch -s $(FORMAL)/src/vbase_drain.sv tests/formal/vbase_drain.patch || { echo "formal-src: patch vbase_drain failed"; exit 1; }
	@for file in mop_drain m23 m108 lane15_drain vbase_drain; do \
	  before=$$(wc -l < $(FORMAL)/src/$$file.sv); \
	  sed -i '/a_fill_holds: assert property/,/else \$$error/d' $(FORMAL)/src/$$file.sv; \
	  after=$$(wc -l < $(FORMAL)/src/$$file.sv); \
	  if [ $$((before - after)) -ne 3 ]; then echo "formal-src: $$file.sv: the drain-hold assertion was not found as three lines"; exit 1; fi; \
	done

proofs: formal-src
	@fail=0; for item in $(FORMAL_PROOFS); do \
	  file=$${item%%:*}; task=$${item##*:}; \
	  (cd $(FORMAL)/src && timeout $(FORMAL_SECONDS) sby -f $(CURDIR)/tests/formal/$$file.sby -d ../$$task $$task) > $(FORMAL)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' $(FORMAL)/$$task.log); \
	  if grep -q "DONE (PASS" $(FORMAL)/$$task.log; then echo "proofs: $$task passed in $$seconds s:$$(grep -o 'successful proof by k-induction\|reached cover statement' $(FORMAL)/$$task.log | sort | uniq -c | tr -s ' ')"; \
	  else echo "proofs: $$task did not pass, see $(FORMAL)/$$task.log"; tail -5 $(FORMAL)/$$task.log; fail=1; fi; \
	done; test $$fail -eq 0

proofs-probe: formal-src
	@fail=0; for item in $(FORMAL_PROBES); do \
	  file=$${item%%:*}; task=$${item##*:}; \
	  (cd $(FORMAL)/src && timeout $(FORMAL_SECONDS) sby -f $(CURDIR)/tests/formal/$$file.sby -d ../$$task $$task) > $(FORMAL)/$$task.log 2>&1; \
	  if grep -q "DONE (FAIL" $(FORMAL)/$$task.log && grep -q "failed assertion .* at \(drain_compare\|lane15_claim\|bist_rule_claim\|vbase_claim\)\.svh" $(FORMAL)/$$task.log; then \
	    echo "proofs-probe: $$task fails as it should ($$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\)).*/\1/p' $(FORMAL)/$$task.log) s): $$(grep -o 'failed assertion .* step [0-9]*' $(FORMAL)/$$task.log | head -1)"; \
	  else echo "proofs-probe: $$task did not fail on the claim, see $(FORMAL)/$$task.log"; tail -5 $(FORMAL)/$$task.log; fail=1; fi; \
	done; test $$fail -eq 0

# The lane-15 proof is too long for CI, so it runs with its probe only in
# make signoff.
proofs-lane15:
	@fail=0; \
	$(MAKE) --no-print-directory proofs FORMAL_PROOFS=lane15_proof:lane15 || fail=1; \
	$(MAKE) --no-print-directory proofs-probe FORMAL_PROBES=lane15_proof:lane15_probe || fail=1; \
	test $$fail -eq 0

# The BIST rule of the partition's ports, proved at each of the four
# partitions under the top's input rules; its probe takes a BIST start
# sequence that does not wait for the slots to empty. proofs-vbase proves that
# no port of the partition reads dr_vbase outside the grant; its probe loads
# the vertex base one cycle late.
.PHONY: proofs-bist-rule proofs-vbase
proofs-bist-rule:
	@fail=0; \
	$(MAKE) --no-print-directory proofs FORMAL_PROOFS="bist_rule_proof:bist_rule0 bist_rule_proof:bist_rule1 bist_rule_proof:bist_rule2 bist_rule_proof:bist_rule3 bist_rule_proof:bist_rule_cover" || fail=1; \
	$(MAKE) --no-print-directory proofs-probe FORMAL_PROBES=bist_rule_proof:bist_rule_probe || fail=1; \
	test $$fail -eq 0

proofs-vbase:
	@fail=0; \
	$(MAKE) --no-print-directory proofs FORMAL_PROOFS="vbase_proof:vbase vbase_proof:vbase_cover" || fail=1; \
	$(MAKE) --no-print-directory proofs-probe FORMAL_PROBES=vbase_proof:vbase_probe || fail=1; \
	test $$fail -eq 0

# Hold cells of a routed partition by class: scan-in, port input, macro input
# and other (scripts/hold_classes.py)
HOLD_DEF ?= $(BUILD)/part/final/mop_part.def
.PHONY: hold-classes
hold-classes:
	python3 scripts/hold_classes.py $(HOLD_DEF) $(addprefix --lef ,$(PART_LEFS))

# Hold cells of the routed top by class: lane-write input, drain data, other
# port input and other
HOLD_TOP_DEF ?= $(BUILD)/top/final/mop_top.def
.PHONY: hold-classes-top
hold-classes-top:
	python3 scripts/hold_classes.py --level top $(HOLD_TOP_DEF) $(addprefix --lef ,$(TOP_LEFS))

# The metal-only ECO against its start (scripts/frozen_layers.py): every net
# whose pins stayed keeps all its wiring, the reconnected nets change only on
# M1 to M4 and the cuts between, and no cell or port moves. The probe moves
# one M5 wire of a net that the ECO did not touch, then one cell by a site,
# and passes only when the comparison fails on each.
ECO1_OPEN_LAYERS := M1,V1,M2,V2,M3,V3,M4
ECO1_FROZEN = $(TOP_PIN) $(PYTHON_EXE) scripts/frozen_layers.py $(TOP_ECO1_BASE) $(1) --lef $(firstword $(TOP_LEFS)) \
  --open $(ECO1_OPEN_LAYERS) --nets $(TOP_ECO1)/nets.txt
.PHONY: eco1-frozen eco1-frozen-probe
eco1-frozen:
	$(call ECO1_FROZEN,$(TOP_ECO1_RESULTS)/6_final.def) | tee $(TOP_ECO1)/frozen_layers.txt; exit $${PIPESTATUS[0]}

eco1-frozen-probe:
	@mkdir -p $(TOP_ECO1)/probe
	@awk '/^NETS /{nets=1} nets && !done && $$1=="NEW" && $$2=="M5" && $$3=="(" && $$8=="*" {$$4+=36; done=1; print "      " $$0; next} {print}' \
	  $(TOP_ECO1_RESULTS)/6_final.def > $(TOP_ECO1)/probe/wire.def
	@awk '!done && /^    - u_regs\..* \+ PLACED \( /{sub(/PLACED \( [0-9]+/, "PLACED ( " $$(NF-4)+54); done=1} {print}' \
	  $(TOP_ECO1_RESULTS)/6_final.def > $(TOP_ECO1)/probe/cell.def
	@fail=0; for probe in wire cell; do \
	  $(call ECO1_FROZEN,$(TOP_ECO1)/probe/$$probe.def) > $(TOP_ECO1)/probe/$$probe.txt 2>&1; status=$$?; \
	  grep "^FAIL\|^FROZEN" $(TOP_ECO1)/probe/$$probe.txt | head -3; \
	  if [ $$status -ne 0 ] && grep -q "^FROZEN LAYERS FAIL (" $(TOP_ECO1)/probe/$$probe.txt; then echo "eco1-frozen-probe: $$probe fails as it should"; \
	  else echo "eco1-frozen-probe: $$probe did not fail"; fail=1; fi; \
	done; test $$fail -eq 0

# Checksums that identify the layout of both levels: the DEFs' sha256 and the
# GDS streams' sha256 with their dates set to zero (scripts/gds_digest.py),
# because the stream writer stamps the time and two builds of one layout
# otherwise differ.
.PHONY: layout-digests
layout-digests:
	@sha256sum $(BUILD)/part/final/mop_part.def $(BUILD)/top/final/mop_top.def $(BUILD)/part/final/mop_part.gds $(BUILD)/top/final/mop_top.gds
	@$(PYTHON_EXE) scripts/gds_digest.py $(BUILD)/part/final/mop_part.gds $(BUILD)/top/final/mop_top.gds

# The project's own per-well tap count on the top's merged GDS, through the
# partitions too. It stands in for the sign-off command's lvs wells item at
# the top, whose verdict follows the name of the top's own tap cell
# (signoff/pending). The probe removes the taps of one
# n-well of the top's rows and one of the partition's, and passes only when
# the count then fails on exactly those n-wells.
WELL_TAPS_GDS ?= $(TOP_FINAL)/mop_top.gds
WELL_TAPS_PROBE := $(BUILD)/well_taps_probe
.PHONY: well-taps well-taps-probe
well-taps:
	$(PYTHON_EXE) scripts/well_taps.py $(WELL_TAPS_GDS)

well-taps-probe:
	@mkdir -p $(WELL_TAPS_PROBE)
	$(PYTHON_EXE) scripts/well_taps.py $(WELL_TAPS_GDS) --probe $(WELL_TAPS_PROBE)/top_well.gds
	$(PYTHON_EXE) scripts/well_taps.py $(WELL_TAPS_GDS) --probe $(WELL_TAPS_PROBE)/part_well.gds --in mop_part
	@for case in top_well:1 part_well:4; do \
	  name=$${case%%:*}; wanted=$${case##*:}; \
	  if $(PYTHON_EXE) scripts/well_taps.py $(WELL_TAPS_PROBE)/$$name.gds > $(WELL_TAPS_PROBE)/$$name.log 2>&1; then \
	    echo "well-taps-probe: the count passed $$name.gds"; exit 1; fi; \
	  found=$$(sed -n 's/.*, \([0-9]*\) n-wells without a tap$$/\1/p' $(WELL_TAPS_PROBE)/$$name.log); \
	  if [ "$$found" != "$$wanted" ]; then \
	    echo "well-taps-probe: $$name.gds: '$$found' n-wells without a tap, $$wanted wanted"; cat $(WELL_TAPS_PROBE)/$$name.log; exit 1; fi; \
	  echo "well-taps-probe: $$name.gds fails on $$found n-wells without a tap, as it should"; \
	done

# The rule of the lvs wells tool row, counted on the layouts: a partition
# n-well fails at the top when it holds a logic cell of a master that the
# top also places. The count must equal the sign-off report's. The probe
# renames the partition's masters in a copy, so no well shares one, and
# passes only when the comparison then fails.
WELLS_RULE_LEVEL ?= mop_top
WELLS_RULE_TOP_DEF ?= $(TOP_FINAL)/mop_top.def
WELLS_RULE_PART_DEF ?= $(PART_FINAL)/mop_part.def
WELLS_RULE_PROBE := $(BUILD)/wells_rule_probe
.PHONY: wells-rule wells-rule-probe
wells-rule:
	$(PYTHON_EXE) scripts/wells_rule.py $(WELLS_RULE_PART_DEF) $(WELLS_RULE_TOP_DEF) \
	  --report $(BUILD)/signoff/$(WELLS_RULE_LEVEL)/report.json

wells-rule-probe:
	@mkdir -p $(WELLS_RULE_PROBE)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_\(R\|L\|SL\) /_ASAP7_75t_\1probe /' $(WELLS_RULE_PART_DEF) > $(WELLS_RULE_PROBE)/mop_part.def
	@if $(PYTHON_EXE) scripts/wells_rule.py $(WELLS_RULE_PROBE)/mop_part.def $(WELLS_RULE_TOP_DEF) \
	  --report $(BUILD)/signoff/$(WELLS_RULE_LEVEL)/report.json > $(WELLS_RULE_PROBE)/probe.log 2>&1; then \
	  cat $(WELLS_RULE_PROBE)/probe.log; echo "wells-rule-probe: the rule matched the report with no shared master"; exit 1; fi
	@tail -2 $(WELLS_RULE_PROBE)/probe.log; echo "wells-rule-probe: the comparison fails with no shared master, as it should"

signoff:
	@pass=0; fail=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
