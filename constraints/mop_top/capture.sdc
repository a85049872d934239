# mop_top, scan capture: test mode with the shift enable low

# Test clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Capture: the test clock reaches both clock roots through their muxes, and
# every flop takes its functional input. Paths between the APB and core
# trees are then timed on one clock, hold included.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The functional clocks are held low in test mode
set_case_analysis 0 [get_ports {clk pclk}]

source [file join [file dirname [info script]] electrical.sdc]

source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival scan_clk]

# Ports at 40% of the test period each way, as in shift
set clocked_inputs [get_ports {scan_in[*] lw_valid lw_slot[*] lw_prim lw_word[*] lw_eow lw_mask[*] lw_data[*] ro_credit apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set clocked_outputs [get_ports {scan_out[*] lw_ready[*] ro_valid ro_data[*] ro_prim ro_word[*] ro_count[*] ro_last ro_credit_ready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$test_edge -max 4000 $clocked_inputs
set_input_delay {*}$test_edge -min 0 $clocked_inputs
set_output_delay {*}$test_edge -max 4000 $clocked_outputs
set_output_delay {*}$test_edge -min 0 $clocked_outputs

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
