# Lane constraints, mode func

source /opt/signoff/sdc.tcl

# Select the speed grade
# CORE_PERIOD is 7.5 ns for the 133.3 MHz grade and 6.666 ns for the 150 MHz grade.
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set: give 7.5 or 6.666"
}
set core_period $::env(CORE_PERIOD)

# Define the core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs
# scan_en and test_mode are low whenever the lane runs in this mode. The shift paths are timed in
# mode shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load the ports
# The timing views are written without a driving cell, which would count into every arc.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Split each port's cycle between the chip and the lane
# Every port is registered inside the lane, and the chip spends most of a cycle on the wire
# from its own register to the pin. The lane keeps 1.5 ns of a data port for the port buffer,
# the wire to its register and setup, 2.8 ns of rst_n for its buffer tree and 3.8 ns of
# scan_en for its tree to every scan flop, at either grade. The chip gets the rest of the
# period less the 0.2 ns setup uncertainty.
set chip_shares {
  7.5   {data 5.8   reset 4.5   scan_enable 3.5}
  6.666 {data 4.966 reset 3.666 scan_enable 2.666}
}
if {![dict exists $chip_shares $core_period]} {
  error "no port split for a core period of $core_period ns"
}
set chip_share [dict get $chip_shares $core_period]
set outside [at_mean_arrival clk]

# Budget the data inputs
set data_inputs [get_ports {hit_* cfg_* dec_ready diag_req diag_addr* scan_in test_mode}]
set_input_delay {*}$outside -max [dict get $chip_share data] $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs

# Budget the reset
set_input_delay {*}$outside -max [dict get $chip_share reset] [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# Budget the scan enable
set_input_delay {*}$outside -max [dict get $chip_share scan_enable] [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

# Budget the outputs
set_output_delay {*}$outside -max [dict get $chip_share data] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
