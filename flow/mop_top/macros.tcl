# Partitions in two pairs beside the spine, the ring in two columns at its middle

set database [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition [$database findMaster mop_part]
set ram [$database findMaster fakeram_256x128]
set part_width [$partition getWidth]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set north_y [[odb::dbIntProperty_find $block mop_north_pair_y] getValue]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Partitions: slot 0 south-west, 1 north-west, 2 south-east, 3 north-east.
# The east pair is mirrored so that every pin edge faces the spine.
set part_west [$core xMin]
set part_east [expr {[$core xMax] - $part_width}]
set part_south [$core yMin]
set part_north [expr {[$core yMin] + $north_y}]
set partitions 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  if {![regexp {u_part(\d)$} [$inst getName] -> slot]} {
    error "macros.tcl: partition instance [$inst getName] has no slot number"
  }
  set x [expr {$slot < 2 ? $part_west : $part_east}]
  set y [expr {$slot % 2 ? $part_north : $part_south}]
  set orientation [expr {$slot < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr partitions
}
if {$partitions != 4} { error "macros.tcl: found $partitions partitions, not 4" }

# Ring: slice k holds bits 128k+127:128k, half h the even (0) or odd (1) rows.
# The west column holds slices 0 and 1, pins facing west; the east column
# slices 2 and 3, pins facing east. In each column the lower slice sits in the
# south half, and each slice's even macro lies just below its odd one.
# Stacked macros stand two M4 pitches apart, because abutted macros leave
# the router a spacing marker at every join, between a pin wire and the next
# macro's M4 obstruction.
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set m4_pitch [[[$database getTech] findLayer M4] getPitch]
set ram_step [expr {$ram_height + 2 * $m4_pitch}]
set ring_bottom [expr {([$core yMin] + [$core yMax] - 3 * $ram_step - $ram_height) / 2}]
set ring_bottom [expr {($ring_bottom / $m4_pitch) * $m4_pitch}]
set rams 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram} continue
  if {![regexp {half\\?\[(\d)\\?\].*slice\\?\[(\d)} [$inst getName] -> half slice]} {
    error "macros.tcl: ring macro [$inst getName] has no half and slice number"
  }
  set x [expr {$slice < 2 ? $spine_middle - $ram_width : $spine_middle}]
  set y [expr {$ring_bottom + (2 * ($slice % 2) + $half) * $ram_step}]
  set orientation [expr {$slice < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr rams
}
if {$rams != 8} { error "macros.tcl: found $rams ring macros, not 8" }
