# Top placement settings

set place_density 0.60

# Scan chains: clock of the flops, then the index of scan_in and scan_out
# Indexes 0 to 19 pass straight through to the engines.
set scan_chains {
    core_clk 20
    core_clk 21
    ring_clk 22
}

# Distance of each scan pin stage's center from its pin, in um
set scan_stage_distance {9.0 25.0}

# Spare clusters: two beside the registers and one beside the ring node, the rest on a grid by logic area
set spare_control {u_regs 2 u_ring_node 1}
set spare_bins_x 8
set spare_bins_y 6

# Spare pair on the ring_clk chain, beside the ring node
set spare_ring_unit u_ring_node

# Room for a cluster: free row area of a square of tiles, in cluster areas, tile size in um
set spare_tile 10.0
set spare_span 3
set spare_room 2.0
