# Timing of a saved stage in one mode and one corner, on estimated wires

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(TIMING_DATABASE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_OUT)
report_worst_slack -max -digits 1 > $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_tns -digits 1 >> $out.summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical

# Cells by threshold voltage, and area
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $out.summary a]
puts $summary "cells $cells (taps and fill left out): [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%), [dict get $counts other] other"
close $summary
report_design_area >> $out.summary

# Hold cells in the logic cones of the macros' inputs, back to their registers
set block [ord::get_db_block]
set hold_cells [dict create]
set seen [dict create]
set front {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend front [$term getNet] }
  }
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    if {[string match hold* [$driver getName]]} { dict set hold_cells [$driver getName] 1 }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
    }
  }
}
set summary [open $out.summary a]
puts $summary "hold cells in the macros' input cones: [dict size $hold_cells]"
close $summary
