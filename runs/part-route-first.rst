Partition: first routed layout and sign-off
===========================================

The partition was taken from its placement through scan stitching, the clock
tree, routing and the GDS, and signed off in full. Every timing, electrical,
power, IR, DRC and LVS check passes. What fails is two router markers at the
staging macros, the bench's coverage and mutants (mended since by giving the
partition the top's eleven bench runs), and the figure record. Two layouts
were made. The second reorders the scan chains by clock leaf after the
tree, which halved the hold cells.

Commands: ``make flow-part-final PART_FROM=3_3_place_gp``, ``make final-part
views-part picture-part scan-part reset-part``, ``make check-part
PART_EXPORT_STAGE=6_final``, then ``signoff run signoff/mop_part.toml --out
build/signoff/mop_part -j 6`` on the first layout (26 minutes, 16.5 GB at
most) and ``--only slack,electrical`` on the second (4 minutes).

Scan chains
-----------

After the first global placement the 12,272 scan flops are cut into 48 bands
by height, one a chain, and each band goes to the chain whose ports lie
beside it on the east edge. A chain runs west through the lower half of its
band and back east through the upper half, so it starts and ends near its
pins. Each chain has a buffer at ``scan_in`` and at ``scan_out``, and
``scan_en`` gets its buffer tree from the placement's design repair (555 nets,
fanout 37 at most). The chains hold 255 or 256 flops. SDFH has only QN, so a
chain inverts when its length is odd, which is 16 of the 48. Each chain's
length and inversion are written beside the databases
(``3_scan_chains.tsv``, then ``4_scan_chains.tsv`` after the reorder below),
and ``make final-part`` copies the last one for the shift test.

Clock tree and the staging macros
---------------------------------

The tree is built from BUFx12 on M5's resistance, with the macros' clock pins
held off it. After the tree each macro gets a BUFx4 of its own east of the
macro block, fed from the tree net that brings the macro closest to 50 ps
ahead of the registers that drive its inputs at the fast corner. The port
budgets are then read again against the tree, and setup and hold are
repaired with margins of 10 ps.

::

  [INFO CTS-0901]  Latency 296.9 - 317.3 ps, skew 20.4 ps, largest slew at a register 36.2 ps
  Staging clock: u_staging.g_macro\[1\].u_sram.u_macro from clknet_leaf_0_clk, registers at 159.6 ps, macro at 104.7 ps, 28.8 um away
  Staging clock: u_staging.g_macro\[3\].u_sram.u_macro from clknet_0_clk, registers at 172.5 ps, macro at 115.6 ps, 150.1 um away

With the signed-off parasitics at the fast corner the macros' clocks arrive
at 106 to 115 ps and the write-data registers at about 163 ps. The shortest
path into a macro pin then meets the macro's 50 ps hold, derated and with
the uncertainty, by 54.8 ps, and no hold cell stands in any macro input cone,
against the 2,800 that the plan feared at each partition.

Hold cells on the scan paths
----------------------------

The first layout needed 4,550 hold cells, 3,324 in the tree step and 1,226
at global route. Nearly all fixed ``SI`` pins:

::

  [INFO RSZ-0046] Found 2694 endpoints with hold violations.
       0 |  ... | -22.550 | -2715.640 | u_prefix.out_data\[110\]$_DFF_P_/SI

A chain ordered by location alone changes clock leaf at most of its steps
(9,451 changes over the 48 chains), and each change meets up to 30 ps of skew
with no logic between the flops. After the tree, each chain now keeps its
flops but takes those of one leaf together, the leaves in the order of their
mean position along the chain as first stitched. That left 3,797 leaf
changes, 924 hold endpoints in the tree step and 2,332 hold cells in all.

Results
-------

===================================  ===================  ===================
Figure                               By location          By clock leaf
===================================  ===================  ===================
Setup slack, SS (ps, sign-off)       74.0                 56.6
Hold slack, FF (ps, sign-off)        8.0                  8.4
Hold cells                           4,550                2,332
Placed cells (taps and fill aside)   38,682               36,415
Cells and macros (um2)               13,059               12,876
Utilization of the outline           54.3%                53.6%
Global route overflow                0                    0
Router markers                       2                    2
===================================  ===================  ===================

The floorplan check on the routed layout passes but for utilization:

::

  utilization    FAIL 53.6% (12876 um2 of 24030 um2, target 52.0%)
  scan           PASS 12272 scan flops, 0 plain flops, 12272 on 48 chains of 255 to 256 (16 inverting)

The first layout's full sign-off:

::

  PASS  slack        54 of 54 items passed, 635 s
  PASS  clocks       15 of 15 items passed, 1580 s
  PASS  ir           2 of 2 items passed, 1000 s
  PASS  drc          3 of 3 items passed, 1105 s
  FAIL  routing      5 of 6 items passed, 926 s
          fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_staging.g_macro[0].u_sram.u_macro
          and u_staging._00780_ at 16.708 84.312 um, inst:u_staging.g_macro[1].u_sram.u_macro and u_staging._00908_
          at 41.428 84.312 um
  figures: ... power_mw=31.076 period_ns=0.943 setup_slack_ns=0.073967 hold_slack_ns=0.007971
  SIGNOFF FAIL mop_part (not signed off): 24 passed; failed: coverage, mutants, routing, record

The second layout, by ``--only slack,electrical``:

::

  PASS  electrical   19 of 19 items passed, 236 s
  PASS  slack        54 of 54 items passed, 236 s
  figures: period_ns=0.943 setup_slack_ns=0.056648 hold_slack_ns=0.008442

The clock reaches the registers at 299 ps on average at SS, with 32 ps of
skew, and the worst static drop is 0.41% against the partition's 1.0%.
Global routing ends with no overflow (29% of the tracks used, M4 most at
43%). Antenna repair runs after global and after detailed routing, but the
kit's LEF has no antenna rules, so it finds nothing, and sign-off marks the
antenna check as not applicable.

The two router markers sit where the macro rows abut. The lowest pin of each
north macro (``rd_out[0]``) lies 48 nm above the south macro's M4
obstruction, and M4 wants 72 nm between a wire and wide metal, so no route to
that pin is clean and no ECO on the routed database can mend it. Raising the
north row by one M4 pitch would, but the macro placement is fixed with the
partition's LEF. The markers stay in ``signoff/pending``, with the figure
record and the utilization.

Coverage and mutants failed because the partition's bench ran only the
workload, which never starts BIST:

::

  FAIL  coverage     1 of 3 items passed, 927 s
          fail lines: 86.971 % (at least 90), 267 of 307 covered; not rtl/mop_bist.sv:100, ...
  FAIL  mutants      0 of 2 items passed, 1236 s
          fail all: 53.333 % (at least 85), 16 of 30 caught (1 others proved equivalent, 1 set aside)

The partition is tested where it stands in the top's testbench, so its
design description now lists the same eleven runs as the top's. With them,
``--only design,bench,gatesim,coverage,mutants,power`` passes every item
(9 minutes), and the workload's power is 31.3 mW.

Own checks
----------

``make scan-part`` flushes 364 random bits through every chain of the routed
netlist in the simulator, with ``test_mode`` and ``scan_en`` high, and checks
each bit at ``scan_out`` after exactly its chain's length, inverted as
recorded. ``make reset-part`` holds ``rst_n`` low for 8 cycles and checks in
four states that ``dr_valid``, ``dr_last``, ``bist_busy``, ``bist_done`` and
``err`` are low in reset and known for 32 cycles after. Both pass. Each was
seen to fail once on a bad input: the scan test with chain 0 recorded one flop
longer and not inverted (50 of 107 bits wrong), the reset test with no reset
cycles. The floorplan check now traces the chains through buffers, and failed
as it should on a copy of the DEF with one flop's ``SI`` moved to its ``D``
net (chain 10 stops after 185 flops, 258 flops on no chain).

The hand-off views in ``build/part/views`` come from the routed stage
(``6_final``) with its extracted parasitics, each corner in a session of its
own, from an SDC without ``set_driving_cell``. They carry the clock insertion
delay: ``dr_valid`` leaves 430 ps after ``clk`` at the slow corner and 222 ps
at the fast one.

Not checked here: flat timing with the top, and the SRAM figures, which rest
on a typical-only Liberty and are estimates.
