# Spare cell clusters for metal-only fixes, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# Cluster contents
set contents {}
set cluster_cells 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind cell count
  set master [$db findMaster $cell$::env(SPARE_FLAVOR)]
  if {$master eq "NULL"} {
    error "spares.tcl: no cell $cell$::env(SPARE_FLAVOR) in the libraries"
  }
  lappend contents $kind $master $count
  incr cluster_cells $count
}
foreach kind {tielo tiehi dff} {
  if {$kind ni $contents} {
    error "spares.tcl: SPARE_CELLS has no $kind"
  }
}

# Spans of rows less boxes that overlap them
proc cut_spans {spans bottom top boxes} {
  foreach box $boxes {
    lassign $box west south east north
    if {$south >= $top || $north <= $bottom} continue
    set cut {}
    foreach span $spans {
      lassign $span low high
      if {$west > $low} { lappend cut [list $low [expr {min($high, $west)}]] }
      if {$east < $high} { lappend cut [list [expr {max($low, $east)}] $high] }
    }
    set spans [lmap span $cut { if {[lindex $span 1] <= [lindex $span 0]} continue; set span }]
  }
  return $spans
}

# Free rows: rows less macros, partitions and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span [cut_spans [list [list [$box xMin] [$box xMax]]] [$box yMin] [$box yMax] $obstacles] {
    lappend segments [list {*}$span [$box yMin] [$box yMax]]
  }
}
if {![llength $segments]} {
  error "spares.tcl: no free rows"
}

# Open rows: free rows less the placement regions, which the detailed placer
# keeps for their own cells. At the top these are the ring's write-data
# strips along the columns' pin edges, where the global route is busiest.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_rows {}
foreach segment $segments {
  lassign $segment low high bottom top
  foreach span [cut_spans [list [list $low $high]] $bottom $top $region_boxes] {
    lappend open_rows [list {*}$span $bottom $top]
  }
}
if {![llength $open_rows]} {
  error "spares.tcl: no free rows outside the placement regions"
}

# The nearest spot on the given rows, 2 um inside a segment's ends, as a cell origin
proc free_spot {segments x y} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best {}
  foreach segment $segments {
    lassign $segment low high bottom top
    if {$high - $low > 2 * $margin} {
      set spot_x [expr {min(max($x, $low + $margin), $high - $margin)}]
    } else {
      set spot_x [expr {($low + $high) / 2}]
    }
    set distance [expr {abs($spot_x - $x) + abs(($bottom + $top) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $spot_x $bottom]
    }
  }
  lrange $best 1 2
}

proc inside_free {segments x y} {
  foreach segment $segments {
    lassign $segment low high bottom top
    if {$x >= $low && $x < $high && $y >= $bottom && $y < $top} { return 1 }
  }
  return 0
}

# Grid: whole pitches centred on the rows' extent
proc grid_positions {low high pitch} {
  set count [expr {max(1, round(double($high - $low) / $pitch))}]
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} { lappend positions [expr {$first + $i * $pitch}] }
  return $positions
}
set west [tcl::mathfunc::min {*}[lmap s $segments { lindex $s 0 }]]
set east [tcl::mathfunc::max {*}[lmap s $segments { lindex $s 1 }]]
set south [tcl::mathfunc::min {*}[lmap s $segments { lindex $s 2 }]]
set north [tcl::mathfunc::max {*}[lmap s $segments { lindex $s 3 }]]

set points {}
set skipped 0
foreach y [grid_positions $south $north $pitch] {
  foreach x [grid_positions $west $east $pitch] {
    if {![inside_free $segments $x $y]} {
      incr skipped
      continue
    }
    lappend points [list $x $y grid]
  }
}
set grid_count [llength $points]

# Control logic: the centroid of each group's cells
proc plain_name {inst} { string map {\\ ""} [$inst getName] }
foreach entry $::env(SPARE_CENTROIDS) {
  lassign [split $entry :] why pattern
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    error "spares.tcl: no cell matches $pattern"
  }
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] "$why ($count cells)"]
}

# Clusters, each at the nearest open spot to its point
set record [open $::env(RESULTS_DIR)/3_spares.tsv w]
puts $record "cluster\tx\ty\tshift\twhy"
set number 0
set kept_cells {}
set tie_nets {}
foreach point $points {
  lassign $point point_x point_y why
  lassign [free_spot $open_rows $point_x $point_y] x y
  set shift [expr {hypot($x - $point_x, $y - $point_y) / $dbu}]
  incr number
  set tag [format spare_%02d $number]

  set tie0 [odb::dbNet_create $block ${tag}_tie0]
  set tie1 [odb::dbNet_create $block ${tag}_tie1]
  lappend tie_nets ${tag}_tie0 ${tag}_tie1
  foreach {kind master count} $contents {
    for {set n 1} {$n <= $count} {incr n} {
      set name [expr {[string match tie* $kind] ? "${tag}_$kind" : "${tag}_${kind}_$n"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo" && [$term isOutputSignal]} { $term connect $tie0 }
        if {$kind eq "tiehi" && [$term isOutputSignal]} { $term connect $tie1 }
        if {![$term isInputSignal]} continue
        $term connect $tie0
      }
      lappend kept_cells $name
    }
  }

  puts $record [join [list $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [format %.3f $shift] $why] \t]
  puts [format "Spare cluster %02d at %.3f %.3f um: %s%s" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $why [expr {$shift > 1 ? [format ", %.1f um off its point" $shift] : ""}]]
}
close $record

# The flip-flops' clocks are tied too, so the tree builder never sees them
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]

puts [format "Spares: %d clusters of %d cells (%d on the %.0f um grid, %d grid points skipped, %d at control logic), %d cells" \
  $number $cluster_cells $grid_count $::env(SPARE_PITCH) $skipped [expr {$number - $grid_count}] \
  [expr {$number * $cluster_cells}]]
