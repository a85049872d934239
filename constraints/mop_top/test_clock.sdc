# Test clock, once the tree is built
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The root muxes pass either the test clock or the functional ones, never
# both, so no path runs between scan_clk and clk or pclk.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk pclk}]
