Top: scan flops, placement repair and the early sign-off
========================================================

The flow's own pieces were completed on the repository's RTL: the spine's
3,520 flops are swapped for scan flops after the floorplan (by the shared
swap script), and the rows in the plain channels are cut instead of blocked,
so that no row lies far from a tap. The constraints gained budgets for the
scan ports and case analysis on the clocks that a mode holds still.

Commands: ``make synth-top``, ``make flow-top``, ``make early-top``,
``make check-top``.

Placed timing
-------------

With scan flops the placed slack fell from 34.6 ps (run 3) to -98.6 ps
(run 6):

::

  u_ring_write.write_data[379]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.1  969.7  -98.6 (VIOLATED)

The path is the ring write select: ``u_ring_write.side_slot[3]`` drives 512
``AO32``/``AO221`` gates along the whole lane height through 700 ps of
buffers that the placement step's design repair left. The same path had
105 ps of slack in run 3, so the scan flops moved the placement rather
than the path's logic. Run 7 added setup repair after detailed placement
(``placed.tcl``), which resized 14,053 cells and added 21 buffers:

::

  final |       0 |   14053 |       21 |      0 |    17 |    -0.0% |   91.816 |        0.0 |      0 | u_ring_read.spend\[9\]$_SDFF_PP0_/D

Run 8 is the committed state (scan port budgets, cut channel rows):

=============================  =======  =======  =======
Figure                         Run 6    Run 7    Run 8
=============================  =======  =======  =======
Placed setup slack, func (ps)  -98.6    91.8     82.0
Placed setup slack, bist (ps)  -98.6    91.8     82.0
Placed hold slack (ps)         16.5     22.7     22.7
Cells placed (taps aside)      24,648   24,550   22,053
Cell area (um2)                3,137    3,120    2,913
Overflow, first global route   38,930   40,765   37,382
Nets crossing mid-height       2,384    2,405    2,366
Tightest gcell                 140%     146%     141%
=============================  =======  =======  =======

Placed timing is within 5% of the period in both at-speed modes. The
congestion is as in ``top-grt-regions.rst``: the merged ring write select
keeps the first global route at GRT-0116, and ``top-grt-pair-select.rst``
gives the RTL change that clears most of it.

Early sign-off and floorplan check
----------------------------------

The first early run failed on taps (the channel rows lay 135 um from any
tap once their taps had gone), on the scan ports and on the clocks held in a
mode (``scan_clk`` in func and bist, ``clk`` and ``pclk`` in shift), which
had no delays, and on a false path to ``scan_out`` that matched no path
while the partitions' scan pins have no arcs. After the fixes:

::

  PASS  placement    2 of 2 items passed, 4 s
  PASS  exceptions   3 of 3 items passed, 87 s
  PASS  constrained  26 of 26 items passed, 88 s
  FAIL  sdc          25 of 31 items passed, 90 s
          fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 189 more: no [[timing.port]] gives input_ns
          fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 755 more: no [[timing.port]] gives input_ns

The limits give budgets to the lane-write, ring-output and APB ports in func
and bist only. The sign-off configuration needs two port entries: the scan
ports at 0.283 ns each way in func and bist, and every scan, lane-write,
ring-output and APB port at 4 ns each way in shift. With those entries in a
copy of the configuration the same run passes all five checks (SIGNOFF
PARTIAL).

The floorplan check passes but for utilization:

::

  utilization    FAIL 51.4% (14302 um2 of 27813 um2, target 50.0%), 0 unplaced
  partitions     PASS u_part0 R0 at (0.000, 0.000); u_part1 R0 at (0.000, 184.320); u_part2 MY at (207.036, 0.000); u_part3 MY at (207.036, 184.320)
  channels       PASS u_part0-u_part1 6.320 um, offset 32.000 straps; u_part2-u_part3 6.320 um, offset 32.000 straps
  ring           PASS columns meet at 171.018 um, lanes 19.298 and 19.298 um
  pins           PASS 1563 signal pins, 0 off their edge, the spine or M7

The spine's cells take 3,066 um2 with taps, where 50% of the spine leaves
2,670 um2 beside the ring. On a copy of the placed DEF with ``u_part2``
turned to R0 the check fails as it must:

::

  partitions     FAIL ... u_part2 R0 at (207.036, 0.000) with pins off its spine edge; ...
  check_floorplan_top: 2 checks failed

Not checked: the clock tree against the SRAMs' 50 ps hold, detailed
routing, and the IR drop of the M8 and M9 grid. All runs used the published
partition abstract with its M6 straps moved to a 5.76 um pitch, since the
published 5.94 um pitch gives the north pair no place on the pin grid
within a 12 um channel.
