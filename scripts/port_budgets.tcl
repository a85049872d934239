# Worst slack through each partition copy's port groups, flat, one mode at one corner

proc fail {text} {
  puts "budgets $::mode $::corner FAIL $text"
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

# Netlist and parasitics of each level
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
foreach library [setting FLAT_LIBS] {
  if {![file readable $library]} { fail "no Liberty $library for corner $corner" }
  read_liberty $library
}

read_verilog [lindex [dict get $levels mop_part] 0]
read_verilog [lindex [dict get $levels mop_top] 0]
link_design mop_top

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == mop_part"] { get_full_name $cell }]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} { fail "partition copies are {$partitions}" }

proc read_parasitics {} {
  foreach partition $::partitions {
    read_spef -path $partition [lindex [dict get $::levels mop_part] 1]
  }
  read_spef [lindex [dict get $::levels mop_top] 1]
}
read_parasitics

# Mode constraints
# The partitions' clock inputs are disabled while the SDC is read, so that
# the top's port budgets count from the top's own registers, as in flat
# timing and the top's sign-off.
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
read_parasitics

# Port groups, as the partition's budgets split them
set groups {
  lane  {lw_*}
  grant {dr_grant dr_vbase*}
  valid {dr_valid}
  last  {dr_last}
  data  {dr_data* err}
  bist  {bist_*}
  reset {rst_n}
  scan  {scan_in* scan_out* scan_en test_mode}
}

# Worst path through a set of pins, as {slack startpoint endpoint}, or an
# empty list when no path is timed through them
proc worst_path {pins delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -through $pins \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { fail "unreadable slack $slack" }
    if {abs($slack) > 1e9} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Worst slack of the paths through one pin, or an empty string where no path
# is timed through it
proc pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "INF"} { return "" }
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "unreadable slack $slack at [get_full_name $pin]"
  }
  return $slack
}

# Slack by partition copy, group and direction
# The worst slack at the pins and the worst path through them are two
# searches, so each group's figures must agree to 0.1 ps.
set results [open $out.budgets w]
set slacks [open $out.pins w]
close [open $out.paths w]
set negative {}
foreach partition $partitions {
  foreach {group patterns} $groups {
    set found {}
    foreach pattern $patterns {
      set pins [get_pins -quiet $partition/$pattern]
      if {![llength $pins]} { fail "no pin $partition/$pattern in group $group" }
      lappend found {*}$pins
    }

    foreach direction {input output} {
      set pins {}
      foreach pin $found {
        if {[get_property $pin direction] eq $direction} { lappend pins $pin }
      }
      if {![llength $pins]} continue

      set worst {max "" min ""}
      set idle {}
      foreach pin $pins {
        set setup [pin_slack $pin max]
        set hold [pin_slack $pin min]
        puts $slacks [format "%s %s %s %s %s" [get_full_name $pin] $group $direction \
          [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
        if {$setup eq "" && $hold eq ""} { lappend idle [get_full_name $pin] }
        foreach delay {max min} slack [list $setup $hold] {
          if {$slack ne "" && ([dict get $worst $delay] eq "" || $slack < [dict get $worst $delay])} {
            dict set worst $delay $slack
          }
        }
      }

      set line [list budget $mode $corner $partition $group $direction pins [llength $pins] \
        timed [expr {[llength $pins] - [llength $idle]}]]
      foreach delay {max min} name {setup hold} {
        set path [worst_path $pins $delay]
        set slack [dict get $worst $delay]
        if {![llength $path] || $slack eq ""} {
          fail "no timed $name path through the $direction pins of $partition group $group"
        }
        if {abs($slack - [lindex $path 0]) > 0.1} {
          fail "$partition $group $direction $name: [format %.1f $slack] ps at the pins, [format %.1f [lindex $path 0]] ps on the worst path"
        }
        if {$slack < 0} { lappend negative "$partition $group $direction $name" }
        lappend line ${name}_ps [format %.1f $slack] from [lindex $path 1] to [lindex $path 2]
        report_checks -path_delay $delay -through $pins -digits 1 >> $out.paths
      }
      puts [join $line]
      puts $results [join $line]
      if {[llength $idle]} {
        set line "untimed $mode $corner $partition $group $direction [lsort $idle]"
        puts $line
        puts $results $line
      }
    }
  }
}
close $slacks
close $results

# Verdict
if {[llength $negative]} { fail "negative slack through [join $negative {, }]" }
puts "budgets $mode $corner PASS"
