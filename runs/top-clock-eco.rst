Top: port registers at the mean, repair in every mode
=====================================================

The top's full run at commit 6ccb685 failed hold at its ports in func, bist
and shift and the port register skew, and its repairs put about 9,100 hold
cells into a spine of 13,313 synthesized cells. Four faults lay behind it.

- The gate-clock step moved the lane-write input gate up the tree, aimed
  10 ps early at the fast corner. At the slow corner the move came out
  twice as large, so those registers sat 50 ps early there, and the ring
  output registers' branch 50 ps early as well (design review R3-3).
- The APB delay chain sat behind the ``pclk`` port buffer instead of the
  clock mux, so ``scan_clk`` reached the APB registers about 400 ps early
  in test mode (R3-1).
- The layout constraints held the functional port budgets only. Hold in
  shift, where every port counts from ``scan_clk``'s mean, was never
  repaired, and a repair of the shift mode alone padded ``ro_credit`` past
  its functional setup (-118.5 ps at SS in a first ECO that repaired each
  mode on its own constraints).
- Hold repair had only BUFx2 and BUFx4 at hand, since the flow barred every
  ``xp`` cell and with them the HB delay cells. A lane-write input, whose
  budget counts from the mean with no common clock path, needs about 55 ps
  at FF and took seven or eight buffers.

Fixes, all in the flow:

- ``gate_clock.tcl`` aims at the mean, scores each tap by the worse of SS
  and FF, keeps every port register within 40 ps, and leaves the ring
  output gate on its leaf. ``apb_clock.tcl`` finds the mux by query and
  delays its output.
- The post-tree step edits the tree on the clocks alone, then reads the full
  constraints once (R3-4).
- ``constraints/mop_top/test_ports.sdc`` gives the test modes' port budgets,
  which shift and capture read and the layout constraints add on top of
  the functional ones, so that one repair holds both.
- The HB delay cells are free for the top's layout.
- ``make eco-top`` runs on the routed top. Each round extracts parasitics
  from the DEF with the platform's rules and via resistances, as the
  sign-off command does, and times func, bist, shift and capture at SS, TT
  and FF, a session each. Where any of them misses, it repairs at all three
  corners on the layout constraints (hold margin 2 ps, setup 10 ps) and
  routes the changes incrementally, then the flow's final stage writes the
  database, DEF and GDS again. On the same layout and parasitics the ECO's
  timer read func hold at FF 1.9 ps worse than the sign-off command did
  (-10.2 against -8.3 ps), so a check at 0 ps leaves that much in hand.

Port register groups (``scripts/clock_groups.tcl``, routed and extracted,
worst register off the clock's mean, window 47.15 ps):

=============================  ===================  ===================  ===================
Layout                         SS                   TT                   FF
=============================  ===================  ===================  ===================
commit 6ccb685, sign-off run   64.5                 52.4                 44.1
clock edits, BUFx2 repair      39.6                 27.1                 20.4
this commit (eco variant)      23.5                 24.0                 23.0
=============================  ===================  ===================  ===================

``scan_clk`` at the APB registers against the core registers: -404.2 /
-223.0 ps (slow / fast) before the chain, +8.5 / -15.8 ps after it.

Hold cells by path class (``make clocks-top``; a cell's chain is followed
past buffers to the pins it feeds and to what drives it, and past logic
where that decides):

======================  ======================  ==================
Class                   clock edits, BUFx2      this commit
======================  ======================  ==================
port inputs             5,074                   1,189
scan chain steps        786                     277
capture between trees   17                      9
SRAM inputs             30                      0
partition boundary      3,661                   1,680
other                   351                     681
total                   9,919                   3,836
======================  ======================  ==================

The partition boundary class is mostly the partitions' ``dr_data`` into the
ring's write-data register through the pair select: the partition's output
registers sit on the partition's own tree, whose early and late arrivals
differ by the 5% derate on about 300 ps with no common path credit at the
top. The HB delay cells cut it to a half, but it is padding, not a cause
removed, and it stays open as the largest class.

The ECO check of the layout before any ECO round (``build/top/eco``,
round 0) already met every mode and corner, so the eco variant equals the
flow's routed top:

::

  eco func SS setup_ps 15.3 hold_ps 19.7 hold_tns_ps 0.0
  eco func FF setup_ps 230.3 hold_ps 6.8 hold_tns_ps 0.0
  eco shift SS setup_ps 4958.9 hold_ps 19.7 hold_tns_ps 0.0
  eco shift FF setup_ps 5449.7 hold_ps 3.5 hold_tns_ps 0.0
  ECO: round 0 meets in every mode and corner

The sign-off command's full run on this layout (commit 238e301,
``build/signoff_top3.log``) passes slack and clocks in every mode and corner:

::

  setup/func/SS 0.017305 ns (at least 0), u_ring_write.side_slot[3]$_SDFFE_PP0P_/QN to u_ring_write.write_data[280]$...
  hold/func/FF 0.006784 ns (at least 0), u_input.beat_data[390]$_DFF_P_/QN to u_input.beat_data[209]$_DFF_P_/SI
  output_hold/shift/FF 0.048757 ns (at least 0), u_input.beat_data[145]$_DFF_P_/QN to scan_out[192]
  port_skew/func/SS/clk 0.02944 ns (at most 0.04715), ... 0 of 1090 port registers over
  port_skew/func/FF/clk 0.023037 ns (at most 0.04715), ... 0 of 1090 port registers over
  SIGNOFF FAIL mop_top (not signed off): 26 passed; failed: slack, clocks; open: lvs, record

slack and clocks fail there only because their pending rows had nothing
left to cover; the rows are removed. lvs wells and the record stay open.

Routed cells, taps and fill apart: the top 25,864 (3,836 hold cells,
14.8%), each partition 36,563 (2,210 hold cells, 6.0%).

Not checked: the ECO's repair rounds ran only on an earlier layout (commit
1b080ec with the per-mode constraints, where they met shift and capture
and broke func as above); on this layout no round was needed.
