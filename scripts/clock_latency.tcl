# Latency of clk by segment, on the routed top with its four partitions at
# one corner: port buffer and clock select, the top's tree level by level,
# the partitions' pin chains and the partitions' own trees. Arrivals are the
# mean of the early and late arrival, so the derate cancels out.

proc fail {text} {
  puts "latency $::corner FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set corner ?
set corner [setting LATENCY_CORNER]
set out [setting LATENCY_OUT]
set sdc [setting LATENCY_SDC]
if {![file readable $sdc]} { fail "no constraints $sdc" }

# Netlist and parasitics of each level
set levels {}
foreach {level module} {LATENCY_TOP_DIR mop_top LATENCY_PART_DIR mop_part} {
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

foreach library [setting LATENCY_LIBS] {
  if {![file readable $library]} { fail "no Liberty $library" }
  read_liberty $library
}
read_verilog [lindex [dict get $levels mop_part] 0]
read_verilog [lindex [dict get $levels mop_top] 0]
link_design mop_top

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == mop_part"] { get_full_name $cell }]]
if {[llength $partitions] != 4} { fail "found [llength $partitions] partition copies, not 4" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach partition $partitions {
  read_spef -path $partition [lindex [dict get $levels mop_part] 1]
}
read_spef [lindex [dict get $levels mop_top] 1]

# Arrival of clk's rising edge at a pin
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2.0}
}

# Walk from a top-level sink back to the clk port. Buffers and inverters are
# passed through A, clock gates through CLK; the walk ends at the port.
proc walk {sink} {
  set cells {}
  set pin $sink
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { fail "no net at [get_full_name $pin]" }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      if {[get_full_name $ports] ne "clk"} { fail "[get_full_name $sink] reaches port [get_full_name $ports], not clk" }
      return [lreverse $cells]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $drivers] != 1} { fail "[llength $drivers] drivers on [get_full_name $net]" }
    set cell [get_cells -of_objects $drivers]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set names [lmap input $inputs { get_property [get_property $input liberty_port] name }]
    set next {}
    foreach name {A CLK} {
      set index [lsearch -exact $names $name]
      if {$index >= 0} {
        set next [lindex $inputs $index]
        break
      }
    }
    if {![llength $next]} {
      # The clock select: take the input that carries clk
      foreach input $inputs {
        if {"clk" in [lmap clock [get_property $input clocks] { get_full_name $clock }]} {
          set next $input
          break
        }
      }
      if {![llength $next]} { fail "no clock input on [get_full_name $cell]" }
    }
    lappend cells [list [get_full_name $cell] [get_property $cell ref_name] [arrival $drivers]]
    set pin $next
  }
  fail "walk from [get_full_name $sink] did not reach clk in 64 cells"
}

# Sinks by group
set spine {}
set rams {}
set inner [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {[lsearch -exact $partitions $owner] >= 0} {
    dict lappend inner $owner $pin
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
    lappend rams $pin
  } else {
    lappend spine $pin
  }
}
if {[llength $spine] < 1000} { fail "only [llength $spine] spine registers on clk" }
if {[llength $rams] != 8} { fail "[llength $rams] ring macros on clk, not 8" }
foreach partition $partitions {
  if {![dict exists $inner $partition]} { fail "no registers on clk in $partition" }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] }

set report [open $out w]
puts $report "latency of clk at $corner, mean of early and late arrival, ps"
puts $report ""

# The common part: port buffer and clock select, up to the first cell that
# the paths to the partitions and to the spine no longer share
set paths [dict create]
foreach partition $partitions {
  dict set paths $partition [walk [get_pins $partition/clk]]
}
set spine_paths [lmap pin $spine { walk $pin }]
set common 0
while 1 {
  set cell [lindex [dict get $paths [lindex $partitions 0]] $common]
  if {$cell eq ""} break
  set shared 1
  foreach path [concat [dict values $paths] $spine_paths] {
    if {[lindex $path $common 0] ne [lindex $cell 0]} { set shared 0; break }
  }
  if {!$shared} break
  incr common
}
if {$common < 1} { fail "no cell common to every clk path" }
puts $report "common part (port buffer and clock select)"
foreach cell [lrange [dict get $paths [lindex $partitions 0]] 0 [expr {$common - 1}]] {
  lassign $cell name master time
  puts $report [format "  %7.1f  %-24s %s" $time $master $name]
}
set root [lindex [dict get $paths [lindex $partitions 0]] [expr {$common - 1}] 2]
puts $report ""

# Each partition: the top's tree cell by cell, the pin chain, the own tree
set rows {}
foreach partition $partitions {
  set path [lrange [dict get $paths $partition] $common end]
  set chain [lsearch -all -inline -glob -index 0 $path "*_clock_delay*"]
  set tree [lsearch -all -inline -not -glob -index 0 $path "*_clock_delay*"]
  puts $report "$partition"
  foreach cell $path {
    lassign $cell name master time
    puts $report [format "  %7.1f  %-24s %s" $time $master $name]
  }
  set tree_end [expr {[llength $tree] ? [lindex $tree end 2] : $root}]
  set pin_arrival [arrival [lindex [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"] 0]]
  set registers [lmap pin [dict get $inner $partition] { arrival $pin }]
  set register_mean [mean $registers]
  lassign [spread $registers] low high
  puts $report [format "  %7.1f  partition clock entry (top tree %d cells, pin chain %d cells)" $pin_arrival [llength $tree] [llength $chain]]
  puts $report [format "  %7.1f  partition registers, mean of %d (%.1f to %.1f)" $register_mean [llength $registers] $low $high]
  puts $report ""
  lappend rows [list $partition [llength $tree] [expr {$tree_end - $root}] [llength $chain] \
    [expr {$pin_arrival - $tree_end}] [expr {$register_mean - $pin_arrival}] $register_mean $low $high]
}

# The spine's registers by depth of the top's tree below the common part
set depths [dict create]
foreach pin $spine path $spine_paths {
  set below [lrange $path $common end]
  dict lappend depths [llength $below] [list [arrival $pin] [lmap cell $below { lindex $cell 2 }]]
}
puts $report "spine registers by cells below the common part"
foreach depth [lsort -integer [dict keys $depths]] {
  set group [dict get $depths $depth]
  set line [format "  %2d cells, %5d registers:" $depth [llength $group]]
  for {set level 0} {$level < $depth} {incr level} {
    append line [format " %6.1f" [mean [lmap entry $group { lindex $entry 1 $level }]]]
  }
  append line [format "  register %6.1f" [mean [lmap entry $group { lindex $entry 0 }]]]
  puts $report $line
}
set spine_arrivals [lmap pin $spine { arrival $pin }]
set spine_mean [mean $spine_arrivals]
lassign [spread $spine_arrivals] spine_low spine_high
set ram_arrivals [lmap pin $rams { arrival $pin }]
lassign [spread $ram_arrivals] ram_low ram_high
puts $report ""

# Segment table
puts $report "segments"
puts $report [format "  %-28s %8s %6s %8s %6s %8s %8s %17s" group "top tree" cells "chain" cells "own tree" "mean" "range"]
puts $report [format "  %-28s %8.1f %6d" "common part" $root $common]
foreach row $rows {
  lassign $row name cells tree chain_cells chain own register_mean low high
  puts $report [format "  %-28s %8.1f %6d %8.1f %6d %8.1f %8.1f %8.1f %8.1f" "$name registers" $tree $cells $chain $chain_cells $own $register_mean $low $high]
}
puts $report [format "  %-28s %8.1f %6s %8s %6s %8s %8.1f %8.1f %8.1f" "spine registers" [expr {$spine_mean - $root}] "" "" "" "" $spine_mean $spine_low $spine_high]
puts $report [format "  %-28s %8.1f %6s %8s %6s %8s %8.1f %8.1f %8.1f" "ring macros" [expr {[mean $ram_arrivals] - $root}] "" "" "" "" [mean $ram_arrivals] $ram_low $ram_high]

# What the chip's tree sees at the clk pin
set all_low $spine_low
set all_high $spine_high
set sum [tcl::mathop::+ {*}$spine_arrivals]
set count [llength $spine_arrivals]
foreach partition $partitions {
  set values [lmap pin [dict get $inner $partition] { arrival $pin }]
  set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
  incr count [llength $values]
  lassign [spread $values] low high
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
}
set summary [format "latency %s spine_mean_ps %.1f all_mean_ps %.1f all_min_ps %.1f all_max_ps %.1f spread_ps %.1f registers %d" \
  $corner $spine_mean [expr {$sum / $count}] $all_low $all_high [expr {$all_high - $all_low}] $count]
puts $report ""
puts $report $summary
close $report
puts $summary
puts "latency $corner PASS"
