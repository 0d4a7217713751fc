# Top, scan shift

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

# Scan chains, five through each engine and three of the top, the last of each on ring_clk
set ring_chains {4 9 14 19 22}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Ports on core_clk
set core_in [get_ports [concat {core_rst_n sym_valid sym_last sym_data[*] desc_valid desc_data[*] pay_tready} $core_scan_in]]
set core_out [get_ports [concat {sym_ready desc_ready pay_tvalid pay_tlast pay_tuser pay_tdata[*] pay_tkeep[*]} $core_scan_out]]
set_input_delay {*}$core_outside -max 5.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 5.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# Ports on ring_clk
set ring_in [get_ports [concat {ring_rst_n ring_in_valid ring_in_data[*]} $ring_scan_in]]
set ring_out [get_ports [concat {ring_out_valid ring_out_data[*]} $ring_scan_out]]
set_input_delay {*}$ring_outside -max 5.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max 5.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# Crossings, bounded to one core period of this mode
set crossing_bound 25.0
source constraints/crossings.sdc
