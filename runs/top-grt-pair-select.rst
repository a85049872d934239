Top: the ring write select as the plan draws it
================================================

``top-grt-regions.rst`` left the spine congested at its first global route
whatever the placement, with every drain bit crossing mid-height about
twice. Synthesis maps the ring write select of ``mop_ring_write`` as one
``AO32`` on ``u_part0`` and ``u_part1`` and one ``AO221`` on ``u_part2``,
``u_part3`` and the ``AO32`` output. Every gate thus joins a south and a
north partition, and no placement can put a pair select beside its pair's
pins.

To measure what the plan's structure buys, run 4 synthesized a copy of
``mop_ring_write.sv`` (outside the repository) in which each pair select
(``u_part0`` with ``u_part2``, ``u_part1`` with ``u_part3``, per side of the
ring) is a 2:1 select in a module of its own marked ``keep_hierarchy``. The
select between the pairs stays as written. Everything else was as in run 3.
Run 5 repeated run 4 without the write-data strips, to see whether the
strips still earn their place.

=============================  =======  =======  =======
Figure                         Run 3    Run 4    Run 5
=============================  =======  =======  =======
Pair select kept apart         no       yes      yes
Write-data strips              yes      yes      no
Placed setup slack, func (ps)  34.6     4.5      54.3
Placed hold slack (ps)         5.2      6.0      5.5
Cells placed (taps aside)      23,310   22,749   22,261
Overflow, first global route   35,405   3,379    4,922
Nets crossing mid-height       2,396    1,964    2,095
Drain nets among them          959      657      n/a
Tightest gcell                 144%     121%     118%
=============================  =======  =======  =======

Keeping the pair selects apart cut the first global route's overflow by a
factor of ten, and run 4 was the first that the router finished without
GRT-0116:

::

  Total          3245010       1537529           47.38%             4 /  5 / 3379
  [INFO GRT-9011] Tightest area (184.7, 175.6) (187.0, 177.8) um: 121% of what detailed routing can fill; 2.1% of the die is above 100%.

The remaining overflow lies along the ring columns' pin edges near
mid-height, where the write registers, the macros' pins and the drain data
crossing the ring meet. The lanes themselves are clear. Without the strips
the overflow rose to 4,922, so the strips stay. The placed slack of run 4 is
the lowest of the three: its worst path is the side-select fan-out from
``u_ring_write.side_slot`` to the 512 write registers, which placement repair
(``top-grt-scan.rst``) takes in hand.

Run 9 took the same select copy through the finished flow of
``top-grt-scan.rst`` (scan flops, placement repair, cut channel rows), to
show where the top stands once the RTL changes:

===================================  =======  =======
Figure                               Run 8    Run 9
===================================  =======  =======
Pair select kept apart               no       yes
Placed setup slack, func/bist (ps)   82.0     76.4
Placed hold slack (ps)               22.7     17.9
Overflow, first global route         37,382   3,114
Nets crossing mid-height             2,366    1,967
Tightest gcell                       141%     112%
Setup slack after global route (ps)  n/a      -29.4
===================================  =======  =======

The last row is the slow corner in func and bist with the built tree and
global-route parasitics, after the flow's repair at global route. It is
within 5% of the period. The tree left hold at the partition boundary short
by 237 ps at the fast corner before repair (``u_bist_seq.part_fail_q[0]``),
and repair at global route brought that to -9.4 ps. The tree is not yet
balanced against the partitions' clock latency.

The change belongs in the RTL: the pair selects of ``mop_ring_write`` must
be kept as their own instances (a kept 2:1 select module per pair and side
served here), so that synthesis cannot join a south and a north partition
in one gate. The repository's RTL still has the merged form, and the
committed flow stays congested until it changes.

Not checked: detailed routing of run 4, and whether the kept module passes
equivalence and the sign-off's RTL check unaided.
