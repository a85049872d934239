# After the tree: port budgets against it, the ring macros' early clocks,
# then setup and hold repair
global clock_tree_built
set clock_tree_built 1
uplevel #0 [list source $::env(MOP_TOP_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
