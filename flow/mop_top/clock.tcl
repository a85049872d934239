# Before the tree: the ring macros' clock pins are held off it. The tree
# builder would give them a tree of their own, clocked well before the
# registers; sram_clock.tcl hangs each on the register tree after it is built,
# about 50 ps ahead of its input registers.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  incr held
}
if {$held != 8} {
  error "clock.tcl: held $held ring macro clock pins off the tree, not 8"
}
puts "Clock tree: $held ring macro clock pins held off the tree"

# Only the root nets get the tree's wider rule. With the partitions' insertion
# delay in their models the tree builder gives it to every level, whose wires
# then take three tracks each in the lanes where the global route overflows
# (1,832 against 1,246 over capacity on the same placement without them).
set_cts_config -apply_ndr root_only

# Input buffers on clk and pclk. Port buffering passes over clock nets, so
# each port would meet its clock select directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk pclk} {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {([$box yMax] + 2 * $dbu) / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$term getNet] getName] -location $location \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
