name,figure,value
lane,bench_loop_cycles,25
lane,cell_area_um2,125212
lane,core_area_um2,300080
lane,die_area_um2,304819
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.070035
lane,period_ns,7.5
lane,power_mw,10.142
lane,setup_slack_ns,0.591735
lane,synth_cells,5870
lane,timed_endpoints,6968
lane,wire_length_um,335639
