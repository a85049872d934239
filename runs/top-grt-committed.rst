Top: first global route on the committed RTL
============================================

This run takes the committed RTL (commit 0288b90), in which each drain pair
select of the ring write stands as its own instance, through the top's flow
to the first global route. The partition is the abstract of the routed
partition with its M6 straps on the 5.76 um pitch (the partition's own run
with that pitch followed).

Commands: ``make synth-top``, ``make flow-top``, ``make check-top``,
``make early-top`` (six threads on cores 9 to 14). A first attempt reused
the saved stages of the run before, because the flow's make rule goes by
file dates, so ``flow-top`` now starts anew when the netlist's content
changes.

::

  M3              584974        396341           67.75%             0 /  2 / 439
  M5              711728        372300           52.31%             0 /  1 / 431
  M6              509257        265870           52.21%             3 /  0 / 1598
  M7              529702        291350           55.00%             0 /  1 / 643
  Total          3236106       1568756           48.48%             5 /  4 / 3114
  [INFO GRT-9011] Tightest area (191.5, 169.9) (193.8, 172.1) um: 112% of what detailed routing can fill; 2.0% of the die is above 100%.
  spine crossings at y = 181.17 um: 1967 nets

The router now finishes. The remaining overflow (3,114 gcell edges, half of
it on M6) lies along the ring columns' pin edges near mid-height, where the
write-data registers, the macros' pins and the drain bits that change sides
meet (``doc/images/mop_top_grt_congestion.png``, drawn by
``flow/mop_top/congestion_picture.tcl``). 1,967 signal nets cross the
spine's mid-height against the plan's 1,600: M3 1,247, M5 954, M7 629 and
M1 173 wire segments.

=================================  ===========  ================
Figure (SS, ideal clocks)          Run 8        This run
=================================  ===========  ================
Placed setup slack, func and bist  +82.0 ps     +76.4 ps
Placed hold slack                  +22.7 ps     +17.9 ps
Overflow, first global route       37,382       3,114
Nets crossing mid-height           2,366        1,967
Spine utilization                  51.4%        51.3%
=================================  ===========  ================

The early sign-off passes lock, placement, constrained, exceptions and sdc.
The floorplan check passes but for the spine's utilization, 51.3% against
50%; the spine's 3,520 scan flip-flops take most of the cell area.

Open: the overflow must be cleared before detailed routing; the clock tree
against the SRAMs' hold and the partitions' insertion delay, routing and IR
drop were not run. The SRAM timing is typical only, so the figures are
estimates.
