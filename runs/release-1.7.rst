Release 1.7: make signoff and the release runs
==============================================

A clean clone of commit 758e749, with ``build`` linked to an empty folder
and a copy of the locked limits beside it, ran ``make signoff`` from 20:38.
On that build ``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release`` ran for the partition (from the top's sign-off
on) and for the top (once its sign-off was done), and ``make handoff`` wrote
the views after the project's tests. ``make port-budgets`` ran once more in
shift (``PORT_BUDGETS_MODE=shift``), and ``make hold-classes`` and ``make
hold-classes-top`` counted the hold cells. The ``--record`` runs rewrote
``runs/signoff.csv``, which the records commit carries.

make signoff
------------

::

  === signoff-part
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  slack        54 of 54 items passed, 208 s
  PASS  mutants      2 of 2 items passed, 671 s
  PASS  drc          3 of 3 items passed, 569 s
  PASS  ir           2 of 2 items passed, 751 s
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-part-own
  SCAN PASS: 48 chains flushed, 11 spare flip-flops off the chains (spare_*_dff_*)
  RESET PASS: control outputs known and low in reset, known for 32 cycles after
  check_floorplan: all checks passed
  spares: PASS, 154 spare cells in 11 clusters, every unused input tied and every unused output unloaded, 0 used
  === signoff-top-layout
  ECO: round 1 meets the targets in every mode and corner
  utilization    PASS 49.8% (14360 um2 of 28817 um2, target 50.0%, 49 to 51), 0 unplaced
  slvt           PASS 11.4% of 23534 cells (2682 SLVT, limit 35%)
  check_floorplan_top: all checks passed
  === signoff-top
  PASS  crossings    13 of 13 items passed, 144 s
  PASS  slack        54 of 54 items passed, 108 s
  PASS  ir           2 of 2 items passed, 507 s
  OPEN  lvs          6 of 7 items passed, 561 s
          fail wells: 1248 n-wells reach no tap (fill every row): ... [open: tool: ...]
  PASS  mutants      2 of 2 items passed, 759 s
          note: survivor 98 (control): .../eco1/source/rtl/mop_drain.sv:112: u_part2.u_input.grant stuck at 1 ...
  PASS  drc          3 of 3 items passed, 1021 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops; 68 spare flip-flops off the chains (spare_*_dff_*), 24 in the spine and 11 in each partition
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  spares: PASS, 336 spare cells in 24 clusters, every unused input tied and every unused output unloaded, 0 used
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14606 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  === wells-rule
  rule: 1248 n-wells over 4 copies
  rule matches the check's 1248
  === flat-top
  flat func SS setup_wns_ps 46.8 setup_tns_ps 0.0 hold_wns_ps 27.3 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1822
  flat func FF setup_wns_ps 214.8 setup_tns_ps 0.0 hold_wns_ps 10.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1822
  flat shift SS scan_en setup_ps 3758.8 hold_ps 126.9
  flat shift FF setup_wns_ps 4828.0 setup_tns_ps 0.0 hold_wns_ps 7.5 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1822
  flat shift FF scan_en setup_ps 4828.0 hold_ps 39.3
  flat capture FF setup_wns_ps 5544.0 setup_tns_ps 0.0 hold_wns_ps 7.5 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 1822
  === clock-latency
  latency SS spine_mean_ps 396.5 all_mean_ps 412.4 all_min_ps 377.6 all_max_ps 434.5 spread_ps 57.0 registers 50507
  === port-budgets
  budgets func SS PASS
  budgets func FF PASS
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === test-probe
  PROBE u_part0 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  === test-bridge
  verilated: 1 s, BRIDGE PASS
  sim: 1 s, BRIDGE PASS
  === test-bridge-probe
  sim: 0 s, BRIDGE FAIL response 2265, apb data 2265, bist_request 2790, watchdog 0
  test-bridge-probe passed
  === proofs
  proofs: m98 passed in 15 s: 1 successful proof by k-induction
  === proofs-probe
  proofs-probe: m108_probe fails as it should (567 s): failed assertion ... step 31
  === layout-digests
  26 passed, 0 failed

Every one of the twelve flat mode and corner pairs passed; the lines above
are the worst of each kind. ``port-budgets`` in shift times ``scan_en`` into
every partition copy, to the clock gates' ``SE`` and the staging macros'
``ce_in``::

  budget shift SS u_part3 scan input pins 50 timed 49 setup_ps 3758.8 from scan_en to u_part3/u_staging.g_macro[1].u_sram.u_macro/ce_in ...
  budget shift FF u_part2 scan input pins 50 timed 49 setup_ps 5188.3 from scan_en to u_part2/u_staging.g_macro[1].u_sram.u_macro/ce_in hold_ps 11.7 ...
  budgets shift SS PASS
  budgets shift FF PASS

The one pin left untimed in each copy is ``test_mode``, which every mode
holds.

Release runs
------------

::

  signoff run signoff/mop_part.toml --release --out build/signoff/mop_part_release
  SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
          note: survivor 107 (control): rtl/mop_drain.sv:148: u_bist.rst_n stuck at 1 in 'if (!rst_n) begin', ...
  signoff run signoff/mop_top.toml --release --out build/signoff/mop_top_release
  FAIL  lvs          6 of 7 items passed, 556 s
  SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the top's lvs wells row,
which is a ``tool:`` row in ``signoff/pending``, fails the run. Both runs
passed ``record`` against the ``runs/signoff.csv`` of release 1.6, which the
clone held.

Hand-off
--------

::

  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed

The manifest is ``doc/handoff-1.7-manifest.txt``. It names the tree as
differing from the commit in the pictures and ``runs/signoff.csv``, which
the run itself rewrote. ``make sender-hold`` on these views passed in every
mode and corner (Integration notes, Port budgets and constraints).

Notes
-----

- The partition's figures equal release 1.6's to the last digit: its
  sources, layout scripts and layout constraints did not change, and only
  its shift mode's constraints did.
- The top's lvs wells item fails on the same 1,248 n-wells as at 1.5 and
  1.6, and ``make wells-rule`` predicts them exactly.
- The top's first layout of these sources (a working build of commit
  90c8d8f's flow, ``runs/scan-en.rst``) gave the same figures as this run.
