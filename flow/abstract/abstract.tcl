# Partition abstract

source [file join [file dirname [info script]] .. common setup.tcl]
read_db $level_dir/$::env(ABSTRACT_STAGE).odb
set clock_tree_built 1

# Read the constraints without port drivers
# The model would count a driving cell into every arc from a port, which hides hold at the top.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $flow_dir/common/timing.tcl
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Time on the best wires there are
if {$::env(ABSTRACT_STAGE) eq "eco"} {
    read_spef $level_dir/$::env(ABSTRACT_STAGE)/$level.spef
} elseif {$::env(ABSTRACT_STAGE) in {drt finish}} {
    read_spef $level_dir/drt.spef
} elseif {$::env(ABSTRACT_STAGE) eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Write one corner's timing view, and the LEF with the slow one
set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$level_dir/abstract"}]
file mkdir $abstract_dir
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name tdec_engine_$corner $abstract_dir/tdec_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/tdec_engine.lef
}

# Write the engine's own clock insertion, the mean over its flip-flops
# The view gives the top only the earliest and the latest sink, so the top balances its own flip-flops
# to this mean instead.
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
}
set out [open $abstract_dir/tdec_engine_${corner}_clock.txt w]
puts $out [format "core_clk %.4f %d" [expr {$sum / $count}] $count]
close $out
puts "abstract: wrote the $corner view of $level from $::env(ABSTRACT_STAGE)"
