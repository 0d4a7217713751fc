# Clock tree

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/cts/$level.tcl
read_db $level_dir/place.odb
source $flow_dir/common/timing.tcl

# Build the trees without the SRAMs, then hang these on the register tree
source $flow_dir/cts/sram_clocks.tcl
source $flow_dir/cts/sram_hang.tcl
set unhooked [unhook_sram_clocks]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -buf_list $tree_buffers -root_buf $root_buffer -max_skew $max_skew
report_cts -out_file $level_dir/reports/cts_tree.rpt
estimate_parasitics -placement
gather_sram_captures $sram_branch_depth $cluster_diameter
hook_sram_clocks $unhooked $cluster_size $sram_advance_aim $sram_advance_hung $sram_clock_buffer

# Time against the built tree
set clock_tree_built 1
source $flow_dir/common/timing.tcl
estimate_parasitics -placement
if {$level eq "tdec_top"} {
    source $flow_dir/cts/engine_clocks.tcl
}

# Repair setup, then hold with margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $level_dir/reports/cts_skew.rpt
report_clock_latency >> $level_dir/reports/cts_skew.rpt
report_sram_clocks $level_dir/reports/cts_sram_clocks.rpt
report_stage cts
write_stage cts
