name,figure,value
chip,bench_throughput_mbps,316.79
chip,cell_area_um2,132879
chip,core_area_um2,2.39542e+06
chip,die_area_um2,5.33488e+06
chip,excepted_endpoints,2894
chip,exceptions,18
chip,hold_slack_ns,0.112304
chip,max_delays_ns,14.166
chip,period_ns,7.5
chip,power_mw,172.701
chip,setup_slack_ns,0.74528
chip,synth_cells,5378
chip,timed_endpoints,7159
chip,wire_length_um,898267
chip_150,bench_throughput_mbps,356.4
chip_150,cell_area_um2,132879
chip_150,core_area_um2,2.39542e+06
chip_150,die_area_um2,5.33488e+06
chip_150,excepted_endpoints,2894
chip_150,exceptions,18
chip_150,hold_slack_ns,0.112304
chip_150,max_delays_ns,6.666
chip_150,period_ns,6.666
chip_150,power_mw,187.075
chip_150,setup_slack_ns,0.158886
chip_150,synth_cells,5378
chip_150,timed_endpoints,7159
chip_150,wire_length_um,898267
lane,bench_loop_cycles,26
lane,cell_area_um2,134335
lane,core_area_um2,300080
lane,die_area_um2,304819
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.05162
lane,period_ns,7.5
lane,power_mw,10.7879
lane,setup_slack_ns,0.485122
lane,synth_cells,5957
lane,timed_endpoints,7650
lane,wire_length_um,351598
lane_150,bench_loop_cycles,26
lane_150,cell_area_um2,134335
lane_150,core_area_um2,300080
lane_150,die_area_um2,304819
lane_150,excepted_endpoints,0
lane_150,exceptions,4
lane_150,hold_slack_ns,0.05162
lane_150,period_ns,6.666
lane_150,power_mw,12.1403
lane_150,setup_slack_ns,0.411152
lane_150,synth_cells,5957
lane_150,timed_endpoints,7650
lane_150,wire_length_um,351598
