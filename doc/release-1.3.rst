Release 1.3 notes
=================

Release 1.3 of the mesh output packer is commit **2a811f1**. It recovers cell
area and power in the partition, which the top builds four times, and takes
the new partition views into the top. The sign-off constraints and every
limit are those of release 1.2 (commit 8e772b3); the testbench is the one
locked at 1.2. The sign-off runs and hand-off views were made from a clean
clone of 2a811f1 with an empty build folder, by ``make signoff``, ``signoff run
--release`` at both levels and ``make handoff``. The log excerpts are in
``runs/release-1.3.rst``, the layouts that led here in
``runs/part-recovery.rst``; every figure below comes from the release runs
unless it names another.

Changes
-------

- **RTL, lane 15 of the assembler's partial rows** (``mop_assembler.sv``):
  its 512 flip-flops and 16 clock gates per partition are gone. A
  SymbiYosys proof on the 1.2 assembler shows that no row written to staging
  and no drained row takes lane 15 of a partial register, under the
  partition's input contract and the BIST rule (``make proofs-lane15``, in
  ``make signoff``); its probe, a drain that keeps one lane more, fails as it
  should (``runs/mutant-proofs.rst``). This answers partition mutant 11 of
  the second draw of ``doc/release-1.2.rst``.
- **RTL, the beat payload of the partition's input register**
  (``mop_part_input.sv``): its 533 flip-flops load only when ``lw_valid`` is
  high, through one clock gate. The payload is read only by the prefix stage
  register, which loads on ``beat_valid``.
- **Partition layout**: each assembler word gate drives its 32 registers
  through one clock buffer; the scan chains are dealt a clock leaf at a time,
  start at their earliest leaf and then run from the latest leaf to the
  earliest; the hold repairs pad only the ends under the margin, which rises
  from 10 to 15 ps (``tools/``).
- **Top layout**: at global route, hold cells that the tree step's repair
  added on placement estimates are removed where their chain keeps 15 ps of
  hold at both corners without them (``flow/mop_top/hold_trim.tcl``), and
  that stage's setup repair changes only the cells of failing paths
  (``tools/``). The ECO round's repair command moved into ``tools/``.
- **Specification** (*Interface specification*, Partition mop_part): the
  reset timing of the registered outputs, the timing of ``err``, and the
  BIST rule that the spine keeps.

Both RTL changes are named, with the report that gives each reason, in the
RTL-freeze section of ``doc/plan.rst``.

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

``make signoff`` passed all 18 of its steps in 78 min 40 s, the proofs, the
lane-15 proof and their probes among them. ``make handoff`` wrote and
checked the views of both levels (18 and 19 checks passed); its manifest is
``doc/handoff-1.3-manifest.txt``. The manifest lists four files as differing
from the commit: the two layout pictures and the congestion map that ``make
signoff`` draws, and ``runs/signoff.csv`` that its ``--record`` runs write;
the records commit carries them. The DEFs of both levels equal those of the
trial runs G and T3 of ``runs/part-recovery.rst``.

Targets
-------

The targets of this release against 1.2's release run:

==================================  ==============  ==============  ==================  ==========
Figure                              1.2             1.3             Target              Result
==================================  ==============  ==============  ==================  ==========
Partition ``cell_area_um2``         7,158.07        6,611.52        at most 6,870       met
Partition ``power_mw``              31.34           29.90           at most 30.70       met
Partition hold cells (``hold*``)    2,210           1,006           at most 1,100       met
Partition setup at SS (all modes)   +30.3 ps        +44.6 ps        not below +30.3     met
Partition hold at FF                +11.0 ps        +11.5 ps        met                 met
Partition IR drop, VDD / VSS        0.40% / 0.73%   0.24% / 0.80%   at most 1.0%        met
Partition SLVT share                2.3%            1.1%            at most 35%         met
Top ``cell_area_um2``               3,092.81        3,012.59        at most 3,092.81    met
Top ``power_mw``                    193.55          187.11          below 193.55        met
Top setup at SS                     +110.7 ps       +33.6 ps        as at 1.2           **missed**
Top hold at FF                      +6.1 ps         +7.5 ps         as at 1.2           met
Top IR drop, VDD / VSS              1.50% / 1.50%   1.61% / 1.57%   at most 2.0%        met
Top port register spread (clk, SS)  22.0 ps         26.6 ps         window 47.15 ps     met
Flat timing, 12 pairs               12 of 12        12 of 12        all met             met
Partition port groups (flat)        all met         all met         all met             met
==================================  ==============  ==============  ==================  ==========

Shift's worst setup at SS is +9,101.6 ps at its 10 ns test clock. Flat
timing (``make flat-top``) met in all twelve mode and corner pairs:
func setup +21.8 ps at SS (+29.9 at 1.2), hold +7.8 ps at FF (+6.1). Every
partition port group met (``make port-budgets``); the tightest is the scan
outputs of ``u_part1`` with +27.9 ps of setup at SS (+81.2 ps at 1.2). Both
levels keep 241 retire cycles, the probes' 6 and 9 edges, 100% of lines and
branches at the partition, DRC clean, equivalence and gate simulation, and
24 of 24 stuck bits flagged on the RTL and on the routed netlists.

Recovery by cause
-----------------

Each group of the partition's cells, with its count, its area (standard
cells as ``cell_area_um2`` counts them) and its power (the TT instance table
of the sign-off power check, ``power/instances.tsv``; ``power_mw`` adds 10
mW for the four macros at full activity). Run F is the layout with the first
four changes, run G adds the payload's clock gate (``runs/part-recovery.rst``,
both signed off in full); 1.3 is the release run.

======================================  ==============================  ==============================  ==============================
Group (change that acts on it)          1.2: cells / um2 / mW           Run F                           1.3 (run G)
======================================  ==============================  ==============================  ==============================
Registers (lane 15 removed; payload     12,272 / 4,489.74 / 4.40        11,759 / 4,297.21 / 4.29        11,759 / 4,297.40 / 3.46
clock gate)
Clock gates (lane 15 removed; one       262 / 68.76 / 0.11              246 / 64.56 / 0.10              247 / 64.82 / 0.10
gate for the payload)
Clock tree buffers (one buffer a word   1,278 / 297.61 / 2.03           463 / 107.48 / 1.79             482 / 111.92 / 1.63
gate)
Hold cells (chains by leaf and          2,210 / 186.01 / 0.37           1,009 / 86.36 / 0.34            1,006 / 89.29 / 0.34
arrival; pad only ends under the
margin)
Other logic                             20,541 / 2,115.95 / 2.35        20,429 / 2,102.47 / 2.32        19,843 / 2,048.10 / 2.26
Macros                                  4 / -- / 12.10                  4 / -- / 12.10                  4 / -- / 12.10
**Partition**                           **36,563 / 7,158.07 / 31.34**   **33,906 / 6,658.07 / 30.93**   **33,337 / 6,611.52 / 29.90**
======================================  ==============================  ==============================  ==============================

The partition row gives ``cell_area_um2`` and ``power_mw``. The reasons:

- Lane 15 (513 registers and 16 clock gates fewer): partition mutant 11 of
  1.2's second draw, and the lane-15 proof.
- The tree (1,278 to 463 buffers, -190 um2, -0.24 mW at run F): 1,017 of
  1.2's tree buffers sat behind the 256 word gates, a root and three leaves
  for 32 registers that span some 18 x 17 um (``runs/part-recovery.rst``).
- Hold (2,210 to 1,006 cells, -97 um2): at 1.2, 1,270 cells sat on scan
  inputs between flops of different clock leaves, and the repairs kept hold
  in hand at ends that met the margin.
- The payload gate (-0.83 mW in registers, -0.16 in the tree, -0.06 in
  logic, at run G against F): the power instance table gave the 547 input
  registers 1.08 mW, 5.4 times the mean register, as they loaded on every
  cycle; after the change they draw 0.41 mW with their gate, and the
  prefix logic that they feed no longer switches on idle cycles. Synthesis
  also gave 586 fewer cells of other logic at run G, which no change aimed
  at.

At the top, the trim of hold cells and the global route's setup repair kept
to failing paths took the top's cell area from 3,103.34 um2 (the same flow
on the new views without them) to 3,012.59 um2 (``runs/part-recovery.rst``,
runs top-G and T3).

Hold cells by class
-------------------

``make hold-classes`` on the routed partition's DEF (instances named
``hold*``, each classed by the first pin that its chain feeds):

=======  ======  ==========  ===========  =====  =====
Level    Scan    Port input  Macro input  Other  Total
         input
=======  ======  ==========  ===========  =====  =====
1.2      1,270   782         0            158    2,210
1.3      83      914         0            9      1,006
=======  ======  ==========  ===========  =====  =====

The scan-in class fell with the chain order: each chain now runs from its
latest clock leaf to its earliest, after one step into a later leaf at its
start. The "other" class at 1.2 held cells on nets that feed both a scan
input and logic. The port-input class stays: the port budgets count from
the register closest to the mean clock arrival, which shares no clock path
that the timer credits with the input registers, so the 5% derate on some
150 ps of tree takes most of the 20 ps minimum input delay. Its cause is
that constraint, which stays as specified.

Utilization
-----------

The routed partition holds 12,297 um2 of cells, macros and taps in its
25,020 um2 outline: 49.1% (``make check-part`` in the release run; 51.3% at
1.2). An outline at the planned 52% would take 23,648 um2, about 131.4 x
180 um at the same height. That outline is for a later derivative; this
release keeps 139 x 180 um, its pins and its abstract's pins.

Mutant survivors
----------------

The release draw of the sign-off command changed with the RTL:

=========  ==================  ====================================================
Level      Caught              Survivors and their answers
=========  ==================  ====================================================
partition  29 of 30; control   23 (``mop_drain.sv:112``, the grant load of
           19 of 20 (18 by     ``last_prim_block`` inverted) and 110 (the grant
           the design's own    load of ``last_word_block`` stuck at 1): the same
           bench alone)        changes as 1.2's 23 and 108, proved unobservable
                               under the partition's input contract by ``m23``
                               and ``m108`` (``make proofs``, in CI and ``make
                               signoff``); they stay survivors in the command's
                               count, which judges them with free inputs
top        30 of 30; control   98 (110's change in ``u_part2``): proved by
           19 of 20            ``m98`` at the top, as at 1.2
=========  ==================  ====================================================

Partition mutant 11 of 1.2's second draw (the clock gate of lane 15 of
stream 10's partial row never enabled) is answered by the lane-15 proof, and
its site is gone with the registers. The other survivors of that draw
(partition 2 and 4, top 93) were not drawn again for this release; their
reasons in ``doc/release-1.2.rst`` stand, unproved. A survivor of a trial
run's top draw before the payload gate, ``mop_alloc.sv:125`` (``dr_vbase``
loaded on every cycle, not only on a grant), did not recur in the release
draw; the partition reads ``dr_vbase`` only in the cycle that it samples
``dr_grant``, but that is not proved either.

Misses and open items
---------------------

- **Top setup at SS: +33.6 ps against +110.7 ps at 1.2** (met, but not as
  at 1.2). Three attempts are recorded in ``runs/part-recovery.rst``: the
  tree step's hold repair padding only missed ends (T1: the routed ECO did
  not close), the trim of surplus hold cells with the setup repair kept to
  failing paths (T3, this release: +33.6 ps), and global-route setup margins
  of 60 and 110 ps (T5, T6: +18.7 and +24.1 ps in the ECO check). The worst
  ends are port paths timed against the mean clock arrival (the
  ``ro_credit_ready`` output and ``lw_slot`` into ``u_input.open``), whose
  slack follows the top tree's shape; at 1.2 the worst were port paths too.
  It stays on the pending list (``top-setup``).
- ``mop_top:lvs:wells``, the ``tool:`` row, was read again with the sign-off
  command at version 1.6d: 1,228 partition n-wells without a tap (1,168 at
  1.2; the count follows which logic masters the partition and the top
  share, as ``runs/wells-cut.rst`` found). The project's own per-well tap
  count on the top's merged GDS stands in and passes (``make well-taps``:
  2,630 n-wells, 2 to 9 taps each). So the top is **not signed off** by the
  sign-off command.
- The BIST rule of Partition mop_part, which the lane-15 proof assumes, is
  kept by the spine's BIST start sequence but not proved at the top.
- The top's IR drop rose from 1.50% to 1.61% on VDD (limit 2%), beside a
  group of tree buffers at the north end of the spine; a trial layout with
  the same tree and more cells there reached 2.13%.
- The top's own hold cells number 2,003 (1,401 at 1.2), most on the lane
  inputs' paths into the spine; their cause is the specified 0 ps minimum
  input delay against a capture 5% later over the whole tree.
