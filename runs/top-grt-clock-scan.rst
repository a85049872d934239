Top: clock tree, scan chains and the global route's overflow
==============================================================

These runs take the top from its first global route (``top-grt-committed``,
3,114 overflow) towards detailed routing, on the partition's routed views
with the 96 nm gap between its macro rows. The flow now stitches the spine's
scan chains, builds the clock tree against the partitions' insertion delay
with the ring SRAMs' clocks early, and repairs with the tree in place. The
overflow is not cleared, so detailed routing was not started.

Commands: ``make flow-top`` (six threads on cores 9 to 14), then
``make check-top`` and ``make early-top`` on the last run. Runs 11 to 24 each
restart at the stage that changed.

Cause
-----

The first global route's figure hid most of the trouble. In run 10 the
global-route repairs then added 10,456 buffers and 7,247 hold cells, and the
overflow rose to 6,048:

::

  [INFO RSZ-9972] Found 9416 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 10456 buffers in 9950 nets.
  [INFO CTS-0901]  Latency 2.7 - 889.2 ps, skew 886.5 ps, largest slew at a register 915.9 ps, wire 7414 um
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5316 buffers

Three causes were found, each in the spine's lanes near mid-height:

- The layout tool's repairs buffer every net into or over a hardened block
  against crosstalk, which no limit asks for. That was the 10,456 buffers.
- The tree put the ring SRAMs on a tree of their own and balanced nothing
  against the partitions, so registers came 890 ps after the clock pin and
  the partitions' pins 340 ps after it. Hold repair then padded the
  partition-to-spine paths until it ran out of buffers, and setup repair
  rebuilt the lane-write paths to the north pair.
- Global routing leaves the north-south buses in the lanes. At y = 170 um
  the global routes cross each 19 um lane about 1,200 times against some
  900 tracks after the 25% adjustment, and the ring columns carry only 98
  and 275, although M5 and M7 are free over the macros. M6 is the only
  layer that reaches a column from a lane, and the ring's supply grid took
  a quarter of its tracks over the macros with a stack of vias at every M5
  and M8 crossing. The congestion map shows the overflow along the columns'
  pin edges (``reports/.../spine_congestion.png`` of the run).

Fixes
-----

=====  ======================================================================
Run    Change
=====  ======================================================================
11     Spine scan chains stitched after global placement
       (``scan_chains.tcl``). Ring SRAM clocks held off the tree
       (``clock.tcl``) and rejoined about 50 ps ahead of their input
       registers at the fast corner (``sram_clock.tcl``). BUFx12 tree of
       clusters of 30 within 60 um, balanced against the partitions'
       ``max_clock_tree_path``.
12     The layout tool's crosstalk cures off (``tools/hooks/top_layout.tcl``).
13     The input register held at the south end of the spine (region
       ``lane_input``), as the plan places it. The placer had drawn it to
       mid-height, towards its four partitions.
14     Scan chains reordered by clock leaf after the tree: 1,648 steps
       between leaves before, 212 after (``scan_reorder.tcl``).
15     Each clock gate whose registers come late moved to the tree net
       that brings them 10 ps ahead of the mean arrival
       (``gate_clock.tcl``), and the flow's hold margin from 10 to 5 ps.
16     One strap pair in the middle of each ring macro, where there were
       three, so that a third as many via stacks close M6 over the ring.
17     No hold margin at global route, where it padded ends that already
       met hold.
18     A 3 um row halo at the macros' pin edges: the overflow rose, so it
       was taken back.
20     The APB tree delayed by 21 buffers to the core tree's latency
       (``apb_clock.tcl``), for the capture paths of design review R2-4.
21     ``scan_clk`` in the layout constraints once the tree is built, so
       that hold repair sees those capture paths.
22     Nets that span over 60 um in y routed on M5 to M7: 2,293 overflow,
       nearly all of it on M6.
23     The same nets on M3 to M7 instead, only kept off M2.
24     The tree's wider rule on its root nets only (``clock.tcl``). The
       tree builder gave it to every level here, since the partitions'
       models carry insertion delay, and each such wire takes three tracks.
=====  ======================================================================

Run 24 is the committed state:

::

  Scan chains: 3520 spine flops on 12 chains of 293 to 294, 65 pclk flops at the end of chain 192
  APB clock: 21 buffers, pclk registers from 90.2 to 331.3 ps, clk registers at 330.7 ps (fast)
  [INFO GRT-9010] 1001 gcell edges exceed the adjusted capacity by 1058 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (184.7, 183.5) (187.0, 185.8) um: 109% of what detailed routing can fill; 0.9% of the die is above 100%.
  M6              511589        261865           51.19%             2 /  0 / 1015
  hold cells: 9123, of which 58 in the ring macros' input cones

=====================================  ============  ============  ============
Figure                                 Run 10        Run 23        Run 24
=====================================  ============  ============  ============
Overflow, first global route           3,114         2,025         1,058
Overflow after the repairs             6,048         2,058         1,189
Crosstalk buffers at global route      10,456        0             0
Tree latency, clk (tree builder, SS)   2.7-889 ps    2.5-617 ps    2.5-617 ps
Hold cells after global route          12,563        10,083        9,123
Hold cells at the ring SRAM inputs                   57            58
Setup WNS, func, SS (global route)                   -17.1 ps      -56.4 ps
Setup TNS, func, SS (global route)                   -103.4 ps     -17,367 ps
Hold WNS, func, FF (global route)                    +15.7 ps      -5.3 ps
Cells (taps aside)                     41,877        32,123        31,161
Cell area                              4,811 um2     4,033 um2     3,917 um2
Nets crossing mid-height               1,967         1,967         1,958
=====================================  ============  ============  ============

Of the 1,058 left, 1,015 are on M6, all within 3 um of the east column's pin
edge between y = 120 and 280 um, where the lanes' nets step onto the column.

Run 24 halves the overflow but loses setup on the lane-write inputs. Their
registers are clocked 108 ps before the mean arrival at SS on the global
route's estimate (681 against 789 ps), and hold repair at FF then put ten
buffers on each such input (``lw_data[439]`` to ``u_input.beat_data[439]``,
-56.4 ps). The gap grows between the tree step's estimate and the global
route's, and more so with single-width clock wires. Run 21, before the layer
setting, met setup to -0.3 ps with 3,344 overflow.

The first route of every run in between lay between 3,300 and 10,300, and
moved by up to a third with changes that should not bear on it (run 13
against run 14), so only the repeated gains count: the crosstalk cures,
the tree, the ring grid, the layers of the long nets and the clock wires'
rule.

Scan
----

The spine's 3,520 scan flops fill 12 chains of 293 and 294, scan_in[192+k]
to scan_out[192+k], with a buffer at each port. Chains 196 to 203 hold an
odd number of flops and invert (SDFH has only QN). The 3,455 clk flops alone
need twelve chains of at most 300, so the 65 pclk flops cannot have a chain
of their own: they end chain 192 after its 229 clk flops, and no chain or
domain part ends on a synchronizer's first stage. In shift the step from
the core tree into the APB tree holds without a lockup latch, now that both
trees have the same latency. The floorplan check traces the chains
(``chains  PASS 12 spine chains of 293, 294 flops, 3520 of 3520 scan flops
chained``), and fails on a DEF with one scan input cut off its net.

Clock tree
----------

The tree is balanced against the partitions' insertion delay from their
Liberty views: the partitions' clock pins arrive at 266 to 336 ps (SS) and
the spine's registers at about 620 ps, which the views' 319 ps of
``max_clock_tree_path`` and their arcs make up. Each ring SRAM's clock comes
from its own BUFx4 in the lane, fed from the tree net that brings it 37 to
60 ps ahead of its 161 input registers at FF. Of the 9,123 hold cells only
58 lie in the SRAMs' input cones (design review DR-11); most sit on the
lane-write inputs, whose minimum input delay of 0 counts from the mean
arrival, and on shift paths between leaves. The scan enable reaches 3,497
SE pins through a tree of 287 buffers, none driving more than 37 loads. On
run 23's global-route estimate the boundary paths meet at SS: the lane write from the spine's input
register to the far pair by 96.0 ps (``u_part3/lw_data[17]``, design
review DR-12), and the drain from a partition pin into the ring's
write-data register by 41.5 ps. Hold at FF meets by 81.6 ps into the
partitions and 26.3 ps out of them. Only the scan inputs' port paths to
the north pair miss setup, by 4.5 ps.

Checks
------

``make check-top`` passes but for the spine's utilization (51.1% against
50%). ``make early-top`` passes lock, placement, exceptions, constrained
and sdc.

Flat timing (``make flat-top``) was run on the routed partition and the
top's global-route netlist, with the top's parasitics estimated from its
global routes. It fails, as it must, on 954 top drivers without parasitics
in that estimate, and on a missing top netlist. Its figures are estimates:

============  ==========  ==========  =========  =========
Mode          Setup SS    Setup FF    Hold SS    Hold FF
============  ==========  ==========  =========  =========
func          +24.7 ps    +202.1 ps   +27.7 ps   +10.6 ps
bist          +24.7 ps    +202.1 ps   +27.7 ps   +10.6 ps
shift         +5,136 ps   +5,543 ps   +3.4 ps    +6.5 ps
capture       +5,136 ps   +5,543 ps   +3.4 ps    +6.5 ps
============  ==========  ==========  =========  =========

Flat, the port budgets count from the mean arrival of every register, the
partitions' included, so the lane-write inputs that miss at the top alone
meet here, and func's worst path (+24.7 ps) lies inside a partition.

Before runs 20 and 21 capture missed hold by 525 ps (SS) and 314 ps (FF),
from the APB tree at 115 ps into the core tree at 489 ps (``u_apb.request``
to ``u_regs.u_request_sync.stage1``), and by 43 ps at FF after run 20
alone. Shift shows the same paths, since the D pin's hold check stands
whatever the scan enable. The partition's netlist and parasitics are those
of its own sign-off run.

Open
----

The overflow is not cleared, so detailed routing, fill, the GDS, IR drop,
the picture of the routed top and the full sign-off run were not reached.
The lanes need the ring columns for north-south buses, which M6 alone can't
feed. Setup on the lane-write inputs and the tree's latency (about 790 ps at SS
on the global route) are open: the input registers need a clock at the mean
arrival at both corners, which a shallower tree would give.
The SRAM timing is typical only, so the figures are estimates.
