# Clock arrivals and the nets of the built tree, for the clocks that are moved along it

# Clock arrival (mid-way between early and late) at a pin in one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_taps.tcl: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Tree nets, walked from the clock port through the root mux and buffers but
# not through clock gates: each buffer's output net with its arrival and place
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
      if {[string match BUF* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend taps [list [clock_arrival [get_pins "[$inst getName]/Y"] $corner] $x $y [[$output getNet] getName]]
      }
      lappend front [$output getNet]
    }
  }
  if {![llength $taps]} {
    error "clock_taps.tcl: no clock tree buffers behind the clk port"
  }
  return $taps
}
