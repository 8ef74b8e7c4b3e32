# Clock and ports of the bad chip

create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_input_delay -clock core_clk 1.0 [get_ports {d rst_n}]
set_output_delay -clock core_clk 1.0 [get_ports q]
