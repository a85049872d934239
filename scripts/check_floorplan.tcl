# Floorplan and scan targets of a placed partition (CHECK_DEF, CHECK_LEFS, CHECK_CONFIG,
# CHECK_STAGE); any FAIL exits 1

set slvt_limit 35.0
# Utilization target 52%, judged within one point either side on the routed
# partition (doc/plan.rst, Floorplan). Before routing the tree, the hold
# cells and the repairs are still to come, so a placed partition is held to
# the upper bound only, and the line says so.
set target_utilization 52.0
set utilization_low 51.0
set utilization_high 53.0
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "6_final"}]
set macro_channel 8.0
set chain_limit 300
set chain_count 48
set top_layer M6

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
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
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
set die [$block getDieArea]
proc um {value} { global dbu; expr {$value / double($dbu)} }
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

# Cells and macros; filler cells of a routed layout are left out
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: placed cells and macros over the outline
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $die_area}]
if {$routed} {
  verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (%.0f um2 of %.0f um2, target %.1f%%, %.0f to %.0f)" \
      $utilization $area $die_area $target_utilization $utilization_low $utilization_high]
} else {
  verdict utilization [expr {$utilization <= $utilization_high}] \
    [format "%.1f%% (%.0f um2 of %.0f um2, at most %.0f before routing; the window %.0f to %.0f is judged on the routed partition)" \
      $utilization $area $die_area $utilization_high $utilization_low $utilization_high]
}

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

# Macros: a 2 x 2 block against the west edge, pins facing east, 8 um channel,
# rows two M4 pitches apart
set ok [expr {[llength $macros] == 4}]
set text "[llength $macros] macros"
set columns {}
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend columns [$box xMin]
  lappend rows [$box yMin]
  set east 1
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$term getBBox] xMax] != [$box xMax]} { set east 0 }
  }
  if {!$east} {
    set ok 0
    append text ", [$inst getName] ([$inst getOrient]) has pins off its east edge"
  }
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
if {[llength $macros]} {
  set width [[[lindex $macros 0] getMaster] getWidth]
  set height [[[lindex $macros 0] getMaster] getHeight]
  set m4_pitch [[$tech findLayer M4] getPitch]
}
if {$ok} {
  set channel [um [expr {[lindex $columns end] - [lindex $columns 0] - $width}]]
  set block_ok [expr {[llength $columns] == 2 && [llength $rows] == 2 && [lindex $columns 0] == [$die xMin] \
    && [lindex $rows 1] - [lindex $rows 0] == $height + 2 * $m4_pitch && abs($channel - $macro_channel) < 0.001}]
  if {!$block_ok} { set ok 0 }
  append text [format ", columns at %s um, rows at %s um, channel %.3f um" \
    [lmap x $columns {um $x}] [lmap y $rows {um $y}] $channel]
}
verdict macros $ok $text

# Keep-outs: no cell in the channel or within the row halo of a macro, and a blockage over the channel
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set covered 0
if {[llength $columns] == 2} {
  set channel_left [expr {[lindex $columns 0] + $width}]
  set channel_right [lindex $columns 1]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $channel_left && [$box xMax] >= $channel_right
        && [$box yMin] <= [lindex $rows 0] && [$box yMax] >= [lindex $rows 1] + $height} {
      set covered 1
    }
  }
}
verdict keep-outs [expr {![llength $intruders] && $covered}] \
  "[llength $intruders] cells within the halo ([dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um)[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}], channel blockage [expr {$covered ? "present" : "missing"}]"

# Pins: every signal pin on the east edge, supply pins on the top layer
set pins 0
set misplaced {}
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  if {!$supply} { incr pins }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne $top_layer : [$box xMax] != [$die xMax]} {
        lappend misplaced [$term getName]
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]
verdict pins [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins signal pins, [llength $misplaced] off the east edge or supply pins off $top_layer[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# Routing layers: M1 to M6 in the settings and in the database
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer
  && [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel] >= 1}]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above [$net getName] }
    }
  }
}
set above [lsort -unique $above]
if {[llength $above]} { set ok 0 }
verdict layers $ok "settings [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], [llength $above] supply nets with shapes above $top_layer"

# Scan: every flop but the spares a scan flop on exactly one chain of at most
# 300, each from scan_in[i] to scan_out[i]. Chains are traced through buffers
# and inverters. The spare flops stay plain and off the chains.
set scan {}
set plain {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan $inst
  } elseif {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend plain $inst
  }
}
proc shift_step {net} {
  set flops {}
  set ports {}
  set inversions 0
  set seen [dict create]
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend ports [list [$term getName] $inverted] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend flops [list $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set output [[lindex [lmap t [$inst getITerms] { if {![$t isOutputSignal]} continue; set t }] 0] getNet]
        if {$output ne "NULL"} { lappend front [list $output [expr {$inverted ^ ($kind eq "INV")}]] }
      }
    }
  }
  list $flops $ports
}
set on_chain [dict create]
set lengths {}
set inverting 0
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inverted 0
  while 1 {
    lassign [shift_step $net] flops ports
    if {[llength $flops] == 1 && ![llength $ports]} {
      lassign [lindex $flops 0] inst step
      if {[dict exists $on_chain [$inst getName]]} {
        lappend faults "chain $chain reaches [$inst getName] again"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set inverted [expr {$inverted ^ $step ^ 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$inst getName]"
        break
      }
    } elseif {![llength $flops] && [llength $ports] == 1} {
      lassign [lindex $ports 0] name step
      if {$name ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $name" }
      set inverted [expr {$inverted ^ $step}]
      break
    } else {
      lappend faults "chain $chain forks or stops after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"
      break
    }
  }
  lappend lengths $length
  incr inverting $inverted
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {$longest > $chain_limit} { lappend faults "a chain of $longest flops" }
set off_chain [expr {[llength $scan] - [dict size $on_chain]}]
if {$off_chain} { lappend faults "$off_chain scan flops on no chain" }
verdict scan [expr {![llength $plain] && [llength $scan] && ![llength $faults]}] \
  "[llength $scan] scan flops, [llength $plain] other plain flops[expr {[llength $plain] ? " such as [[lindex $plain 0] getName]" : ""}], [dict size $on_chain] on $chain_count chains of $shortest to $longest ($inverting inverting), [llength $spare_flops] spare flip-flops off the chains (spare_*_dff_*)[expr {[llength $faults] ? ", [llength $faults] faults, such as [lindex $faults 0]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
