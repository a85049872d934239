# cornelian-mop: mesh output packer

The mesh output packer of a GPU geometry cluster takes the vertex and
primitive outputs of mesh-shader workgroups from one 16-lane write bus,
squeezes out the inactive lanes, stages each workgroup in SRAM, and retires
the workgroups in API order into a 512-row ring that streams one 512-bit row
a cycle to primitive setup. It is built in ASAP7 at 1.06 GHz (943 ps at SS,
0.63 V, 100 C) as one top level, `mop_top`, holding the spine logic, the ring
and four copies of one hardened partition, `mop_part`, with March C- memory
BIST on all 24 SRAMs and full scan.

![Routed partition mop_part](doc/images/mop_part.png)

*The routed partition (135 x 178 um): the four staging macros against the
west edge, the 1,199 pins on the east edge.*

**Status: not signed off.** The partition is routed to GDS; the top is
placed and through its first global route. The top's clock tree, routing,
GDS and both levels' full sign-off runs are open (see Open items).

## Targets and results

Figures are from the run named in each row, each of which names its commit.
Timing figures rest on the kit's typical-only SRAM model, so they are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 943 ps at SS, hold at FF | setup +25.0 ps, hold +10.6 ps, every mode | `runs/part-signoff-gap.rst` |
| Core clock, top, placed | 943 ps at SS | +76.4 ps, ideal clocks | `runs/top-grt-committed.rst` |
| Sustained rate, full workgroups | at most 276 cycles | 241 cycles | bench `test=workload` |
| End of workgroup to first row, idle packer | 17 or 18 edges | 18 | bench `test=workload` |
| Lane write to staging, every partition | at most 8 edges | 6 | `make test-probe` |
| Grant to row out, every partition | at most 10 edges | 9 | `make test-probe` |
| BIST flags a stuck bit in each macro | 24 of 24 | 24 of 24 | `make test-bist` |
| Partition utilization | 52% | 51.2% placed, 53.6% routed (open) | `runs/part-outline.rst`, `runs/part-signoff-gap.rst` |
| Spine utilization | 50% | 51.3% placed | `runs/top-grt-committed.rst` |
| Channels between partitions | at most 12 um | 6.3 um | `runs/top-grt-committed.rst` |
| SLVT share | at most 35% | 3.2% (partition, placed) | `runs/part-outline.rst` |
| Scan chains | at most 300 flops | partition 48 chains of 255 or 256, flushed in simulation; spine not stitched | `runs/part-route-first.rst` |
| Static IR drop | 2.0% top, 1.0% partition | partition 0.62%; top not run | `runs/part-signoff-gap.rst` |
| Spine congestion, first global route | no overflow | 3,114 overflow, 1,967 nets across mid-height | `runs/top-grt-committed.rst` |
| Cells | about 112,000 | 128,545 synthesized (4 x 28,808 + 13,313) | `runs/part-rebase-width.rst`, `runs/top-grt-committed.rst` |
| Sign-off at both levels | SIGNOFF PASS | partition: every check but the record passes; top not run in full | `runs/part-signoff-gap.rst` |

## Layout

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and reference model |
| `tests/` | BIST and latency probe tests, simulation models |
| `model/` | Murphi models of the ring, allocator and credits (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`) |
| `flow/` | Floorplan, pins, macros, power grid and stage hooks of each level |
| `scripts/` | The project's own floorplan and scan checks |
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
| `make ci` | The test command: quick sign-off (lock, design, bench, mutants), the partition's flow through global placement with equivalence, the early sign-off and the floorplan check, and the top's early sign-off. Prints `N passed, N failed`. |
| `make bench` | Every testbench run in the simulator |
| `make test-bist`, `make test-probe` | The BIST and latency probe tests |
| `make model` | The Murphi models (outside CI) |
| `make flow-part`, `make flow-top` | Layout of the partition and the top |

## Open items

The sign-off command's open rows stand in `signoff/pending`, with the
project's own misses under keys without a colon.

- The top stops at its first global route with overflow along the ring
  columns' pin edges; its detailed routing, GDS and full sign-off are open.
- Partition utilization is 53.6% routed against 52%, and the spine's 51.1%
  against 50%.
- The spine's flip-flops need a thirteenth scan chain so that the APB
  domain has a chain of its own (a port change of the top), so the RTL is
  not frozen yet.
- Flat timing across both levels runs on the top's global-route estimate
  only. Its capture set (design review R2-4) misses hold between the APB and
  core trees.
- Coverage (99% of lines and branches) passes, and joins CI at RTL freeze.
- One mutant survives the testbench: the partition drain's held copy of the
  last vertex block (`mop_drain.sv`, `last_word_block`) stuck loading. The
  fill counts it copies never change during a drain, so no legal input
  shows it.
