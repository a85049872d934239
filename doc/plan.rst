Plan
====

The mesh output packer sits between the mesh-shader workgroups of one GPU
geometry cluster and its primitive setup. Workgroups write vertex attributes
and primitives on one shared lane-write bus, 16 lanes of 32 bits a beat, with
any lanes inactive. The packer squeezes out the inactive lanes, stages each
workgroup in its own SRAM buffer, and retires the workgroups in API order into
a 512-row ring that streams to setup, one 512-bit row a cycle. The GPU has
eight packers, one per cluster. This one is built in ASAP7 at 1.06 GHz
(943 ps at SS, 0.63 V, 100 C) as a top level, ``mop_top``, that holds the
spine logic, the ring and four copies of one hardened partition,
``mop_part``.

What is seen at the ports and registers is in ``interface.rst``. This document
explains how the design is built and derives its sizes and margins.

Data flow
---------

A beat enters the spine's input register at the south edge and is steered to
the partition that owns its slot. In the partition a prefix count and a
log-depth pack network move the valid lanes down to lanes 0 to k-1 in order.
The row assembler keeps one 512-bit partial row for each of the 16 streams
(15 attribute words and the primitives), rotates the packed lanes to the
stream's fill offset, and writes every completed row to the staging buffer.
Vertices are stored attribute-wise in blocks of 16, so row ``15*b + w`` holds
word ``w`` of vertices ``16b`` to ``16b+15``, and the primitive rows start at
225. A full workgroup (240 vertices, 256 primitives) is 241 rows.

When the workgroup's end-of-workgroup beat has reached staging, the spine's
reorder allocator waits for the slot's turn in API order (slots 0, 1, 2, 3,
0 and so on), reserves the workgroup's rows at the running ring offset, and
grants the drain with ``vbase``, the ring vertex number of the workgroup's
first vertex. The partition reads its rows in ring order, takes each stream's
last, incomplete row from the assembler instead of the SRAM, zeroes the lanes
beyond each row's count, rebases the primitive indices to ring vertex numbers,
and drives the rows on its drain bus. The spine selects the granted
partition's bus into the ring, which is split into even and odd rows so that
one half is written while the other is read. Rows leave the north edge in
order, one a cycle, against credits from setup.

For example, a workgroup of 20 vertices and 5 primitives uses two vertex
blocks (30 rows, the second block holding 4 valid lanes) and one primitive
row, 31 rows in all. If the three workgroups before it had 240, 17 and 100
vertices, its ``vbase`` is 357 and its first primitive ``(0, 1, 2)`` leaves
as ``v0 = 357``, ``v1 = 358``, ``v2 = 359``.

Pipeline
--------

Edge 0 is the clock edge that accepts a beat at the south edge.

=====  ===========================================================  ==========
Edge   Lane-write path                                              Place
=====  ===========================================================  ==========
0      Spine input register                                         spine
1      Partition input register (up to 320 um from the spine)       partition
2      Prefix count                                                 partition
3      Pack                                                         partition
4      Rotate to the stream's fill offset, count update             partition
5      Merge into the partial row, or the completed row into the    partition
       write-data register (the BIST mux follows)
6      Staging write                                                partition
=====  ===========================================================  ==========

That is 6 edges against a budget of 8. Edge 0 of the drain path is the edge
that sets the allocator's grant register.

=====  ===========================================================  ==========
Edge   Drain path                                                   Place
=====  ===========================================================  ==========
1      Partition grant register                                     partition
2      Read address register (the BIST mux follows)                 partition
3      Staging read, and the partial-row selection                  partition
4      Capture flop                                                 partition
5      Rebase, lane zeroing, drain output register                  partition
6      Pair select, select between the pairs, ring write-data       spine
       register
7      Ring write, in the row's half's write phase                  spine
8      Ring read, in the opposite phase                             spine
9      Capture flop, which is the ``ro_*`` output register          spine
=====  ===========================================================  ==========

That is 9 edges against a budget of 10. The allocator grants no earlier than 8
edges after the end-of-workgroup beat, because the last beat reaches staging
at edge 6 and the partition needs its final counts at the grant. A grant
waits one more edge when the ring's phase would put the first row in its
half's read phase. The first row of an idle packer therefore leaves 17 or 18
edges after the end-of-workgroup beat.

Rate. A full workgroup is 241 beats on the bus and 241 rows out, so the bus
and the ring each need 241 cycles a workgroup. The four slots overlap one
workgroup's drain with the next one's fill, and back-to-back grants leave no
bubble, so the sustained rate is about 241 cycles a workgroup against the
limit of 276. At a rebase width of 8 the 16 primitive rows take two cycles
each, which gives 257 cycles.

Sizes
-----

=================  ========  ==========  ======  =======================
Level              Cells     Flip-flops  Macros  Area (um2)
=================  ========  ==========  ======  =======================
``mop_part``       24,000    12,300      4       23,648.8 outline, 52%
spine              16,000    2,500       8       28,817.4 region, 50%
total              112,000   51,700      24      123,412.4 core
=================  ========  ==========  ======  =======================

The estimates count placed cells, so clock-tree, repeater and hold cells are
in them. The partition's flip-flops are mostly the 16 partial rows (8,192),
and the rest are the six pipeline registers of 512 bits and their control:
input, prefix, pack, rotate, write data, capture and drain output.

The rebase width (``REBASE_WIDTH`` in ``mop_pkg``) is the one parameter that
moves the partition's size: 16 primitives a cycle needs 48 adders of 10 bits
and 48 comparators, 8 needs half of them and a second cycle for each
primitive row. It was chosen after the first synthesis as the width that
brings the partition nearest its estimate: 16, which gave 28,808 cells
against 29,114 at a width of 8 (run record ``part-rebase-width.rst``). Width 8
would also need a 512-bit holding register at the ring write in the spine.

The measured sizes replace the estimates. The figures come from the
sign-off runs of commit a2168b9 (partition) and commit 238e301 (top), which
count placed cells without taps and fill.

==================  ===========  ========  ===========  ==========================
Level               Estimate     Synth.    Placed       Hold cells placed
==================  ===========  ========  ===========  ==========================
``mop_part``        24,000       28,804    36,563       2,210 (6.0%)
spine               16,000       13,296    25,864       3,836 (14.8%)
total               112,000      128,512   172,116      12,676 (7.4%)
==================  ===========  ========  ===========  ==========================

At release 1.3 (commit 2a811f1, ``doc/release-1.3.rst``) the partition
synthesizes to 27,862 cells and places 33,337 (1,006 hold cells, 3.0%), after
the lane-15 registers, three of each assembler word gate's four clock
buffers and most scan hold cells went; the spine places 24,116 (2,003 hold
cells, 8.3%), and the total is 157,464.

The partition synthesizes 20% over its estimate, because the rebase width
of 16 keeps 48 adders and comparators and because every partial row and
pipeline register stays a flip-flop (12,272 of them). The spine synthesizes
17% under its estimate, since it holds little logic between its wide registers.
Layout then adds 27% to the partition and 95% to the spine. In the
partition these are mostly repeaters on the 512-bit buses and clock-tree
cells. In the spine they are the repeaters of the long lane and ring wires
(the spine is 364.5 um tall and only 80 um wide up to release 1.3), the clock tree, and hold
cells. Most spine hold cells sit on the lane-write inputs and on the
partitions' ``dr_data`` into the ring's write-data register, whose port
budgets count from the mean clock arrival with no common clock path, so
the 5% derate on about 400 ps of insertion delay must be padded at FF (run
``top-clock-eco``).

Floorplan
---------

The outline is derived here from the contents of the routed layout of
release 1.3 (the ``make signoff`` run at 2a811f1), at the specification's
targets: 52% utilization in the partitions and 50% in the spine. Its sizes
stand in one file, ``flow/outline.mk``, which both levels' configurations
include; every other floorplan, pin, macro and power-grid script finds its
objects by query and takes its sizes from the database.

=============================  =====================  =====================
Figure                         1.3 (139 um)           1.4 (planned)
=============================  =====================  =====================
Partition outline              139 x 180 um           131.382 x 180 um
Partition area                 25,020 um2             23,648.8 um2
Partition utilization          49.1% (routed)         52.0% at 1.3's contents
Spine width                    80 um                  75.816 um
Logic lane beside the ring     23.29 um               21.188 um
Spine region                   30,418 um2             28,817.4 um2
Spine utilization              47.4% (routed)         50.0% at 1.3's contents
Die (the core)                 358.02 x 364.5 um      338.58 x 364.5 um
Die area                       130,498 um2            123,412.4 um2
Channel in each pair           4.32 um                4.32 um
South pins, room on M5 / M7    812 / 609 slots        768 / 576 slots
=============================  =====================  =====================

Utilization is counted as the floorplan checks count it: the area of the
placed cells, taps and macros (fillers left out) over the partition's outline,
and in the spine over its region, the core less the four partition outlines.
A routed layout meets the target within one point either side (51 to 53% and
49 to 51%). On the partition's core instead of its outline the same contents
read 52.4%, and on the spine's rows alone 50.2%.

Partition width. The routed partition of release 1.3 holds 12,297 um2 of
cells, macros and taps (``make check-part``). At 52% that asks for 23,648
um2, which at the 180 um height is 131.378 um, and on the 54 nm site grid
2,433 sites, 131.382 um: 23,648.8 um2, 52.0%. The core starts one row
(0.27 um) above the south edge and ends 0.45 um below the north edge, as
before, and stops ten sites (0.54 um) short of the east edge, which carries
the pins: 130.842 um wide, 2,423 sites. The height stays 180 um, so the pin
edge keeps its length. The macro block (2 x 16.72 + 8 = 41.44 um) leaves
131.382 - 41.44 - 0.54 = 89.4 um of rows beside it (97.0 um before), which
at 1.3's 6,679 um2 of cells and taps is 41.7% of their rows.

Spine width. The spine's region is the core less the four partition
outlines: 364.5 um times the spine's width, plus the two strips of
2 x 131.382 um by 4.5 um beside it (each pair's 4.32 um channel and the 0.18
um above the north partition), 1,182.4 um2. Release 1.3's spine holds 14,404
um2 (the eight ring macros, 11,236 um2, and 3,168 um2 of cells and taps). At
50% that is a region of 28,808 um2 and a width of 75.790 um; on the site grid
1,404 sites, 75.816 um, which gives 28,817.4 um2 and 50.0%. The two ring
columns take 2 x 16.72 = 33.44 um, which leaves a logic lane of
(75.816 - 33.44) / 2 = 21.188 um on each side (23.29 um before). The lanes'
cells then fill 3,168 um2 of 2 x 21.188 x 364.5 = 15,446 um2 of rows, 20.5%:
the spine's utilization is mostly its macros.

Channel and the north pair. The partition's supply pins are its M6 straps at
a 5.76 um pitch; neither they nor the 180 um height change. The north pair
sits the least whole number of strap pitches above the south pair that
leaves at least 4 um: 32 pitches, 184.32 um, a channel of 4.32 um (at most
12 um). 184.32 um is also 3,840 M4 pitches, so the north pair's M4 pins stay
on the top's M4 track grid. The top's M8 straps run east-west and meet the
partitions' M6 straps by y only, so the east pair's new x (338.58 - 131.382
= 207.198 um) leaves them aligned.

Die on the grids. 2 x 131.382 + 75.816 = 338.58 um across, 6,270 sites; 180
+ 4.32 + 180 = 364.32 um up, 364.5 um on the 270 nm row grid (1,350 rows).
The die is the core: 123,412.4 um2, within the goal of 124,100 um2.

``u_part0`` (south-west) and ``u_part1`` (north-west) are placed R0, and
``u_part2`` (south-east) and ``u_part3`` (north-east) are placed MY, so every
partition's pin edge faces the spine. The shape stays near square and
slightly taller than wide (364.5 by 338.58 um).

The history of the outline: the first plan had 125 x 172 um partitions. The
first placement filled 57.5% of that outline, because the 12,272 scan
flip-flops (4,478 um2) and the four macros (5,618 um2) alone take 47%, so the
outline grew to 135 x 178 um. The routed partition then filled 53.6% of it,
with the clock tree and the hold cells of the scan paths, and the outline
was set at RTL freeze from that area at 139 x 180 um (see RTL freeze). The
run records are ``part-place-first.rst``, ``part-outline.rst`` and
``part-outline-139.rst``. Release 1.3 recovered 546 um2 of the partition's
cell area and about 1,200 hold cells (``part-recovery.rst``), which left
the 139 um outline at 49.1%; the outline above follows from that release's
contents.

The ring's eight macros stand in the middle of the spine as two columns of
four (2 x 16.72 = 33.44 um wide, 4 x 84 um and three gaps of two M4
pitches, 336.3 um tall, within the 364.5 um height). The west column holds
bits 255:0 with its pins facing west, the east column bits 511:256 with its
pins facing east. In each column the even and odd macros of one 128-bit slice
sit together, the lower slice in the south half and the upper slice in the
north half. That leaves the 21.188 um logic lane on each side for the drain
selects, write-data and read-select logic of its 256 bits. The stacked
macros stand two M4 pitches apart, since abutted macros left a router
spacing marker at each join.

Lane writes, APB, scan, clocks and resets enter on the south edge. Ring rows
leave, and credits enter, on the north edge.

Routing tracks along the spine. The lane bus (541 bits in, with its copies
to the four partitions), the partitions' drain data (4 x 512 bits) and the
ring's 512 read bits run north-south in the spine. The ring macros block M1
to M4 over their whole area, so M3 runs only in the lanes, while M5 and M7
cross the whole spine (M7 is taken from the router over the partitions).
At the spine's mid-height the global route of release 1.3 carried 2,066 nets
across. Its guides crossed there 1,281 times on M3, 872 on M5 and 641 on M7
(and 219 on M1, inside cells). A net whose guide changes layer in the cut's
routing cell is counted on both layers, so these sum to more than the nets.
At 75.816 um the vertical tracks there are:

=====  ===========  ====================  ====================
Layer  Pitch        1.3 (80 um)           1.4 (75.816 um)
=====  ===========  ====================  ====================
M3     36 nm        1,294 (lanes only)    1,177 (lanes only)
M5     48 nm        1,666                 1,579
M7     64 nm        1,250                 1,184
=====  ===========  ====================  ====================

M5 loses about 6% of its tracks to the supply straps (two 0.12 um straps each
5.4 um, and the ring grid's over the columns). The 2,066 nets fill 54% of the
3,845 vertical tracks (50% at 1.3). The M3 guides alone would fill the lanes'
1,177 M3 tracks, which the lane cells also need for their pins, so about 300
of them must go up to M5 and M7, which then carry about two thirds of their
2,670 tracks. The global route of the first layout at the new width is the
test of this, with the congestion map and the crossing count of ``make
flow-top``.

The ring columns stand centred in the height, from 14.1 um to 350.4 um, so
the lane-write input register's region (3 to 22 um above the south edge)
spans both lanes and the 11 um below the columns, and the ring output
registers take the lanes' north ends beside the columns.

Partition
~~~~~~~~~

The four staging macros form a 2 x 2 block against the partition's outer
(west) edge, pins facing east, with an 8 um channel between the two columns
(2 x 16.72 + 8 = 41.44 um wide, 2 x 84 = 168 um tall). The partial rows fill
the middle, and the input pipeline and the drain registers lie along the pin
edge. The macros take 4 x 1,404.5 = 5,618 um2, so 52% of the 23,648.8 um2
outline leaves 23,648.8 x 0.52 - 5,618 = 6,679 um2 for cells and taps,
which is what release 1.3's routed partition holds.

The partition has 1,199 pins, all on its east edge: 598 inputs (``lw_*`` 534,
``dr_grant`` and ``dr_vbase`` 11, ``bist_start``, ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` and 48 scan inputs) and 601 outputs (``dr_*`` 514,
BIST 38, ``err`` and 48 scan outputs). The pins keep their edge, order and
layer: on M4 (48 nm pitch) the 180 um edge, from 1 um above its south end to
1 um below its north end, has 3,708 horizontal tracks, so the pins take about
a third of them, as before. The shorter north and south edges (131.382 um)
carry no pins.

Pins
~~~~

The top has 1,567 signal pins. The south edge holds 1,041: the lane write's
537 inputs and four ``lw_ready``, APB 81, scan 414 (206 chains in and out,
``scan_en`` and ``scan_clk``), ``test_mode``, ``clk``, ``pclk``, ``rst_n``
and ``presetn``. The north edge holds 526 (``ro_*`` 524, ``ro_credit`` and
``ro_credit_ready``). Top-level nets cannot
use the area over a partition, where M6 is the partition's and M8 is power,
so the pins lie within the spine's width, 1 um clear of each partition: 73.816
um at 1.4 (78 um at 1.3). They stand on M5 and M7, two tracks apart on each
layer, so the south edge has room for 73.816 / 0.096 = 768 pins on M5 and
73.816 / 0.128 = 576 on M7, 1,344 in all, of which the 1,041 south pins take
77% (1.3: 1,041 of 1,421, 73%; the routed layout put 592 on M5 and 449 on
M7). The north edge's 526 pins take 39% of the same room.

Port budgets
------------

The top's port budgets are the specification's: lane write 380 ps, ring
output and credits 470 ps, APB 4 ns, each counted from the mean clock arrival
at the port registers.

Every partition port is registered on both sides of the boundary, so each
crossing is one flip-flop, a wire and one flip-flop. The longest is the lane
write from the spine's input register at the south edge to the input register
of the far (north) pair. The spine's side gets 450 ps of the 943 ps, which
leaves the partition 943 - 450 - 30 = 463 ps from its pin to its first
flip-flop. The drain outputs get the same split: the partition has 463 ps
from its output register to the pin, and the spine 450 ps for its wire, the
two 2:1 selects and the ring write-data register's setup.

The lane-write wire runs from the input register region (3 to 22 um above
the south edge) to the north pair's top lane pins at about 363 um, 341 to
360 um up, and one register bit reaches the pin edges on both sides of the
spine, 38 to 76 um across: 379 to 436 um in all (about 440 um at 1.3). The
drain crossing from the north-east pin to the lowest write-data register of
the west column is 404 to 425 um. With a clock-to-output of about 60 ps at
SS, 450 ps holds while the buffered wire stays under about 0.85 ps/um. At
1.3 the worst of these paths, ``u_input.beat_data[434]`` to ``u_part1``,
met with 33.6 ps (sign-off, func at SS), 77 ps clock-to-output and 560 ps
of wire and repeaters, launched from the gated beat register's late leaf.
The split leaves no separate allowance for the 5% clock derate at setup,
so the partition's side must leave room for it; flat timing (``make
flat-top``) judges the two sides together.

Clocks and resets
-----------------

============  ========  ===================================================
Clock         Period    Drives
============  ========  ===================================================
``clk``       943 ps    Datapath, allocator, ring, BIST engines, registers
``pclk``      10 ns     The APB side of the bridge only
``scan_clk``  10 ns     Scan shift, and both roots in test mode
============  ========  ===================================================

``clk`` and ``pclk`` are asynchronous. The APB bridge crosses with a
four-phase request and acknowledge through two-flop synchronizers, with the
address and write data held stable in ``pclk`` registers while the request is
high, and the response held in ``clk`` registers from the acknowledge until
the request falls. A core reset keeps an acknowledge whose request is still
high, because the APB side may already have taken it. The core then does not
run the access a second time after the reset, and the response stays still
until the APB side has loaded it. In test mode a clock mux at the top selects ``scan_clk`` for both the
core and the APB roots. Every SRAM clock pin is fed about 50 ps ahead of the
registers that drive its inputs, which covers the macro's 50 ps hold with few
delay cells.

``rst_n`` and ``presetn`` are asynchronous at the top and each synchronized in
the spine. The core side of the bridge sees an APB reset only as the fall of
the request, so ``presetn``'s minimum length counts ``clk`` cycles as well as
``pclk`` cycles, and ``clk`` must run through it. ASAP7's scan flip-flops have no asynchronous reset, so every
flip-flop has a synchronous reset or none, and the handshake outputs are also
forced low by their raw reset pin. The partitions take a synchronous reset
from the spine's reset pipeline, and the spine's own logic waits the same
number of edges, so all five core parts leave reset on the same edge.

Clock tree
~~~~~~~~~~

Every register of the block is clocked through one path from the ``clk``
pin: a port buffer, the clock select (``scan_clk`` in test mode), and then
either the partitions' trunk or the spine's tree. At release 1.4 the spine's
registers sat 709 ps after the pin at SS (``make clock-latency``, mean of the
early and late arrival, run ``clock-trunk``):

==========================================  ===========  ====================
Segment at SS                               1.4          Plan
==========================================  ===========  ====================
Port buffer and clock select                67 ps        67 ps
Top tree to the partitions' pins            299 to 306   about 190 ps (trunk)
Partition pin chains                        0 to 78 ps   0 to 70 ps
Partition's own tree (pin to registers)     276 ps       about 180 ps (SLVT)
Spine's tree, below the select              642 ps       about 380 ps (SLVT)
Spine's registers, mean                     709 ps       at most 500 ps
==========================================  ===========  ====================

The 1.4 tree was the tree builder's own, of RVT BUFx12. It rooted the
partitions' branch at the middle of the die, so the clock went 160 um north
from the select and came back 70 um south to the south pair's pins, through
five stages of 40 to 80 ps each. Its spine's registers were then balanced to
the partitions' registers, so both ended at about 700 ps.

Cells. Every buffer of both levels' trees is SLVT (BUFx12f, BUFx16f and
BUFx24), and so are the delay cells that move a branch against the tree.
At SS an SLVT stage takes about 30 ps where an RVT BUFx12 took 45 to 65 ps,
and on these trees the stages are set by the cells and their slews more
than by the wire. Delay cells of the same kind as the tree keep their
offsets in step with it between SS and FF. The clock gates stay ``ICGx1``
(RVT), as the RTL's wrapper instantiates them.

Trunk. The partitions' clock pins are held off the tree while it is built,
and then hang on a trunk of their own (``flow/mop_top/partition_trunk.tcl``).
A BUFx16f stands beside the select. It drives two BUFx24, one for each pair,
in the logic lane nearer the select (3 um inside the partition edge),
midway between the two pin rows (181 um up). Each drives a BUFx16f 3 um
inside the lane beside each pin of its pair, which drives the pin, so every
pin is three trunk cells and about 365 um of wire from the select. The
trunk's nets run on M5 to M7 at twice the width and spacing, and its cells
are kept from resizing.

Spine. The tree builder builds the spine's tree for the spine's registers
and clock gates alone, with the ring macros and the partitions off it, so
it balances the gated branches against the rest. The builder roots its
tree at the middle of its sinks, so a BUFx16f at the select and a BUFx24 in
the lane at that middle (about 170 um up) carry the clock there first, on
M5 to M7 at twice the width and spacing. The spine's tree does not tap the
trunk. Built on tap nets, the builder would no longer balance the branches
behind the spine's clock gates, which hold the port registers, and the port
window is 47.15 ps (5% of the period).

Balance. The spine's tree is the longer of the two, so the partitions are
moved to it, never the other way. At global route, where the estimates
come within about 12 ps of the routed tree, each partition's pin takes the
chain of up to three SLVT buffers that leaves the least hold to repair on
its boundary without costing setup (``partition_clock.tcl``). With the
partitions on the tree, the builder had balanced the spine to the latest
register in the partitions' views, behind a trunk that it timed while the
select's net was still unbuffered, and put the spine 113 to 163 ps after
the partitions (run ``clock-trunk``, T1). The ring macros keep their early
clock, hung on the spine's tree about 50 ps ahead of their input registers
(``sram_clock.tcl``), and the port registers' clock gates still move up
their branch at global route where they are late (``gate_clock.tcl``).

Lane inputs. The lane inputs' budget counts from the port registers' mean
arrival, early by the derate, while their registers capture late by as
much, so at FF each of the 537 inputs needs about 35 ps of delay cells. At
global route the beat registers' clock gate moves up its branch so that
they sit about 25 ps before the mean at FF (``lane_input_clock.tcl``),
within the port window at both corners. That spares most of the padding and
gives the lane-write crossings, which these registers launch, as much
setup.

Partition's tree. Inside the partition 7,680 flip-flops sit behind the 240
assembler word gates, each driving one leaf buffer, and most of the rest
behind eight gates of 512 to 585 registers. With SLVT buffers the mean
register arrival behind the pin is 178 ps at SS (272 ps at 1.4), 137 ps at
TT and 116 ps at FF. The setup repair after the tree then starts close to
met, so it keeps 40 ps in hand to leave the partition its setup margin.

``scan_clk`` and ``pclk``. In test mode the select passes ``scan_clk``, so
shift uses the same trunk and tree. ``pclk`` has its own select and tree,
delayed after the tree is built to the core tree's latency under
``scan_clk`` (``apb_clock.tcl``), and again at global route, where the core
tree comes later than on placement estimates, so that the capture paths
between the two domains and the APB ports in shift need no hold padding.

At the ``clk`` pin. The chip's tree sees one sink. Its latency is the
spine's mean at each corner, and its spread that of all registers. At 1.4
these were 709, 511 and 398 ps at SS, TT and FF, with a spread of 208, 149
and 120 ps. With SLVT cells the three corners lie closer together than
before, because SLVT gains most at SS. The integration guide gives the
measured values of the release.

Layers and power
----------------

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top
routes signals on M1 to M7, with north-south buses on M5 and M7 over the ring
columns and east-west crossings on M6, and carries power on M8 and M9,
joining the partitions' M6 straps through stacked vias.

The 3% static IR-drop limit is shared: 2.0% for the top (from the M9 pins
down to the spine's rails and the partitions' pins) and 1.0% inside each
partition. Every macro is taken at 2.5 mW.

Scan
----

Chains are built per clock domain and per level, at most 300 flip-flops each,
with 10% spare: 48 in each partition (12,272 / 48 = 256 a chain) and 14 in
the spine, 206 at the top. The first synthesis gave the spine 3,455
flip-flops on ``clk`` and 65 on ``pclk``, so 13 chains take the core domain
(266 a chain) and one the APB domain. The first plan's 12 spine chains
would have held 288 core flip-flops each, with no chain left for the APB
domain. Clock gates are ``ICGx1`` behind a
wrapper with the test enable tied to ``scan_en``.

Spare cells
-----------

A block that has left for chip integration must still take a late fix
without new base layers. Both levels therefore carry spare cells from
release 1.6 on, placed by a layout stage of their own
(``flow/common/spares.tcl``) right after global placement, so that the
detailed placement legalizes them with everything else.

Spares come in clusters. Each cluster holds the gates that a small fix of
control logic takes, one flip-flop and both tie cells, all RVT:

==================  =====  ==================================================
Cell                Count  Use in a fix
==================  =====  ==================================================
``NAND2x1``         2      any two-input function, with the inverters
``NOR2x1``          2      any two-input function, with the inverters
``INVx2``           2      polarity, or a small repeater
``AO21x1``          1      adds a term to a sum of products
``OA21x2``          1      gates a term into a product of sums
``AOI22x1``         1      a two-way select
``NAND3x1``         1      a three-input decode
``BUFx4f``          1      drives an ECO net longer than 60 um
``DFFHQNx1``        1      a state bit
``TIELOx1``         1      holds every spare input low; a constant 0
``TIEHIx1``         1      a constant 1
==================  =====  ==================================================

That is 14 cells and 1.458 um2 a cluster. Every spare input, the
flip-flop's clock included, is tied to the cluster's ``TIELOx1``, so no
spare switches and each draws only its leakage. The outputs drive nothing.
Gates and ties are marked dont_touch, so that neither the repairs nor the
tree builder resizes, buffers or removes them.

Spare flip-flop. The spare flip-flop stays off the clock tree, so it costs
no clock power and the tree is built as before. A fix that uses it moves its
clock pin from the tie to the nearest leaf net of the domain that the fix
needs (``clk`` or ``pclk``), which adds one sink of about 0.6 fF to a leaf
that drives up to 30. That is a change to the clock tree, so such an ECO
lists the flip-flop under the ``[frozen]`` table's exceptions with that
reason, and judges the leaf's skew in its timing run. Resets in this design
are synchronous, so a reset is a gate in front of D, taken from the same
cluster. The spare flip-flop is a plain ``DFFHQNx1``. It is not swapped for
a scan flip-flop and is on no chain, and the scan checks name it as a
spare. A fix that uses it leaves that bit off the chains, which its record
must list as a test gap.

Longest ECO net. A spare is slower than the cell that synthesis would have
chosen only because of its wires. At SS an ``AO21x1`` rises 6.4 ps later
for each fF of load, and M2 to M4 carry about 0.17 fF and 20 to 46 ohm per
um (the platform's layer figures). A net of L um then costs about
1.09 L ps for its load and 0.004 L^2 ps for its own RC, 36 ps at 30 um and
79 ps at 60 um. A spare put into a path adds its own delay and two such
nets, one to reach it and one to come back. The longest net that an x1
spare may drive is 60 um; longer nets go through the cluster's
``BUFx4f``. A fix may take a cluster only where the base's setup slack at
the endpoint, less the spare and its two nets, still leaves the top's
target of +34 ps at SS, and the hold slack at FF stays above +5 ps.

Pitch and placement. Clusters stand on a grid of 40 um over each level's
logic rows, so that no cell is more than 40 um (20 um each way) from the
nearest one, and a grid point over a macro, a blockage or an exclusive
region is skipped. Rows that the grid leaves farther away (the strips
beside a partition's macro block) are shown by the spare check, which gives
the largest distance from any logic cell to its nearest cluster. A further cluster stands at the centroid of each block of
control logic where a fix is most likely, since control is where a
specification change lands and the datapath is wide and regular:

=========  ===========================================================
Level      Control clusters
=========  ===========================================================
Spine      APB registers (two: the block, and its response register),
           the APB side, the BIST sequencer, the credit counter and
           the reorder allocator
Partition  the row assembler's control, the drain and the input stage
=========  ===========================================================

The counts follow from the rows that the grid covers. The partition's rows
beside its macro block are about 89 by 180 um, where the grid keeps 8 points
clear of the macros and blockages, and with its three control clusters that
makes 11 clusters. The spine's rows are its two 21.2 um lanes, one grid
column each, 9 points high, which with the six control clusters gives 24.
A point inside an exclusive region moves to the nearest row outside it. That
is 154 cells in a partition (0.55% of its 27,813) and 336 in the spine (2.5%
of its 13,280), the spine's share being larger because its logic is mostly
control. ``make spares-part`` and ``make spares-top`` count the placed
clusters by level and kind, and say where each lies and how far the
legalizer moved its cells.

Area and windows. A partition's clusters take about 16 um2 (0.07 points of
its outline), and the spine's about 35 um2 (0.12 points of its region). The
utilization windows (51 to 53% and 49 to 51%) and the outline stay as they
are. Every figure of a release is given with and without the spares: cells,
``cell_area_um2``, ``power_mw`` with the spares' leakage, and utilization.

ECO
---

A change asked for after the base layers are frozen is made as an ECO on the
routed database of the released base. The committed RTL, testbench and
scripts stay as they are, so that make still rebuilds the base. An ECO has
three parts:

- a patch in ``eco/NAME/`` with its RTL, testbench and model changes, which
  make applies to a copy of the sources;
- a script that reconnects spares on the routed base and reroutes only the
  nets that it changes;
- a sign-off configuration of its own (``signoff/mop_top_NAME.toml``) with
  the same limits file, a ``[frozen]`` table and its own targets.

Layers. A metal-only ECO may change M1 to M4 and the vias V1 to V3, and
nothing above. An ECO may reroute only nets whose base wiring lies on these
layers, and its script stops on any other, since rerouting such a net would
remove wires from a frozen layer. M1 holds the cells' pins, and M2 (east-west), M3
(north-south) and M4 (east-west) give a full local grid, enough for nets of
tens of um inside one logic lane. M5 to M7 carry the spine's north-south
buses and east-west crossings at close to their capacity, so a change there
would move long nets whose timing was closed, and M8 and M9 carry the power
grid. The ring macros block M1 to M4, so an ECO net cannot cross a ring
column. A fix whose cone spans both lanes needs M5 and M6 opened (M5
runs north-south and M6 crosses the columns), which is a decision for that
ECO's plan, as it is for ECO 1 below. M3 is crowded in the lanes at the spine's
mid-height, so the nets of a fix there should stay short. The ``[frozen]``
table holds V4 to V9, M5 to M9 and the pad layer, and also the base layers (every cell in its place,
fill included), the pins and their order, the ports, the outline and the
clock tree.

Routing. The router moves wires near the nets that it routes, whatever
their status. The ECO script therefore routes the changed nets in a scratch
database where every other net's wiring is a fixed obstacle, with the
router's layers limited to M1 to M4, and copies the new wires into the
patched database. The other nets keep their wiring on every layer.

Targets of an ECO. Every check of the base's configuration passes, with the
same pending rows. No cell is added, removed, resized or moved. The
rerouted nets are exactly those that the script changed, each named in the
run record. The edited netlist is proved equal to the patched RTL before it
is routed, and the script stops if the proof fails. The routed netlist
equals the patched RTL and differs from the base RTL at the changed points
only.

ECO 1
~~~~~

ECO 1 makes two changes to the APB register map (Interface specification,
APB interface and registers). ``ID`` reads ``0x4D4F5002``, so that the
revised metal can be told from the base. ``STATUS[6]`` reads 1 while BIST
runs, as ``BIST_STATUS[0]`` does, in the same cycle, so that a driver that
polls ``STATUS`` alone can tell a BIST run from a stall on ``lw_ready``.

The read value is registered in the core domain (``u_regs.response_data``),
and synthesis builds each bit as a sum of one product for each address.
The change touches three bits:

=====  ===================  ===================================================
Bit    Base                 ECO 1
=====  ===================  ===================================================
0      ``ID`` term = 1      the ``ID`` word compare's input to the bit's sum
                            is moved to the cluster's tie-low net
1      no ``ID`` term       two ``NAND2x1`` and an ``INVx2`` AND the bit's
                            inverted sum with the inverted ``ID`` read select
6      no ``STATUS`` term   a ``NAND3x1`` and a ``NOR2x1`` make the
                            ``STATUS`` read during BIST, and an ``AO21x1``
                            ORs it, with the load enable, into the bit's next
                            value
=====  ===================  ===================================================

Synthesis masks the bits differently. Bit 0's sum enters a load term that
holds the write and alignment checks, so its ``ID`` term is the bare word
compare (``addr[11:2]`` equal to 0), and tying that input low removes the
term at every address. Bits 1 and 6 take the word compares of ``ID`` and
``STATUS`` under the base's read mask, which holds the write check and the
alignment and range checks, so a write, a misaligned address and an
unmapped word still read 0. The busy bit is the busy register's own output,
which also feeds ``BIST_STATUS[0]``, so a read of ``STATUS`` gets busy in
the cycle in which ``BIST_STATUS`` would.

The routed base puts bits 0 and 1 of the response register, the decodes
and the busy register in the spine's west lane, and bit 6's register with
the load enable's buffer in the east lane. The west cells take the
``credit`` cluster (11 um from bit 1's register) and the AO21 the east
lane's response cluster (2 um from bit 6's), so the one new net
``eco1_status_busy`` crosses the ring column. The ring macros block M1 to
M4, and M5 runs north-south, so ECO 1 opens M5 and M6 with the cuts V4 and
V5 as well, and its ``[frozen]`` table holds V6 to V9, M7 to M9 and the pad
layer. Every other net keeps its wiring there too, as the routing above
holds it.

On the release 1.5 sign-off run the three endpoints
had this slack:

===============================  =============  =============
Endpoint                         Setup at SS    Hold at FF
===============================  =============  =============
``u_regs.response_data[0]``      +214.9 ps      +52.2 ps
``u_regs.response_data[1]``      +169.7 ps      +38.5 ps
``u_regs.response_data[6]``      +170.7 ps      +46.8 ps
===============================  =============  =============

Bit 1's two spares and their nets cost about 80 ps at SS, and bit 6 gets
one ``AO21x1`` after its existing logic, which leaves bits 1
and 6 more than 50 ps above the target. The new hold path of bit 6 starts
at the busy register and crosses the ring column, so it is long. ECO 1's sign-off judges
both at every corner. The script names every instance and pin that it
touches and checks each one's cell and net before it changes anything, so
that it stops on a base that is not the one it was written for.

Scan. The changed gates lie between scan flip-flops that keep their
chains, so every chain still shifts. The spare cells that ECO 1 takes were
untestable while tied, and become testable through the response register's
capture, while the tied input of bit 0's gate becomes untestable. The
capture responses of bits 0, 1 and 6 change, so test patterns must be made
from ECO 1's netlist. The project has no pattern generator of its own and
flushes the chains only.

The metal change above was made on release 1.6's base and runs from that
release's commit, 3f0f32f, since its edit script names that base's cells.
The top is now synthesized and laid out from the patched copy itself, so
ECO 1's read values stand in its own layers and its spares are free again.

RTL freeze
----------

The RTL is frozen at commit ``11bd72f``. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in CI.

The outline that the utilization targets give was first worked out from
the routed 135 x 178 um partition (12,888 um2 of cells and macros) as
138 x 180 um. Routed on that outline, the partition took 12,932 um2, or
52.1%, so the partition grew to 139 um. Both levels were built on this
outline up to release 1.3 (runs ``part-outline-139`` and ``top-spine-80``):

=========================  ====================================================
Item                       Outline
=========================  ====================================================
Partition                  139 x 180 um (25,020 um2), 51.3% routed
Spine                      80 um wide, 30,418 um2 of region, 48.6% routed
Pair channel               4.32 um (north pair at 184.32 um, 32 strap pitches)
Die (equal to the core)    358.02 x 364.5 um, ``die_area_um2`` 130,498
=========================  ====================================================

Release 1.4 takes the outline of Floorplan above (131.382 x 180 um
partitions, a 75.816 um spine, a 338.58 x 364.5 um die) with the RTL as at
release 1.3.

RTL changes after the freeze, each with the report that gives its reason:

======================================  ======================================
Change                                  Reason
======================================  ======================================
Lane 15 of the assembler's partial      The partial word of lane 15 is never
rows removed (``mop_assembler.sv``:     read. A beat that fills lane 15
512 flip-flops and 16 clock gates per   completes its row from its own lanes,
partition)                              and a drained partial row's lane 15
                                        lies past its count. The second
                                        mutant draw (``doc/release-1.2.rst``,
                                        partition mutant 11) showed the site,
                                        and the lane-15 proof in
                                        ``runs/mutant-proofs.rst`` shows that
                                        no row written to staging and no
                                        drained row takes it, under the
                                        partition's input contract with the
                                        BIST rule of Partition mop_part,
                                        Behaviour.
The beat payload of the partition's     The power instance table of the
input register (primitive flag, word,   partition's sign-off (run F of
mask and data: 533 flip-flops) loads    ``runs/part-recovery.rst``) gave the
only when ``lw_valid`` is high,         547 input registers 1.08 mW of the
through one clock gate                  20.93 mW instance sum, 5.4 times the
(``mop_part_input.sv``)                 mean register, since they load on
                                        every cycle, idle ones included. The
                                        payload is read only by the prefix
                                        stage register, which loads on
                                        ``beat_valid``, so the ports do not
                                        change.
======================================  ======================================

Verification
------------

The specification came first, then a reference model (``tb/mop_model.sv``)
and the self-checking top-level testbench, which was written from the
specification alone. Murphi models of the ring, allocator and credit
protocol are described in ``model.rst``. Sign-off runs at two levels,
``mop_part`` (tested where it stands in the top's testbench, instance
``dut.u_part0``) and ``mop_top``.
