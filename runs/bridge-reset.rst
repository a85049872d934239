Bridge: the read response under a core reset after the acknowledge
===================================================================

The APB bridge crosses ``u_regs.response_data`` and ``response_error`` into
``pclk`` as data held still while the acknowledge is high, and the
constraints give those paths 943 ps and no hold check. ``rst_n`` alone may
fall at any time for 8 ``clk`` cycles or more (Interface specification,
Reset). Before the fix, the core reset cleared ``pending`` and
``acknowledge`` in ``mop_regs`` but left the request synchronizer, which has
no reset, and the APB side's request, which stays high until it completes.
Once the spine left reset, ``request_sync`` was still 1, so ``pending`` rose
again and the core ran the same access a second time. A read rewrote
``response_data`` while the APB side was about to load it, and a write was
applied twice.

Case
----

The bench of the bridge alone (``tests/bridge/mop_bridge_tb.sv``, ``make
test-bridge``) instantiates ``mop_reset``, ``mop_sync``, ``mop_apb`` and
``mop_regs`` as the top does, with ``clk`` at 943 ps and ``pclk`` at 10 ns.
The slot-held inputs are 0xF before the core reset and 0 after it, so
``STATUS`` reads 0x3F before and 0x30 after. Each case starts from a power-up
and makes one access, and ``rst_n`` falls just after the Nth core edge after
``pending`` and stays low for L cycles. The sweep covers 40 ``pclk`` phases
(250 ps apart), L from 8 to 24 and N from 3 to 7, for a ``STATUS`` read and
for a write of 1 to ``BIST_CTRL``: 3,400 cases each. It fails when the
response changes between the rise of the acknowledge and the fall of the
request, when a read does not return the response held at the acknowledge,
when a write gives other than one ``bist_request`` cycle, and when an access
does not complete.

Fix
---

In the reset branch of the handshake, ``acknowledge <= acknowledge &
request_sync``. An acknowledge whose request is still high stays up through
the reset, so the access is not run again and its response stays still
until the request falls. An access that reached the core after the reset
began still waits for the core to leave reset. ``make test-bridge-probe``
applies ``tests/bridge/rerun.patch``, which puts the old reset branch back in
a copy, and passes only when the bench fails there.

Results
-------

Both of the simulator's modes gave the same counts (3,400 cases of each kind
in every run, every one with the core reset applied while the acknowledge
and the request were high).

==============================================  ============  ============
Figure                                          Before        After
==============================================  ============  ============
Reads and writes run a second time              2,790 each    0
Read responses changed under the acknowledge    2,265         0
... of them within 943 ps of the capture edge   175           0
Reads returning other than the held response    2,265         0
Writes with two ``bist_request`` cycles         2,790         0
Accesses that did not complete                  0             0
Verdict                                         BRIDGE FAIL   BRIDGE PASS
==============================================  ============  ============

The 525 reruns of a read beyond the 2,265 rewrote the response only after the
request had fallen, so the read was unharmed. The counts move by a few cases
with the bench's clock start and power-up length (2,252 to 2,270 changed
responses and 174 to 177 late ones over the settings tried). All 175 late
rewrites had ``rst_n`` low for 15 to 20 cycles, all legal.

The top's testbench is the locked one of release 1.2 with ECO 1's patch, and
it has no run that places a core reset after an acknowledge, so the bridge
bench is the test of this case. A mutant of the new term that the sign-off
command draws at the top would be caught only by this bench, which that
command does not run.
