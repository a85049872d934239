# Scan chains reordered by clock leaf, once the tree is built. Each chain
# keeps its flops, but those on one leaf net now follow each other, so only
# the steps between leaves see clock skew and need hold cells. Leaves keep
# the order of their mean position along the first chain.

set block [ord::get_db_block]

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

set record [open $::env(RESULTS_DIR)/4_scan_chains.tsv w]
puts $record "chain\tflops\tinverted\tfirst\tlast"
set steps_before 0
set steps_after 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set head [[[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst] findITerm Y]
  set order {}
  set next [shift_next [$head getNet]]
  while {[lindex $next 0] eq "flop"} {
    set inst [lindex $next 1]
    lappend order $inst
    set next [shift_next [[$inst findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port" || [[lindex $next 1] getName] ne "scan_out\[$chain\]"} {
    error "scan_reorder.tcl: chain $chain does not end on scan_out\[$chain\]"
  }

  # Leaves in the order of their mean position
  set leaves [dict create]
  set position 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list $position $inst]
    if {$leaf ne $previous} { incr steps_before }
    set previous $leaf
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
  }
  set order [concat {*}[lmap group [lsort -real -index 0 $ranked] { lindex $group 1 }]]
  incr steps_after [dict size $leaves]

  # Stitch again in the new order
  set shift_net [$head getNet]
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    set old [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect $shift_net
    remove_unloaded $old
    set shift_net [[$inst findITerm QN] getNet]
  }
  set tail [[lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0] getInst]
  set old [[$tail findITerm A] getNet]
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $shift_net
  remove_unloaded $old

  puts $record [join [list $chain [llength $order] [expr {[llength $order] % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}
close $record
puts "Scan chains: $chain chains reordered by clock leaf, $steps_before leaf changes before, $steps_after after"
