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

# Ports on core_clk
set core_in [get_ports {core_rst_n disp_valid disp_last disp_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {disp_ready res_valid res_last res_status res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 5.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 5.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# Ports on ring_clk
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[4]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_input_delay {*}$ring_outside -max 5.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max 5.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# Crossings, bounded to one core period of this mode
set crossing_bound 25.0
source constraints/crossings.sdc
