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

*The routed top (358.02 x 364.5 um): four partitions with their placement
(blue) and clock trees (gold), the east pair mirrored, the eight ring SRAMs
(green) in the 80 um spine, and the pin edges (red). More pictures are in
`doc/images/`.*

## Status

**Release 1.0 is commit 56ede64.** Every figure below comes from one run of
`make signoff` on a clean clone of that commit with an empty build folder
(layout, ECO, sign-off with `--record` at both levels, the project's own
checks and tests: 14 of 14 steps passed in 40 min 36 s), the `--release`
runs of both levels on that build, and `make handoff` from it. The log
excerpts are in `runs/release-1.0.rst`, and the release notes in
`doc/release-1.0.rst`.

## Release 1.0

| Level | Sign-off (`make signoff`, `--record`) | `signoff run --release` |
|---|---|---|
| `mop_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 passed |
| `mop_top` | SIGNOFF OPEN: 28 passed, lvs open | SIGNOFF FAIL: 29 passed, lvs failed (the same row; nothing may be open under the release bars) |

- **Closed:** everything but one row. Setup, hold, port register skew, IR
  drop, DRC, equivalence, gate simulation, coverage, mutants and the levels
  check pass at both levels; flat timing of both levels meets in all twelve
  mode and corner pairs; the hand-off views pass their checks
  (`doc/handoff-1.0-manifest.txt`).
- **Open:** `mop_top:lvs:wells`, a `tool:` row of `signoff/pending`. The
  check reports 1,168 partition n-wells without a tap; its verdict follows
  the tap cell's master (the partition's R against the top's L, the same
  shapes), not the layout (`runs/wells-cut.rst`). The project's own per-well
  tap count on the top's merged GDS stands in and passes (`make well-taps`,
  in `make signoff`). So the top is **not signed off** by the sign-off
  command; see Open items.

The RTL is frozen at commit `11bd72f` (`doc/plan.rst`, RTL freeze), apart
from the assertion `a_fill_holds` added to `mop_drain.sv` for this release,
which leaves the synthesized netlist byte-identical.

## Targets and results

Each figure names the run that made it. "Release run" is `make signoff` at
commit 56ede64 (layout and sign-off both made there; `runs/release-1.0.rst`),
which reproduced every figure of the earlier runs exactly. Timing figures
rest on the kit's typical-only SRAM model, derated 10%, so they are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps at SS with 5% OCV, hold at FF | setup +30.3 ps, hold +11.0 ps in func, bist and shift | release run, partition sign-off |
| Core clock, top | 943 ps at SS with 5% OCV, hold at FF | setup +17.3 ps at SS, hold +6.8 ps at FF, in func, bist and shift | release run, top sign-off (`runs/top-clock-eco.rst` for how) |
| Uncertainty | setup 30 ps, hold 8 ps | in every mode's SDC | `constraints/` |
| Modes | func, bist, shift (and capture) | all four timed at SS, TT and FF | release run: top sign-off and `make eco-top` |
| I/O delays | budgets from the mean clock arrival | lane write 380 ps, ring output and credit 470 ps, APB 4 ns, scan 283 ps (test clock 4 ns), 0 ps hold; port registers within 29.4 / 24.9 / 23.0 ps of the mean at SS / TT / FF (window 47.15 ps) | release run, top sign-off |
| Flat timing, both levels | func, bist, shift, capture at SS, TT, FF | met in all twelve: func setup +16.9 ps at SS, hold +6.8 ps at FF; shift hold +3.5 ps at FF; every loaded net annotated; every partition port group met (tightest +23.0 ps) | release run: `make flat-top`, `make port-budgets` (`runs/flat-timing.rst` for how) |
| Utilization | partitions 52%, spine 50% | partition 51.3%, spine 48.3%, routed | `make check-part` and `make check-top` in the release run (`runs/part-outline-139.rst` for the outline) |
| Channels between partitions | at most 12 um | 4.32 um | `make check-top` |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 for power | partition signals to M6, top M2 to M7, supply M8 and M9 | sign-off routing checks |
| SLVT share | at most 35% | partition 2.3%, spine 20.5% | `make check-part` and `make check-top` in the release run |
| Static IR drop, each rail | 3% shared: top 2.0%, partition 1.0%, 2.5 mW a macro | top VDD 1.50%, VSS 1.51%; partition VDD 0.40%, VSS 0.73% | release run, both sign-off runs |
| Scan chains with clock gating | at most 300 flops a chain | partition 48 of 255 or 256; spine 13 of 265 or 266 and one APB chain of 65; clock gates take the test enable; 206 chains flushed | release run: `make scan-top` (`runs/top-scan-domains.rst`) |
| BIST at macro inputs | at most one mux level, read taps after the capture flop | one 2:1 select at each macro input (`rtl/mop_sram.sv`) | release run: `make test-bist` and `make test-bist-netlist`, 24 of 24 stuck bits flagged on the RTL and on the routed netlists of both levels (`runs/bist-netlist.rst`) |
| Lane write to staging, every partition | at most 8 edges | 6 | release run: `make test-probe` |
| Grant to row out, every partition | at most 10 edges | 9 | release run: `make test-probe` |
| Sustained row rate, full workgroups | at most 276 cycles | 241 cycles | bench `test=workload` in both sign-off runs of the release run |
| Cells as placed, taps and fill apart | about 112,000 (24,000 a partition, 16,000 spine) | 172,116: 36,563 a partition (2,210 hold cells, 6.0%), 25,864 spine (3,836 hold cells, 14.8%) | release run, both sign-off runs (hold cells: instances named hold* in its DEFs); `doc/plan.rst`, Sizes |
| `die_area_um2` | partition at most 25,020, top at most 130,500 | 25,020 and 130,498 | release run, both sign-off runs |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (and `--release` PASS); top OPEN, lvs wells only, a `tool:` row | release run; `runs/signoff.csv`, `signoff/pending` |

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and reference model |
| `tests/` | BIST, scan and latency probe tests, simulation models, and their inputs in `tests/cases/` |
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
Verilator builds the testbench for sign-off. Murphi models need the Debian
package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: quick sign-off (lock, design, bench, mutants, coverage), the partition's flow through global placement with equivalence, the early sign-off and the floorplan check, and the top's synthesis and early sign-off. Prints `N passed, N failed`. |
| `make signoff` | Both levels from a clean checkout to GDS (the top through its ECO stage), the sign-off command at each level, flat timing and the project's own tests (outside CI) |
| `make eco-top` | ECO rounds on the routed top: extraction, every mode at SS, TT and FF, repair and incremental routing until all meet |
| `make clocks-top` | The top's port register groups and clock domains at SS, TT and FF, and its hold cells by path class |
| `make flat-top` | Flat timing of both levels on their sign-off netlists and parasitics |
| `make handoff` | The hand-off views of both levels into `build/handoff`, with a manifest and `scripts/check_views.py` |
| `make bench` | Every testbench run in the simulator |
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

- `mop_top:lvs:wells` is a `tool:` row. The top's lvs check reports 1,168
  partition n-wells without a tap, 292 of the 332 in each copy. Cut down to
  one n-well, the partition passes drc and lvs at its own level and fails in
  a small top with nothing touching it. With its taps given the top's own
  tap master (L in place of R, the same shapes but for the threshold
  marker) the same well passes. A partition n-well fails exactly when it
  holds a logic cell of a master that the top also places, and that rule
  predicts the counts exactly (`runs/wells-cut.rst`,
  `scripts/wells_cut.sh`). The design is not changed for it. The project's
  own per-well tap count on the top's merged GDS stands in (`make
  well-taps`, in `make signoff`): 2,630 n-wells with 2 to 9 taps each. It is
  seen to fail on a GDS with one n-well's taps removed (`make
  well-taps-probe`).
- The largest class of the top's hold cells, the partitions' `dr_data`
  into the ring's write-data register (1,680 cells), is padded rather than
  removed at its cause (`runs/top-clock-eco.rst`).
- Mutant survivors of the release run: at the partition 23, 106, 108 and
  111, at the top 98 (the bars pass: 29 of 30 and 17 of 20 at the
  partition, 30 of 30 and 19 of 20 at the top). 108 and 98 are the drain's
  held copy of the last vertex block (`mop_drain.sv`, `last_word_block`)
  stuck loading, and 23 the same load condition inverted (for
  `last_prim_block`): the fill counts
  they copy never change during a drain, so no legal input shows them. The
  assertion `a_fill_holds` in `mop_drain.sv` fails any run in which a count
  moves during a drain, so a change to that behaviour fails the bench
  (`scripts/drain_hold_probe.sh` shows it firing on RTL that clears the
  counts at the grant). 106 (the reset of the drain's `empty` flag) and 111
  (the BIST write enable of one staging macro stuck on) change behaviour
  only where no legal input reaches, by the reasoning in
  `doc/release-1.0.rst`; none of this is proved. Until this release the
  README listed only the top's survivor.
