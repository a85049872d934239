Release 1.6 notes
=================

Release 1.6 of the mesh output packer puts spare cells into the base
layers of both levels and makes the first change after the base layers
were frozen, ECO 1, as a metal-only change on the routed top. ECO 1's top
is the released top. The RTL, the sign-off constraints, the outline, the
partition's pins and the limits are those of release 1.5 (commit 42dc594);
the ECO's RTL and testbench change is a patch (``eco/eco1/eco1.patch``)
that make applies to a copy, and ``signoff lock`` passed. The sign-off runs
and hand-off views were made from a clean clone with an empty build folder
by ``make signoff``, ``signoff run --release`` at the three configurations
and ``make handoff``. The release commit is **3f0f32f**; the build started
from 942ef7f and was moved forward to it before the stages that the later
commits touch (``runs/release-1.6.rst``). The log excerpts are
in ``runs/release-1.6.rst``, the spare layouts in ``runs/spares.rst`` and
ECO 1's runs, failed ones too, in ``runs/eco1.rst`` and
``runs/eco1-route.rst``. Every figure below comes from the release runs
unless it names another.

Changes
-------

- **Plan** (``doc/plan.rst``, Spare cells, ECO and ECO 1): the spares'
  mix, count, pitch and placement, the longest ECO net, the open and frozen
  layers, and ECO 1's cone. A reading of those sections with only the
  requirements and the plan gave nine findings, R6-1 to R6-9 of
  ``doc/design_review.rst``.
- **Spares**: a layout stage after global placement at both levels
  (``flow/common/spares.tcl``), with ``make spares-part`` and ``make
  spares-top`` and their probes; the scan checks name the spare flip-flops.
- **ECO 1**: the patch, the edits on the routed base
  (``eco/eco1/edits.tcl``), the router with every other net held
  (``flow/mop_top/eco_route.tcl``), the frozen-layer comparison (``make
  eco1-frozen`` and its probe), the equivalence step before routing and on
  the routed netlist, and ``signoff/mop_top_eco1.toml``. ``make signoff``
  runs all of it.
- **Top ECO rounds**: an end that the rounds' check finds under the hold
  aim gets a delay cell before the repair, whose own extraction read one
  scan input 7 ps better than the check (``runs/spares.rst``, T3).
- **Hand-off**: ECO 1's top is the released top, the base's top views are
  written beside it, and the manifest marks each top view as the same as or
  different from the base's. The mode SDCs name no library in
  ``set_driving_cell``, where sessions at TT and FF stopped reading them.
- **Own checks**: ``make wells-rule`` counts the lvs wells rule on the
  layouts against the sign-off report, with a probe; ``make sender-hold``
  measures the sender hold times on the hand-off views, with a probe.
- **Comments**: run history left the scripts' comments; figures found in
  no record are in ``runs/comment-figures.rst``.

Spares
------

============  ========  ======================================  ==========  ==========
Level         Clusters  Cells by kind                           Area, um2   Leakage, TT
============  ========  ======================================  ==========  ==========
``mop_part``  11        22 NAND2x1, 22 NOR2x1, 22 INVx2, 11     16.03       16.5 nW
                        each AO21x1, OA21x2, AOI22x1,
                        NAND3x1, BUFx4f, DFFHQNx1, TIELOx1,
                        TIEHIx1 (154 in each copy)
``mop_top``   24        the same mix, 336 cells                 34.99       35.9 nW
============  ========  ======================================  ==========  ==========

With and without the spares (``make spares-part``, ``make spares-top``,
utilization as the floorplan checks count it):

==========================  =====================  =====================
Figure                      Partition              Top (spine)
==========================  =====================  =====================
Cells, with / without       33,114 / 32,960        23,754 / 23,418
Cell area, um2              6,608.41 / 6,592.38    2,980.60 / 2,945.61
Utilization                 51.99% / 51.92%        49.87% / 49.75%
Farthest cell from a        49.3 um                45.9 um
cluster
==========================  =====================  =====================

The sign-off ``power_mw`` figures below include the spares' leakage, which
is under 0.04 uW a level and does not show in the second decimal.

Base layers
-----------

The spares moved the base's figures a little, since they change where the
placer puts the rest, and the partition's views that the top is timed
against. The top's clock is earlier: its spine registers sit 385.2, 303.6
and 260.5 ps after the ``clk`` pin at SS, TT and FF (420.0, 336.5 and 292.3
at 1.5), with 63.6, 58.2 and 58.6 ps between the earliest and latest
register (``make clock-latency``).

Top hold cells by class (``make hold-classes-top``):

=====  ================  ===========  ================  =====  =====
Level  Lane-write input  Drain data   Other port input  Other  Total
=====  ================  ===========  ================  =====  =====
1.5    1,118             0            147               157    1,422
1.6    1,045             0            92                120    1,257
=====  ================  ===========  ================  =====  =====

The top's first global route left 1,102 tracks over the adjusted capacity
(713 at 1.5), all with free tracks, and detailed routing finished clean.
As at 1.5, the overflow is on M6 at a ring column's edge, now the east
column's rather than the west's (``runs/spares.rst``, T3).

ECO 1
-----

ECO 1 makes ``ID`` read 0x4D4F5002 and ``STATUS[6]`` read BIST busy, the
same bit as ``BIST_STATUS[0]`` in the same cycle (Interface specification,
APB interface and registers). It is made on the routed base top by
reconnecting spares (``eco/eco1/edits.tcl``): bit 0's ``ID`` term is tied
low; bit 1's inverted sum is ANDed with the inverted ``ID`` read select
(two NAND2x1 and an INVx2 of cluster 23, in the west lane); and the
``STATUS`` read during BIST (a NAND3x1 and a NOR2x1 of cluster 23) is ORed
with the load enable into bit 6's next value by the AO21x1 of cluster 20,
beside bit 6's register in the east lane. That one net crosses a ring
column, so ECO 1 opens M1 to M6 and the cuts V1 to V5 (``doc/plan.rst``, ECO
1; ``runs/eco1.rst`` for the attempts within M1 to M4).

==================================  ==========================================
Check                               Result
==================================  ==========================================
Sign-off (``mop_top_eco1``)         SIGNOFF OPEN, 29 passed, open: lvs (the
                                    wells ``tool:`` row alone)
``[frozen]``                        14 of 14: base layers, pins, pin order,
                                    ports, outline, clock tree and the layers
                                    V6 to V9, M7 to M9 and Pad unchanged
Cells added / removed / moved /     0 / 0 / 0 / 0
resized
Nets rerouted                       16, each named in ``runs/eco1.rst``
Equivalence before routing          equal to the patched RTL (``make
                                    eqcheck-top-eco1`` on the edited netlist)
Equivalence of the routed netlist   sign-off's equiv (against the patched
                                    synthesis) and rtl (against the patched
                                    RTL) pass; ``make eqcheck-top-eco1``
                                    equal to the patched RTL
Against the base RTL                differs at ``u_regs.response_data[0]``,
                                    ``[1]`` and ``[6]`` alone (``make
                                    eco1-base-differs``)
Patched testbench                   passes on the patched RTL (12 runs) and
                                    on the ECO's routed netlist (sign-off's
                                    gatesim)
Mutants of the patched RTL          30 of 30 drawn, 19 of 20 in control; the
                                    survivor 98 is the base's
==================================  ==========================================

The three endpoints that ECO 1 changes, from the sign-off runs of the base
and of ECO 1 (func):

===============================  =================  =================
Endpoint                         Setup at SS        Hold at FF
                                 (base / ECO 1)     (base / ECO 1)
===============================  =================  =================
``u_regs.response_data[0]``      +243.0 / +242.8    +44.8 / +44.8
``u_regs.response_data[1]``      +141.5 / +85.0     +36.5 / +36.6
``u_regs.response_data[6]``      +189.7 / +128.2    +42.3 / +57.1
===============================  =================  =================

Bit 1 lost 56.5 ps to its two spares and their nets, as the plan budgeted
(about 80 ps), and bit 6 lost 61.5 ps to the net that crosses the ring
column and the AO21. The top's worst paths are elsewhere, so its setup and
hold are unchanged (+54.3 and +9.1 ps).

Verdicts
--------

================  ===========================  =================================================
Configuration     ``make signoff`` (--record)  ``signoff run --release``
================  ===========================  =================================================
``mop_part``      SIGNOFF PASS, 28 passed      SIGNOFF PASS, 29 passed (lock and record included)
``mop_top``       SIGNOFF OPEN, 28 passed,     SIGNOFF FAIL, 29 passed, failed: lvs (the same
(base)            open: lvs                    ``tool:`` row; under the release bars nothing
                                               may be open)
``mop_top_eco1``  SIGNOFF OPEN, 29 passed,     SIGNOFF FAIL, 30 passed, failed: lvs (the same
(released top)    open: lvs                    ``tool:`` row), frozen and record passed
================  ===========================  =================================================

The open item of both tops is the lvs wells ``tool:`` row. ``make
wells-rule`` counts its rule on the release layouts: 312 of each copy's
332 n-wells hold a master that the top also places, 1,248 in all, equal to
the check's count on the base and on ECO 1. The per-well tap count stands
in: 2,630 n-wells with 2 to 9 taps each on both tops' merged GDS.

Targets
-------

==================================  ===============  ===============  ==========================  ==========
Figure                              1.5              1.6              Target                      Result
==================================  ===============  ===============  ==========================  ==========
ECO 1 sign-off                      none             OPEN, lvs        only the wells ``tool:``    met
                                                     wells alone      row open
ECO 1 cells added / removed /       none             0 / 0 / 0        0                           met
moved
Top setup at SS, every mode         +76.0 ps         +54.3 ps (base   not below +34.0             met
                                                     and ECO 1)
Top hold at FF                      +8.9 ps          +9.1 ps (base    not below +5.0              met
                                                     and ECO 1)
Flat func setup at SS, base         +60.0 ps         +37.7 ps,        not below +21.8, 12 of 12   met
                                                     12 of 12
Flat timing, ECO 1                  none             12 of 12, func   12 of 12                    met
                                                     +37.7 ps
``clk`` latency at SS, spine mean   420.0 ps         385.2 ps         at most 500                 met
Port registers from their mean      15.6 / 13.7 /    27.4 / 21.6 /    within 47.15 ps             met
(SS / TT / FF)                      16.7 ps          18.5 ps
Utilization with spares,            51.8% / 50.0%    51.99% / 49.87%  51 to 53% / 49 to 51%       met
partition / spine
Partition setup at SS / hold at FF  +94.4 / +5.5     +79.0 / +6.0     not below +44.6 / met       met
Partition area / power / hold       6,560.93 /       6,592.38 /       at most 6,744 / 30.50 /     met
cells, without spares               29.89 / 359      29.82 / 437      1,100
Top hold cells                      1,422            1,257            at most 1,422 (listed:      met
                                                                      1,401)
Top area / power, without spares    3,026.59 /       2,945.61 /       not above 3,026.59 /        met
                                    187.69           187.53           187.69
Top area / power against 1.3's      missed           area met, power  3,012.59 / 187.11           power
                                                     missed                                       **missed**
Top global route before detailed    713 tracks       1,102 tracks     not above 713               **missed**
routing
IR drop, top / partition            1.55% / 0.72%    1.66% / 0.86%    at most 2.0% / 1.0%         met
==================================  ===============  ===============  ==========================  ==========

The power figures are sign-off's ``power_mw``, which counts the spares'
leakage (under 0.04 uW a level); the top's is 187.53 mW for the base and
for ECO 1. Every other figure stays as at 1.5: 241 retire cycles, 24 of 24
stuck bits flagged by BIST on the RTL and on the routed netlists, all 206
scan chains flushed with at most 266 flops, the mutant bars with the
release's survivors at the sites of the proofs, DRC clean, equivalence and
gate simulation, ``make well-taps`` and ``make clock-latency`` with their
probes, and the partition's SIGNOFF PASS.

Hand-off
--------

``make handoff`` wrote the partition's views and ECO 1's top as the
released top, with the base top's views beside them (``base/mop_top``);
``scripts/check_views.py`` passed 18 and 19 checks. Against the base, the
top's GDS, netlist, parasitics and Liberty differ, as a metal change makes
them, and its LEF and mode SDCs are the same. The LEF is the same with its
pins in another order, since ECO 1's database was read back from its DEF,
which lists the supply pins first (``scripts/lef_compare.py``, with its
probe). The manifest is ``doc/handoff-1.6-manifest.txt``. The sender hold
times in ``doc/integration.rst`` were measured on these views (``make
sender-hold``, with its probe), and the mode SDCs now name no library in
``set_driving_cell``.

Misses and open items
---------------------

- ``mop_top:lvs:wells`` and ``mop_top_eco1:lvs:wells``, the ``tool:`` rows:
  1,248 partition n-wells on each top, which ``make wells-rule`` counts
  exactly from the rule (312 of 332 a copy). The per-well tap count stands
  in and passes. So neither top is signed off by the sign-off command.
- **Top power against release 1.3's: 187.53 mW against 187.11 mW**
  (``top-area-power``). The area now meets 1.3's. The difference was not
  broken down by cause.
- **Top global route: 1,102 tracks over the adjusted capacity before
  detailed routing**, against the target of 713 (``top-grt-overflow``).
  The overflow is on M6 at the east ring column's edge; detailed routing
  finished clean. Moving the spare clusters out of the placement regions
  was the one attempt aimed at it; no other attempt was made in this
  release.
- ``make signoff``'s step ``signoff-eco1-own`` failed on the release build
  in ``make spares-top``, whose leakage count did not allow for spares in
  use. The fix came after the release build started, and the step's
  remaining checks were run on that build afterwards (Release run in
  ``runs/release-1.6.rst``).
- ECO 1's edits name the base's cells (``eco/eco1/edits.tcl``) and check
  each before they change anything; they fit only the base of this release.
  Its cone spans both lanes, so it opens M5 and M6 (``doc/plan.rst``, ECO
  1). Its test patterns were not made; the project has no pattern
  generator, and the scan chains were flushed on its netlist.
- The spare flip-flops are off the tree, so a fix that uses one adds a sink
  to a leaf and lists it under the frozen exceptions (plan, Spare cells).
  No ECO has used one yet.
- The top's ECO rounds ended with func setup at +32.3 ps on their own
  check, below their 34 ps target, and sign-off reads +54.3 ps; the rounds'
  check reads the partitions' scan outputs more pessimistically.
- Mutant survivors as at 1.5: partition 23 and 110 and top 98, at the
  proofs' sites; ECO 1's patched RTL draws the same set.
