Release 1.5 clock tree: layouts
===============================

Release 1.4 clocked the spine's registers 709 ps after the ``clk`` pin at
SS (``make clock-latency`` on its sign-off netlists and parasitics, mean of
the early and late arrival). The split by segment at SS:

::

  common part (port buffer and clock select)
       34.7  BUFx4_ASAP7_75t_R        clk_port_buffer14097
       66.7  OA222x2_ASAP7_75t_SL     _6622_
      103.9  BUFx12_ASAP7_75t_R       clkbuf_0__5364_
      166.5  BUFx12_ASAP7_75t_R       clkbuf_2_0_0__5364_
      244.1  BUFx12_ASAP7_75t_R       clkbuf_3_0_0__5364_
  segments
    group                        top tree  cells    chain  cells own tree     mean
    common part                     244.1      5
    u_part0 registers               110.3      2     78.1      2    280.3    712.7
    u_part1 registers               129.5      2      4.2      0    276.5    654.2
    u_part2 registers               118.0      2      4.1      0    276.4    642.6
    u_part3 registers               133.5      2      4.1      0    276.4    658.1
    spine registers                 465.0                                    709.1
  latency SS spine_mean_ps 709.1 all_mean_ps 669.8 all_min_ps 535.3 all_max_ps 743.0 spread_ps 207.7

The tree builder's tree went from the select at the south edge to
``clkbuf_3_0_0`` at 160 um up, the middle of its sinks, and from there
back down to the south pair's pins at 88.6 um, on 93 to 174 um runs of M6
and M7 a stage. Every stage took 40 to 80 ps. The partition's own tree
took another 276 ps, and the tree builder delayed the spine's registers to
match the partitions' registers. At TT and FF the spine sat at 511 and
398 ps.

Inside the partition the clock reaches the staging write gate, behind
which most of its 11,759 flip-flops sit, 132 ps after the pin, and the
gated tree takes another 165 ps, on BUFx12 stages of 40 to 65 ps.

Top runs
--------

Each top run went to global route (``make flow-top``, about four minutes)
on six cores (``taskset -c 9-14``) from commit 67da23f with the changes
that the row names; T1 to T5 took release 1.4's partition views. Arrivals
are the mean of the early and late arrival of the spine's registers at SS
and FF, on placement estimates after the tree step and on global-route
estimates at the global-route stage (``Gate clock: mean register
arrival``).

=====  ============================================  ==============  ==============  ==========================
Run    Change                                        After the tree  Global route    Outcome
=====  ============================================  ==============  ==============  ==========================
T1     the partitions' trunk built before the tree,  585.0 / 322.6   671.1 / 369.4   rejected: partitions 113
       the builder balances the spine to it                                          to 163 ps before the spine
T2     the partitions held off the tree, the trunk   471.7 / 264.0   553.3 / 312.2   partitions 36 to 89 ps
       built after it, one BUFx4 at the spine's                                      before the spine
       root to meet the partitions
T3     T2 without the root delay, tree buffers at    591.6 / 322.5   678.5 / 369.3   rejected: 14 levels
       most 60 um apart, tree nets on M5 to M7
T4     T3 without the buffer distance                508.2 / 290.4   619.5 / 354.9   rejected
T5     T2 without the root delay, the spine's tree   451.8 / 259.4   542.4 / 314.7   routed, see below
       hung from a buffer at the middle of its
       sinks
T6     T5, SLVT tree buffers, the lane input         324.2 / 212.9   456.7 / 321.6   partitions (1.4 views,
       register split at the spine's centre line,                                    RVT tree) 50 ps after
       the APB tree aligned again at global route                                    the spine at SS, 55
                                                                                     before at FF
T7     T6 with the partition's SLVT tree and SLVT    343.4 / 227.5   444.2 / 310.3   south pair 86 ps before
       delay cells at the top                                                        the spine
T8     T7 with both branches midway between the      343.4 / 227.5   431.3 / 298.3   routed, see below
       pin rows, pin chains held to 40 ps of setup,
       the lane inputs' gate 25 ps early at FF
T8b    T8 without the lane inputs' gate move         343.4 / 227.5   431.3 / 298.3   routed, see below
T9     T8, M6's reserve 0.10 at global route         343.4 / 227.5   --              routed, see below
=====  ============================================  ==============  ==============  ==========================

T1. With the partitions on the tree, the builder counts their insertion
delay from the views and the time behind the trunk's cells. It balanced the
spine to the latest register in the views (the view's
``max_clock_tree_path`` is 306 to 380 ps at SS against a mean of 272 ps),
behind a trunk that it timed while the select's net still drove all 3,460
sinks unbuffered. The tree took 14 levels and the spine ended 113 to 163 ps
after the partitions.

T2 to T4. Held off the tree, the partitions joined the trunk after it, and
the spine's root delay was chosen on placement estimates, which put the
spine 59 ps early. At global route the spine was 80 ps later than those
estimates, so the one BUFx4 only made it worse. Tree nets on M5 to M7 and
a 60 um buffer distance each gave the builder a deeper tree.

T5. The builder roots its tree at the middle of its sinks and reached it
from the select with a single 139 um wire. A BUFx24 of our own at the
middle of the spine's sinks (201.2, 170.6 um) with a BUFx16f at the select
now carries the clock there. The spine's registers sat at 542 ps at global
route, the tree's stages below the middle still 60 to 130 ps each. Routed
and taken through the ECO rounds, the top stopped at func setup +8.4 ps at
SS (``scan_out[174]``, from ``u_part3``, 29 ps after the spine) and at
-12.2 ps of hold at FF in shift, on the APB outputs: the APB tree had been
aligned to the spine on placement estimates, 90 ps earlier than routed.

T6. The partition's tree was rebuilt with SLVT buffers (partition runs
below), and the top's tree too. On the spine this cut the tree step's
estimate from 452 to 324 ps and the global route's from 542 to 457 ps. The
lane input register's split (``regions.tcl``) comes from the global-route
congestion run below. With the 1.4 partition's RVT tree, the partitions sat
50 ps after the spine at SS and 55 ps before it at FF: the two kinds of
buffer do not scale alike between corners.

T7. With the partition's SLVT views the partitions' registers scale with
the spine's, but the south pair, whose branch stood at half its own pin
row's height, came 86 ps before the spine at SS and 77 at FF, more than
three BUFx4 can delay (-16 / -34 ps left). Both branch buffers now stand
midway between the pin rows.

T8. With both branches midway, the pairs came within 28 ps of the spine
at SS before any chain (T7 had the south pair 86 ps early). A chain that
would leave the paths across a partition's pins less than 40 ps of setup
on the global route is refused, since in T5 the north pair's chain left
its scan outputs 5 ps there and 20.7 ps routed; no partition took one. The
lane inputs' gate moved up to the spine's middle net, which put the beat
registers 18.7 ps before the mean at FF, with every lane input register
within 37.0 ps of it. The global route's repair added 1,268 hold cells,
1,043 of them on the lane inputs (1,130 in T7): each input still takes
two, since at SS the derate on about 430 ps asks some 40 ps.

Routed, T8 read +1.1 ps of setup at SS and +4.0 ps of hold at FF before the
ECO. One round aiming at 30 ps of setup brought setup to +22.4 ps, on the
north partitions' scan outputs (``scan_out[95]``: 266 ps to the pin of
``u_part1``, 382 ps through the partition's view to its scan pin, 364 ps
of repeated wire to the south edge), and one round aiming at 50 ps from the
same routed layout to +52.7 ps, with hold at FF +5.8 ps in func and +4.5
ps in shift. The lane-write crossings into the north pair, the worst paths
at 1.4 (+23.4 ps), now have +104.7 ps, and the drains out of it +115.4
ps.

T8b, without the gate move, read -11.2 ps of hold at FF before the ECO, and
three rounds left it at -0.7 ps, so the move stays.

T8 was then read by the sign-off command (``--only
parasitics,slack,clocks,electrical``, all four passed): setup +67.8 ps at
SS, hold +5.8 ps at FF, port registers within 42.9 ps of their mean, clock
skew 65.1 ps, and the mean clock arrival 419.2 / 336.4 / 292.5 ps at SS /
TT / FF. ``make clock-latency`` on it, with the partition of run B:

::

  segments
    group                        top tree  cells    chain  cells own tree     mean             range
    common part                      76.4      2
    u_part0 registers               168.0      3      2.8      0    179.1    426.3    391.1    442.6
    u_part1 registers               167.4      3      2.8      0    179.1    425.7    390.5    442.1
    u_part2 registers               161.3      3      2.6      0    178.9    419.3    384.1    435.6
    u_part3 registers               161.6      3      2.7      0    178.9    419.5    384.4    435.9
    spine registers                 344.7                                    421.1    378.1    443.3
    ring macros                     303.4                                    379.8    344.5    395.0
  latency SS spine_mean_ps 421.1 all_mean_ps 422.6 all_min_ps 378.1 all_max_ps 443.3 spread_ps 65.2

Its global route before detailed routing still had 984 tracks over the
adjusted capacity, all with free tracks. T9 cut M6's reserve from 0.25 to
0.10 at global route only (run B4 of ``runs/top-grt-lanes.rst``): 24
tracks over, and detailed routing clean, but the global route's repair
added 1,397 hold cells (1,268 in T8), and three ECO rounds left hold at
+1.5 ps at FF (setup +62.0 ps). T8 is the release's layout, and the
overflow is listed.

Partition runs
--------------

The partition's tree was judged on its placed database with the tree built
and estimated at global route (about 23 ps above the routed figures), then
routed and read by the sign-off command (``signoff run
signoff/mop_part.toml``), on four cores (``taskset -c 0-3``). In the routed
1.4 partition, 7,680 flip-flops sit behind the 240 assembler word gates,
each driving one leaf buffer, 512 to 585 behind each of seven more gates
with three buffer levels below them, and 380 are free. Each net's wire took
1 to 18 ps. The stages were set by the cells and their slews: the loaded
root gave 70 to 86 ps edges, and an RVT BUFx12 stage took 45 to 65 ps at
SS, where an SLVT stage takes about 30. Upper layers or wider rules would
mainly have added capacitance, so they were not tried.

=================================  ===============  ========================
Tree                               Estimate at SS   Views SS / TT / FF (ps)
=================================  ===============  ========================
1.4, BUFx12 RVT                    295.7            272.2 / 189.7 / 143.6
BUFx12 LVT                         232.5
BUFx12 SLVT                        209.6
BUFx12 SLVT, BUFx24 root           213.3
BUFx12f, BUFx16f SLVT              195.3
A: BUFx12f, BUFx16f, BUFx24 SLVT   191.3            178.3 / 136.8 / 115.0
A, clusters of 48 within 80 um     205.2
B: A, setup repair margin 40       --               178.5 / 137.1 / 115.5
=================================  ===============  ========================

A met every partition target but setup: sign-off read +37.6 ps at SS
against +44.6. The worst path (``u_input.beat_prim`` to
``u_prefix.out_gap[62]``) had -2.6 ps of skew (-3.8 at 1.4), so the tree
was not its cause. With the faster tree the repair after it started at
+6.1 ps with one failing end (1.4: -42.7 ps and nine), resized 3,483 cells
(1.4: 8,308) and stopped at its 10 ps margin. A margin of 40 ps gave B,
which passed the whole sign-off run (SIGNOFF PASS, 29 checks passed, 5
N/A):

=================  ==========  ==========  ==========
Figure             Target      1.4         B
=================  ==========  ==========  ==========
Setup at SS        >= +44.6    +86.9       +79.7
Hold at FF         met         +12.3       +13.1
cell_area_um2      <= 6,744    6,611.45    6,604.9
power_mw           <= 30.50    29.91       29.932
Hold cells         <= 1,100    1,080       441
Utilization        51 to 53%   52.0%       52.0%
=================  ==========  ==========  ==========

The clock gates (``ICGx1``, RVT) are now the slowest stage on every gated
path, 37 to 50 ps. SLVT gates measured 8.5 ps better on the estimates, but
the RTL's wrapper instantiates the RVT cell, so they stay. Two staging
macros lost most of their 50 ps early clock at FF (macro 2 arrives 2.6 ps
after its registers, macro 3 16.8 ps before them), because the root net is
now the earliest place to tap; sign-off's hold into the macros passes, with
one hold cell at a macro input, so ``clocked.tcl`` is unchanged.

First release run
-----------------

The first ``make signoff`` of release 1.5 (commit 6cc0fbf) built the
partition as run B and passed it, but the top's ECO stage failed after
three rounds: func setup at SS stayed at -155.3 ps, on the write data of two
ring macros (``u_ring.g_half[0].g_slice[1]`` and ``[3]``), and the routed
top held 3,305 hold cells, 2,079 of them of the "other" class. At the tree
step the ring macros' clocks had been hung on tree nets judged at FF alone:

::

  Ring clock: u_ring.g_half\[0\].g_slice\[1\].u_sram.u_macro from spine_root_net, 161 registers at 197.8 ps, macro at 144.0 ps, 264.6 um away
  Ring clock: u_ring.g_half\[0\].g_slice\[3\].u_sram.u_macro from spine_root_net, 161 registers at 217.5 ps, macro at 157.9 ps, 303.1 um away
  Ring clock: u_ring.g_half\[1\].g_slice\[1\].u_sram.u_macro from spine_root_net, 161 registers at 223.1 ps, macro at 183.4 ps, 348.7 um away

``spine_root_net`` leaves the select at the south edge. Its path to a macro
is a BUFx4 and up to 349 um of wire, which scales far less between FF and
SS than the registers' path through the SLVT tree, so a lead of 54 ps at FF
became about 200 ps at SS, which the write data's setup paid, and the
macros' read data launched that early took the hold cells. The tap is now
judged at SS as well as FF, by the worse of the two misses, and the macro's
buffer is SLVT (``sram_clock.tcl``). On the same partition a trial top (run
N, three cores) then hung every ring macro on a leaf net of the spine's
tree 34 to 157 um away and met every mode after one ECO round (setup +40.3
ps at SS, hold +8.9 ps at FF). The release was built again from commit
42dc594.

