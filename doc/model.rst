Protocol models
===============

We check the ring, the reorder allocator and the credit link to setup in two
small Murphi models before the allocator RTL is relied on. The first,
``model/protocol.m``, treats the units as state machines that exchange
messages in any order. The second, ``model/pipeline.m``, follows the grant
pipeline edge by edge with all of its tables, so that requests which meet in
one edge are seen. Both run in Rumur (Debian package ``rumur``), whose
generated C is compiled with ``-O2 -mcx16`` and run on two threads pinned to
the CPUs in ``MODEL_CPUS`` (0 and 1 unless set):

.. code-block:: sh

   make model            # both models, fails on any error or a run over 300 s
   make model-negative   # each broken variant must give its counterexample

The targets live in ``model/model.mk`` and write only to ``build/model/``.
They install nothing, and they fail when ``rumur`` is missing. They are not
part of CI.

Message model
-------------

The producer dispatches workgroups to the slots in rotation and may
interleave the beats of open slots. A slot fills, takes the end-of-workgroup
beat, waits for its turn, is granted, drains its rows onto the drain bus and
is released. ``lw_ready`` is low from the end-of-workgroup beat until the
drain ends. The allocator grants in API order, reserves the workgroup's rows
at the running ring offset and pushes a descriptor. It waits while the ring
lacks free rows, while the descriptor queue is full, or while the previous
grant still drains. An empty workgroup's grant only releases its slot. The
ring write places each drained row at the reserved base plus its own row
count. The read side sends the oldest written row against a credit, frees its
ring row, takes ``ro_last`` from the head descriptor and pops it on the last
row. Setup takes rows into its buffer, frees them in its own time, returns
one credit per freed row and its depth once after reset, after it has seen
``ro_credit_ready``.

Every receiver checks that its state expects the message. A beat for a slot
whose ``lw_ready`` is low, a grant for a slot that has not ended, a drained
row from a slot without the grant, a row at setup in reset or with a full
buffer, and a credit past the counter's maximum are all errors.

Pipeline model
--------------

One rule firing is one edge of ``clk``, and every decision reads the
registers as they were before the edge. The allocator grants at edge G. The
granted rows enter a delay line that reaches the ring write at G+7, which
must be the write phase of the row's half, and a row is read at the earliest
one edge later in the opposite phase and sits in the ``ro_*`` register at
G+9. The free-row count is read at the grant and written when rows are
read. The descriptor queue is pushed at the grant and popped when the last
row of its workgroup is read. The credit counter adds ``ro_credit`` one edge
after its input register samples it. The stalls are those of the plan and no
others: the turn, free rows, a full descriptor queue, the drain bus (the
next grant comes no sooner than R edges after one of R rows, so that its
first row follows the previous last row) and the write phase. There are no
bypasses.

Properties
----------

===============================  ==============================================
Property                         Check
===============================  ==============================================
Ownership                        No ring row is written again before it is
                                 read. No two slots drive the drain bus in one
                                 edge (at most one slot drains in the message
                                 model). Free rows, written rows and reserved
                                 rows not yet written add up to the ring size.
Data                             Every row at setup carries the workgroup and
                                 row index written for that ring position, and
                                 ``ro_last`` from the descriptor agrees with
                                 the partition's own last row.
Order                            Workgroups reach setup in API order and their
                                 rows in order. The descriptors cover exactly
                                 the rows reserved.
Credits                          Outside reset, credits held, credits on the
                                 wire, rows read or on the wire, rows in
                                 setup's buffer and credits owed add up to
                                 setup's depth.
Deadlock                         From every state the packer can drain, free
                                 every ring row and hold every credit again
                                 without a reset (a liveness property), and no
                                 state is stuck.
===============================  ==============================================

A core reset may be asserted once in a run, in any state, so that the
liveness check cannot use a reset to leave a stuck state. Every state that
can be reached before that reset can also be reached after it, where no
further reset is possible. The reset is
shared by the producer, the packer and setup. In the message model the
packer and setup leave it in either order and at any distance. In the
pipeline model either side may leave it up to two edges after the other.

Sizes and what is left out
--------------------------

==========================  ============  ============  ===========
Size                        Design        Message       Pipeline
==========================  ============  ============  ===========
Slots                       4             2             2
Ring rows                   512           4             4
Descriptor queue            16            2             3
Rows in a workgroup         0 to 241      0 to 3        0 to 3
Setup buffer                setup's own   2             2
Credit counter maximum      1023          3             3
==========================  ============  ============  ===========

These are the smallest sizes at which requests collide. Two slots let a
workgroup wait for its turn while the other drains, and let one slot refill
while the other waits. Three rows in a workgroup exceed setup's depth of two,
and four ring rows still have free rows when one-row workgroups fill a queue
of two. The
pipeline model has three descriptors because with two a push and a pop can
never fall in one edge: the only push allowed is onto a queue of one, and the
last row of that one workgroup is read in the phase opposite to the one that
the next grant needs.

Workgroup ids are kept relative to the workgroup that setup expects next,
and shift down by one whenever setup takes a last row. This merges states
that differ only in their labels and loses nothing.

The models leave out the lane-write pipeline, packing, the row assembler and
the staging buffer (a slot's fill is its end-of-workgroup beat with a row
count, landing at the allocator at any later edge), the rebase and ``vbase``,
every sideband field but ``ro_last``, a rebase width of 8 and its holding
register (rows move one an edge), the over-capacity errors, BIST and APB, and
``presetn``. A credit beyond the maximum is an error in the models, because a
correct setup never sends one, so saturation and its sticky error are not
exercised. In the pipeline model setup returns a credit in the edge after it
owes one, and a slow setup is modelled by holding rows instead. Reset is one
instant that clears both sides, and only the release is skewed. The first
pipeline model let setup delay each credit and both releases vary at once,
and ran past five minutes (354 s), so it was cut down to the form above.

Results
-------

Rumur 2025.02.02, ``make model`` on two threads. The times are wall times on
a shared machine and varied by about a third between runs.

==========  ==========  =============  ========  ======
Model       States      Rules fired    Time      Result
==========  ==========  =============  ========  ======
protocol    1,346,284   6,021,211      32 s      pass
pipeline    1,853,585   9,968,063      95 s      pass
==========  ==========  =============  ========  ======

Neither model finds a fault in the protocol as the specification states it.
Each check was seen to fail on a broken variant, listed below. Probes that
are not kept confirmed that the stalls on a full queue and on free rows, a
credit arriving as a row leaves, a write and a read in one edge, and a push
and a pop in one edge are all reached.

Decisions
---------

Building the pipeline model needed these choices. The edges given are those
of the RTL.

- A row is read from the ring at edge 8 after its grant at the earliest. The
  read of a workgroup's last row pops its descriptor in that edge. The row
  leaves at the next edge, which raises its ``ro_valid``, lowers the credit
  count and frees its ring row. The pipeline model merges the ring read and
  the ``ro_valid`` edge for the credit and the ring row, so it leaves out the
  one edge in which a row that has been read still holds both.
- The free-row count is read before the edge. When a grant of R rows and a
  leaving row meet, the count becomes ``free - R + 1``, and the grant does not
  see the row that leaves in its own edge.
- The descriptor count is read before the edge. A push and a pop in one edge
  both apply, and a full queue stalls a grant even in the edge in which it
  pops.
- A nonempty grant needs the drain bus, which is busy for R edges after a
  grant of R rows, and an edge whose phase makes G+7 the write phase of the
  half that holds the first row. Back to back, the bus rule gives that phase
  without a wait.
- An empty workgroup's grant needs neither the bus, nor a phase, nor a
  descriptor, nor free rows. It takes its turn, and its slot is released at
  G+5, as after the partition's lone ``dr_last``.
- A slot is released at G+4+R, when its last row has left the partition.
- ``ro_last`` comes from the head descriptor's row count and a count of the
  rows read, not from the drained data.

Finding
-------

The specification asks setup to return a credit for each row that it frees,
but does not say that setup may not wait for later rows before it frees one.
A setup that holds a workgroup's rows until its last row arrives deadlocks
the link whenever the workgroup has more rows than setup's buffer. The
packer needs a credit to send the last row, and setup frees nothing until it
has it. The message model shows this with a buffer of two and a workgroup of
three rows. In the design this is any setup buffer under 241 rows, so the
integration notes must require that setup frees rows without waiting for
rows that it has not yet received.

The hazard of a credit sent before the packer counts is real, and
``ro_credit_ready`` removes it. Without it, a setup that leaves reset two
edges before the packer returns a credit that the packer's input register,
still in reset, clears, and the link runs one credit short for ever.

Counterexamples and testbench cases
-----------------------------------

``make model-negative`` sets one constant of a model false, runs it on one
thread so that the trace is a shortest one, and requires the error named
below. The traces are in ``build/model/<model>.<constant>.log``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Variant
     - Counterexample
     - Testbench case
   * - ``protocol`` and ``pipeline``, setup does not wait for
       ``ro_credit_ready``
     - Reset with the packer held two edges longer. Setup returns its first
       credit at once, the packer's input register clears it, and after the
       release the credits add up to one, not two (4 steps).
     - Release setup's model 0, 1 and 2 edges before and after the packer.
       Drive ``ro_credit`` while ``ro_credit_ready`` is low and check that
       ``CREDITS`` ignores it. A compliant setup then ends with ``CREDITS``
       equal to its depth, and every row is delivered.
   * - ``protocol``, no stall on a full descriptor queue
     - Two one-row workgroups fill the queue while setup is still in reset.
       The next grant pushes onto the full queue although the ring has two
       free rows (14 steps).
     - Seventeen one-row workgroups (a few primitives, no vertices) with
       credits withheld. The seventeenth waits with the ring mostly free.
       When credits return, all rows leave in order with ``ro_last`` on
       each.
   * - ``protocol``, setup frees rows only after the last row
     - A three-row workgroup fills setup's buffer with two rows. Setup frees
       nothing, the packer has no credit for the third row, and nothing can
       move (32 steps).
     - Setup's model frees rows one at a time and never waits for
       ``ro_last``. A run with a setup depth of 2 and full 241-row workgroups
       must drain completely.
   * - ``pipeline``, free-row count loses the leaving row when a grant meets
       it
     - A one-row workgroup's row is read in the edge of the next grant, and
       the count ends one row short of the ring (13 steps).
     - One-row workgroups back to back with a credit every cycle, so grants
       meet leaving rows. At the end ``STATUS`` must show an empty ring with
       no rows reserved, and the ring must accept a full 512 rows again.
   * - ``pipeline``, descriptor count loses the pop when a push meets it
     - The same edge with three descriptors. The finished descriptor stays
       at the head, and the descriptors no longer cover the rows reserved
       (13 steps).
     - The same stream, checking ``ro_last`` and ``ro_count`` of every row.
   * - ``pipeline``, next grant does not wait for the drain bus
     - A three-row grant is followed one edge later by a one-row grant of
       the other slot, whose row lands on the bus with the second row of the
       first (6 steps).
     - Back-to-back workgroups of unequal lengths (a full one followed by a
       one-row one, and the reverse), checking that no row is lost,
       repeated or mixed.
   * - ``pipeline``, grant does not wait for the write phase
     - A one-row grant in the wrong phase brings its row to the ring write
       in its half's read phase at G+7 (11 steps).
     - On an idle packer with credits, end-of-workgroup beats on both
       phases of the ring, measuring 17 and 18 edges to the first
       ``ro_valid``.
