Partition: area, power and hold-cell recovery
=============================================

The partition is built four times, so its cells count four times in the
chip. This record follows the layouts that took its cell area from 7,158 to
6,658 um2 and its hold cells from 2,210 to 1,009. Each layout was judged at
global route, and the last two were routed and signed off. The RTL change
(lane 15 of the partial rows) and its proof are in ``mutant-proofs.rst``.

Commands: ``make flow-part-grt`` (from ``PART_FROM=4_1_cts`` once the
netlist stood), ``make flow-part-final final-part views-part``, ``make
hold-classes`` on the routed DEF, and ``signoff run signoff/mop_part.toml -j
8 --out build/signoff/mop_part_f``. The areas below are standard cells
without the macros, taps and fill, as ``cell_area_um2`` counts them.

Where the cells were
--------------------

On the 1.2 layout (release build of commit 8e772b3) the partition's 7,158
um2 of cells broke down as follows. Power is from the instance table of
the sign-off power check at TT (``power/instances.tsv``), whose sum of
21.34 mW includes the macros' own 12.10 mW. The sign-off figure
``power_mw`` (31.34) adds the 2.5 mW that the limits give each macro at full
activity.

=====================  ======  ========  ==========
Group                  Cells   Area um2  Power mW
=====================  ======  ========  ==========
Registers              12,272  4,489.7   4.40
Clock tree buffers     1,278   297.6     2.03
Clock gates            262     68.8      0.11
Hold cells             2,210   186.0     0.37
Other logic            20,541  2,116.0   2.35
=====================  ======  ========  ==========

Three causes stood out:

- 1,017 of the 1,278 tree buffers sat behind the 256 word gates of the
  assembler. The tree builder gave the 32 registers of each word a root
  buffer and three leaf buffers of about 11 registers each, although a word
  spans only some 18 x 17 um. A larger ``CTS_CLUSTER_SIZE`` (32, run A)
  changed nothing, since the split is made below the gate.
- The hold cells by class (``make hold-classes``) were 1,270 scan-in, 782
  port input, 0 macro input and 158 other. Of the scan-in cells, 848 fed
  assembler words and 279 the staging registers, both behind clock gates and
  so later than the ungated flops that shifted into them. The reorder of 1.0
  grouped each chain's flops by leaf but kept the leaves in the order of
  their position, and left 3,802 leaf changes in the 48 chains.
- The repair after the tree and at global route kept hold in hand at ends
  that met the margin. At global route it found 87 ends under the 10 ps
  margin and added 862 cells.

Layouts
-------

======  ====================================================  ==========  =====
Run     Change (each on top of the one before, unless noted)  Area um2    Hold
                                                              (stage)     cells
======  ====================================================  ==========  =====
1.2     release layout                                        7,158.07    2,210
A       lane 15 removed, ``CTS_CLUSTER_SIZE`` 32              6,932.73    2,211
                                                              (GRT)
B       cluster size back to 30; each word gate's three       6,725.46    1,604
        leaves cut to one under the root; scan chains dealt   (GRT)
        by leaf and run from the latest leaf to the
        earliest; input-register leaves hung one or two
        buffers up the tree
C       B without the input-register move                     --          1,690
D       C with the word gate driving its one leaf directly    6,680.37    1,590
        (no root)                                             (routed)
E       D with the repairs padding only ends under the        6,604.36    839
        margin                                                (routed)
F       E with each chain starting at its earliest leaf and   6,658.07    1,009
        a hold margin of 15 ps                                (routed)
======  ====================================================  ==========  =====

The hold cells by class:

======  ======  ======  ======  =====
Run     Scan    Port    Macro   Other
        in      input   input
======  ======  ======  ======  =====
1.2     1,270   782     0       158
B       100     495     0       1,009
C       106     1,013   0       571
D       102     978     0       510
E       58      720     0       61
F       42      803     0       164
======  ======  ======  ======  =====

Run B moved the 13 leaves that hold only input registers about 28 ps up
the tree. The port-input cells fell to 495, but the prefix registers that
those flops feed then needed 933 cells, so the move was dropped. The port
budget's reference register shares no clock path with the input registers
that the timer credits (the input delay is set on the register closest to
the mean arrival), and the 5% derate on some 170 ps of tree then takes about
17 ps of the 20 ps minimum input delay. The port-input class comes from
that, and stays.

In C the prefix's gated tree kept its shape but its "other" cells rose. These
are cells on nets that feed both a scan input and logic. In D the word's one
leaf hangs on the gate itself, which brings the assembler words about one
buffer earlier and the mean arrival from 158.3 to 146.4 ps at FF.

Run E padded only the ends under the margin. Signed off, it met setup with
+49.9 ps at SS but missed hold by 1.0 ps at SS on ``scan_in[2]`` into
``u_staging.rdata[43]``, the first flop of its chain and on the chain's
latest leaf. The port input paths at FF met by 0.2 ps. Routed, those paths
came out up to 11 ps below their global-route estimates. Run F therefore
starts each chain with its earliest leaf (one step into a later leaf then
lies inside the partition, 48 in all) and raises the flow's hold margin
from 10 to 15 ps.

Sign-off of run F
-----------------

Run F was built again from commit ``f1397e7`` (``make signoff-part-layout``,
same area and hold cells as before) and signed off in full (``signoff run
signoff/mop_part.toml -j 8``). Every check passed except ``record``, whose
figures are those of release 1.2 until the next ``--record``:

=======================  ==========  ==========
Figure                   1.2         Run F
=======================  ==========  ==========
``cell_area_um2``        7,158.07    6,658.07
``power_mw``             31.34       30.93
``setup_slack_ns`` (SS)  0.0303      0.0514
``hold_slack_ns``        0.0110      0.0025 (SS; FF 0.0049)
``ir_drop_pct``          --          0.80
Mutants                  --          29 of 30, 19 of 20
=======================  ==========  ==========

The two mutant survivors are the sites of 1.2's proofs ``m23`` and
``m108`` (``mop_drain.sv:112``, the grant load of ``last_prim_block``
inverted and of ``last_word_block`` stuck at 1); the lane-15 site of the
second draw is gone with its registers.

Power by group (TT instance table, ``power/instances.tsv``; the sign-off
figure adds 10 mW for the four macros at full activity):

=====================  ======  ==========  ==========
Group                  Cells   1.2 mW      Run F mW
=====================  ======  ==========  ==========
Registers              11,759  4.40        4.29
Clock tree buffers     463     2.03        1.79
Clock gates            246     0.11        0.10
Hold cells             1,009   0.37        0.34
Other logic            20,429  2.35        2.32
Macros                 4       12.10       12.10
=====================  ======  ==========  ==========

The 547 input registers of ``u_input`` drew 1.08 mW, 5.4 times the mean
register (1.97 against 0.36 uW), because they loaded on every cycle: the
partition's bench drives random lane data on idle cycles, and at the top the
spine's beat register changes with every beat to any of the four
partitions. Their payload (533 flip-flops: primitive flag, word, mask and
data) is read only by the prefix stage register, which loads on
``beat_valid``. That is the reason for the RTL change of run G.

Run G: the beat payload behind a clock gate
-------------------------------------------

Commit ``f92d813`` loads the payload only on ``lw_valid``, through one clock
gate (``mop_part_input.sv``; ``doc/plan.rst``, RTL freeze). Built with
``make signoff-part-layout`` and signed off in full like run F:

=======================  ==========  ==========  ==========
Figure                   Run F       Run G       Target
=======================  ==========  ==========  ==========
``cell_area_um2``        6,658.07    6,611.52    6,870
``power_mw``             30.93       29.90       30.70
Hold cells               1,009       1,006       1,100
``setup_slack_ns`` (SS)  0.0514      0.0446      0.0303
``hold_slack_ns`` (FF)   0.0049      0.0115      met
``ir_drop_pct``          0.80        0.80        1.0
=======================  ==========  ==========  ==========

Hold cells by class: 83 scan-in, 914 port input, 0 macro input, 9 other.
Power by group: registers 3.46 mW (from 4.29), clock tree buffers 1.63
(1.79), other logic 2.26 (2.32), ``u_input`` 0.41 (1.08) for its 547
registers and the new gate. Every check but ``record`` passed, with the same
two mutant survivors; ``make proofs`` and ``make proofs-probe`` pass on it.

The top on the new views
------------------------

The 1.2 release commit, built again here (``8e772b3``), gave the top's
released cell area of 3,092.81 um2 to the digit, so the top's flow repeats
from its inputs. On the new views it did not:

======  ============================================  ========  =====  ========
Run     Top flow                                      Area um2  Hold   Setup SS
                                                                cells  ps
======  ============================================  ========  =====  ========
1.2     release                                       3,092.81  1,401  110.7
top-F   run F's views                                 3,200.44  1,577  54.5
top-G   run G's views                                 3,103.34  2,382  31.9
T1      G, the tree step's hold repair pads only      3,109.72  1,973  (a)
        ends that miss
T3a     G, surplus hold cells trimmed at global       3,229.28  2,018  37.5
        route (``hold_trim.tcl``)
T4b     G, global-route setup repair changes only     3,032.29  2,366  14.4
        cells of failing paths (``-few_cells``)
T3      T3a and T4b together                          3,012.59  2,003  33.6
T5      T3 with a global-route setup margin of 60 ps  3,061.32  2,562  18.7
T6      T3 with a global-route setup margin of 110    2,974.54  1,572  24.1 (b)
        ps
======  ============================================  ========  =====  ========

(a) The ECO rounds did not close: hold at FF stayed at -2.7 ps after three
rounds. (b) After three ECO rounds.

Area and hold cells are from the final DEF; setup of top-F, top-G and T3 is
the sign-off figure (T3: ``--only power,ir,slack``, which also read its IR
drop, 1.61%), the rest the ECO round's check (``eco-top``, mode func or bist
at SS). T1 ran the whole flow. T3a to T6 started from top-G's files; where
the configuration file changed, the flow ran again from its first stage.
T3a and T3 gave top-G's tree again, T5 and T6 a different one. The causes, read from the logs and the sign-off paths:

- The tree step's repair judges hold on placement estimates, which put the
  spine's leaves 60 to 80 ps early at FF, and before the partitions' clock
  pins get their delay chains. On top-G it added 2,306 hold cells at 706
  ends. On the routed top, the lane inputs' paths into the spine's beat
  register (``lw_data[364]`` into ``u_input.beat_data[364]``) kept 50 to 75
  ps of hold slack at FF in func, shift and capture on three delay cells
  each, and the same paths had only 55 ps of setup at SS.
- The global route's setup repair sizes all cells together (RSZ-9969): on
  T3a, for 20 ends that missed by up to 28 ps, it resized 5,777 cells, 4,226
  of them up, and its area moved by up to 200 um2 between runs whose inputs
  differed only in those hold cells. Top-G's 3,103 and 1.2's 3,093 both came
  out of that step.
- T1 left the hold cells to the global route, whose routed result missed hold
  by 2.7 ps at FF after three ECO rounds.
- T4b's setup repair alone took the area to 3,032.29 um2; with the trim as
  well (T3) it fell to 3,012.59 um2 and the ECO's round 0 met every mode and
  corner. Top-G's layout also failed the sign-off IR drop on VDD (2.13%,
  limit 2%) beside seven BUFx12 tree buffers within 4 um of each other at
  the north end of the spine; T3's tree is the same, and its drop was 1.61%.
- The top's setup figure did not come back to 1.2's +110.7 ps. Its worst
  paths are port paths timed against the mean clock arrival (the output
  ``ro_credit_ready``, scan outputs, ``lw_slot`` into ``u_input.open``), whose
  slack follows the tree's shape. The global-route setup margin did not move
  it: with 60 ps (T5) and 110 ps (T6) the routed top kept 18.7 and 24.1 ps.
  On the 1.2 release layout, built again here, the ECO check's worst setup
  ends were port paths too (scan outputs, +72.4 ps under the layout
  constraints, which hold the test budgets with the functional ones).

Release layout
--------------

The release takes run G's partition and T3's top flow (commits
``f92d813`` to ``2a811f1``); their release figures are in
``doc/release-1.3.rst``.
