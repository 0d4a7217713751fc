# Engine, functional mode

# Clocks
create_clock -name core_clk -period 7.143 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/environment.sdc

# Test controls
# Hold test mode and scan shift off for functional timing.
set_case_analysis 0 [get_ports test_mode]
# Scan enable off with it
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Dispatch from the top
# Minimum delays are negative where the engine's own wire to its first register holds the data, so the
# top may change an input just before the engine's clock and may capture an output just after it.
set dispatch [get_ports {disp_valid disp_last disp_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $dispatch
set_input_delay {*}$core_outside -min -0.05 $dispatch
set_output_delay {*}$core_outside -max 4.3 [get_ports disp_ready]
set_output_delay {*}$core_outside -min -0.1 [get_ports disp_ready]

# Result to the merge
set result [get_ports {res_valid res_last res_status res_data[*]}]
set_output_delay {*}$core_outside -max 4.3 $result
set_output_delay {*}$core_outside -min -0.1 $result
set_input_delay {*}$core_outside -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_outside -min -0.05 [get_ports res_ready]

# Register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_in
set_input_delay {*}$ring_outside -min -0.05 $ring_in
set_output_delay {*}$ring_outside -max 22.0 $ring_out
set_output_delay {*}$ring_outside -min -0.1 $ring_out

# Scan chains on core_clk, launched and captured by the top's scan stages at the notch
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 2.4 $core_scan_in
set_input_delay {*}$core_outside -min -0.05 $core_scan_in
set_output_delay {*}$core_outside -max 2.6 $core_scan_out
set_output_delay {*}$core_outside -min -0.1 $core_scan_out

# Scan chain on ring_clk, passed straight from the top's pins
set_input_delay {*}$ring_outside -max 8.6 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min -0.05 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 8.6 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min -0.1 [get_ports {scan_out[4]}]

# Resets
# Bound the asynchronous core reset to its synchronizer, which times its release.
# The layout times the test-mode bypass to every reset pin under this bound too, and the engine's view
# carries it to the top, whose synchronizer reaches the engine pins about 3.1 ns after its clock edge at
# the slow corner. That leaves about 5.5 ns of the cycle, so the engine takes 4.5 ns.
set_max_delay 4.5 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold on the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]
# Bound the asynchronous ring reset to its synchronizer
set_max_delay 7.143 -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold on the asynchronous ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings, bounded to one core period of this mode
set crossing_bound 7.143
source constraints/crossings.sdc
