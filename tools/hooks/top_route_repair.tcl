# laypnr at the top's global route
# The hold repair pads only the ends that miss, because by default it also
# pads ends that meet narrowly. The setup repair changes only cells of the
# failing paths (-few_cells), because by default it sizes all cells together
# (RSZ-9969), even for a few failing ends. The routed ECO rounds judge the
# extracted layout.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only -few_cells
  }
}
