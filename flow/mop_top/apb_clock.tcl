# APB tree delayed to the core tree. In test mode scan_clk drives both roots,
# and capture paths between the two domains (the bridge's request, address,
# write data and response) are then timed on one clock: with the APB tree at
# about a quarter of the core tree's latency, each would need some 300 ps of
# hold cells. A chain of buffers after the APB clock mux brings the pclk
# registers' mean arrival to the clk registers' at the fast corner, where
# hold binds. pclk's own ports follow its mean arrival, and its crossings
# into clk are bounded without clock latency, so neither moves.

set block [ord::get_db_block]
set corner fast
source [file join [file dirname [info script]] clock_taps.tcl]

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
set core_pins [register_pins clk]
set apb_pins [register_pins pclk]
if {![llength $apb_pins] || ![llength $core_pins]} {
  error "apb_clock.tcl: no clk or pclk registers"
}
set core_mean [mean_of $core_pins $corner clk]

# The APB root: the net after the mux that pclk enters
set mux [[lindex [lmap t [[[$block findBTerm pclk] getNet] getITerms] { if {![$t isInputSignal]} continue; set t }] 0] getInst]
set root [[lindex [lmap t [$mux getITerms] { if {![$t isOutputSignal]} continue; set t }] 0] getNet]
lassign [$mux getLocation] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]

set apb_mean [mean_of $apb_pins $corner pclk]
set before $apb_mean
set added 0
while {$apb_mean < $core_mean - 10 && $added < 40} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$root getName] -location $location \
    -buffer_name apb_clock_delay -net_name apb_clock_delay
  incr added
  estimate_parasitics -placement
  set apb_mean [mean_of $apb_pins $corner pclk]
}
puts [format "APB clock: %d buffers, pclk registers from %.1f to %.1f ps, clk registers at %.1f ps (%s)" \
  $added $before $apb_mean $core_mean $corner]
