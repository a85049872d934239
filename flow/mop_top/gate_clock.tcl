# Clock gates whose registers sit off the mean arrival, moved along the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}
set window $::env(PORT_WINDOW)
set taps [clock_taps fast]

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

# Port registers: one step from an input port or to an output port
proc port_register_names {ports direction} {
  set names [dict create]
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}
set input_registers [port_register_names {lw_* ro_credit} in]
set output_registers [port_register_names {lw_ready[*] ro_*} out]

set all_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match */CLK [get_full_name $pin]] && ![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend all_registers $pin
  }
}
set means [lmap corner $corners { mean_arrival $all_registers $corner }]
puts [format "Gate clock: mean register arrival %.1f / %.1f ps (slow / fast)" {*}$means]

# Offsets of a gate's registers from the mean at each corner: the worse
# corner's mean offset, and the worst port register's
proc offsets {registers ports corners means} {
  set worst_mean 0
  set worst_port 0
  foreach corner $corners mean $means {
    set values [lmap pin $registers { clock_arrival $pin $corner }]
    set group [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst_mean [expr {max($worst_mean, abs($group - $mean))}]
    foreach pin $registers value $values {
      if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
        set worst_port [expr {max($worst_port, abs($value - $mean))}]
      }
    }
  }
  list $worst_mean $worst_port
}

# The earliest register's arrival relative to the mean, over the corners
proc earliest {registers corners means} {
  set least {}
  foreach corner $corners mean $means {
    foreach pin $registers { lappend least [expr {[clock_arrival $pin $corner] - $mean}] }
  }
  tcl::mathfunc::min {*}$least
}

# How far the registers' mean arrival lies after the mean, at the corner
# where it lies least
proc lateness {registers corners means} {
  set least {}
  foreach corner $corners mean $means {
    lappend least [expr {[mean_arrival $registers $corner] - $mean}]
  }
  tcl::mathfunc::min {*}$least
}

# A gate's clock from a tree net, through delay buffers placed at the gate
proc feed_gate {gate net cells} {
  set block [ord::get_db_block]
  lassign [$gate getLocation] x y
  set made {}
  foreach cell $cells {
    set name [$gate getName]_clock_delay[llength $made]
    regsub -all {[.\[\]]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
    lappend made $buffer $out
  }
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $net
  return $made
}
proc unfeed_gate {gate original made} {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $original
  foreach {buffer net} $made { odb::dbInst_destroy $buffer }
  foreach {buffer net} $made { odb::dbNet_destroy $net }
}

# Gates of 16 or more registers, scored by the worse of the slow and fast
# corners
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [gated_registers $gate]
  if {[llength $registers] < 16} continue
  set scope [expr {[info exists ::env(GATE_CLOCK_SCOPE)] ? $::env(GATE_CLOCK_SCOPE) : "all"}]
  set names [lmap pin $registers { get_full_name [get_cells -of_objects $pin] }]
  set drives_outputs [llength [lmap name $names { if {![dict exists $output_registers $name]} continue; set name }]]
  set ports $input_registers
  if {$drives_outputs} { set ports $output_registers }
  set before [offsets $registers $ports $corners $means]
  if {[lindex $before 0] < 5} continue
  if {$scope eq "late_ports" && [lateness $registers $corners $means] < $::env(PORT_GATE_LATE)} continue

  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set fast_now [mean_arrival $registers fast]
  set wanted [expr {[clock_arrival [get_pins "[$gate getName]/CLK"] fast] - ($fast_now - [lindex $means 1])}]
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  if {$scope eq "late_ports"} {
    # At global route a gate moves only up its own branch, because a move to
    # another tap is judged without the route of its new clock wire. The
    # candidates are the two tree nets above the gate's own, the upper one
    # also through one or two delay buffers.
    set net $old_net
    foreach level {1 2} {
      set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[lindex [lmap term [$driver getITerms] { if {![$term isInputSignal]} continue; set term }] 0] getNet]
      lappend ranked [list $level [$net getName] {}]
    }
    if {$level == 2} {
      foreach cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}} {
        lappend ranked [list 3 [$net getName] $cells]
      }
    }
  } else {
    foreach tap $taps {
      lassign $tap arrival x y net
      if {$net eq [$old_net getName] || abs($arrival - $wanted) > 40} continue
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      lappend ranked [list [expr {abs($arrival - $wanted) + 0.2 * $distance}] $net {}]
    }
  }
  set best [list {*}$before [$old_net getName] {}]
  set least_offset [expr {$scope eq "late_ports" ? -10 : 0}]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $candidate cost net cells
    set made [feed_gate $gate [$block findNet $net] $cells]
    estimate_tree
    lassign [offsets $registers $ports $corners $means] worst_mean worst_port
    set early [earliest $registers $corners $means]
    unfeed_gate $gate $old_net $made
    if {$scope eq "late_ports"} {
      puts [format "Gate clock: %s from %s through {%s} would be %.1f ps off the mean (port registers %.1f), earliest %.1f" \
        [$gate getName] $net $cells $worst_mean $worst_port $early]
    }
    # Output port registers may not move before the mean (10 ps before it at
    # global route), since an early move eats the outputs' hold
    if {$drives_outputs && $early < $least_offset} continue
    if {$worst_port <= $window && $worst_mean < [lindex $best 0]} { set best [list $worst_mean $worst_port $net $cells] }
  }
  lassign $best worst_mean worst_port net cells
  if {$net ne [$old_net getName] || [llength $cells]} {
    feed_gate $gate [$block findNet $net] $cells
    incr moved
  }
  puts [format "Gate clock: %s, %d registers, worst corner %.1f ps off the mean before, %.1f after (port registers %.1f), clock from %s through {%s}" \
    [$gate getName] [llength $registers] [lindex $before 0] $worst_mean $worst_port $net $cells]
}
estimate_tree
puts "Gate clock: $moved clock gates moved"
