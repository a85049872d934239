# Routing capacity and usage of every gcell of a global route (GCELL_DB, GCELL_OUT)

read_db $::env(GCELL_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  puts stderr "gcell_usage: $::env(GCELL_DB) holds no gcell grid"
  exit 1
}

# Signal routing layers, M1 and the supply layers left out
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  puts stderr "gcell_usage: no routing layers"
  exit 1
}

set out [open $::env(GCELL_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
puts $out "layers [lmap layer $layers {$layer getName}]"
puts $out "directions [lmap layer $layers {$layer getDirection}]"

set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set capacity 0
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set line [list $x $y]
    foreach layer $layers {
      set tracks [expr {int([$grid getCapacity $layer $x $y])}]
      lappend line $tracks [expr {int([$grid getUsage $layer $x $y])}]
      incr capacity $tracks
    }
    puts $out [join $line " "]
  }
}
close $out

if {$capacity == 0} {
  puts stderr "gcell_usage: the grid holds no routing capacity, so the route left no data"
  exit 1
}
puts "gcell_usage: $columns x $rows gcells, [llength $layers] layers, written to $::env(GCELL_OUT)"
