# Clock gates whose registers come late. The tree builder balances a gated
# branch against the free ones only coarsely, and a gated port register that
# is clocked after the mean arrival needs hold cells on every bit (the input
# register behind its gate took about seven a bit). Each gate's clock input
# moves to the tree net that brings its registers nearest GATE_CLOCK_LEAD ps
# before the mean arrival of all registers, judged at the fast corner, where
# hold binds.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner fast
source [file join [file dirname [info script]] clock_taps.tcl]
set taps [clock_taps $corner]

# Registers behind a gate, through the buffers of its own branch
proc gated_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$term getMTerm] getName] eq "CLK"} { lappend registers [get_pins "[$inst getName]/CLK"] }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}
proc mean_arrival {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / double([llength $pins])}
}

set all_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} { lappend all_registers $pin }
}
set mean [mean_arrival $all_registers $corner]
set target [expr {$mean - $::env(GATE_CLOCK_LEAD)}]
puts [format "Gate clock: mean register arrival %.1f ps (%s), gated registers aimed at %.1f ps" $mean $corner $target]

set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [gated_registers $gate]
  if {[llength $registers] < 16} continue
  set before [mean_arrival $registers $corner]
  if {$before - $target < 5} continue

  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set gate_arrival [clock_arrival [get_pins "[$gate getName]/CLK"] $corner]
  set wanted [expr {$gate_arrival - ($before - $target)}]
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach tap $taps {
    lassign $tap arrival x y net
    if {$net eq [$old_net getName] || abs($arrival - $wanted) > 40} continue
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival - $wanted) + 0.2 * $distance}] $net]
  }
  set best [list $before [$old_net getName]]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate cost net
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net]
    estimate_parasitics -placement
    set after [mean_arrival $registers $corner]
    if {abs($after - $target) < abs([lindex $best 0] - $target)} { set best [list $after $net] }
  }
  lassign $best after net
  $clock_pin disconnect
  $clock_pin connect [$block findNet $net]
  if {$net ne [$old_net getName]} { incr moved }
  puts [format "Gate clock: %s, %d registers from %.1f to %.1f ps, clock from %s" \
    [$gate getName] [llength $registers] $before $after $net]
}
estimate_parasitics -placement
puts "Gate clock: $moved clock gates moved"
