# mop_top, synthesis and layout: test and BIST selects are left free, so that
# repair sees the paths of every mode
source [file join [file dirname [info script]] clocks.sdc]

# The test clock joins once the tree is built, so that hold repair sees the
# capture paths between the APB and core trees, which scan_clk drives
# together in test mode. Before the tree it would give the tree builder a
# second clock through each root mux.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] test_clock.sdc]
}

source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] core_ports.sdc]

# The test modes' port budgets too, once the tree is built: hold repair then
# pads a port path for scan_clk only as far as the functional setup allows.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set test_port_option -add_delay
  source [file join [file dirname [info script]] test_ports.sdc]
  # The raw rst_n paths count against the test clock's budgets at 10 ns in
  # shift and capture. Against the functional 943 ps and the test outputs'
  # 4 ns they can never be met, and repair would resize cells across the
  # whole spine, so layout leaves them to those modes.
  set_false_path -setup -from [get_ports rst_n] -to [get_clocks scan_clk]
}
