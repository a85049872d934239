# After the tree: port budgets against it, the staging macros' early clocks,
# then setup and hold repair

global clock_tree_built
set clock_tree_built 1
uplevel #0 [list read_sdc $::env(PART_LAYOUT_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival (mid-way between early and late) at a pin in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocked.tcl: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Staging macro clocks. Each macro's clock is to arrive SRAM_CLOCK_LEAD ps
# before the mean clock of the registers that drive its inputs, judged at the
# fast corner, where the macro's 50 ps hold binds.
set corner fast
set lead $::env(SRAM_CLOCK_LEAD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree buffers, walked from the clock port through buffers alone
set taps {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    lappend taps [list [clock_arrival [get_pins "[$inst getName]/Y"] $corner] $x $y [$output getName]]
    lappend front $output
  }
}
if {![llength $taps]} {
  error "clocked.tcl: no clock tree buffers"
}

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
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
      }
    }
  }
  dict keys $registers
}

set buffer_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set buffer_x [expr {max($buffer_x, [[$inst getBBox] xMax])}] }
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} continue
  set name [$inst getName]

  set registers [lmap register [input_registers $inst] { get_pins "$register/CLK" }]
  if {![llength $registers]} {
    error "clocked.tcl: no registers drive $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { clock_arrival $pin $corner }]] / [llength $registers]}]
  set target [expr {$mean - $lead}]

  # Each macro gets a clock buffer of its own beside the block, east of the
  # row halo, so that its wire does not load a leaf net. The buffer's input
  # then tries the nearest tree nets that arrive early enough, and the one
  # that brings the macro closest to the target stays.
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_staging_[incr macros]"]
  $buffer setLocation [expr {$buffer_x + 5 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "clknet_staging_$macros"]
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
    error "clocked.tcl: no tree net arrives early enough for $name"
  }
  lassign $best arrival net distance
  [$buffer findITerm A] connect [$block findNet $net]
  puts [format "Staging clock: %s from %s, registers at %.1f ps, macro at %.1f ps, %.1f um away" \
    $name $net $mean $arrival $distance]
}
if {$macros == 0} {
  error "clocked.tcl: no staging macro was held off the tree"
}

# Macro clock arrivals for the log
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach scene {slow fast} {
    puts [format "Staging clock: %s at %.1f ps (%s)" [$inst getName] \
      [clock_arrival [get_pins "[$inst getName]/clk"] $scene] $scene]
  }
}

# Scan chains by clock leaf
source flow/common/scan_reorder.tcl

# Repair with the tree in place
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
