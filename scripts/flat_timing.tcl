# Flat timing of mop_top and its four partitions in one mode at one corner,
# each level with its own extracted parasitics. It exits 1 on a missing
# figure, a negative slack or a net without parasitics.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

proc fail {text} {
  puts "flat $::mode $::corner FAIL $text"
  exit 1
}

foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}

# Cells of one corner; the partitions come as netlists, not as their views
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mop_top

# Parasitics: one extraction per level, each partition copy under its own path
set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]
if {[llength $partitions] != 4} { fail "found [llength $partitions] partition copies, not 4" }
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# The mode's constraints after the tree: port budgets from the propagated
# clocks' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partitions' BIST selects take the same case as the ring's in func and
# bist, as the partition's own mode constraints set them.
set selects [get_pins -quiet {u_part*/u_bist.busy*/QN}]
if {$mode eq "func"} {
  if {[llength $selects] != 4} { fail "found [llength $selects] partition BIST selects, not 4" }
  set_case_analysis 1 $selects
} elseif {$mode eq "bist"} {
  if {[llength $selects] != 4} { fail "found [llength $selects] partition BIST selects, not 4" }
  set_case_analysis 0 $selects
}

# Every net that carries a load is annotated
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}

# Figures
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out.setup
report_checks -path_delay max -digits 1 >> $out.setup
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $out.hold
report_checks -path_delay min -digits 1 >> $out.hold

proc figure {command pattern name} {
  with_output_to_variable text { uplevel #0 $command }
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $name figure in: [string trim $text]"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max -digits 1} {worst slack (?:max )?([-0-9.eE+]+)} setup_wns]
set setup_tns [figure {report_tns -digits 1} {tns (?:max )?([-0-9.eE+]+)} setup_tns]
set hold_wns [figure {report_worst_slack -min -digits 1} {worst slack (?:min )?([-0-9.eE+]+)} hold_wns]
set summary [format "flat %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f unannotated %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $unannotated]
set file [open $out.summary w]
puts $file $summary
close $file
puts $summary
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat $mode $corner FAIL negative slack"
  exit 1
}
if {$unannotated > 0} {
  puts "flat $mode $corner FAIL $unannotated drivers without parasitics"
  exit 1
}
puts "flat $mode $corner PASS"
