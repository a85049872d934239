# Before global route: the layout tool's own repair settings, where the make
# include names them
if {[info exists ::env(ROUTE_TOOL_TCL)] && $::env(ROUTE_TOOL_TCL) ne ""} {
  source $::env(ROUTE_TOOL_TCL)
}
