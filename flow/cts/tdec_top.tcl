# Top clock tree settings

# Leaves of eight sinks at most, the fanout limit of the kit's cells
set cluster_size 8
set cluster_diameter 100.0
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16

# Skew among the flops of one level, out of the 0.7 ns across both levels
set max_skew 0.25

# SRAM clock pins may run ahead of their registers by this much. The burst store aims late in the
# window, because each step of advance saves hold delay on its 128 data pins; routing at the top moved
# the advance by under 0.01 ns.
set sram_advance 0.3
set sram_advance_aim 0.25
set sram_advance_hung 0.28

# Capture registers share their SRAM's branch this many stages below the root
set sram_branch_depth 2

# Buffer of an SRAM's own, where it hangs one stage further up the tree
set sram_clock_buffer sg13g2_buf_2

# Keep extra hold slack
# Less than the engine's margin: the burst store's early clock already covers its data pins, and 0.1 ns
# put the top's hold cells at 2.1% of its cell area. At 0.05 the ring inputs missed hold by 2 ps in flat
# timing at the fast corner.
set hold_margin 0.07

# Engine clock ports are matched within this tolerance, by trial of these cells
# Nothing weaker than a buf_4 drives an engine clock port: the slow edge of a buf_1 made engine 1's own
# insertion 0.05 ns longer than the others'.
set engine_port_tolerance 0.02
set port_delay_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
