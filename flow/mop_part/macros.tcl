# Staging macros: a 2 x 2 block against the west edge with pins facing east.
# Macro m holds row bits 128m+127:128m, so the south row holds lanes 0 to 7
# and the north row lanes 8 to 15, matching the pin band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel 8.0

# The block sits on the core's south edge, raised to the next M4 track so
# that the macros' pins stay on the track grid.
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

# The north row stands two M4 pitches above the south row. Abutted, the
# lowest pin of a north macro lies 48 nm above the south macro's M4
# obstruction, where M4 needs 72 nm to wide metal, so no wire could reach it;
# one pitch apart, the two obstructions themselves stand 48 nm apart.
set row_gap [expr {2 * $pitch / double([$block getDbUnitsPerMicron])}]
set base [expr {int(ceil([[$block getCoreArea] yMin] / double($pitch))) * $pitch / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} {
  error "macros.tcl: expected 4 staging macros, found [llength $macros]"
}

foreach inst $macros {
  if {![regexp {g_macro\\?\[([0-3])\\?\]} [$inst getName] -> slice]} {
    error "macros.tcl: no slice index in [$inst getName]"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {($slice % 2) * ($width + $channel)}]
  set y [expr {$base + ($slice / 2) * ($height + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# Keep-out over the channel between the columns, which is left to the west
# column's pin wires
odb::dbBlockage_create $block [expr {round($width * $dbu)}] [expr {round($base * $dbu)}] \
  [expr {round(($width + $channel) * $dbu)}] [expr {round(($base + 2 * $height + $row_gap) * $dbu)}]
