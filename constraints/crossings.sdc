# Crossings between core_clk and ring_clk

# Bound ring node crossings to one core period
# The node crosses only through two-flop synchronizers and registers that hold still during a handshake, so
# the bound keeps a request and its data within one core cycle of each other. Each mode sets the period
# as crossing_bound before it reads this file.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound toward the ring side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Drop hold between the unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same toward the ring side
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
