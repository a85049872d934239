# Placement regions: ring write data, ring outputs and lane inputs

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set part_width [[[ord::get_db] findMaster mop_part] getWidth]
set spine_west [expr {[$core xMin] + $part_width}]
set spine_east [expr {[$core xMax] - $part_width}]

# Ring slices by query: a strip of the lane along the slice's pin edge, and
# its height. The write-data registers are held beside the slice that they
# feed, because the placer otherwise sets east-side registers in the west
# lane and their rows cross the ring twice. The strips leave the rest of each
# lane to other cells, which the detailed placer keeps out of a region.
set strip [expr {6 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {slice\\?\[(\d)} [$inst getName] -> slice
  set box [$inst getBBox]
  if {$slice < 2} {
    set lane($slice) [list [expr {[$box xMin] - $strip}] [$box xMin]]
  } else {
    set lane($slice) [list [$box xMax] [expr {[$box xMax] + $strip}]]
  }
  lappend bottom($slice) [$box yMin]
  lappend top($slice) [$box yMax]
  lappend ring_top [$box yMax]
}
set ring_top [tcl::mathfunc::max {*}$ring_top]
set output_depth [expr {40 * $dbu}]

proc hold_in_region {name box pattern first last} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} continue
    if {$bit < $first || $bit > $last} continue
    $region addInst $inst
    incr count
  }
  if {$count != $last - $first + 1} {
    error "regions.tcl: $name holds $count registers, not [expr {$last - $first + 1}]"
  }
}

for {set slice 0} {$slice < 4} {incr slice} {
  lassign $lane($slice) west east
  set first [expr {128 * $slice}]
  set last [expr {$first + 127}]
  hold_in_region ring_write_$slice \
    [list $west [tcl::mathfunc::min {*}$bottom($slice)] $east [tcl::mathfunc::max {*}$top($slice)]] \
    {^u_ring_write\.write_data\\?\[(\d+)\\?\]} $first $last
}
# The output registers take the rest of the lane's north end, beside the strip
foreach {column slice} {west 0 east 2} {
  lassign $lane($slice) west east
  if {$column eq "west"} {
    set east $west
    set west $spine_west
  } else {
    set west $east
    set east $spine_east
  }
  set first [expr {128 * $slice}]
  hold_in_region ring_output_$column \
    [list $west [expr {$ring_top - $output_depth}] $east [$core yMax]] \
    {^u_ring_read\.ro_data\\?\[(\d+)\\?\]} $first [expr {$first + 255}]
}

# Lane input registers across the south end of the spine, below the ring.
# They drive all four partitions, and the placer would otherwise draw them to
# mid-height. Even bits take the west half and odd bits the east, because
# each register's repeated bus climbs the lane on its own side, and the west
# lane overflows at mid-height when the placer is left to split them.
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set input_south [expr {[$core yMin] + 3 * $dbu}]
set input_north [expr {[$core yMin] + 22 * $dbu}]
set input_west [odb::dbRegion_create $block lane_input_west]
$input_west setRegionType INCLUSIVE
odb::dbBox_create $input_west $spine_west $input_south $spine_middle $input_north
set input_east [odb::dbRegion_create $block lane_input_east]
$input_east setRegionType INCLUSIVE
odb::dbBox_create $input_east $spine_middle $input_south $spine_east $input_north
set count(west) 0
set count(east) 0
foreach inst [$block getInsts] {
  if {![regexp {^u_input\.beat_[a-z]+(\\?\[(\d+)\\?\])?} [$inst getName] -> index bit]} continue
  set side [expr {$index ne "" && $bit % 2 ? "east" : "west"}]
  [set input_$side] addInst $inst
  incr count($side)
}
if {$count(west) + $count(east) < 528} {
  error "regions.tcl: the lane input regions hold [expr {$count(west) + $count(east)}] registers, fewer than the 528 data and mask bits"
}

# Plain channels between the members of each pair: no rows, taps or cells. A
# cell there would sit up to 135 um from the spine, and its wires would crowd
# the channel's mouth. Rows that run on into the spine keep their spine part.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mop_part"} { lappend partitions [$inst getBBox] }
}
foreach lower $partitions {
  foreach upper $partitions {
    if {[$lower xMin] != [$upper xMin] || [$upper yMin] <= [$lower yMax]} continue
    lassign [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]] west south east north
    foreach inst [$block getInsts] {
      if {![string match TAP* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $south && [$box yMin] < $north} {
        odb::dbInst_destroy $inst
      }
    }

    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $south || [$box yMin] >= $north || [$box xMax] <= $west || [$box xMin] >= $east} continue
      set site [$row getSite]
      set site_width [$site getWidth]
      if {[$box xMin] < $west && [$box xMax] > $east} {
        error "regions.tcl: row [$row getName] spans a whole channel"
      } elseif {[$box xMax] > $east} {
        set sites [expr {([$box xMax] - $east) / $site_width}]
        set origin [expr {[$box xMax] - $sites * $site_width}]
      } elseif {[$box xMin] < $west} {
        set sites [expr {($west - [$box xMin]) / $site_width}]
        set origin [$box xMin]
      } else {
        set sites 0
      }
      set name [$row getName]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin [$box yMin] $orient HORIZONTAL $sites $site_width
      }
    }
  }
}
