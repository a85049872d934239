Top: partition clocks and the write-data gate set on global-route estimates
=========================================================================

Release 1.0 padded the spine with 3,836 hold cells, 1,680 of them on the
partition boundary, mostly between the partitions' ``dr_data`` outputs and
the ring write-data registers behind the pair select (``runs/top-clock-eco.rst``).
We read the hold paths of each class in the release databases, found what
set their hold requirement, and removed it where our own clocking was the
cause. The partition is unchanged.

What made the drain-data hold requirement
-----------------------------------------

The worst ``dr_data`` path at FF in the routed 1.0 top (sign-off
constraints, extracted wires) launches from the partition's drain output
register and ends at ``u_ring_write.write_data``:

::

  u_part2/clk (mop_part)                          190.0   early, top tree
  u_part2/dr_data[366] (mop_part)        235.2    425.2   view arc: 145 ps insertion, clock to output, output buffer
  u_ring_write.write_data[366]/CLK                457.3   late, behind the write gate and three more levels
  clock reconvergence pessimism           -19.9           common only to clkbuf_3_0_0
  slack (with one hold cell)                       63.3

Three things set the requirement, all clock arrivals:

- **The partitions' registers ran early.** The tree builder balanced each
  partition's clock pin against the spine's registers with the insertion
  delay of the partition's Liberty view, on placement estimates. Those
  estimates put the spine's own leaves far too early: the spine's mean
  register arrival at FF was 340.8 ps on placement estimates at the tree
  step, 402.0 ps on a global route of the same database and 422.1 ps
  routed and extracted. The partition's insertion delay is exact, so after
  routing each partition's registers (pin arrival plus the partition's own
  mean, 158.3 ps at FF and 289.7 ps at SS) sat ahead of the spine's mean.
- **The write-data registers ran late.** The write gate's branch has three
  buffer levels of its own. The gate step judged it 8.6 ps off the mean on
  placement estimates; routed, its 512 registers sat 27 ps (FF) and 35 ps
  (SS) after the mean, the latest registers of the spine.
- **The 5% derate** applies to the whole of both clock paths beyond
  ``clkbuf_3_0_0``, including the partition's internal tree inside its view
  arc, with no common-path credit past that buffer. This is the
  specification's and stays.

Mid-way arrivals in ps, routed and extracted, registers off the spine's mean
(``u_partN`` is the partition's pin arrival plus its own mean):

==================  ===============  ===============  ===============  ===============
Registers           1.0, FF          1.1, FF          1.0, SS          1.1, SS
==================  ===============  ===============  ===============  ===============
``u_part0``         -39.3            +4.7             -68.3            +13.7
``u_part1``         -20.1            +3.7             -48.8            -1.2
``u_part2``         -34.9            -9.1             -64.2            -14.9
``u_part3``         -16.2            +7.6             -45.0            +2.5
write data          +27.4            +12.7            +35.2            +16.1
==================  ===============  ===============  ===============  ===============

On the global route of the 1.0 tree database, before any repair, the write
data missed hold by up to 17.4 ps at the fast corner and the BIST signatures
by 24.9 ps; 182 ends out of the partitions failed.

Two causes in the repair
------------------------

Removing the 1,072 hold cells in front of the write-data registers from the
routed 1.0 top left every write-data end at +31.2 ps or better at FF
(placement estimates of the routed netlist). Most of them were never needed
at sign-off. Two things in the layout's repair put them there.

- The global-route repair keeps hold in hand at ends that meet narrowly, as
  well as mending the ends that miss. On the 1.0 flow it inserted 2,566
  hold cells for 147 failing ends, and its total negative slack did not move
  while 2,100 of them went in.
- The layout constraints could never be met: the raw ``rst_n`` path to the
  handshake outputs took the functional 943 ps against the test clock's
  4 ns output budget (-3,335 ps). With ends that fail, the repair sizes all
  cells together before routing (3,729 at global route, 3,371 of them up and
  298 to another threshold voltage), which also sped up the pair select.

Fixes
-----

- ``flow/mop_top/pre_route.tcl`` runs at the start of the global-route
  stage. It routes the layout globally and, on those estimates, runs the
  gate step again (``gate_clock.tcl``; the write gate moves to
  ``clknet_7_0_0``, 31.1 ps off the mean before, 7.5 after) and then
  ``partition_clock.tcl``. That gives each partition's clock pin the chain of
  delay buffers, out of six, that leaves the least to repair on the paths
  through the partition's pins: hold total negative slack at the fast corner
  plus each direction's worst negative setup at the slow corner, and no
  direction's setup pushed below zero. The partition's view step now writes
  its mean register arrival (``mop_part_CORNER.clock``) for the log.
- ``constraints/mop_top/layout.sdc`` takes the setup paths from ``rst_n``
  into ``scan_clk`` endpoints out of the layout's constraints; shift and
  capture time them at 10 ns. (A first try with a 10 ns max delay lifted the
  functional 943 ps as well, and that routed top missed func setup at
  ``ro_valid`` by 190.5 ps; it was replaced before any sign-off run.)
- The hold repairs at global route and in the routed ECO pad only the ends
  that miss (``tools/``). These are repair settings, so we checked that they
  do not stand in for the clock fixes: with the new constraints and the
  repair setting alone, the 1.0 clocks still took 42 write-data and 99 other
  boundary hold cells at global route, against none and 11 with the clock
  fixes too.

Global route, hold cells by where their chain ends (own count of the
databases; each column adds one change):

=============================  =======  =========  =========  ===========  ==========
Class                          1.0      Partition  Write      Constraints  Repair
                                        clocks     gate                    setting
=============================  =======  =========  =========  ===========  ==========
Ring write data (pair select)  1,020    801        424        580          0
From partitions                645      436        418        507          11
Into partitions                13       82         112        70           18
Lane-write ports               1,102    1,098      1,097      1,119        1,115
Other                          1,056    1,064      835        472          208
Total                          3,836    3,481      2,886      2,748        1,352
=============================  =======  =========  =========  ===========  ==========

The 1.0 column is the routed 1.0 top; the others are the global-route
databases of trial runs, which were not kept. The last two columns, and the
run of the repair setting alone (1,493 cells, 42 of them on the write data),
used the first form of the constraint change, the 10 ns max delay.

The routed top
--------------

The first routed top with all fixes missed hold at round 0 of the ECO on
about 25 scan inputs of ``u_part0`` (-18.2 ps at SS in shift), which take
the specification's 0 ps minimum input delay and arrive later now that the
partition's clock does. The ECO's own hold repair still kept hold in hand
and inserted 461 cells, most on write data and BIST signatures that met; with
it padding only missed ends it inserted 32, and round 1 met in every mode and
corner:

::

  eco func SS setup_ps 72.4 hold_ps 19.1 hold_tns_ps 0.0
  eco func FF setup_ps 239.9 hold_ps 6.1 hold_tns_ps 0.0
  eco shift FF setup_ps 5476.3 hold_ps 6.1 hold_tns_ps 0.0
  ECO: round 1 meets in every mode and corner

Partition chains chosen: ``u_part0`` two BUFx4, ``u_part1``, ``u_part2`` and
``u_part3`` one BUFx2 each.

``make clocks-top`` on that layout (commit 9c47456):

======================  ======  ======
Class                   1.0     1.1
======================  ======  ======
port inputs             1,189   1,195
scan chain steps        277     38
capture between trees   9       6
SRAM inputs             0       0
partition boundary      1,680   63
other                   681     99
total                   3,836   1,401
======================  ======  ======

Port registers stay within 22.0, 22.9 and 22.3 ps of the mean at SS, TT and
FF (window 47.15 ps).

What stays
----------

- **Port inputs (1,195).** The lane-write inputs count from the clock's mean
  arrival at a reference register with a 0 ps minimum input delay. The
  reference takes its early arrival and the capture register its late one,
  5% apart over about 370 ps at FF with no common-path credit, plus the 8 ps
  uncertainty. Without their hold cells, the 537 lane-write inputs of the
  1.0 top missed hold at FF by 20 to 49.3 ps (``lw_eow`` worst). No clocking of
  ours sets this; ``doc/integration.rst`` gives the sender's minimum input
  delay that would remove it.
- **Partition boundary (63).** Most are the scan inputs of the partitions,
  which are top ports with the same 0 ps minimum input delay, and a few
  BIST signature and fail bits.
- **Other (99).** APB write data and address into ``u_apb`` and ``u_regs``
  through their select logic: APB ports with a 0 ps minimum delay, and
  ``pclk`` registers into ``clk`` ones.

Not checked: the trial runs' global-route counts are our own walk of each
hold cell's chain, which groups cells differently from ``make clocks-top``;
the table of the routed top is ``make clocks-top``'s.
