# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(MOP_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
