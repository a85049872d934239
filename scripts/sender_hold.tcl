# Hold that a sender must give each input port group of the hand-off top, one mode at one corner

proc fail {text} {
  puts "sender $::mode $::corner $::cells FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set mode ?
set corner ?
set cells ?
set mode [setting SENDER_MODE]
set corner [setting SENDER_CORNER]
set cells [setting SENDER_CELLS]
if {$cells ni {in out}} { fail "SENDER_CELLS is $cells, not in or out" }
set remove [setting SENDER_REMOVE]
switch -- $remove {
  port-input { set removed_classes {lane-write other-port} }
  all        { set removed_classes {lane-write other-port drain-data partition-output other} }
  default    { fail "SENDER_REMOVE is $remove, not port-input or all" }
}
set out [setting SENDER_OUT]
set netlist [setting SENDER_NETLIST]
set spef [setting SENDER_SPEF]
set sdc [setting SENDER_SDC]
set libraries [setting SENDER_LIBS]
foreach file [concat $netlist $spef $sdc $libraries] {
  if {![file readable $file]} { fail "$file is missing" }
}

set channel [open $spef]
set header [read $channel 400]
close $channel
if {![regexp {\*DESIGN "([^"]*)"} $header -> design] || $design ne "mop_top"} {
  fail "$spef is not an extraction of mop_top"
}

# Cells of the corner
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design mop_top

# Port groups
set groups {
  lw_*      {lw_*}
  scan_in   {scan_in*}
  apb_*     {apb_*}
  ro_credit {ro_credit}
}
set group_ports {}
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} { lappend ports [get_full_name $port] }
    }
  }
  if {![llength $ports]} { fail "no input port in group $group" }
  dict set group_ports $group [lsort -dictionary $ports]
}

# Hold cells by chain
# A chain is a tree of hold* cells, and its source is the driver of its
# first cell's input. As in the hold-cell classes of the routed top, a
# source that is an input port, or a cell whose only input comes straight
# from one, makes a port-input chain.
proc driver_of {net} {
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port]} { return [list port [get_full_name $port]] }
  set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pin] != 1} { fail "net [get_full_name $net] has [llength $pin] drivers" }
  return [list pin [get_full_name $pin]]
}

proc hold_chains {} {
  set names [lsort [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]]
  set chains {}
  set seen {}
  foreach name $names {
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[llength $input] != 1} { fail "$name has [llength $input] inputs" }
    lassign [driver_of [get_nets -of_objects $input]] kind source
    if {$kind eq "pin" && [string match "hold*" $source]} continue

    # Cells and the pins that they feed
    set members {}
    set fed {}
    set fed_ports {}
    set front [list $name]
    while {[llength $front]} {
      set front [lassign $front cell]
      lappend members $cell
      set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      if {[llength $output] != 1} { fail "$cell has [llength $output] outputs" }
      set net [get_nets -of_objects $output]
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend fed_ports [get_full_name $port]
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set owner [get_full_name [get_property $pin instance]]
        if {[string match "hold*" $owner]} { lappend front $owner } else { lappend fed [get_full_name $pin] }
      }
    }
    if {![llength $fed] && ![llength $fed_ports]} { fail "hold chain of $name feeds no pin" }

    # Class of the source
    set port ""
    set class other
    if {$kind eq "port"} {
      set port $source
    } else {
      set instance [get_property [get_pins $source] instance]
      if {[get_property $instance ref_name] eq "mop_part"} {
        set class [expr {[string match {*/dr_data\[*} $source] ? "drain-data" : "partition-output"}]
      } else {
        set connected {}
        foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
          if {[llength [get_nets -quiet -of_objects $pin]]} { lappend connected $pin }
        }
        if {[llength $connected] == 1} {
          lassign [driver_of [get_nets -of_objects $connected]] kind through
          if {$kind eq "port"} { set port $through }
        }
      }
    }
    if {$port ne ""} { set class [expr {[string match "lw_*" $port] ? "lane-write" : "other-port"}] }

    foreach cell $members {
      if {[dict exists $seen $cell]} { fail "$cell lies on two hold chains" }
      dict set seen $cell 1
    }
    lappend chains [dict create first $name source $source class $class cells $members fed $fed \
      fed_ports $fed_ports net [get_full_name [get_nets -of_objects $input]]]
  }
  if {[dict size $seen] != [llength $names]} {
    fail "[expr {[llength $names] - [dict size $seen]}] hold cells lie on no chain from a driver"
  }
  return $chains
}

proc class_counts {chains} {
  set counts {lane-write 0 other-port 0 drain-data 0 partition-output 0 other 0}
  foreach chain $chains {
    dict incr counts [dict get $chain class] [llength [dict get $chain cells]]
  }
  return $counts
}

set chains [hold_chains]
set classes [class_counts $chains]
set file [open $out.holds w]
foreach chain $chains {
  foreach cell [dict get $chain cells] {
    puts $file "$cell [dict get $chain class] [dict get $chain source]"
  }
}
close $file

# Chains out
# Every pin that a chain fed moves to the chain's input net, and the chain's
# cells and nets go. SENDER_REMOVE=all takes out every chain, not only the
# port-input ones.
set removed_cells 0
set removed_chains 0
set changed {}
set deleted {}
if {$cells eq "out"} {
  foreach chain $chains {
    if {[dict get $chain class] ni $removed_classes} continue
    set net [get_nets [dict get $chain net]]
    foreach fed [dict get $chain fed] {
      set pin [get_pins $fed]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $net $pin
    }
    foreach fed [dict get $chain fed_ports] {
      set port [get_ports $fed]
      disconnect_pin [get_nets -of_objects $port] $port
      connect_pin $net $port
    }
    set outputs {}
    foreach cell [dict get $chain cells] {
      lappend outputs [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]]
      delete_instance [get_cells $cell]
      incr removed_cells
    }
    foreach output $outputs {
      set left [get_nets $output]
      if {[llength [get_pins -quiet -of_objects $left]] || [llength [get_ports -quiet -of_objects $left]]} {
        fail "net $output keeps pins after its chain went"
      }
      delete_net $left
      lappend deleted $output
    }
    incr removed_chains
    if {[get_full_name $net] ni $changed} { lappend changed [get_full_name $net] }
  }
  set expected 0
  foreach class $removed_classes { incr expected [dict get $classes $class] }
  if {!$removed_chains} { fail "no hold chain to remove ($remove)" }
  if {$removed_cells != $expected} { fail "removed $removed_cells cells of $expected ($remove)" }
}

# A chain behind an input buffer that a removed chain fed now starts at the
# port itself. It was not a port-input chain in the layout and stays.
set behind 0
if {$cells eq "out"} {
  foreach chain [hold_chains] {
    if {[dict get $chain class] in {lane-write other-port}} { incr behind [llength [dict get $chain cells]] }
  }
}

# Constraints
# An SDC whose driving cell names another corner's library is read with this
# corner's copy, since the timer stops reading at a library that it lacks.
set channel [open $sdc]
set text [read $channel]
close $channel
set loaded [lmap library [get_libs *] { get_name $library }]
set renamed {}
foreach option [lsort -unique [regexp -all -inline -- {-library \S+} $text]] {
  set name [lindex $option 1]
  if {$name in $loaded} continue
  regsub {_(SS|TT|FF)_} $name "_${corner}_" local
  if {$local eq $name || $local ni $loaded} { fail "the SDC names library $name, which corner $corner lacks" }
  dict set renamed $name $local
}
if {[dict size $renamed]} {
  set map {}
  dict for {name local} $renamed {
    lappend map "-library $name " "-library $local "
    puts "sdc: driving cell library $name read as $local"
  }
  set text [string map $map $text]
  set sdc $out.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

# The figure counts from the minimum input delay, so every grouped port must
# have one of exactly 0 ps, as the port budgets give it.
set minimum {}
set number 0
foreach line [split $text \n] {
  incr number
  if {![string match "set_input_delay *" $line]} continue
  if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} \
          $line -> delay clock side reference port]} {
    fail "unparsed line $number of the SDC: $line"
  }
  if {$side eq "min"} { dict lappend minimum $port $delay }
}
dict for {group ports} $group_ports {
  foreach port $ports {
    if {![dict exists $minimum $port]} continue
    foreach delay [dict get $minimum $port] {
      if {$delay != 0} { fail "$port has a minimum input delay of $delay ps, not 0" }
    }
  }
}

if {[catch {read_sdc $sdc} message]} { fail "the SDC does not read: $message" }

# Parasitics
# The timer keeps a driver's extracted network when the driver's net
# changes, and it finds a port's network by the port's name. So the changed
# nets and the deleted ones are left out of a copy of the SPEF, and the
# changed nets time with their pin loads and no wire.
if {$cells eq "out"} {
  set leave {}
  foreach name [concat $changed $deleted] { dict set leave [string map {\\ {}} $name] 0 }
  set input [open $spef]
  set copy [open $out.spef w]
  set index {}
  set section ""
  set skip 0
  while {[gets $input line] >= 0} {
    if {[string match {\**} $line] && ![string match {\*[0-9]*} $line]} { set section [lindex [split $line] 0] }
    if {$section eq "*NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $leave $name]} {
        dict set index $key $name
        dict incr leave $name
      }
    }
    if {[string match {\*D_NET *} $line]} {
      set key [lindex [split $line] 1]
      set skip [dict exists $index $key]
      if {$skip} { dict set index $key "" }
    }
    if {!$skip} { puts $copy $line }
    if {$skip && $line eq "*END"} { set skip 0 }
  }
  close $input
  close $copy
  dict for {name count} $leave {
    if {$count != 1} { file delete $out.spef; fail "net $name is named $count times in the SPEF, not once" }
  }
  dict for {key name} $index {
    if {$name ne ""} { file delete $out.spef; fail "net $name has no parasitics in the SPEF" }
  }
  set spef $out.spef
}
set status [catch {read_spef $spef} message]
if {$cells eq "out"} { file delete $spef }
if {$status} { fail "the parasitics do not read: $message" }

# Annotation
# A driver without a load has no wire, and the extraction writes no net for
# it, so those are counted apart. With the cells in, every other driver must
# be fully annotated. With them out, exactly the drivers of the new nets
# lack parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no parasitic annotation report"
}
set unannotated {}
set partly {}
set unloaded 0
set section ""
foreach line [split $text \n] {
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
  if {![llength $net] || $net eq "NULL"} {
    incr unloaded
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend unannotated [get_full_name $net] } else { incr unloaded }
}
if {$unloaded + [llength $unannotated] != $listed || [llength $partly] != $partial} {
  fail "parsed $unloaded + [llength $unannotated] of $listed unannotated and [llength $partly] of $partial partly annotated drivers"
}
if {[llength $partly]} { fail "[llength $partly] drivers are partly annotated (first: [lindex $partly 0])" }
set stray {}
foreach name $unannotated {
  if {$name ni $changed} { lappend stray $name }
}
if {[llength $stray]} { fail "[llength $stray] loaded nets lack parasitics (first: [lindex $stray 0])" }
if {[llength $unannotated] != [llength $changed]} {
  fail "[llength $unannotated] of [llength $changed] changed nets lack parasitics"
}

# Worst hold slack of each group's ports
close [open $out.paths w]
set file [open $out.ports w]
set results {}
dict for {group ports} $group_ports {
  set worst ""
  set worst_port ""
  set timed 0
  foreach port $ports {
    set slack [get_property [get_ports $port] slack_min]
    if {$slack eq "INF" || $slack eq "-INF"} {
      puts $file "$group $port untimed"
      continue
    }
    if {![string is double -strict $slack] || abs($slack) > 1e9} { fail "unreadable hold slack $slack at $port" }
    puts $file "$group $port [format %.1f $slack]"
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port $port
    }
  }
  if {!$timed} { fail "no port of group $group is timed for hold" }

  # The slack at the port and the worst path from it are two searches
  set path [find_timing_paths -from [get_ports $worst_port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] != 1} { fail "no hold path from $worst_port" }
  set path_slack [get_property $path slack]
  if {abs($path_slack - $worst) > 0.1} {
    fail "$worst_port: [format %.1f $worst] ps at the port, [format %.1f $path_slack] ps on its worst path"
  }
  report_checks -path_delay min -from [get_ports $worst_port] -digits 1 -fields {capacitance slew} >> $out.paths

  # Hold cells left on the group's timed paths
  set kept 0
  set sources [get_ports $ports]
  foreach cell [get_cells -quiet hold*] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [find_timing_paths -from $sources -through $pin -path_delay min -group_path_count 1]]} { incr kept }
  }

  dict set results $group [list [llength $ports] $timed $worst_port $worst [get_full_name [get_property $path endpoint]] $kept]
}
close $file

proc figure {command pattern name} {
  with_output_to_variable text { uplevel #0 $command }
  if {![regexp $pattern $text -> value] || ![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $name figure in: [string trim $text]"
  }
  return $value
}
set hold_wns [figure {report_worst_slack -min -digits 1} {worst slack (?:min )?([-0-9.eE+]+)} hold_wns]
if {$cells eq "in" && $hold_wns < 0} { fail "the top misses hold with its own hold cells ([format %.1f $hold_wns] ps)" }

# Results
set file [open $out.result w]
proc result {line} {
  puts $line
  puts $::file $line
}
result [format "hold_cells %s %s %s lane-write %d other-port %d drain-data %d partition-output %d other %d" \
  $mode $corner $cells {*}[dict values $classes]]
result [format "removed %s %s %s %s cells %d chains %d nets_without_parasitics %d behind %d" \
  $mode $corner $cells $remove $removed_cells $removed_chains [llength $changed] $behind]
dict for {group figures} $results {
  lassign $figures count timed port slack endpoint kept
  result [format "group %s %s %s %s ports %d timed %d worst %s %.1f to %s hold_cells_on_paths %d" \
    $mode $corner $cells $group $count $timed $port $slack $endpoint $kept]
}
result [format "hold_wns %s %s %s %.1f" $mode $corner $cells $hold_wns]
result "sender $mode $corner $cells PASS"
close $file
