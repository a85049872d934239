Top: partition abstract, placement regions and plain channels
===============================================================

The partition published its abstract and Liberty views from its placement,
at 135 x 178 um with its pins in lane order (each lane's ``lw_data`` and
``dr_data`` bits side by side, lanes 0 to 7 in its south half). The outline
script derived a core of 342.0 x 362.3 um from it, with the north pair 32
strap pitches (184.3 um) above the south pair and channels of 6.3 um. The
published M6 straps stand 5.94 um apart, and no whole number of those
pitches lands the north pair on the M4 pin grid within a 12 um channel
(every fourth pitch, 23.76 um, is the first on it), so the outline script
stops on that abstract. These runs used a copy with the straps at 5.76 um,
its pins and Liberty unchanged.

Two runs followed from ``top-grt-first.rst``:

- run 2 added regions that hold each slice's 128 write-data registers in a
  6 um strip along its macros' pin edge, and the 256 output registers of
  each column at the north end of its lane.
- run 3 also kept cells out of the channels between the pair members. Run 2
  had placed 1,289 cells there, 1,036 of them more than 15 um from the spine.

Commands: ``make synth-top``, ``make flow-top``, ``make top-reports``,
``make check-top``.

=============================  =======  =======  =======
Figure                         Run 1    Run 2    Run 3
=============================  =======  =======  =======
Partition view                 stand-in abstract abstract
Placed setup slack, func (ps)  75.4     n/a      34.6
Placed hold slack (ps)         5.3      n/a      5.2
Cells placed (taps aside)      17,438   23,401   23,310
Cell area (um2)                2,260    2,785    2,775
Overflow, first global route   18,296   36,422   35,405
Nets crossing mid-height       2,360    2,541    2,396
Drain nets among them          977      1,014    959
Tightest gcell                 147%     162%     144%
=============================  =======  =======  =======

Neither fix moved the overflow. With the abstract's pin order both lanes are
congested from about 100 um to 260 um high, where the upper half of each
south partition's pins and the lower half of each north partition's pins
meet the lane. The drain nets still cross mid-height about twice a bit, so
the demand, not the placement, sets the overflow. Both fixes stay in the
flow: the regions keep every write register beside its slice, and the
channels are plain as planned.

The floorplan check passes all but utilization:

::

  utilization    FAIL 50.9% (14164 um2 of 27813 um2, target 50.0%), 0 unplaced
  channels       PASS u_part0-u_part1 6.320 um, offset 32.000 straps; u_part2-u_part3 6.320 um, offset 32.000 straps
  straps         PASS M8 VDD straps over the partitions: u_part0 15 on straps, 0 off; ...

The spine's cells take 2,775 um2 before the clock tree, against the plan's
2,114 um2 as placed, partly for the 1,518 buffers at the ports.

Not checked: run 2's placed timing (its database was replaced before the
mode report existed), the clock tree against the SRAMs' hold, and routing.
