name,figure,value
mop_part,bench_eow_to_row,17
mop_part,bench_retire_cycles,241
mop_part,cell_area_um2,6560.93
mop_part,core_area_um2,15305.9
mop_part,die_area_um2,23648.8
mop_part,excepted_endpoints,0
mop_part,exceptions,6
mop_part,hold_slack_ns,0.00549
mop_part,period_ns,0.943
mop_part,power_mw,29.887
mop_part,setup_slack_ns,0.094385
mop_part,synth_cells,27862
mop_part,timed_endpoints,74747
mop_part,wire_length_um,426858
mop_top,bench_eow_to_row,17
mop_top,bench_retire_cycles,241
mop_top,cell_area_um2,3026.59
mop_top,core_area_um2,27634.9
mop_top,die_area_um2,123412
mop_top,excepted_endpoints,319
mop_top,exceptions,19
mop_top,hold_slack_ns,0.008896
mop_top,max_delays_ns,10.943
mop_top,period_ns,0.943
mop_top,power_mw,187.686
mop_top,setup_slack_ns,0.076041
mop_top,synth_cells,13295
mop_top,timed_endpoints,33880
mop_top,wire_length_um,878777
