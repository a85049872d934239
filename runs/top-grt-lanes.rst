Top global route: the lanes at mid-height
=========================================

At release 1.4 the top's first global route ended with 1,648 tracks over
capacity, and detailed routing then ended clean. These runs looked for the
cause on the 1.4 layout (commit 67da23f, release 1.4's clock tree, the
partition's 1.4 views), each through ``make flow-top`` on five cores
(``taskset -c 4-8``), about 2.5 minutes a run.

Cause
-----

The overflow is mostly on M6, not M3. In the flow's global-route report of
the baseline (B0, which repeats 1.4's run L9), M6 carries 1,205 of the
1,674 tracks over capacity, M7 187, M5 150 and M3 120; M3's 69% is its mean
use, not its overflow. In the gcell table, 1,114 of M6's tracks over lie at
x = 152.2 to 156.7 um and y = 75 to 245 um, the west ring column's pin
edge, fading over its first 4 um.

M6 is the only east-west layer over the ring, whose macros block M1 to M4,
and it already carries about 2,340 crossings of the ring (about 950 lane
write nets and 970 drain nets), 85 to 95% of it over the whole ring. At
y = 80 to 200 um the west lane's M3, M5 and M7 were full, so the nets left
over, 201 of them at y = 120 um, stepped onto the column's nearly empty M5
and M7, and every such step takes M6 at the column's edge.

The west lane was full because the lane-write bus ran two to one west: 330
trunks in the west lane at y = 120 um against 184 in the east. Each bit's
repeated trunk climbs the lane on its register's side, and the one input
region across the spine let the placer put 340 beat registers west of the
spine's centre line and 172 east. The pin order and the ring's slices also
give the west side 256 long drain runs through mid-height against 128 on
the east.

Runs
----

======  ==========================================  ==========  ============  ===================  ==========  ===========
Run     Change                                      First GR    Before        Setup at GR,         Hold cells  Placed func
                                                    (tracks)    detailed      before, after        at GR       setup
                                                                route         repair
======  ==========================================  ==========  ============  ===================  ==========  ===========
B0      1.4                                         1,702       1,648         -62.3, -14.6 ps      1,562       +78.2 ps
B1      even beat bits in a west region, odd bits   346         534           -58.8, +4.1 ps       1,448       +88.5 ps
        in an east one, split at the centre line
B2      beat registers only under each lane         376         483           -77.8, -3.8 ps       1,816
B3      B1, M6 reserve 0.15 (``routing.tcl``)       61          48            -92.8, -72.8 ps      1,561       +53.2 ps
B4      B1, M6 reserve 0.10 at global route only    9           18            -54.0, -16.5 ps      1,382       +88.5 ps
B5      B2 as B4                                    8           13            -101.4, +2.1 ps      1,900       +38.5 ps
======  ==========================================  ==========  ============  ===================  ==========  ===========

B1 is kept (``regions.tcl``): the overflow left splits between the two
column edges, about 300 tracks at the east edge and 90 at the west. B3
changed the placement too, since the placer reads ``routing.tcl``, and its
setup fell. B4 came near clean but lost about 20 ps of setup after repair
against B1, and the share of the die that detailed routing could not fill
rose from 107% to 118% of capacity. Global routes alone on saved databases
(about 8 s each) showed the other levers worse: the lane-write nets on M4
to M7 or M5 to M7, the long nets on M5 to M7, or the long nets let onto M2
each gave 2,200 to 2,500 tracks over, since the limit is the lanes'
vertical capacity in all layers, not the layer a net takes. Region
adjustments only cut capacity further, more router iterations stop at
iteration 12 either way, and a lower reserve on M3 or M5 to M7 left 2.7 to
4.9% of the die that detailed routing could not fill.

What is left
------------

At 75.8 um the lanes' vertical demand at mid-height, about 2,130 nets, is
some 250 over what they can carry. Closing it needs more M6 room at the
column edges or less demand in the lanes. About 3,500 ``u_input`` cells
(540 ``vertex_count`` flip-flops among them) and ``u_alloc`` are spread
through the lanes at mid-height; moving them in a quick trial made the
congestion far worse, so that is not tried further here. The grid's M5
strap pair at 131.54 um, 0.16 um from the partition's pin edge with 4 vias
to the rails, takes about 8 of the west lane's M5 tracks, and the ring
grid's M6 via pads close about a tenth of M6's tracks across the ring; the
grid was not changed, since that needs the drop analysis again.

With the release 1.5 clock tree (``runs/clock-trunk.rst``, T8) the global
route before detailed routing had 984 tracks over the adjusted capacity,
all with free tracks, and detailed routing ended clean. B4's M6 reserve on
that layout (T9) left 24, but its repair added 129 hold cells more and the
ECO rounds could not bring hold at FF above +1.5 ps, so the release keeps
the reserve at 0.25 and the overflow is listed.
