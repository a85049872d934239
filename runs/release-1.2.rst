Release 1.2: make signoff and the release runs
==============================================

The release commit is 8e772b3. A clean clone of it, with ``build`` linked to
an empty folder, ran ``make signoff`` from 08:04 to 09:08 (63 min 53 s): both
layouts from synthesis, the top's ECO, the sign-off command with
``--record`` at both levels, and the project's own checks, tests and
proofs. On that build ``signoff run signoff/LEVEL.toml --release -j N --out
build/signoff/LEVEL_release`` then ran at both levels, the partition while
the top's checks and proofs still ran, and ``make handoff`` wrote the views.
The tree was clean after ``make signoff``: both ``--record`` runs rewrote
``runs/signoff.csv`` with the same contents.

make signoff
------------

::

  === signoff-part
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === signoff-top
  OPEN  lvs          6 of 7 items passed, 470 s
          fail wells: 1168 n-wells reach no tap (fill every row): 266.058,334.44 um, ... and 1163 more [open: tool: ...]
  SIGNOFF OPEN mop_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  === well-taps
  well_taps: build/top/final/mop_top.gds (mop_top): 2630 n-wells, 14656 taps, taps per n-well 2 to 9, 0 n-wells without a tap
  === flat-top
  flat func SS setup_wns_ps 29.9 setup_tns_ps 0.0 hold_wns_ps 19.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat func FF setup_wns_ps 239.9 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  flat shift FF setup_wns_ps 5476.3 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0 unannotated 0 partial 0 unloaded 959
  === port-budgets
  budget func SS u_part1 scan output pins 48 timed 48 setup_ps 81.2 ...
  === test-bist-netlist
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass
  === proofs
  proofs: m23 passed in 12 s: 1 successful proof by k-induction
  proofs: m108 passed in 11 s: 1 successful proof by k-induction
  proofs: cover passed in 18 s: 3 reached cover statement
  proofs: m98 passed in 12 s: 1 successful proof by k-induction
  proofs: top_cover passed in 59 s: 3 reached cover statement
  === proofs-probe
  proofs-probe: m23_probe fails as it should (19 s): failed assertion drain_mutant_proof._witness_.assert_6143 at drain_compare.svh:78.5-78.43 step 13
  proofs-probe: m108_probe fails as it should (484 s): failed assertion drain_mutant_proof._witness_.assert_6144 at drain_compare.svh:78.5-78.43 step 31
  proofs-probe: m98_probe fails as it should (609 s): failed assertion top_mutant_proof._witness_.assert_25274 at drain_compare.svh:79.5-79.76 step 40
  === layout-digests
  670b48dd2abe95a56a9f7beee7dd428b1a353b8c2a6c5d5ac2dfa38697bbf33f  build/part/final/mop_part.def
  0fc9a903c65ccf280dc9be9e5c87cb20e8db9bf098254c542f2f22d8cbe916db  build/top/final/mop_top.def
  bc4116b03ce438bd12443ffb7217c705457593de2fc1bff986e0b2828c5f1876  build/part/final/mop_part.gds
  8e5c20c97e7f71ed12802b2410147e70f23981098bc0a566c113efa2c8231421  build/top/final/mop_top.gds
  2b81ceebfe1b69c9b99e31a4bbfb7fb17164f8e63da432aa9b28be3339be148b 6740983 build/part/final/mop_part.gds
  519111566e97df407d4a10212d71340d3ad2e11375d681ae1d64423f5d4e6e55 12926217 build/top/final/mop_top.gds
  17 passed, 0 failed

The sign-off runs' mutant, coverage and bench lines::

  mop_part  PASS  bench        15 of 15 items passed
            PASS  coverage     lines 100 % (307 of 307), branches 100 % (118 of 118)
            PASS  gatesim      24 of 24 items passed
            PASS  mutants      96.667 % (at least 85), 29 of 30 caught; 95 % (at least 70), 19 of 20 caught
                  note: all: 96.7% by the design's own bench alone, which is what binds at a release
                  note: survivor 23 (all): rtl/mop_drain.sv:112: u_input.grant inverted as the condition of 'if (grant) begin', in the logic of u_drain.last_prim_block
                  note: control: 90.0% by the design's own bench alone, which is what binds at a release
                  note: survivor 108 (control): rtl/mop_drain.sv:112: u_input.grant stuck at 1 as the condition of 'if (grant) begin', in the logic of u_drain.last_word_block
  mop_top   PASS  bench        17 of 17 items passed
            PASS  coverage     lines 99.49 % (780 of 784), branches 99.373 % (317 of 319)
            PASS  gatesim      24 of 24 items passed
            PASS  mutants      100 % (at least 85), 30 of 30 caught; 95 % (at least 70), 19 of 20 caught
                  note: survivor 98 (control): rtl/mop_drain.sv:112: u_part2.u_input.grant stuck at 1 as the condition of 'if (grant) begin', in the logic of u_part2.u_drain.last_word_block

The partition's control score of 19 of 20 counts the bench of the partition
alone, which caught 106; the design's own bench gives 18 of 20, which is
the figure under the release bars. The twelve bench runs took 7.2 s of
simulation at the partition and 7.4 s at the top.

Layout against 1.1
------------------

The same target on the 1.1 release build (``make layout-digests
BUILD=``\ that folder) gave::

  670b48dd2abe95a56a9f7beee7dd428b1a353b8c2a6c5d5ac2dfa38697bbf33f  mop_part.def
  0fc9a903c65ccf280dc9be9e5c87cb20e8db9bf098254c542f2f22d8cbe916db  mop_top.def
  3e2a379f0884bea6a4399f8663bd08ac169699b8476aba1e7c76fdb67b43a6b8  mop_part.gds
  f7d17f0a90c80defdcaa790b9748445aa340689412cfb18c2f9799dbed91caf2  mop_top.gds
  2b81ceebfe1b69c9b99e31a4bbfb7fb17164f8e63da432aa9b28be3339be148b 6740983 mop_part.gds
  519111566e97df407d4a10212d71340d3ad2e11375d681ae1d64423f5d4e6e55 12926217 mop_top.gds

Both DEFs are byte-identical. The plain GDS checksums (3e2a379f and
f7d17f0a in ``doc/handoff-1.1-manifest.txt``) differ from 1.2's, because the
stream writer stamps the date of writing into the library and each
structure; with those dates set to zero, both streams match record for
record. On the 1.0 release build the same digest gives the same partition
(2b81ceeb) and a different top (731f6515), whose layout did differ.

Release runs
------------

::

  signoff run signoff/mop_part.toml --release -j 6
  SIGNOFF PASS mop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

  signoff run signoff/mop_top.toml --release -j 9
  FAIL  lvs          6 of 7 items passed, 482 s
          fail wells: 1168 n-wells reach no tap (fill every row): 266.058,334.44 um, ...
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL mop_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The partition's run took about 28 minutes, the top's about 22. Under the
release bars nothing may be open, so the top's ``tool:`` row of lvs wells
fails there; it is the only item that failed, with the same 1,168 n-wells
as at 1.1.

Second draw
-----------

``signoff run --only mutants --seed 2`` at both levels, each into its own
folder, on the release commit::

  mop_part  PASS  mutants  90 % (at least 85), 27 of 30 caught; 95 % (at least 70), 19 of 20 caught
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 2 (all): rtl/mop_staging.sv:92: '!bist_we' stuck at 1, in the logic of u_staging.bist_read
            note: survivor 4 (all): rtl/mop_rotate.sv:66: u_rotate.over stuck at 0 in 'over && (4'(l) < offset)', in the logic of u_rotate.keep
            note: survivor 11 (all): rtl/mop_clock_gate.sv:9: u_assembler.g_stream[10].g_word[15].u_gate.enable stuck at 0 at pin ENA of u_assembler.g_stream[10].g_word[15].u_gate.u_icg
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 108 (control): rtl/mop_drain.sv:112: u_input.grant inverted as the condition of 'if (grant) begin', in the logic of u_drain.last_prim_block
  mop_top   PASS  mutants  100 % (at least 85), 30 of 30 caught; 95 % (at least 70), 19 of 20 caught
            note: survivor 93 (control): rtl/mop_drain.sv:190: u_part0.u_input.grant stuck at 1 as the condition of 'grant ? has_rows : (row_valid && !row_wait && !row_last)', in the logic of u_part0.u_drain.read

On the 1.1 bench the same draw gave 25 of 30 (below the bar) and 18 of 20
at the partition, with survivors 0, 2, 4, 8, 11, 91 and 108, and 29 of 30
and 19 of 20 at the top, with survivors 0 and 93. ``doc/release-1.2.rst``
gives each survivor's answer.

make handoff
------------

::

  check_views mop_part: 18 passed, 0 failed
  check_views mop_top: 19 passed, 0 failed
  commit 8e772b3283c54f4f94ff64ff511ba623f53db0df
  tree clean

The manifest is ``doc/handoff-1.2-manifest.txt``. Against
``doc/handoff-1.1-manifest.txt``, every view has the same size and every
LEF, Liberty, netlist and SDC the same checksum. The GDS streams differ only
in their dates, as above, and the SPEF files only in their ``*DATE`` line
(compared with that line left out).

What was not run
----------------

- The sign-off command's mutant check was not run with the 1.1 draw on the
  intermediate benches; the kills of 111 and 106 were first shown on the
  1.1 draw's mutated netlist with a bench built by hand, and are confirmed
  by this release's sign-off runs.
- The release runs do not count the bench of the partition alone, by the
  sign-off command's rule for extra benches.
