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
