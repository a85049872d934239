# After the tree: the partitions' trunk, the tree
# edits on the clocks alone, then the port budgets against the finished tree,
# then setup repair
global clock_tree_built
set clock_tree_built 1
set constraints [file dirname $::env(MOP_TOP_SDC)]
uplevel #0 [list source $constraints/clocks.sdc]
uplevel #0 [list source $constraints/test_clock.sdc]
uplevel #0 [list source $constraints/electrical.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree edits
source [file join [file dirname [info script]] ../common/macro_clock.tcl]
source [file join [file dirname [info script]] partition_trunk.tcl]
source [file join [file dirname [info script]] apb_clock.tcl]
source [file join [file dirname [info script]] gate_clock.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

# Clock arrivals at the partitions' pins and the ring macros, for the log
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach scene {slow fast} {
    with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins [$inst getName]/clk] }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "Clock arrival: %s/clk %s %s to %s ps" [$inst getName] $scene $early $late]
  }
}

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# The port budgets' reference pin is picked when the constraints are read,
# so they are read once the tree is final.
uplevel #0 [list source $::env(MOP_TOP_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup only. Placement estimates put the spine's leaves early at FF, and
# the partitions' clock pins get their delay chains only at global route, so
# hold is left to that stage, the first with the whole tree.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
