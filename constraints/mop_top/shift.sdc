# mop_top, scan shift

# Test clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift and capture: the test clock reaches both clock roots through their
# muxes. scan_en is left free, so that its paths to the scan selects, the
# clock gates' test enables and the SRAM disables are timed as a test input,
# and the capture paths with it.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are held low during shift
set_case_analysis 0 [get_ports {clk pclk}]

source [file join [file dirname [info script]] electrical.sdc]

source [file join [file dirname [info script]] test_ports.sdc]

# Raw resets
# The handshake outputs are also forced low by the raw rst_n pin. The gate
# path gets one test period, of which the output delay takes the budget.
set_max_delay 10000 -from [get_ports rst_n] -to [get_ports {lw_ready[*] ro_valid ro_credit_ready}]
# apb_pready falls with the raw presetn pin alike.
set_max_delay 10000 -from [get_ports presetn] -to [get_ports apb_pready]

# rst_n and presetn are asynchronous and enter through two-stage
# synchronizers: their wires to the first stage get one test period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks scan_clk]
# Neither raw reset has a hold check, since both are asynchronous.
set_false_path -hold -from [get_ports {rst_n presetn}]
