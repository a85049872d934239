Top: n-wells without a tap in the partitions
============================================

The top's lvs check reports 1,168 n-wells that reach no tap, while the
partition's own run passes the same check on the same GDS. We looked for the
cause in the top's stream and in the layout. The stream had a fault of its
own, which is fixed below, but it is not the cause of the count, and the
cause is still open.

All runs below are on the routed top of commit 6ccb685 (``build/top/final``)
with the partition GDS of ``build/part/final``, with
``signoff run ... --only lvs -j 1 --out build/wells/signoff_lvs``. Each GDS
variant had a copy of ``signoff/mop_top.toml`` that differs only in
``files.gds``. The logs are in ``build/wells/runs``.

::

  OPEN  lvs          6 of 7 items passed, 398 s
          fail wells: 1168 n-wells reach no tap (fill every row): 266.058,334.44 um, 266.058,333.9 um, ...
          note: traced to their pins, and not checked inside: mop_part

Where the wells are
-------------------

The reported points are the centres of whole wells. The one at
266.058, 330.12 um is a well from x = 219.564 to 312.552 um, which is a
full-width n-well of u_part3 (its own x = 45.468 to 138.456 um). Every one of
the partition's 332 n-wells spans that same width, and every one holds taps
at 45.468, 70.416, 95.364, 120.312 and 138.348 um of the partition.

The check lists only five points, so we counted by experiment. In copies of
the merged GDS we drew an n-well strip in the channel beside each chosen
partition well, joining it to the spine's well next to it, which the spine's
own taps tie. These copies fail the devices item on purpose and only serve
to count. Joining all four copies clears the item, so no failing well lies
in the spine, and the spine rows beside the partition edges are clean.
Joining u_part0 alone or u_part3 alone removes 292 wells each, so the mirrored
and the unmirrored copies fail alike, 292 of their 332 wells, and u_part1 and
u_part2 hold the other 584. Joining only the middle 292 wells of u_part0
removed 287, so 35 of the 40 wells that pass in u_part0 lie within 10.8 um
(20 wells) of its north and south edges.

=============================================  ===========  =============
GDS                                            wells        devices
=============================================  ===========  =============
Flow's merged GDS                              1,168        pass
Re-merged, each kit cell once                  1,168        pass
Channel strips joining all four copies         0 (pass)     1,328 shapes
Channel strips joining u_part3 only            876          332 shapes
Channel strips joining u_part0 only            876          332 shapes
Channel strips joining u_part0's middle 292    881          292 shapes
=============================================  ===========  =============

The stream
----------

The partition keeps its origin and orientation in the top's GDS. The copies
stand at (0, 0) and (0, 184.32) um unmirrored and at (358.02, 0) and
(358.02, 184.32) um mirrored about the y axis, which is the DEF's FN at
x = 219.02 um. The ``mop_part`` cell equals the partition's own, and no cell
is renamed.

The kit's cells are not kept as they are, though. The flow's merge step
(``def2stream.py``) reads the kit's cell GDS first and the partition's GDS
after it, and KLayout adds the shapes of a cell that is read twice into the
cell already loaded. Each of the 199 kit cells that the partition uses,
``TAPCELL_ASAP7_75t_R`` among them, therefore held every shape twice in the
top's GDS, also where the spine places them. The eight ``VIA_`` cells that both
levels define are doubled the same way, with equal geometry.

``scripts/strip_library_cells.py`` writes a copy of the partition GDS for the
merge in which the kit's cells are left as references. It first checks that
each of them equals the kit's own, and stops with an error otherwise. On the
flow's merged top as input it stopped with ``199 cells differ from the
platform's``. The merge run again on that copy (the flow's own script, its
inputs and ``GDS_ALLOW_EMPTY``) gives a top in which all 199 cells equal the
kit's, and the gds/cells item still passes. The wells count stayed at 1,168.

===================================  ==============  ==============
Figure                               Flow's merge    Stripped copy
===================================  ==============  ==============
Kit cells unlike the kit's own       199             0
Shapes in ``TAPCELL_ASAP7_75t_R``    twice           once
lvs wells                            1,168           1,168
===================================  ==============  ==============

What is left open
-----------------

We found no fault in the layout that explains the count. In a KLayout count
of our own on the merged top, every one of the 2,630 n-wells (1,328 in the
partitions, 1,302 in the spine) holds the active area of a kit tap, and the
partition's DEF and its sign-off database have the same 2,327 taps. The
sign-off command names only five wells and keeps no list, and we have no
small case that shows it missing taps inside a hardened block, so a fault of
the command is not shown and the row stays open as the design's. A small
top with a few rows of a hardened block is the next step. The channel strips
are not a fix, since they draw n-well over cells.

Not checked: the full sign-off run on a stream made with the stripped copy,
the flow's own merge with the stripped copy in place of
``ADDITIONAL_GDS``, and drc on the re-merged GDS.

Later: the cause
----------------

Found by cutting the partition down (``runs/wells-cut.rst``): the check's
verdict on a block's n-well follows the tap cell's master. The partition's
taps are R and the top's are L; with L taps the same n-wells pass.
