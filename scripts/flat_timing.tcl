# Flat timing of mop_top and its four partitions, one mode at one corner

proc fail {text} {
  puts "flat $::mode $::corner FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set mode ?
set corner ?
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set sdc [setting FLAT_SDC]
if {![file readable $sdc]} { fail "no constraints for mode $mode ($sdc)" }

# Netlist and parasitics of each level, both from that level's final database
set levels {}
foreach {level module} {FLAT_TOP_DIR mop_top FLAT_PART_DIR mop_part} {
  set folder [setting $level]
  set netlist $folder/layout/final.v
  set spef $folder/parasitics/$corner.spef
  foreach file [list $netlist $spef] {
    if {![file readable $file]} { fail "$file is missing" }
  }
  set channel [open $spef]
  set header [read $channel 400]
  close $channel
  if {![regexp {\*DESIGN "([^"]*)"} $header -> design] || $design ne $module} {
    fail "$spef is not an extraction of $module"
  }
  dict set levels $module [list $netlist $spef]
}

# Cells of the corner
set libraries [setting FLAT_LIBS]
foreach library $libraries {
  if {![file readable $library]} { fail "no Liberty $library for corner $corner" }
  read_liberty $library
}

# The partitions come as their routed netlists, not as their views
read_verilog [lindex [dict get $levels mop_part] 0]
read_verilog [lindex [dict get $levels mop_top] 0]
link_design mop_top

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == mop_part"] { get_full_name $cell }]]
if {[llength $partitions] != 4} { fail "found [llength $partitions] partition copies, not 4" }

proc read_parasitics {} {
  foreach partition $::partitions {
    read_spef -path $partition [lindex [dict get $::levels mop_part] 1]
  }
  read_spef [lindex [dict get $::levels mop_top] 1]
}
read_parasitics

# Mode constraints
# While the SDC is read, the partitions' clock inputs are disabled, so that
# the port budgets count from the mean arrival at the top's own registers,
# as in the top's sign-off, where each partition is a macro. Counted in,
# the partitions' registers would move the reference to their own tree.
set clock_entries {}
foreach partition $partitions {
  set entry [get_pins -quiet -of_objects [get_nets -quiet $partition/clk] -filter "direction == input"]
  if {![llength $entry]} { fail "no clock buffer behind $partition/clk" }
  lappend clock_entries {*}$entry
}
set ::clock_tree_built 1
set_disable_timing $clock_entries
read_sdc $sdc
unset_disable_timing $clock_entries
set_propagated_clock [all_clocks]

# The SDC's set_load and set_driving_cell come after the first read, and a
# load set after the parasitics is timed wrongly until they are read again.
read_parasitics

# Annotation
# A driver without a load has no wire, and the extraction writes no net for
# it (unused adder carries, unread inputs), so those are counted apart.
# Every other driver must be fully annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
set unloaded {}
set unannotated {}
set partly {}
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "Found * partially unannotated drivers." $name]} { set section partial; continue }
  if {[string match "Found * unannotated drivers." $name]} { set section none; continue }
  if {$section eq "partial"} { lappend partly $name; continue }
  if {$section ne "none"} { fail "unparsed annotation line: $line" }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { fail "unparsed annotation line: $line" }
  set net [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend unannotated $name } else { lappend unloaded $name }
}
if {[llength $unloaded] + [llength $unannotated] != $listed || [llength $partly] != $partial} {
  fail "parsed [llength $unloaded] + [llength $unannotated] of $listed unannotated and [llength $partly] of $partial partly annotated drivers"
}
set file [open $out.unannotated w]
foreach name $unannotated { puts $file "loaded $name" }
foreach name $partly { puts $file "partly $name" }
foreach name $unloaded { puts $file "unloaded $name" }
close $file

# Reports
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out.setup
report_checks -path_delay max -digits 1 >> $out.setup
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out.hold
report_checks -path_delay min -digits 1 >> $out.hold
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 1 > $out.setup_failing
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 1 > $out.hold_failing

# Figures
proc figure {command pattern name} {
  with_output_to_variable text { uplevel #0 $command }
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $name figure in: [string trim $text]"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max -digits 1} {worst slack (?:max )?([-0-9.eE+]+)} setup_wns]
set setup_tns [figure {report_tns -max -digits 1} {tns (?:max )?([-0-9.eE+]+)} setup_tns]
set hold_wns [figure {report_worst_slack -min -digits 1} {worst slack (?:min )?([-0-9.eE+]+)} hold_wns]
set hold_tns [figure {report_tns -min -digits 1} {tns (?:min )?([-0-9.eE+]+)} hold_tns]
set summary [format "flat %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated %d partial %d unloaded %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] $partial [llength $unloaded]]
set file [open $out.summary w]
puts $file $summary
close $file
puts $summary

# Scan enable. Shift leaves it free, and its worst slacks from the port are
# what a tester may rely on. In the other modes it is held and untimed.
set scan_setup [find_timing_paths -from [get_ports scan_en] -path_delay max]
set scan_hold [find_timing_paths -from [get_ports scan_en] -path_delay min]
if {$mode eq "shift"} {
  if {![llength $scan_setup] || ![llength $scan_hold]} { fail "scan_en is not timed" }
  report_checks -from [get_ports scan_en] -path_delay max -digits 1 > $out.scan_en
  report_checks -from [get_ports scan_en] -path_delay min -digits 1 >> $out.scan_en
  set scan_figures {}
  foreach path [list $scan_setup $scan_hold] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} { fail "unreadable scan_en slack $slack" }
    lappend scan_figures $slack
  }
  set line [format "flat %s %s scan_en setup_ps %.1f hold_ps %.1f" $mode $corner {*}$scan_figures]
  set file [open $out.summary a]
  puts $file $line
  close $file
  puts $line
  if {[lindex $scan_figures 0] < 0 || [lindex $scan_figures 1] < 0} { fail "negative scan_en slack" }
} elseif {[llength $scan_setup] || [llength $scan_hold]} {
  fail "scan_en is timed in $mode, where it should be held"
}

# Verdict
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded drivers without parasitics, $partial partly annotated (first: [lindex [concat $unannotated $partly] 0])"
}
if {$setup_wns < 0 || $hold_wns < 0} { fail "negative slack" }
puts "flat $mode $corner PASS"
