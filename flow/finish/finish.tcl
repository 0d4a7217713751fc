# Finish

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/cts/$level.tcl
source $flow_dir/cts/sram_clocks.tcl
read_db $level_dir/drt.odb
set clock_tree_built 1
source $flow_dir/common/timing.tcl
file mkdir $level_dir/final

# Fill the rows
# Fill cells alone: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Time on extracted wires
# The kit's rules hold one model, so the slow and the fast file carry the same nominal extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final/$level.spef
foreach corner {slow fast} {
    write_spef $level_dir/final/${level}_$corner.spef
}
read_spef $level_dir/final/$level.spef
report_stage finish
report_clock_skew > $level_dir/reports/finish_skew.rpt
report_clock_latency >> $level_dir/reports/finish_skew.rpt
report_sram_clocks $level_dir/reports/finish_sram_clocks.rpt

# Report the static IR drop, fed on the level's top supply layer
set_pdnsim_source_settings -strap_track_pitch 10
foreach net {VDD VSS} {
    tee -file $level_dir/reports/ir_$net.rpt [list analyze_power_grid -net $net -corner slow -source_type STRAPS \
        -voltage_file $level_dir/reports/ir_$net.csv]
}

# Report the scan chains
source $flow_dir/finish/scan_chains.tcl

# Write the hand-off views
write_level_set $level_dir/final [expr {$level eq "tdec_top" ? $::env(ENGINE_GDS) : ""}]

write_stage finish
