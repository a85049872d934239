Interface specification
=======================

The mesh output packer (``mop_top``) takes the outputs of mesh-shader
workgroups from one lane-write bus, packs out the inactive lanes, stages each
workgroup in one of four partitions (``mop_part``, instances ``u_part0`` to
``u_part3``), and retires the workgroups in API order into a 512-row ring that
streams to primitive setup. This document gives what is seen at the ports and
registers of both levels, fully enough to verify the design from. The plan
(``plan.rst``) derives the sizes and budgets.

All core-domain behaviour is given in edges of ``clk``. Edge 0 of a beat is the
rising edge of ``clk`` at which the beat is accepted at the south edge. An
accepted beat is one with ``lw_valid`` high and ``lw_ready[lw_slot]`` high at
that edge. An output changes at the edge that sets its register and is first
sampled at the next edge.

Data formats
------------

Lane-write beat
~~~~~~~~~~~~~~~

A beat carries 16 lanes of 32 bits. Lane ``i`` is ``lw_data[32*i+31:32*i]``
and is valid when ``lw_mask[i]`` is 1.

===================  =========================================================
Field                Meaning
===================  =========================================================
``lw_slot[1:0]``     Partition (slot) that the workgroup belongs to
``lw_prim``          1 for a primitive beat, 0 for a vertex beat
``lw_word[3:0]``     Attribute word 0 to 14 of a vertex beat (ignored when
                     ``lw_prim`` is 1)
``lw_eow``           Last beat of the workgroup
``lw_mask[15:0]``    Valid lanes
===================  =========================================================

A vertex beat carries attribute word ``lw_word`` of up to 16 vertices, one
vertex a lane. Vertices are numbered in the order in which their valid lanes
arrive, per attribute word: the first valid lane of the first word-``w`` beat
is vertex 0 of word ``w``, and so on. Every attribute word of a workgroup must
be written with the same sequence of lane counts as word 0, so that vertex
``n`` of every word is the same vertex. The packer checks the totals (see
Errors below).

A primitive beat carries up to 16 primitives. Each valid lane holds three
8-bit local vertex indices in bits 23:0 (``i0`` in 7:0, ``i1`` in 15:8, ``i2``
in 23:16). Bits 31:24 are ignored. Primitives are numbered in arrival order.

A workgroup holds at most 240 vertices of 15 words and 256 primitives. It ends
with a beat that has ``lw_eow`` set, which may have an empty mask. A workgroup
whose only beat is such an empty beat is an empty workgroup.

Staging and ring row
~~~~~~~~~~~~~~~~~~~~

A row is 512 bits, 16 lanes of 32 bits. Let ``nv`` be the workgroup's vertex
count (the valid lanes of its word-0 beats, at most 240) and ``np`` its
primitive count (at most 256). The workgroup occupies

``R = 15 * ceil(nv / 16) + ceil(np / 16)``

rows. Vertex rows come first: row ``15*b + w`` holds word ``w`` of vertices
``16*b`` to ``16*b + 15``, for each block ``b`` below ``ceil(nv/16)``. The
primitive rows follow, 16 primitives a row. A full workgroup is 241 rows.

Each row leaves on ``ro_data`` with this sideband:

===============  =============================================================
Port             Value
===============  =============================================================
``ro_prim``      0 for a vertex row, 1 for a primitive row
``ro_word``      ``w`` for a vertex row, 0 for a primitive row
``ro_count``     Valid lanes of the row: ``min(16, nv - 16*b)`` for a vertex
                 row of block ``b``, ``min(16, np - 16*j)`` for primitive row
                 ``j``
``ro_last``      1 on the workgroup's last row
===============  =============================================================

Lanes at or beyond ``ro_count`` are zero. A vertex lane below ``ro_count``
carries the word as written, except that a lane beyond the number of lanes
that the workgroup wrote for that word is zero.

A primitive lane below ``ro_count`` carries the rebased primitive

``{err, 1'b0, v2[9:0], v1[9:0], v0[9:0]}``, with ``vk = (vbase + ik) mod 1024``

where ``vbase`` is the sum of ``nv`` over every earlier retired workgroup since
reset, modulo 1024, and ``err`` is 1 when any of ``i0``, ``i1``, ``i2`` is at
or above ``nv``.

Workgroups leave in API order, which is slot order 0, 1, 2, 3, 0, and so on,
starting at slot 0 after every core reset. The producer must dispatch
workgroups to slots in that rotation. An empty workgroup takes its turn and
produces no row, and leaves ``vbase`` unchanged.

Errors
~~~~~~

Nothing that a producer sends stops the packer. Each case below is dropped or
mended as stated and sets a sticky bit in ``ERROR``.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Vertex lanes past the 240th of a word  Dropped. ``nv`` stays at 240.
Primitive lanes past the 256th         Dropped. ``np`` stays at 256.
Vertex beat with ``lw_word`` 15        Lanes dropped. The beat's ``lw_eow``
                                       still ends the workgroup.
A word ``w`` written with a lane       Rows are drained as ``nv`` gives. Lanes
total other than ``nv``                beyond the word's own total are zero.
                                       Totals are counted after the 240-lane
                                       cut.
A credit that would take the count     Ignored. The count stays at 1023.
past 1023
=====================================  ========================================

The end-of-workgroup tag of a beat whose lanes are dropped always acts, so
the rows reserved for a workgroup always equal the rows drained.

Top level ``mop_top``
---------------------

Ports
~~~~~

=======================  ====  ============  ==================================
Port                     Dir   Clock         Description
=======================  ====  ============  ==================================
``clk``                  in                  Core clock, 943 ps
``pclk``                 in                  APB clock, 10 ns, asynchronous to
                                             ``clk``
``scan_clk``             in                  Scan shift clock, 10 ns
``rst_n``                in    async         Core reset, active low
``presetn``              in    async         APB reset, active low
``lw_valid``             in    ``clk``       Beat valid
``lw_slot[1:0]``         in    ``clk``       Beat slot
``lw_prim``              in    ``clk``       Primitive beat
``lw_word[3:0]``         in    ``clk``       Attribute word
``lw_eow``               in    ``clk``       End of workgroup
``lw_mask[15:0]``        in    ``clk``       Lane mask
``lw_data[511:0]``       in    ``clk``       Lane data
``lw_ready[3:0]``        out   ``clk``       Slot ``s`` accepts a beat
``ro_valid``             out   ``clk``       Row valid
``ro_data[511:0]``       out   ``clk``       Row data
``ro_prim``              out   ``clk``       Primitive row
``ro_word[3:0]``         out   ``clk``       Attribute word of a vertex row
``ro_count[4:0]``        out   ``clk``       Valid lanes of the row
``ro_last``              out   ``clk``       Last row of the workgroup
``ro_credit``            in    ``clk``       One credit, for one cycle
``ro_credit_ready``      out   ``clk``       The packer counts credits
``apb_paddr[11:0]``      in    ``pclk``      APB address
``apb_psel``             in    ``pclk``      APB select
``apb_penable``          in    ``pclk``      APB enable
``apb_pwrite``           in    ``pclk``      APB write
``apb_pwdata[31:0]``     in    ``pclk``      APB write data
``apb_prdata[31:0]``     out   ``pclk``      APB read data
``apb_pready``           out   ``pclk``      APB ready
``apb_pslverr``          out   ``pclk``      APB error
``test_mode``            in    static        Test mode: ``scan_clk`` drives
                                             both clock roots
``scan_en``              in    ``scan_clk``  Scan shift enable
``scan_in[205:0]``       in    ``scan_clk``  Scan chain inputs
``scan_out[205:0]``      out   ``scan_clk``  Scan chain outputs
=======================  ====  ============  ==================================

Every ``clk`` port is registered directly at the boundary, except that
``lw_ready``, ``ro_valid`` and ``ro_credit_ready`` are also forced low by the
raw ``rst_n`` pin, and ``apb_pready`` by the raw ``presetn`` pin. ``ro_data``
and the row sideband are undefined while ``ro_valid`` is low.

Lane-write interface
~~~~~~~~~~~~~~~~~~~~

A beat moves when ``lw_valid`` and ``lw_ready[lw_slot]`` are both high at a
rising edge of ``clk``. ``lw_ready`` bits of other slots do not matter. The
producer may hold or drop a beat that was not accepted.

``lw_ready[s]`` falls at the edge that accepts slot ``s``'s end-of-workgroup
beat, so that no further beat of slot ``s`` is accepted. It rises again once
the workgroup has been drained out of the partition. On an idle packer this is
no later than ``eow + 16 + D`` edges, where ``D`` is the workgroup's drain
length in cycles (``R`` at a rebase width of 16, and 0 for an empty
workgroup).

All ``lw_ready`` bits are low during core reset, from the assertion of
``rst_n``, during a BIST start sequence and while any BIST engine runs.

Ring output and credits
~~~~~~~~~~~~~~~~~~~~~~~

A row leaves with ``ro_valid`` high for one cycle; it is never held or
repeated. A row leaves only against a credit. The packer holds no credits
after reset. Setup returns one credit (``ro_credit`` high for one cycle) for
each row of its input buffer that it frees, and its whole buffer depth once
after each reset.

Setup must free rows without waiting for rows that it has not yet received.
A setup that holds a workgroup's rows until its last row arrives deadlocks
the link whenever its buffer is smaller than the workgroup, because the
packer then has no credit for the rest of the workgroup.

``ro_credit_ready`` is low from the assertion of ``rst_n`` until the first
edge at which the credit counter counts, and high after that. Setup must not
send a credit, its initial ones included, before it samples
``ro_credit_ready`` high. A credit sent while ``ro_credit_ready`` is low is
ignored.

The credit count starts at 0. At each edge it gains 1 for a credit sampled on
``ro_credit`` (registered at the north edge, so counted one edge after it is
sampled) and loses 1 for each row that leaves, at the edge that raises its
``ro_valid``. A credit arriving in the same cycle as a row leaves is counted,
and the count is unchanged. The count saturates at 1023, and a credit beyond
it sets ``ERROR.credit_overflow``.

Latency and rate
~~~~~~~~~~~~~~~~

=============================================  ================================
Measure                                        Value
=============================================  ================================
Accepted end-of-workgroup beat to the first    17 or 18 edges (18 when the
``ro_valid`` of its workgroup, on an idle      grant waits one cycle for the
packer that holds credits                      ring's write phase)
Lane write at the south edge to the staging    at most 8 edges (6 as built)
write, in every partition
Allocator grant to the row leaving the north   at most 10 edges (9 as built)
edge with an empty ring
Sustained rate of full workgroups supplied     at most 276 cycles between the
back to back, with credits                     first rows of successive
                                               workgroups
=============================================  ================================

Workgroups of one slot never overlap on the drain. A workgroup whose
end-of-workgroup beat comes before the previous workgroup (in API order) has
retired waits for its turn.

The allocator reserves a workgroup's rows in the ring at its grant. It waits
while the ring has fewer free rows than the workgroup needs, or while the
descriptor queue of retired workgroups (16 entries) is full. A row's ring
space is free once it has left. An empty workgroup needs no ring rows and no
descriptor, and its grant only releases its slot.

Collisions
~~~~~~~~~~

===============================================  ==============================
Requests that meet                               Outcome
===============================================  ==============================
A credit arrives in the cycle in which a row     Both count: the count is
leaves                                           unchanged.
A grant and an accepted end-of-workgroup beat    Independent. The beat cannot
in the same cycle                                be for the granted slot, whose
                                                 ``lw_ready`` is low.
Beats of several slots interleaved on the bus    Allowed. Each slot fills its
                                                 own partition.
A BIST start with beats in flight or a           The start sequence waits 16
workgroup waiting in staging                     edges, then starts or refuses
                                                 as its step 3 gives. No row is
                                                 lost or changed.
A BIST start during a start sequence or while    Only ``BIST_STATUS.refused``
BIST runs                                        is set. The sequence or the
                                                 running test continues.
An APB read of a signature while its engine      Returns the signature at that
runs                                             moment, which is not final.
An APB access while the core is in reset         Waits (``apb_pready`` low)
                                                 until the core leaves reset,
                                                 then completes.
A W1C write of ``ERROR`` and a new error of the  The bit stays set.
same bit in one cycle
===============================================  ==============================

APB interface and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave follows AMBA APB with ``pready`` and ``pslverr``. Every access
takes wait states while it crosses into the core domain. With ``clk`` running,
an access completes within 8 ``pclk`` cycles of its access phase. Registers
are 32 bits at word addresses. An address that is not in the table, or not a
multiple of 4, completes with ``apb_pslverr`` high and reads 0. A write to a
read-only register is ignored and completes without error. Reads have no side
effects.

===========  ===============  ====  ==========  ===============================
Address      Name             Type  Reset       Fields
===========  ===============  ====  ==========  ===============================
``0x000``    ``ID``           RO    0x4D4F5002  Design identifier;
                                                0x4D4F5001 in the base
                                                revision
``0x004``    ``STATUS``       RO    see fields  [3:0] slot ``s`` holds a
                                                workgroup, from the edge after
                                                its first beat until the edge
                                                of its release, at which
                                                ``lw_ready[s]`` rises unless
                                                BIST holds it low; [4] ring
                                                empty, that is no rows
                                                reserved (reset 1); [5] credit
                                                counter counts
                                                (``ro_credit_ready``); [6] BIST
                                                runs, the same bit as
                                                ``BIST_STATUS[0]`` in the same
                                                cycle (0 in the base
                                                revision); [25:16] rows
                                                reserved: each workgroup's
                                                ``R`` from its grant, less each
                                                row that has left, one edge
                                                late
``0x008``    ``ERROR``        W1C   0           [3:0] vertex or primitive lanes
                                                dropped over capacity, slot
                                                ``s``; [7:4] word-15 beat, slot
                                                ``s``; [11:8] a word's lane
                                                total differed from ``nv``,
                                                slot ``s``; [12] credit overflow
``0x00C``    ``CREDITS``      RO    0           [9:0] credit count
``0x010``    ``BIST_CTRL``    WO    0           [0] write 1 to request a BIST
                                                start; reads 0
``0x014``    ``BIST_STATUS``  RO    0           [0] busy; [1] done (all five
                                                engines finished since the last
                                                start); [2] refused (the last
                                                request was refused); [3] pass
                                                (done and no macro failed)
``0x018``    ``BIST_FAIL``    RO    0           [4s+3:4s] staging macro ``m``
                                                of ``u_part<s>`` failed, bit
                                                ``4s+m``; [23:16] ring macro
                                                ``4h+k`` failed (half ``h``,
                                                slice ``k``, bits
                                                ``128k+127:128k``)
``0x020``    ``BIST_SIG0``    RO    0           Signature of ``u_part0``
``0x024``    ``BIST_SIG1``    RO    0           Signature of ``u_part1``
``0x028``    ``BIST_SIG2``    RO    0           Signature of ``u_part2``
``0x02C``    ``BIST_SIG3``    RO    0           Signature of ``u_part3``
``0x030``    ``BIST_SIG4``    RO    0           Signature of the ring engine
===========  ===============  ====  ==========  ===============================

Bits not listed read 0.

The released top is revision ECO 1, laid out from the sources with ECO 1's
change (Plan, ECO 1). The base revision reads ``ID`` as
0x4D4F5001 and ``STATUS[6]`` as 0. ``STATUS[6]`` lets a driver that polls
``STATUS`` alone tell a BIST run from a stall on ``lw_ready``. Nothing else
differs between the two register maps.

A write of 1 to ``BIST_CTRL[0]`` starts this sequence:

1. All ``lw_ready`` bits fall.
2. The packer waits 16 edges, which covers the lane-write, drain and ring
   pipelines.
3. If no slot holds a workgroup, no grant is in progress and the ring is
   empty, all five engines start, and ``BIST_STATUS.busy`` rises. Otherwise
   ``BIST_STATUS.refused`` is set and ``lw_ready`` returns.
4. ``lw_ready`` stays low while any engine runs. When the last finishes,
   ``busy`` falls, ``done`` rises and ``lw_ready`` returns.

A request made while no start sequence or run is under way clears ``done``,
``refused``, ``pass``, ``BIST_FAIL`` and the signatures. A request during
either only sets ``refused``. After a run the staging and ring contents are
undefined, and the ring is empty.

Memory BIST
~~~~~~~~~~~

Each engine runs March C- at the core clock over its macros, all in parallel:
up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0. A 0
writes all-zero words, a 1 all-one words. The partition's engine walks the
256 staging addresses with all four macros as one 512-bit word. The ring's
engine walks the 512 ring rows in order (even rows in half 0, odd rows in half
1), one half at a time, as the ring read path does. Every engine applies one
March operation a cycle, so a partition's engine has done its 2,560
operations, and holds its final signature, half way through the ring's 5,120.
``lw_ready`` is low for 17 edges in a refused start and for 5,142 edges in a
clean run.

Every read is compared after the functional capture flop. A mismatch in bits
``128k+127:128k`` flags macro ``k`` (in the ring, macro ``4h+k`` of half
``h``). Each read also updates the 32-bit signature:

``fold[i] = XOR of read bits j with j mod 32 = i``

``sig' = {sig[30:0], 1'b0} ^ (sig[31] ? 32'h0040_0007 : 0) ^ fold``

which is a multiple-input signature register on the primitive polynomial
``x^32 + x^22 + x^2 + x + 1``, the parallel form of the serial signature
analysis in *Signature Analysis in Microcomputer Systems*. The signature is
set to all ones when an engine starts. A fault-free read folds to 0, because
it folds 16 equal words, so a clean run ends at a value that depends only on
the number of reads (1,280 for a partition, 2,560 for the ring). Note that
two faults at the same bit of two 32-bit words of one read cancel in the
fold. The per-macro compare still flags them.

Reset
~~~~~

=======================  ======================================================
Reset                    Effect
=======================  ======================================================
``rst_n`` alone          Clears all core-domain state: every slot, the counts,
                         the allocator (next slot 0, ``vbase`` 0), the ring,
                         the descriptor queue, the credit count, ``ERROR``, all
                         BIST state and signatures. ``lw_ready``, ``ro_valid``
                         and ``ro_credit_ready`` are low from the assertion.
                         The APB side is not reset: an access waits until the
                         core leaves reset, then completes. An access that the
                         core had done before the assertion is not done again,
                         and a read returns that access's value.
``presetn`` alone        Clears the APB side of the bridge. ``apb_pready`` is
                         low from the assertion. An access in flight is
                         abandoned; if its request had already reached the
                         core, a write may still take effect. Core state is
                         unchanged.
Both                     Both of the above.
=======================  ======================================================

``rst_n`` is the cluster's core reset, shared with the producer and with
setup. After it the producer starts again at slot 0, and setup returns its
credits once ``ro_credit_ready`` is high.

Minimum lengths: ``rst_n`` low for at least 8 ``clk`` cycles, and ``presetn``
low for at least 4 ``pclk`` cycles and 12 ``clk`` cycles. During either
reset, ``clk`` must run. Outside both resets, ``clk`` may stop at any time.
An APB access then waits until it runs again.

``presetn`` counts ``clk`` cycles because the core side of the bridge sees an
APB reset only as the fall of the request. A request can still leave at the
second ``pclk`` edge after ``presetn`` falls, and the core can raise its
acknowledge up to 4 ``clk`` cycles later (two synchronizer stages, the access
cycle and the acknowledge). The APB side launches the next request once its
synchronized acknowledge reads low, so that acknowledge must reach it before
``presetn`` rises. Otherwise the next access completes with the abandoned
access's response and is never done. ``presetn`` must therefore outlast
2 ``pclk`` and 4 ``clk`` cycles, and 4 ``pclk`` and 12 ``clk`` cycles
exceed that by at least 2 ``clk`` cycles at any ratio of the two clocks.

Whenever both resets are asserted together, at power-up or later, ``rst_n``
must rise no earlier than ``presetn``. The APB side's reset acts only after
its two-stage synchronizer, so a core released first can still find the
request of an access that ``presetn`` abandoned (at power-up, an unknown one)
and carry it out, a BIST start or an ``ERROR`` clear for example. A
four-state simulation of the top netlist showed ``lw_ready`` unknown after
that order at power-up.

Count as edge 1 the first rising edge of ``clk`` after ``rst_n`` rises.
``lw_ready`` and ``ro_credit_ready`` first read high at edge 6 or 7 (the
synchronizer resolves within one edge), and a beat presented then is
accepted. After ``presetn`` rises, an access may start at the next
``pclk`` edge.

Scan and test
~~~~~~~~~~~~~

With ``test_mode`` high, ``scan_clk`` drives both the core and the APB clock
roots, and the staging and ring macros are disabled while ``scan_en`` is high.
There are 206 chains of at most 300 flip-flops: 48 in each partition
(``scan_in[48s+47:48s]``) and 14 in the spine (``scan_in[205:192]``), the
last of them holding the APB domain's flip-flops alone. Chains
are built per clock domain. Scan is inserted after synthesis, so the RTL
ties ``scan_out`` low.

==========================================  ==============  ===================
Ports                                       Modes           Outside, each way
==========================================  ==============  ===================
``scan_in``, ``scan_out`` 0 to 204          func, bist      283 ps of ``clk``
``scan_in[205]``, ``scan_out[205]``         func, bist      4 ns of ``pclk``
``scan_*``, ``lw_*``, ``ro_*``, ``apb_*``   shift           4 ns of ``scan_clk``
==========================================  ==============  ===================

The shift row holds ``scan_en`` too. It is timed from the rising edge of
``scan_clk`` with the other test inputs, in shift and in capture alike.

Partition ``mop_part``
----------------------

Each partition owns one slot. Its ports are registered on both sides of the
boundary: the spine drives every input from a flip-flop and registers every
output, and the partition does the same. The end-of-workgroup tag does not
reach the partition, because only the spine acts on it.

Ports
~~~~~

=======================  ====  ===============================================
Port                     Dir   Description
=======================  ====  ===============================================
``clk``                  in    Core clock (``scan_clk`` in test mode)
``rst_n``                in    Synchronous reset from the spine, active low
``lw_valid``             in    A beat for this slot
``lw_prim``              in    Primitive beat
``lw_word[3:0]``         in    Attribute word
``lw_mask[15:0]``        in    Lane mask
``lw_data[511:0]``       in    Lane data
``dr_grant``             in    Drain this slot's workgroup (one cycle)
``dr_vbase[9:0]``        in    Ring vertex number of this workgroup's vertex 0
``dr_valid``             out   A drained row
``dr_last``              out   The last drained row, or the end of an empty
                               drain
``dr_data[511:0]``       out   Drained row, lanes zeroed and indices rebased
``bist_start``           in    Start March C- (one cycle)
``bist_busy``            out   The engine runs
``bist_done``            out   The engine finished since its last start
``bist_fail[3:0]``       out   Staging macro ``m`` failed
``bist_sig[31:0]``       out   Signature
``err``                  out   One cycle: a word's lane total differed from
                               ``nv`` at the grant
``test_mode``            in    Test mode
``scan_en``              in    Scan shift enable
``scan_in[47:0]``        in    Scan chain inputs
``scan_out[47:0]``       out   Scan chain outputs
=======================  ====  ===============================================

Behaviour
~~~~~~~~~

A beat with ``lw_valid`` high is written into the partition's staging buffer
(four 256x128 macros as one 256 x 512 buffer) as the row format above gives.
Its lanes reach staging at most 5 edges after the partition samples them.

``dr_grant`` comes only after the workgroup's last beat has been sampled 7 or
more edges earlier. After it the partition drives the workgroup's rows in ring
order on ``dr_data`` with ``dr_valid``, the first at edge 4 after it samples
``dr_grant``, one row a cycle at a rebase width of 16 (at a width of 8, a
primitive row every second cycle). ``dr_last`` marks the last row. For an
empty workgroup the partition drives ``dr_last`` alone, with ``dr_valid``
low, at edge 4. After ``dr_last`` the partition is empty and takes the next
workgroup's beats.

``err`` is high for one cycle, from edge 1 after the partition samples a
``dr_grant`` whose workgroup has a word total that differs from ``nv``. The
drain goes on as for any other grant.

While ``rst_n`` is high, ``bist_start`` is high only in a cycle in which
``dr_grant`` is low and no drain runs. A drain runs from the cycle after the
partition samples ``dr_grant`` up to the cycle before ``dr_last``, so a start
in the ``dr_last`` cycle is allowed. ``dr_grant`` is high only while
``bist_busy`` is low, and not in the two cycles after a cycle with
``bist_start`` high. The spine's BIST start sequence keeps this rule, since
it starts the engines only with every slot empty and no grant in progress. A
BIST read that met a drain's capture of a stream's last row would fold that
row instead of the macro's read data.

Reset
~~~~~

``rst_n`` is synchronous and, like every input, registered at the port. A
beat or grant that the partition samples together with ``rst_n`` low is
dropped, and the counts and BIST state are cleared. The outputs are
registered too, so ``dr_valid``, ``dr_last``, ``bist_busy``, ``bist_done``
and ``err`` are low from edge 1 after the partition first samples ``rst_n``
low until edge 1 after it samples ``rst_n`` high again.

Partition port budgets
----------------------

Every partition port has the same budget in the partition's constraints. The
top's side of a crossing takes at most 450 ps of the 943 ps cycle and at
least 20 ps, counted from the partition's mean clock arrival, and the
partition keeps 943 - 450 - 30 = 463 ps. The budget comes from the rule that
every crossing is registered on both sides, with the lane write to the north
pair as the longest wire, about 320 um from the spine's input register (plan,
Port budgets). The scan ports are the exception. In func they run straight to
the top's own ports, whose budget is 283 ps each way, so the top's side is
that budget and the top's wire.

Each table gives the worst setup slack at SS and the worst hold slack at FF
of the paths through each port group of one copy, in ps, in func and with
both levels' routed netlists and extracted parasitics. Inputs and outputs
are listed apart. The figures come from
``make port-budgets TOP_FLAT_PART=build/signoff/mop_part_r2`` at commit
bc5c9dc, with logs and the slack of every pin in ``build/budgets/port``. The
partition is the database of its sign-off run in
``build/signoff/mop_part_r2`` and the top that of its full sign-off run in
``build/signoff/mop_top``. ``scan_en`` and ``test_mode`` are held at 0 in
func, so no path runs through them, and the scan input rows cover
``scan_in`` alone. Flat timing of the same databases (``make flat-top`` at
commit 238e301, ``build/budgets/flat``) passes in every mode at SS, TT and FF.

``u_part0`` (south-west, R0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===  ======  ==============================  =====  =====  =======================
Group                       Dir  Budget  Top's side                      Setup  Hold   Rule
                                 (ps)                                    SS     FF
==========================  ===  ======  ==============================  =====  =====  =======================
``lw_*``                    in   450/20  Spine input register, short     235.8  77.9   Registered, 320 um wire
                                         wire of the south pair
``dr_grant``, ``dr_vbase``  in   450/20  Allocator registers             120.8  148.8  Registered
``dr_valid``                out  450/20  OR of the four copies into the  144.6  155.7  Registered
                                         ring write registers and their
                                         clock gate
``dr_last``                 out  450/20  Allocator register              442.5  103.8  Registered
                                         (``drained``)
``dr_data``, ``err``        out  450/20  South pair select, select       99.0   83.5   Registered
                                         between the pairs, ring
                                         write-data register (``err``
                                         to an allocator register)
``bist_start``              in   450/20  BIST sequencer start register   430.6  122.7  Registered
``bist_*``                  out  450/20  BIST sequencer registers        402.4  68.0   Registered
``rst_n``                   in   450/20  Spine reset pipeline register,  459.3  124.6  Registered
                                         shared by the four copies
``scan_in``                 in   450/20  Top's port and wire             132.6  40.1   Top port budget, 283 ps
``scan_out``                out  450/20  Top's port and wire             109.0  86.6   Top port budget, 283 ps
==========================  ===  ======  ==============================  =====  =====  =======================

``u_part1`` (north-west, R0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===  ======  ==============================  =====  =====  =======================
Group                       Dir  Budget  Top's side                      Setup  Hold   Rule
                                 (ps)                                    SS     FF
==========================  ===  ======  ==============================  =====  =====  =======================
``lw_*``                    in   450/20  Spine input register, up to     127.3  135.7  Registered, 320 um wire
                                         320 um of wire north
``dr_grant``, ``dr_vbase``  in   450/20  Allocator registers             156.8  128.9  Registered
``dr_valid``                out  450/20  OR of the four copies into the  310.9  89.6   Registered
                                         ring write registers and their
                                         clock gate
``dr_last``                 out  450/20  Allocator register              513.1  97.7   Registered
                                         (``drained``)
``dr_data``, ``err``        out  450/20  North pair select, select       24.5   75.5   Registered
                                         between the pairs, ring
                                         write-data register (``err``
                                         to an allocator register)
``bist_start``              in   450/20  BIST sequencer start register   367.2  165.3  Registered
``bist_*``                  out  450/20  BIST sequencer registers        352.1  53.8   Registered
``rst_n``                   in   450/20  Spine reset pipeline register,  432.3  169.0  Registered
                                         shared by the four copies
``scan_in``                 in   450/20  Top's port and wire             109.2  66.1   Top port budget, 283 ps
``scan_out``                out  450/20  Top's port and wire             102.0  112.0  Top port budget, 283 ps
==========================  ===  ======  ==============================  =====  =====  =======================

``u_part2`` (south-east, MY)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===  ======  ==============================  =====  =====  =======================
Group                       Dir  Budget  Top's side                      Setup  Hold   Rule
                                 (ps)                                    SS     FF
==========================  ===  ======  ==============================  =====  =====  =======================
``lw_*``                    in   450/20  Spine input register, short     225.9  77.2   Registered, 320 um wire
                                         wire of the south pair
``dr_grant``, ``dr_vbase``  in   450/20  Allocator registers             156.6  126.2  Registered
``dr_valid``                out  450/20  OR of the four copies into the  132.4  173.2  Registered
                                         ring write registers and their
                                         clock gate
``dr_last``                 out  450/20  Allocator register              432.3  111.2  Registered
                                         (``drained``)
``dr_data``, ``err``        out  450/20  South pair select, select       23.0   61.7   Registered
                                         between the pairs, ring
                                         write-data register (``err``
                                         to an allocator register)
``bist_start``              in   450/20  BIST sequencer start register   444.0  128.4  Registered
``bist_*``                  out  450/20  BIST sequencer registers        415.0  67.5   Registered
``rst_n``                   in   450/20  Spine reset pipeline register,  485.2  107.6  Registered
                                         shared by the four copies
``scan_in``                 in   450/20  Top's port and wire             146.3  36.4   Top port budget, 283 ps
``scan_out``                out  450/20  Top's port and wire             111.3  88.9   Top port budget, 283 ps
==========================  ===  ======  ==============================  =====  =====  =======================

``u_part3`` (north-east, MY)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===  ======  ==============================  =====  =====  =======================
Group                       Dir  Budget  Top's side                      Setup  Hold   Rule
                                 (ps)                                    SS     FF
==========================  ===  ======  ==============================  =====  =====  =======================
``lw_*``                    in   450/20  Spine input register, up to     115.4  137.5  Registered, 320 um wire
                                         320 um of wire north
``dr_grant``, ``dr_vbase``  in   450/20  Allocator registers             196.4  101.2  Registered
``dr_valid``                out  450/20  OR of the four copies into the  187.1  151.8  Registered
                                         ring write registers and their
                                         clock gate
``dr_last``                 out  450/20  Allocator register              260.9  212.3  Registered
                                         (``drained``)
``dr_data``, ``err``        out  450/20  North pair select, select       63.1   71.5   Registered
                                         between the pairs, ring
                                         write-data register (``err``
                                         to an allocator register)
``bist_start``              in   450/20  BIST sequencer start register   354.4  175.7  Registered
``bist_*``                  out  450/20  BIST sequencer registers        259.1  56.9   Registered
``rst_n``                   in   450/20  Spine reset pipeline register,  456.9  147.2  Registered
                                         shared by the four copies
``scan_in``                 in   450/20  Top's port and wire             110.2  65.3   Top port budget, 283 ps
``scan_out``                out  450/20  Top's port and wire             58.1   108.3  Top port budget, 283 ps
==========================  ===  ======  ==============================  =====  =====  =======================

The north pair has the long lane-write wire, so its lane-write setup slack is
about 100 ps below the south pair's (115.4 and 127.3 ps against 225.9 and
235.8 ps), and its hold slack at FF is larger for the same reason.

The mirrored copies differ from their west neighbours mainly in the drain
data. Each half of a row is selected beside its own ring column, bits 255:0
on the west and bits 511:256 on the east, so the half that crosses the spine
is bits 511:256 for the west copies and bits 255:0 for the mirrored ones. The
tightest boundary paths are two such crossings, bits 255:0 of ``u_part2``
(23.0 ps) and bits 511:256 of ``u_part1`` (24.5 ps). In ``u_part0`` and
``u_part3`` the worst drain bits stay on their own side (99.0 and 63.1 ps).

Note that the layout does not keep the split, although every path meets. On
the worst lane write into ``u_part1`` (``lw_data[274]`` at SS) the spine's
register is clocked at 765.2 ps and the partition's at 609.4 ps, and the
data reach the partition pin at 1,301.8 ps. Counted from the partition's
clock (with 34.1 ps of reconvergence credit), the top's side takes 658 ps and
the partition's side 128 ps, setup included. On ``dr_data[212]`` of
``u_part2`` the partition needs 207 ps from its clock to the pin, and the
top's side takes the other 683 ps, of which 179 ps are three hold cells in
front of the ring write-data register. The boundary paths meet because the
partition's side is far below its 463 ps. A partition change that uses its
full budget on these ports would fail flat, so the flat run must be repeated
after any change to either level.
