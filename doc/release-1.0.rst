Release 1.0 notes
=================

Release 1.0 of the mesh output packer is commit **56ede64**. Its layout, its
sign-off runs and its hand-off views were all made from a clean clone of that
commit, with an empty build folder, by ``make signoff`` (40 min 36 s, 14 of
14 steps passed), ``signoff run --release`` at both levels, and ``make
handoff``. The log excerpts are in ``runs/release-1.0.rst``; every figure
below comes from those runs unless it names another.

Verdicts
--------

===========  ============================  ===================================================
Level        ``make signoff`` (--record)   ``signoff run --release``
===========  ============================  ===================================================
``mop_part`` SIGNOFF PASS, 28 passed       SIGNOFF PASS, 29 passed (record included)
``mop_top``  SIGNOFF OPEN, 28 passed,      SIGNOFF FAIL, 29 passed, failed: lvs (the same
             open: lvs                     row; under the release bars nothing may be open)
===========  ============================  ===================================================

The one open row is ``mop_top:lvs:wells``, a ``tool:`` row: the check's
verdict on the partitions' n-wells follows the tap cell's master, not the
layout (``runs/wells-cut.rst``). The project's own per-well tap count on the
top's merged GDS stands in for it and passes: 2,630 n-wells, 14,656 taps, 2
to 9 taps in each (``make well-taps``); it fails, as it should, on copies of
the GDS with the taps of one n-well removed (``make well-taps-probe``).

Timing
------

Clock ``clk`` at 943 ps (1.06 GHz) at SS with the specification's 5% OCV,
setup uncertainty 30 ps and hold 8 ps. Register-path slack in ps, from each
level's sign-off report (``scripts/report_table.py``):

========  ========  =======  ========  =======  ========  =======
Partition setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
========  ========  =======  ========  =======  ========  =======
func      +30.3     +23.4    +261.4    +20.1    +317.0    +11.0
bist      +30.3     +23.4    +261.4    +20.1    +317.0    +11.0
shift     +9087.3   +23.4    +9318.4   +20.1    +9374.0   +11.0
========  ========  =======  ========  =======  ========  =======

========  ========  =======  ========  =======  ========  =======
Top       setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
========  ========  =======  ========  =======  ========  =======
func      +17.3     +19.7    +198.8    +12.0    +238.6    +6.8
bist      +17.3     +19.7    +198.8    +12.0    +238.6    +6.8
shift     +4965.2   +19.7    +5280.9   +12.0    +5455.2   +6.8
========  ========  =======  ========  =======  ========  =======

The top times the partitions by their Liberty views. Flat timing of both
levels (``make flat-top``, both sign-off netlists and parasitics, every
copy's SPEF by path) meets in all twelve mode and corner pairs, with every
loaded net annotated:

========  ===================  ===================  ===================
Flat      SS setup / hold      TT setup / hold      FF setup / hold
========  ===================  ===================  ===================
func      +16.9 / +19.7        +173.2 / +12.0       +230.3 / +6.8
bist      +16.9 / +19.7        +173.2 / +12.0       +230.3 / +6.8
shift     +4958.9 / +19.7      +5273.6 / +12.0      +5449.7 / +3.5
capture   +4958.9 / +19.7      +5273.6 / +12.0      +5449.7 / +3.5
========  ===================  ===================  ===================

Port budgets (``make port-budgets``): every partition port group meets at SS
and FF; the tightest is u_part2's data outputs at +23.0 ps of setup at SS.
Port register skew at the top: 29.4, 24.9 and 23.0 ps from the mean clock
arrival at SS, TT and FF, within the 47.15 ps window (1,090 port registers).

Layout and power
----------------

* Die areas 25,020 um2 (partition, 139 x 180 um) and 130,498 um2 (top,
  358.02 x 364.5 um), within the locked limits.
* Cells as placed, taps and fill apart: 36,563 a partition (2,210 hold
  cells), 25,864 in the spine (3,836 hold cells), 172,116 in all against the
  estimate of 112,000 (``doc/plan.rst``, Sizes).
* Static IR drop: top VDD 1.50%, VSS 1.51% (limit 2%); partition 0.73%
  (limit 1%).
* DRC: 0 markers beyond those that stock blocks give, at both levels.
* Scan: 48 chains a partition and 206 at the top flushed on the routed
  netlists, the longest 266 flops. Reset: control outputs known and low in
  reset.
* BIST: 24 of 24 stuck bits flagged on the routed netlists of both levels.
* Latency probes in every partition: lane write to staging 6 edges (budget
  8), grant to row out 9 (budget 10). Sustained rate: 241 cycles a full
  workgroup (budget 276).

Hand-off
--------

``make handoff`` writes each level's GDS, LEF, Liberty for SS, TT and FF
(each corner in a session of its own, from constraints without
``set_driving_cell``), SDC of every mode, netlist and SPEF, and checks them
with ``scripts/check_views.py`` (18 and 19 checks passed). Its manifest, with
the size and SHA-256 of every file, is ``doc/handoff-1.0-manifest.txt``.
Integration notes are in ``doc/integration.rst``.

Open items and known limits
---------------------------

* ``mop_top:lvs:wells`` stays open as a fault of the sign-off command
  (above). The design is not changed for it.
* The largest class of the top's hold cells, the partitions' ``dr_data``
  into the ring's write-data register (1,680 cells), is padded rather than
  removed at its cause (``runs/top-clock-eco.rst``).
* The SRAMs have a typical-corner model only, derated by 10% at every
  corner, so every timing figure that crosses them is an estimate.
* Mutant survivors. The mutant bars pass at both levels (partition 29 of 30
  and 17 of 20 in control logic; top 30 of 30 and 19 of 20). These
  survive, and no bench change was made for them, because each changes
  behaviour only where no legal input reaches; this is reasoned from the
  RTL, not proved:

  - 108 (partition) and 98 (top, in u_part2): ``mop_drain.sv:112``,
    ``grant`` stuck at 1 as the load condition of ``last_word_block``. The
    register then reloads every cycle from the fill counts, which hold still
    from the grant to the drain's last row. The assertion ``a_fill_holds``
    in ``mop_drain.sv`` fails any run in which a count moves during a drain,
    so a change to that behaviour fails the bench
    (``scripts/drain_hold_probe.sh`` shows it firing on RTL that clears the
    counts at the grant).
  - 23 (partition): the same condition inverted, for ``last_prim_block``:
    the copies then load one edge before the grant and during the drain,
    when the counts equal those at the grant. The drain part is asserted
    as above; that the counts do not change in the edge before the grant is
    not asserted.
  - 106 (partition): ``mop_drain.sv:148``, the reset of ``empty`` lost. The
    flag can differ only in the first edge of a reset, when a grant issued
    just before the reset reaches the drain, and the read stage that
    ``empty`` feeds is in reset then too.
  - 111 (partition): ``mop_sram.sv:25``, ``bist_we`` stuck at 1 for the
    first staging macro. During BIST every read then also writes; the BIST
    drives the expected value on the write data during a read, so a
    fault-free macro keeps its contents.

  These are the survivors of the draw of this release. Until this release
  the README listed only the top's survivor, although the partition's
  sign-off runs gave the same mutant scores.
* Not judged by the sign-off command at the top: flat timing and the match
  of the partitions' views to their layout; ``make flat-top`` and
  ``scripts/check_views.py`` are the project's own checks for these.
