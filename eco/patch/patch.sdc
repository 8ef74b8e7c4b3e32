# Release 1.1 patch

# Core clock
create_clock -name core_clk -period 7.5 [get_ports clk]

# Register file and demapper registers around the patch
set_input_delay 1.5 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.5 -clock core_clk [all_outputs]
