# Scan flops and chain rules

set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SRAM read capture registers take the scan flop with the shortest setup
# Its setup on D is about 0.1 ns below the reset-only twin's at the same area, and the reads of the
# 512-word SRAMs bind at 7.143 ns. Its set input is tied off with the reset input.
set read_capture_registers {*_mem*.rdata* *u_store?.rdata*}
set read_capture_twin sg13g2_sdfbbp_1

# First stages of tdec_sync and tdec_reset_sync, on which no chain may end
set synchronizer_first_stage {*sync?meta*}

# Scan pin stages of the top, at the head and tail of each core_clk chain through an engine
# They keep out of the stitch and shift in both modes, since their scan input is joined to D.
set scan_stage_registers {scan_head* scan_tail*}

proc is_scan_stage {name} {
    foreach pattern $::scan_stage_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
