name,figure,value
chip,bench_throughput_mbps,316.79
chip,cell_area_um2,128042
chip,core_area_um2,2.39542e+06
chip,die_area_um2,5.33488e+06
chip,excepted_endpoints,2896
chip,exceptions,18
chip,hold_slack_ns,0.007267
chip,max_delays_ns,14.166
chip,period_ns,7.5
chip,power_mw,166.359
chip,setup_slack_ns,0.938089
chip,synth_cells,5136
chip,timed_endpoints,7163
chip,wire_length_um,836528
chip_150,bench_throughput_mbps,356.4
chip_150,cell_area_um2,128042
chip_150,core_area_um2,2.39542e+06
chip_150,die_area_um2,5.33488e+06
chip_150,excepted_endpoints,2896
chip_150,exceptions,18
chip_150,hold_slack_ns,0.007267
chip_150,max_delays_ns,6.666
chip_150,period_ns,6.666
chip_150,power_mw,179.964
chip_150,setup_slack_ns,0.460155
chip_150,synth_cells,5136
chip_150,timed_endpoints,7163
chip_150,wire_length_um,836528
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
