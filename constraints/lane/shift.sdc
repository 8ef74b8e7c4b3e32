# Lane constraints, mode shift

source /opt/signoff/sdc.tcl

# Define the core clock at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs
# Every scan flop takes its scan input and the clock gates stand open while the tester shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# The wires outside the lane are those of mode func. The port delays are the chip's shares of
# the 133.3 MHz grade, the larger of the two grades, so that one file serves both.
set outside [at_mean_arrival clk]

# Budget the data inputs
set data_inputs [get_ports {hit_* cfg_* dec_ready diag_req diag_addr* scan_in test_mode}]
set_input_delay {*}$outside -max 5.8 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs

# Budget the reset
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Budget the scan enable
set_input_delay {*}$outside -max 3.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

# Budget the outputs
set_output_delay {*}$outside -max 5.8 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
