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

*The routed top of release 1.7 (338.58 x 364.5 um): four partitions with
their placement (blue) and clock trees (gold), the east pair mirrored, the
eight ring SRAMs (green) in the 75.816 um spine, and the pin edges (red).
In `doc/images/`, from the same run: `mop_part.png` (the routed
partition), `mop_top_clock.png` (the top's clock tree alone) and
`mop_top_congestion.png` (the top's first global route). `mop_top_eco1.png`
is from release 1.6 (the spare cells of both levels in yellow and ECO 1's
16 rerouted nets in magenta).*

## Status

**Release 1.7 is commit 758e749.** Every figure below comes from one run of
`make signoff` on a clean clone with an empty build folder (both layouts,
the top from ECO 1's patched sources and through its ECO rounds, the
sign-off command with `--record` at both levels, and the project's own
checks, tests and proofs), the `--release` runs of both configurations on
that build, and `make handoff` from it, unless a figure names another run.
`make signoff` passed all 26 of its steps. The log excerpts are in `runs/release-1.7.rst` and the release notes in
`doc/release-1.7.rst`. Releases 1.6 (commit 3f0f32f, `doc/release-1.6.rst`),
1.5 (commit 42dc594), 1.4 (commit 05a84d8), 1.3 (commit 2a811f1), 1.2
(commit 8e772b3), 1.1 (commit 2cb77b7) and 1.0 (commit 56ede64) stay named;
each rebuilds from its own commit with `make signoff`, against the limits
of that commit. For this release none of them was built again.

The design is not signed off: the top is SIGNOFF OPEN on the lvs wells
`tool:` row alone (see Open items), and the partition gives SIGNOFF PASS.
Closed in this release: the register bridge's response under a core reset
and the timing of `scan_en` in shift at both levels and in flat timing.
Open: the wells `tool:` row, the top's power against release 1.3's (now
0.16 mW over), and the top's global-route overflow (now 354 tracks).

Since release 1.7, the Interface specification and the integration notes
give `presetn` a minimum of 4 `pclk` cycles and 12 `clk` cycles, with
`clk` running through either reset. A slow or stopped `clk` could
otherwise let the core acknowledge an abandoned access after `presetn`
rose, and the next access then completed with that access's response and
was never done. The RTL is unchanged, so every figure above and below is
still release 1.7's. The bench of the bridge under an APB reset (`make
test-apb-reset`, 44,800 cases, `runs/apb-reset-length.rst`) passes at the
new length and fails at the old one.

## Release 1.7

| Configuration | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed (lock and record included) |
| `mop_top` | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same `tool:` row; nothing may be open under the release bars) |

Release 1.7 lays the top out again. The partition's layout is release
1.6's, rebuilt from the same sources and equal in every figure.

- The register bridge keeps an acknowledge through a core reset while its
  request is still high, so the core no longer runs an access a second time
  after the reset and the read response stays still until the APB side
  loads it. The bench of the bridge alone (`make test-bridge`) runs 6,800
  cases; before the fix 2,265 of 3,400 reads saw the response change, and
  it now passes (`runs/bridge-reset.rst`).
- `scan_en` is timed in shift at both levels as a `scan_clk` input with
  the test ports' 4 ns, and shift times the capture paths with it. At the
  top it has +3,758.8 ps of setup at SS and +39.3 ps of hold at FF in flat
  timing, so a change up to 7.7 ns after the clock's edge is taken
  (`runs/scan-en.rst`; Integration notes, Test).
- The top is synthesized and laid out from the sources with ECO 1's patch
  (`ID` 0x4D4F5002, `STATUS[6]` BIST busy). ECO 1's metal-only change on
  release 1.6's base (`eco/eco1/edits.tcl`, `make eco1-top`,
  `signoff/mop_top_eco1.toml`) names that base's cells, so it stays in the
  tree and runs at release 1.6's commit, 3f0f32f, outside `make signoff`
  and CI.
- The Interface specification, the integration notes and the protocol
  models' decisions were corrected where they were silent or wrong about
  the design (`doc/release-1.7.rst`).

## Release 1.6

| Configuration | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed (lock and record included) |
| `mop_top` (base) | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same `tool:` row; nothing may be open under the release bars) |
| `mop_top_eco1` (released top) | SIGNOFF OPEN: 29 passed (frozen included), lvs open | SIGNOFF FAIL: 30 passed, lvs failed (the same `tool:` row) |

Release 1.6 puts spare cells into the base layers of both levels and makes
the first change after the base layers, ECO 1, in metal on the routed top.
ECO 1 makes `ID` read 0x4D4F5002 and `STATUS[6]` read BIST busy (Interface
specification, APB interface and registers). The RTL, constraints,
outline, partition pins and limits are release 1.5's; the ECO's RTL and
testbench change is a patch in `eco/eco1/` that make applies to a copy.
The plan's Spare cells and ECO sections were read by a reviewer with only
the requirements and the plan, and the nine findings are R6-1 to R6-9 of
`doc/design_review.rst`.

- Spares: clusters of 14 tied cells (gates, a flip-flop and both ties) on a
  40 um grid over the logic rows and at the control logic, 11 in a
  partition (154 cells) and 24 in the spine (336 cells), placed by a layout
  stage after global placement (`flow/common/spares.tcl`) and counted by
  `make spares-part` and `make spares-top`. Without them the partition
  holds 6,592.38 um2 of cells (51.92%) and the top 2,945.61 um2 (49.75%);
  with them 6,608.41 (51.99%) and 2,980.60 (49.87%).
- How an ECO is built and signed off: the patch in `eco/NAME/` is applied
  to a copy (`make eco1-source`), its testbench runs there, the edit script
  reconnects spares on the routed base and is proved equal to the patched
  RTL before routing, the router routes only the changed nets with every
  other net held (`make eco1-top`, `runs/eco1-route.rst`), `make
  eco1-frozen` compares the layers, and `signoff/mop_top_eco1.toml` signs
  it off with the top's limits, a `[frozen]` table and its own targets. At
  release 1.6 all of it ran in `make signoff`.
- ECO 1 took 6 spare gates of two clusters and one tie, and rerouted 16
  nets on M1 to M6 (its cone spans both lanes of the spine); no cell was
  added, removed, moved or resized (`runs/eco1.rst`).

## Release 1.5

| Level | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed (lock and record included) |
| `mop_top` | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same `tool:` row; nothing may be open under the release bars) |

Release 1.5 rebuilds the clock trees of both levels on release 1.4's RTL,
constraints, outline and limits. The spine's registers now sit 420 ps
after the `clk` pin at SS (709 ps at 1.4), and the spread over all
registers fell from 208 to 69 ps. The clock plan is in `doc/plan.rst`
(Clock tree), and a review of it before layout gave eight findings, R5-1
to R5-8 of `doc/design_review.rst`.

- The partitions' clock pins hang on a planned trunk from the clock select
  (`flow/mop_top/partition_trunk.tcl`), and the spine's tree starts from a
  buffer at the middle of its registers; every tree buffer of both levels
  is SLVT. The partition's own tree fell from 276 to 167 ps at SS.
- `make clock-latency` splits the latency by segment at SS, TT and FF, and
  its probe fails on a bad input; both run in `make signoff`.
- The lane input registers split at the spine's centre line, which cut the
  top's first global route's overflow (`runs/top-grt-lanes.rst`).
- The top's ECO rounds go on to the top's targets, 34 ps of setup and 5 ps
  of hold (`tools/`).

| Figure (release run) | 1.4 | 1.5 | Target |
|---|---|---|---|
| `clk` latency at SS, spine mean (`make clock-latency`) | 709.1 ps | 420.0 ps | at most 500, aiming at 400: met |
| `clk` latency at TT / FF, spread at SS | 510.6 / 398.0 / 207.7 ps | 336.5 / 292.3 / 68.7 ps | recorded: met |
| Port registers from their mean, SS / TT / FF | 45.5 / 31.1 / 23.5 ps | 15.6 / 13.7 / 16.7 ps | within 47.15: met |
| Top setup at SS, every mode | +23.4 ps | +76.0 ps | not below +33.6: met |
| Flat func setup at SS | +11.6 ps | +60.0 ps, 12 of 12 | not below +21.8: met |
| Top hold at FF | +0.2 ps | +8.9 ps | not below +5.0: met |
| Top hold cells | 1,592 | 1,422 | at most 1,401: **missed** |
| Top `cell_area_um2` / `power_mw` | 3,017.39 / 187.72 | 3,026.59 / 187.69 | at most 3,012.59 / 187.11: **missed** |
| Top global route before detailed routing | 1,648 tracks over | 713 tracks over | none: **missed** |
| Top IR drop, VDD / VSS | 1.55% / 1.50% | 1.55% / 1.50% | at most 2.0%: met |
| Partition / spine utilization | 52.0% / 50.0% | 51.8% / 50.0% | 51 to 53% / 49 to 51%: met |
| Partition setup at SS / hold at FF | +86.9 / +12.3 ps | +94.4 / +5.5 ps | not below +44.6 / met: met |
| Partition `cell_area_um2` / `power_mw` / hold cells | 6,611.45 / 29.91 / 1,080 | 6,560.93 / 29.89 / 359 | at most 6,744 / 30.50 / 1,100: met |

## Release 1.4

Release 1.4 is commit 05a84d8; its figures come from its own release run (`doc/release-1.4.rst`).

| Level | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 27 checks passed (lock not applicable in the clone) | SIGNOFF PASS, 29 passed (lock and record included) |
| `mop_top` | SIGNOFF OPEN: 27 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same `tool:` row; nothing may be open under the release bars) |

Release 1.4 is a derivative outline of release 1.3's RTL. The partitions
stand at the specification's 52% utilization (131.382 x 180 um, 52.0%) and
the spine at 50% (75.816 um wide, 50.0%), which takes the die from
358.02 x 364.5 um to 338.58 x 364.5 um (123,412 um2). The outline is
derived in `doc/plan.rst` (Floorplan) and held in one file,
`flow/outline.mk`; a review of it before any layout gave six findings, R4-1
to R4-6 of `doc/design_review.rst`. The RTL, the sign-off constraints and
every limit but the two `die_area_um2` goals are those of release 1.3.

- The top's hold repair starts at global route, on the whole tree and after
  the partitions' clock chains; the tree step repairs setup only, and the
  trim of its hold cells is gone. The top's hold cells fell from 2,003 to
  1,592 (`make hold-classes-top`).
- At global route, a clock gate of port registers more than 25 ps after
  the mean takes its clock from up its own branch of the tree, which keeps
  the ring's output and write-data registers in the port window.
- The BIST rule of Partition mop_part, which the lane-15 proof assumes, is
  proved at all four partitions under the top's input rules (`make
  proofs-bist-rule`), and no partition port reads `dr_vbase` outside a grant
  (`make proofs-vbase`); each probe fails as it should.

| Figure (release run) | 1.3 | 1.4 | Target |
|---|---|---|---|
| Partition utilization | 49.1% | 52.0% | 51 to 53%: met |
| Spine utilization | 47.4% | 50.0% | 49 to 51%: met |
| `die_area_um2`, partition / top | 25,020 / 130,498 | 23,649 / 123,412 | at most 23,700 / 124,100: met |
| Partition setup at SS / hold at FF | +44.6 / +11.5 ps | +86.9 / +12.3 ps | not below +30.3 / met: met |
| Partition `cell_area_um2` / `power_mw` | 6,611.52 / 29.90 | 6,611.45 / 29.91 | at most 6,744 / 30.50: met |
| Partition hold cells | 1,006 | 1,080 | at most 1,100: met |
| Top setup at SS | +33.6 ps | +23.4 ps | not below +33.6: **missed** |
| Top hold at FF | +7.5 ps | +0.2 ps | met |
| Top hold cells | 2,003 | 1,592 | at most 1,401: **missed** |
| Top `cell_area_um2` / `power_mw` | 3,012.59 / 187.11 | 3,017.39 / 187.72 | not above 1.3's: **missed** |
| Flat timing, func setup at SS | 12 of 12, +21.8 ps | 12 of 12, +11.6 ps (scan output of `u_part3`): setup **missed** | 12 of 12, not below +21.8 |
| Top IR drop, VDD / VSS | 1.61% / 1.57% | 1.55% / 1.50% | at most 2.0%: met |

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
  spine's BIST start sequence, and is proved at the top since release 1.4
  (`make proofs-bist-rule`).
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

Each figure names the run that made it. "Release run" is `make signoff` of
release 1.7 (layout and sign-off both made there; `runs/release-1.7.rst`).
The 1.6 figures are beside this release's in `doc/release-1.7.rst`, and the
earlier ones in the release notes of 1.0 to 1.6. Timing figures rest on the
kit's typical-only SRAM model, derated 10%, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps at SS with 5% OCV, hold at FF | setup +79.0 ps, hold +6.0 ps in func, bist and shift | release run, partition sign-off |
| Core clock, top | 943 ps at SS with 5% OCV, hold at FF | setup +49.2 ps at SS, hold +10.1 ps at FF, in func, bist and shift | release run, top sign-off (`runs/spares.rst` for the ECO rounds) |
| Uncertainty | setup 30 ps, hold 8 ps | in every mode's SDC | `constraints/` |
| Modes | func, bist, shift (and capture) | all four timed at SS, TT and FF | release run: top sign-off and `make eco-top` |
| I/O delays | budgets from the mean clock arrival | lane write 380 ps, ring output and credit 470 ps, APB 4 ns, scan 283 ps (test clock 4 ns, `scan_en` included), 0 ps hold; `clk` port registers within 18.9 / 15.6 / 14.7 ps of the mean at SS / TT / FF (window 47.15 ps), `scan_clk`'s within 21.4 / 15.6 / 16.5 ps | release run, top sign-off |
| Clock latency at the `clk` pin | (plan: at most 500 ps at SS) | spine's registers 396.5 / 311.6 / 267.2 ps after the pin at SS / TT / FF, all registers within 57.0 / 53.4 / 52.3 ps | release run: `make clock-latency` |
| Flat timing, both levels | func, bist, shift, capture at SS, TT, FF | met in all twelve, func setup +46.8 ps at SS, hold +7.5 ps at FF (shift and capture); `scan_en` in shift +3,758.8 ps setup at SS, +39.3 ps hold at FF; every loaded net annotated; every partition port group met | release run: `make flat-top`, `make port-budgets` (`runs/flat-timing.rst` for how) |
| Utilization | partitions 52%, spine 50% | partition 51.99% with spares, 51.92% without (131.382 x 180 um); spine 49.83% with, 49.71% without (75.816 um wide), routed | `make check-part` and `make check-top` in the release run; `doc/plan.rst`, Floorplan |
| Channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | partition signals to M6, top M2 to M7, supply M8 and M9 | sign-off routing checks |
| SLVT share | at most 35% | partition 2.6%, spine 11.4% | `make check-part` and `make check-top` in the release run |
| Static IR drop, each rail | 3% shared: top 2.0%, partition 1.0%, 2.5 mW a macro | top VDD 1.55%, VSS 1.80%; partition VDD 0.37%, VSS 0.86% | release run, both sign-off runs |
| Scan chains with clock gating | at most 300 flops a chain | partition 48 of 244 or 245; spine 13 of 265 or 266 and one APB chain of 65; clock gates take the test enable; 206 chains flushed, longest 266 | release run: `make scan-top` (`runs/top-scan-domains.rst`) |
| BIST at macro inputs | at most one mux level, read taps after the capture flop | one 2:1 select at each macro input (`rtl/mop_sram.sv`) | release run: `make test-bist` and `make test-bist-netlist`, 24 of 24 stuck bits flagged on the RTL and on the routed netlists of both levels (`runs/bist-netlist.rst`) |
| Lane write to staging, every partition | at most 8 edges | 6 | release run: `make test-probe` |
| Grant to row out, every partition | at most 10 edges | 9 | release run: `make test-probe` |
| Sustained row rate, full workgroups | at most 276 cycles | 241 cycles | bench `test=workload` in both sign-off runs of the release run |
| Cells as placed, taps and fill apart | about 112,000 (24,000 a partition, 16,000 spine) | 155,990: 33,114 a partition (154 spares, 437 hold cells), 23,534 spine (336 spares, 1,272 hold cells, 5.4%; 1,257 at 1.6) | release run: `make check-part`, `make check-top`, `make hold-classes`, `make hold-classes-top`; `doc/plan.rst`, Sizes |
| `die_area_um2` | partition at most 23,700, top at most 124,100 | 23,649 and 123,412 | release run, both sign-off runs |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (and `--release` PASS); top OPEN, lvs wells only, a `tool:` row | release run; `runs/signoff.csv`, `signoff/pending` |

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and reference model |
| `tests/` | BIST, scan, register bridge and latency probe tests, the bench of the partition alone (`tests/part/`), the mutant proofs (`tests/formal/`), simulation models, and their inputs in `tests/cases/` |
| `model/` | Murphi models of the ring, allocator and credits (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`, and `capture` at the top) |
| `flow/` | Floorplan, pins, macros, power grid and stage hooks of each level |
| `scripts/` | The project's own checks: floorplan, clock groups, flat timing, hand-off views |
| `eco/` | ECO 1's patch, which the top is built from, and its metal-only edit script and notes, which run at release 1.6's commit (`eco/eco1/`) |
| `signoff/` | Sign-off configurations (the partition, the top, and ECO 1's metal change at release 1.6) and the locked limits |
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
| `make signoff` | Both levels from a clean checkout to GDS (the top from ECO 1's patched copy, through its ECO rounds), the sign-off command at the partition and the top, flat timing and the project's own tests (outside CI) |
| `make eco-top` | ECO rounds on the routed top: extraction, every mode at SS, TT and FF, repair and incremental routing until all meet |
| `make clocks-top` | The top's port register groups and clock domains at SS, TT and FF, and its hold cells by path class |
| `make flat-top` | Flat timing of both levels on their sign-off netlists and parasitics |
| `make clock-latency`, `make clock-latency-probe` | The `clk` latency by segment at SS, TT and FF on the same netlists and parasitics, and the script failing on a bad input |
| `make handoff` | The hand-off views of the partition and the top into `build/handoff`, with a manifest and `scripts/check_views.py` |
| `make bench` | Every testbench run in the simulator |
| `make proofs`, `make proofs-probe` | The proofs that mutants 23, 108 and 98 change no port under legal inputs, with cover tasks; and each proof's check failing on a variant that a legal input distinguishes (`runs/mutant-proofs.rst`) |
| `make proofs-lane15`, `make proofs-bist-rule`, `make proofs-vbase` | The proofs that no port reads lane 15 of the 1.2 partial rows, that the spine keeps the partition's BIST rule, and that no partition port reads `dr_vbase` outside a grant, each with its probe (`runs/mutant-proofs.rst`, `runs/formal-bist-vbase.rst`) |
| `make hold-classes`, `make hold-classes-top` | The hold cells of the routed partition and top by class |
| `make layout-digests` | The DEFs' checksums and the GDS streams' checksums with their dates zeroed, which identify the layout |
| `make test-bist`, `make test-probe` | The BIST and latency probe tests |
| `make test-bridge`, `make test-bridge-probe` | The register bridge alone under a core reset after the acknowledge, 6,800 cases (`runs/bridge-reset.rst`), and the bench failing on a copy with the old reset branch |
| `make test-apb-reset`, `make test-apb-reset-probe` | The register bridge alone under an APB reset at its minimum length with `clk` from 943 ps to 100 ns or stopped, alone and with `rst_n`, 44,800 cases (`runs/apb-reset-length.rst`), and the bench failing with `presetn` at 4 `pclk` cycles alone and with `clk` stopped past the reset |
| `make test-bist-netlist` | The BIST stuck-bit runs on the routed netlists of both levels |
| `make scan-top`, `make reset-top` | Scan shift through every chain, and four-state reset, on the top's netlist |
| `make spares-part`, `make spares-top` | The spare cell clusters of each routed level by kind, their ties, loads and clocks, and the figures with and without them; `make spares-part-probe` and `make spares-top-probe` see the check fail on a DEF with one spare removed or untied |
| `make eco1-source`, `make bench-eco1` | ECO 1's patched copy of the sources (`eco/eco1/eco1.patch`), from which the top is built, and its testbench runs |
| `make synth-top-eco1`, `make eco1-top`, `make eco1-frozen`, `make eco1-frozen-probe` | At commit 3f0f32f only: ECO 1 in metal on release 1.6's routed base top: the spare edits, the equivalence proof before routing, the route of the changed nets with every other net held, and the layer comparison with its probe |
| `make eqcheck-top-eco1`, `make eco1-base-differs` | A top netlist against the patched or the base RTL; at commit 3f0f32f, the ECO's netlist must differ from the base RTL at the changed response bits alone |
| `make signoff-eco1-layout`, `make signoff-eco1`, `make signoff-eco1-own` | At commit 3f0f32f only: the metal ECO's layout, its sign-off configuration, and the project's checks on its netlist |
| `make picture-top-eco1` | At commit 3f0f32f only: the spares of both levels and ECO 1's rerouted nets |
| `make wells-rule`, `make wells-rule-probe` | The lvs wells rule counted on the layouts against the sign-off report, and the count failing with no shared master |
| `make sender-hold`, `make sender-hold-probe` | The hold that a sender must give each input port group to spare the port-input hold cells, on the hand-off views, and the script failing on a bad SDC and a bad netlist |
| `make model` | The Murphi models (outside CI) |
| `make flow-part`, `make flow-top` | Layout of the partition and the top |
| `make well-taps`, `make well-taps-probe` | The per-well tap count on the top's merged GDS, and its check on two GDS copies with one n-well's taps removed |
| `scripts/wells_cut.sh CPUS all` | The cut-down cases of the partition for the top's lvs wells item (`runs/wells-cut.rst`) |

## Open items

The sign-off command's open rows stand in `signoff/pending`, with the
project's own misses under keys without a colon.

- `mop_top:lvs:wells` is a `tool:` row, tried again at this release with
  the sign-off command at version 1.6d, and once more on the same layout
  after the command was reinstalled at that version: 1,248 partition
  n-wells without a tap, as at 1.5 and 1.6 (1,200 at 1.4). Cut down to one n-well, the
  partition passes drc and lvs at its own level and fails in a small top
  with nothing touching it, and passes with its taps given the top's own
  tap master (`runs/wells-cut.rst`). A partition n-well fails exactly when
  it holds a logic cell of a master that the top also places: `make
  wells-rule` counts that rule on the release layouts and gets the check's
  1,248 (312 a copy), and is seen to fail with no shared master (`make
  wells-rule-probe`). The design is not changed for it. The project's own
  per-well tap count on the top's merged GDS stands in (`make well-taps`):
  2,630 n-wells with 2 to 9 taps each, seen to fail on a GDS with one
  n-well's taps removed.
- `top-area-power` (missed): the top's power is 187.27 mW against release
  1.3's 187.11 mW (1.6: 187.53 mW); its cell area, 2,969.61 um2 with the
  spares and 2,934.62 without, meets 1.3's 3,012.59.
- `top-grt-overflow` (missed): the top's global route before detailed
  routing leaves 354 tracks over the adjusted capacity, all with free
  tracks (1,102 at 1.6, 713 at 1.5), mostly on M6; detailed routing
  ends clean (`runs/spares.rst`, `runs/top-grt-lanes.rst`).
- The register bridge's fix is tested by the bench of the bridge alone
  (`make test-bridge`). The top's testbench, which the sign-off command's
  mutants run, has no core reset after an acknowledge, so a mutant of the
  reset branch's new term would survive there.
- `ID` reads 0x4D4F5002 as on release 1.6's ECO 1 top, although the
  bridge now behaves differently under a core reset.
- The margin of `presetn`'s minimum length over its bound (2 `pclk` and
  4 `clk` cycles) is counted, not simulated: the bridge's bench is
  two-state, so it cannot show a synchronizer resolving at the edge next to
  a change, and lengths of 5 to 8 `clk` cycles pass there although they
  leave no margin at some clock ratios (`runs/apb-reset-length.rst`).
- ECO 1's metal change runs at commit 3f0f32f alone: its edit script names
  release 1.6's base cells and stops on any other base.
- The partition's hold at FF is +6.0 ps, met; the staging macros' early
  clock inside it shrank with the faster tree of 1.5, and the hold into the
  macros passes at sign-off (`runs/clock-trunk.rst`).
- Mutant survivors of the release draw: partition 23 and 110 and top 98
  (as at 1.6) survive in the sign-off command's count and are proved unobservable under
  legal inputs (`make proofs`, `runs/mutant-proofs.rst`). The partition's
  `--release` run, which counts the design's own bench alone, also lists
  107, which only the partition's own bench catches. The bars pass.
- Of 1.2's second draw (`--seed 2`), partition 2 and 4 and top 93 are not
  answered by a test or a proof: no port differed from the design's in any
  cycle of any bench run at 1.2, and `doc/release-1.2.rst` gives why no
  legal input should show them; none of this is proved, and that draw was
  not repeated.
