# laypnr at the top's global route: the hold repair pads only the ends that
# miss. By default it also keeps hold in hand at ends that meet narrowly,
# which padded the partitions' write data by some 40 ps where the clock
# relation alone met hold (runs/top-partition-clock.rst). The setup repair
# changes only cells of the failing paths (-few_cells): by default it sizes
# all cells together (RSZ-9969), and for the 20 ends that missed by up to 28
# ps it resized 5,777 cells, 4,226 of them up, and added some 200 um2 of
# cell area (runs/part-recovery.rst). The routed ECO rounds judge the
# extracted layout.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only -few_cells
  }
}
