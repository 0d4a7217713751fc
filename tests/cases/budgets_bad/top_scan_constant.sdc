# Small design, scan shift with the scan chain held constant
create_clock -name core_clk -period 25.0 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_in]
set_case_analysis 0 [get_pins {u_engine*/u_scan/Q}]
set_input_delay 5.0 -clock core_clk [get_ports data_in]
set_output_delay 5.0 -clock core_clk [get_ports {data_out scan_out}]
