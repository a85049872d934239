# laypnr at the top's global route: the hold repair pads only the ends that
# miss. By default it also keeps hold in hand at ends that meet narrowly,
# which padded the partitions' write data by some 40 ps where the clock
# relation alone met hold (runs/top-partition-clock.rst). The routed ECO
# rounds judge the extracted layout.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
