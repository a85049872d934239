# mop_top, synthesis and layout: test and BIST selects are left free, so that
# repair sees the paths of every mode
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] core_ports.sdc]

# Test clock, once the tree is built, so that hold repair sees the capture
# paths between the APB and core trees, which scan_clk drives together in
# test mode. Before the tree it would give the tree builder a second clock
# through each root mux.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  # The root muxes pass either the test clock or the functional ones, never
  # both, so no path runs between scan_clk and clk or pclk.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk pclk}]
}
