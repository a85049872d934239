Partition: sign-off with the macro rows apart
=============================================

The north staging macros now stand two M4 pitches (96 nm) above the south
row, and the partition's M6 straps moved to a 5.76 um pitch for the top. The
partition was rebuilt from its floorplan (``make flow-part-final
PART_FROM=2_1_floorplan``, ``make final-part views-part picture-part
scan-part reset-part``) and signed off in full (``signoff run
signoff/mop_part.toml --out build/signoff/mop_part -j 6``, 27 minutes) on
commit ed2645d.

::

  PASS  lvs          7 of 7 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  crossings    4 of 4 items passed, 312 s
  FAIL  routing      6 of 7 items passed, 544 s
          fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row mop_part:routing:rules/Metal_Spacing/M4: remove the row
  PASS  slack        54 of 54 items passed, 729 s
  PASS  ir           2 of 2 items passed, 905 s
  PASS  drc          3 of 3 items passed, 973 s
  PASS  gatesim      22 of 22 items passed, 1043 s
  PASS  mutants      2 of 2 items passed, 1164 s
  PASS  clocks       15 of 15 items passed, 1602 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mop_part (not signed off): 26 passed; failed: routing; open: record

The router's two M4 spacing markers at the north macros are gone, so the only
failure was the pending row that listed them, which is now removed. The
record check stays open until a run with ``--record`` has written the
partition's figures to ``runs/signoff.csv``.

=================================  ==================  ==================
Figure                             Rows abutted        Rows 96 nm apart
=================================  ==================  ==================
Router markers (M4 spacing)        2                   0
Setup slack, SS (func, bist)       +56.6 ps            +25.0 ps
Hold slack, FF                     +8.4 ps             +10.6 ps
Static IR drop                     0.41%               0.62% (limit 1.0%)
Power, workload                    31.1 mW             31.4 mW
Placed cells                       36,415              37,016
Utilization (own check)            53.6%               53.6%
=================================  ==================  ==================

The setup slack fell with the new placement, and its worst path is again in
the prefix count (``u_input`` to ``u_prefix``). The utilization is still
1.6 points over the 52% target after the clock tree and 2,300 hold cells,
and stays listed. The SRAM timing is typical only, so the slack figures are
estimates.

After the row was removed and the figures were recorded (``--record`` on
placement, slack, power, routing, size, then bench, sdc, exceptions and
constrained), a second full run on commit a0bfc5c passed every check:

::

  PASS  routing      6 of 6 items passed, 525 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own partition checks that the command does not make are the
scan shift and four-state reset simulations (``make scan-part reset-part``,
both pass) and the floorplan check, which fails only on the 53.6%
utilization listed in ``signoff/pending``.

