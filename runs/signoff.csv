name,figure,value
cell_switch,bench_cycles_per_cell,8
cell_switch,bench_window_from_ns,92759.8
cell_switch,bench_window_to_ns,108177
cell_switch,cell_area_um2,11415.5
cell_switch,core_area_um2,40646.7
cell_switch,die_area_um2,42512.9
cell_switch,excepted_endpoints,3092
cell_switch,exceptions,42
cell_switch,hold_slack_ns,0.001407
cell_switch,max_delays_ns,14.941
cell_switch,multicycles,-1
cell_switch,period_ns,0.941
cell_switch,power_mw,119.044
cell_switch,setup_slack_ns,0.004908
cell_switch,synth_cells,72186
cell_switch,timed_endpoints,55530
cell_switch,wire_length_um,679411
cell_switch-eco,bench_cycles_per_cell,8
cell_switch-eco,bench_window_from_ns,92759.8
cell_switch-eco,bench_window_to_ns,108177
cell_switch-eco,cell_area_um2,11443.4
cell_switch-eco,core_area_um2,40646.7
cell_switch-eco,die_area_um2,42512.9
cell_switch-eco,excepted_endpoints,3092
cell_switch-eco,exceptions,42
cell_switch-eco,hold_slack_ns,0.001791
cell_switch-eco,max_delays_ns,14.941
cell_switch-eco,multicycles,-1
cell_switch-eco,period_ns,0.941
cell_switch-eco,power_mw,119.098
cell_switch-eco,setup_slack_ns,0.004544
cell_switch-eco,synth_cells,72387
cell_switch-eco,timed_endpoints,55528
cell_switch-eco,wire_length_um,678861
