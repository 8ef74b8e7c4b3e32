# Lane constraints, mode func

source /opt/signoff/sdc.tcl

# Define the core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs in sign-off's sessions
# The flow leaves scan_en and test_mode free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan shift off in sign-off's functional sessions
  set_case_analysis 0 [get_ports scan_en]
  # Hold the clock gates' test enable off in the same sessions
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load the ports
# The timing views are written without a driving cell, which would count into every arc.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Every port is registered inside the lane, and the chip spends a full cycle on the wire
# from its own register to the pin. The lane keeps 1.5 ns for the port buffer, the wire
# to its register and setup, so its input and output registers sit at the pins.
set outside [at_mean_arrival clk]

# Budget the data inputs
set data_inputs [get_ports {hit_* cfg_* dec_ready diag_req diag_addr* scan_in test_mode}]
set_input_delay {*}$outside -max 5.8 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs

# Budget the reset
# The reset fans out to every flop, so the lane keeps 2.8 ns for its buffer tree.
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Budget the scan enable
# Its tree reaches every scan flop, so the lane keeps 3.8 ns for it.
set_input_delay {*}$outside -max 3.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

# Budget the outputs
set_output_delay {*}$outside -max 5.8 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
