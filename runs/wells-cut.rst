Top wells: the partition cut down to the cause
===============================================

The top's lvs check reports 1,168 partition n-wells without a tap
(``runs/top-wells.rst``), 292 of the 332 in each copy, while the partition's
own run passes the same check on the same GDS. Small hardened blocks built up
towards the partition all passed in a small top (``runs/wells-case.rst``).
Here the routed partition itself is cut down, in its database, until one
n-well is left, and then changed one variable at a time.

Result: the check's verdict on a hardened block's n-well follows the tap
cell's master, not the layout. The partition's taps are
``TAPCELL_ASAP7_75t_R``; the top's are ``TAPCELL_ASAP7_75t_L``, because the
top's first threshold flavour is L. The two masters draw the same shapes on
every layer but the threshold marker (layer 98 in L, none in R). A partition
n-well fails at the top exactly when it holds a logic cell of a master that
the top places too (fill, decap and tap cells aside). With its taps given the
L master, the same cut passes. This is a fault of the sign-off command by the
measure of the closure work: the same cut passes at its own level and fails
as a hardened block with nothing touching it, while its n-well holds seven
kit taps. The pending row is now a ``tool:`` row, and the project's own
per-well tap count stands in (below).

How the cases are built
-----------------------

``scripts/wells_cut.sh`` makes each case from the routed partition in
``build/part/flow`` and writes it to ``build/wellcut/CASE``::

  scripts/wells_cut.sh 2,3 all          # the small top, then every case
  scripts/wells_cut.sh 2,3 top          # the small top alone
  scripts/wells_cut.sh 2,3 band_160_160 both

1. ``scripts/wells_cut.tcl`` reads ``6_final.odb`` in the router and makes
   the cut there. It keeps the outline, rows, ports and supply rails, so the
   partition's LEF still describes every cut. A band keeps the cells wholly
   inside it. A net that loses a terminal loses its wiring and its other
   connections too, so no wire ends in the open and the written netlist still
   matches the layout. It writes the cut's DEF and gate netlist.
2. The DEF is streamed as the flow streams the partition (the flow's
   ``def2stream.py`` with its technology file and the kit's cell GDS). The
   cut with nothing removed (``whole``) streams to the same DEF and to a GDS
   that KLayout's layout comparison finds identical to the flow's
   ``6_final.gds``.
3. The block check is ``signoff run ... --only drc,lvs`` on the cut's
   netlist, DEF and GDS.
4. The small top is the one of case (p) in ``runs/wells-case.rst``: the
   partition at the origin, as ``u_part0`` stands, with tapped rows 1 um east
   and north of it, laid out once in the stock flow. For each cut, the top's
   DEF is streamed again with the cut's GDS (kit cells left as references) in
   place of the partition. The top check is ``signoff run ... --only lvs``
   with the cut's GDS named under the partition's ``[[macro]]`` and the
   partition's sign-off report.

Cases, one variable at a time. Wells count from the partition's first row at
y = 0.27 um, two rows a well, so well K spans 0.27 + 0.54 K to
0.27 + 0.54 (K + 1) um; well 160 is centred at y = 86.94 um.

=================================  ===================================================================
Case                               Cut
=================================  ===================================================================
``whole``                          Nothing removed: case (p) again
``band_146_185``                   Wells 146 to 185 (the middle 40) with their taps, fill and rails
``nowires_146_185``                The same band without signal wiring and connections
``band_160_160``                   Well 160 alone (2 rows, 7 taps, 137 logic cells)
``nowires_160_160``                Well 160 without signal wiring and connections
``nostraps_160_160``               Well 160 without the M5 and M6 supply straps (rails on M1 and M2 kept)
``turned_160_160``                 Well 160 without signal wiring, every cell mirrored about its vertical
                                   axis (FN, S) turned back to its row's orientation
``fill_160_160_160_%``             Well 160 with every logic cell made 1-site filler
``fill_160_160_160_SDFH%``         ... the scan flops made filler, the rest kept
``fill_160_160_160_AO%,OA%``       ... the AO and OA cells made filler, the rest kept
``fill_160_160_160_~M%``           ... every logic cell but those of master M made filler: INVx1, BUFx2,
                                   BUFx4, INVx2 (masters that the small top places too), SDFHx1, AO32x1,
                                   INVx3, BUFx12 (masters that it does not)
``tap_160_160_L``, ``_SL``         Well 160 with its 7 taps given the L or SL tap master, in place
``wholetap_L``                     The whole partition with its 2,327 taps given the L tap master
=================================  ===================================================================

Results
-------

All rows come from one run of ``scripts/wells_cut.sh`` as committed in
4319324 (``all:1/2`` and ``all:2/2`` side by side on two cores each, after
``top``; logs in ``build/wellcut/CASE/out_top.log`` and ``out_block.log``),
on the routed partition that the sign-off run of this commit passes. The
small top's lvs item is the wells item; its other six items pass in every
case. Block checks were run where the table gives them.

==============================  =======  ============  =============  ====================
Case                            Logic    Taps          Small top:     Own level:
                                cells                  lvs wells      drc, lvs
==============================  =======  ============  =============  ====================
``whole``                       all      2,327 R       fail, 289      (full run: pass)
``band_146_185``                40 wells 280 R         fail, 40       not run
``nowires_146_185``             40 wells 280 R         fail, 40       not run
``band_160_160``                137      7 R           fail, 1        pass, pass
``nowires_160_160``             137      7 R           fail, 1        not run
``nostraps_160_160``            137      7 R           fail, 1        not run
``turned_160_160``              137      7 R           fail, 1        not run
``fill_160_160_160_%``          0        7 R           pass           not run
``fill_160_160_160_SDFH%``      95       7 R           fail, 1        not run
``fill_160_160_160_AO%,OA%``    87       7 R           fail, 1        not run
``~INVx1%`` (shared)            15       7 R           fail, 1        not run
``~BUFx2%`` (shared)            10       7 R           fail, 1        not run
``~BUFx4%`` (shared)            4        7 R           fail, 1        not run
``~INVx2%`` (shared)            3        7 R           fail, 1        not run
``~SDFHx1%`` (not shared)       42       7 R           pass           not run
``~AO32x1%`` (not shared)       28       7 R           pass           not run
``~INVx3%`` (not shared)        4        7 R           pass           not run
``~BUFx12%`` (not shared)       4        7 R           pass           not run
``tap_160_160_L``               137      7 L           pass           pass, pass
``tap_160_160_SL``              137      7 SL          fail, 1        not run
``wholetap_L``                  all      2,327 L       pass           not run
==============================  =======  ============  =============  ====================

The ``~M%`` rows are ``fill_160_160_160_~M%``: well 160 with every logic cell
but those of master M made filler; "shared" marks a master that the small
top places too. The tap counts are those of the cut's DEF; the cut's summary line (``build/wellcut/CASE/cut.txt``) gives
the cells removed, filled and swapped. The failing well of every one-well
case is reported at (91.962, 86.94) um, the centre of well 160::

  build/wellcut/band_160_160/out_top.log:FAIL  lvs          6 of 7 items passed, 58 s
          fail wells: 1 n-wells reach no tap (fill every row): 91.962,86.94 um
          note: traced to their pins, and not checked inside: mop_part
  build/wellcut/band_160_160/out_block.log:PASS  lvs          7 of 7 items passed, 16 s
  build/wellcut/band_160_160/out_block.log:PASS  drc          3 of 3 items passed, 409 s
  build/wellcut/tap_160_160_L/out_top.log:PASS  lvs          7 of 7 items passed, 47 s
  build/wellcut/tap_160_160_L/out_block.log:PASS  drc          3 of 3 items passed, 330 s

What the cases show
-------------------

* Area: one n-well is enough. ``band_160_160`` fails in the small top and
  passes drc and lvs at its own level.
* Layers: neither the signal wiring (``nowires``) nor the supply straps above
  the rails (``nostraps``) change the top's verdict. Nor does the
  orientation of the cells (``turned``).
* Cells: with every logic cell made filler the well passes, as the fill-only
  wells of the partition do. With one master kept, the well fails when the
  small top places that master too (INVx1, BUFx2, BUFx4, INVx2) and passes
  when it does not (SDFHx1, AO32x1, INVx3, BUFx12). Making the scan flops or
  the AO and OA cells filler leaves shared masters in the well, and it fails.
* Taps: the same well passes with its taps given the L master, the top's
  own, and fails with the SL master as with R. The three tap masters draw the
  same shapes on every layer but the threshold marker (a KLayout comparison
  of the kit's GDS, layer by layer). With L taps, the whole partition passes
  in the small top.
* The rule predicts the counts exactly. In the partition's DEF, 289 of its
  332 wells hold a logic cell of a master that the small top places
  (BUFx2, BUFx4, INVx1, INVx2 and INVx4, all R), and the small top reports
  289. With the masters of the real top's DEF, 292 wells a copy hold one, and
  the top reports 292 a copy (1,168).
* The three logic wells that pass in case (p) are wells 298, 299 and 302
  (y = 161.19, 161.73 and 163.35 um). They hold only SDFHx1, SDFHx2,
  OA332x1 and BUFx3 cells, none of which the small top places.
* The small blocks of ``runs/wells-case.rst`` and their tops all had the R
  tap master, the stock flow's first flavour there, which fits the rule;
  their cases were not run again.

Reading the layout
------------------

The failing well of ``band_160_160`` and the small block ``scan`` were not
opened in KLayout side by side; the layer comparison of the three kit tap
masters above and the per-well count of ``scripts/well_taps.py`` (n-type
active inside the merged n-well, through every level) stand instead. That
count finds 7 taps in well 160 of the cut, and 2 to 9 in every n-well of the
top.

How the item is settled
-----------------------

As a fault of the sign-off command (``signoff/pending``, key
``mop_top:lvs:wells``, reason starting ``tool:``). The design is not
changed: giving the partition the L tap master would change no shape that a
well or tap is made of, only the name that the check keys on.

The project's own check stands in: ``make well-taps`` runs
``scripts/well_taps.py`` on the top's merged GDS in ``make signoff``. It
merges the n-well layer through every cell, hardened blocks included, and
counts the taps in each n-well as active under the n-select implant inside
it, whatever the cell's name. On the top of this layout it reports 2,630
n-wells (1,328 in the four partitions, 1,302 in the spine) and 14,656 taps,
2 to 9 an n-well, and passes. ``make well-taps-probe`` writes two copies of
the GDS, one without the 2 tap cells of one n-well of the top's own rows and
one without the 7 tap cells of one partition n-well, and passes only when the
count fails on exactly 1 and 4 n-wells (the partition's well in each copy)::

  well_taps: build/well_taps_probe/top_well.gds (mop_top): 2630 n-wells, 14654 taps,
    taps per n-well 0 to 9, 1 n-wells without a tap
  well_taps: FAIL: n-wells without a tap at (207.927, 182.250) um
  well_taps: build/well_taps_probe/part_well.gds (mop_top): 2630 n-wells, 14628 taps,
    taps per n-well 0 to 9, 4 n-wells without a tap
  well_taps: FAIL: n-wells without a tap at (266.058, 90.180) um, (91.962, 90.180) um,
    (266.058, 274.500) um, (91.962, 274.500) um

Not run: the partition judged with a report from a ``drc,lvs`` run in place
of its full run, and the ``scan`` small block judged with a full run's
report. The tap cases settle the cause without them. The count does not
judge a tap's distance to the devices it serves, which the kit's rules do not
bound either.

The small block with the project's tap masters
----------------------------------------------

The small block and small tops of ``runs/wells-case.rst`` never had the tap
masters of the project. Their flow settings give no ``ASAP7_USE_VT``, or give
``RVT`` first, and the flow takes the tap master from the first flavour, so
the block and every top placed ``TAPCELL_ASAP7_75t_R``. A rebuild of the
block and tops (a), (b) and (c) confirms it: 26 R taps in the block, and 108,
88 and 108 R taps in the tops. The rule above predicts a pass for every one
of those cases, as they did.

We therefore ran the small block again with each level's first flavour set
as in the project. Four variants of ``scripts/wells_case.sh`` keep the first
netlist of the block (four ``DFFHQNx1_ASAP7_75t_R`` and a
``BUFx2_ASAP7_75t_R``) and top (a) with its 1.08 um gap, and change only the
flavour lists::

  scripts/wells_case.sh 12,13,14 taps_top_r
  scripts/wells_case.sh 12,13,14 taps_top_l
  scripts/wells_case.sh 12,13,14 taps_both_l
  scripts/wells_case.sh 12,13,14 taps_top_l_own

The top now runs without the timing repairs too, like the block, and the
script stops unless every netlist cell of the block and of the top reaches
its final DEF with its own master. Each variant takes about 40 seconds. The
checks are those of the other variants: ``signoff run ... --only drc,lvs``
on the block, then ``signoff run ... --only lvs`` on the top with the
block's report under its ``[[macro]]``.

The flow adds cells at both levels, so the masters that the top places are
read from its final DEF. In the block, the flow adds two port buffers
(``BUFx2_ASAP7_75t_R``, or ``BUFx3_ASAP7_75t_L`` where L comes first) and two
clock inverters (``INVx1_ASAP7_75t_R``). The top places its own flops and
buffer, two ``BUFx3_ASAP7_75t_L`` port buffers and a clock tree of three
``INVx1_ASAP7_75t_R`` and one ``BUFx2_ASAP7_75t_R``.

Results
~~~~~~~

All rows come from one run of the four variants in turn on three cores
(logs in ``build/wellcase/out_taps_*.log``). An earlier run of the last
three, each alone on one core, gave the same verdicts. Every block passes
drc and lvs at its own level.

====================  ==========  ========  ==========================  ===========  ====================
Case                  Block taps  Top taps  Top's own flops and buffer  Rule         Top: lvs wells
====================  ==========  ========  ==========================  ===========  ====================
``taps_top_r``        26 R        108 R     R                           pass         pass
``taps_top_l``        26 R        108 L     R                           fail, 4      fail, 4
``taps_both_l``       26 L        108 L     R                           pass         pass
``taps_top_l_own``    26 R        108 L     L                           fail, 3      fail, 3
====================  ==========  ========  ==========================  ===========  ====================

Block wells count from the block's first row at y = 0, two rows a well, so
well K is centred at y = 4.59 + 0.54 K um in the top. Wells 4 to 6 hold only
fill and taps and pass in every case. In the R-tapped blocks, the logic
wells hold these masters:

====  ===========  =====================================  ================  ==================
Well  Centre (um)  Logic masters                          ``taps_top_l``    ``taps_top_l_own``
====  ===========  =====================================  ================  ==================
0     4.59         ``DFFHQNx1`` R, ``BUFx2`` R            fail              fail (``BUFx2``)
1     5.13         ``INVx1`` R                            fail              fail (``INVx1``)
2     5.67         ``DFFHQNx1`` R                         fail              pass
3     6.21         ``DFFHQNx1`` R, ``BUFx2`` R            fail              fail (``BUFx2``)
====  ===========  =====================================  ================  ==================

In ``taps_top_l_own`` the top places its flops as L, so well 2, whose only
logic is an R flop, holds no master of the top and passes. Wells 0, 1 and 3
still hold R buffers or inverters that the top's own port and clock cells
share, and fail. The reports::

  build/wellcase/out_taps_top_r.log:PASS  lvs          7 of 7 items passed, 1 s
  build/wellcase/out_taps_top_l.log:FAIL  lvs          6 of 7 items passed, 1 s
          fail wells: 4 n-wells reach no tap (fill every row): 12.96,6.21 um, 12.96,5.67 um,
            12.96,4.59 um, 12.96,5.13 um
  build/wellcase/out_taps_both_l.log:PASS  lvs          7 of 7 items passed, 1 s
  build/wellcase/out_taps_top_l_own.log:FAIL  lvs          6 of 7 items passed, 1 s
          fail wells: 3 n-wells reach no tap (fill every row): 12.96,6.21 um, 12.96,4.59 um,
            12.96,5.13 um

The reported points are the centres of whole block wells (x = 12.96 um is the
middle of the block, from 8.64 to 17.28 um).

The small case follows the rule in every well. An R-tapped block well fails
in an L-tapped top exactly when it holds a master that the top places, and
the same block passes with L taps or in an R-tapped top. This is now the
smallest case: a block of 9 logic cells, whose well 1 fails with two clock
inverters and 4 taps in it.

Not run: the sign-off runs of the rebuilt tops (a), (b) and (c), which the
script reaches only after case (p) and the routed partition, and case (p).
We ran no drc on the tops. The rule column counts each well's masters in the
block's and top's final DEFs.

Counted again on later layouts
------------------------------

``scripts/wells_rule.py`` (``make wells-rule``) counts the rule on a
partition DEF and a top DEF: it takes the partition's n-wells, two rows each
from its first row, and counts those that hold a logic cell of a master that
the top places itself, fill, decap and tap cells aside, times the copies.
It compares the count with the lvs wells item of the top's sign-off report
and fails if they differ. ``make wells-rule-probe`` renames every master of
the partition in a copy of its DEF, so that no well shares one, and passes
only when the comparison then fails.

=========================  ===========  ============  =============
Layout                     Rule, copy   Rule, top     lvs wells
=========================  ===========  ============  =============
Release 1.4 (0ffded2 run)  300 of 332   1,200         1,200
Release 1.5 (42dc594 run)  312 of 332   1,248         1,248
=========================  ===========  ============  =============

Both were read from the release runs' final DEFs and sign-off reports.
Which cells brought the 12 more wells a copy at 1.5 was not broken down.
