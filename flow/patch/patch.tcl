# Functional patch and spare cells on the routed level

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/grt/$level.tcl
source $flow_dir/patch/spares.tcl
source $flow_dir/patch/clear_sites.tcl
source $flow_dir/patch/held_routing.tcl
source $flow_dir/patch/$level.tcl
read_db $level_dir/eco.odb
set clock_tree_built 1
set_mode func
source $flow_dir/common/timing.tcl
set patch_dir $level_dir/patch
file mkdir $patch_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $level_dir/eco/$level.spef
report_stage patch_before

# Note each base cell, to tell the new ones
set base {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set base [$inst getName] 1
    }
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the level's functional patch
foreach script $patch_scripts {
    puts "patch: applying [file tail $script]"
    source $script
}

# Buffer the base nets that the patch loads beyond the fanout limit
# A base register's output that already drives the limit gets a buffer, which takes the patch's loads
# and the base loads farthest from the register, so that neither net drives more than the limit.
set fanout_buffers 0
foreach name [lsort [lsearch -all -inline -not -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]] {
    if {[dict exists $base $name]} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set sinks {}
        set added_sinks {}
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend sinks $other
                if {![dict exists $base [[$other getInst] getName]]} {
                    lappend added_sinks $other
                }
            } elseif {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {[llength $sinks] <= $patch_max_fanout || $driver eq "" || ![dict exists $base [$driver getName]]} continue

        # Move the patch's loads and the farthest base loads behind the buffer
        lassign [$driver getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $patch_fanout_buffer] eco11_fanout$fanout_buffers]
        set buffered [odb::dbNet_create $block eco11_fanout${fanout_buffers}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set moving $added_sinks
        set base_sinks {}
        foreach other $sinks {
            if {$other ni $added_sinks} {
                lassign [[$other getInst] getLocation] sink_x sink_y
                lappend base_sinks [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $other]
            }
        }
        foreach entry [lsort -integer -decreasing -index 0 $base_sinks] {
            if {[llength $sinks] - [llength $moving] + 1 <= $patch_max_fanout} break
            lappend moving [lindex $entry 1]
        }
        if {[llength $moving] > $patch_max_fanout} {
            error "patch: [$net getName] would drive [llength $moving] loads behind its buffer"
        }
        foreach other $moving {
            $other disconnect
            $other connect $buffered
        }
        puts "patch: [$net getName] buffered by eco11_fanout$fanout_buffers, [llength $moving] loads moved"
        incr fanout_buffers
    }
}

# Add the spare clusters
set cluster_area [spare_cluster_area]
set logic_area 0.0
foreach inst [spare_logic_cells] {
    set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
}
set clusters [expr {round($spare_share * $logic_area / $cluster_area)}]
puts [format "patch: %d spare clusters of %.1f um2 for %.0f um2 of logic" $clusters $cluster_area $logic_area]
set spare_sites {}
set number 0
set tile [expr {round($spare_tile * $dbu)}]
set need [expr {$spare_room * $cluster_area * $dbu * $dbu}]
set free_map [spare_free_map $tile]
foreach point [spare_points $clusters $spare_control $spare_bins_x $spare_bins_y] {
    lassign $point where x y
    lassign [spare_room $free_map $tile $spare_span $need $x $y] x y
    spare_take free_map $tile $spare_span $need $x $y
    set cluster c[format %02d $number]
    add_spare_cluster $cluster $x $y
    lappend spare_sites $cluster $where
    incr number
}

# Place each new patch cell at the centre of the cells it joins
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        lappend added $inst
    }
}
set patch_cells [lsearch -all -inline -not -glob [lmap inst $added { $inst getName }] spare_*]
foreach round {1 2 3} {
    foreach name $patch_cells {
        set inst [$block findInst $name]
        set sum_x 0.0
        set sum_y 0.0
        set joined 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [$peer getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr joined
            }
        }
        if {$joined > 0} {
            $inst setLocation [expr {round($sum_x / $joined)}] [expr {round($sum_y / $joined)}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the new cells only
# Every base cell is locked, so that no base cell moves and the base wires stay where they are.
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set stuck [clear_sites $added $clear_reach $clear_spacing]
if {[llength $stuck] > 0} {
    set stuck [clear_sites [lmap name $stuck { $block findInst $name }] $clear_far_reach $clear_spacing]
}
check_placement

# Keep the spares through later repairs
set_dont_touch [get_cells spare_*]

# Find the nets that the patch touches
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "patch: [llength $added] cells added, [dict size $touched] nets to route"
lassign [route_held_nets patch $touched $added $patch_hold_margin] unrouted freed

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# List the spares and the patch cells, and check that none stands on a keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round([dict get $macro_halos [[$inst getMaster] getName]] * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set cell_tile [expr {round(10.0 * $dbu)}]
set out [open $level_dir/reports/patch_cells.rpt w]
set on_keepout 0
set spare_area 0.0
set patch_area 0.0
foreach inst $added {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set patch_area [expr {$patch_area + $area}]
    }
    set where ok
    if {[clear_overlaps {*}[spare_box $box] {} $cell_tile $keepouts]} {
        set where keepout
        incr on_keepout
    }
    puts $out [format "cell %s %s %.2f %.2f %s" [$inst getName] [$master getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $where]
}
foreach {cluster where} $spare_sites {
    set boxes {}
    foreach inst $added {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            lappend boxes [spare_box [$inst getBBox]]
        }
    }
    lassign [box_union $boxes] x0 y0 x1 y1
    puts $out [format "cluster %s %.1f %.1f %.1f %.1f %s" $cluster [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $where]
}
puts $out [format "spare_clusters %d" [expr {[llength $spare_sites] / 2}]]
puts $out [format "spare_area_um2 %.1f" $spare_area]
puts $out [format "patch_cells %d" [llength $patch_cells]]
puts $out [format "patch_area_um2 %.1f" $patch_area]
puts $out [format "logic_area_um2 %.1f" $logic_area]
puts $out [format "on_keepout %d" $on_keepout]
puts $out [format "not_clear %d" [llength $stuck]]
puts $out [format "nets_freed %d" [llength $freed]]
close $out
puts [format "patch: %d spare clusters, %.0f um2 of spares (%.2f%% of the logic), %d patch cells, %d on a keep-out" \
    [expr {[llength $spare_sites] / 2}] $spare_area [expr {100.0 * $spare_area / $logic_area}] \
    [llength $patch_cells] $on_keepout]

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $patch_dir/$level.spef
foreach corner {slow fast} {
    write_spef $patch_dir/${level}_$corner.spef
}
read_spef $patch_dir/$level.spef
report_stage patch
if {[llength $patch_cells] > 0} {
    set through [get_pins -of_objects [get_cells eco11_*]]
    report_checks -path_delay max -corner slow -through $through -format full_clock_expanded \
        > $level_dir/reports/patch_paths.rpt
    report_checks -path_delay min -corner fast -through $through -format full_clock_expanded \
        >> $level_dir/reports/patch_paths.rpt
}

# Write the patched set
write_level_set $patch_dir [expr {$level eq "tdec_top" ? $::env(ENGINE_PATCH_GDS) : ""}]

if {$on_keepout > 0 || [llength $unrouted] > 0} {
    error "patch: $on_keepout cells on a keep-out, [llength $unrouted] nets unrouted"
}
write_stage patch
