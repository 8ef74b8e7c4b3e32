# Chip timing, mode func

# Select the speed grade
# CORE_PERIOD is 7.5 ns for the 133.3 MHz grade and 6.666 ns for the 150 MHz grade. Every
# bound below that follows the core clock takes it from here.
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set: give 7.5 or 6.666"
}
set core_period $::env(CORE_PERIOD)

# Select the functional mode
# test_mode low selects the functional clocks and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off
# scan_en is low whenever test_mode is, since the tester raises it only to shift, so its paths in
# this mode are those of a constant. The shift paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

# Define the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define the output clock and the forwarded clock
# out_clk_fwd is out_clk inverted in the forwarding cell, delayed and driven out by its pad.
create_clock -name out_clk -period 10.0 [get_ports out_clk]
create_generated_clock -name out_clk_fwd -source [get_ports out_clk] -divide_by 1 -invert [get_ports out_clk_fwd]
set_clock_uncertainty -setup 0.3 [get_clocks {out_clk out_clk_fwd}]
set_clock_uncertainty -hold 0.05 [get_clocks {out_clk out_clk_fwd}]

# Define the SPI clock
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Group the clocks
# The three input clocks come from separate sources. The group keeps their paths timed, so the
# bounds on the crossings below still apply.
set_clock_groups -asynchronous -allow_paths -group core_clk -group {out_clk out_clk_fwd} -group spi_sck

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

# Time the record bus against the forwarded clock
set record_bus [get_ports {out_data[*] out_valid out_last}]
set_output_delay -clock out_clk_fwd -max 4.5 $record_bus
set_output_delay -clock out_clk_fwd -min -1.0 $record_bus

# Time the host interface
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Time the scan ports at a quarter of the period each way
set scan_share [expr {0.25 * $core_period}]
set_input_delay -clock core_clk -max $scan_share [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock core_clk -max $scan_share [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
# The scan outputs carry nothing that a receiver samples in mode func, and mode shift times
# them at the tester's rate.
set_false_path -to [get_ports {scan_out[*]}]

# Bound the asynchronous inputs
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock out_clk 0.0 [get_ports out_ready]
# rst_n and out_ready pass synchronizers, so they are bounded to one core clock period and have
# no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n out_ready}]
set_false_path -hold -from [get_ports {rst_n out_ready}]

# Bound the front end's lock flag
# The macro raises lock with no relation to its clock, and a synchronizer takes it in. Its
# Liberty arc from clk only starts the path, which is bounded to one core clock period and
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_fe/lock]
set_false_path -hold -through [get_pins u_fe/lock]

# Bound the asynchronous outputs
# The host reads the status pins and the interrupt as levels at any time, so they are bounded to
# one core clock period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {status[*] spi_irq}]
set_false_path -hold -to [get_ports {status[*] spi_irq}]

# Bound the clock crossings
# Every crossing passes a synchronizer or carries data held until a synchronized handshake, so
# each is bounded to one core clock period and has no hold check.
foreach {launch capture} {core_clk out_clk out_clk core_clk core_clk spi_sck spi_sck core_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
