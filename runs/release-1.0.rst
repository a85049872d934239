Release 1.0: make signoff and the release runs
==============================================

The release commit is 56ede64. A clean clone of it, with ``build`` linked to
an empty folder, ran ``make signoff PART_CPUS=0-5 TOP_CPUS=6-11`` on the
15-core machine (40 min 36 s): both levels from RTL to GDS, the top through
its ECO stage, the sign-off command with ``--record`` at each level, the
project's own checks, flat timing, the port budgets and the tests. Then, on
the same build, ``signoff run signoff/LEVEL.toml --release -j N --out
build/signoff/LEVEL_release`` ran at both levels side by side (partition -j 6,
24 min 17 s; top -j 9, 21 min 56 s), and ``make handoff HANDOFF_CPUS=5``
wrote the hand-off views (``doc/handoff-1.0-manifest.txt``, whose first lines
say "commit 56ede64..., tree clean").

Every figure that the README gives for the two sign-off runs came out equal
in this run: setup and hold of every mode and corner, the port register skew,
IR drop, cells, die areas, flat timing and the port budgets. The record
file ``runs/signoff.csv`` was rewritten by both ``--record`` runs with the
same contents as committed (14 figures of the partition, 15 of the top).

make signoff
------------

::

  === signoff-part-layout
  === signoff-part
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-part-own
  SCAN PASS: 48 chains flushed
  RESET PASS: control outputs known and low in reset, known for 32 cycles after
  === signoff-top-layout
  === signoff-top
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14656 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  well_taps: pass
  === well-taps-probe
  well-taps-probe: top_well.gds fails on 1 n-wells without a tap, as it should
  well-taps-probe: part_well.gds fails on 4 n-wells without a tap, as it should
  === flat-top
  flat func SS setup_wns_ps 16.9 setup_tns_ps 0.0 hold_wns_ps 19.7 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat func FF setup_wns_ps 230.3 setup_tns_ps 0.0 hold_wns_ps 6.8 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat shift FF setup_wns_ps 5449.7 setup_tns_ps 0.0 hold_wns_ps 3.5 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  ...
  === port-budgets
  ...
  budgets func SS PASS
  ...
  === test-bist
  test-bist-top passed
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === test-probe
  PROBE u_part0 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part1 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part2 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  PROBE u_part3 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  test-probe passed
  === bench-random
  14 passed, 0 failed

Lines marked ``...`` are left out. Flat timing printed PASS for all twelve
mode and corner pairs (func, bist, shift and capture at SS, TT and FF), and
the budgets PASS at SS and FF, the tightest group being u_part2's data
outputs at 23.0 ps of setup at SS. The whole output was in the clone's build
folder and is rebuilt by the same command.

Sign-off of the partition (make signoff, with --record)
-------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  grid         7 of 7 items passed, 36 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  crossings    4 of 4 items passed, 86 s
  PASS  macros       7 of 7 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 131 s
  PASS  bench        14 of 14 items passed, 142 s
  PASS  parasitics   3 of 3 items passed, 144 s
  PASS  electrical   19 of 19 items passed, 144 s
  PASS  corners      14 of 14 items passed, 147 s
  PASS  slack        54 of 54 items passed, 152 s
  PASS  lvs          7 of 7 items passed, 166 s
  PASS  coverage     3 of 3 items passed, 181 s
  PASS  rtl          7 of 7 items passed, 240 s
  PASS  drc          3 of 3 items passed, 427 s
  PASS  routing      6 of 6 items passed, 430 s
  PASS  gatesim      22 of 22 items passed, 457 s
  PASS  mutants      2 of 2 items passed, 522 s
  PASS  power        3 of 3 items passed, 563 s
  PASS  ir           2 of 2 items passed, 636 s
  PASS  exceptions   3 of 3 items passed, 721 s
  PASS  clocks       15 of 15 items passed, 722 s
  PASS  constrained  26 of 26 items passed, 722 s
  PASS  sdc          29 of 29 items passed, 723 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off of the top (make signoff, with --record)
-------------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 90 s
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  electrical   19 of 19 items passed, 96 s
  PASS  slack        54 of 54 items passed, 101 s
  PASS  crossings    9 of 9 items passed, 110 s
  PASS  corners      14 of 14 items passed, 111 s
  PASS  bench        16 of 16 items passed, 150 s
  PASS  macros       11 of 11 items passed, 158 s
  PASS  gatesim      22 of 22 items passed, 210 s
  PASS  coverage     3 of 3 items passed, 262 s
  PASS  routing      6 of 6 items passed, 277 s
  PASS  power        5 of 5 items passed, 327 s
  PASS  rtl          7 of 7 items passed, 376 s
  OPEN  lvs          6 of 7 items passed, 435 s
  PASS  ir           2 of 2 items passed, 441 s
  PASS  clocks       21 of 21 items passed, 461 s
  PASS  exceptions   3 of 3 items passed, 461 s
  PASS  constrained  26 of 26 items passed, 462 s
  PASS  sdc          31 of 31 items passed, 464 s
  PASS  mutants      2 of 2 items passed, 684 s
  PASS  drc          3 of 3 items passed, 876 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The open row is ``mop_top:lvs:wells`` (``signoff/pending``), a ``tool:`` row
(``runs/wells-cut.rst``)::

  OPEN  lvs          6 of 7 items passed, 435 s
          fail wells: 1168 n-wells reach no tap (fill every row): 266.058,334.44 um, 266.058,333.9 um,
          266.058,332.82 um, 266.058,330.66 um, 266.058,330.12 um and 1163 more [open: tool: ...]

Release bars of the partition (signoff run --release)
-----------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    6 of 6 items passed, 28 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  lvs          7 of 7 items passed, 138 s
  PASS  equiv        6 of 6 items passed, 149 s
  PASS  crossings    4 of 4 items passed, 209 s
  PASS  macros       7 of 7 items passed, 328 s
  PASS  electrical   19 of 19 items passed, 500 s
  PASS  parasitics   3 of 3 items passed, 503 s
  PASS  corners      14 of 14 items passed, 504 s
  PASS  slack        54 of 54 items passed, 505 s
  PASS  rtl          7 of 7 items passed, 593 s
  PASS  coverage     3 of 3 items passed, 607 s
  PASS  bench        14 of 14 items passed, 685 s
  PASS  power        3 of 3 items passed, 717 s
  PASS  routing      6 of 6 items passed, 779 s
  PASS  ir           2 of 2 items passed, 911 s
  PASS  gatesim      22 of 22 items passed, 1071 s
  PASS  drc          3 of 3 items passed, 1080 s
  PASS  mutants      2 of 2 items passed, 1204 s
  PASS  exceptions   3 of 3 items passed, 1450 s
  PASS  constrained  26 of 26 items passed, 1451 s
  PASS  clocks       15 of 15 items passed, 1451 s
  PASS  sdc          29 of 29 items passed, 1451 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release bars of the top (signoff run --release)
-----------------------------------------------

Under the release bars nothing may be open, so the pending row counts as a
failure; lvs wells is the one failed item, as in the run above.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  grid         7 of 7 items passed, 30 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  crossings    9 of 9 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 242 s
  PASS  macros       11 of 11 items passed, 251 s
  PASS  electrical   19 of 19 items passed, 266 s
  PASS  slack        54 of 54 items passed, 267 s
  PASS  corners      14 of 14 items passed, 269 s
  PASS  routing      6 of 6 items passed, 297 s
  PASS  bench        16 of 16 items passed, 322 s
  PASS  gatesim      22 of 22 items passed, 331 s
  PASS  coverage     3 of 3 items passed, 335 s
  PASS  power        5 of 5 items passed, 341 s
  PASS  rtl          7 of 7 items passed, 409 s
  FAIL  lvs          6 of 7 items passed, 442 s
  PASS  ir           2 of 2 items passed, 464 s
  PASS  exceptions   3 of 3 items passed, 592 s
  PASS  clocks       21 of 21 items passed, 592 s
  PASS  constrained  26 of 26 items passed, 592 s
  PASS  sdc          31 of 31 items passed, 595 s
  PASS  mutants      2 of 2 items passed, 1146 s
  PASS  drc          3 of 3 items passed, 1311 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Setup and hold
--------------

From each level's ``report.json`` of the make signoff run, by
``scripts/report_table.py`` (register paths; in ps)::

  mop_part: verdict PASS, setup and hold slack in ps (register paths; from build/signoff/mop_part/report.json, written by scripts/report_table.py)

  =====  ========  =======  ========  =======  ========  =======
  Mode   setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
  =====  ========  =======  ========  =======  ========  =======
  func   +30.3     +23.4    +261.4    +20.1    +317.0    +11.0
  bist   +30.3     +23.4    +261.4    +20.1    +317.0    +11.0
  shift  +9087.3   +23.4    +9318.4   +20.1    +9374.0   +11.0
  =====  ========  =======  ========  =======  ========  =======

  mop_top: verdict OPEN, setup and hold slack in ps (register paths; from build/signoff/mop_top/report.json, written by scripts/report_table.py)

  =====  ========  =======  ========  =======  ========  =======
  Mode   setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
  =====  ========  =======  ========  =======  ========  =======
  func   +17.3     +19.7    +198.8    +12.0    +238.6    +6.8
  bist   +17.3     +19.7    +198.8    +12.0    +238.6    +6.8
  shift  +4965.2   +19.7    +5280.9   +12.0    +5455.2   +6.8
  =====  ========  =======  ========  =======  ========  =======

The partition's earlier --release log
-------------------------------------

The README cited an earlier ``--release`` run of the partition (at commit
e45b31f, ``build/signoff_part_release.log``, 29 checks passed). That log was
lost with the build folder before an excerpt was committed, so nothing of it
can be given here. The partition's ``--release`` run above, on the release
commit, takes its place, and the README no longer cites the old one.
