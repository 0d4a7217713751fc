# Metal-only respin of the routed top

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/grt/$level.tcl
source $flow_dir/patch/spares.tcl
source $flow_dir/patch/clear_sites.tcl
source $flow_dir/patch/held_routing.tcl
source $flow_dir/patch/$level.tcl
source $flow_dir/respin/$level.tcl
read_db $level_dir/patch.odb
set clock_tree_built 1
set_mode func
source $flow_dir/common/timing.tcl
set respin_dir $level_dir/respin
file mkdir $respin_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $level_dir/patch/$level.spef
report_stage respin_before

# Note every cell with its place and master, and every net's connections
proc cell_records {block} {
    set records {}
    foreach inst [$block getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

proc net_connections {block} {
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set cells_before [cell_records $block]
set connections_before [net_connections $block]
set lengths_before {}
foreach net [$block getNets] {
    dict set lengths_before [$net getName] [wire_length $net]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the release's change
foreach script $respin_scripts {
    puts "respin: applying [file tail [file dirname $script]]/[file tail $script]"
    source $script
}

# Stop on any cell that the change added, removed, resized or moved
if {[cell_records $block] ne $cells_before} {
    error "respin: the change added, removed, resized or moved a cell"
}

# Find the nets whose connections changed
set touched {}
set connections_after [net_connections $block]
dict for {name pins} $connections_after {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
set removed_nets {}
foreach name [dict keys $connections_before] {
    if {![dict exists $connections_after $name]} {
        lappend removed_nets $name
    }
}
puts "respin: [dict size $touched] nets to route, [llength $removed_nets] nets removed"
lassign [route_held_nets respin $touched {} $respin_hold_margin] unrouted freed
check_placement

# List the spares used, the rewired base pins and each touched net's wire
set out [open $level_dir/reports/respin_cells.rpt w]
foreach {name cluster} $respin_spares_used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "spare %s %s %s %.2f %.2f" $name [[$inst getMaster] getName] $cluster \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach {pin from to} $respin_rewired {
    puts $out "rewired $pin $from $to"
}
dict for {name net} $touched {
    set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0.0}]
    puts $out [format "net %s %d %.1f %.1f" $name [llength [$net getITerms]] $before [wire_length $net]]
}
foreach name $removed_nets {
    puts $out "removed_net $name"
}
puts $out [format "spares_used %d" [expr {[llength $respin_spares_used] / 2}]]
puts $out [format "pins_rewired %d" [expr {[llength $respin_rewired] / 3}]]
puts $out [format "nets_touched %d" [dict size $touched]]
close $out

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $respin_dir/$level.spef
foreach corner {slow fast} {
    write_spef $respin_dir/${level}_$corner.spef
}
read_spef $respin_dir/$level.spef
report_stage respin
set through [get_pins -of_objects [get_cells [lmap {name cluster} $respin_spares_used { set name }]]]
report_checks -path_delay max -corner slow -through $through -format full_clock_expanded \
    > $level_dir/reports/respin_paths.rpt
report_checks -path_delay min -corner fast -through $through -format full_clock_expanded \
    >> $level_dir/reports/respin_paths.rpt

# Write the respun set
write_level_set $respin_dir $::env(ENGINE_PATCH_GDS)

if {[llength $unrouted] > 0} {
    error "respin: [llength $unrouted] nets unrouted"
}
write_stage respin
