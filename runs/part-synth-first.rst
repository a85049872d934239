Partition: first synthesis
==========================

The partition RTL was synthesized whole for the first time, at ``REBASE_WIDTH``
16, to count its cells before the width is fixed. Synthesis ran at the slow
corner with RVT, LVT and SLVT cells, the layout constraints (``layout.sdc``,
test and BIST selects free) and registers kept by name and polarity.

Command: ``make synth-part`` (six threads, about 6 s). Synthesis reported
28,613 cells, 12,272 of them registers, and an area of 10,906.6 um2, with the
943 ps clock met by 3 ps on its own estimate of the layout. The cells by unit
come from ``build/part/synth/units.txt``.

Cells by unit
-------------

=============  ======  =========
Unit           Cells   Registers
=============  ======  =========
u_assembler     9,247      8,192
u_staging       7,120      1,035
u_rotate        3,266        670
u_drain         2,635        571
u_pack          2,308        522
u_prefix        1,260        586
u_bist            953        111
u_input           547        547
own logic       1,277         38
total          28,613     12,272
=============  ======  =========

The count is 19% over the plan's 24,000, before layout adds port buffers,
the clock tree and hold cells. Most of it is fixed by the architecture: the
assembler's 16 partial rows are 8,192 flip-flops, and the staging unit holds
the 512-bit write-data and capture registers. The rebase width moves only
``u_drain``, so a width of 8 cannot bring the partition near 24,000 cells.

The area of 10,907 um2 includes the four macros at their Liberty area
(5,504 um2), so the standard cells take 5,403 um2 before the scan flops are
swapped in.

Not checked here: equivalence of this netlist (proved later on the placed
netlist of the same RTL) and any mode other than the layout constraints.
