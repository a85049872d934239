# Ring macro clocks, each from a buffer of its own beside the macro's pin
# The tap is judged at both corners, because a long wire to a distant tree
# net scales far less between corners than the registers' tree, and a lead
# that guards the macro's hold at FF can then eat the write data's setup at SS.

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
