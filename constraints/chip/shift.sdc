# Chip timing, mode shift

source /opt/signoff/sdc.tcl

# Mode
# test_mode high puts the output and SPI domains on core_clk, bypasses every internal reset to
# rst_n and holds the macro's cfg_we low. scan_en high times the shift paths alone.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Core clock at the tester's shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Scan ports, a quarter of the period each way
set scan_share [expr {0.25 * 40.0}]
set_input_delay -clock core_clk -max $scan_share [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max $scan_share [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# Reset
# The tester holds rst_n high while it shifts, and every reset follows it directly. It is
# bounded to one functional core clock period and has no hold check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Functional ports
set functional_inputs [get_ports {spi_mosi spi_cs_n out_ready}]
set functional_outputs [get_ports {out_data[*] out_valid out_last out_clk_fwd spi_miso spi_irq status[*]}]
set_input_delay -clock core_clk 0.0 $functional_inputs
set_output_delay -clock core_clk 0.0 $functional_outputs
# The tester holds the functional inputs and ignores the functional outputs while it shifts,
# and mode func times them.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# The macro raises lock with no relation to its clock, and a synchronizer takes it in. Its
# Liberty arc from clk only starts the path, which is bounded to one functional core clock
# period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -through [get_pins u_fe/lock]
set_false_path -hold -through [get_pins u_fe/lock]
