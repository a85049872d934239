# Pins: all on the east edge on M4, south to north in the lane's register
# order. Each lane's input and drain bits are interleaved, with its mask bit
# and three scan chains beside them. Clock, control, BIST and test pins sit
# between lanes 7 and 8.

proc lane_pins {lane} {
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    lappend pins "lw_data\[$index\]" "dr_data\[$index\]"
  }
  lappend pins "lw_mask\[$lane\]"
  for {set chain [expr {3 * $lane}]} {$chain < 3 * $lane + 3} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

set order {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend order {*}[lane_pins $lane]
}
lappend order lw_valid lw_prim
for {set bit 0} {$bit < 4} {incr bit} { lappend order "lw_word\[$bit\]" }
lappend order rst_n dr_grant
for {set bit 0} {$bit < 10} {incr bit} { lappend order "dr_vbase\[$bit\]" }
lappend order dr_valid dr_last err scan_en test_mode
lappend order clk
lappend order bist_start bist_busy bist_done
for {set bit 0} {$bit < 4} {incr bit} { lappend order "bist_fail\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend order "bist_sig\[$bit\]" }
for {set lane 8} {$lane < 16} {incr lane} {
  lappend order {*}[lane_pins $lane]
}

# Every port in the order; names that the design lacks are passed over
set block [ord::get_db_block]
set ports [lmap term [$block getBTerms] { if {[$term getSigType] in {POWER GROUND}} continue; $term getName }]
set missing [lmap port $ports { if {$port in $order} continue; set port }]
if {[llength $missing]} {
  error "pins.tcl: no place in the pin order for [join $missing {, }]"
}
set order [lmap pin $order { if {$pin ni $ports} continue; set pin }]

# Spread over the M4 tracks from 1 um above the south edge to 1 um below the north edge
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set low [expr {[$die yMin] + $dbu}]
set high [expr {[$die yMax] - $dbu}]
set layer [[[ord::get_db] getTech] findLayer M4]
set tracks [lmap y [[$block findTrackGrid $layer] getGridY] {
  if {$y < $low || $y > $high} continue
  expr {$y / double($dbu)}
}]
set step [expr {double([llength $tracks] - 1) / ([llength $order] - 1)}]

set index 0
foreach pin $order {
  set y [lindex $tracks [expr {int(round($index * $step))}]]
  place_pin -pin_name $pin -layer M4 -location [list $east $y] -force_to_die_boundary
  incr index
}
