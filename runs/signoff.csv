name,figure,value
mop_part,bench_eow_to_row,17
mop_part,bench_retire_cycles,241
mop_part,cell_area_um2,6608.41
mop_part,core_area_um2,15305.9
mop_part,die_area_um2,23648.8
mop_part,excepted_endpoints,0
mop_part,exceptions,5
mop_part,hold_slack_ns,0.00597
mop_part,period_ns,0.943
mop_part,power_mw,29.8157
mop_part,setup_slack_ns,0.078985
mop_part,synth_cells,27862
mop_part,timed_endpoints,86757
mop_part,wire_length_um,424604
mop_top,bench_eow_to_row,17
mop_top,bench_retire_cycles,241
mop_top,cell_area_um2,2969.61
mop_top,core_area_um2,27634.9
mop_top,die_area_um2,123412
mop_top,excepted_endpoints,319
mop_top,exceptions,19
mop_top,hold_slack_ns,0.010137
mop_top,max_delays_ns,10.943
mop_top,period_ns,0.943
mop_top,power_mw,187.272
mop_top,setup_slack_ns,0.049226
mop_top,synth_cells,13308
mop_top,timed_endpoints,37415
mop_top,wire_length_um,865086
mop_top_eco1,bench_eow_to_row,17
mop_top_eco1,bench_retire_cycles,241
mop_top_eco1,cell_area_um2,2980.6
mop_top_eco1,core_area_um2,27634.9
mop_top_eco1,die_area_um2,123412
mop_top_eco1,excepted_endpoints,319
mop_top_eco1,exceptions,19
mop_top_eco1,hold_slack_ns,0.009068
mop_top_eco1,max_delays_ns,10.943
mop_top_eco1,period_ns,0.943
mop_top_eco1,power_mw,187.532
mop_top_eco1,setup_slack_ns,0.054308
mop_top_eco1,synth_cells,13308
mop_top_eco1,timed_endpoints,33880
mop_top_eco1,wire_length_um,889139
