# Timing ECO on the routed level

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/grt/$level.tcl
source $flow_dir/cts/$level.tcl
source $flow_dir/cts/sram_clocks.tcl
source $flow_dir/eco/$level.tcl
read_db $level_dir/finish.odb
set clock_tree_built 1
set_mode func
source $flow_dir/common/timing.tcl
set eco_dir $level_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Time on the finish stage's extraction
read_spef $level_dir/final/$level.spef
report_stage eco_before

# Time scan shift too
# The functional constraints take the reset ports off hold, but in shift test mode passes them straight
# to the clears of both reset synchronizers, which then check removal against a fast clock. The shift
# constraints get a mode and scenes of their own, so the functional ones stay as they were. The slow
# scene keeps hold cells off the reset paths that also run to the engines under a setup bound.
read_sdc -mode scan_shift $::env(SDC_SHIFT)
foreach corner {slow fast} {
    set libs {}
    foreach lib [get_libs *_${corner}*] {
        lappend libs [get_property $lib filename]
    }
    define_scene shift_$corner -mode scan_shift -liberty $libs
    read_spef -corner shift_$corner $level_dir/final/$level.spef
}
set_scene slow
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end \
    > $level_dir/reports/eco_before_shift.rpt

# Note each cell's master, to find what the repair adds or resizes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Match the engine clock ports again on the extracted wires
if {$level eq "tdec_top"} {
    source $flow_dir/eco/engine_ports.tcl
}

# Repair slew, setup and hold on the extracted wires
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Keep 15% of each capacitance and slew limit in hand, because sign-off takes the extraction's
# capacitance times 1.12 at the slow corner: a net of 182 fF left at 2.3 ns of slew here read 2.66 ns
# against 2.51 ns there (run SO7).
repair_design -cap_margin 15 -slew_margin 15
# Size no cell down in setup repair. On the routed set that trades the slack of paths that meet for
# area, timed on wires that are routed again afterwards: in run L17 it sized down 398 cells, took a
# path from +0.281 to +0.042 ns on the old wires, and the new wires left it at -0.003 ns.
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
repair_timing -hold -hold_margin $eco_hold_margin

# Repair hold and removal in scan shift
repair_timing -hold -hold_margin $eco_shift_hold_margin

# Legalize the new and resized cells only
# Every other cell is locked, so that the routed wires of the rest stay where they are.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
puts "eco: [llength $changed] cells added or resized"

# Route the nets of the changed cells again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $level_dir/reports/eco_violations.rpt
check_antennas -report_file $level_dir/reports/eco_antennas.rpt

# Count the signal nets that the router left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set out [open $level_dir/reports/eco_routing.rpt w]
puts $out "unrouted_nets [llength $unrouted]"
foreach name $unrouted {
    puts $out "unrouted $name"
}
close $out
puts "eco: [llength $unrouted] signal nets unrouted"

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/$level.spef
foreach corner {slow fast} {
    write_spef $eco_dir/${level}_$corner.spef
}
read_spef $eco_dir/$level.spef
read_spef -corner shift_slow $eco_dir/$level.spef
read_spef -corner shift_fast $eco_dir/$level.spef
report_stage eco
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end > $level_dir/reports/eco_shift.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 1 >> $level_dir/reports/eco_shift.rpt
report_checks -path_delay max -scenes shift_slow -group_path_count 5 -format end >> $level_dir/reports/eco_shift.rpt
report_sram_clocks $level_dir/reports/eco_sram_clocks.rpt

# Write the new final set
write_level_set $eco_dir [expr {$level eq "tdec_top" ? $::env(ENGINE_GDS) : ""}]

write_stage eco
