# Slow-corner timing of a saved stage in one sign-off mode
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set placed_only [expr {$::env(STAGE) in {3_place 3_5_place_dp}}]
if {!$placed_only} { set ::clock_tree_built 1 }
read_sdc $::env(PROJECT)/constraints/mop_top/$::env(MODE).sdc
if {!$placed_only} { set_propagated_clock [all_clocks] }
if {[string match 5_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "mode $::env(MODE) stage $::env(STAGE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# Hold cells in the ring macros' input cones, back to their registers
set block [ord::get_db_block]
set hold_cells [dict create]
set seen [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "CLOCK"} { lappend front [$term getNet] }
  }
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    if {[string match hold* [$driver getName]]} { dict set hold_cells [$driver getName] 1 }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
    }
  }
}
set all_hold [llength [lmap inst [$block getInsts] { if {![string match hold* [$inst getName]]} continue; set inst }]]
puts "hold cells: $all_hold, of which [dict size $hold_cells] in the ring macros' input cones"
