name,figure,value
ftrk,bench_feature_cycles,2777
ftrk,bench_iteration_overhead_cycles,29
ftrk,bench_track_cycles,89697
ftrk,cell_area_um2,1.99235e+06
ftrk,core_area_um2,9.31695e+06
ftrk,die_area_um2,9.31695e+06
ftrk,excepted_endpoints,10558
ftrk,exceptions,11
ftrk,hold_slack_ns,0.073143
ftrk,max_delays_ns,28.5
ftrk,period_ns,8.5
ftrk,power_mw,172.849
ftrk,setup_slack_ns,0.071116
ftrk,synth_cells,148583
ftrk,timed_endpoints,73913
ftrk,wire_length_um,6.00454e+06
ftrk_lane,bench_feature_cycles,2776
ftrk_lane,bench_iteration_overhead_cycles,29
ftrk_lane,bench_track_cycles,89597
ftrk_lane,cell_area_um2,551108
ftrk_lane,core_area_um2,1.33091e+06
ftrk_lane,die_area_um2,1.35078e+06
ftrk_lane,excepted_endpoints,778
ftrk_lane,exceptions,10
ftrk_lane,hold_slack_ns,0.068091
ftrk_lane,max_delays_ns,8.5
ftrk_lane,period_ns,8.5
ftrk_lane,power_mw,17.2298
ftrk_lane,setup_slack_ns,0.175956
ftrk_lane,synth_cells,36114
ftrk_lane,timed_endpoints,12985
ftrk_lane,wire_length_um,1.14614e+06
