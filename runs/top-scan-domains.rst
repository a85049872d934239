Top: a scan chain for each clock domain
=======================================

The first stitch of the spine (``top-grt-clock-scan.rst``) put the 65 APB
flip-flops at the end of a core chain, because the 3,455 core flip-flops
filled all twelve planned chains (288 and 294). The top now has fourteen
spine chains (206 in all): thirteen for the core domain and one for the APB
domain alone, and the top's floorplan check fails a chain that holds both.
The APB chain's ports are timed against ``pclk`` in the at-speed modes,
since a first run timed ``scan_in[205]`` into an APB flip-flop against
``clk`` (-216 ps at global route).

Commands on commit 11bd72f: ``make synth-top flow-top check-top early-top``,
then the global-route timing of ``flow/mop_top/report_modes.tcl`` in
``func`` at SS.

::

  Scan chains: 3455 clk flops on 13 chains of 265 to 266, 65 pclk flops on one chain
  Scan chains: 14 spine chains reordered by clock leaf, 1514 leaf changes before, 192 after
  chains         PASS 14 spine chains of 65, 265, 266 flops, 3520 of 3520 scan flops chained
  Total          3258822       1585262           48.65%             5 /  5 / 4904
  mode func stage 5_1_grt
  worst slack max -8.7
  worst slack min 26.0

The domain rule of the floorplan check was seen to fail on a copy of the
check that counts the allocator's flip-flops as APB ones ("chain 194 holds 5
APB flops among 261 core flops").

======================================  ==============  ==============
Figure                                  Run 24          This run
======================================  ==============  ==============
Spine chains                            12 (mixed)      14 (13 + 1)
Placed setup slack, func, SS            not measured    +72.7 ps
Global-route setup slack, func, SS      -56.4 ps        -8.7 ps
Overflow, first global route            1,058           4,904
Nets crossing mid-height                not measured    2,024
Spine utilization                       51.1%           51.1%
======================================  ==============  ==============

The overflow moves between 1,000 and 5,000 from run to run with the same
cause, on M6 at the east ring column's pin edge, so it is a placement of the
lanes' north-south nets, not the chains, that decides it. It stays the top's
first open item. The SRAM timing is typical only, so the figures are
estimates.
