# Floorplan targets of the placed top (CHECK_DEF, CHECK_LEFS, CHECK_CONFIG); any FAIL exits 1

set slvt_limit 35.0
# Spine utilization target 50%, judged within one point either side (doc/plan.rst, Floorplan)
set target_utilization 50.0
set utilization_low 49.0
set utilization_high 51.0
set channel_limit 12.0
set signal_top M7
set supply_layers {M8 M9}

set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr failures }
}

# Flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    verdict settings 0 "$name is not set in $::env(CHECK_CONFIG)"
    exit 1
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
# The die is flush with the core, and a DEF gives the core only by its rows,
# which the partitions and channels cut
set die [$block getDieArea]
set core $die
proc um {value} { global dbu; expr {$value / double($dbu)} }

# Partitions, ring macros and cells; filler cells of a routed layout are left out
set partitions [dict create]
set rams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set master [[$inst getMaster] getName]
  if {$master eq "mop_part"} {
    dict set partitions [$inst getName] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  } else {
    lappend cells $inst
  }
}
if {[dict size $partitions] != 4 || [llength $rams] != 8} {
  verdict design 0 "[dict size $partitions] partitions and [llength $rams] ring macros, not 4 and 8"
  exit 1
}
set part_width [[[dict get $partitions u_part0] getMaster] getWidth]
set spine_west [expr {[$core xMin] + $part_width}]
set spine_east [expr {[$core xMax] - $part_width}]

# Spine utilization: placed cells and ring macros over the core less the partition outlines
set spine_area [expr {[um [$core dx]] * [um [$core dy]]}]
dict for {name inst} $partitions {
  set box [$inst getBBox]
  set spine_area [expr {$spine_area - [um [$box dx]] * [um [$box dy]]}]
}
set area 0.0
set unplaced 0
foreach inst [concat $cells $rams] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $spine_area}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high && !$unplaced}] \
  [format "%.1f%% (%.0f um2 of %.0f um2, target %.1f%%, %.0f to %.0f), %d unplaced" \
    $utilization $area $spine_area $target_utilization $utilization_low $utilization_high $unplaced]

# Partitions: two pairs beside the spine, the east pair mirrored, every pin edge on the spine
set ok 1
set text ""
foreach {name corner orientation} {u_part0 sw R0 u_part1 nw R0 u_part2 se MY u_part3 ne MY} {
  if {![dict exists $partitions $name]} {
    set ok 0
    append text "$name missing; "
    continue
  }
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  set x [expr {[string index $corner 1] eq "w" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  set y [expr {[string index $corner 0] eq "s" ? [$box yMin] == [$core yMin] : [$box yMax] <= [$core yMax]}]
  set edge [expr {$orientation eq "R0" ? [$box xMax] : [$box xMin]}]
  set facing 1
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    if {[$pin xMin] > $edge || [$pin xMax] < $edge} { set facing 0 }
  }
  if {!$x || !$y || [$inst getOrient] ne $orientation || !$facing} { set ok 0 }
  append text [format "%s %s at (%.3f, %.3f)%s; " $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [expr {$facing ? "" : " with pins off its spine edge"}]]
}
verdict partitions $ok [string trimright $text "; "]

# Channels between the members of each pair, and the north pair a whole number
# of the partition's supply strap pitches above the south pair
set straps {}
set part_master [[dict get $partitions u_part0] getMaster]
foreach mterm [$part_master getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { lappend straps [$box yMin] }
    }
  }
}
set straps [lsort -integer -unique $straps]
set ok [expr {[llength $straps] >= 2}]
set text ""
if {$ok} {
  set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
  foreach {south north} {u_part0 u_part1 u_part2 u_part3} {
    set lower [[dict get $partitions $south] getBBox]
    set upper [[dict get $partitions $north] getBBox]
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    set offset [expr {[$upper yMin] - [$lower yMin]}]
    if {$channel < 0 || $channel > $channel_limit || $offset % $pitch} { set ok 0 }
    append text [format "%s-%s %.3f um, offset %.3f straps; " $south $north $channel [expr {double($offset) / $pitch}]]
  }
}
verdict channels $ok [string trimright $text "; "]

# Supply straps on M8 over each partition's M6 straps of the same net, each
# covering the partition strap's whole width
set text {}
set ok 1
foreach net_name {VDD VSS} {
  set part_straps {}
  foreach mterm [$part_master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} { lappend part_straps [list [$box yMin] [$box yMax]] }
      }
    }
  }
  set m8_straps {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} { lappend m8_straps [list [$box yMin] [$box yMax]] }
      }
    }
  }
  dict for {name inst} $partitions {
    set box [$inst getBBox]
    set landed 0
    set missed 0
    foreach wire $m8_straps {
      lassign $wire bottom top
      if {$bottom < [$box yMin] || $top > [$box yMax]} continue
      set hit 0
      foreach strap $part_straps {
        lassign $strap low high
        if {$bottom <= [$box yMin] + $low && $top >= [$box yMin] + $high} { set hit 1 }
      }
      incr [expr {$hit ? "landed" : "missed"}]
    }
    if {!$landed || $missed} { set ok 0 }
    lappend text "$name $net_name $landed on straps, $missed off"
  }
}
verdict straps $ok "M8 straps over the partitions: [join $text {; }]"

# Ring: west column slices 0 and 1 facing west, east column slices 2 and 3
# facing east, back to back, lower slice south, even macro below odd, each
# two M4 pitches above the one below
set ok 1
set text ""
foreach inst $rams {
  if {![regexp {half\\?\[(\d)\\?\].*slice\\?\[(\d)} [$inst getName] -> half slice]} {
    set ok 0
    append text "[$inst getName] unnamed; "
    continue
  }
  set box [$inst getBBox]
  set orientation [expr {$slice < 2 ? "R0" : "MY"}]
  set edge [expr {$slice < 2 ? [$box xMin] : [$box xMax]}]
  set facing 1
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$term getBBox]
    if {[$pin xMin] > $edge || [$pin xMax] < $edge} { set facing 0 }
  }
  dict set ring $slice $half $box
  if {[$inst getOrient] ne $orientation || !$facing} {
    set ok 0
    append text "slice $slice half $half [$inst getOrient][expr {$facing ? "" : " facing inward"}]; "
  }
}
if {$ok} {
  set height [expr {[[[lindex $rams 0] getMaster] getHeight] + 2 * [[$tech findLayer M4] getPitch]}]
  set west [[dict get $ring 0 0] xMax]
  set bottom [[dict get $ring 0 0] yMin]
  for {set slice 0} {$slice < 4} {incr slice} {
    for {set half 0} {$half < 2} {incr half} {
      set box [dict get $ring $slice $half]
      set column_ok [expr {$slice < 2 ? [$box xMax] == $west : [$box xMin] == $west}]
      set row_ok [expr {[$box yMin] == $bottom + (2 * ($slice % 2) + $half) * $height}]
      if {!$column_ok || !$row_ok} {
        set ok 0
        append text "slice $slice half $half out of place; "
      }
    }
  }
  append text [format "columns meet at %.3f um, lanes %.3f and %.3f um" [um $west] \
    [um [expr {$west - [[[lindex $rams 0] getMaster] getWidth] - $spine_west}]] \
    [um [expr {$spine_east - $west - [[[lindex $rams 0] getMaster] getWidth]}]]]
}
verdict ring $ok [string trimright $text "; "]

# Pins: lane writes, APB, scan, clocks and resets on the south edge, ring
# output and credits on the north edge, all within the spine's width
set misplaced {}
set pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {[string match ro_* $name]} {
    set side north
  } elseif {[regexp {^(lw_|apb_|scan_|test_mode$|clk$|pclk$|rst_n$|presetn$)} $name]} {
    set side south
  } else {
    set side none
  }
  incr pins
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$side eq "none" || !$edge || [$box xMin] < $spine_west || [$box xMax] > $spine_east
          || $layer > [[$tech findLayer $signal_top] getRoutingLevel]} {
        lappend misplaced $name
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]
verdict pins [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins signal pins, [llength $misplaced] off their edge, the spine or $signal_top[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# Layers: signals M2 to M7 in the settings, supply straps on M8 and M9
set ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq $signal_top
  && [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel] >= 1}]
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply [$net getName] [[$box getTechLayer] getName] 1 }
    }
  }
}
set text "settings [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
foreach net {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $supply $net $layer]} {
      set ok 0
      append text ", no $net straps on $layer"
    }
  }
}
verdict layers $ok $text

# SLVT share of the placed cells, taps left out
set counted 0
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
verdict slvt [expr {$counted > 0 && $share <= $slvt_limit}] \
  [format "%.1f%% of %d cells (%d SLVT, limit %.0f%%)" $share $counted $slvt $slvt_limit]

# Scan: every spine flop but the spares on one chain from scan_in[i] to
# scan_out[i], at most 300 a chain, no chain ending on a synchronizer's first
# stage, and no chain holding flops of both clock domains. The APB domain's
# flops are those of u_apb and its reset synchronizer, the only logic on the
# APB clock root. The spare flops stay plain and off the chains.
proc apb_domain {inst} { string match {u_apb[._]*} [string map {\\ ""} [$inst getName]] }
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && [$master findMTerm CLK] eq "NULL"}
}
proc shift_next {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { return [list port [$term getName]] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[repeater $inst]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend front [$output getNet] } }
      }
    }
  }
  return {}
}
set scan_flops 0
set spare_flops 0
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {![$master isSequential] || [$master findMTerm D] eq "NULL"} {
    continue
  } elseif {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} {
    incr spare_flops
  } else {
    lappend plain [$inst getName]
  }
}
set chained [dict create]
set lengths {}
set ok 1
set text ""
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index] || [$term getNet] eq "NULL"} continue
  set next [shift_next [$term getNet]]
  if {[lindex $next 0] ne "flop"} continue
  set count 0
  set apb_count 0
  while {[lindex $next 0] eq "flop"} {
    set flop [lindex $next 1]
    if {[apb_domain $flop]} { incr apb_count }
    if {[dict exists $chained [$flop getName]]} {
      set ok 0
      append text "chain $index meets [$flop getName] twice; "
      break
    }
    dict set chained [$flop getName] 1
    incr count
    set last $flop
    set next [shift_next [[$flop findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port" || [lindex $next 1] ne "scan_out\[$index\]"} {
    set ok 0
    append text "chain $index does not end on scan_out\[$index\]; "
  }
  if {[string match *stage1* [$last getName]]} {
    set ok 0
    append text "chain $index ends on the synchronizer stage [$last getName]; "
  }
  if {$apb_count > 0 && $apb_count < $count} {
    set ok 0
    append text "chain $index holds $apb_count APB flops among [expr {$count - $apb_count}] core flops; "
  }
  if {$count > 300} { set ok 0 }
  lappend lengths $count
}
if {![llength $lengths] || [dict size $chained] != $scan_flops} { set ok 0 }
if {[llength $plain]} {
  set ok 0
  append text "[llength $plain] plain flops off the chains, such as [lindex $plain 0]; "
}
verdict chains $ok [string trimright "[llength $lengths] spine chains of [join [lsort -integer -unique $lengths] {, }] flops,\
  [dict size $chained] of $scan_flops scan flops chained, $spare_flops spare flip-flops off the chains (spare_*_dff_*); $text" "; "]

if {$failures} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
puts "check_floorplan_top: all checks passed"
