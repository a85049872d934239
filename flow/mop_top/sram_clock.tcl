# Ring macro clocks. Each macro's clock is to arrive SRAM_CLOCK_LEAD ps before
# the mean clock of the registers that drive its inputs. Each macro gets a
# clock buffer of its own in the lane beside its clock pin, fed from the tree
# net that brings it nearest that time at both corners: the fast one, where
# the macro's 50 ps hold binds, and the slow one, where a lead comes off the
# write data's setup. Judged at the fast corner alone, three macros took the
# net beside the select, 265 to 349 um away, whose wire-heavy path scales far
# less than the registers' tree between corners, and their write data then
# missed setup at SS by 155 ps (runs/clock-trunk.rst). The buffer is SLVT, as
# the tree's cells are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner fast
source [file join [file dirname [info script]] ../common/macro_clock.tcl]
set taps [clock_taps $corner]

# The buffer stands in the lane, 3 um off the macro's pin edge
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} continue
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set buffer_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
  incr macros
  lassign [join_macro_clock $inst $taps clkbuf_ring_$macros clknet_ring_$macros \
    $buffer_x $pin_y $buffer_x $::env(SRAM_CLOCK_LEAD) $corner slow BUFx4_ASAP7_75t_SL] count mean arrival net distance
  puts [format "Ring clock: %s from %s, %d registers at %.1f ps, macro at %.1f ps, %.1f um away" \
    [$inst getName] $net $count $mean $arrival $distance]
}
if {$macros != 8} {
  error "sram_clock.tcl: $macros ring macros rejoined the tree, not 8"
}
estimate_parasitics -placement
