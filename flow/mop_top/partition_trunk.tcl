# Partition clock trunk, built after the spine's tree
# The partitions' clock pins hang from a trunk up the spine's logic lane,
# because the tree builder would root them at the middle of the die and send
# the clock north and back south.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A stronger cell than the tree's BUFx12 at the root and taps, and the
# strongest at the branch points, which drive the long runs
set root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL

# Partitions and their clock pins
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mop_part"} { lappend parts $inst }
}
if {[llength $parts] != 4} {
  error "partition_trunk.tcl: [llength $parts] partitions, not 4"
}

# The root: the clock select's output, the first net after the clk port
# that a cell other than a buffer drives
set net [[$block findBTerm clk] getNet]
set root_cell {}
for {set step 0} {$step < 8 && $root_cell eq ""} {incr step} {
  set loads [lsort -unique [lmap term [$net getITerms] { if {[$term getIoType] ne "INPUT"} continue; [$term getInst] getName }]]
  if {[llength $loads] != 1} {
    error "partition_trunk.tcl: [$net getName] fans out to [llength $loads] cells before the clock select"
  }
  set cell [$block findInst [lindex $loads 0]]
  set output [lindex [lmap term [$cell getITerms] { if {[$term getIoType] ne "OUTPUT"} continue; set term }] 0]
  set net [$output getNet]
  if {![string match BUF* [[$cell getMaster] getName]]} { set root_cell $cell }
}
if {$root_cell eq ""} {
  error "partition_trunk.tcl: no clock select behind the clk port"
}
set root_x [[$root_cell getBBox] xCenter]
set root_y [[$root_cell getBBox] yCenter]

# Pin positions: the west and east pin edges, and the south and north pin rows
set pins [dict create]
foreach part $parts {
  lassign [[$part findITerm clk] getAvgXY] found x y
  dict set pins [$part getName] [list $x $y]
}
set xs [lsort -integer -unique [lmap {name xy} $pins { lindex $xy 0 }]]
set ys [lsort -integer -unique [lmap {name xy} $pins { lindex $xy 1 }]]
if {[llength $xs] != 2 || [llength $ys] != 2} {
  error "partition_trunk.tcl: partition clock pins on [llength $xs] columns and [llength $ys] rows, not 2 and 2"
}
lassign $xs west_edge east_edge
lassign $ys south_row north_row

# Trunk columns 3 um inside each pin edge. Both branch points stand in the
# lane nearer the select, 2 um either side of the middle between the pin
# rows, so that every pin is three buffers and the same wire length from
# the select.
set lane_gap [expr {3 * $dbu}]
set west_x [expr {$west_edge + $lane_gap}]
set east_x [expr {$east_edge - $lane_gap}]
set south_branch_y [expr {($south_row + $north_row) / 2 - 2 * $dbu}]
set north_branch_y [expr {($south_row + $north_row) / 2 + 2 * $dbu}]

proc trunk_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "partition_trunk.tcl: could not create $name" }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Root buffer beside the select, then one branch a pair
set root [trunk_cell partition_trunk_root $root_buffer $root_x [expr {$root_y + 2 * $dbu}]]
[$root findITerm A] connect $net
set root_net [trunk_net partition_trunk_root_net $root]
set branch_x [expr {abs($root_x - $west_x) < abs($root_x - $east_x) ? $west_x : $east_x}]
set cells [list $root]
set nets [list $root_net]
foreach {pair branch_y row} [list south $south_branch_y $south_row north $north_branch_y $north_row] {
  set branch [trunk_cell partition_trunk_${pair} $trunk_buffer $branch_x $branch_y]
  [$branch findITerm A] connect $root_net
  set branch_net [trunk_net partition_trunk_${pair}_net $branch]
  lappend cells $branch
  lappend nets $branch_net
  foreach part $parts {
    lassign [dict get $pins [$part getName]] x y
    if {$y != $row} continue
    set side [expr {$x == $west_edge ? "west" : "east"}]
    set tap_x [expr {$side eq "west" ? $west_x : $east_x}]
    set tap [trunk_cell partition_trunk_${pair}_${side} $tap_buffer $tap_x $y]
    [$tap findITerm A] connect $branch_net
    set tap_net [trunk_net partition_trunk_${pair}_${side}_net $tap]
    set term [$part findITerm clk]
    if {[$term getNet] ne "NULL"} {
      error "partition_trunk.tcl: [$part getName]/clk is still on [[$term getNet] getName]"
    }
    $term connect $tap_net
    lappend cells $tap
    lappend nets $tap_net
  }
}
if {[llength $cells] != 7} {
  error "partition_trunk.tcl: built [llength $cells] trunk cells, not 7"
}

# Trunk nets: the builder leaves them, the router keeps them high and wide
create_ndr -name partition_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach trunk_net $nets {
  assign_ndr -ndr partition_trunk -net [$trunk_net getName]
  set_net_routing -layers M5-M7 [get_nets [$trunk_net getName]]
}
foreach cell $cells {
  set_dont_touch [get_cells [$cell getName]]
}
puts "Partition trunk: [llength $cells] cells ($trunk_buffer, taps $tap_buffer) from [$net getName], lanes at x [expr {$west_x / double($dbu)}] and [expr {$east_x / double($dbu)}] um, branches at y [expr {$south_branch_y / double($dbu)}] and [expr {$north_branch_y / double($dbu)}] um"
