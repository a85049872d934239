# laypnr in the partition's repairs after the tree and at global route
# Hold repair pads only the ends that miss the hold margin, because by
# default it also pads ends that already meet it. The margin itself
# (HOLD_SLACK_MARGIN) stays.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
