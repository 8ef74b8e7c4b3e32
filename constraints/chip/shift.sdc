# Chip timing, mode shift

# Select the shift mode
# test_mode high puts the output and SPI domains on core_clk, bypasses every internal reset to
# rst_n and holds the macro's cfg_we low. scan_en high times the shift paths alone.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Define the core clock at the tester's shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define the forwarded clock
# The output domain runs on core_clk here, so out_clk_fwd is core_clk inverted and delayed. Timed
# as tester data, it would be launched by the falling edge and miss the quarter-period budget.
create_generated_clock -name out_clk_fwd -source [get_ports core_clk] -divide_by 1 -invert [get_ports out_clk_fwd]

# Derate for on-chip variation
# The kit's analog pad has the same tables at every corner, so it takes the derate of a cell
# with a typical view only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Model the board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Time the tester ports at a quarter of the period each way
# The tester drives and samples every digital pad at the shift rate. Only the scan ports carry
# data in this mode, but the others are timed alike.
set tester_share [expr {0.25 * 40.0}]
set tester_inputs [get_ports {scan_in[*] spi_mosi spi_cs_n out_ready}]
set tester_outputs [get_ports {scan_out[*] out_data[*] out_valid out_last spi_miso spi_irq status[*]}]
set_input_delay -clock core_clk -max $tester_share $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max $tester_share $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# Bound the reset
# The tester holds rst_n high while it shifts, and every reset follows it directly. It is
# bounded to one core clock period of the faster grade, which serves both, and has no hold check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the front end's lock flag
# The macro raises lock with no relation to its clock, and a synchronizer takes it in. Its
# Liberty arc from clk only starts the path, which is bounded to one core clock period of the
# faster grade and has no hold check.
set_max_delay 6.666 -ignore_clock_latency -through [get_pins u_fe/lock]
set_false_path -hold -through [get_pins u_fe/lock]
