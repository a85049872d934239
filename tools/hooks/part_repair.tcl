# laypnr in the partition's repairs after the tree and at global route: hold
# repair pads only the ends that miss the hold margin. By default it also
# keeps hold in hand at ends that meet the margin, which took some 700 hold
# cells at the partition's global route for 53 ends under the margin
# (runs/part-recovery.rst). The margin itself (HOLD_SLACK_MARGIN) stays.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
