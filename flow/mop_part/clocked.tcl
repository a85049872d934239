# After the tree: port budgets against it, the staging macros' early clocks,
# then setup and hold repair

global clock_tree_built
set clock_tree_built 1
uplevel #0 [list read_sdc $::env(PART_LAYOUT_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/common/macro_clock.tcl

# Gated trees
source flow/mop_part/tree_edits.tcl

# Staging macro clocks. Each macro's clock is to arrive SRAM_CLOCK_LEAD ps
# before the mean clock of the registers that drive its inputs, judged at the
# fast corner, where the macro's 50 ps hold binds. Each macro gets a clock
# buffer of its own beside the block, east of the row halo, so that its wire
# does not load a leaf net.
set corner fast
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [clock_taps $corner]

set buffer_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set buffer_x [expr {max($buffer_x, [[$inst getBBox] xMax])}] }
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} continue
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  incr macros
  lassign [join_macro_clock $inst $taps clkbuf_staging_$macros clknet_staging_$macros \
    [expr {$buffer_x + 5 * $dbu}] $pin_y $buffer_x $::env(SRAM_CLOCK_LEAD) $corner] count mean arrival net distance
  puts [format "Staging clock: %s from %s, registers at %.1f ps, macro at %.1f ps, %.1f um away" \
    [$inst getName] $net $mean $arrival $distance]
}
if {$macros == 0} {
  error "clocked.tcl: no staging macro was held off the tree"
}

# Macro clock arrivals for the log
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach scene {slow fast} {
    puts [format "Staging clock: %s at %.1f ps (%s)" [$inst getName] \
      [clock_arrival [get_pins "[$inst getName]/clk"] $scene] $scene]
  }
}

# Scan chains by clock leaf
source flow/common/scan_reorder.tcl

# Repair with the tree in place, with the layout tool's own repair settings
# where the make include names them
if {[info exists ::env(ROUTE_TOOL_TCL)] && $::env(ROUTE_TOOL_TCL) ne ""} {
  source $::env(ROUTE_TOOL_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
