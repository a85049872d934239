ECO 1 on the release 1.6 base
=============================

ECO 1 changes two read values of the register map (Interface
specification, APB interface and registers): ``ID`` reads 0x4D4F5002, and
``STATUS[6]`` reads BIST busy. The patch is ``eco/eco1/eco1.patch``, the
edits ``eco/eco1/edits.tcl``, the routing ``flow/mop_top/eco_route.tcl``
(``make eco1-top``), and the sign-off configuration
``signoff/mop_top_eco1.toml``. The runs below were made on the trial build
of the 1.6 base (``g16``, commits 88d985b to 942ef7f), whose top is the same
layout that the release rebuilds; the release run's figures are in
``runs/release-1.6.rst``.

Function
--------

The patch changes two lines of ``rtl/mop_regs.sv`` and the matching
model and testbench lines. On the patched copy, ``make bench-eco1`` passed
12 of 12 runs, and sign-off's design, bench, coverage and mutants passed
(30 of 30 drawn and 19 of 20 in control caught; the one survivor, 98, is
the base's and is covered by its proofs). The patched testbench failed on
the base RTL (ID, and STATUS[6] in ``bist`` and ``bist_fault``), and on an
RTL with the new ID but no STATUS[6] (``bist``, ``bist_fault``,
``reset_apb``, ``reset_both``). The unpatched testbench on the patched RTL
fails ``apb``, ``reset_core``, ``reset_apb`` and ``reset_both``, each on an
``ID`` read of 4d4f5002 where 4d4f5001 is expected; it never reads
``STATUS`` during BIST, so it cannot see bit 6.

The patched synthesis is proved equal to the patched RTL by the
equivalence checker, and release 1.5's routed top differs from the patched
RTL at ``u_regs.response_data[0]``, ``[1]`` and ``[6]`` alone.

Finding the cone
----------------

Each bit of the response register loads a sum of one product for each
word address. Synthesis builds the three bits differently, and the routed
base places bits 0 and 1, the word compares and the busy register in the
west lane, and bit 6 with the load enable's buffer in the east lane:

===============================  =====================  ==================
Cell                             Role                   Place (um)
===============================  =====================  ==================
``u_regs._0401_`` (AO21)         bit 0's ``ID`` term    140.6, 83.7
``u_regs._0400_`` (AND3)         ``ID`` word compare    140.5, 77.5
``u_regs._0394_`` (AND3)         ``STATUS`` compare     140.2, 77.5
``u_regs._0362_`` (AND2)         read mask              141.9, 77.8
``u_regs._0416_`` (OAI22)        bit 1's load term      139.2, 83.7
``u_regs._0444_`` (OAI21)        bit 6's next value     193.4, 87.2
``rebuffer10456`` (BUFx6f)       load enable buffer     198.5, 87.5
``u_bist_seq.busy``              BIST busy register     135.3, 83.7
===============================  =====================  ==================

Attempts
--------

1. **Names of release 1.5.** The edits were first written against release
   1.5's routed netlist and checked on it with a stand-in cluster: a
   cone-by-cone simulation of the three D inputs against the patched
   synthesis (20,000 biased vectors) found no difference, and the
   equivalence checker proved the edited netlist equal to the patched RTL
   once its hints came from the patched synthesis (with the base
   synthesis' hints it ended undecided). On the 1.6 base the script
   stopped at its first check: the top's synthesis takes the partition's
   timing views, and the partition with its spares gave other names
   (``u_regs._0405_`` is an AND2 there). The edits were written again for
   the 1.6 base.
2. **The load enable as a source.** Bits 1 and 6 ORed with the load of
   an ``ID`` or ``STATUS`` read at their D pins. The patch step stopped:
   the load enable ``net10456`` is wired on M5 to M7, which the M1-to-M4
   plan holds.
3. **The enable ahead of its buffer.** ``net5978`` is wired on M1 to M4, but
   it lies in the east lane with bit 6, and the west lane's cells could
   reach it only along the ring column. The router left one short on M2 at
   (152.49, 98.08) um against ``net13391``, a held net, whose rectangle
   patch was not among the wire's path shapes and so was not held. The
   route step now holds every rectangle patch from the DEF's text (86,637
   of them); the short stayed, since the held wire itself blocks the way.
4. **ECO 1 as built.** Bit 1 no longer needs the enable: its load term
   takes the inverse of its sum, which is ANDed with the inverse of the
   masked ``ID`` read. Bit 6's term (``STATUS`` compare, read mask and
   busy) is made in the west lane and joins the load enable in an AO21 of
   the east lane's cluster beside bit 6's register. That one net crosses
   the ring column, which needs M5 and M6, so ECO 1 opens M1 to M6 and the
   cuts V1 to V5 (``doc/plan.rst``, ECO 1). The edited netlist was proved
   equal to the patched RTL before routing (``EQUIVALENT``, about 5
   minutes), the router reported no violation, and the frozen-layer
   comparison passed.

Spares taken
------------

===========================  ======================================
Spare                        Use
===========================  ======================================
``spare_23_tie0``            bit 0's ``ID`` term input
``spare_23_nand2_1``         inverse of the masked ``ID`` read
``spare_23_nand2_2``         with bit 1's inverted sum
``spare_23_inv_1``           bit 1's new inverted sum
``spare_23_nand3_1``         inverse of the masked ``STATUS`` read
                             (third input on ``spare_23_tie1``)
``spare_23_nor2_1``          ``STATUS`` read during BIST
``spare_20_ao21_1``          bit 6's next value, with the enable
===========================  ======================================

Cluster 23 (the credit counter's) stands 11.2 um from bit 1's register and
cluster 20 (the response register's) 2.3 um from bit 6's.

Rerouted nets
-------------

``make eco1-frozen`` on the trial: 0 cells added, removed, moved or
resized, 0 pins changed, 16 nets rerouted, all on M1 to M6 and the cuts
between: ``_2080_``, ``eco1_bit1_nand``, ``eco1_bit1_sum_n``,
``eco1_bit6_next``, ``eco1_id_read_n``, ``eco1_status_busy`` (the one on
M4 to M6), ``eco1_status_read_n``, ``net5978``, ``spare_20_tie0``,
``spare_23_tie0``, ``spare_23_tie1``, ``u_regs._0069_``,
``u_regs._0101_``, ``u_regs._0107_``, ``u_regs._0122_`` and
``u_regs._0151_``. Every other net keeps its wiring on every layer. The
probe sees the comparison fail on a moved M5 wire and on a moved cell.

The unpatched testbench on ECO 1's netlists
-------------------------------------------

Run once on the release build, with ECO 1's configuration but the base's
design file (so the base's testbench), ``--only gatesim``: 16 of 24 items
passed. ``apb``, ``reset_core``, ``reset_apb`` and ``reset_both`` fail on
both the patched synthesis and ECO 1's routed netlist, from every start,
each at its first ``ID`` read, which returns 4d4f5002 where the base's
testbench expects 4d4f5001::

  fail final/test=apb: ... CHECK FAILED [118.800 ns, edge 126] ID: read 4d4f5002 from 000, expected 4d4f5001 (mask ffffffff)
  fail final/test=reset_core: ... CHECK FAILED [408.800 ns, edge 434] access in the first cycle after rst_n: ID read 4d4f5002

The other eight runs pass, since the base's testbench never reads
``STATUS`` while BIST runs, where bit 6 differs.
