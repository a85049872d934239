ECO 1: revised ID and BIST busy in STATUS
=========================================

ECO 1 changes two read values of the register map (Interface specification,
APB interface and registers). ``ID`` reads 0x4D4F5002 instead of 0x4D4F5001,
so that the revised metal can be told from the base. ``STATUS[6]`` reads 1
while BIST runs. It is the same bit as ``BIST_STATUS[0]`` and is taken from
the same state when the access is done, so a driver that polls ``STATUS``
alone can tell a BIST run from a stall on ``lw_ready``. Every other field,
reset value and timing stays as it is. In the RTL only the read multiplexer
of ``mop_regs`` changes, which shows at bits 0, 1 and 6 of
``u_regs.response_data``.

The frozen design's RTL and testbench are not edited. ``eco1.patch`` holds
the change to ``rtl/mop_regs.sv`` together with the matching change to the
testbench and its reference model, and ``make eco1-source`` applies it with
``patch -p1`` to a copy in ``build/eco1/source``. The target fails when a hunk
does not apply exactly, and it makes the copy again only when the patch or a
copied source changes. ``designs/mop_top_eco1.json`` is the design file of
that copy.

The patched testbench checks the new value in every read of ``ID``. It reads
``STATUS`` between the reads of ``BIST_STATUS`` in the polling loop of every
BIST request, whether the request runs or is refused, and checks
``STATUS[6]`` against ``BIST_STATUS[0]`` there, before and after each run,
and after ``rst_n``, ``presetn`` and both together, including a reset in the
middle of a run. These checks are labelled "ECO 1" and sit in the existing
runs, so the bench keeps its twelve.

=====================  ==========================================================
Target                 Step
=====================  ==========================================================
``eco1-source``        The patched copy of ``rtl/``, ``tb/`` and ``tests/models/``
``bench-eco1``         Every run of the patched testbench on the patched RTL
``synth-top-eco1``     Synthesis of the patched top as for the base, into
                       ``build/top_eco1/synth/mop_top.v``
``eqcheck-top-eco1``   Equivalence of a top netlist (``ECO1_NET``) with the
                       patched or the base RTL (``ECO1_REF=patched|base``)
=====================  ==========================================================

The top is synthesized and laid out from this patched copy, and its sign-off
configuration (``signoff/mop_top.toml``) reads ``designs/mop_top_eco1.json``.
The metal-only change (``edits.tcl``, ``make eco1-top`` and
``signoff/mop_top_eco1.toml``) was made on release 1.6's routed base. Its edit
script names that base's cells, so it runs at release 1.6's commit, 3f0f32f,
and stays out of ``make signoff`` and CI.
