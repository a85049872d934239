# Core and APB interfaces, after clocks, case analysis and loads

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Lane write, south edge
set lane_inputs [get_ports {lw_valid lw_slot[*] lw_prim lw_word[*] lw_eow lw_mask[*] lw_data[*]}]
set_input_delay {*}$core_edge -max 380 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max 380 [get_ports {lw_ready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {lw_ready[*]}]

# Ring output and credits, north edge
set ring_outputs [get_ports {ro_valid ro_data[*] ro_prim ro_word[*] ro_count[*] ro_last ro_credit_ready}]
set_input_delay {*}$core_edge -max 470 [get_ports ro_credit]
set_input_delay {*}$core_edge -min 0 [get_ports ro_credit]
set_output_delay {*}$core_edge -max 470 $ring_outputs
set_output_delay {*}$core_edge -min 0 $ring_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains, south edge
# In these modes the chain ports reach only the partitions' scan pins and
# the chain ends. Their budget leaves each partition its own 450 ps beyond
# the top's wire: 30% of the period each way.
set core_chains [lmap index [lsearch -all [lrepeat 205 x] x] { set index }]
set scan_ports_in [get_ports [lmap index $core_chains { format {scan_in[%d]} $index }]]
set scan_ports_out [get_ports [lmap index $core_chains { format {scan_out[%d]} $index }]]
set_input_delay {*}$core_edge -max 283 $scan_ports_in
set_input_delay {*}$core_edge -min 0 $scan_ports_in
set_output_delay {*}$core_edge -max 283 $scan_ports_out
set_output_delay {*}$core_edge -min 0 $scan_ports_out
# The spine's last chain holds the APB domain's flops alone, so its ports are
# timed against pclk with the APB ports' 4 ns each way.
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[205]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[205]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[205]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[205]}]

# Raw resets
# The handshake outputs are also forced low by the raw rst_n pin, so that no
# port accepts a transfer from the assertion on. The gate path gets one core
# period, of which the output delay takes the outside budget.
set_max_delay 943 -from [get_ports rst_n] -to [get_ports {lw_ready[*] ro_valid ro_credit_ready}]
# apb_pready falls with the raw presetn pin alike, within one APB period.
set_max_delay 10000 -from [get_ports presetn] -to [get_ports apb_pready]

# rst_n is asynchronous and enters through a two-stage synchronizer: its wire
# to the first stage gets one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# presetn alike, into the APB side's synchronizer, within one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
# Neither raw reset has a hold check, since both are asynchronous.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings
# The request and the held address and write data cross into clk. The data
# stay still while the request's synchronizer resolves, so every such path
# gets one core period and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check on the pclk to clk crossing, bounded above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the read data cross back into pclk the same way, also
# within one core period. The response stays still from the acknowledge
# until the request falls, since a core reset keeps an acknowledge whose
# request is still high and the access is not run again.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check on the clk to pclk crossing, bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
