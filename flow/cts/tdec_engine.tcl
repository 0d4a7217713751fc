# Engine clock tree settings

# Leaves of eight sinks at most, the fanout limit of the kit's cells
set cluster_size 8
set cluster_diameter 100.0
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16

# Skew among the flops of one level, out of the 0.7 ns across both levels
set max_skew 0.12

# SRAM clock pins may run ahead of their registers by this much. Hung on the tree, they aim high,
# because the 512-word SRAMs' reads need about 0.2 ns of advance at 7.143 ns, and take no place
# beyond 0.28 ns.
set sram_advance 0.3
set sram_advance_aim 0.25
set sram_advance_hung 0.28

# Capture registers share their SRAM's branch this many stages below the root
set sram_branch_depth 2

# Buffer of an SRAM's own, where it hangs one stage further up the tree
set sram_clock_buffer sg13g2_buf_2

# Keep extra hold slack into the SRAMs
set hold_margin 0.1
