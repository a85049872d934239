Release 1.3: make signoff and the release runs
==============================================

The release commit is 2a811f1. A clean clone of it, with ``build`` linked to
an empty folder, ran ``make signoff`` from 17:25:42 to 18:44:22 (78 min 40
s): both layouts from synthesis, the top's ECO, the sign-off command with
``--record`` at both levels, and the project's own checks, tests and
proofs, ``make proofs-lane15`` among them. On that build ``signoff run
signoff/LEVEL.toml --release -j 6 --out build/signoff/LEVEL_release`` then
ran at both levels, the partition while the proofs still ran, and ``make
handoff`` wrote the views. The ``--record`` runs rewrote
``runs/signoff.csv`` with this release's figures, which the records commit
carries. Both DEFs equal those of the trial runs G and T3 of
``part-recovery.rst`` byte for byte.

make signoff
------------

::

  === signoff-part
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-part-own
  SCAN PASS: 48 chains flushed
  RESET PASS: control outputs known and low in reset, known for 32 cycles after
  utilization    PASS 49.1% (12297 um2 of 25020 um2, target 52.0%)
  slvt           PASS 1.1% of 33337 cells (380 SLVT, limit 35%)
  === signoff-top-layout
  ECO: round 0 meets in every mode and corner
  utilization    PASS 47.4% (14404 um2 of 30418 um2, target 50.0%), 0 unplaced
  slvt           PASS 11.7% of 24116 cells (2829 SLVT, limit 35%)
  === signoff-top
  OPEN  lvs          6 of 7 items passed, 515 s
          fail wells: 1228 n-wells reach no tap (fill every row): 266.058,319.86 um, ... and 1223 more [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 764 s
          note: survivor 98 (control): rtl/mop_drain.sv:112: u_part2.u_input.grant stuck at 1 ...
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14656 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  === well-taps-probe
  well-taps-probe: top_well.gds fails on 1 n-wells without a tap, as it should
  well-taps-probe: part_well.gds fails on 4 n-wells without a tap, as it should
  === flat-top
  flat func SS setup_wns_ps 21.8 setup_tns_ps 0.0 hold_wns_ps 7.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 950
  flat func FF setup_wns_ps 196.3 setup_tns_ps 0.0 hold_wns_ps 7.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 950
  flat shift FF setup_wns_ps 5503.1 setup_tns_ps 0.0 hold_wns_ps 7.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 950
  (12 of 12 PASS)
  === port-budgets
  budget func SS u_part1 scan output pins 48 timed 48 setup_ps 27.9 ...
  budgets func FF PASS
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === test-probe
  PROBE u_part0 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  (the same for u_part1 to u_part3)
  === proofs
  proofs: m23 passed in 14 s: 1 successful proof by k-induction
  proofs: m108 passed in 16 s: 1 successful proof by k-induction
  proofs: m98 passed in 17 s: 1 successful proof by k-induction
  === proofs-lane15
  proofs: lane15 passed in 367 s: 1 successful proof by k-induction
  proofs-probe: lane15_probe fails as it should (115 s): failed assertion lane15_proof._witness_.assert_12303 at lane15_claim.svh:9.5-9.94 step 19
  === layout-digests
  ed2253df5c50ee0641b71bf8093bac406b3315dba02ffbedc66dd12c3d38f8bf  build/part/final/mop_part.def
  58ea4f6ab7b16d1a604c38b03f153d83de3a5796ae81196736fd5f468d9300cc  build/top/final/mop_top.def
  541b66832bfbeb7b61116d0986c775b91e72e6dff1cf036c425b73740f0a3032 6612640 build/part/final/mop_part.gds
  6d7234f8617cea2616d9fa15a83e567009acaa76deec00c49026a8b35c8c29ee 12915953 build/top/final/mop_top.gds
  18 passed, 0 failed

The last two digests are the GDS streams with their dates set to zero.

Release runs
------------

::

  signoff run signoff/mop_part.toml --release -j 6
  SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  signoff run signoff/mop_top.toml --release -j 6
  FAIL  lvs          6 of 7 items passed, 485 s
          fail wells: 1228 n-wells reach no tap (fill every row): 266.058,319.86 um, ...
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The partition's run took about 30 minutes beside the proofs, the top's 38
beside the hand-off. Under the release bars nothing may be open, so the
top's ``tool:`` row of lvs wells fails there; it is the only item that
failed, with 1,228 n-wells (1,168 at 1.2).

Hand-off
--------

::

  make handoff
  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed

The manifest is ``doc/handoff-1.3-manifest.txt``. It names commit 2a811f1
and lists the tree as differing from it in four files, all written by
``make signoff`` itself (the three pictures and ``runs/signoff.csv``); the
records commit carries them.
