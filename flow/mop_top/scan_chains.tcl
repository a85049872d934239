# Spine scan chains by location, after the first global placement. The
# spine's chains are the scan_out ports that the RTL ties low; the others
# belong to the partitions and pass straight through the top.
#
# The clk and pclk flops do not fill whole chains apart: 3,455 clk flops need
# twelve chains of at most 300 with the 65 pclk flops on a thirteenth, and
# the top has twelve. The first chain therefore runs through its clk flops
# first and ends on the pclk flops. In shift both roots take scan_clk, and
# the APB tree is the shorter one, so the step from the core tree into the
# APB tree has its hold margin without a lockup latch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 300

# Spine chains: scan_out ports driven by a tie cell
set chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { lappend chains $index }
  }
}
set chains [lsort -integer -unique $chains]
if {![llength $chains]} {
  error "scan_chains.tcl: no scan_out port is tied low, so the spine has no chains to stitch"
}
foreach index $chains {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    error "scan_chains.tcl: scan_out\[$index\] has no scan_in\[$index\]"
  }
}

# Scan flops by clock domain
source [file join [file dirname [info script]] scan_domains.tcl]
set core_flops {}
set apb_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
  if {[dict exists $apb_flops [plain_name $inst]]} {
    lappend apb_list $inst
  } else {
    lappend core_flops $inst
  }
}
set total [expr {[llength $core_flops] + [llength $apb_list]}]
set chain_count [llength $chains]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$base + ($extra > 0) > $chain_limit} {
  error "scan_chains.tcl: $total flops need chains of [expr {$base + 1}], over $chain_limit"
}
if {[llength $apb_list] > $base} {
  error "scan_chains.tcl: [llength $apb_list] pclk flops do not fit one chain"
}

proc flop_key {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

# Bands: the clk flops sorted by height are cut into one band a chain, south
# to north, the first band short by the pclk flops. Each chain runs east
# through the lower half of its band and back west through the upper half, so
# it starts and ends on the same side of the ring.
proc serpentine {keys} {
  set half [expr {([llength $keys] + 1) / 2}]
  set sorted [lsort -integer -index 1 $keys]
  set outward [lsort -integer -index 0 [lrange $sorted 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $sorted $half end]]
  lmap key [concat $outward $back] { lindex $key 2 }
}

set sorted [lsort -integer -index 1 [lsort -integer -index 0 [lmap inst $core_flops { flop_key $inst }]]]
set orders [dict create]
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set size [expr {$base + ($band < $extra)}]
  if {$band == 0} { set size [expr {$size - [llength $apb_list]}] }
  set order [first_stage_last [serpentine [lrange $sorted $first [expr {$first + $size - 1}]]]]
  incr first $size
  if {$band == 0} {
    lappend order {*}[first_stage_last [serpentine [lmap inst $apb_list { flop_key $inst }]]]
  }
  dict set orders [lindex $chains $band] $order
}

proc pin_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Port buffers sit at their pin, 4 um inside the south edge
proc port_buffer {name input output x} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x [expr {[[$block getDieArea] yMin] + 4 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
}

# Stitch each chain. A flop's inverted output feeds the next scan input
# (SDFH has QN only), so a chain inverts when it holds an odd number of flops.
set record [open $::env(RESULTS_DIR)/3_scan_chains.tsv w]
puts $record "chain\tflops\tinverted\tclk\tpclk\tfirst\tlast"
foreach index $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }
  set shift_net [odb::dbNet_create $block "scan_chain${index}_head"]
  port_buffer "scan_in${index}_buffer" $input_net $shift_net [pin_x "scan_in\[$index\]"]

  set order [dict get $orders $index]
  set position 0
  set apb_count 0
  foreach inst $order {
    if {[dict exists $apb_flops [plain_name $inst]]} { incr apb_count }
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_chain${index}_${position}"]
      $output connect $shift_net
    }
    incr position
  }

  # The tie cell goes once the port is its only load
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set loads [lmap term [$old_net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {![llength $loads] && ![llength [$old_net getBTerms]]} {
    foreach term [$old_net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $old_net
  }
  set output_net [odb::dbNet_create $block "scan_chain${index}_out"]
  $scan_out connect $output_net
  port_buffer "scan_out${index}_buffer" $shift_net $output_net [pin_x "scan_out\[$index\]"]

  puts $record [join [list $index [llength $order] [expr {[llength $order] % 2}] \
    [expr {[llength $order] - $apb_count}] $apb_count [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}
close $record
puts "Scan chains: $total spine flops on $chain_count chains of $base to [expr {$base + ($extra > 0)}],\
  [llength $apb_list] pclk flops at the end of chain [lindex $chains 0]"
