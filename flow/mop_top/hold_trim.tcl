# Hold cells that the tree's repair put in on placement estimates and that
# the global route's estimates no longer need. The repair after the tree
# judges hold on placement estimates, which put the spine's leaves 60 to 80
# ps early at the fast corner (pre_route.tcl), and the partitions' clock pins
# get their delay chains only at this stage. On the routed top of the first
# recovery layout, port paths kept 50 to 75 ps of hold slack at FF in every
# mode on three delay cells each, and those cells took setup from the same
# paths (runs/part-recovery.rst).
#
# A chain is a run of hold cells in which each cell drives the next one
# alone; its head is driven by a cell that is not a hold cell. Every path
# through one cell of a chain runs through all of it, so the chain's worst
# hold slack at each corner bounds what it may lose. Cells go, largest first,
# while at each corner the chain keeps HOLD_TRIM_MARGIN of hold slack on the
# delays that the cells gone had at that corner. The stage's own repair then
# pads any end under its margin, and the routed rounds judge the result.
#
# Called with the global route started incrementally and its estimates read.

set trim_margin $::env(HOLD_TRIM_MARGIN)
set trim_corners {slow fast}
set block [ord::get_db_block]

proc trim_is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}
}

# The one signal input and output of a buffer
proc trim_pins {inst} {
  set in {}
  set out {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {SIGNAL}} continue
    switch [$mterm getIoType] {
      INPUT { lappend in $term }
      OUTPUT { lappend out $term }
    }
  }
  if {[llength $in] != 1 || [llength $out] != 1} { return {} }
  list [lindex $in 0] [lindex $out 0]
}

# The loads of an output pin's net, or {} when it also reaches a port
proc trim_loads {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return {} }
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} continue
    lappend loads [$other getInst]
  }
  return $loads
}

proc trim_driver {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return {} }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return {}
}

# Earliest arrival of each edge at a pin for one corner, from report_arrival
proc trim_arrivals {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  set rise {}
  set fall {}
  foreach {- r f} [regexp -all -inline {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
    lappend rise $r
    lappend fall $f
  }
  if {![llength $rise]} { error "hold_trim.tcl: no arrival at [get_full_name $pin] ($corner)" }
  list [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall]
}

proc trim_delay {in out corner} {
  lassign [trim_arrivals $in $corner] in_rise in_fall
  lassign [trim_arrivals $out $corner] out_rise out_fall
  tcl::mathfunc::max [expr {$out_rise - $in_rise}] [expr {$out_fall - $in_fall}]
}

proc trim_slack {pin corner} {
  set slacks [lmap path [find_timing_paths -through $pin -path_delay min -corner $corner] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return {} }
  tcl::mathfunc::min {*}$slacks
}

# The chains
set next [dict create]
set heads {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![trim_is_hold $inst]} continue
  incr hold_cells
  set pins [trim_pins $inst]
  if {![llength $pins]} continue
  lassign $pins in out
  set loads [trim_loads $out]
  if {[llength $loads] == 1 && [trim_is_hold [lindex $loads 0]]} {
    dict set next [$inst getName] [lindex $loads 0]
  }
  set driver [trim_driver $in]
  if {$driver ne "" && ![trim_is_hold $driver]} { lappend heads $inst }
}

set removed {}
set removed_area 0
set chains 0
foreach head $heads {
  set chain [list $head]
  set inst $head
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    lappend chain $inst
  }
  # A chain whose head's driver is itself a hold cell's fan-out, or whose
  # cells are not plain buffers, is left as it is.
  set ok 1
  set cells {}
  foreach inst $chain {
    set pins [trim_pins $inst]
    if {![llength $pins]} { set ok 0; break }
    lassign $pins in out
    set in_pin [get_pins [$inst getName]/[[$in getMTerm] getName]]
    set out_pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
    set delays [dict create]
    foreach corner $trim_corners { dict set delays $corner [trim_delay $in_pin $out_pin $corner] }
    set master [$inst getMaster]
    lappend cells [list $inst [expr {[$master getWidth] * [$master getHeight]}] $delays]
  }
  if {!$ok} continue
  incr chains
  set last [lindex $chain end]
  set out_pin [get_pins [$last getName]/[[[lindex [trim_pins $last] 1] getMTerm] getName]]
  set room [dict create]
  foreach corner $trim_corners {
    set slack [trim_slack $out_pin $corner]
    if {$slack eq ""} { set ok 0; break }
    dict set room $corner [expr {$slack - $trim_margin}]
  }
  if {!$ok} continue
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    lassign $cell inst area delays
    set fits 1
    foreach corner $trim_corners {
      if {[dict get $delays $corner] > [dict get $room $corner]} { set fits 0 }
    }
    if {!$fits} continue
    foreach corner $trim_corners {
      dict set room $corner [expr {[dict get $room $corner] - [dict get $delays $corner]}]
    }
    lappend removed [$inst getName]
    set removed_area [expr {$removed_area + $area}]
  }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Hold trim: %d hold cells, %d chains judged, %d cells removed (%.2f um2), margin %s ps" \
  $hold_cells $chains [llength $removed] [expr {$removed_area / double($dbu * $dbu)}] $trim_margin]
if {[llength $removed]} {
  remove_buffers [get_cells $removed]
}
