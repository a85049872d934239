Partition: outline for 52% utilization
======================================

The first placement filled 57.5% of the planned 125 x 172 um outline
(``part-place-first.rst``). The four macros (5,618 um2) and the 12,272 scan
flip-flops (4,478 um2) alone take 47% of it, so no placement of this RTL can
reach 52% there. We grew the outline to 135 x 178 um (24,030 um2). The same
netlist then holds 51.2%, which leaves about one point for the clock tree
before the target.

Commands: ``make flow-part PART_FROM=2_1_floorplan``, ``make timing-part``,
``make check-part``.

Two floorplan fixes came with the new height. The rows above the macro block
reached the west edge, and their M1 and M2 rails became supply pins there,
so the row halo above the macros is now 10 um (it removes the 20 short rows
over the block's top-west corner). The core also stops one site short of the
east edge (134.46 um), so that no rail ends on the pin edge.

::

  utilization    PASS 51.2% (12313 um2 of 24030 um2, target 52.0%)
  pins           PASS 1199 signal pins, 0 off the east edge or supply pins off M6
  worst slack max 46.0
  worst slack min 37.3

===========================  ==============  ==============
Figure (SS, ideal clocks)    125 x 172 um    135 x 178 um
===========================  ==============  ==============
Utilization                  57.5%           51.2%
Worst setup slack (ps)       85.3            46.0
Worst hold slack (ps)        37.1            37.3
Placed cells (taps aside)    33,031          32,687
SLVT share                   3.1%            3.2%
===========================  ==============  ==============

The setup slack fell by 39 ps because the wider outline stretches the lane
and drain wires between the pin edge and the partial rows. It still meets
943 ps with room for the clock tree. Not checked: the clock tree, routing and
IR drop. The SRAM Liberty is typical only, so the figures are estimates.
