# Gated trees cut to one leaf, before the scan chains follow the tree and
# timing is repaired (clocked.tcl)

set block [ord::get_db_block]

proc output_term {inst} {
  lindex [lmap t [$inst getITerms] { if {![$t isOutputSignal]} continue; set t }] 0
}
proc input_loads {net} {
  lmap t [$net getITerms] { if {![$t isInputSignal]} continue; set t }
}
proc tree_buffer {inst} {
  string match clkbuf* [$inst getName]
}

# Clock gates of one word each. The tree builder splits the 32 registers
# behind such a gate into three leaves under a root buffer of their own, so
# each word costs four tree buffers. One leaf on the gate drives them all here.
set merged 0
set removed 0
set gates [lmap inst [$block getInsts] { if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst }]
foreach gate $gates {
  set roots [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $roots] != 1 || ![tree_buffer [[lindex $roots 0] getInst]]} continue
  set root_net [[output_term [[lindex $roots 0] getInst]] getNet]
  set leaves [lmap t [input_loads $root_net] { $t getInst }]
  if {[llength $leaves] < 2 || [llength [lmap leaf $leaves { if {[tree_buffer $leaf]} { set leaf } else continue }]] != [llength $leaves]} continue
  set sinks {}
  foreach leaf $leaves {
    lappend sinks {*}[input_loads [[output_term $leaf] getNet]]
  }
  if {[llength [lmap t $sinks { if {[tree_buffer [$t getInst]]} { set t } else continue }]]} continue
  if {[llength $sinks] > $::env(GATE_LEAF_SINKS)} continue

  set kept [lindex $leaves 0]
  set kept_net [[output_term $kept] getNet]
  foreach leaf [lrange $leaves 1 end] {
    set net [[output_term $leaf] getNet]
    foreach term [input_loads $net] {
      $term disconnect
      $term connect $kept_net
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }

  # The leaf hangs on the gate itself, in place of the root
  set root [[lindex $roots 0] getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  [$kept findITerm A] disconnect
  [$kept findITerm A] connect $gated_net
  [$root findITerm A] disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr removed

  # The one leaf sits at the middle of its registers
  set x 0
  set y 0
  foreach term $sinks {
    lassign [[$term getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $kept setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $kept setPlacementStatus PLACED
  incr merged
}
puts "Clock gates: $merged gated trees cut to one buffer, $removed buffers removed"
estimate_parasitics -placement
