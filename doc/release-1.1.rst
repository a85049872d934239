Release 1.1 notes
=================

Release 1.1 of the mesh output packer is commit **2cb77b7**. It changes the
top's layout only: the RTL, the testbench, the partition and every limit,
budget and constraint of the sign-off modes are those of release 1.0
(commit 56ede64, which still rebuilds with ``make signoff``). Its layout,
sign-off runs and hand-off views were made from a clean clone of 2cb77b7
with an empty build folder, by ``make signoff``, ``signoff run --release``
at both levels and ``make handoff``. The log excerpts are in
``runs/release-1.1.rst``; every figure below comes from those runs unless it
names another.

Verdicts
--------

===========  ============================  ===================================================
Level        ``make signoff`` (--record)   ``signoff run --release``
===========  ============================  ===================================================
``mop_part`` SIGNOFF PASS, 28 passed       SIGNOFF PASS, 29 passed (record included)
``mop_top``  SIGNOFF OPEN, 28 passed,      SIGNOFF FAIL, 29 passed, failed: lvs (the same
             open: lvs                     row; under the release bars nothing may be open)
===========  ============================  ===================================================

``make handoff`` wrote and checked the views of both levels (18 and 19 checks
passed); its manifest is ``doc/handoff-1.1-manifest.txt``.

What changed and why
--------------------

Release 1.0 met every target but carried 3,836 hold cells in a spine of
25,864, 1,680 of them on the partition boundary. The partitions' drain data
into the ring's write-data registers was the largest group, on the path whose
partition port group had the least setup of the design (+23.0 ps at SS).
``runs/top-partition-clock.rst`` traces it to clock arrivals and to the
layout's repair, not to short paths:

- The tree builder balanced the partitions against the spine on placement
  estimates, which put the spine's own leaves 60 to 80 ps early at the fast
  corner. Routed, every partition's registers sat 16 to 39 ps (FF) and 45 to
  68 ps (SS) ahead of the spine's mean, and the write-data registers 27 and
  35 ps behind it. The global-route stage now routes first and, on those
  estimates, gives each partition's clock pin a short delay chain and moves
  the write gate up the tree. Routed, the partitions now sit within 9 ps
  (FF) and 15 ps (SS) of the spine's mean, and the write data 13 and 16 ps
  behind it.
- The layout's constraints held a path that could never be met (the raw
  ``rst_n`` to the handshake outputs, against the test clock's output
  budget), which made the repair resize cells across the whole spine. The
  layout now leaves that path to shift and capture, which time it.
- With the clock relation mended, the write data met hold at global route
  without padding (+13.9 ps at FF), but the repair still kept hold in hand
  at every end that met narrowly. The global-route and routed ECO repairs
  now pad only the ends that miss.

Before and after
----------------

Hold cells in the spine by class (``make clocks-top``):

======================  =======  =======
Class                   1.0      1.1
======================  =======  =======
port inputs             1,189    1,195
scan chain steps        277      38
capture between trees   9        6
SRAM inputs             0        0
partition boundary      1,680    63
other                   681      99
total                   3,836    1,401
======================  =======  =======

Top (``mop_top``), from each release's sign-off run:

==================================  ===============  ===============
Figure                              1.0              1.1
==================================  ===============  ===============
Cells as placed, taps and fill      25,864           23,603
apart
``cell_area_um2``                   3,307.11         3,092.81
``power_mw`` (leakage)              195.60 (1.12)    193.55 (1.07)
SLVT share of the spine             20.5%            14.2%
Spine utilization                   48.3%            47.6%
Port registers off the mean,        29.4 / 24.9 /    22.0 / 22.9 /
SS / TT / FF (window 47.15 ps)      23.0             22.3
Clock skew                          91.4 ps          67.5 ps
IR drop, VDD / VSS                  1.50% / 1.51%    1.50% / 1.50%
==================================  ===============  ===============

Register-path slack at the top in ps, setup / hold (``scripts/report_table.py``):

=====  ===================  ===================  ===================  ===================  ===================  ===================
Mode   1.0 SS               1.1 SS               1.0 TT               1.1 TT               1.0 FF               1.1 FF
=====  ===================  ===================  ===================  ===================  ===================  ===================
func   +17.3 / +19.7        +110.7 / +19.1       +198.8 / +12.0       +212.5 / +11.7       +238.6 / +6.8        +256.9 / +6.1
bist   +17.3 / +19.7        +110.7 / +19.1       +198.8 / +12.0       +212.5 / +11.7       +238.6 / +6.8        +256.9 / +6.1
shift  +4965.2 / +19.7      +5005.8 / +19.1      +5280.9 / +12.0      +5309.8 / +11.7      +5455.2 / +6.8       +5478.0 / +6.1
=====  ===================  ===================  ===================  ===================  ===================  ===================

Flat timing of both levels (``make flat-top``), setup / hold in ps; all
twelve mode and corner pairs meet, with every loaded net annotated:

========  ===================  ===================  ===================
1.1       SS                   TT                   FF
========  ===================  ===================  ===================
func      +29.9 / +19.1        +207.8 / +11.7       +239.9 / +6.1
bist      +29.9 / +19.1        +207.8 / +11.7       +239.9 / +6.1
shift     +5002.4 / +19.1      +5305.4 / +11.7      +5476.3 / +6.1
capture   +5002.4 / +19.1      +5305.4 / +11.7      +5476.3 / +6.1
========  ===================  ===================  ===================

At 1.0 flat func was +16.9 / +6.8 ps (SS setup / FF hold) and shift hold at
FF +3.5 ps.

The partitions' drain data groups (``make port-budgets``, setup at SS and
hold at FF, ps):

==========  ============  ============  ============  ============
Copy        1.0 setup     1.1 setup     1.0 hold      1.1 hold
==========  ============  ============  ============  ============
``u_part0`` +99.0         +122.3        +83.5         +56.8
``u_part1`` +24.5         +130.8        +75.5         +45.7
``u_part2`` +23.0         +130.3        +61.7         +28.6
``u_part3`` +63.1         +185.5        +71.5         +69.9
==========  ============  ============  ============  ============

Every partition port group meets at SS and FF. The tightest at SS is now
``u_part1``'s scan outputs at +81.2 ps of setup (1.0: ``u_part2``'s data
outputs at +23.0 ps).

Targets of this release
-----------------------

=================================================  ==================  ==================
Target against 1.0                                 Required            1.1
=================================================  ==================  ==================
Partition boundary hold cells at the top           at most 170         63
Spine hold cells in all                            at most 2,300       1,401
Tightest partition port group, setup at SS         at least +23.0 ps   +81.2 ps
Top ``cell_area_um2``                              below 3,307.11      3,092.81
Top ``power_mw``                                   below 195.6         193.55
=================================================  ==================  ==================

The drain data class is gone: no hold cell of the routed top stands between
a partition's ``dr_data`` pin and the ring's write-data registers.

Unchanged
---------

The partition is the 1.0 partition: SIGNOFF PASS with setup +30.3 ps and
hold +11.0 ps, 36,563 cells (2,210 hold cells), 51.3% utilization, 2.3%
SLVT, IR drop 0.73%. Die areas are 25,020 um2 and 130,498 um2. Scan (48
chains a partition, 206 at the top, the longest 266 flops), BIST (24 of 24
stuck bits on both routed netlists), the latency probes (6 and 9 edges) and
the sustained rate (241 cycles) are as at 1.0.

Open items and known limits
---------------------------

* ``mop_top:lvs:wells`` stays a ``tool:`` row, read again on this layout
  with sign-off command 1.6d: 1,168 partition n-wells, as at 1.0. A block of
  nine logic cells now shows the rule (``runs/wells-cut.rst``). The
  project's per-well tap count stands in and passes (``make well-taps``).
* The port inputs keep 1,195 hold cells. They come from the specification's
  0 ps minimum input delay against a capture 5% later over the whole tree;
  ``doc/integration.rst`` gives the sender hold time that would remove them.
* The partition boundary keeps 63 hold cells, most on the partitions' scan
  inputs, which are top ports with the same 0 ps minimum delay.
* The repairs at global route and in the routed ECO pad only the ends that
  miss. Routed, round 0 of the ECO missed hold on about 25 scan inputs of
  ``u_part0`` by up to 18.2 ps, which round 1 mended with 32 cells. A layout
  change that moves more ends near zero can take more ECO rounds.
* Mutant survivors are those of 1.0 (partition 23, 106, 108, 111; top 98),
  with the reasoning of ``doc/release-1.0.rst``; none is proved.
* The SRAMs have a typical-corner model only, derated by 10%, so every timing
  figure that crosses them is an estimate.
