# Before the tree: clock wires on M5, and the staging macros off the tree

set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins are disconnected here and rejoin the
# register tree in clocked.tcl, about 50 ps ahead of their input registers.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  incr held
}
if {$held == 0} {
  error "clock.tcl: no staging macros found"
}
puts "Clock tree: $held macro clock pins held off the tree"
