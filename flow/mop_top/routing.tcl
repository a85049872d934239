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
