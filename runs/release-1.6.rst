Release 1.6: make signoff and the release runs
==============================================

A clean clone of commit 942ef7f, with ``build`` linked to an empty folder
and a copy of the locked limits beside it, started ``make signoff`` at
09:13:50. While it ran, the clone was moved forward to later commits
(``git pull``, with no file of a stage that had already run changed): the
pending row of ECO 1's lvs wells item (c48ced1) and the per-well tap count
on ECO 1's GDS (1d93351) before the ECO's sign-off, and the ECO picture
(2736b41), which the ECO's layout step then made. The partition and the
base top were laid out and signed off from 942ef7f's files, which the
later commits do not touch. The release commit is the last of these,
3f0f32f; its records commit follows.

The step ``signoff-eco1-own`` of ``make signoff`` failed: ``make
spares-top`` on ECO 1's DEF counted the leakage of the 336 spares against
the 330 that it had computed, since it leaves out the six in use. The fix
(39bdcba, ``scripts/spares.py``) was pulled into the clone, and the step's
remaining checks (``spares-top``, ``test-bist-netlist``, ``flat-top`` and
``wells-rule`` and ``well-taps`` on ECO 1) were run on the same build; all
passed. On that build ``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release`` ran for the partition (while the top was laid
out), the base top (while the ECO was built) and ECO 1's top (after its
sign-off), and ``make handoff`` wrote the views once ECO 1's sign-off was
done. The handoff's manifest step first failed on the LEF comparison, which
the ECO's pin order upset; with ``scripts/lef_compare.py`` (9a5e4ce,
3f0f32f) the manifest was written again. The ``--record`` runs rewrote
``runs/signoff.csv``, which the records commit carries.

make signoff
------------

::

  === signoff-part-layout
  === signoff-part
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  slack        54 of 54 items passed, 160 s
  PASS  lvs          7 of 7 items passed, 183 s
  PASS  rtl          7 of 7 items passed, 355 s
  PASS  gatesim      24 of 24 items passed, 443 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-part-own
  SCAN PASS: 48 chains flushed, 11 spare flip-flops off the chains (spare_*_dff_*)
  RESET PASS: control outputs known and low in reset, known for 32 cycles after
  utilization    PASS 52.0% (12294 um2 of 23649 um2, target 52.0%, 51 to 53)
  slvt           PASS 2.6% of 33114 cells (877 SLVT, limit 35%)
  spares: PASS, 154 spare cells in 11 clusters, every unused input tied and every unused output unloaded, 0 used
  part probe: spares: FAIL, 2 faults, such as 1 cells missing, such as spare_06_nand2_1
  part probe: spares: FAIL, 2 faults, such as spare_06_nand2_1/A is on no net, not spare_06_tie0
  === signoff-top-layout
  ECO: round 3 meets in every mode and corner, below the targets in: bist func 
  utilization    PASS 49.9% (14371 um2 of 28817 um2, target 50.0%, 49 to 51), 0 unplaced
  slvt           PASS 11.9% of 23754 cells (2816 SLVT, limit 35%)
  chains         PASS 14 spine chains of 65, 265, 266 flops, 3520 of 3520 scan flops chained, 24 spare flip-flops off the chains (spare_*_dff_*)
  === signoff-top
  PASS  equiv        6 of 6 items passed, 102 s
  PASS  slack        54 of 54 items passed, 113 s
  PASS  gatesim      24 of 24 items passed, 345 s
  PASS  rtl          7 of 7 items passed, 359 s
  OPEN  lvs          6 of 7 items passed, 549 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops; 68 spare flip-flops off the chains (spare_*_dff_*), 24 in the spine and 11 in each partition
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  spares: PASS, 336 spare cells in 24 clusters, every unused input tied and every unused output unloaded, 0 used
  top probe: spares: FAIL, 2 faults, such as 1 cells missing, such as spare_13_nand2_1
  top probe: spares: FAIL, 2 faults, such as spare_13_nand2_1/A is on no net, not spare_13_tie0
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14606 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  well_taps: pass
  === well-taps-probe
  well_taps: wrote build/well_taps_probe/top_well.gds without the 2 tap cells of the n-well at (197.127, 182.250) um of mop_top
  well_taps: wrote build/well_taps_probe/part_well.gds without the 7 tap cells of the n-well at (88.155, 90.180) um of mop_part
  well-taps-probe: top_well.gds fails on 1 n-wells without a tap, as it should
  well-taps-probe: part_well.gds fails on 4 n-wells without a tap, as it should
  === wells-rule
  rule matches the check's 1248
  === wells-rule-probe
  rule differs from the check's 1248
  === flat-top
  flat func SS setup_wns_ps 37.7 setup_tns_ps 0.0 hold_wns_ps 29.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat func FF setup_wns_ps 204.9 setup_tns_ps 0.0 hold_wns_ps 9.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat bist SS setup_wns_ps 37.7 setup_tns_ps 0.0 hold_wns_ps 29.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat bist FF setup_wns_ps 204.9 setup_tns_ps 0.0 hold_wns_ps 9.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat shift SS setup_wns_ps 5074.1 setup_tns_ps 0.0 hold_wns_ps 27.4 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat shift FF setup_wns_ps 5521.8 setup_tns_ps 0.0 hold_wns_ps 7.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat capture SS setup_wns_ps 5074.1 setup_tns_ps 0.0 hold_wns_ps 27.4 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  flat capture FF setup_wns_ps 5521.8 setup_tns_ps 0.0 hold_wns_ps 7.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1816
  === clock-latency
  latency SS spine_mean_ps 385.2 all_mean_ps 407.9 all_min_ps 367.5 all_max_ps 431.1 spread_ps 63.6 registers 50507
  latency TT spine_mean_ps 303.6 all_mean_ps 325.5 all_min_ps 288.2 all_max_ps 346.4 spread_ps 58.2 registers 50507
  latency FF spine_mean_ps 260.5 all_mean_ps 282.1 all_min_ps 243.4 all_max_ps 302.0 spread_ps 58.6 registers 50507
  === clock-latency-probe
  === port-budgets
  === signoff-eco1-layout
  [2026-12-25 10:00:57.397] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held 
  eco_route violations 0
  cells added: 0
  cells removed: 0
  cells moved: 0
  cells resized: 0
  nets rerouted: 16
  FROZEN LAYERS PASS
  FROZEN LAYERS FAIL (1)
  eco1-frozen-probe: wire fails as it should
  FROZEN LAYERS FAIL (1)
  eco1-frozen-probe: cell fails as it should
  === signoff-eco1
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  slack        54 of 54 items passed, 124 s
  PASS  frozen       14 of 14 items passed, 175 s
  PASS  gatesim      24 of 24 items passed, 363 s
  PASS  rtl          7 of 7 items passed, 506 s
  OPEN  lvs          6 of 7 items passed, 635 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF OPEN mop_top_eco1 (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record
  === signoff-eco1-own
  [2026-12-25 10:26:53.905] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held 
  eqcheck-top-eco1: NOT-EQUIVALENT: the designs differ at apb_prdata[0] in frame 115; suspect cell _6579_ (AND2x2_ASAP7_75t_R)
  eqcheck-top-eco1: differs at output apb_prdata[0] (netlist apb_prdata[0]), after 115 frames
  eqcheck-top-eco1: compare points not proved equal: u_regs.response_data[0], u_regs.response_data[1], u_regs.response_data[6]
  eco1-base-differs: the ECO's netlist differs from the base RTL at u_regs.response_data[0], u_regs.response_data[1], u_regs.response_data[6] alone
  SCAN PASS: 206 chains flushed, longest 266 flops; 68 spare flip-flops off the chains (spare_*_dff_*), 24 in the spine and 11 in each partition
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  spares: FAIL, 1 faults, such as leakage of 6 of 336 spares not found in the Liberty
  === test-bist
  === test-bist-netlist
  === test-probe
  === bench-random
  === proofs
  proofs: m23 passed in 18 s: 1 successful proof by k-induction
  proofs: m108 passed in 19 s: 1 successful proof by k-induction
  proofs: cover passed in 24 s: 3 reached cover statement
  proofs: m98 passed in 18 s: 1 successful proof by k-induction
  proofs: top_cover passed in 73 s: 3 reached cover statement
  === proofs-probe
  proofs-probe: m23_probe fails as it should (24 s): failed assertion drain_mutant_proof._witness_.assert_5962 at drain_compare.svh:78.5-78.43 step 13
  proofs-probe: m108_probe fails as it should (584 s): failed assertion drain_mutant_proof._witness_.assert_5963 at drain_compare.svh:78.5-78.43 step 31
  proofs-probe: m98_probe fails as it should (699 s): failed assertion top_mutant_proof._witness_.assert_24550 at drain_compare.svh:79.5-79.76 step 40
  === proofs-lane15
  proofs: lane15 passed in 362 s: 1 successful proof by k-induction
  proofs-probe: lane15_probe fails as it should (143 s): failed assertion lane15_proof._witness_.assert_12303 at lane15_claim.svh:9.5-9.94 step 19
  === proofs-bist-rule
  proofs: bist_rule0 passed in 6 s: 1 successful proof by k-induction
  proofs: bist_rule1 passed in 7 s: 1 successful proof by k-induction
  proofs: bist_rule2 passed in 6 s: 1 successful proof by k-induction
  proofs: bist_rule3 passed in 7 s: 1 successful proof by k-induction
  proofs: bist_rule_cover passed in 51 s: 3 reached cover statement
  proofs-probe: bist_rule_probe fails as it should (24 s): failed assertion bist_rule_proof._witness_.assert_23936 at bist_rule_claim.svh:14.7-14.22 step 30
  === proofs-vbase
  proofs: vbase passed in 13 s: 1 successful proof by k-induction
  proofs: vbase_cover passed in 14 s: 1 reached cover statement
  proofs-probe: vbase_probe fails as it should (13 s): failed assertion vbase_proof._witness_.assert_6037 at vbase_claim.svh:50.5-50.92 step 19
  === layout-digests
  26 passed, 1 failed
  rc=2
  failed steps: signoff-eco1-own
  Elapsed (wall clock) time (h:mm:ss or m:ss): 1:58:06

The ECO's own checks on the same build
--------------------------------------

After 39bdcba, on the release build, the checks that ``signoff-eco1-own``
did not reach::

  spares used by an ECO: 6 (spare_20_ao21_1 spare_23_inv_1 spare_23_nand2_1 spare_23_nand2_2 spare_23_nand3_1 spare_23_nor2_1)
  spares: PASS, 336 spare cells in 24 clusters, every unused input tied and every unused output unloaded, 6 used
  rule matches the check's 1248
  rc wells-rule=0
  well_taps: build/top_eco1/final/mop_top.gds (mop_top): 2630 n-wells, 14606 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  well_taps: pass
  rc well-taps=0
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  rc bist=0
  flat func SS setup_wns_ps 37.7 setup_tns_ps 0.0 hold_wns_ps 29.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1809
  flat func FF setup_wns_ps 204.9 setup_tns_ps 0.0 hold_wns_ps 9.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1809
  flat shift SS setup_wns_ps 5075.2 setup_tns_ps 0.0 hold_wns_ps 28.9 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1809
  flat shift FF setup_wns_ps 5521.6 setup_tns_ps 0.0 hold_wns_ps 7.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1809
  rc flat=0

The base testbench on ECO 1's netlists is in ``runs/eco1.rst``.

Release runs
------------

::

  mop_part:         note: survivor 23 (all): rtl/mop_drain.sv:112: u_input.grant inverted as the condition of 'if (grant) begin', in the logic of u_drain.last_prim_block
  mop_part:         note: survivor 107 (control): rtl/mop_drain.sv:148: u_bist.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_drain.empty
  mop_part:         note: survivor 110 (control): rtl/mop_drain.sv:112: u_input.grant stuck at 1 as the condition of 'if (grant) begin', in the logic of u_drain.last_word_block
  mop_part: SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  mop_top: FAIL  lvs          6 of 7 items passed, 552 s
  mop_top: SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults
  mop_top_eco1: PASS  frozen       14 of 14 items passed, 146 s
  mop_top_eco1: FAIL  lvs          6 of 7 items passed, 588 s
  mop_top_eco1:         note: survivor 98 (control): ../../var/cache/cornelian-mop/rel16/eco1/source/rtl/mop_drain.sv:112: u_part2.u_input.grant stuck at 1 as the condition of 'if (grant) begin', in the log
  mop_top_eco1: PASS  record       17 of 17 items passed, 0 s
  mop_top_eco1: SIGNOFF FAIL mop_top_eco1 (not signed off): 30 passed; failed: lvs; not applicable: antenna, rebuilt, faults

Hand-off
--------

::

  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed
  base/mop_top/mop_top.gds
  base/mop_top/mop_top.lef
  base/mop_top/mop_top.v
  base/mop_top/mop_top_func.sdc
  mop_top/mop_top.gds differs from base
  mop_top/mop_top.lef same as base, pin order aside
  mop_top/mop_top.v differs from base
  mop_top/mop_top_func.sdc same as base
  removed (port-input): 1137 cells on 587 chains; 587 changed nets timed without parasitics; 2 cells behind a removed chain's input buffer kept
  sender-hold PASS
  sender-hold: 63 s
  sender-hold-probe PASS
