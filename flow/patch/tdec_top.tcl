# Top patch settings

# Release 1.1: error counters that stop at their maximum, and the new ID
set patch_scripts [list [file dirname $flow_dir]/eco/release_1_1/layout.tcl]

# Spares: share of the logic area, clusters beside the registers and the ring node, grid for the rest
set spare_share 0.01
set spare_control {u_regs 2 u_ring_node 1}
set spare_bins_x 8
set spare_bins_y 6

# Keep-outs around the macros, as the floorplan set them
set macro_halos {
    tdec_engine 10.0
    RM_IHPSG13_1P_512x64_c2_bm_bist 20.0
}

# Wires held still within this distance of a touched net, in um
set patch_hold_margin 30.0

# Room for a cluster: free row area of a square of tiles, in cluster areas, tile size in um
set spare_tile 10.0
set spare_span 3
set spare_room 2.0

# Search for a spot clear of the base wires within this reach, then further for what is left, and keep Metal2 this far from a pin's via, in um
set clear_reach 40.0
set clear_far_reach 120.0
set clear_spacing 0.45

# Fanout limit of the cells' Liberty, which the sign-off holds, and the buffer for the base nets over it
set patch_max_fanout 8
set patch_fanout_buffer sg13g2_buf_2
