# Functional mode of the bad shift case

create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name other_clk -period 10.0 [get_ports other_clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock core_clk 1.0 [get_ports q]
set_output_delay -clock other_clk 1.0 [get_ports r]
