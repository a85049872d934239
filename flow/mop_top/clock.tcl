# Before the tree: the ring macros' clock pins are held off it. The tree
# builder would give them a tree of their own, clocked well before the
# registers; sram_clock.tcl hangs each on the register tree after it is built,
# about 50 ps ahead of its input registers.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  incr held
}
if {$held != 8} {
  error "clock.tcl: held $held ring macro clock pins off the tree, not 8"
}
puts "Clock tree: $held ring macro clock pins held off the tree"

# Only the root nets get the tree's wider rule. With the partitions' insertion
# delay in their models the tree builder gives it to every level, whose wires
# then take three tracks each in the lanes where the global route overflows.
set_cts_config -apply_ndr root_only

# Input buffers on clk and pclk. Port buffering passes over clock nets, so
# each port would meet its clock select directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk pclk} {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {([$box yMax] + 2 * $dbu) / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$term getNet] getName] -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# The partitions' clock pins are held off the tree too. They join a trunk of
# their own once the spine's tree stands (partition_trunk.tcl), since the
# builder would root their branch at the die's middle and balance the spine
# to the latest register in the partitions' views.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mop_part"} continue
  [$inst findITerm clk] disconnect
  incr held
}
if {$held != 4} {
  error "clock.tcl: held $held partition clock pins off the tree, not 4"
}

# The spine's tree hangs on two buffers of its own. The builder roots a
# tree at the middle of its sinks and would reach it from the select at the
# south edge with one long wire; the second buffer stands in the lane
# beside that middle, so the builder's tree starts there.
proc single_load {net} {
  set cells [lsort -unique [lmap term [$net getITerms] { if {[$term getIoType] ne "INPUT"} continue; [$term getInst] getName }]]
  if {[llength $cells] != 1} {
    error "clock.tcl: [$net getName] feeds [llength $cells] cells, not one"
  }
  [ord::get_db_block] findInst [lindex $cells 0]
}
set port_buffer [single_load [[$block findBTerm clk] getNet]]
set select [single_load [[$port_buffer findITerm Y] getNet]]
set root_net [lindex [lmap term [$select getITerms] { if {[$term getIoType] ne "OUTPUT"} continue; $term getNet }] 0]

# Middle of the spine's register clock pins
set sum_y 0
set count 0
foreach term [$root_net getITerms] {
  if {[$term getIoType] ne "INPUT"} continue
  lassign [$term getAvgXY] found x y
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set middle_y [expr {round($sum_y / double($count))}]
set lane_x [expr {[[$select getBBox] xCenter]}]
set west_lane 0
set east_lane 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mop_part"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $lane_x} { set west_lane [expr {max($west_lane, [$box xMax])}] }
  if {[$box xMin] >= $lane_x} { set east_lane [expr {$east_lane == 0 ? [$box xMin] : min($east_lane, [$box xMin])}] }
}
if {!$west_lane || !$east_lane} {
  error "clock.tcl: no partition edges beside the select"
}
set lane_x [expr {$lane_x - $west_lane < $east_lane - $lane_x ? $west_lane + 6 * $dbu : $east_lane - 6 * $dbu}]

set feed $root_net
set made {}
foreach {name master x y} [list spine_root BUFx16f_ASAP7_75t_SL [[$select getBBox] xCenter] [expr {[[$select getBBox] yMax] + 3 * $dbu}] \
                               spine_middle BUFx24_ASAP7_75t_SL $lane_x $middle_y] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach term [$feed getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $out
  lappend made $inst $out
  set feed $out
}
create_ndr -name spine_root -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach {inst net} $made {
  set_dont_touch [get_cells [$inst getName]]
}
set first_net [lindex $made 1]
assign_ndr -ndr spine_root -net [$first_net getName]
set_net_routing -layers M5-M7 [get_nets [$first_net getName]]
puts [format "Clock tree: spine root at the select and at %.1f %.1f um, the middle of %d sinks" \
  [expr {$lane_x / double($dbu)}] [expr {$middle_y / double($dbu)}] $count]
