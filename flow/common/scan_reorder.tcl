# Scan chains stitched again by clock leaf, once the tree is built
# A step into a leaf that the clock reaches later than the one it leaves
# needs hold cells, so each chain takes whole leaves and, after its earliest
# leaf, runs from the latest arrival to the earliest. Every chain keeps its
# length, so its inversion and the top's flush are unchanged.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flop whose scan input a net reaches through buffers, or the output port
proc shift_next {net} {
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { return [list port $term] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend front [[$inst findITerm Y] getNet] }
    }
  }
  return {}
}

# Buffers left driving nothing go, back along the old shift path
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && ![llength [$net getBTerms]]
         && ![llength [lmap t [$net getITerms] { if {![$t isInputSignal]} continue; set t }]]} {
    set driver [lindex [lmap t [$net getITerms] { if {![$t isOutputSignal]} continue; set t }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chains as stitched after placement
set chains {}
set steps_before 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set head [[[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst] findITerm Y]
  set tail [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
  set order {}
  set next [shift_next [$head getNet]]
  while {[lindex $next 0] eq "flop"} {
    lappend order [lindex $next 1]
    set next [shift_next [[[lindex $next 1] findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port" || [[lindex $next 1] getName] ne "scan_out\[$chain\]"} {
    error "scan_reorder.tcl: chain $chain does not end on scan_out\[$chain\]"
  }
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} { incr steps_before }
    set previous $leaf
  }
  lappend chains [list $chain [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] $head $tail $order]
}
if {![llength $chains]} {
  error "scan_reorder.tcl: no scan chains"
}

# Leaves with their flops, centre and clock arrival at the fast corner
set members [dict create]
foreach entry $chains {
  foreach inst [lindex $entry 4] {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set leaves {}
dict for {leaf flops} $members {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $flops]
  set arrival [clock_arrival [get_pins "[[lindex $flops 0] getName]/CLK"] fast]
  set flops [lmap key [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $key 1 }]
  lappend leaves [list [expr {$y / $count}] [expr {$x / $count}] $arrival $flops]
}

# Leaves dealt by height to the chains in the order of their pins, each chain
# taking as many flops as it had
set flops [concat {*}[lmap leaf [lsort -real -index 0 $leaves] { lindex $leaf 3 }]]
set arrival_of [dict create]
foreach leaf $leaves {
  foreach inst [lindex $leaf 3] { dict set arrival_of $inst [lindex $leaf 2] }
}
set by_pin [lsort -integer -index 1 [lmap entry $chains { list [lindex $entry 0] [[lindex $entry 1] yMin] }]]
set first 0
set dealt [dict create]
foreach pair $by_pin {
  set chain [lindex $pair 0]
  set size [llength [lindex [lsearch -inline -index 0 -integer $chains $chain] 4]]
  dict set dealt $chain [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
}

# Within a chain, the latest leaf first; the sort is stable, so a leaf's
# flops stay together from west to east
set record [open $::env(RESULTS_DIR)/4_scan_chains.tsv w]
puts $record "chain\tflops\tinverted\tfirst\tlast"
set steps_after 0
set rising 0
set orders [dict create]
foreach entry $chains {
  lassign $entry chain box head tail
  set keyed [lmap inst [dict get $dealt $chain] { list [dict get $arrival_of $inst] $inst }]
  set order [lmap key [lsort -real -decreasing -index 0 $keyed] { lindex $key 1 }]

  # The chain's earliest leaf goes first, next to scan_in: the port's
  # budget starts at the mean clock arrival and gets no credit for a shared
  # clock path, so a late first flop would need hold cells there. The one
  # step into a later leaf is then inside the partition.
  set earliest [dict get $arrival_of [lindex $order end]]
  set split [llength $order]
  while {$split > 0 && [dict get $arrival_of [lindex $order [expr {$split - 1}]]] == $earliest} { incr split -1 }
  set order [concat [lrange $order $split end] [lrange $order 0 [expr {$split - 1}]]]

  set previous ""
  set previous_arrival ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr steps_after
      if {$previous_arrival ne "" && [dict get $arrival_of $inst] > $previous_arrival} { incr rising }
    }
    set previous $leaf
    set previous_arrival [dict get $arrival_of $inst]
  }

  dict set orders $chain $order
  puts $record [join [list $chain [llength $order] [expr {[llength $order] % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}
close $record

# Stitch in the new order. Every shift input lets go first, since flops move
# between chains, and the buffers left on the old shift paths go last.
set old_nets {}
foreach entry $chains {
  lassign $entry chain box head tail
  foreach inst [dict get $orders $chain] {
    set shift_in [$inst findITerm SI]
    lappend old_nets [[$shift_in getNet] getName]
    $shift_in disconnect
  }
  lappend old_nets [[[$tail findITerm A] getNet] getName]
  [$tail findITerm A] disconnect
}
foreach entry $chains {
  lassign $entry chain box head tail
  set shift_net [$head getNet]
  foreach inst [dict get $orders $chain] {
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }
  [$tail findITerm A] connect $shift_net
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { remove_unloaded $net }
}
puts "Scan chains: [llength $chains] chains stitched again by clock leaf, $steps_before leaf changes before, $steps_after after, $rising into a later leaf"
