BIST: stuck bits on the routed netlists
=======================================

Until now the March C- BIST of the 24 SRAMs was simulated on the RTL only
(``make test-bist``). ``make test-bist-netlist`` runs the same bench,
``tests/bist/mop_bist_top_tb.sv``, on the routed top netlist with the routed
partition netlist in its four instances, from X, with the kit's cell models
and no specify blocks, in the simulator and in Verilator. It takes every
stuck bit of ``tests/cases/faults.txt`` and one clean run. Test mode and
``scan_en`` stay low. A case passes when the bench passes, ``BIST_FAIL``
holds exactly the expected bit, the ``BIST_SIG`` lines and the ``BIST_FAIL``
line equal those of the RTL run of the same case, and exactly one macro
(none in the clean run) reports that it took the stuck bit.

The netlists keep the macros under flattened escaped names, such as
``\u_staging.g_macro[0].u_sram.u_macro`` inside ``u_part0``. Both simulators
print these in ``%m`` without the escape
(``mop_bist_top_tb.dut.u_part2.u_staging.g_macro[1].u_sram.u_macro``), so the
stuck-bit list's paths match the macro model as they stand and no second
list is needed. The bench needed no change either, because the netlist's
ports have the RTL's names and widths.

The run used the routed netlists in ``build/top/final`` and
``build/part/final`` as of commit 3dd53cd (``mop_top.v`` md5 d2362963,
``mop_part.v`` md5 551586f2), with ``taskset -c 0-3 make test-bist-netlist``
into ``build/bistnet``::

  part1_macro2       00000040  00000040  00000040  pass
  ring_half1_macro3  00800000  00800000  00800000  pass
  clean              00000000  00000000  00000000  pass
  BIST_SIG0 9983f49e
  BIST_SIG4 11762f11
  125 s for 25 cases on CPUs 0-3
  test-bist-netlist: 24 of 24 stuck bits flagged, clean run pass

======================================  ==============  ==============
Figure                                  RTL only        Routed netlists
======================================  ==============  ==============
Stuck bits flagged in the right bit     24 of 24        24 of 24
Clean run, ``BIST_SIG0`` to ``3``       9983f49e        9983f49e
Clean run, ``BIST_SIG4``                11762f11        11762f11
BIST run time (simulated)               5,250 ns        5,250 ns
One netlist case, simulator             not run         13 s
One netlist case, Verilator             not run         3 s, 17 s build
Whole target on four CPUs               not run         2 min 24 s
======================================  ==============  ==============

The target was seen to fail on a copy of the list in ``build/bistnet/bad``
with two faults spoiled: ``part1_macro2`` expecting bit 7 in place of 6, and
``ring_half1_macro3`` naming ``g_slice[4]``, which does not exist. Both rows
missed in all three runs (the second with no macro taking the bit), and the
target ended with ``22 of 24 stuck bits flagged`` and exit 2::

  part1_macro2       00000080  00000040  00000040  miss in rtl sim verilated
  ring_half1_macro3  00800000  00000000  00000000  miss in rtl sim verilated

Not checked here: the netlists run in zero delay (a 20 ps clock-to-output on
the flip-flops, no SDF), so this shows the BIST's function after layout,
not its timing, which sign-off covers in the ``bist`` mode. The macro model
is the project's behavioural one. Every run used seed 1 and one stuck bit at
a time.
