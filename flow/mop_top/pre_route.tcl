# Global-route stage, before the flow's own global route
# The tree edits below run on a global route of their own, because the
# placement estimates misjudge the routed tree.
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
# The APB tree is aligned again, since the global route puts the spine's
# tree later than the placement estimates did
source [file join [file dirname [info script]] apb_clock.tcl]
global_route -end_incremental

# The layout tool's own settings for this stage's repair
if {[info exists ::env(ROUTE_TOOL_TCL)] && $::env(ROUTE_TOOL_TCL) ne ""} {
  source $::env(ROUTE_TOOL_TCL)
}
