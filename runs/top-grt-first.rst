Top: first global route of the spine
====================================

The top was taken from its first synthesis through global route on the
designed floorplan: the four partitions in two pairs beside a 72 um spine,
the ring in two back-to-back columns at its middle, pins on the south and
north edges within the spine's width, and a supply grid on M8 and M9 over
the partitions' M6 straps. The partition abstract was not published yet, so
this run used a stand-in of 125 x 172 um with its pins on the east edge in
port order and a Liberty view of fixed setup and clock-to-output times.

Commands: ``make synth-top``, ``make flow-top`` (six threads). Synthesis gave
12,521 cells, 3,396 of them registers.

Placed timing meets the clock in both at-speed modes (slow corner, ideal
clocks, estimated wires):

::

  mode func stage 3_place
  worst slack max 75.4
  worst slack min 5.3

``bist`` gives the same figures, since no worst path passes the ring's BIST
select.

Congestion
----------

The first global route ended congested (GRT-0116):

::

  Total          3109384       1710876           55.02%             6 / 10 / 18296
  [INFO GRT-9011] Tightest area (144.8, 215.5) (147.1, 217.7) um: 147% of what detailed routing can fill

The congested gcells lie in the west lane and over the west ring column,
from about 100 um to 275 um high, with a horizontal band at the west
column's pin edge (picture ``spine_congestion.png`` in the run's reports).
2,360 signal nets cross the spine's mid-height, against the plan's 1,600:

=============================  ====  ====
Source of the crossing nets    Nets  Plan
=============================  ====  ====
drain buses (``dr_data``)       977   512
lane write (``beat_data``)      480   535
scan and BIST ports             290   300
read data and other logic       613   256
=============================  ====  ====

All four partitions' drain buses cross mid-height, about 240 bits each. The
ring write select was mapped as ``AO32`` on ``u_part0`` and ``u_part1`` and
``AO221`` on ``u_part2``, ``u_part3`` and the first gate's output, so every
bit's select gathers a south and a north partition in one gate. The plan's
pair select (``u_part0`` with ``u_part2``, ``u_part1`` with ``u_part3``)
beside each pair's pins is gone, and the two far bits cross instead of one
select output. The placer also put many east-side write-data registers in
the west lane (``write_data[300]`` at x = 140.7 um), whose rows then cross
the ring twice.

Fixes taken into the next run: placement regions that hold each slice's
write-data registers beside the slice and the output registers at the north
end of their lane. The select structure needs the RTL to keep the pair
selects apart from the select between the pairs (``top-grt-pair-select.rst``).

Not checked: the clock tree against the SRAMs' hold, detailed routing, and
the partition's real pin order and timing, which this stand-in lacks.
