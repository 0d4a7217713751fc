# Small design, functional mode
create_clock -name core_clk -period 7.143 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports {data_in scan_in}]
set_output_delay 1.0 -clock core_clk [get_ports {data_out scan_out}]
