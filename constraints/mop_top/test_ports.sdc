# Ports in test mode, at 40% of the test period each way. scan_en is free in
# shift, where it reaches the scan selects, the clock gates' test enables and
# the SRAM disables. In the layout constraints these budgets come on top of the
# functional ones (test_port_option -add_delay), so that repair sees both.
if {![info exists test_port_option]} { set test_port_option {} }
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival scan_clk]

set test_inputs [get_ports {scan_en scan_in[*] lw_valid lw_slot[*] lw_prim lw_word[*] lw_eow lw_mask[*] lw_data[*] ro_credit apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set test_outputs [get_ports {scan_out[*] lw_ready[*] ro_valid ro_data[*] ro_prim ro_word[*] ro_count[*] ro_last ro_credit_ready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$test_edge {*}$test_port_option -max 4000 $test_inputs
set_input_delay {*}$test_edge -add_delay -min 0 $test_inputs
set_output_delay {*}$test_edge {*}$test_port_option -max 4000 $test_outputs
set_output_delay {*}$test_edge -add_delay -min 0 $test_outputs
