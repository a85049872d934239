# Ring macro clocks. Each macro's clock is to arrive SRAM_CLOCK_LEAD ps before
# the mean clock of the registers that drive its inputs, judged at the fast
# corner, where the macro's 50 ps hold binds. Each macro gets a clock buffer
# of its own in the lane beside its clock pin, fed from the tree net that
# brings it nearest that time.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner fast
set lead $::env(SRAM_CLOCK_LEAD)

source [file join [file dirname [info script]] clock_taps.tcl]
set taps [clock_taps $corner]

# Registers behind a macro's inputs, walked back through logic
proc input_registers {macro} {
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend front [$term getNet] }
  }
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[[$inst getMaster] isSequential]} {
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { dict set registers [$inst getName] 1 }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
      }
    }
  }
  dict keys $registers
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} continue
  set name [$inst getName]

  set registers [lmap register [input_registers $inst] { get_pins "$register/CLK" }]
  if {![llength $registers]} {
    error "sram_clock.tcl: no registers drive $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { clock_arrival $pin $corner }]] / [llength $registers]}]
  set target [expr {$mean - $lead}]

  # The buffer stands in the lane, 3 um off the macro's pin edge
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set buffer_x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_ring_[incr macros]"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "clknet_ring_$macros"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net

  set ranked {}
  foreach tap $taps {
    lassign $tap arrival x y net
    set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$arrival > $target - 10 || $arrival < $target - 120} continue
    lappend ranked [list $distance $net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 19] {
    lassign $candidate distance net
    [$buffer findITerm A] connect [$block findNet $net]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins "$name/clk"] $corner]
    [$buffer findITerm A] disconnect
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net $distance]
    }
  }
  if {![llength $best]} {
    error "sram_clock.tcl: no tree net arrives early enough for $name"
  }
  lassign $best arrival net distance
  [$buffer findITerm A] connect [$block findNet $net]
  puts [format "Ring clock: %s from %s, %d registers at %.1f ps, macro at %.1f ps, %.1f um away" \
    $name $net [llength $registers] $mean $arrival $distance]
}
if {$macros != 8} {
  error "sram_clock.tcl: $macros ring macros rejoined the tree, not 8"
}
estimate_parasitics -placement
