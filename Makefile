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
	@echo "targets: ci signoff bench test-bist test-bist-netlist test-probe test-bridge test-apb-reset proofs proofs-probe proofs-lane15 proofs-bist-rule proofs-vbase model flow-part flow-top eco-top eco1-source bench-eco1 synth-top-eco1 eqcheck-top-eco1 eco1-top flat-top clock-latency handoff sender-hold well-taps spares-part spares-top"

# Sign-off checks that need only the sources; mutants join once the
# testbench passes.
SIGNOFF_QUICK ?= lock,design,bench,mutants,coverage

.PHONY: signoff-quick
signoff-quick:
	$(MAKE) --no-print-directory eco1-source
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
  test-bist test-bist-netlist test-probe test-bridge test-bridge-probe test-apb-reset test-apb-reset-probe bench-random proofs proofs-probe proofs-lane15 proofs-bist-rule proofs-vbase layout-digests

.PHONY: signoff signoff-part-layout signoff-part signoff-part-own signoff-top-layout signoff-top signoff-top-own
signoff-part-layout:
	$(MAKE) --no-print-directory flow-part-final
	$(MAKE) --no-print-directory final-part views-part picture-part

signoff-part:
	signoff run signoff/mop_part.toml --record --out $(BUILD)/signoff/mop_part

signoff-part-own:
	$(MAKE) --no-print-directory scan-part reset-part
	$(MAKE) --no-print-directory check-part PART_EXPORT_STAGE=6_final
	$(MAKE) --no-print-directory spares-part spares-part-probe

signoff-top-layout:
	$(MAKE) --no-print-directory synth-top route-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory final-top picture-top picture-top-clock
	$(MAKE) --no-print-directory check-top TOP_CHECK_DEF=$(TOP_FINAL)/mop_top.def

signoff-top:
	signoff run signoff/mop_top.toml --record --out $(BUILD)/signoff/mop_top

signoff-top-own:
	$(MAKE) --no-print-directory scan-top reset-top
	$(MAKE) --no-print-directory spares-top spares-top-probe

# ECO 1 as a metal-only change on release 1.6's routed base top (eco/eco1,
# doc/plan.rst, ECO): the patched copy and its bench, its synthesis, the
# change with its proof before routing, the frozen layers, then the sign-off
# configuration of its own and the project's checks on its netlist. The edits
# name that base's cells, so these targets run at the commit that the README
# names, and make signoff leaves them out.
ECO1_FINAL = $(BUILD)/top_eco1/final
ECO1_OUT = $(BUILD)/top_eco1
.PHONY: signoff-eco1-layout signoff-eco1 signoff-eco1-own eco1-base-differs
signoff-eco1-layout:
	$(MAKE) --no-print-directory eco1-source bench-eco1 synth-top-eco1
	$(MAKE) --no-print-directory eco1-top eco1-frozen-probe final-top-eco1 picture-top-eco1

signoff-eco1:
	signoff run signoff/mop_top_eco1.toml --record --out $(BUILD)/signoff/mop_top_eco1

signoff-eco1-own:
	$(MAKE) --no-print-directory eqcheck-top-eco1 ECO1_NET=$(ECO1_FINAL)/mop_top.v ECO1_REF=patched
	$(MAKE) --no-print-directory eco1-base-differs
	$(MAKE) --no-print-directory scan-top reset-top TOP_SIM_NET=$(ECO1_FINAL)/mop_top.v TOP_SIM_OUT=$(ECO1_OUT)/sim
	$(MAKE) --no-print-directory spares-top SPARES_TOP_DEF=$(ECO1_FINAL)/mop_top.def \
	  SPARES_USED="$$(sed -n 's|^eco1 \(spare_[0-9]*_[a-z0-9]*_[0-9]*\)/.*|\1|p' $(TOP_ECO1)/patch.log | sort -u | tr '\n' ' ')"
	$(MAKE) --no-print-directory test-bist-netlist BISTNET_NET=$(ECO1_FINAL)/mop_top.v BISTNET_OUT=$(ECO1_OUT)/bistnet
	$(MAKE) --no-print-directory flat-top TOP_FLAT=$(ECO1_OUT)/flat TOP_FLAT_TOP=$(BUILD)/signoff/mop_top_eco1
	$(MAKE) --no-print-directory wells-rule WELLS_RULE_LEVEL=mop_top_eco1 WELLS_RULE_TOP_DEF=$(ECO1_FINAL)/mop_top.def
	$(MAKE) --no-print-directory well-taps WELL_TAPS_GDS=$(ECO1_FINAL)/mop_top.gds

# The ECO's netlist against the base RTL must differ, at the changed bits of
# the response register alone
ECO1_CHANGED_POINTS := u_regs.response_data[0], u_regs.response_data[1], u_regs.response_data[6]
eco1-base-differs:
	@if $(MAKE) --no-print-directory eqcheck-top-eco1 ECO1_NET=$(ECO1_FINAL)/mop_top.v ECO1_REF=base > $(ECO1_OUT)/base_differs.log 2>&1; then \
	  echo "eco1-base-differs: the ECO's netlist equals the base RTL"; exit 1; fi
	@grep "^eqcheck-top-eco1: " $(ECO1_OUT)/base_differs.log
	@grep -qxF "eqcheck-top-eco1: compare points not proved equal: $(ECO1_CHANGED_POINTS)" $(ECO1_OUT)/base_differs.log \
	  || { echo "eco1-base-differs: the points that differ are not $(ECO1_CHANGED_POINTS)"; exit 1; }
	@echo "eco1-base-differs: the ECO's netlist differs from the base RTL at $(ECO1_CHANGED_POINTS) alone"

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
ECO1_OPEN_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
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

# Spare cell clusters of both routed levels (scripts/spares.py): the count by
# kind against the clusters that the layout stage recorded, their ties, loads
# and clocks, and the figures with and without them; each probe passes only
# when the check fails on a copy of the DEF with one spare removed or one
# input untied

SPARES_SETTINGS := flow/common/spares.mk
SPARES_TT_LIBS   = $(call asap7_libs,TT)
SPARES_PROBE    := $(BUILD)/spares_probe

SPARES_PART_DEF    ?= $(PART_FINAL)/mop_part.def
SPARES_PART_RECORD ?= $(PART_FINAL)/spares.tsv
SPARES_TOP_DEF     ?= $(TOP_FINAL)/mop_top.def
SPARES_TOP_RECORD  ?= $(TOP_FINAL)/spares.tsv

spares_check = python3 scripts/spares.py check $(1) --record $(2) --settings $(SPARES_SETTINGS) \
  --lef $(3) --lib $(SPARES_TT_LIBS) $(4)

.PHONY: spares-part spares-top spares-part-probe spares-top-probe
spares-part:
	$(PART_RUN) $(call spares_check,$(SPARES_PART_DEF),$(SPARES_PART_RECORD),$(PART_LEFS))

spares-top:
	$(TOP_PIN) $(call spares_check,$(SPARES_TOP_DEF),$(SPARES_TOP_RECORD),$(TOP_LEFS),$(TOP_PART_VIEWS)/mop_part_typical.lib --partition-master mop_part $(if $(SPARES_USED),--used $(SPARES_USED)))

# The check must fail on each copy, and name the spare that was changed
define spares_probe
	@mkdir -p $(SPARES_PROBE)
	@for kind in remove untie; do \
	  out=$(SPARES_PROBE)/$(1)_$$kind.def; \
	  name=$$(python3 scripts/spares.py probe $(2) --record $(3) --kind $$kind --out $$out \
	    | sed -n 's/.* with \(spare_[0-9]*_[a-z0-9]*_[0-9]*\) .*/\1/p'); \
	  test -n "$$name" || { echo "$(1) probe: no $$kind copy written"; exit 1; }; \
	  if $(call spares_check,$$out,$(3),$(4),$(5)) > $$out.log 2>&1; then \
	    echo "$(1) probe: the check passed $$out"; exit 1; fi; \
	  grep -q "^spares: FAIL.*$$name" $$out.log || { echo "$(1) probe: the check did not fail on $$name"; tail -5 $$out.log; exit 1; }; \
	  echo "$(1) probe: $$(grep '^spares: FAIL' $$out.log)"; \
	done
endef

# The scan flush's flop count must fail on a netlist whose spare flop has
# another name, since an unchained plain flop that is not a spare stays a fault
spares-part-probe:
	$(call spares_probe,part,$(SPARES_PART_DEF),$(SPARES_PART_RECORD),$(PART_LEFS))
	@grep -q '^ *DFFHQNx1_ASAP7_75t_R spare_01_dff_1 ' $(PART_FINAL)/mop_part.v \
	  || { echo "part probe: no spare_01_dff_1 in $(PART_FINAL)/mop_part.v"; exit 1; }
	@sed 's/^\( *DFFHQNx1_ASAP7_75t_R \)spare_01_dff_1 /\1u_drain_extra /' $(PART_FINAL)/mop_part.v > $(SPARES_PROBE)/part_renamed.v
	@if python3 scripts/spares.py flops --netlist $(SPARES_PROBE)/part_renamed.v --chains $(PART_FINAL)/scan_chains.tsv \
	  > $(SPARES_PROBE)/part_renamed.log 2>&1; then echo "part probe: the flop count passed part_renamed.v"; exit 1; fi
	@grep -q "FAIL, 1 other flip-flops off the chains, such as u_drain_extra" $(SPARES_PROBE)/part_renamed.log \
	  || { echo "part probe: the flop count did not fail on u_drain_extra"; cat $(SPARES_PROBE)/part_renamed.log; exit 1; }
	@echo "part probe: $$(grep FAIL $(SPARES_PROBE)/part_renamed.log)"

spares-top-probe:
	$(call spares_probe,top,$(SPARES_TOP_DEF),$(SPARES_TOP_RECORD),$(TOP_LEFS),$(TOP_PART_VIEWS)/mop_part_typical.lib --partition-master mop_part)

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
