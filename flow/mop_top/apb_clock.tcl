# APB tree delayed to the core tree's latency under scan_clk
# In test mode scan_clk drives both roots, and the capture paths between the
# two domains are then timed on one clock. The delay leaves pclk's own timing
# alone, since its ports follow its own mean arrival and its crossings into
# clk are bounded without clock latency.

set block [ord::get_db_block]

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}
proc mean_of {pins corner clock} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner $clock }]] / double([llength $pins])}
}

# Cells that a clock port reaches through buffers alone (the input buffer
# of scan_clk is a delay cell)
proc first_cells {port} {
  set block [ord::get_db_block]
  set cells [dict create]
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      } else {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# The APB clock mux: the one cell that both pclk and scan_clk reach
set pclk_cells [first_cells pclk]
set scan_cells [first_cells scan_clk]
set muxes [lmap name [dict keys $pclk_cells] { if {![dict exists $scan_cells $name]} continue; set name }]
if {[llength $muxes] != 1} {
  error "apb_clock.tcl: [llength $muxes] cells are fed by both pclk and scan_clk ($muxes), not one"
}
set mux [dict get $pclk_cells [lindex $muxes 0]]
set root [[lindex [lmap t [$mux getITerms] { if {![$t isOutputSignal]} continue; set t }] 0] getNet]
lassign [$mux getLocation] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
puts "APB clock: mux [$mux getName], root net [$root getName]"

set core_pins [register_pins clk]
set apb_pins [register_pins pclk]
if {![llength $apb_pins] || ![llength $core_pins]} {
  error "apb_clock.tcl: no clk or pclk registers"
}

# Offset of the APB registers from the core registers under scan_clk, at
# each corner, and its worse magnitude
proc apb_offset {apb_pins core_pins} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[mean_of $apb_pins $corner scan_clk] - [mean_of $core_pins $corner scan_clk]}]
  }
  return $offsets
}
proc score {offsets} { tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }] }

# Buffers after the mux while they bring the two means closer at the worse
# corner
set before [apb_offset $apb_pins $core_pins]
set offsets $before
set added 0
while {$added < 40} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [$root getName] -location $location \
    -buffer_name apb_clock_delay -net_name apb_clock_delay
  estimate_tree
  set trial [apb_offset $apb_pins $core_pins]
  if {[score $trial] >= [score $offsets]} {
    # One buffer too many: take it out again
    set buffer [lindex [lmap t [$root getITerms] { if {![$t isInputSignal]} continue; $t getInst }] 0]
    set output [[$buffer findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $buffer} continue
      $term disconnect
      $term connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_tree
    break
  }
  set offsets $trial
  incr added
}
puts [format "APB clock: %d buffers, scan_clk at the pclk registers from %+.1f / %+.1f to %+.1f / %+.1f ps of the clk registers (slow / fast)" \
  $added {*}$before {*}$offsets]
