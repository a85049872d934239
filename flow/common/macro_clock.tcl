# Early macro clocks: clock arrivals, the built tree's nets, and a macro's
# clock buffer hung on the tree net that brings the macro nearest its target

# Wire estimates for the tree edits: placement estimates, unless the caller
# sets another after sourcing this file
proc estimate_tree {} {
  estimate_parasitics -placement
}

# Clock arrival (mid-way between early and late) at a pin in one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "macro_clock.tcl: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Tree nets, walked from the clock port through buffers and the root mux but
# not through clock gates or the fixed trunk: each buffer's output net with its arrival and place
proc clock_taps {corner} {
  set block [ord::get_db_block]
  set taps {}
  set front [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {![$term isInputSignal] || [$master isSequential] || [$master isBlock]} continue
      if {[string match ICG* [$master getName]]} continue
      set output [lindex [lmap t [$inst getITerms] { if {![$t isOutputSignal]} continue; set t }] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      # The partitions' trunk (partition_trunk.tcl) leads to them alone
      if {[string match partition_trunk* [$inst getName]]} continue
      if {[string match BUF* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend taps [list [clock_arrival [get_pins "[$inst getName]/Y"] $corner] $x $y [[$output getNet] getName]]
      }
      lappend front [$output getNet]
    }
  }
  if {![llength $taps]} {
    error "macro_clock.tcl: no clock tree buffers behind the clk port"
  }
  return $taps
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

# A macro whose clock pin was held off the tree gets a BUFx4 of its own at
# (x, y) in dbu. Tree nets are ranked by their distance from (from_x, y).
# The macro's clock is to arrive `lead` ps before the mean
# clock of the registers that drive its inputs, judged at `corner`. The
# buffer's input tries the 20 nearest tree nets that arrive 10 to 120 ps
# ahead of that, and the one that brings the macro closest stays.
# With a second corner, a tap is scored by the worse of the two corners'
# misses of the lead, and the macro's buffer is of the given master.
proc join_macro_clock {inst taps buffer_name net_name x y from_x lead corner {other_corner ""} {master BUFx4_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]

  set registers [lmap register [input_registers $inst] { get_pins "$register/CLK" }]
  if {![llength $registers]} {
    error "macro_clock.tcl: no registers drive $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { clock_arrival $pin $corner }]] / [llength $registers]}]
  set target [expr {$mean - $lead}]
  if {$other_corner ne ""} {
    set other_target [expr {[tcl::mathop::+ {*}[lmap pin $registers { clock_arrival $pin $other_corner }]] / [llength $registers] - $lead}]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block $net_name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net

  set ranked {}
  foreach tap $taps {
    lassign $tap arrival tap_x tap_y net
    set distance [expr {(abs($tap_x - $from_x) + abs($tap_y - $y)) / double($dbu)}]
    if {$arrival > $target - 10 || $arrival < $target - 120} continue
    lappend ranked [list $distance $net]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 19] {
    lassign $candidate distance net
    [$buffer findITerm A] connect [$block findNet $net]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins "$name/clk"] $corner]
    set miss [expr {abs($arrival - $target)}]
    if {$other_corner ne ""} {
      set miss [expr {max($miss, abs([clock_arrival [get_pins "$name/clk"] $other_corner] - $other_target))}]
    }
    [$buffer findITerm A] disconnect
    if {![llength $best] || $miss < [lindex $best 3]} {
      set best [list $arrival $net $distance $miss]
    }
  }
  if {![llength $best]} {
    error "macro_clock.tcl: no tree net arrives early enough for $name"
  }
  lassign $best arrival net distance miss
  [$buffer findITerm A] connect [$block findNet $net]
  return [list [llength $registers] $mean $arrival $net $distance]
}
