# Shift mode of the bad shift case

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_input_delay -clock core_clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock core_clk 1.0 [get_ports {q r}]
