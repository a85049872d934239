Release 1.2 notes
=================

Release 1.2 of the mesh output packer is commit **8e772b3**. It changes the
verification only: the testbench, a bench of the partition alone, formal
proofs and one sentence of the interface specification. The RTL, the
constraints, the layout scripts and every limit are those of release 1.1
(commit 2cb77b7), and the layout is the same: the DEFs of both levels are
byte-identical to 1.1's, and so are the GDS streams once their dates are
set to zero (``make layout-digests``). The sign-off runs and hand-off views
were made from a clean clone of 8e772b3 with an empty build folder, by
``make signoff``, ``signoff run --release`` at both levels and ``make
handoff``. The log excerpts are in ``runs/release-1.2.rst``; every figure
below comes from those runs unless it names another.

Verdicts
--------

============  ===========================  =================================================
Level         ``make signoff`` (--record)  ``signoff run --release``
============  ===========================  =================================================
``mop_part``  SIGNOFF PASS, 28 passed      SIGNOFF PASS, 29 passed (record included)
``mop_top``   SIGNOFF OPEN, 28 passed,     SIGNOFF FAIL, 29 passed, failed: lvs (the same
              open: lvs                    ``tool:`` row; under the release bars nothing may
                                           be open)
============  ===========================  =================================================

``make signoff`` passed all 17 of its steps in 63 min 53 s, the proofs and
their probes among them. ``make handoff`` wrote and checked the views of
both levels (18 and 19 checks passed); its manifest is
``doc/handoff-1.2-manifest.txt``, and its views match 1.1's but for the
dates that the GDS and SPEF writers stamp.

Every timing, power, area and layout figure of the sign-off runs equals
release 1.1's (``runs/signoff.csv`` was rewritten with the same contents).

Mutant survivors
----------------

Release 1.1 passed the mutant bars, but five drawn mutants survived, and the
notes gave reasons for them that rested on reading the RTL. Each is now
either caught by a test or proved unobservable under legal inputs:

=============  ===============================  ===========  ===================================  =======================
Mutant         Change                           1.1 verdict  1.2 answer                           Result
=============  ===============================  ===========  ===================================  =======================
partition 23   ``mop_drain.sv:112``: the grant  survived,    proof ``m23`` (``make proofs``):     proved unobservable;
               load condition of                reasoned     the partition's input contract,      stays a survivor in
               ``last_prim_block`` inverted                  4 assumptions                        the count
partition 106  ``mop_drain.sv:148``: the        survived,    partition bench run                  caught by the partition
               reset of the drain's             reasoned     ``test=reset_grant``: a grant in     bench; survives under
               ``empty`` flag lost                           the last cycle of a reset            the release bars
partition 108  ``mop_drain.sv:112``: the grant  survived,    proof ``m108``: the same             proved unobservable;
               load condition of                reasoned     contract                             stays a survivor
               ``last_word_block`` stuck at 1
partition 111  ``mop_sram.sv:25``: the BIST     survived,    bench run ``test=bist_fault``: a     caught
               write enable of staging macro    reasoned     read-disturb fault in that
               0 stuck at 1                                  macro
top 98         108's change in ``u_part2``      survived,    proof ``m98`` at the top: power-up,  proved unobservable;
                                                reasoned     reset length, functional mode;       stays a survivor
                                                             the partition's contract proved
                                                             at ``u_part2``
=============  ===============================  ===========  ===================================  =======================

What each mutant needs to show, and what legal inputs allow (the sections
are those of the *Interface specification*):

- 23 needs the primitive count to change in the edge before the grant
  reaches the drain. A beat moves the counts 4 edges after the partition
  samples it, and ``dr_grant`` comes 7 or more edges after the last beat
  (Partition ``mop_part``, Behaviour). The partition bench grants at exactly
  7 edges (``test=grant_spacing``) and the mutant survives; at the top the
  spine grants 8 edges after the end-of-workgroup beat reaches the
  partition. The proof's probe finds the difference as soon as a grant may
  come 3 edges after a beat.
- 108 and 98 need a count to move between a grant and the drain's last
  word row. No beat reaches a draining partition (Partition ``mop_part``,
  Behaviour; at the top, ``lw_ready`` of the slot falls at its
  end-of-workgroup beat and rises once it has drained, Lane-write
  interface). The probes find the difference once beats may arrive during a
  drain.
- 106 needs the drain to see a grant at its last reset edge, with zero
  counts; the mutant then makes an empty drain's ``dr_last`` four edges
  after the reset, which the design drops. The partition accepts and drops a
  grant while ``rst_n`` is low (Partition ``mop_part``, Reset), so the
  shortest legal sequence is a reset of 8 cycles with ``dr_grant`` high in
  its last cycle. In the top it cannot happen: the spine's grant register
  is reset with the spine, one edge behind the partition, and the core reset
  lasts at least 8 cycles (Reset, minimum lengths), so the grant that
  reaches the drain is low for at least the last six of its reset edges (a
  simulation probe of the top, not kept, showed six). The new case in
  ``test=reset_core``,
  which drops the reset pin at every edge from 3 to 17 after an
  end-of-workgroup beat, leaves the mutant alive. This is not proved at the
  top.
- 111 needs a macro fault that a pure read sets off, because with the
  mutant every BIST access to that macro is also a write of the expected
  value, and the macro reads before it writes. The simulation model of the
  macro (``tests/models/fakeram_256x128.sv``) now carries such a fault, off
  unless a run's plusargs place it.

The sign-off command's own proof runs with free inputs, so 23, 108 and 98
remain survivors in its count; the proofs and their assumptions are listed
here instead.

Second draw
-----------

The bench's strength was probed once with a second draw at each level
(``signoff run --only mutants --seed 2``, its own folder), on the 1.1 bench
and on the release commit:

=========  =========================  =========================  =============================
Level      1.1 bench                  1.2 bench                  Survivors with the 1.2 bench
=========  =========================  =========================  =============================
partition  25 of 30 (below the bar),  27 of 30 and 19 of 20;     2, 4, 11; 108 (the change
           18 of 20 in control        27 and 18 by the design's  of release mutant 23, proved)
                                      own bench alone
top        29 of 30, 19 of 20         30 of 30, 19 of 20         93
=========  =========================  =========================  =============================

New survivors of that draw, and their answers:

- Partition 0 (the BIST's write value stuck at 0) and 8 (the third fail flag
  stuck at 0): caught by ``test=bist_fault``, which also holds a read bit of
  staging macro 2 of ``u_part2`` at 0.
- Partition 91 (the engine's ``done`` inverted): shows only on the
  partition's own ``bist_done``; caught by the partition bench
  (``test=bist``), not by the top's bench.
- Top 0 (``u_part3``'s final March element stepping only on writes, so the
  engine runs 256 edges longer): caught by a pace check in ``test=bist``
  that reads the partitions' signatures while the ring's engine still runs.
- Partition 2 (the staging capture flop also loading on BIST writes): not
  answered by a test or a proof. The extra loads come one edge after a
  read's own capture, after the engine has compared it, and the next read's
  capture replaces them.
- Partition 4 (lanes past a capacity cut kept in ``mop_rotate.sv``): not
  answered. The kept lanes land in lanes of the partial row that the next
  row overwrites or zeroes before any row uses them; they could leak only
  if a row completed during a drain, which no legal input does.
- Partition 11 (the clock gate of lane 15 of stream 10's partial row never
  enabled): not answered. Lane 15 of a partial row is never read: the beat
  that fills it completes the row from its own lanes, and an incomplete
  row's lane 15 lies past its count and is zeroed. That register is unused
  logic; the RTL is frozen, so it stays.
- Top 93 (the drain's staging read held on while counts are non-zero): not
  answered. It adds staging reads whose data no capture takes, so only the
  macro's pins change.

For 2, 4, 11 and 93 every output of the top was compared, in every cycle of
every bench run, between the design and the mutant, and none differed; this
is a simulation, not a proof.

Bench and coverage
------------------

==========================  ===========================  ===========================
Figure                      1.1                          1.2
==========================  ===========================  ===========================
Bench runs                  11                           12 (``test=bist_fault``)
Bench seconds, all runs     6.1 (partition) / 8.7 (top)  7.2 / 7.4
Coverage, partition         99.35% lines,                100% lines, 100% branches
                            99.15% branches
Coverage, top               99.24% lines,                99.49% lines, 99.37% branches
                            99.06% branches
Gate simulation             24 of 24 at both levels      24 of 24 at both levels
Extra bench of the          none                         6 runs, 0.8 s
partition alone
==========================  ===========================  ===========================

The 1.1 figures are from the 1.1 release runs, the 1.2 ones from this
release's sign-off runs. Bench seconds are the simulator's wall time summed
over the runs, which moves with the machine's load.
