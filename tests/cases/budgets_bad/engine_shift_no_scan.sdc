# Engine, scan shift, without the scan ports
create_clock -name core_clk -period 25.0000 [get_ports {core_clk}]
set_input_delay -0.0500 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {disp_valid}]
set_input_delay 4.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {disp_valid}]
set_output_delay -0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {res_valid}]
set_output_delay 4.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {res_valid}]
