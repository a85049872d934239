Release 1.5 notes
=================

Release 1.5 of the mesh output packer is commit **42dc594**. It rebuilds
the clock trees of both levels: the top's partitions hang on a planned
trunk, the spine's tree starts at the middle of its registers, and every
tree buffer is SLVT. The spine's registers now sit 420 ps after the ``clk``
pin at SS, against 709 ps at release 1.4, and the top's setup and hold
margins grew with it. The RTL, the sign-off constraints of both levels, the
outline, the partition's pins and the limits are those of release 1.4
(commit 05a84d8); ``signoff lock`` passed at the release commit. The
sign-off runs and hand-off views were made from a clean clone of 42dc594
with an empty build folder, by ``make signoff``, ``signoff run --release``
at both levels and ``make handoff``. The log excerpts are in
``runs/release-1.5.rst``, the layouts that led here in
``runs/clock-trunk.rst`` and ``runs/top-grt-lanes.rst``; every figure below
comes from the release runs unless it names another.

Changes
-------

- **Clock plan** (``doc/plan.rst``, Clock tree): the latency split by
  segment (``make clock-latency``, in ``make signoff``, with a probe that
  fails on a bad input), the trunk, the spine's root, the balance between
  the two and the view at the ``clk`` pin. A reading of the plan with only
  the requirements gave eight findings, R5-1 to R5-8 of
  ``doc/design_review.rst``.
- **Partition tree**: SLVT BUFx12f, BUFx16f and BUFx24 in place of RVT
  BUFx12, and the setup repair after the tree keeps 40 ps in hand. The
  partition's own insertion delay fell from 276 to 167 ps at SS.
- **Top tree**: the partitions' clock pins are held off the tree builder
  and join a trunk of their own after it (``partition_trunk.tcl``); the
  spine's tree hangs from a BUFx24 at the middle of its registers; the
  delay cells that move branches are SLVT; a partition's pin chain must
  leave 40 ps of setup across its pins; the lane inputs' clock gate moves
  up its branch to sit early at FF (``lane_input_clock.tcl``); the APB tree
  is aligned again at global route; the ring macros' taps are judged at SS
  as well as FF (``sram_clock.tcl``).
- **Top placement**: the lane input registers split at the spine's centre
  line, even bits west and odd bits east (``regions.tcl``), which took the
  first global route's overflow on the 1.4 tree from 1,702 to 346 tracks
  (``runs/top-grt-lanes.rst``).
- **Top ECO** (``tools/``): the rounds go on until every mode meets the
  top's targets (setup 34 ps, hold 5 ps), and the repair aims at 50 ps of
  setup and 6 ps of hold.
- **Pictures**: ``make signoff`` also draws the top's clock tree alone
  (``doc/images/mop_top_clock.png``).

Latency by segment
------------------

``make clock-latency`` on the sign-off netlists and parasitics of both
levels, mean of the early and late arrival at SS, ps:

=======================================  ==============  ==============
Segment at SS                            1.4             1.5
=======================================  ==============  ==============
Port buffer and clock select             66.7            78.9
Top tree to the partitions' pins         110 to 134      170 to 179
                                         (after 177 of   (trunk, three
                                         common tree)    cells)
Partition pin chains                     0 to 78         none
Partition's own tree                     276 to 280      167
Partition registers, mean                643 to 713      420 to 429
Spine's tree below the common part       465 (below      341 (below the
                                         244)            select)
Spine registers, mean                    709.1           420.0
Ring macros, mean                        627.3           333.8
All registers, earliest to latest        535 to 743      375 to 444
=======================================  ==============  ==============

At the ``clk`` pin the chip's tree sees the spine's mean, 420.0, 336.5 and
292.3 ps at SS, TT and FF (709.1, 510.6 and 398.0 at 1.4), with 68.7, 61.6
and 60.6 ps between the earliest and latest register (207.7, 149.1 and
119.9). The select's share grew by 12 ps, since it now drives two strong
cells, and the trunk's three cells take 170 to 179 ps for about 365 um of
wire; the partition's SLVT tree took the most off.

Verdicts
--------

============  ===========================  =================================================
Level         ``make signoff`` (--record)  ``signoff run --release``
============  ===========================  =================================================
``mop_part``  SIGNOFF PASS, 28 passed      SIGNOFF PASS, 29 passed (lock and record included)
``mop_top``   SIGNOFF OPEN, 28 passed,     SIGNOFF FAIL, 29 passed, failed: lvs (the same
              open: lvs                    ``tool:`` row; under the release bars nothing may
                                           be open)
============  ===========================  =================================================

``make signoff`` passed all 22 of its steps in 77 min 55 s, the proofs and
their probes and ``make clock-latency`` and its probe among them. ``make handoff`` wrote and checked the views of both levels
(18 and 19 checks passed); its manifest is ``doc/handoff-1.5-manifest.txt``. A first
``make signoff`` of commit 6cc0fbf failed at the top's ECO stage on the ring
macros' clocks, and the release was built again from 42dc594
(``runs/clock-trunk.rst``, First release run).

Targets
-------

==================================  ===============  ===============  ==========================  ==========
Figure                              1.4              1.5              Target                      Result
==================================  ===============  ===============  ==========================  ==========
``clk`` latency at SS, spine mean   709.1 ps         420.0 ps         at most 500, aiming at 400  met
``clk`` latency at TT / FF          510.6 / 398.0    336.5 / 292.3    recorded                    met
Spread over all registers, SS       207.7 ps         68.7 ps          recorded                    met
Port registers from their mean      45.5 / 31.1 /    15.6 / 13.7 /    within 47.15 ps             met
(SS / TT / FF)                      23.5 ps          16.7 ps
Top setup at SS, every mode         +23.4 ps         +76.0 ps         not below +33.6, aiming     met
                                                                      at +110.7
Flat func setup at SS               +11.6 ps         +60.0 ps         not below +21.8, 12 of 12   met
Top hold at FF                      +0.2 ps          +8.9 ps          not below +5.0              met
Top hold cells                      1,592            1,422            at most 1,401               **missed**
Top ``cell_area_um2``               3,017.39         3,026.59         at most 3,012.59            **missed**
Top ``power_mw``                    187.72           187.69           at most 187.11              **missed**
Top global route before detailed    1,648 tracks     713 tracks       none                        **missed**
routing                             over             over
Top IR drop, VDD / VSS              1.55% / 1.50%    1.55% / 1.50%    at most 2.0%                met
Partition / spine utilization       52.0% / 50.0%    51.8% / 50.0%    51 to 53% / 49 to 51%       met
Partition setup at SS / hold at FF  +86.9 / +12.3    +94.4 / +5.5     not below +44.6 / met       met
Partition ``cell_area_um2``         6,611.45         6,560.93         at most 6,744               met
Partition ``power_mw``              29.91            29.89            at most 30.50               met
Partition hold cells                1,080            359              at most 1,100               met
==================================  ===============  ===============  ==========================  ==========

Every other figure stays as at 1.4: 241 retire cycles, the probes' 6 and 9
edges in every partition, 24 of 24 stuck bits flagged on the RTL and on the
routed netlists of both levels, all 206 scan chains flushed with at most
266 flops, DRC clean, equivalence and gate simulation, ``make well-taps``
and its probe, and the mutant bars (survivors 23 and 110 at the partition
and 98 at the top, at the sites of the proofs). Flat timing met in all
twelve mode and corner pairs, with hold +8.8 ps at FF. The partition's IR
drop is 0.31% on VDD and 0.72% on VSS (limit 1.0%), and the SLVT shares are 3.1% in the
partition and 13.8% in the spine.

Top hold cells by class
-----------------------

``make hold-classes-top`` on the routed top's DEF:

=====  ================  ===========  ================  =====  =====
Level  Lane-write input  Drain data   Other port input  Other  Total
=====  ================  ===========  ================  =====  =====
1.3    1,525             0            114               364    2,003
1.4    1,210             0            181               201    1,592
1.5    1,118             0            147               157    1,422
=====  ================  ===========  ================  =====  =====

The lane-write class still holds two cells on most of the 537 lane inputs.
Its budget counts from the port registers' mean arrival, early by the 5%
derate, while each register captures late by as much. At SS that is some
40 ps on 420 ps of insertion, and the HB delay cells that the repair takes
give 14 to 37 ps each. The lane inputs' gate sat 12.5 ps before the mean at
FF at global route, within the window with room, but no branch of the tree
above it lands nearer the 25 ps aimed at without taking the lane inputs out
of the window.

Worst paths
-----------

==========================================  ===========  ===================================================
Path (func, SS)                             Slack        Follows
==========================================  ===========  ===================================================
Top: ``u_input.beat_data[448]`` to          +76.0 ps     the budget and the placement: a lane-write
``u_part3`` (lane write)                                 crossing from the south input register to the
                                                         north-east pair's pins, 380 to 440 um, on the
                                                         spine's 450 ps share, with the derate on 340 ps
                                                         of tree below the select on each side
Top: ``u_input.beat_data[474]`` to          +76.9 ps     the same, to the north-west pair
``u_part1``
Top: ``scan_in[183]`` to ``u_part3``        +81.6 ps     the budget: 283 ps outside and the wire to the
                                                         north pair
Flat: ``scan_out[186]`` (``u_part3``)       +60.0 ps     the budget and the placement: the partition's
                                                         last scan flop to its pin, then about 300 um to
                                                         the south edge, where the specification puts
                                                         the scan pins, against 283 ps outside
Flat: ``scan_out[86]`` (``u_part1``)        +68.0 ps     the same, from the north-west pair
Flat: ``u_ring_read.spend[9]``              +70.0 ps     the logic: a spine path inside the ring read's
                                                         credit count, within the spine
==========================================  ===========  ===================================================

None of the worst paths follows the tree any more. At 1.4 the lane-write
crossings had +23.4 ps, with 640 ps of tree below a 67 ps common part on
each side.

Misses and open items
---------------------

- **Top hold cells: 1,422 against at most 1,401** (1,592 at 1.4), 1,118 of
  them on the lane inputs (Top hold cells by class; ``top-hold-cells``).
- **Top cell area and power: 3,026.59 um2 and 187.69 mW against 1.3's
  3,012.59 um2 and 187.11 mW** (1.4: 3,017.39 and 187.72). The SLVT tree,
  the trunk and the spine root's cells and the ECO's setup repair to 50 ps
  add area; the difference was not broken down by cause (``top-area-power``).
- **Top global route: 713 tracks over the adjusted capacity before
  detailed routing**, all with free tracks (1,648 at 1.4). Detailed routing
  finished clean. The cause is M6 at the ring columns' edges
  (``runs/top-grt-lanes.rst``); the lane input split cut it, and a lower M6
  reserve at global route (24 tracks) left hold at FF at +1.5 ps after
  three ECO rounds (run T9), so it stays (``top-grt-overflow``).
- ``mop_top:lvs:wells``, the ``tool:`` row, read again at version 1.6d: on
  release 1.4's layout it still reports 1,200 partition n-wells without a
  tap, and on this release's layout 1,248. The project's per-well tap count stands in and passes. So the
  top is **not signed off** by the sign-off command.
- The partition's hold at FF is +5.5 ps (+12.3 at 1.4), met; its hold
  repair keeps a 15 ps margin on the global route, and the faster tree
  left fewer hold cells (359).
- The staging macros' early clock inside the partition shrank with its
  faster tree (``runs/clock-trunk.rst``, Partition runs); sign-off's hold
  into the macros passes.
- Mutant survivors: partition 23 and 110 and top 98 survive in the sign-off
  command's count, proved unobservable under legal inputs (``make
  proofs``). The partition's ``--release`` run, which counts the design's
  own bench alone, also lists 107 (the drain's ``empty`` flag without its
  reset), which only the partition's own bench catches, as with 1.2's
  mutant 106 of the same kind (``doc/release-1.2.rst``).
- 1.2's second-draw survivors 2, 4 and 93 were not drawn again; their
  reasons in ``doc/release-1.2.rst`` stand, unproved.
