# Signal wires crossing the spine's mid-height, by layer, from the global route guides
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set part_width [[[ord::get_db] findMaster mop_part] getWidth]
set spine_west [expr {[$core xMin] + $part_width}]
set spine_east [expr {[$core xMax] - $part_width}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

array set crossings {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossed 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $middle || [$box yMax] <= $middle} continue
    if {[$box xMax] <= $spine_west || [$box xMin] >= $spine_east} continue
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] ne "VERTICAL"} continue
    incr crossings($layer)
    set crossed 1
  }
  incr nets $crossed
}
puts "spine crossings at y = [expr {$middle / 1000.0}] um: $nets nets"
foreach layer [lsort [array names crossings]] { puts "  $layer $crossings($layer)" }
