Top: the 80 um spine, routed
============================

On the 72 um spine the first global route left 1,058 to 4,904 edges over
the derated capacity, all on M6 at the east ring column's pin edge, where
the lanes' north-south nets step onto the column. On the 80 um spine of
the stated outline the lanes are 23.3 um wide, and the same netlist routes.

Commands on commit 09b3b64 and the changes named below: ``make flow-top``,
``make route-top``, ``make final-top check-top``, then ``signoff run`` on
the routed top.

::

  [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
  spine crossings at y = 182.25 um: 2094 nets

The first full sign-off run of the routed top found these faults, each
fixed before the next layout:

========================  ===========================================  ==========================================
Check                     Report                                       Fix
========================  ===========================================  ==========================================
final report (flow)       PSM-0069, VSS of partitions and ring open    M8 straps centred and narrower; the grid
                                                                       builder had dropped every VSS strap
routing (flow)            6 M4 spacing markers at ring macro joins,    Ring macros two M4 pitches apart; pins
                          1 short into u_part0 on M6                   1 um from the partition edges
equiv, rtl, gatesim       2 to 4 registers differ, changing by run     Scan reorder moved a shared repeater;
                                                                       now the port's own driver
electrical                clk, pclk meet logic with no buffer          BUFx4 at each clock port
structure                 apb_pwdata[31:13] unread                     listed, no register stores them
crossings                 63 crossings unlisted                        APB bridge and resets listed
drc                       V6.S.1-2-3 17,071; M6.W.2 247; M7.W.2 91     M7 straps over partitions, M8 0.576 um
ir                        VDD 3.22%, VSS 2.56% (limit 2.0%)            spine M5 pitch 10.8 to 5.4 um
lvs                       1,168 n-wells reach no tap                   open (signoff/pending)
========================  ===========================================  ==========================================

A first try at the short put 0.1 um M5 and M6 keep-outs beside the
partitions' pin edges. It left five markers (end-of-line spacing to the
keep-out, and the short again at y = 0.06 um), because the short came
from a south pin placed at the partition's edge, so it was replaced by the
pin margin.

On the rebuilt grid, ``signoff run --only ir,lvs,drc,equiv`` on the routed
top passes drc, ir and equiv, and fails lvs wells with the same 1,168
n-wells as before. The floorplan check on that layout:

::

  utilization    PASS 49.0% (14902 um2 of 30418 um2, target 50.0%), 0 unplaced
  slvt           PASS 8.5% of 28615 cells (2432 SLVT, limit 35%)
  chains         PASS 14 spine chains of 65, 265, 266 flops, 3520 of 3520 scan flops chained

==============================  ==============  ==============
Figure                          72 um spine     80 um spine
==============================  ==============  ==============
First global-route overflow     4,904           19 to 661, all with free tracks
Detailed-route markers          not reached     0
Spine utilization, routed       not reached     48.6% to 49.0%
Static drop, VDD (sign-off)     not reached     under 2.0% (pass)
==============================  ==============  ==============

The overflow still moves from run to run with the same netlist, and every
run left free tracks on the edges over capacity. The full sign-off run of
the final layout (commit 6ccb685) was running when this record was written.
