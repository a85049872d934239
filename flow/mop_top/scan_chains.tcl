# Spine scan chains by location, after the first global placement. The
# spine's chains are the scan_out ports that the RTL ties low; the others
# belong to the partitions and pass straight through the top. The last spine
# chain holds the pclk flops alone and the others share the clk flops, so no
# chain crosses between the two clock trees.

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
set chain_count [llength $chains]
if {$chain_count < 2} {
  error "scan_chains.tcl: the spine needs a chain for each clock domain, found $chain_count"
}
set core_chains [expr {$chain_count - 1}]
set base [expr {[llength $core_flops] / $core_chains}]
set extra [expr {[llength $core_flops] % $core_chains}]
if {$base + ($extra > 0) > $chain_limit} {
  error "scan_chains.tcl: [llength $core_flops] clk flops need chains of [expr {$base + 1}], over $chain_limit"
}
if {[llength $apb_list] > $chain_limit} {
  error "scan_chains.tcl: [llength $apb_list] pclk flops do not fit one chain"
}

proc flop_key {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

# Bands: the clk flops sorted by height are cut into one band a chain, south
# to north. Each chain runs east through the lower half of its band and back
# west through the upper half, so it starts and ends on the same side of the
# ring.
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
for {set band 0} {$band < $core_chains} {incr band} {
  set size [expr {$base + ($band < $extra)}]
  set order [first_stage_last [serpentine [lrange $sorted $first [expr {$first + $size - 1}]]]]
  incr first $size
  dict set orders [lindex $chains $band] $order
}
dict set orders [lindex $chains end] [first_stage_last [serpentine [lmap inst $apb_list { flop_key $inst }]]]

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
puts "Scan chains: [llength $core_flops] clk flops on $core_chains chains of $base to [expr {$base + ($extra > 0)}], [llength $apb_list] pclk flops on one chain"
