Scan enable timed in shift at both levels
=========================================

The Interface specification (Scan and test) gives the ``scan_*`` ports 4 ns
of ``scan_clk`` each way in shift, and the integration notes (Test) drive
``scan_en`` at the falling edge of ``scan_clk`` with capture at the next
rising edge. Up to release 1.6 no timing run checked ``scan_en`` at all. The
top's four mode files held it by case analysis, ``test_ports.sdc`` left it
out of the test inputs, and the partition's constraints held it in every
mode, over its port budget. Its buffer trees to the scan selects, the clock
gates' test enables and the SRAM disables were placed and repaired for
slew and fanout alone.

Change
------

- Top: ``shift.sdc`` holds only ``test_mode``, and ``test_ports.sdc`` gives
  ``scan_en`` the test inputs' budget (4 ns at most, 0 at least, from the
  mean arrival of ``scan_clk``). Layout sees the same budget once the tree is
  built, so the top's hold repair pads the port (two delay cells at the
  ``scan_en`` input in this run).
- Partition: the shift mode leaves ``scan_en`` free under the partition's
  port budget (450 ps outside, 20 ps at least), as layout already did.
- With ``scan_en`` free, shift also times the capture paths. The sign-off
  command's crossing check then saw the raw resets reach their synchronizers
  under ``scan_clk``, and both got reset entries for shift in
  ``signoff/mop_top.toml``.
- Flat timing (``scripts/flat_timing.tcl``) prints ``scan_en``'s worst setup
  and hold from the port in shift, fails when shift leaves it untimed, and
  fails when another mode times it. Run on a copy of ``shift.sdc`` that holds
  ``scan_en`` again, it failed as it should::

    flat shift SS FAIL scan_en is not timed

Results
-------

From the first layout with the change (commit 90c8d8f's flow and
constraints), the top's sign-off run and ``make flat-top`` on it.

==================================  ==============  ==================
Figure                              Release 1.6     This layout
==================================  ==============  ==================
``scan_en`` timed in                no mode         shift, both levels
Top, ``scan_en`` setup at SS        untimed         +3,758.8 ps
Top, ``scan_en`` hold at SS/TT/FF   untimed         +126.9 / +70.7 /
                                                    +39.3 ps
Partition shift setup at SS         not recorded    +9,136.0 ps
Flat shift setup at SS              +5,074.1 ps     +3,758.8 ps
Flat shift hold at FF               +7.3 ps         +7.5 ps
==================================  ==============  ==================

The worst ``scan_en`` setup path runs from the port through two delay cells
and a tree of 17 buffers and inverters to ``u_part3/scan_en``, 1.85 ns after
the port at SS. So a change of ``scan_en`` is taken up to 7.7 ns after the
mean arrival of ``scan_clk``, and the drive at the falling edge, 5 ns after
the rising one, leaves the tester 2.7 ns. The shift mode's worst setup is now
this path (the flat figures of release 1.6 are from ``runs/release-1.6.rst``).
