Release 1.1: make signoff and the release runs
==============================================

The release commit is 2cb77b7. A clean clone of it, with ``build`` linked to
an empty folder, ran ``make signoff`` on the 15-core machine (50 min 51 s, beside a run of the CI script on seven of the cores):
both levels from RTL to GDS, the top through its ECO stage, the sign-off
command with ``--record`` at each level, the project's own checks, flat
timing, the port budgets and the tests. Then, on the same build, ``signoff
run signoff/LEVEL.toml --release -j N --out build/signoff/LEVEL_release`` ran
at both levels side by side (partition -j 6, top -j 9), ``make clocks-top``
counted the top's hold cells, and ``make handoff HANDOFF_CPUS=5`` wrote the
hand-off views (``doc/handoff-1.1-manifest.txt``).

Two earlier clean runs built the same layout (the top's final DEF, every
sign-off figure and both pictures came out equal) but stopped short of a
release. At commit b51b114, ``flat-top`` and ``port-budgets`` failed: they
found the partitions by the name ``u_part*``, which now also matches the
partitions' clock delay buffers, and commit 70ca3c4 finds them by their
master. At 70ca3c4, ``make signoff`` passed 14 of 14 steps (44 min 7 s) and
both ``--release`` runs gave the verdicts below, but ``make handoff`` stopped
on the top: it read the flow's routed database, which matches the final
layout only while the ECO makes no round. Commit fa8bcce takes the ECO's
database, and 2cb77b7 commits the new pictures and ``runs/signoff.csv`` of
those runs, so that the release run leaves the tree clean. It did: after ``make
signoff`` at 2cb77b7 the clone's tree was clean, and the top's final DEF and
the port budgets were byte-identical to those of the 70ca3c4 run.

Both ``--record`` runs rewrote ``runs/signoff.csv``: the partition's 14
figures are those of 1.0, and the top's ``cell_area_um2``, ``power_mw``,
``setup_slack_ns``, ``hold_slack_ns`` and ``wire_length_um`` changed (3,307.11
to 3,092.81 um2, 195.595 to 193.553 mW, 0.017305 to 0.110743 ns, 0.006784 to
0.006055 ns, 887,205 to 883,261 um).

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
  Partition clock: u_part0 takes 2 buffers (BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R)
  Partition clock: u_part1 takes 1 buffers (BUFx2_ASAP7_75t_R)
  Partition clock: u_part2 takes 1 buffers (BUFx2_ASAP7_75t_R)
  Partition clock: u_part3 takes 1 buffers (BUFx2_ASAP7_75t_R)
  eco shift SS setup_ps 4996.5 hold_ps -18.2 hold_tns_ps -77.4      (round 0)
  eco func SS setup_ps 72.4 hold_ps 19.1 hold_tns_ps 0.0            (round 1)
  eco func FF setup_ps 239.9 hold_ps 6.1 hold_tns_ps 0.0
  ECO: round 1 meets in every mode and corner
  === signoff-top
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === signoff-top-own
  SCAN PASS: 206 chains flushed, longest 266 flops
  RESET PASS: control outputs known and low in reset, known for 96 cycles after
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14656 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  well_taps: pass
  === well-taps-probe
  well-taps-probe: top_well.gds fails on 1 n-wells without a tap, as it should
  well-taps-probe: part_well.gds fails on 4 n-wells without a tap, as it should
  === flat-top
  flat func SS setup_wns_ps 29.9 setup_tns_ps 0.0 hold_wns_ps 19.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat func FF setup_wns_ps 239.9 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat shift FF setup_wns_ps 5476.3 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  ...
  === port-budgets
  budgets func SS PASS
  budgets func FF PASS
  === test-bist
  test-bist-top passed
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === test-probe
  PROBE u_part0 lane_to_staging 6 (budget 8) grant_to_output 9 (budget 10)
  ...
  === bench-random
  14 passed, 0 failed

The partition's layout, views and sign-off figures are those of 1.0. The
drain data groups of ``make port-budgets`` (``build/budgets/port``):

::

  budget func SS u_part0 data output pins 513 timed 513 setup_ps 122.3 ...
  budget func SS u_part1 data output pins 513 timed 513 setup_ps 130.8 ...
  budget func SS u_part2 data output pins 513 timed 513 setup_ps 130.3 ...
  budget func SS u_part3 data output pins 513 timed 513 setup_ps 185.5 ...
  budget func SS u_part1 scan output pins 48 timed 48 setup_ps 81.2 ...   (tightest group)

make clocks-top
---------------

::

  hold cells: 1401
    port_inputs                1195
    scan_steps                   38
    capture_between_trees         6
    sram_inputs                   0
    partition_boundary           63
    other                        99
  core port registers: worst 22.0 ps off the clk mean, window 47.15 ps    (SS)
  core port registers: worst 22.9 ps off the clk mean, window 47.15 ps    (TT)
  core port registers: worst 22.3 ps off the clk mean, window 47.15 ps    (FF)

Top sign-off, excerpts
----------------------

::

  PASS  slack        54 of 54 items passed
  PASS  clocks       21 of 21 items passed
  port_skew/func/SS/clk 0.022034 ns (at most 0.04715), u_ring_read.ro_data[34]$_DFF_P_/CLK at 0.6727, mean 0.6947; 0 of 1089 port registers over
  PASS  ir           2 of 2 items passed
  drop/VDD 1.4986 % (at most 2), drop/VSS 1.5047 % (at most 2)
  OPEN  lvs          6 of 7 items passed
  fail wells: 1168 n-wells reach no tap (fill every row) ... [open: tool: ...]
  figures: cell_area_um2=3092.8 power_mw=193.55 setup_slack_ns=0.11074 hold_slack_ns=0.006055

Release runs
------------

::

  signoff run signoff/mop_part.toml --release -j 6 (29 min 19 s)
  SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/mop_top.toml --release -j 9 (27 min 54 s)
  FAIL  lvs          6 of 7 items passed, 616 s
          fail wells: 1168 n-wells reach no tap (fill every row): ... [open: tool: ...]
  SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

  make handoff HANDOFF_CPUS=5 (1 min 58 s)
  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed

The manifest (``doc/handoff-1.1-manifest.txt``) begins "commit
2cb77b7b76b367a12cb33815569b2785965e62ba, tree clean".

The trial layouts of ``runs/top-partition-clock.rst`` were not kept.
