# Lane inputs' clock gate, moved up its branch to clock early
# The lane inputs' budget counts from the mean clock arrival, early by the
# derate, and their registers capture late by as much. Clocking the beat
# branch LANE_INPUT_LEAD ps before the mean at FF saves most of the hold
# padding that this asks for, and gives the lane-write crossings as much
# setup.

set block [ord::get_db_block]
set corners {slow fast}
set lead $::env(LANE_INPUT_LEAD)
set window $::env(PORT_WINDOW)

proc lane_mean {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / double([llength $pins])}
}

# Lane input registers, and the clock gates behind which they sit
set lane_registers [dict create]
foreach pin [get_fanout -from [get_ports lw_* -filter "direction == input"] -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set lane_registers [get_full_name $cell] 1
}
set gates [dict create]
foreach name [dict keys $lane_registers] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend gates [$driver getName] $name
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
if {![dict size $gates]} {
  error "lane_input_clock.tcl: no clock gate behind the [dict size $lane_registers] lane input registers"
}

set spine {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match */CLK [get_full_name $pin]] && ![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend spine $pin
  }
}

# The gate's registers against the spine's mean: their mean offset at FF, and
# the worst lane input register's offset at either corner
proc lane_offsets {registers ports spine corners} {
  set fast_offset 0
  set worst 0
  foreach corner $corners {
    set mean [lane_mean $spine $corner]
    set values [lmap pin $registers { clock_arrival $pin $corner }]
    if {$corner eq "fast"} {
      set fast_offset [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $mean}]
    }
    foreach pin $registers value $values {
      if {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
        set worst [expr {max($worst, abs($value - $mean))}]
      }
    }
  }
  list $fast_offset $worst
}

foreach name [dict keys $gates] {
  set gate [$block findInst $name]
  set registers [gated_registers $gate]
  set old_net [[$gate findITerm CLK] getNet]
  lassign [lane_offsets $registers $lane_registers $spine $corners] offset worst
  set best [list [expr {abs($offset + $lead)}] $offset $worst [$old_net getName] {}]
  puts [format "Lane input clock: %s, %d registers, %+.1f ps from the mean at FF, lane inputs within %.1f ps" \
    $name [llength $registers] $offset $worst]

  # Nets up the gate's own branch, each also through delay buffers
  set candidates {}
  set net $old_net
  for {set level 1} {$level <= 4} {incr level} {
    set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    foreach cells {{} BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}} {
      lappend candidates [list [$net getName] $cells]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net cells
    set made [feed_gate $gate [$block findNet $net] $cells]
    estimate_tree
    lassign [lane_offsets $registers $lane_registers $spine $corners] offset worst
    unfeed_gate $gate $old_net $made
    puts [format "Lane input clock: %s from %s through {%s} would be %+.1f ps at FF, lane inputs within %.1f ps" \
      $name $net $cells $offset $worst]
    if {$worst <= $window && abs($offset + $lead) < [lindex $best 0]} {
      set best [list [expr {abs($offset + $lead)}] $offset $worst $net $cells]
    }
  }
  lassign $best score offset worst net cells
  if {$net ne [$old_net getName]} {
    feed_gate $gate [$block findNet $net] $cells
  }
  estimate_tree
  puts [format "Lane input clock: %s from %s through {%s}, %+.1f ps from the mean at FF, lane inputs within %.1f ps" \
    $name $net $cells $offset $worst]
}
