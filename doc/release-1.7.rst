Release 1.7 notes
=================

Release 1.7 of the mesh output packer lays the top out again with two
changes to its function and constraints, and corrects the interface
specification, the integration notes and the protocol models' decisions.
The top is now synthesized and laid out from the sources with ECO 1's patch
(``eco/eco1/eco1.patch``), so ECO 1's register values stand in its own
layers. The partition's layout is release 1.6's, rebuilt from the same
sources. The sign-off runs and hand-off views were made from a clean clone
with an empty build folder by ``make signoff``, ``signoff run --release`` at
both levels and ``make handoff``. The release commit is **758e749**. The log
excerpts are in ``runs/release-1.7.rst``, and every figure below comes from
those runs unless it names another.

Changes
-------

- **Register bridge** (``rtl/mop_regs.sv``): a core reset keeps an
  acknowledge whose request is still high. Before, the core ran an access a
  second time once it left reset, and a read's response changed within the
  943 ps that the constraints allow before the APB side's capture (2,265 of
  3,400 reads in the bridge bench, 175 of them in the last 943 ps; a write
  was applied twice). ``make test-bridge`` runs the bench of the bridge alone
  over 6,800 cases, and ``make test-bridge-probe`` sees it fail on a copy with
  the old reset branch (``runs/bridge-reset.rst``).
- **Scan enable** (``constraints/``): shift leaves ``scan_en`` free at both
  levels, and the top's test ports give it the 4 ns of the Interface
  specification (Scan and test). Shift thus also times the capture paths.
  Layout sees the budget once the tree is built. The top's sign-off
  configuration gains reset crossing entries for the raw resets under
  ``scan_clk``, and flat timing reports ``scan_en``'s worst slacks in shift
  (``runs/scan-en.rst``).
- **Top sources**: ``make synth-top`` synthesizes the patched copy that
  ``make eco1-source`` makes, and ``signoff/mop_top.toml`` reads
  ``designs/mop_top_eco1.json`` with the patched testbench. ECO 1's metal
  change (``eco/eco1/edits.tcl``, ``make eco1-top``,
  ``signoff/mop_top_eco1.toml``) names release 1.6's base cells, so it runs
  at release 1.6's commit, 3f0f32f, and is out of ``make signoff`` and CI.
  ``make handoff`` delivers the top with no base beside it.
- **Documents**: the Interface specification gives the edges at which a
  row gives back its credit, when outputs are first sampled, the order of
  every joint reset, BIST requests during a start or a run, the BIST lengths
  seen at ``lw_ready``, the ``STATUS`` fields, unlisted bits, a W1C write
  meeting a new error, and clock ratios and stopping. The protocol models'
  decisions state the RTL's edges.

Sign-off
--------

============  ===============================  ===================================
Level         ``make signoff`` (``--record``)  ``signoff run --release``
============  ===============================  ===================================
``mop_part``  SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed
``mop_top``   SIGNOFF OPEN, 28 passed, lvs     SIGNOFF FAIL, 29 passed, lvs
              open (``tool:`` row)             failed (the same row)
============  ===============================  ===================================

The lvs wells row was tried again with the sign-off command at version
1.6d. It fails as before on 1,248 partition n-wells, exactly those that
``make wells-rule`` predicts.

Figures
-------

=======================================  ================  ================
Figure                                   1.6 (ECO 1 top)   1.7
=======================================  ================  ================
Top setup at SS, every mode              +54.3 ps          +49.2 ps
Top hold at FF                           +9.1 ps           +10.1 ps
Flat func setup at SS (12 of 12 met)     +37.7 ps          +46.8 ps
Flat shift hold at FF                    +7.3 ps           +7.5 ps
``scan_en`` setup at SS / hold at FF     untimed           +3,758.8 / +39.3 ps
Top ``cell_area_um2``                    2,980.60          2,969.61
Top ``power_mw``                         187.53            187.27
Top IR drop, worst rail                  1.66%             1.80%
Top cells as placed                      23,754            23,534
Top hold cells                           1,257             1,272
Spine utilization                        49.87%            49.83%
Top SLVT share                           11.9%             11.4%
Top global route before detailed route   1,102 tracks      354 tracks
``clk`` latency at SS, spine mean        385.2 ps          396.5 ps
``clk`` latency spread at SS             63.6 ps           57.0 ps
Partition setup / hold                   +79.0 / +6.0 ps   +79.0 / +6.0 ps
Partition ``cell_area_um2`` / power      6,608.41 / 29.82  6,608.41 / 29.82
=======================================  ================  ================

Unmet and open
--------------

- **lvs wells** at the top, a ``tool:`` row (above), so the top is not
  signed off by the sign-off command.
- **Top power**: 187.27 mW against release 1.3's 187.11 mW
  (``top-area-power``). The area meets 1.3's.
- **Top global route**: 354 tracks over the adjusted capacity before
  detailed routing, most of them on M6 (``top-grt-overflow``). Detailed
  routing ends clean.
- The bridge bench is a project test. The sign-off command's mutants at the
  top run the top's testbench, which has no core reset after an
  acknowledge, so a mutant of the new term would survive there.
- ``ID`` still reads 0x4D4F5002, as on release 1.6's ECO 1 top, though the
  bridge now behaves differently under a core reset.
