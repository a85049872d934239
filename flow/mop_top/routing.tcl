# Routing layers and capacity

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Top nets don't cross a partition: its M6 and below are its own, and M8 is
# supply. Take M7 away from the router there too, so that buses stay in the
# spine and reach the partition pins from its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mop_part" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment 1.0
}

# Nets that span more than 60 um in y keep off M2, the cells' pin layer
# with the highest resistance, because with M2 open to them the lanes near
# mid-height overflow. Their horizontal steps then take M4 in the lanes and
# M6 onto the ring columns, whose M5 and M7 the plan gives to the
# north-south buses.
set span_limit [expr {60 * $dbu}]
set north_south {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} { lappend ys $y }
  }
  foreach term [$net getBTerms] { lappend ys [[$term getBBox] yMin] }
  if {[llength $ys] > 1 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit} {
    lappend north_south [$net getName]
  }
}
if {[llength $north_south]} {
  set_net_routing -layers M3-M7 [get_nets $north_south]
}

# Hold at global route. The tree step repairs hold with HOLD_SLACK_MARGIN in
# hand. At global route the same margin would also pad ends that already
# meet hold by less than it, so this step repairs only what fails.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
