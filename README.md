# cornelian-mop: mesh output packer

The mesh output packer of a GPU geometry cluster takes the vertex and
primitive outputs of mesh-shader workgroups from one 16-lane write bus,
squeezes out the inactive lanes, stages each workgroup in SRAM, and retires
the workgroups in API order into a 512-row ring that streams one 512-bit row
a cycle to primitive setup. It is built in ASAP7 at 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as one top level, `mop_top`, holding the spine logic, the ring
and four copies of one hardened partition, `mop_part`, with March C- memory
BIST on all 24 SRAMs and full scan.

![Routed top mop_top](doc/images/mop_top.png)

*The routed top of release 1.3 (commit 2a811f1, 358.02 x 364.5 um): four
partitions with their placement (blue) and clock trees (gold), the east pair
mirrored, the eight ring SRAMs (green) in the 80 um spine, and the pin edges
(red). In `doc/images/`, from the same run: `mop_part.png` (the routed
partition) and `mop_top_congestion.png` (the top's first global route).*

## Status

**Release 1.3 is commit 2a811f1.** Every figure below comes from one run of
`make signoff` on a clean clone of that commit with an empty build folder
(both layouts, the top's ECO, sign-off with `--record` at both levels, the
project's own checks, tests and proofs: 18 of 18 steps passed in 78 min
40 s), the `--release` runs of both levels on that build, and `make handoff` from it. The log excerpts are
in `runs/release-1.3.rst`, and the release notes, with the recovery by cause
and the hold cells by class, in `doc/release-1.3.rst`; the layouts that led
there are in `runs/part-recovery.rst`. Releases 1.2 (commit 8e772b3,
`doc/release-1.2.rst`), 1.1 (commit 2cb77b7, `doc/release-1.1.rst`) and 1.0
(commit 56ede64, `doc/release-1.0.rst`) stay named; each rebuilds from its
own commit with `make signoff`. For this release only 1.2's layouts were
built again, which gave its top's cell area to the digit; 1.1 and 1.0 were
not rebuilt.

## Release 1.3

| Level | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed |
| `mop_top` | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same `tool:` row; nothing may be open under the release bars) |

Release 1.3 recovers area and power in the partition, which the top builds
four times, and takes the new partition views into the top. The
constraints, the limits and the testbench are those of release 1.2.

- Lane 15 of the assembler's partial rows is removed (512 flip-flops and 16
  clock gates per partition). A SymbiYosys proof on the 1.2 assembler shows
  that no port reads it under the partition's input contract and a BIST
  rule that the specification now states (`make proofs-lane15`, in `make
  signoff`), and its probe fails as it should. The rule is kept by the
  spine's BIST start sequence but is not proved at the top.
- The partition's input register loads the beat payload (533 flip-flops)
  only on `lw_valid`, through one clock gate; the payload is read only by a
  stage that loads on a valid beat.
- Each assembler word gate drives its 32 registers through one clock buffer
  in place of four; the scan chains are dealt a clock leaf at a time and run
  from their latest leaf to their earliest; the partition's hold repairs pad
  only the ends under the hold margin, now 15 ps (`tools/`).
- At the top's global route, hold cells that the tree step's repair added on
  placement estimates are removed where their chain keeps 15 ps of hold at
  both corners without them, and that stage's setup repair changes only the
  cells of failing paths (`tools/`).
- The partition's specification states its reset timing, the timing of
  `err` and the BIST rule (`doc/interface.rst`, Partition mop_part).

| Figure (release run) | 1.2 | 1.3 | Target |
|---|---|---|---|
| Partition `cell_area_um2` | 7,158.07 | 6,611.52 | at most 6,870: met |
| Partition `power_mw` | 31.34 | 29.90 | at most 30.70: met |
| Partition hold cells | 2,210 | 1,006 | at most 1,100: met |
| Partition setup at SS (func, bist, shift) | +30.3 ps | +44.6 ps | not below +30.3: met |
| Partition hold at FF | +11.0 ps | +11.5 ps | met |
| Top `cell_area_um2` | 3,092.81 | 3,012.59 | at most 3,092.81: met |
| Top `power_mw` | 193.55 | 187.11 | below 193.55: met |
| Top setup at SS | +110.7 ps | +33.6 ps | as at 1.2: **missed** (met, but lower; see Open items) |
| Top hold at FF | +6.1 ps | +7.5 ps | met |
| Flat timing, port groups | 12 of 12, all met | 12 of 12, all met | met |

The partition's utilization is 49.1% of its unchanged 25,020 um2 outline;
52% would take 23,648 um2, an outline left for a later derivative. The
recovery by cause and the hold cells by class are in `doc/release-1.3.rst`.

## Release 1.2

| Level | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed |
| `mop_top` | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same row; nothing may be open under the release bars) |

Release 1.2 changes the verification only. The RTL, constraints, layout
scripts and limits are those of 1.1, and so is the layout: both DEFs are
byte-identical to 1.1's, and the GDS streams match once their dates are set
to zero (`make layout-digests`). The five mutants that survived at 1.1 are
now each caught by a test or proved unobservable under legal inputs:

- Partition 111 (the BIST write enable of the first staging macro stuck on)
  is caught by the new bench run `test=bist_fault`, which places a
  read-disturb fault and a stuck bit in the macros' simulation model.
- Partition 106 (the drain's `empty` flag without its reset) shows only to
  a grant in the last cycle of a reset, which the partition's specification
  allows and the spine never sends. The new bench of the partition alone
  (`tests/part/mop_part_tb.sv`) catches it; the sign-off command counts that
  bench outside the release bars, so under them 106 still survives.
- Partition 23 and 108 and top 98 (the drain's copies of its last block
  numbers, loaded at the wrong time) are proved unobservable with
  SymbiYosys k-induction (`make proofs`): at the partition under its input
  contract from the interface specification, at the top under the top's own
  reset and mode rules with that contract proved at `u_part2`. Each proof is
  seen to fail on a variant that a legal input distinguishes (`make
  proofs-probe`). They stay survivors in the sign-off command's count,
  which judges them with free inputs (`runs/mutant-proofs.rst`).

A second draw (`--seed 2`) probed the bench: on the 1.1 bench the
partition caught 25 of 30, below the bar; on this release's, 27 of 30 and
19 of 20 (18 of 20 by the design's own bench alone), the top 30 of 30 and
19 of 20. Four of that draw's survivors
(partition 2, 4 and 11, top 93) are listed with reasons in
`doc/release-1.2.rst`, not answered by a test or a proof.

- **Closed:** everything but one row, as at 1.1. Setup, hold, port register
  skew, IR drop, DRC, equivalence, gate simulation, coverage, mutants and
  the levels check pass at both levels; flat timing of both levels meets in
  all twelve mode and corner pairs; the hand-off views pass their checks
  (`doc/handoff-1.2-manifest.txt`).
- **Open:** `mop_top:lvs:wells`, a `tool:` row of `signoff/pending`, read
  again with the sign-off command at version 1.6d: 1,168 partition n-wells
  without a tap, as at 1.1. Its verdict follows the tap cell's master (the partition's R against the top's L, the
  same shapes), not the layout, and a block of nine logic cells shows the
  same (`runs/wells-cut.rst`). The project's own per-well tap count on the
  top's merged GDS stands in and passes (`make well-taps`, in `make
  signoff`). So the top is **not signed off** by the sign-off command; see
  Open items.

The RTL is frozen at commit `11bd72f` (`doc/plan.rst`, RTL freeze), apart
from the assertion `a_fill_holds` added to `mop_drain.sv` for release 1.0,
which leaves the synthesized netlist byte-identical.

## Targets and results

Each figure names the run that made it. "Release run" is `make signoff` at
commit 2a811f1 (layout and sign-off both made there; `runs/release-1.3.rst`).
The 1.2 figures, which equal 1.1's, are in `doc/release-1.2.rst` and beside
this release's in `doc/release-1.3.rst`; the 1.0 figures are in
`doc/release-1.0.rst`. Timing figures
rest on the kit's typical-only SRAM model, derated 10%, so they are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps at SS with 5% OCV, hold at FF | setup +44.6 ps, hold +11.5 ps in func, bist and shift | release run, partition sign-off |
| Core clock, top | 943 ps at SS with 5% OCV, hold at FF | setup +33.6 ps at SS (+110.7 at 1.2: listed as missed), hold +7.5 ps at FF, in func, bist and shift | release run, top sign-off (`runs/top-clock-eco.rst`, `runs/top-partition-clock.rst` and `runs/part-recovery.rst` for how) |
| Uncertainty | setup 30 ps, hold 8 ps | in every mode's SDC | `constraints/` |
| Modes | func, bist, shift (and capture) | all four timed at SS, TT and FF | release run: top sign-off and `make eco-top` |
| I/O delays | budgets from the mean clock arrival | lane write 380 ps, ring output and credit 470 ps, APB 4 ns, scan 283 ps (test clock 4 ns), 0 ps hold; port registers within 26.6 / 24.0 / 21.8 ps of the mean at SS / TT / FF (window 47.15 ps) | release run, top sign-off |
| Flat timing, both levels | func, bist, shift, capture at SS, TT, FF | met in all twelve: func setup +21.8 ps at SS, hold +7.8 ps at FF; shift hold +7.8 ps at FF; every loaded net annotated; every partition port group met (tightest: `u_part1`'s scan outputs, +27.9 ps of setup at SS; the drain data groups +133.5, +87.8, +66.0 and +187.5 ps) | release run: `make flat-top`, `make port-budgets` (`runs/flat-timing.rst` for how) |
| Utilization | partitions 52%, spine 50% | partition 49.1% (an outline at 52% would be 23,648 um2; it stays 25,020), spine 47.4%, routed | `make check-part` and `make check-top` in the release run (`runs/part-outline-139.rst` for the outline) |
| Channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | partition signals to M6, top M2 to M7, supply M8 and M9 | sign-off routing checks |
| SLVT share | at most 35% | partition 1.1%, spine 11.7% | `make check-part` and `make check-top` in the release run |
| Static IR drop, each rail | 3% shared: top 2.0%, partition 1.0%, 2.5 mW a macro | top VDD 1.61%, VSS 1.57%; partition VDD 0.24%, VSS 0.80% | release run, both sign-off runs |
| Scan chains with clock gating | at most 300 flops a chain | partition 48 of 255 or 256; spine 13 of 265 or 266 and one APB chain of 65; clock gates take the test enable; 206 chains flushed | release run: `make scan-top` (`runs/top-scan-domains.rst`) |
| BIST at macro inputs | at most one mux level, read taps after the capture flop | one 2:1 select at each macro input (`rtl/mop_sram.sv`) | release run: `make test-bist` and `make test-bist-netlist`, 24 of 24 stuck bits flagged on the RTL and on the routed netlists of both levels (`runs/bist-netlist.rst`) |
| Lane write to staging, every partition | at most 8 edges | 6 | release run: `make test-probe` |
| Grant to row out, every partition | at most 10 edges | 9 | release run: `make test-probe` |
| Sustained row rate, full workgroups | at most 276 cycles | 241 cycles | bench `test=workload` in both sign-off runs of the release run |
| Cells as placed, taps and fill apart | about 112,000 (24,000 a partition, 16,000 spine) | 157,464: 33,337 a partition (1,006 hold cells, 3.0%; 2,210 at 1.2), 24,116 spine (2,003 hold cells, 8.3%; 1,401 at 1.2) | release run, both sign-off runs (hold cells: instances named hold* in its DEFs); `doc/plan.rst`, Sizes |
| `die_area_um2` | partition at most 25,020, top at most 130,500 | 25,020 and 130,498 | release run, both sign-off runs |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (and `--release` PASS); top OPEN, lvs wells only, a `tool:` row | release run; `runs/signoff.csv`, `signoff/pending` |

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and reference model |
| `tests/` | BIST, scan and latency probe tests, the bench of the partition alone (`tests/part/`), the mutant proofs (`tests/formal/`), simulation models, and their inputs in `tests/cases/` |
| `model/` | Murphi models of the ring, allocator and credits (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`, and `capture` at the top) |
| `flow/` | Floorplan, pins, macros, power grid and stage hooks of each level |
| `scripts/` | The project's own checks: floorplan, clock groups, flat timing, hand-off views |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Tools

The sign-off command `signoff` judges the design; only its SIGNOFF PASS is
sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which step each one runs are in `tools/README.rst`. The layout
runs in OpenROAD-flow-scripts on the ASAP7 platform in `$FLOW_HOME`.
Verilator builds the testbench for sign-off. The mutant proofs need
SymbiYosys with Yosys, its yosys-slang front end and the Yices solver, all
installed on the build machine. Murphi models need the Debian package
`rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: quick sign-off (lock, design, bench, mutants, coverage), the mutant proofs, the partition's flow through global placement with equivalence, the early sign-off and the floorplan check, and the top's synthesis and early sign-off. Prints `N passed, N failed`. |
| `make signoff` | Both levels from a clean checkout to GDS (the top through its ECO stage), the sign-off command at each level, flat timing and the project's own tests (outside CI) |
| `make eco-top` | ECO rounds on the routed top: extraction, every mode at SS, TT and FF, repair and incremental routing until all meet |
| `make clocks-top` | The top's port register groups and clock domains at SS, TT and FF, and its hold cells by path class |
| `make flat-top` | Flat timing of both levels on their sign-off netlists and parasitics |
| `make handoff` | The hand-off views of both levels into `build/handoff`, with a manifest and `scripts/check_views.py` |
| `make bench` | Every testbench run in the simulator |
| `make proofs`, `make proofs-probe` | The proofs that mutants 23, 108 and 98 change no port under legal inputs, with cover tasks; and each proof's check failing on a variant that a legal input distinguishes (`runs/mutant-proofs.rst`) |
| `make layout-digests` | The DEFs' checksums and the GDS streams' checksums with their dates zeroed, which identify the layout |
| `make test-bist`, `make test-probe` | The BIST and latency probe tests |
| `make test-bist-netlist` | The BIST stuck-bit runs on the routed netlists of both levels |
| `make scan-top`, `make reset-top` | Scan shift through every chain, and four-state reset, on the top's netlist |
| `make model` | The Murphi models (outside CI) |
| `make flow-part`, `make flow-top` | Layout of the partition and the top |
| `make well-taps`, `make well-taps-probe` | The per-well tap count on the top's merged GDS, and its check on two GDS copies with one n-well's taps removed |
| `scripts/wells_cut.sh CPUS all` | The cut-down cases of the partition for the top's lvs wells item (`runs/wells-cut.rst`) |

## Open items

The sign-off command's open rows stand in `signoff/pending`, with the
project's own misses under keys without a colon.

- `mop_top:lvs:wells` is a `tool:` row, read again with the sign-off
  command at version 1.6d for this release: 1,228 partition n-wells without
  a tap (1,168 at 1.2). Cut down to one n-well, the partition passes drc and
  lvs at its own level and fails in a small top with nothing touching it.
  With its taps given the top's own tap master (L in place of R, the same
  shapes but for the threshold marker) the same well passes. A partition
  n-well fails exactly when it holds a logic cell of a master that the top
  also places, and that rule predicted the counts exactly at 1.2
  (`runs/wells-cut.rst`, `scripts/wells_cut.sh`). A small block of nine
  logic cells follows the same rule well for well: with R taps it fails in
  a small top with L taps, and passes with L taps or in an R-tapped top
  (`scripts/wells_case.sh`). The design is not changed for it. The
  project's own per-well tap count on the top's merged GDS stands in (`make
  well-taps`, in `make signoff`): 2,630 n-wells with 2 to 9 taps each. It is
  seen to fail on a GDS with one n-well's taps removed (`make
  well-taps-probe`).
- `top-setup` (missed): the top's setup slack at SS is +33.6 ps against
  +110.7 ps at release 1.2. Setup is met in every mode and corner, but not
  as at 1.2, after three recorded attempts (`runs/part-recovery.rst`, runs
  T1, T3, T5 and T6). Its worst ends are port paths timed against the mean
  clock arrival, whose slack follows the shape of the top's tree.
- The lane-15 proof assumes the BIST rule of Partition mop_part
  (`doc/interface.rst`); the spine's BIST start sequence keeps it, but that
  is not proved at the top.
- The spine keeps 2,003 hold cells (1,401 at 1.2), 1,525 of them on the
  lane inputs' paths into `u_input`, and the partition 914 on its port
  inputs. Both come from the specification's minimum input delay (0 ps at
  the top, 20 ps at the partition) against a capture 5% later over the
  whole tree; `doc/integration.rst` gives the sender hold time that would
  remove them (a note, not a budget).
- The layout's hold repairs pad only the ends that miss (`tools/`). At
  release 1.1 the ECO's round 0 missed hold on about 25 scan inputs of
  `u_part0` by up to 18.2 ps and round 1 mended them with 32 cells; at this
  release round 0 met every mode and corner. A layout change that puts more
  ends near zero can take more rounds.
- Mutant survivors of the release draw: partition 23 and 110 and top 98
  survive in the sign-off command's count and are proved unobservable under
  legal inputs (`make proofs`, `runs/mutant-proofs.rst`; 110 is the change
  that 1.2's draw numbered 108). The bars pass: 29 of 30 and 19 of 20 at the
  partition (18 of 20 by the design's own bench alone, which binds at a
  release), 30 of 30 and 19 of 20 at the top.
- Of 1.2's second draw (`--seed 2`), partition 11 is answered by the lane-15
  proof and its site is gone. Partition 2 and 4 and top 93 are not answered
  by a test or a proof: no port differed from the design's in any cycle of
  any bench run at 1.2, and `doc/release-1.2.rst` gives why no legal input
  should show them; none of this is proved, and that draw was not repeated
  for this release.
