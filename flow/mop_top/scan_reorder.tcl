# Spine scan chains reordered by clock leaf, once the tree is built. Each
# chain keeps its flops and its domains in order (the pclk part of the first
# chain stays at its end), but the flops of one leaf net now follow each
# other, so only the steps between leaves see clock skew and need hold
# cells. Leaves keep the order of their mean position along the chain.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_domains.tcl]

# Buffers, delay cells and inverters: one signal in, one out, no state. The
# repair before the tree rebuffers functional nets with inverter pairs, so
# the shift path can run through them.
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc repeater_output {inst} {
  [lindex [lmap t [$inst getITerms] { if {![$t isOutputSignal]} continue; set t }] 0] getNet
}

# The flop whose scan input a net reaches through repeaters, or the output port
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
      if {[repeater $inst]} { lappend front [repeater_output $inst] }
    }
  }
  return {}
}

# Repeaters left driving nothing go, back along the old shift path
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]
         && ![llength [lmap t [$net getITerms] { if {![$t isInputSignal]} continue; set t }]]} {
    set driver [lindex [lmap t [$net getITerms] { if {![$t isOutputSignal]} continue; set t }] 0]
    if {$driver eq "" || ![repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set input [[lindex [lmap t [$inst getITerms] { if {![$t isInputSignal]} continue; set t }] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Leaves in the order of their mean position along a run of flops
proc by_leaf {flops} {
  set leaves [dict create]
  set position 0
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
  }
  concat {*}[lmap group [lsort -real -index 0 $ranked] { lindex $group 1 }]
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

set record [open $::env(RESULTS_DIR)/4_scan_chains.tsv w]
puts $record "chain\tflops\tinverted\tclk\tpclk\tfirst\tlast"
set steps_before 0
set steps_after 0
set chains 0
# The input of the repeater that drives a scan_out port and nothing else.
# The chain's last step is moved there: a repeater earlier on the old path
# can also carry functional loads of the old last flop, and moving its input
# would hand those loads the new last flop's output.
proc port_driver_input {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set driver [lindex [lmap t [$net getITerms] { if {![$t isOutputSignal]} continue; set t }] 0]
  set loads [lmap t [$net getITerms] { if {![$t isInputSignal]} continue; set t }]
  if {$driver eq "" || [llength $loads] || ![repeater [$driver getInst]]} {
    error "scan_reorder.tcl: scan_out\[$index\] is not driven by a repeater of its own"
  }
  lindex [lmap t [[$driver getInst] getITerms] { if {![$t isInputSignal]} continue; set t }] 0
}

for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$input_net eq "NULL"} continue
  set next [shift_next $input_net]
  if {[lindex $next 0] ne "flop"} continue

  # Walk the chain as stitched
  set head [[[lindex $next 1] findITerm SI] getNet]
  set order {}
  while {[lindex $next 0] eq "flop"} {
    lappend order [lindex $next 1]
    set next [shift_next [[[lindex $next 1] findITerm QN] getNet]]
  }
  if {[lindex $next 0] ne "port" || [[lindex $next 1] getName] ne "scan_out\[$index\]"} {
    error "scan_reorder.tcl: chain $index does not end on scan_out\[$index\]"
  }
  set entry [port_driver_input $index]
  set apb [lmap inst $order { if {![dict exists $apb_flops [plain_name $inst]]} continue; set inst }]
  set core [lmap inst $order { if {[dict exists $apb_flops [plain_name $inst]]} continue; set inst }]
  incr steps_before [leaf_changes $order]
  set order [concat [first_stage_last [by_leaf $core]] [first_stage_last [by_leaf $apb]]]
  incr steps_after [leaf_changes $order]

  # Stitch again in the new order, from the net of the first scan input to
  # the load that leads on to the port
  set shift_net $head
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    set old [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect $shift_net
    if {$old ne $shift_net} { remove_unloaded $old }
    set shift_net [[$inst findITerm QN] getNet]
  }
  set old [$entry getNet]
  $entry disconnect
  $entry connect $shift_net
  remove_unloaded $old

  puts $record [join [list $index [llength $order] [expr {[llength $order] % 2}] [llength $core] [llength $apb] \
    [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  incr chains
}
close $record
if {$chains == 0} {
  error "scan_reorder.tcl: no spine chain found"
}
puts "Scan chains: $chains spine chains reordered by clock leaf, $steps_before leaf changes before, $steps_after after"
