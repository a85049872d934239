Partition: first placement at 943 ps
====================================

The partition was taken through detailed placement on the designed floorplan
(125 x 172 um, four staging macros in a 2 x 2 block on the west edge, all
1,199 signal pins on the east edge in lane order, M6 supply straps). Scan flops
were swapped in after the floorplan, and the chains are not stitched yet.

Commands: ``make flow-part``, ``make timing-part``, ``make check-part``,
``make ci-part``.

Timing
------

Placed timing meets the clock in both at-speed modes, with ideal clocks and
estimated wires at the slow corner:

::

  == func SS 3_place
  worst slack max 85.3
  worst slack min 37.1
  tns max 0.0

``bist`` gives the same figures, since its worst path does not pass the BIST
selects. We checked that the case analysis acts: the macro address pins are
reached from ``u_staging.addr`` in ``func`` and from ``u_bist.mem_addr`` in
``bist``.

The longest path is in the prefix count, from ``u_input.beat_prim`` to
``u_prefix.out_gap[62]``, 18 cells deep with two full-adder chains (794.6 ps
of 913 ps available). It meets the clock, and it is the stage with the least
room for the clock tree.

The staging macros leave room for a clock fed about 50 ps early: setup into
their pins has 440 ps of slack in ``func`` and 265 ps in ``bist``, the read
path into the capture flops 424 ps, and the shortest path into a macro pin
meets the 50 ps hold by 85 ps with ideal clocks.

Utilization
-----------

The floorplan check fails on utilization:

::

  utilization    FAIL 57.5% (12355 um2 of 21500 um2, target 52.0%)

============  ======  =========
Group         Cells   Area um2
============  ======  =========
macros             4      5,618
scan flops    12,272      4,478
logic         11,902      1,573
buffers        8,541        550
clock gates      262         69
taps           2,225         65
============  ======  =========

The macros and the scan flops alone fill 46.9% of the outline, which leaves
1,100 um2 for all other logic, the clock tree and hold cells at 52%. The
logic already needs twice that, so the outline cannot reach 52% with this
RTL, at either rebase width. An outline near 24,000 um2 (125 x 192 um, say)
would hold the placed design at 52% before the clock tree. We left the
outline as planned and report the miss.

Floorplan fixes along the way
-----------------------------

- The first grid left supply pins on M1 and M2 where the rails of the rows
  above the macros met the west edge, and on M5 where the straps over the
  macros met the south edge. The core now sits one row inside the die at the
  south and north, the macro block rises to the next M4 track (0.288 um), and
  the row halo of 4 um removes the rows above the block and in the channel.
  All supply pins are now on M6.
- The scan flops were at first barred from sizing, which left
  ``SDFHx1`` outputs driving four loads at 170 ps of slew. With sizing free,
  the worst slack went from 74.5 to 91.7 ps on the same netlist.

=========================  ===========  ===========  ===========
Figure                     SDF* barred  SDF* free    Final
=========================  ===========  ===========  ===========
Netlist                    first        first        current RTL
Worst setup slack (ps)     74.5         91.7         85.3
Worst hold slack (ps)      37.1         37.1         37.1
SLVT share of cells        3.0%         3.8%         3.1%
Supply pins only on M6     no           no           yes
=========================  ===========  ===========  ===========

CI
--

``make ci-part`` runs the flow through global placement, proves the placed
netlist equal to the RTL (``scan_en`` held low, scan outputs taken off both
designs), runs the early sign-off on the placed DEF and the floorplan
check. It took about three and a half minutes on six cores, most of it in the
early sign-off. Equivalence and the early sign-off pass; the
floorplan check fails on utilization as above. A first equivalence run
failed because the flow had been restarted past synthesis after the RTL
changed, so ``ci-part`` always starts from the netlist.

The floorplan check was also run on a copy of the DEF with one macro turned
to R0 and one pin moved to the north edge, and with ``MAX_ROUTING_LAYER`` set
to M7; it failed on the macros, the pins and the layers, as it should.

Not checked: the clock tree, hold with a real tree and the SRAMs' early
clock, routing, IR drop and the scan chains' stitching. The SRAM Liberty is
typical only, so the timing figures are estimates.
