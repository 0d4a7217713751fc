# Engine, scan shift

# Clocks
create_clock -name core_clk -period 25.0 [get_ports core_clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

source constraints/environment.sdc

# Test controls
# Hold test mode on, which bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable on for shifting
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Dispatch and result, as in functional mode
set core_in [get_ports {disp_valid disp_last disp_data[*] res_ready}]
set core_out [get_ports {disp_ready res_valid res_last res_status res_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $core_in
set_input_delay {*}$core_outside -min -0.05 $core_in
set_output_delay {*}$core_outside -max 4.3 $core_out
set_output_delay {*}$core_outside -min -0.1 $core_out

# Scan chains on core_clk, launched and captured by the top's scan stages at the notch
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 2.4 $core_scan_in
set_input_delay {*}$core_outside -min -0.05 $core_scan_in
set_output_delay {*}$core_outside -max 2.6 $core_scan_out
set_output_delay {*}$core_outside -min -0.1 $core_scan_out

# Core reset, passed straight from the top's pin
set_input_delay {*}$core_outside -max 8.6 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min -0.05 [get_ports core_rst_n]

# Register ring, as in functional mode
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_in
set_input_delay {*}$ring_outside -min -0.05 $ring_in
set_output_delay {*}$ring_outside -max 22.0 $ring_out
set_output_delay {*}$ring_outside -min -0.1 $ring_out

# Scan chain and reset on ring_clk, passed straight from the top's pins
# The ring reset keeps a minimum delay of 0, since its path to the ring synchronizer's clear holds
# less than 0.1 ns more than that.
set_input_delay {*}$ring_outside -max 8.6 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min -0.05 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 8.6 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min -0.1 [get_ports {scan_out[4]}]
set_input_delay {*}$ring_outside -max 8.6 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Crossings, bounded to one core period of this mode
set crossing_bound 25.0
source constraints/crossings.sdc
