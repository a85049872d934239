Release 1.5: make signoff and the release runs
==============================================

The release commit is 42dc594. A clean clone of it, with ``build`` linked to
an empty folder and a copy of the locked limits beside it, ran ``make
signoff`` from 04:04:06 for 77 min 55 s: both layouts from synthesis, the
top's ECO, the sign-off command with ``--record`` at both levels, and the
project's own checks, tests and proofs, ``make clock-latency`` and its probe
among them. On that build ``signoff run signoff/LEVEL.toml --release -j 6
--out build/signoff/LEVEL_release`` then ran at both levels, the
partition's while the top was still being laid out and the top's while the
proofs ran, and ``make handoff`` wrote the views. The ``--record`` runs
rewrote ``runs/signoff.csv`` with this release's figures, which the records
commit carries. A first ``make signoff`` of commit 6cc0fbf failed at the
top's ECO stage (``runs/clock-trunk.rst``, First release run) and was
discarded; its partition equals this one's figure for figure.

make signoff
------------

::

  === signoff-part-layout
  === signoff-part
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-part-own
  SCAN PASS: 48 chains flushed
  RESET PASS: control outputs known and low in reset, known for 32 cycles after
  utilization    PASS 51.8% (12247 um2 of 23649 um2, target 52.0%, 51 to 53)
  slvt           PASS 3.1% of 32646 cells (1015 SLVT, limit 35%)
  === signoff-top-layout
  ECO: round 1 meets the targets in every mode and corner
  utilization    PASS 50.0% (14417 um2 of 28817 um2, target 50.0%, 49 to 51), 0 unplaced
  slvt           PASS 13.8% of 24013 cells (3307 SLVT, limit 35%)
  === signoff-top
  OPEN  lvs          6 of 7 items passed, 514 s
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14606 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  === well-taps-probe
  well-taps-probe: top_well.gds fails on 1 n-wells without a tap, as it should
  well-taps-probe: part_well.gds fails on 4 n-wells without a tap, as it should
  === flat-top
  flat func SS setup_wns_ps 60.0 setup_tns_ps 0.0 hold_wns_ps 30.9 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat func FF setup_wns_ps 242.3 setup_tns_ps 0.0 hold_wns_ps 8.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat bist SS setup_wns_ps 60.0 setup_tns_ps 0.0 hold_wns_ps 30.9 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat bist FF setup_wns_ps 242.3 setup_tns_ps 0.0 hold_wns_ps 8.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat shift SS setup_wns_ps 5171.6 setup_tns_ps 0.0 hold_wns_ps 30.9 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat shift FF setup_wns_ps 5548.5 setup_tns_ps 0.0 hold_wns_ps 8.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat capture SS setup_wns_ps 5171.6 setup_tns_ps 0.0 hold_wns_ps 30.9 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  flat capture FF setup_wns_ps 5548.5 setup_tns_ps 0.0 hold_wns_ps 8.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 933
  === clock-latency
  latency SS spine_mean_ps 420.0 all_mean_ps 424.0 all_min_ps 374.8 all_max_ps 443.5 spread_ps 68.7 registers 50507
  latency TT spine_mean_ps 336.5 all_mean_ps 338.9 all_min_ps 296.2 all_max_ps 357.8 spread_ps 61.6 registers 50507
  latency FF spine_mean_ps 292.3 all_mean_ps 293.8 all_min_ps 253.5 all_max_ps 314.0 spread_ps 60.6 registers 50507
  === clock-latency-probe
  latency SS FAIL build/top/latency/probe/parasitics/SS.spef is not an extraction of mop_top
  clock-latency-probe PASS: the script failed on the bad input
  === port-budgets
  budgets func SS PASS
  budgets func FF PASS
  === test-bist
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === test-probe
  PROBE u_part0 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part1 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part2 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part3 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  === bench-random
  === proofs
  proofs: m23 passed in 12 s: 1 successful proof by k-induction
  proofs: m108 passed in 11 s: 1 successful proof by k-induction
  proofs: cover passed in 16 s: 3 reached cover statement
  proofs: m98 passed in 11 s: 1 successful proof by k-induction
  proofs: top_cover passed in 53 s: 3 reached cover statement
  === proofs-probe
  proofs-probe: m23_probe fails as it should (17 s): failed assertion drain_mutant_proof._witness_.assert_5962 at drain_compare.svh:78.5-78.43 step 13
  proofs-probe: m108_probe fails as it should (391 s): failed assertion drain_mutant_proof._witness_.assert_5963 at drain_compare.svh:78.5-78.43 step 31
  proofs-probe: m98_probe fails as it should (612 s): failed assertion top_mutant_proof._witness_.assert_24550 at drain_compare.svh:79.5-79.76 step 40
  === proofs-lane15
  proofs: lane15 passed in 365 s: 1 successful proof by k-induction
  proofs-probe: lane15_probe fails as it should (136 s): failed assertion lane15_proof._witness_.assert_12303 at lane15_claim.svh:9.5-9.94 step 19
  === proofs-bist-rule
  proofs: bist_rule0 passed in 7 s: 1 successful proof by k-induction
  proofs: bist_rule1 passed in 7 s: 1 successful proof by k-induction
  proofs: bist_rule2 passed in 6 s: 1 successful proof by k-induction
  proofs: bist_rule3 passed in 6 s: 1 successful proof by k-induction
  proofs: bist_rule_cover passed in 48 s: 3 reached cover statement
  proofs-probe: bist_rule_probe fails as it should (22 s): failed assertion bist_rule_proof._witness_.assert_23936 at bist_rule_claim.svh:14.7-14.22 step 30
  === proofs-vbase
  proofs: vbase passed in 12 s: 1 successful proof by k-induction
  proofs: vbase_cover passed in 12 s: 1 reached cover statement
  proofs-probe: vbase_probe fails as it should (12 s): failed assertion vbase_proof._witness_.assert_6037 at vbase_claim.svh:50.5-50.92 step 19
  === layout-digests
  22 passed, 0 failed

The lines shown are the step headers, verdicts and summary lines of the
log; the ``--record`` runs' full reports are in the build folder.

Release runs
------------

::

  part PASS  lock         3 of 3 items passed, 0 s
  part PASS  record       16 of 16 items passed, 0 s
  part SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top PASS  lock         3 of 3 items passed, 0 s
  top FAIL  lvs          6 of 7 items passed, 472 s
  top PASS  levels       1 of 1 items passed, 0 s
  top PASS  record       17 of 17 items passed, 0 s
  top SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the partition's mutants count the design's own
bench alone and list survivors 23, 107 and 110; the bar passes. The top's
lvs failure is the ``tool:`` row ``mop_top:lvs:wells`` (1,248 n-wells).

Hand-off
--------

``make handoff`` wrote the views of both levels into ``build/handoff`` and
checked them with ``scripts/check_views.py``:

::

  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed

Its manifest is ``doc/handoff-1.5-manifest.txt``. It lists the three layout
pictures, the new clock picture and ``runs/signoff.csv`` as differing from
the commit: ``make signoff`` draws and records them, and the records commit
carries them.

Before the release
------------------

``signoff lock`` passed on the release commit. The ``tool:`` row was read
again with the sign-off command at version 1.6d on release 1.4's layout
(``--only lvs``): ``fail wells: 1200 n-wells reach no tap``, as at 1.4.
