# Partition clock chains against the spine's registers
# Each partition's clock pin takes a chain of delay buffers, chosen on a
# global route, because the tree builder balances the pin on placement
# estimates that put the spine's own leaves too early.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}

# The partition's mean register clock arrival behind its pin, per corner,
# as the partition's view step writes it
set inner [dict create]
foreach corner $corners {
  set file [file join $::env(MOP_PART_VIEWS) mop_part_$corner.clock]
  if {![file exists $file]} {
    error "partition_clock.tcl: $file is missing"
  }
  set f [open $file]
  set text [read $f]
  close $f
  if {![regexp {mean register clock arrival ([0-9.]+) ps} $text -> value]} {
    error "partition_clock.tcl: no mean arrival in $file"
  }
  dict set inner $corner $value
}

proc spine_registers {} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} continue
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}
set spine [spine_registers]

proc spine_mean {pins corner} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / double([llength $pins])}
}

# Offsets of each partition's registers from the spine's mean, per corner
proc offsets {parts corners inner spine} {
  set result [dict create]
  foreach corner $corners {
    set mean [spine_mean $spine $corner]
    foreach part $parts {
      set arrival [clock_arrival [get_pins [$part getName]/clk] $corner]
      dict set result [$part getName] $corner [expr {$arrival + [dict get $inner $corner] - $mean}]
    }
  }
  return $result
}

# A chain of buffers between the clock pin and its tree net, and its removal
proc add_chain {part cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set term [$part findITerm clk]
  set net [$term getNet]
  lassign [$term getAvgXY] found x y
  set box [$part getBBox]
  # Just outside the partition's edge nearest the pin
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2 * $dbu}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 2 * $dbu}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2 * $dbu}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 2 * $dbu}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap bx by
  set made {}
  set index 0
  foreach cell $cells {
    set name [$part getName]_clock_delay$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
    lappend made $buffer $out
    incr index
  }
  if {[llength $made]} {
    $term disconnect
    $term connect $net
  }
  return $made
}
proc remove_chain {part original made} {
  set term [$part findITerm clk]
  if {![llength $made]} return
  $term disconnect
  $term connect $original
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
  }
  foreach {buffer net} $made {
    odb::dbNet_destroy $net
  }
}

set parts {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq "mop_part"} { lappend parts $inst }
}
if {[llength $parts] != 4} {
  error "partition_clock.tcl: [llength $parts] partitions, not 4"
}

# Paths through one partition's pins: hold total negative slack at the fast
# corner, and the worst setup at the slow corner, into and out of it
proc boundary {part} {
  set name [$part getName]
  set outs [get_pins $name/* -filter "direction == output"]
  set ins {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} { lappend ins $pin }
  }
  set tns 0.0
  foreach {kind pins} [list -from $outs -to $ins] {
    with_output_to_variable text { report_checks -path_delay min -corner fast $kind $pins -format end -group_path_count 5000 -digits 3 }
    foreach line [split $text "\n"] {
      if {[regexp {\s([-0-9.]+) \(VIOLATED\)} $line -> slack]} { set tns [expr {$tns + $slack}] }
    }
  }
  set setup {}
  foreach {kind pins} [list -through $outs -to $ins] {
    with_output_to_variable text { report_checks -path_delay max -corner slow $kind $pins -format end -group_path_count 1 -digits 3 }
    set worst 1e9
    foreach line [split $text "\n"] {
      if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} { set worst [expr {min($worst, $slack)}] }
    }
    lappend setup $worst
  }
  list $tns {*}$setup
}

set before [offsets $parts $corners $inner $spine]

# Candidate chains, scored by what they leave to repair
set chains [list {} BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} \
  {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}]
# Setup that a chain must leave each direction on global-route estimates,
# unless it stood lower before
set floor $::env(PARTITION_CLOCK_SETUP_FLOOR)
set inserted 0
foreach part $parts {
  set name [$part getName]
  set original [[$part findITerm clk] getNet]
  set best {}
  set start {}
  foreach chain $chains {
    set made [add_chain $part $chain]
    estimate_tree
    lassign [boundary $part] tns setup_out setup_in
    if {![llength $start]} { set start [list $setup_out $setup_in] }
    set values [dict get [offsets [list $part] $corners $inner $spine] $name]
    set allowed [expr {$setup_out >= min($floor, [lindex $start 0]) && $setup_in >= min($floor, [lindex $start 1])}]
    puts [format "Partition clock: %s with %d buffers (%s): hold TNS %.1f ps at fast, worst setup at slow out %.1f in %.1f ps%s; registers off the spine's mean %s" \
      $name [llength $chain] [join $chain " "] $tns $setup_out $setup_in [expr {$allowed ? "" : " (setup refused)"}] \
      [join [lmap corner $corners { format "%s %+.1f ps" $corner [dict get $values $corner] }] ", "]]
    set score [expr {$tns + min(0, $setup_out) + min(0, $setup_in)}]
    if {$allowed && (![llength $best] || $score > [lindex $best 0])} { set best [list $score $chain] }
    remove_chain $part $original $made
  }
  lassign $best score chain
  add_chain $part $chain
  incr inserted [llength $chain]
  puts "Partition clock: $name takes [llength $chain] buffers ([join $chain " "])"
}
estimate_tree
set after [offsets $parts $corners $inner $spine]
foreach part $parts {
  set name [$part getName]
  puts [format "Partition clock: %s registers off the spine's mean, %s before, %s after" $name \
    [join [lmap corner $corners { format "%s %+.1f" $corner [dict get $before $name $corner] }] " "] \
    [join [lmap corner $corners { format "%s %+.1f ps" $corner [dict get $after $name $corner] }] " "]]
}
puts "Partition clock: $inserted delay buffers"
