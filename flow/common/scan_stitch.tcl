# Scan chains by location, after the first global placement. Every scan flop
# joins one chain, scan_in[i] to scan_out[i], with a buffer at each port.

set block [ord::get_db_block]
set chain_limit 300

# Scan flops and chain ports
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} { lappend flops $inst }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  error "scan_stitch.tcl: scan_in and scan_out ports do not pair up ($chain_count inputs)"
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops"
}
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$per_chain > $chain_limit} {
  error "scan_stitch.tcl: [llength $flops] flops need chains of $per_chain, over $chain_limit"
}

proc pin_y {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box yMin] + [$box yMax]) / 2}
}
proc flop_key {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

# Bands: the flops sorted by height are cut into one band a chain, and the
# bands go to the chains in the order of their pins up the east edge. Each
# chain runs west through the lower half of its band and back east through
# the upper half, so it starts and ends near its pins.
set chains_by_pin {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains_by_pin [list $chain [pin_y "scan_in\[$chain\]"]]
}
set chains_by_pin [lsort -integer -index 1 $chains_by_pin]
set sorted [lsort -integer -index 1 [lsort -integer -index 0 [lmap inst $flops { flop_key $inst }]]]
set base [expr {[llength $sorted] / $chain_count}]
set extra [expr {[llength $sorted] % $chain_count}]

set orders [dict create]
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set size [expr {$base + ($band < $extra)}]
  set members [lrange $sorted $first [expr {$first + $size - 1}]]
  incr first $size
  set half [expr {($size + 1) / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $members $half end]]
  dict set orders [lindex $chains_by_pin $band 0] [lmap key [concat $west $east] { lindex $key 2 }]
}

# Port buffers sit at the pin, 4 um inside the edge
proc port_buffer {name input output y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[[$block getDieArea] xMax] - 4 * [$block getDbUnitsPerMicron]}] $y
  $inst setPlacementStatus PLACED
}

# Stitch each chain. A flop's inverted output feeds the next scan input
# (SDFH has QN only), so a chain inverts when it holds an odd number of flops.
set record [open $::env(RESULTS_DIR)/3_scan_chains.tsv w]
puts $record "chain\tflops\tinverted\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  set shift_net [odb::dbNet_create $block "scan_chain${chain}_head"]
  port_buffer "scan_in${chain}_buffer" $input_net $shift_net [pin_y "scan_in\[$chain\]"]

  set order [dict get $orders $chain]
  set position 0
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain${chain}_${position}"]
      $output connect $shift_net
    }
    incr position
  }

  # The RTL ties scan_out low: the tie cell goes, and the port takes the chain
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach term [$old_net getITerms] {
      set driver [$term getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
  }
  set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $output_net
  port_buffer "scan_out${chain}_buffer" $shift_net $output_net [pin_y "scan_out\[$chain\]"]

  puts $record [join [list $chain [llength $order] [expr {[llength $order] % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}
close $record
puts "Scan chains: [llength $flops] flops on $chain_count chains of $base to [expr {$base + ($extra > 0)}]"
