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
