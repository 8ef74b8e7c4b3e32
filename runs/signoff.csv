name,figure,value
chip,bench_throughput_mbps,316.79
chip,cell_area_um2,123323
chip,core_area_um2,2.39542e+06
chip,die_area_um2,5.33488e+06
chip,excepted_endpoints,3612
chip,exceptions,17
chip,hold_slack_ns,0.078049
chip,max_delays_ns,7.5
chip,period_ns,7.5
chip,power_mw,169.913
chip,setup_slack_ns,0.489587
chip,synth_cells,5026
chip,timed_endpoints,7919
chip,wire_length_um,784865
chip_1_1,bench_throughput_mbps,316.79
chip_1_1,cell_area_um2,125849
chip_1_1,core_area_um2,2.39542e+06
chip_1_1,die_area_um2,5.33488e+06
chip_1_1,excepted_endpoints,3620
chip_1_1,exceptions,17
chip_1_1,hold_slack_ns,0.081419
chip_1_1,max_delays_ns,7.5
chip_1_1,period_ns,7.5
chip_1_1,power_mw,169.955
chip_1_1,setup_slack_ns,0.48963
chip_1_1,synth_cells,5098
chip_1_1,timed_endpoints,7947
chip_1_1,wire_length_um,793521
chip_1_2,bench_throughput_mbps,316.79
chip_1_2,cell_area_um2,125849
chip_1_2,core_area_um2,2.39542e+06
chip_1_2,die_area_um2,5.33488e+06
chip_1_2,excepted_endpoints,3626
chip_1_2,exceptions,17
chip_1_2,hold_slack_ns,0.082501
chip_1_2,max_delays_ns,7.5
chip_1_2,period_ns,7.5
chip_1_2,power_mw,169.986
chip_1_2,setup_slack_ns,0.373325
chip_1_2,synth_cells,5128
chip_1_2,timed_endpoints,7959
chip_1_2,wire_length_um,799376
lane,bench_loop_cycles,25
lane,cell_area_um2,125212
lane,core_area_um2,300080
lane,die_area_um2,304819
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.070035
lane,period_ns,7.5
lane,power_mw,10.3977
lane,setup_slack_ns,0.591735
lane,synth_cells,5870
lane,timed_endpoints,6968
lane,wire_length_um,335639
lane_1_1,bench_loop_cycles,25
lane_1_1,cell_area_um2,126649
lane_1_1,core_area_um2,300080
lane_1_1,die_area_um2,304819
lane_1_1,excepted_endpoints,0
lane_1_1,exceptions,4
lane_1_1,hold_slack_ns,0.070214
lane_1_1,period_ns,7.5
lane_1_1,power_mw,10.3981
lane_1_1,setup_slack_ns,0.591739
lane_1_1,synth_cells,5870
lane_1_1,timed_endpoints,6968
lane_1_1,wire_length_um,336250
