Spare cells at both levels
==========================

These runs put the spare clusters of ``flow/common/spares.tcl`` into both
levels of release 1.5 (commit 4810ffa), with its RTL, constraints, outline
and limits. Each level went through its layout as ``make signoff`` builds it
(partition: ``make flow-part-final final-part views-part``; top: ``make
synth-top route-top eco-top final-top``), the partition on CPUs 0 to 5 and
the top with ``TOP_CPUS=0-5``, and then through the sign-off command with
``--only structure,constrained,placement,routing,slack,electrical,clocks``.
Release 1.5 itself was laid out again from a clean copy of the commit on
the same machine, and both levels came out with the release run's cells,
hold cells and utilization, so the release's figures stand for the layout
without spares.

Partition
---------

::

  Spares: 11 clusters of 14 cells (8 on the 40 um grid, 0 grid points skipped, 3 at control logic), 154 cells, flops clocked from clk
  Spare flops: 11 on 8 leaves of the clk tree
  PASS  placement    4 of 4 items passed, 15 s
  PASS  structure    6 of 6 items passed, 36 s
  PASS  electrical   19 of 19 items passed, 228 s
  PASS  slack        54 of 54 items passed, 230 s
  PASS  routing      6 of 6 items passed, 284 s
  PASS  constrained  26 of 26 items passed, 622 s
  PASS  clocks       15 of 15 items passed, 622 s
  spares: PASS, 154 spare cells in 11 clusters, every input tied, every output unloaded, every flop on a clk leaf
  scan           PASS 11759 scan flops, 0 other plain flops, 11759 on 48 chains of 244 to 245 (47 inverting), 11 spare flip-flops off the chains (spare_*_dff_*)
  SCAN PASS: 48 chains flushed, 11 spare flip-flops off the chains (spare_*_dff_*)

Legalization moved no spare more than 1.6 um from its cluster's point.
The global placement's netlist with the spares is still equal to the RTL
(``make eqcheck-part``), and the early sign-off and the floorplan check of
CI pass on it.

The spares cost 16.0 um2 and 0.07 points of utilization, but the partition
holds 66.6 um2 more cell area and 343 more hold cells than at 1.5. The cause
is the tree. The 11 spare flops join the ungated ``clk`` net as sinks, and
with them the tree builder made another tree: 963 buffers in place of
1,122, five or six levels in place of six or seven, and leaves mostly of 15
to 17 sinks in place of 10 to 11. A run with the same spares but their
clocks left open built a tree like 1.5's (1,132 buffers, six levels) and
took 468 hold cells. On the new tree the input stage's registers get their
clock 7.6 ps later at FF than at 1.5 (123.7 against 116.1 ps, the mean of
all registers 2.3 ps later), so the 547 lane inputs, whose budget counts
from the mean arrival, need more delay: the port-input hold cells rose from
330 to 655. The setup repair after the tree inserted 770 buffers (358 at
1.5) and swapped more cells to SLVT. The partition's figures all stay
within their targets.

Top
---

The first top (T1) put the grid clusters at the lanes' middle columns,
149.3 and 189.3 um, and every lane point then fell in a ring write-data
region, which the cluster joined. Its global route left 923 tracks over
capacity against 713 at 1.5, and its ECO took three rounds to end with hold
at FF 4.2 ps on the rounds' own check (the target is 5 ps). The write-data
strips run along the ring columns' pin edges, where the overflow lies, so
the points now move to the nearest row outside any region (T2, kept): 4.7
um for the grid columns and up to 16.9 um for the allocator's centroid.

::

  Spare cluster 01 at 144.570 22.140 um: grid, 4.7 um off its point
  Spare cluster 24 at 144.570 192.780 um: alloc (480 cells), 16.9 um off its point
  Spares: 24 clusters of 14 cells (18 on the 40 um grid, 0 grid points skipped, 6 at control logic), 336 cells, flops clocked from _5364_
  Spare flops: 24 on 19 leaves of the clk tree
  ECO: round 1 meets the targets in every mode and corner
  PASS  placement    4 of 4 items passed, 12 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  electrical   19 of 19 items passed, 153 s
  PASS  slack        54 of 54 items passed, 154 s
  PASS  routing      6 of 6 items passed, 195 s
  PASS  clocks       21 of 21 items passed
  PASS  constrained  26 of 26 items passed
  spares: PASS, 336 spare cells in 24 clusters, every input tied, every output unloaded, every flop on a clk leaf
  chains         PASS 14 spine chains of 65, 265, 266 flops, 3520 of 3520 scan flops chained, 24 spare flip-flops off the chains (spare_*_dff_*)
  SCAN PASS: 206 chains flushed, longest 266 flops; 68 spare flip-flops off the chains (spare_*_dff_*), 24 in the spine and 11 in each partition

To tell the new partition from the top's own spares apart, the top was
also laid out on the new partition's views without spares of its own (D).
Its setup at SS is +55.6 ps, within 2.3 ps of T2's, so the loss of setup
against 1.5 comes with the partition's new views: the tightest paths are
the lane-write and scan-in crossings into the partitions. The top's own
spares add 24 sinks to the spine's tree (166 buffers against 158 in D) and
raise the global route's overflow from 437 to 849 tracks, most of it on M6
at the east ring column's pin edge (x = 182 to 186 um), where D had 341
tracks over and T2 575. Detailed routing ends clean in every run. In T2 the
latest port register, ``u_alloc.free_rows[2]``, sits 46.0 ps after the
mean at SS, within the 47.15 ps window but closer to it than D's 25.2 ps.

Figures
-------

==============================  ===========  ==========================
Partition                       1.5          With spares
==============================  ===========  ==========================
Setup at SS, hold at FF         +94.4, +5.5  +109.6, +4.5 ps
Cell area (um2)                 6,560.93     6,627.48 (6,611.45 without)
Hold cells                      359          702
Utilization                     51.8%        52.07% (52.00% without)
Cells, taps and fill apart      32,646       33,391 (154 spares)
Tree buffers                    1,122        963
==============================  ===========  ==========================

==============================  ========  ========  ========  ========
Top                             1.5       T1        T2, kept  D
==============================  ========  ========  ========  ========
Setup at SS (ps)                +76.0     +60.0     +53.3     +55.6
Hold at FF (ps)                 +8.9      +5.6      +6.4      +1.6
Port registers off the mean     15.6      n/r       46.0      25.2
Cell area (um2)                 3,026.59  2,967.12  3,046.11  n/r
Hold cells                      1,422     764       919       1,363
Spine utilization               50.0%     49.8%     50.10%    49.7%
Global route overflow (tracks)  713       923       849       437
ECO rounds                      1         3         1         3
==============================  ========  ========  ========  ========

n/r: not read. T2 without its spares has 3,011.12 um2 of cells and 49.97%
utilization. T1 and D ended their ECO rounds below the hold target of 5 ps
on the rounds' own check (4.2 and 1.6 ps), but above the bar.

Cell areas are sign-off's ``cell_area_um2`` and ``make spares-part`` /
``make spares-top``; hold cells are ``make hold-classes`` and ``make
hold-classes-top``; utilization is ``make check-part`` and ``make
check-top``. The spares' leakage at TT, from Liberty with their inputs
held as tied, is 16.3 nW in a partition and 35.5 nW in the spine.

Notes
-----

- The repairs of the placement, tree and global-route stages warn that each
  of the ties drives more pins than they would leave on one tie cell
  (RSZ-9918 in the stage logs, for 11 ties in the partition and 24 at the
  top), and leave it so, since the spares are under ``set_dont_touch``. The
  warning appears from five pins on. The global route itself reports
  nothing about the tie nets.
- An ECO that uses a spare must clear its ``set_dont_touch`` first: the
  database refuses to disconnect a pin of a cell or net under it.
- Not run on these layouts: the sign-off command's other checks (drc, lvs,
  power, ir, equiv, rtl, gatesim and the rest), ``make flat-top``, ``make
  clock-latency``, ``make port-budgets``, ``make test-bist-netlist`` and the
  hand-off views. The scan flushes, the reset simulations, the floorplan
  checks and ``make spares-part``, ``spares-top`` and their probes were run.

Spare flip-flops off the tree (T3)
----------------------------------

A reading of the plan (``doc/design_review.rst``, R6-7) found that spare
flip-flops on the tree cost clock power and serve one domain, and the
partition run above shows that they also change the tree that the builder
makes (963 buffers in place of 1,122, and 702 hold cells in place of 359).
T3 ties every spare flip-flop's clock to its cluster's tie-low net, with the
rest of its inputs, and marks it dont_touch like the other spares. Both
levels were then laid out again from the same sources (build ``g16``).

==============================  ==========  ==========
Figure                          T2          T3
==============================  ==========  ==========
Partition hold cells            702         437
Partition cell area, um2        6,627.48    6,608.41
Partition utilization           52.07%      51.99%
Top hold cells                  919         1,271
Top cell area, um2              3,046.11    2,980.60
Top utilization (spine)         50.10%      49.87%
Global route overflow (tracks)  849         1,215
==============================  ==========  ==========

The partition's tree is again like release 1.5's. The top's global route
put its overflow on M6 at the east ring column's edge (555 tracks in the
2 um beside it on the gcell grid, against 38 at release 1.5, whose overflow
lay at the west column's edge instead: 446). The top's ECO rounds first
ended 0.6 ps short of hold at FF on one scan input
(``u_regs.response_data[29]/SI``), which the repair's own extraction read
as 7 ps and left alone. The rounds now give each end that the rounds'
check finds under the hold aim a delay cell before the repair
(``flow/mop_top/eco.tcl``), which took that end to +7.3 ps at FF; the
rounds ended with func setup at SS at +32.3 ps on ``scan_out[187]``, below
the top's target of 34 ps on the rounds' check.
