Flow: one early-macro-clock step for both levels
================================================

The partition's ``clocked.tcl`` and the top's ``sram_clock.tcl`` each held
the same step: a macro whose clock pin was kept off the tree gets a BUFx4 of
its own, hung on the tree net that brings the macro nearest 50 ps ahead of
its input registers. The step now stands once in
``flow/common/macro_clock.tcl`` (``join_macro_clock`` with the clock
arrival, tree-net and input-register procedures), and each level keeps only
where its buffers stand.

Both levels were rebuilt to show that nothing moved:

==========  ============================================  ============================
Level       Compared                                      Result
==========  ============================================  ============================
mop_part    ``6_final.def`` of ``make flow-part-final``   identical apart from the
            at commit a2168b9 (``build/p2``) against the  header
            layout of commit 1dac290
mop_top     ``4_cts.odb`` written as DEF, the new step    identical apart from the
            against the old one on the same placement     header; the ring clock log
            (``build/top_tidy``, ``build/top_tidy0``)     lines equal
==========  ============================================  ============================

The top's comparison stopped at the clock tree stage, the only one that
sources the step.
