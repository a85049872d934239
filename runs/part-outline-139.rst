Partition: the 139 x 180 um outline
===================================

RTL freeze stated a 138 x 180 um partition, worked out from the 12,888 um2
that the routed 135 x 178 um partition held. Routed on 138 x 180 um, the
partition took 12,932 um2, and the floorplan check failed twice:

::

  utilization    FAIL 52.1% (12932 um2 of 24840 um2, target 52.0%)
  pins           FAIL 1199 signal pins, 2 off the east edge or supply pins off M6, such as VDD

The supply pins were M1 and M2 rail ends on the west edge, at y = 178.5 to
179.6 um. The taller outline left a sliver of four rows above the north
staging macros' 10 um row halo, and their rails touched the die edge. We
widened the partition to 139 um and raised the halo to 12 um, which reaches
past the core's top edge, so no rows are left there.

Commands on commit 09b3b64: ``make flow-part-final PART_FROM=2_1_floorplan``,
``make final-part views-part picture-part``, ``make check-part
PART_EXPORT_STAGE=6_final``, then ``signoff run signoff/mop_part.toml
--record`` on commit 1dac290.

::

  utilization    PASS 51.3% (12844 um2 of 25020 um2, target 52.0%)
  slvt           PASS 2.3% of 36563 cells (854 SLVT, limit 35%)
  SIGNOFF PASS mop_part: 27 passed

==========================  ==============  ==============  ==============
Figure                      135 x 178 um    138 x 180 um    139 x 180 um
==========================  ==============  ==============  ==============
Routed utilization          53.6%           52.1%           51.3%
Setup slack, SS (sign-off)  +25.0 ps        not run         +30.3 ps
Hold slack, FF (sign-off)   +10.6 ps        not run         +11.0 ps
Supply pins off M6          0               2               0
==========================  ==============  ==============  ==============

The first full run on this outline failed only its record check, since
die_area_um2 had moved from 24,030 to 25,020. The second, with
``--record``, passes. The SRAM timing is typical only, so the slacks are
estimates.
