# Global-route stage, before the flow's own global route: the routing
# layers and capacities, then the tree edits that the placement estimates
# misjudge, on a global route of their own, which comes within about 12 ps
# of the routed tree (runs/top-partition-clock.rst).
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] ../common/macro_clock.tcl]
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental
proc estimate_tree {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Tree edits on the global route: late port registers' gates up their own
# branch, the lane inputs' gate early, the partitions' chains against the
# spine, and the APB tree against the core's
set ::env(GATE_CLOCK_SCOPE) late_ports
source [file join [file dirname [info script]] gate_clock.tcl]
unset ::env(GATE_CLOCK_SCOPE)
source [file join [file dirname [info script]] lane_input_clock.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]
# The global route puts the spine's tree some 90 ps later at SS than the
# placement estimates that the APB tree was first aligned on
source [file join [file dirname [info script]] apb_clock.tcl]
global_route -end_incremental

# The layout tool's own settings for this stage's repair
if {[info exists ::env(ROUTE_TOOL_TCL)] && $::env(ROUTE_TOOL_TCL) ne ""} {
  source $::env(ROUTE_TOOL_TCL)
}
