name,figure,value
mop_part,bench_eow_to_row,17
mop_part,bench_retire_cycles,241
mop_part,cell_area_um2,7158.07
mop_part,core_area_um2,16670.9
mop_part,die_area_um2,25020
mop_part,excepted_endpoints,0
mop_part,exceptions,6
mop_part,hold_slack_ns,0.011017
mop_part,period_ns,0.943
mop_part,power_mw,31.3437
mop_part,setup_slack_ns,0.030268
mop_part,synth_cells,28804
mop_part,timed_endpoints,77870
mop_part,wire_length_um,416334
mop_top,bench_eow_to_row,17
mop_top,bench_retire_cycles,241
mop_top,cell_area_um2,3092.81
mop_top,core_area_um2,29130.8
mop_top,die_area_um2,130498
mop_top,excepted_endpoints,319
mop_top,exceptions,19
mop_top,hold_slack_ns,0.006055
mop_top,max_delays_ns,10.943
mop_top,period_ns,0.943
mop_top,power_mw,193.553
mop_top,setup_slack_ns,0.110743
mop_top,synth_cells,13296
mop_top,timed_endpoints,33880
mop_top,wire_length_um,883261
