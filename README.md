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

*The routed partition (139 x 180 um): the four staging macros against the
west edge, the 1,199 pins on the east edge.*

**Status: not signed off.** Both levels are built on the outline stated at
RTL freeze (partitions 139 x 180 um, an 80 um spine, a die of 358.02 x
364.5 um) and routed to GDS. The partition's full sign-off run gives SIGNOFF
PASS (commit 1dac290). The top routes with no detailed-route marker, and on
its rebuilt supply grid drc, ir and equivalence pass. The top's full run at
commit 6ccb685 fails hold at its ports, port register skew and the lvs
wells item (see Open items). The RTL is frozen at commit `11bd72f`
(`doc/plan.rst`, RTL freeze).

![Routed top mop_top](doc/images/mop_top.png)

## Targets and results

Figures come from the run record named in each row, which names its commit,
or from the named command at this commit.
Timing figures rest on the kit's typical-only SRAM model, so they are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed and extracted | 943 ps at SS, hold at FF | setup +30.3 ps, hold +11.0 ps, every mode | `runs/part-outline-139.rst` |
| Core clock, top | 943 ps at SS, hold at FF | setup met in every mode; hold -8.3 ps at FF in func (225 lane-write inputs), port register skew 64.5 ps against 47.15 ps | `signoff/pending` (full run, commit 6ccb685) |
| Sustained rate, full workgroups | at most 276 cycles | 241 cycles | bench `test=workload` |
| End of workgroup to first row, idle packer | 17 or 18 edges | 18 | bench `test=workload` |
| Lane write to staging, every partition | at most 8 edges | 6 | `make test-probe` |
| Grant to row out, every partition | at most 10 edges | 9 | `make test-probe` |
| BIST flags a stuck bit in each macro | 24 of 24 | 24 of 24 | `make test-bist` |
| Partition utilization | 52% | 51.3% routed | `runs/part-outline-139.rst` |
| Spine utilization | 50% | 49.0% routed | `runs/top-spine-80.rst` |
| Channels between partitions | at most 12 um | 4.32 um | `runs/top-spine-80.rst` |
| SLVT share | at most 35% | partition 2.3%, spine 8.5%, routed | `runs/part-outline-139.rst`, `runs/top-spine-80.rst` |
| Scan chains, one clock domain each | at most 300 flops | partition 48 of 255 or 256, flushed in simulation; spine 13 of 265 or 266 and one APB chain of 65 | `runs/part-route-first.rst`, `runs/top-scan-domains.rst` |
| Static IR drop | 2.0% top, 1.0% partition | partition 0.62%; top passes on the rebuilt grid | `runs/part-signoff-gap.rst`, `runs/top-spine-80.rst` |
| Spine congestion, first global route | no overflow | 19 to 661 edges over the derated capacity, all with free tracks; 2,094 nets across mid-height; 0 detailed-route markers | `runs/top-spine-80.rst` |
| Cells | about 112,000 | 128,545 synthesized (4 x 28,808 + 13,313) | `runs/part-rebase-width.rst`, `runs/top-grt-committed.rst` |
| Scan shift through every chain of the top | 206 chains | 206 flushed, longest 266 | `make scan-top` |
| Control outputs known after reset, top netlist | all known | all known | `make reset-top` |
| Sign-off at both levels | SIGNOFF PASS | partition: SIGNOFF PASS (commit 1dac290); top: lvs wells fails, full run open | `runs/part-outline-139.rst`, `runs/top-spine-80.rst` |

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
| `make ci` | The test command: quick sign-off (lock, design, bench, mutants, coverage), the partition's flow through global placement with equivalence, the early sign-off and the floorplan check, and the top's synthesis and early sign-off. Prints `N passed, N failed`. |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command at each level, flat timing and the project's own tests (outside CI) |
| `make bench` | Every testbench run in the simulator |
| `make test-bist`, `make test-probe` | The BIST and latency probe tests |
| `make model` | The Murphi models (outside CI) |
| `make flow-part`, `make flow-top` | Layout of the partition and the top |

## Open items

The sign-off command's open rows stand in `signoff/pending`, with the
project's own misses under keys without a colon.

- The top's lvs check reports 1,168 n-wells without a tap inside the
  partitions, although the partition's own run passes the same check on
  the same GDS. The cause is not found (`signoff/pending`).
- The top's full sign-off run on its final layout (commit 6ccb685) misses
  hold at the lane-write inputs (-8.3 ps at FF), in shift (-20.7 ps, and
  -256.8 ps output hold on `apb_prdata`), and the port register skew
  (64.5 ps against 47.15 ps at SS). An ECO round on the routed top is next.
- Flat timing across both levels (`make flat-top`) now runs on both
  levels' routed netlists and extracted parasitics and fails in every mode:
  func setup -63.6 ps and hold -55.3 ps at SS, shift hold -308.1 ps, and
  948 top drivers without parasitics (`signoff/pending`, top-flat-timing).
- One mutant survives the testbench: the partition drain's held copy of the
  last vertex block (`mop_drain.sv`, `last_word_block`) stuck loading. The
  fill counts it copies never change during a drain, so no legal input
  shows it.
