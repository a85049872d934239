Integration notes
=================

The mesh output packer is delivered as one hard macro, ``mop_top``, of
338.58 x 364.5 um in ASAP7 (since release 1.4; 358.02 x 364.5 um up to 1.3). It holds the spine logic, the ring of eight
256x128 SRAMs and four placed copies of the partition ``mop_part``, each with
four staging SRAMs. A cluster places one ``mop_top``, joins its supply to the
M9 grid, and wires lane writes, APB, scan, clocks and resets on the south
edge and the ring output and credits on the north edge. What the ports and
registers do is specified in the Interface specification. This note collects
what the chip team needs on top of that.

The delivered top is that of release 1.7, laid out from the sources with
ECO 1's change of two register read values (Interface specification, APB
interface and registers). It is not signed off yet (see Known limits).
Every figure below comes from release 1.7 (its ``make signoff`` and ``make
handoff``, ``doc/release-1.7.rst``) unless it names another run.

Pins
----

All signal pins lie on M5 and M7, on two edges, within the spine's 75.816
um (x = 131.382 to 207.198 um), 1 um clear of each partition. The south edge
holds 1,041 pins and the north edge 526, 1,567 in all. The source is the
routed top of release 1.7 (its final DEF, whose pins the LEF abstract of
``make handoff`` repeats). The pin placement follows each layout, so the x
ranges move between releases while the edges and layers stay.

=====  ==========================================  =====  ====================
Edge   Ports                                       Pins   x (um)
=====  ==========================================  =====  ====================
South  ``scan_in[205:0]``, ``scan_out[205:0]``     412    132.4 to 206.1
South  ``apb_*``                                   81     143.2 to 149.8
South  ``presetn``                                 1      147.0
South  ``lw_data[511:0]``                          512    148.6 to 192.4
South  ``scan_clk``, ``pclk``, ``clk``             3      166.0 to 166.1
South  ``test_mode``, ``scan_en``                  2      162.7, 172.2
South  ``lw_mask``, ``lw_ready``, ``lw_valid``,    30     146.6 to 192.7
       ``lw_slot``, ``lw_eow``, ``lw_prim``,
       ``lw_word``, ``rst_n``
North  ``ro_data[511:0]``                          512    144.8 to 192.6
North  ``ro_count``, ``ro_word``, ``ro_prim``,     12     138.1 to 141.8
       ``ro_last``, ``ro_credit``
North  ``ro_valid``, ``ro_credit_ready``           2      142.0, 142.5
=====  ==========================================  =====  ====================

The LEF gives every pin's exact shape. It blocks every metal layer, M1 to
M9, over the whole macro, so the chip routes no signal across it.

Clocks
------

========================  ========  ===============  ===============  ===============
Clock                     Period    Insertion        Insertion        Insertion
                                    at SS (ps)       at TT (ps)       at FF (ps)
========================  ========  ===============  ===============  ===============
``clk``                   943 ps    284 to 445       225 to 358       192 to 312
``pclk``                  10 ns     389 to 421       290 to 313       235 to 254
``scan_clk``              10 ns     292 to 470       228 to 373       194 to 323
========================  ========  ===============  ===============  ===============

Either clock may run slower than rated, at any ratio to the other, and
``clk`` may stop outside both resets. A slow ``clk`` lengthens ``presetn``,
whose minimum counts ``clk`` cycles too (Resets). The
8-cycle bound on an APB access (Interface specification, APB interface and
registers) holds at the rated clocks.

The mean arrival at the port registers, which the port budgets count from,
is 394.6, 310.3 and 266.1 ps for ``clk``, 414.3, 308.1 and 249.6 ps for
``pclk``, and 409.4, 318.6 and 271.2 ps for ``scan_clk`` (SS, TT, FF, from
the top's sign-off run). Over all registers of both levels, the spine's
mean is 396.5, 311.6 and 267.2 ps for ``clk``, with 57.0, 53.4 and 52.3 ps
between the earliest and latest register (``make clock-latency``). The
shortest insertion belongs to the ring macros, whose clocks arrive about
50 ps before their registers'. ``pclk``'s tree is delayed so that in test
mode ``scan_clk`` reaches the APB registers with the core's, which puts
``pclk``'s port registers about 20 ps after ``clk``'s at SS. The views are
those of ``make handoff`` of release 1.7.

``clk`` and ``pclk`` are asynchronous to each other, and the APB bridge
crosses between them inside the macro. ``scan_clk`` is used only with
``test_mode`` high, when it drives both clock roots. The insertion delay is
the Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at an
ideal input transition, read from ``mop_top_<corner>.lib`` of the final
views. The Liberty arcs already count it, so the chip's tree treats the
macro as one sink at its clock pin with this latency behind it. The port
budgets below are measured from the mean clock arrival at the port
registers.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized
inside the macro (two stages each).

=============  ==========================================  ==================
Reset          Minimum length                              Clock that runs
=============  ==========================================  ==================
``rst_n``      8 ``clk`` cycles                            ``clk`` must run
``presetn``    4 ``pclk`` cycles and 12 ``clk`` cycles     ``clk`` must run
=============  ==========================================  ==================

Whenever both resets are asserted together, at power-up or later, ``rst_n``
must rise no earlier than ``presetn`` (Interface specification, Reset).
``presetn`` acts only after its two-stage synchronizer, so a core released
first can still carry out an access that ``presetn`` abandoned, such as a
BIST start or an ``ERROR`` clear. After ``rst_n`` rises, ``lw_ready`` first
reads high at edge 6 or 7 of ``clk``, and a beat presented then is accepted.
An APB access may start at the ``pclk`` edge after ``presetn`` rises.

``lw_ready``, ``ro_valid`` and ``ro_credit_ready`` are also forced low
straight from the ``rst_n`` pin, and ``apb_pready`` from the ``presetn`` pin.
These gate paths are timed within one period of their clock, and the reset
pins have no hold check.

Credit start-up
---------------

The packer holds no credits after reset, and a row leaves only against a
credit. ``ro_credit_ready`` is low from the assertion of ``rst_n`` until the
credit counter counts. Setup must wait until it samples ``ro_credit_ready``
high and then return its whole buffer depth, one credit a cycle on
``ro_credit``. A credit sent while ``ro_credit_ready`` is low is lost. After
that, setup returns one credit for each row that it frees, and it must free
rows without waiting for the rest of a workgroup, or the link deadlocks when
its buffer is smaller than a workgroup (241 rows at most). The count
saturates at 1023.

Port budgets and constraints
----------------------------

Each budget is the delay outside the macro, each way, from the mean clock
arrival at the port registers. The minimum delay outside is 0 for every
port. The constraints take every input as driven by ``BUFx4_ASAP7_75t_R``
and every output as loaded with 5 fF.

=============================================  ============  ================
Ports                                          Modes         Outside, max
=============================================  ============  ================
``lw_*``                                       func, bist    380 ps of ``clk``
``ro_*`` (ring output and ``ro_credit``)       func, bist    470 ps of ``clk``
``apb_*``                                      func, bist    4 ns of ``pclk``
``scan_in``, ``scan_out`` 0 to 204             func, bist    283 ps of ``clk``
``scan_in[205]``, ``scan_out[205]``            func, bist    4 ns of ``pclk``
``scan_*``, ``lw_*``, ``ro_*``, ``apb_*``      shift         4 ns of
                                                             ``scan_clk``,
                                                             ``scan_en``
                                                             included
=============================================  ============  ================

The constraints of each mode stand in ``constraints/mop_top`` (``func.sdc``,
``bist.sdc`` and ``shift.sdc``, which source the shared files beside them).
The hand-off views carry each mode as one file, ``mop_top_<mode>.sdc``,
written by the timer after it read the mode's constraints on the routed
layout. It sources nothing and names a reference register for the port
budgets in place of the mean clock arrival. At this commit ``func`` and
``bist`` are the same constraints, because the BIST selects are left free in
both. Scan capture (``capture.sdc``) is timed in the flat runs but is not one
of the hand-off modes.

With a 0 ps minimum delay outside, every input port register needs hold
cells inside the macro. The budget counts from the reference register's
early clock arrival, and the port register captures on its own late one.
The two are 5% apart each way over the whole tree with no common-path
credit, and the 8 ps hold uncertainty comes on top. Of the top's 1,272 hold
cells, 1,224 sit on chains that start at an input port or at its input
buffer, 1,130 of them on the lane-write inputs (``make hold-classes-top``).

A sender that held each input for the time below after the clock's mean
arrival, as the budgets count it, would spare those cells. ``make
sender-hold`` measures it on the hand-off views: it takes those chains out
of the top's netlist, joins each chain's input net to the pins that it fed,
and times hold in each mode at SS, TT and FF, one corner a session. The
table gives each group's worst port at its worst corner. This is a note on
where the cells come from, not a budget: the macro meets hold with 0 ps.

=============  ==========  ==================  ======  ===========
Ports          Mode        Worst port          Corner  Hold needed
=============  ==========  ==================  ======  ===========
``lw_*``       func, bist  ``lw_data[442]``    SS      43.2 ps
``lw_*``       shift       ``lw_data[442]``    SS      61.0 ps
``scan_in``    func, bist  ``scan_in[194]``    SS      59.0 ps
``scan_in``    shift       ``scan_in[205]``    SS      86.7 ps
``apb_*``      func, bist  ``apb_pwdata[4]``   FF      12.8 ps
``apb_*``      shift       ``apb_pwdata[4]``   SS      39.9 ps
``ro_credit``  all                                     0 ps
=============  ==========  ==================  ======  ===========

SS binds for the lane and scan inputs because the derate parts the two
clock arrivals by a tenth of the insertion delay, while such a port's data
path is only its input buffer. In shift every port counts from a register
on the ``clk`` tree, and ``scan_in[205]`` is captured on the ``pclk`` tree,
which ``scan_clk`` reaches later. The joined nets are timed without wire,
so the figures are high by the wire's delay. The lane-write inputs keep 10
of the hold cells on their paths and the APB inputs 24. These cells stand
on chains that start at logic inside the macro rather than at a port (for
APB, the request registers' enable logic).

Supply
------

The macro has one supply, VDD and VSS. Its pins are the M9 straps, 1.6 um
wide and running north-south at a 20 um pitch for each net (VSS from
x = 3.2 um, VDD from x = 12.8 um), 17 of each over the full height. The chip
grid should drop onto every one of them. M8 and M7 shapes also appear in the
LEF abstract, and they belong to the macro's grid.

The static IR-drop limit of 3% per rail is shared: 2.0% for the top and 1.0%
inside each partition. Both figures take every SRAM at 2.5 mW and full
activity, and the top's analysis takes ideal supplies at its 17 M9 straps of
each net, so any drop in the chip grid comes on top.

=============  ==========  =========  ======================================
Level          Limit       Drop       Run
=============  ==========  =========  ======================================
``mop_part``   1.0%        0.86%      sign-off of release 1.7
                                      (VDD 0.37%, VSS 0.86%)
``mop_top``    2.0%        1.80%      sign-off of release 1.7
                                      (VDD 1.55%, VSS 1.80%)
=============  ==========  =========  ======================================

Test
----

Scan is full scan with muxed scan flops, one clock domain a chain. There are
206 chains. Chain lengths come from the scan chain tables of the final
layouts (``build/part/final/scan_chains.tsv`` and
``build/top/final/scan_chains.tsv``). ASAP7's scan flop has only an inverted
output, so a chain with an odd number of inversions delivers the complement
of what was shifted in.

===================  ===========================  ==========  ==========
Chains               Where                        Flops       Inverted
===================  ===========================  ==========  ==========
``48s`` to           partition ``u_part<s>``,     245         yes
``48s + 46``         ``clk``
``48s + 47``         partition ``u_part<s>``,     244         no
                     ``clk``
192 to 201           spine, ``clk``               266         no
202 to 204           spine, ``clk``               265         yes
205                  spine, ``pclk`` (APB side)   65          yes
===================  ===========================  ==========  ==========

For test, ``test_mode`` is held high for the whole session, and ``clk`` and
``pclk`` are held low, so ``scan_clk`` clocks every flop through the clock
muxes at both roots. ``scan_en`` high shifts, and every SRAM is disabled
while it is high. We drive ``scan_in`` and ``scan_en`` and sample
``scan_out`` at the falling edge of ``scan_clk``, as the scan testbench does.
A load takes 266 shift cycles, 2.66 us at 100 MHz. For capture, ``scan_en``
falls, one rising edge of ``scan_clk`` captures the functional inputs of
every flop on both trees, and ``scan_en`` rises again. The clock gates are
forced open by ``scan_en`` during shift. Outside test, ``test_mode``,
``scan_en`` and ``scan_clk`` must be held low.

``scan_en`` is timed as a ``scan_clk`` input with the test ports' 4 ns
(Interface specification, Scan and test), so a tester may change it at any
time from the rising edge of ``scan_clk`` up to 4 ns after it, counted from
the clock's mean arrival at the registers. The release 1.7 run has 3.76 ns
of setup to spare on it at SS and 39.3 ps of hold at FF (``make flat-top``),
so it is taken up to 7.7 ns after that edge, and the drive at the falling
edge leaves the tester 2.7 ns.

Memory BIST
-----------

Five March C- engines (one in each partition and one for the ring) run at the
core clock and are controlled over APB. The registers are at these
addresses, and the Interface specification (APB interface and registers)
gives the rest of the map.

===========  ===============  ====  ==============================================
Address      Name             Type  Fields
===========  ===============  ====  ==============================================
``0x010``    ``BIST_CTRL``    WO    [0] write 1 to request a start
``0x014``    ``BIST_STATUS``  RO    [0] busy, [1] done, [2] refused, [3] pass
``0x018``    ``BIST_FAIL``    RO    [4s+m] staging macro ``m`` of ``u_part<s>``,
                                    [16+4h+k] ring macro of half ``h``, slice
                                    ``k``
``0x020``    ``BIST_SIG0``    RO    Signature of ``u_part0``
``0x024``    ``BIST_SIG1``    RO    Signature of ``u_part1``
``0x028``    ``BIST_SIG2``    RO    Signature of ``u_part2``
``0x02C``    ``BIST_SIG3``    RO    Signature of ``u_part3``
``0x030``    ``BIST_SIG4``    RO    Signature of the ring engine
===========  ===============  ====  ==============================================

In the delivered revision (ECO 1), ``STATUS[6]`` reads the same busy bit as
``BIST_STATUS[0]``, so a driver that polls ``STATUS`` alone sees a run, and
``ID`` reads 0x4D4F5002.

A start goes as follows:

1. Write 1 to ``BIST_CTRL``. All ``lw_ready`` bits fall.
2. The packer waits 16 edges for its pipelines to empty.
3. If a slot still holds a workgroup, a grant is in progress or the ring is
   not empty, the start is refused. ``BIST_STATUS`` reads ``0x4``
   (refused) and ``lw_ready`` returns. No row is lost or changed. A request
   during the wait or the run sets only ``refused``. During a run
   ``BIST_STATUS`` then reads ``0x5`` (busy and refused), and ``0xE`` once a
   clean run ends.
4. Otherwise all five engines start and ``busy`` rises. ``lw_ready`` stays
   low until the last engine finishes. Then ``busy`` falls, ``done`` rises,
   and ``pass`` is set if no macro failed.

So the producer should be stopped and the ring drained before a start. In
the BIST testbench a clean run finished within about 5.3 us at 943 ps (it
polls ``BIST_STATUS`` once a microsecond) and ended with ``BIST_STATUS`` at
``0xA`` (done and pass) and ``BIST_FAIL`` at 0. The signatures of a clean run
depend only on the number of reads:

================================  ==============
Register                          Clean run
================================  ==============
``BIST_SIG0`` to ``BIST_SIG3``    ``0x9983F49E``
``BIST_SIG4``                     ``0x11762F11``
================================  ==============

These values come from ``make test-bist`` (the clean run) of release 1.7,
which finished after about 5,250 ns, and they follow from the signature rule with 1,280 reads for a partition and
2,560 for the ring. After a run the SRAM contents are undefined and the ring
is empty.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``
(``HANDOFF_DIR``), one folder a level, with a ``MANIFEST`` that names the
commit, whether the working tree differed from it, and the size and SHA-256
of every file.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``<level>.gds``                 Final layout. The top's GDS holds the
                                partitions' own.
``<level>.lef``                 Abstract: pins, blockages and supply straps
``<level>_SS.lib``, ``_TT``,    Timing model of one corner, with the level's
``_FF``                         own clock insertion delay
``<level>.v``                   Gate-level netlist of the final layout
``<level>_SS.spef``, ``_TT``,   Extracted parasitics for each corner
``_FF``
``<level>_func.sdc``,           Constraints of each mode, one file each
``_bist``, ``_shift``
==============================  ==============================================

The netlist and the parasitics are taken from each level's sign-off run,
which extracts them from the final layout. The target first checks that the
sign-off run, the final files and the routed database hold the same layout.
The kit's extraction rules have one corner, so the three SPEF files of a
level are the same. Each Liberty view is written in a session with that
corner alone, from the flow's last constraints without ``set_driving_cell``,
since the model would otherwise count the port driver into every arc. The
top's view is built on the partition views of the same corner.

``scripts/check_views.py`` then holds each level's views against its
netlist. The LEF and every Liberty view must have exactly the netlist's
ports with the same directions, and every SPEF must hold each net of the
netlist that has a driver and a load, and no other net. The GDS must start
with a stream header, and each SDC must define a clock and source nothing. A
missing file, or a line that the script can't read, fails it.

To rebuild the views, the final layouts and both sign-off runs must be
current (``make signoff`` builds both), and then:

.. code-block:: sh

   make handoff
   make handoff HANDOFF_DIR=/path/to/release

The whole target takes about two minutes on one core.

Known limits
------------

- The staging and ring SRAMs have a typical-corner model only, derated by
  10% at every corner. Every timing figure of the views rests on it and is
  an estimate.
- ``write_timing_model`` leaves out path exceptions that have ``-through`` or
  ``-to``, so the top's Liberty views time the raw reset gate paths to
  ``lw_ready``, ``ro_valid``, ``ro_credit_ready`` and ``apb_pready`` tighter
  than the constraints do.
- The Liberty views are written from the layout constraints, with the test
  and BIST selects free, so one view covers every mode.
- Mutants of the drain's held copies of its last block numbers survive the
  testbench (partition 23 and 110, top 98, in the sign-off of release 1.7).
  The counts that they copy never change during a drain, so no legal input
  shows them. ``make proofs`` proves it under the partition's input
  contract and the top's own rules. The assertion ``a_fill_holds`` in
  ``mop_drain`` fails any simulation in which a count moves during a drain.
  The partition's release run, which counts the design's own bench alone,
  also lists 107 (the drain's ``empty`` flag without its reset).
- The top's sign-off leaves one row of ``signoff/pending`` open, a fault of
  the sign-off command:

  ======================  ====================================================
  Row                     What is open
  ======================  ====================================================
  ``mop_top:lvs:wells``   ``tool:`` 1,248 partition n-wells reported without
                          a tap. The verdict follows the tap cell's master:
                          with the top's own (L) in place of the
                          partition's (R), the same shapes but for the
                          threshold marker, the same n-wells pass
                          (``runs/wells-cut.rst``). Every n-well of the
                          merged GDS holds 2 to 9 taps in the project's own
                          count (``make well-taps``).
  ======================  ====================================================
