# Engine placement settings

set place_density 0.68

# Scan chains: clock of the flops, then the index of scan_in and scan_out
set scan_chains {
    core_clk 0
    core_clk 1
    core_clk 2
    core_clk 3
    ring_clk 4
}

# Spare clusters: two beside the sequencer and one beside the ring node, the rest on a grid by logic area
set spare_control {u_ctrl 2 u_ring_node 1}
set spare_bins_x 6
set spare_bins_y 6

# Spare pair on the ring_clk chain, beside the ring node
set spare_ring_unit u_ring_node

# Room for a cluster: free row area of a square of tiles, in cluster areas, tile size in um
set spare_tile 10.0
set spare_span 3
set spare_room 2.0
