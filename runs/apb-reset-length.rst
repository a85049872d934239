Bridge: the APB reset's length in ``clk`` cycles
================================================

The Interface specification (Reset) gave ``presetn`` a minimum of 4 ``pclk``
cycles and let ``clk`` stop at any time outside ``rst_n``. The core side of
the bridge sees an APB reset only as the fall of the request, through its
two-stage synchronizer on ``clk``. When ``clk`` is slow or stopped, the core
can still raise the acknowledge of an abandoned access after ``presetn`` has
risen. The APB side launches the next request once its synchronized
acknowledge reads low, so it then takes that acknowledge for the new
access. The new access completes with the abandoned one's response, and is
never done: a read of ``ID`` returns the abandoned access's data, and a
write to ``BIST_CTRL`` starts no run. The RTL was not changed; the fix is
the rule in the specification.

Bound
-----

The APB side's reset acts two ``pclk`` edges after ``presetn`` falls, so a
request can still leave at the second edge. That happens when the master
starts the access as ``presetn`` falls, or when the acknowledge of the access
before it is still high at the first edge. The core's first edge that sees the
request comes at most one ``clk`` period later, and the acknowledge three
edges after that (second synchronizer stage, ``pending``, ``acknowledge``).
The APB side's acknowledge synchronizer must sample it high before its own
reset synchronizer sees ``presetn`` rise, and a synchronizer that resolves
at the edge next to the rise leaves no more time than ``presetn``'s length.
``presetn`` must therefore outlast 2 ``pclk`` and 4 ``clk`` cycles.

The rule is 4 ``pclk`` cycles and 12 ``clk`` cycles, with ``clk`` running
through either reset. Its margin over the bound is at least 2 ``clk``
cycles at any ratio of the clocks: with ``pclk`` at least three ``clk``
periods, 4 ``pclk`` cycles exceed the bound by 2 ``pclk`` less 4 ``clk``
cycles; otherwise 12 ``clk`` cycles exceed it by 8 ``clk`` less 2 ``pclk``
cycles. A rule of 4 ``pclk`` and 8 ``clk`` cycles meets the bound with
nothing to spare when ``clk`` runs at twice ``pclk``'s frequency (5 ns
against 10 ns).

Bench
-----

``tests/bridge/mop_apb_reset_tb.sv`` (``make test-apb-reset``) instantiates
``mop_reset``, ``mop_sync``, ``mop_apb`` and ``mop_regs`` as the top does.
``pclk`` runs at 10 ns and ``clk`` at one of 14 periods from 943 ps to
100 ns. Each case starts from a power-up, starts an access, and lets
``presetn`` fall at one of 200 points from the access's setup phase over
4 ``pclk`` and 6 ``clk`` cycles. ``presetn`` stays low for its minimum under
the rule plus 0 to 5 ns, and the next access starts its setup phase at the
first ``pclk`` edge after ``presetn`` rises. The phase of ``pclk`` to ``clk``
moves from case to case. Eight variants cover ``clk`` running or stopped
inside the access until ``presetn`` falls, the abandoned access alone or
right after a completed read of ``ID``, and ``presetn`` alone or with
``rst_n`` low over the same time. An abandoned write of 1 to
``BIST_CTRL`` is followed by a read of ``ID``, which must return 0x4D4F5001
(the base revision's value, which the bench's RTL holds), and an abandoned
read of ``STATUS`` by a write of 1 to ``BIST_CTRL``, which must give one
``bist_request`` cycle. Every access must complete.

``make test-apb-reset-probe`` runs the same bench against the old rule
(``+reset_clk=0``: 4 ``pclk`` cycles alone) and against a stopped ``clk``
that runs again only 3 ``pclk`` cycles after ``presetn`` rises
(``+restart_late=3``), and passes only when both fail the data check.

Results
-------

Runs on the RTL of release 1.7 (the bridge is unchanged since), 44,800 cases
each, both simulator modes giving the same counts for the rule and the two
probes. The sweep of the ``clk`` count used the verilated bench of ``make
test-apb-reset`` with ``+reset_clk=N``.

=======================  ==========  ============  ================================
``presetn`` length       Wrong data  Lost writes   ``clk`` periods with a failure
=======================  ==========  ============  ================================
4 ``pclk`` (old rule)    1,674       1,022         10, 14, 20, 30, 40 and 100 ns
4 ``pclk``, 3 ``clk``    803         553           10, 14, 20, 30, 40 and 100 ns
4 ``pclk``, 4 ``clk``    26          3             10 and 14 ns
4 ``pclk``, 5 ``clk``    0           0
4 ``pclk``, 8 ``clk``    0           0
4 ``pclk``, 12 ``clk``   0           0             (the rule; ``make test-apb-reset``)
Restart 3 ``pclk`` late  548         548           every period
=======================  ==========  ============  ================================

With both resets, ``rst_n`` takes ``presetn``'s length, so under the old
rule and at 3 ``clk`` cycles it also falls short of its own 8 ``clk``
cycles at a slow ``clk``; 1,406 and 708 of those failures had both resets.

::

  verilated rule: APB RESET PASS
  sim rule: APB RESET PASS
  read after an abandoned write: 22400 cases, 0 wrong data, 0 writes taken twice, 0 timed out
  write after an abandoned read: 22400 cases, 0 with pslverr, 0 writes lost or doubled, 0 timed out
  test-apb-reset passed
  verilated pclk_only: APB RESET FAIL data 1674, write 1022, watchdog 0
  verilated late_clock: APB RESET FAIL data 548, write 548, watchdog 0
  test-apb-reset-probe passed

At 4 ``clk`` cycles, 27 of the 29 failures followed a completed read and none had both resets, whose
acknowledge held the next request back to the second ``pclk`` edge after
``presetn`` fell. For example, at a 10 ns ``clk`` the request left 20 ns after
the fall. Counted from the ``pclk`` edge before the fall, ``presetn``
(43.7 ns) was first sampled high at 50 ns and the acknowledge rose at
53.1 ns, so the APB side saw it only after launching the next request.

What was not checked
--------------------

The simulation is two-state and samples a change at the next edge, which
gives up to one ``pclk`` period more than a synchronizer that resolves at the
edge next to the change. Lengths of 5 and 6 ``clk`` cycles therefore pass
here although they fall short of the bound at some ratios. The margin of the
rule over the bound rests on the count above, not on a simulation. The
top's testbench keeps ``clk`` at its rated period, where 4 ``pclk`` cycles
bind, so its APB reset runs are unchanged.
