Top wells: a small case with a hardened block
=============================================

The top's lvs check reports 1,168 partition n-wells without a tap
(``runs/top-wells.rst``). We suspected that the check skips a hardened
block's taps but still judges its n-wells, so that only block wells joined to
a well of the top's own rows would pass. We built small cases to test this.
The suspicion does not hold: a small hardened block passes with its wells cut
off from every top well. The real partition fails in a top of its own,
though, and the wells that pass there are those with no logic cell in them.
We then moved the small block towards the partition one feature at a time.
None of the variants reproduces the fault.

How the case is built
---------------------

``scripts/wells_case.sh`` rebuilds everything in ``build/wellcase`` from
scratch (about 25 minutes on two cores)::

  scripts/wells_case.sh 4,5

A second argument names one variant of the small block (below), which is then
rebuilt and run alone in ``build/wellcase/NAME``, leaving the other cases as
they are::

  scripts/wells_case.sh 4,5 vt

It writes a gate netlist of four flip-flops and a buffer (``well_block``) and
lays it out in the stock flow on a die of 8.64 x 3.51 um, 13 rows, with the
core on the die edge so that its wells reach the outline. The taps are the
flow's row-end taps. The flow's abstract gives its LEF and Liberty, and the
GDS goes to the merge with the kit's cells left as references, as the top's
own flow does. A top (``well_top``) of 24.84 x 10.53 um holds one instance at
(8.64, 4.32) um, two flip-flops and a buffer of its own, and tapped rows
around it. The rows are cut around the block with three halos:

* (a) 1.08 um on every side, so no block well touches a top well,
* (b) none above and below, so the block's top well (its last N row) abuts
  the top's FS row above it,
* (c) none at the sides, so every block well abuts a top row.

Two more tops follow the same steps. One holds the same netlist in a block
of 43.2 x 43.47 um (81 wells) with the gap of (a). The other (p) holds the
routed partition (``build/part/final``, the GDS of its passing sign-off run)
at the origin, as ``u_part0`` stands, with tapped rows 1 um east and north of
it, as in the spine.

Variants of the small block
---------------------------

Each variant is laid out in the same way, placed in top (a) with the 1.08 um
gap, and run through its own drc and lvs and the top's lvs. The first four
keep the features of those before them, so that ``scan`` comes nearest to
the partition, and ``offset`` and ``wide`` try two more of its features. The taps are the flow's, ``TAPCELL_ASAP7_75t_R``
at the row ends and about every 25 um along longer rows, as in the
partition.

==========  ==========================================================================
Variant     Block
==========  ==========================================================================
``vt``      The netlist of the small block with flops of the L and SL flavours and an SL
            buffer, ``ASAP7_USE_VT = RVT LVT SLVT`` as in the partition
``dense``   64 flops and 64 inverters in the L, SL and R flavours in turn, 8.64 x 3.51 um,
            74% of the rows filled with logic
``macro``   The same logic beside a ``fakeram_256x128`` (black box, pins facing the rows)
            in a block of 40.5 x 95.04 um, 38% utilization
``scan``    As ``macro`` with SDFHx1 scan flops in place of the plain flops
``offset``  The first netlist with rows from y = 0.27 um, as the partition's core starts
``wide``    The ``dense`` logic spread along 43.2 um rows, so that wells hold logic between
            taps and not only beside the row-end taps
==========  ==========================================================================

The flow's timing repairs at first swapped every L and SL flop to R and
removed the buffer, although no path was short of slack, so the first ``vt``
block held R cells only. The variants therefore run without timing-driven
placement and without the repairs after the clock tree and global routing,
and the script stops unless every netlist cell reaches the final DEF with
its own master. On that first ``vt`` layout it stopped with::

  wells_case: 5 of 5 netlist cells changed: r0 DFFHQNx1_ASAP7_75t_L became DFFHQNx1_ASAP7_75t_R, ...

The block's own run is ``signoff run ... --only drc,lvs``, and each top's is
``signoff run ... --only lvs -j 2`` with the block's report named under its
``[[macro]]``. The configurations and a limits file of the case are
written to ``build/wellcase/src``. A KLayout count on each merged top GDS
gives the block wells that join a well of the top's own rows. It was not run
on the variants' tops, which all have the gap of (a).

Results
-------

All rows come from one whole run of the script as committed next to this
record, on commit a7d9955 (23 minutes on two cores, logs in
``build/wellcase/out_*.log`` and ``build/wellcase/run.log``). The first six
rows give the same figures as the earlier run of commit bc5c9dc, and each
variant gave the same result when it was run alone before.

=========================  ===========  =============  ==========================
Case                       Block wells  Joined to top  lvs wells
=========================  ===========  =============  ==========================
Block alone                7            --             pass (drc pass)
(a) gap                    7            0              pass
(b) top edge abutting      7            1              pass
(c) sides abutting         7            7              pass
Larger block, gap          81           0              pass (block drc pass)
(p) partition, gap         332          0              fail, 289 wells
``vt``, gap                7            --             pass (block drc pass)
``dense``, gap             7            --             pass (block drc pass)
``macro``, gap             176          --             pass (block drc pass)
``scan``, gap              176          --             pass (block drc pass)
``offset``, gap            7            --             pass (block drc pass)
``wide``, gap              7            --             pass (block drc pass)
=========================  ===========  =============  ==========================

::

  PASS  lvs          7 of 7 items passed, 1 s
          note: traced to their pins, and not checked inside: well_block

  FAIL  lvs          6 of 7 items passed, 221 s
          fail wells: 289 n-wells reach no tap (fill every row): 91.962,142.02 um,
            91.962,138.24 um, 91.962,137.7 um, 91.962,137.16 um, 91.962,136.62 um and 284 more
          note: traced to their pins, and not checked inside: mop_part

Each variant's top passes in the same way, for example::

  build/wellcase/out_scan_block.log:PASS  lvs          7 of 7 items passed, 7 s
  build/wellcase/out_scan_block.log:PASS  drc          3 of 3 items passed, 221 s
  build/wellcase/out_scan.log:PASS  lvs          7 of 7 items passed, 16 s
  build/wellcase/out_scan.log:        note: traced to their pins, and not checked inside: well_block

In (a) every well of the block is cut off and still passes, so the check does
find taps inside a hardened block. The fault is not in the top's context
either, because the partition fails in a top that has nothing but a few rows
beside it. The reported points are again the centres of whole partition
wells (x = 91.962 um is the middle of 45.468 to 138.456 um).

Which partition wells pass
--------------------------

In the partition's DEF, 40 of the 332 wells hold only filler, decap and tap
cells: wells 0 to 16 at the south edge and 304 to 308, 312 to 328 and 331
at the north edge (counting from the south, two rows a well). This matches
the earlier count in the full top exactly. There, 40 wells of each copy
passed, 35 of them within 20 wells of the north and south edges, and the 5
others among the middle 292. These are wells 304 to 308. In (p), 43 wells
pass, so three wells with logic pass as well, and we did not find which.

Every well of the small blocks that holds a flip-flop passes, so logic in a
well does not make the check fail by itself.

Conclusion and what is open
---------------------------

None of the four features reproduces the fault, each added to those before
it: cells of the L and SL flavours, rows filled with logic, a
``fakeram_256x128`` inside the block and SDFH scan flops. So a block whose n-wells hold an L or SL cell
next to a tap is not a trigger. In ``vt`` the L and SL flops stand next to
the east row-end taps, and in ``dense`` and ``wide`` they fill whole wells,
and all of these pass. Rows that start one row up (``offset``) and logic
between the taps (``wide``) pass as well.

The partition still differs from the variants in its size (332 wells of
93 um, against at most 176 wells of up to 43.2 um), its routing density on M2
to M6, its own flow steps (the scan swap and stitch, the macro clock and the
repairs that the variants leave out) and its sign-off report, which comes
from a full run while the blocks' reports come from drc and lvs alone. The
next step is to cut the partition's own layout down, for example to a
horizontal band of its rows, rather than to build the small block up.

A fault of the sign-off command is still not shown. Not checked: the sign-off
command's own handling of blocks, which we did not read. We ran no drc on the
tops, and no check besides lvs (and drc on the blocks). The three extra
passing wells in (p) are not explained, and (p) has no mirrored copy. The
``macro`` and ``scan`` blocks fill 38% of their rows, not 74%, and the first
small block loses its output buffer in the flow's repair, which does not
change its wells.

Later: the cause
----------------

Cutting the partition itself down found it (``runs/wells-cut.rst``): the
check's verdict on a block's n-well follows the tap cell's master. These
small blocks and their tops all had the R tap master, the stock flow's first
flavour there, while the project's top has L and the partition R.
