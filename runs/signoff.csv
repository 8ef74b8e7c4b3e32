name,figure,value
chip,bench_throughput_mbps,316.79
chip,cell_area_um2,132030
chip,core_area_um2,2.39542e+06
chip,die_area_um2,5.33488e+06
chip,excepted_endpoints,2897
chip,exceptions,18
chip,hold_slack_ns,0.149698
chip,max_delays_ns,14.166
chip,period_ns,7.5
chip,power_mw,166.901
chip,setup_slack_ns,0.843361
chip,synth_cells,5149
chip,timed_endpoints,7175
chip,wire_length_um,944017
chip_150,bench_throughput_mbps,356.4
chip_150,cell_area_um2,132030
chip_150,core_area_um2,2.39542e+06
chip_150,die_area_um2,5.33488e+06
chip_150,excepted_endpoints,2897
chip_150,exceptions,18
chip_150,hold_slack_ns,0.149698
chip_150,max_delays_ns,6.666
chip_150,period_ns,6.666
chip_150,power_mw,180.564
chip_150,setup_slack_ns,0.490092
chip_150,synth_cells,5149
chip_150,timed_endpoints,7175
chip_150,wire_length_um,944017
chip_deep,bench_throughput_mbps,316.79
chip_deep,cell_area_um2,139090
chip_deep,core_area_um2,2.78772e+06
chip_deep,die_area_um2,5.91687e+06
chip_deep,excepted_endpoints,3131
chip_deep,exceptions,18
chip_deep,hold_slack_ns,0.152226
chip_deep,max_delays_ns,14.166
chip_deep,period_ns,7.5
chip_deep,power_mw,167.58
chip_deep,setup_slack_ns,0.8263
chip_deep,synth_cells,5629
chip_deep,timed_endpoints,7836
chip_deep,wire_length_um,923766
chip_deep_150,bench_throughput_mbps,356.4
chip_deep_150,cell_area_um2,139090
chip_deep_150,core_area_um2,2.78772e+06
chip_deep_150,die_area_um2,5.91687e+06
chip_deep_150,excepted_endpoints,3131
chip_deep_150,exceptions,18
chip_deep_150,hold_slack_ns,0.152226
chip_deep_150,max_delays_ns,6.666
chip_deep_150,period_ns,6.666
chip_deep_150,power_mw,181.333
chip_deep_150,setup_slack_ns,0.392886
chip_deep_150,synth_cells,5629
chip_deep_150,timed_endpoints,7836
chip_deep_150,wire_length_um,923766
lane,bench_loop_cycles,26
lane,cell_area_um2,129880
lane,core_area_um2,300080
lane,die_area_um2,304819
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.046529
lane,period_ns,7.5
lane,power_mw,9.49321
lane,setup_slack_ns,0.622838
lane,synth_cells,5632
lane,timed_endpoints,7836
lane,wire_length_um,338086
lane_150,bench_loop_cycles,26
lane_150,cell_area_um2,129880
lane_150,core_area_um2,300080
lane_150,die_area_um2,304819
lane_150,excepted_endpoints,0
lane_150,exceptions,4
lane_150,hold_slack_ns,0.046529
lane_150,period_ns,6.666
lane_150,power_mw,10.6845
lane_150,setup_slack_ns,0.517703
lane_150,synth_cells,5632
lane_150,timed_endpoints,7836
lane_150,wire_length_um,338086
