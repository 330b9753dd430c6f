name,figure,value
ftrk_lane,bench_feature_cycles,3250
ftrk_lane,bench_iteration_overhead_cycles,29
ftrk_lane,bench_track_cycles,89316
ftrk_lane,cell_area_um2,543603
ftrk_lane,core_area_um2,1.27062e+06
ftrk_lane,die_area_um2,1.29004e+06
ftrk_lane,excepted_endpoints,754
ftrk_lane,exceptions,10
ftrk_lane,hold_slack_ns,0.027911
ftrk_lane,max_delays_ns,8.5
ftrk_lane,period_ns,8.5
ftrk_lane,power_mw,17.4668
ftrk_lane,setup_slack_ns,0.259141
ftrk_lane,synth_cells,35803
ftrk_lane,timed_endpoints,12913
ftrk_lane,wire_length_um,1.13602e+06
