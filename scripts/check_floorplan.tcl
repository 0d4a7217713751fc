# Floorplan and scan check

set level $::env(LEVEL)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

# Read the pending list
# A listed miss is still printed, but does not fail the check. Its key is floorplan_LEVEL_ITEM, with
# the item's spaces as underscores.
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file readable $pending_file]} {
    set in [open $pending_file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $in
}

proc result {item ok detail} {
    global failures pending level
    set key floorplan_${level}_[string map {" " _} $item]
    if {$ok} {
        puts "check: $item: pass ($detail)"
        if {[dict exists $pending $key]} {
            puts "check: $item: the pending row $key no longer fails and must be removed"
            incr failures
        }
    } elseif {[dict exists $pending $key]} {
        puts "check: $item: FAIL, listed as pending ($detail)"
    } else {
        puts "check: $item: FAIL ($detail)"
        incr failures
    }
}

# Targets of each level
set targets {
    tdec_engine {
        utilization 0.62
        macro_sides {
            RM_IHPSG13_1P_512x64_c2_bm_bist {north south}
            RM_IHPSG13_1P_512x32_c2_bm_bist {south north}
            RM_IHPSG13_1P_64x64_c2_bm_bist {inside out}
        }
        pin_edges {* south}
        chains {core_clk 4 ring_clk 1}
        top_signal_layer Metal5
        top_supply_layer TopMetal1
    }
    tdec_top {
        outline_mm2 7.0
        notch_share {0.24 0.26}
        box_ratio {1.28 1.32}
        channel_um 40.0
        pin_edges {
            {sym_* desc_* ring_* core_rst_n ring_rst_n core_clk ring_clk} notch
            {pay_*} band_west
        }
        clock_corner_um 60.0
        chains {core_clk 2 ring_clk 1}
        chains_through_engines {core_clk 16 ring_clk 4}
        top_signal_layer TopMetal1
        top_supply_layer TopMetal2
    }
}
set target [dict get $targets $level]

# Read the layout and the flow's settings
puts "check: reading [file tail $::env(DEF)] for $level"
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {512x64 512x32 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
if {$level eq "tdec_top"} {
    read_lef $::env(ENGINE_ABSTRACT)/tdec_engine.lef
}
read_def $::env(DEF)
source $flow_dir/floorplan/scan_cells.tcl
foreach stage {floorplan place grt} {
    source $flow_dir/$stage/$level.tcl
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc area_of {box} {
    lassign $box x0 y0 x1 y1
    expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

# Union area by cutting the plane at every edge
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
            foreach box $boxes {
                if {[overlaps $cell $box]} {
                    set area [expr {$area + [area_of $cell]}]
                    break
                }
            }
        }
    }
    return $area
}

proc side_of {dx dy} {
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Side that the signal pins of a placed macro face, from their shapes
proc facing_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0 - ($x0 + $x1) / 2.0}]
        set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0 - ($y0 + $y1) / 2.0}]
        incr count
    }
    side_of [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]

# Macros: placed, inside the die, apart
set legal 1
set detail "[llength $macros] macros"
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        append detail ", [$inst getName] not fixed"
    }
    if {$x0 < $die_x0 - 1e-6 || $y0 < $die_y0 - 1e-6 || $x1 > $die_x1 + 1e-6 || $y1 > $die_y1 + 1e-6} {
        set legal 0
        append detail ", [$inst getName] outside the die"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_um [$inst getBBox]] [box_um [$other getBBox]]]} {
            set legal 0
            append detail ", [$inst getName] overlaps [$other getName]"
        }
    }
}
result "macros legal" $legal $detail

# Halos: no row and no cell within the halo on the sides that face the core
set halo_boxes {}
set clean 1
set detail "halo $macro_halo um"
if {$macro_halo <= 0} {
    set clean 0
    append detail ", no halo set"
}
foreach inst $macros {
    set halo [expr {[[$inst getMaster] getName] eq "tdec_engine" ? $engine_halo : $macro_halo}]
    set keepout [box_um [$inst getBBox]]
    lassign $keepout x0 y0 x1 y1
    set keepout [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
        [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
    lappend halo_boxes $keepout
    foreach row $rows {
        if {[overlaps $row $keepout]} {
            set clean 0
            append detail ", a row enters the halo of [$inst getName]"
            break
        }
    }
    foreach cell $cells {
        if {[overlaps [box_um [$cell getBBox]] $keepout]} {
            set clean 0
            append detail ", [$cell getName] in the halo of [$inst getName]"
            break
        }
    }
}
result "keep-outs" $clean $detail

# Utilization: cell area over the core less macros and halos
set cell_area 0.0
foreach cell $cells {
    set cell_area [expr {$cell_area + [area_of [box_um [$cell getBBox]]]}]
}
set keepout_area [union_area $halo_boxes]
set free_area [expr {[area_of $core] - $keepout_area}]
if {[dict exists $target utilization]} {
    set planned [dict get $target utilization]
    set placed [expr {$cell_area / $free_area}]
    result "utilization setting" [expr {abs($utilization - $planned) < 1e-6}] \
        "flow aims at [format %.3f $utilization], target [format %.3f $planned]"
    # Judge a placed layout against the target as a ceiling, and a routed one, which the outline was
    # sized for, within half a point of it
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        result "utilization" [expr {abs($placed - $planned) <= 0.005}] \
            [format "routed, %.0f um2 of cells in %.0f um2, %.2f%% against %.0f%%" $cell_area $free_area \
            [expr {100 * $placed}] [expr {100 * $planned}]]
    } else {
        result "utilization" [expr {$placed <= $planned + 1e-6}] \
            [format "%.0f um2 of cells in %.0f um2, %.1f%% against %.0f%%" $cell_area $free_area \
            [expr {100 * $placed}] [expr {100 * $planned}]]
    }
}

# Macro orientation: the side that the pins face
if {[dict exists $target macro_sides]} {
    dict for {master sides} [dict get $target macro_sides] {
        set ok 1
        set detail ""
        set found [lmap inst $macros { if {[[$inst getMaster] getName] ne $master} continue; set inst }]
        foreach inst $found {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set facing [facing_side $inst]
            lassign $sides edge way
            if {$edge eq "inside"} {
                # Back to back: a twin stands on the side away from the pins, apart by the gap that the
                # kit's rules need between two SRAMs and no more than 4 um, and the pins face logic
                set twin 0
                foreach other $found {
                    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
                    if {$other eq $inst} continue
                    set across [expr {abs($oy0 - $y0) < 1e-6}]
                    set up [expr {abs($ox0 - $x0) < 1e-6}]
                    if {($facing eq "south" && $up && $oy0 - $y1 >= 3.2 && $oy0 - $y1 <= 4.0) ||
                        ($facing eq "north" && $up && $y0 - $oy1 >= 3.2 && $y0 - $oy1 <= 4.0) ||
                        ($facing eq "west" && $across && $ox0 - $x1 >= 3.2 && $ox0 - $x1 <= 4.0) ||
                        ($facing eq "east" && $across && $x0 - $ox1 >= 3.2 && $x0 - $ox1 <= 4.0)} {
                        set twin 1
                    }
                }
                set inner [expr {$y0 > $core_y0 + $macro_halo && $y1 < $core_y1 - $macro_halo &&
                    $x0 > $core_x0 + $macro_halo && $x1 < $core_x1 - $macro_halo}]
                if {!$twin || !$inner} {
                    set ok 0
                }
                append detail "[$inst getName] faces $facing[expr {$twin ? ", back to back" : ", alone"}]; "
            } else {
                set on_edge [dict get [list north [expr {abs($y1 - $core_y1) < 4.0}] \
                    south [expr {abs($y0 - $core_y0) < 4.0}]] $edge]
                if {!$on_edge || $facing ne $way} {
                    set ok 0
                }
                append detail "[$inst getName] on the $edge edge: [expr {$on_edge ? "yes" : "no"}], faces $facing; "
            }
        }
        if {![llength $found]} {
            set ok 0
            set detail "no instance"
        }
        result "orientation of $master" $ok [string trimright $detail "; "]
    }
}

# Notch, outline and box ratio of the top
if {$level eq "tdec_top"} {
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {abs([lindex $box 0] - $die_x0) < 1e-6 && abs([lindex $box 1] - $die_y0) < 1e-6} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        result "notch" 0 "no placement blockage at the lower left corner"
    } else {
        set box_area [area_of $die]
        set notch_area [area_of $notch]
        set outline_mm2 [expr {($box_area - $notch_area) / 1e6}]
        set share [expr {$notch_area / $box_area}]
        set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
        lassign [dict get $target notch_share] share_low share_high
        lassign [dict get $target box_ratio] ratio_low ratio_high
        result "notch share" [expr {$share >= $share_low && $share <= $share_high}] \
            [format "notch %.0f x %.0f um, %.3f mm2, %.1f%% of the box" [expr {[lindex $notch 2] - [lindex $notch 0]}] \
            [expr {[lindex $notch 3] - [lindex $notch 1]}] [expr {$notch_area / 1e6}] [expr {100 * $share}]]
        result "outline area" [expr {$outline_mm2 <= [dict get $target outline_mm2]}] \
            [format "%.3f mm2 against %.1f mm2" $outline_mm2 [dict get $target outline_mm2]]
        result "box ratio" [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] \
            [format "box %.0f x %.0f um, %.3f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]
        set empty 1
        foreach row $rows {
            if {[overlaps $row $notch]} {
                set empty 0
            }
        }
        foreach cell $cells {
            if {[overlaps [box_um [$cell getBBox]] $notch]} {
                set empty 0
            }
        }
        result "notch free of rows and cells" $empty ""
        set layers {}
        foreach obstruction [$block getObstructions] {
            set box [box_um [$obstruction getBBox]]
            if {[lrange $box 0 3] eq [lrange $notch 0 3]} {
                lappend layers [[[$obstruction getBBox] getTechLayer] getName]
            }
        }
        set missing {}
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
                lappend missing [$layer getName]
            }
        }
        result "notch routing blockage" [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "open on $missing" : "all routing layers"}]
    }
}

# Pin sides
proc edge_of_pin {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [box_um [$bterm getBBox]]
    lassign $box x0 y0 x1 y1
    if {abs($y0 - $die_y0) < 1e-3} { return south }
    if {abs($y1 - $die_y1) < 1e-3} { return north }
    if {abs($x0 - $die_x0) < 1e-3} { return west }
    if {abs($x1 - $die_x1) < 1e-3} { return east }
    return inside
}

set signal_ports [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ne "SIGNAL"} continue; set bterm }]
foreach {patterns place} [dict get $target pin_edges] {
    set wrong {}
    set count 0
    foreach bterm $signal_ports {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend wrong "$name unplaced"
            continue
        }
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        switch $place {
            south {
                set ok [expr {[edge_of_pin $bterm] eq "south"}]
            }
            notch {
                set ok [expr {abs($x0 - [lindex $notch 2]) < 1.0 || abs($x1 - [lindex $notch 2]) < 1.0}]
                set ok [expr {$ok && $y0 >= [lindex $notch 1] && $y1 <= [lindex $notch 3]}]
            }
            band_west {
                set ok [expr {[edge_of_pin $bterm] eq "west" && $y0 >= [lindex $notch 3]}]
            }
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    result "pins $patterns on $place" [expr {$count > 0 && ![llength $wrong]}] \
        "$count ports[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 7]" : ""}]"
}
if {$level eq "tdec_top" && $notch ne ""} {
    lassign [box_um [[$block findBTerm core_clk] getBBox]] x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - [lindex $notch 2]) + abs(($y0 + $y1) / 2 - [lindex $notch 3])}]
    result "clock pin at the inner corner" [expr {$distance <= [dict get $target clock_corner_um]}] \
        [format "%.1f um from the corner" $distance]
}

# Routing layers: settings, pins and wires
proc layer_number {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_signal [dict get $target top_signal_layer]
set top_supply [dict get $target top_supply_layer]
set setting_top [lindex [split $signal_layers -] 1]
result "signal layer setting" [expr {[layer_number $setting_top] <= [layer_number $top_signal]}] \
    "flow routes up to $setting_top, target $top_signal"
set high {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [layer_number [expr {$special ? $top_supply : $top_signal}]]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high "pin [$bterm getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        set layers {}
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        foreach layer [dict keys $layers] {
            if {[layer_number $layer] > $limit} {
                lappend high "wire [$net getName] on $layer"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "supply [$net getName] on [$layer getName]"
            }
        }
    }
}
result "routing layers" [expr {![llength $high]}] \
    "signals up to $top_signal, supply up to $top_supply[expr {[llength $high] ? ", above: [lrange [lsort -unique $high] 0 5]" : ""}]"

# Scan chains: trace from each scan_in through buffers to the scan flops and on to a scan_out
proc scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                if {[$iterm isInputSignal] && [string match scan_in* $pin]} {
                    lappend found [list block [list $inst $pin]]
                }
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Sort the flops, spares apart
# A spare flop in use has its D or RESET_B off its cluster's ties.
set scan_flops {}
set plain_flops {}
set spare_flops {}
set spare_flops_used {}
foreach cell $cells {
    set name [$cell getName]
    if {![scan_flop $cell] && ![string match sg13g2_df* [[$cell getMaster] getName]]} continue
    if {[string match spare_* $name]} {
        dict set spare_flops $name $cell
        foreach {pin tie} {D spare_*_low RESET_B spare_*_high} {
            set net [[$cell findITerm $pin] getNet]
            if {$net eq "NULL" || ![string match $tie [$net getName]]} {
                lappend spare_flops_used $name
                break
            }
        }
    }
    if {[scan_flop $cell]} {
        dict set scan_flops $name $cell
    } else {
        lappend plain_flops $name
    }
}
result "every flop a scan flop" [expr {![llength $plain_flops]}] \
    "[dict size $scan_flops] scan flops[expr {[llength $plain_flops] ? ", plain: [lrange $plain_flops 0 5]" : ""}]"

# Engine chains by index, from the engine's own settings
set engine_chain_clock [apply {{file} {
    source $file
    set clocks {}
    foreach {clock index} $scan_chains {
        dict set clocks $index $clock
    }
    return $clocks
}} $flow_dir/place/tdec_engine.tcl]

# Distance of a stage's center from its pin
proc pin_distance {inst bterm} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
    expr {hypot(($x0 + $x1 - $px0 - $px1) / 2.0, ($y0 + $y1 - $py0 - $py1) / 2.0)}
}

# Follow every chain from its scan_in, through an engine where it enters one
# A chain through an engine on core_clk must hold one pin stage before the engine and one after it, on its
# clock, with the scan input joined to D and within reach of its pin. No other flop of the top may stand
# on it, and a chain through an engine on ring_clk holds none at all.
set chained {}
set lengths {}
set faults {}
set through {}
set through_faults {}
set stage_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set steps [next_in_chain $net]
    set clocks {}
    set length 0
    set last ""
    set engine ""
    set heads {}
    set tails {}
    set others {}
    while {1} {
        if {[llength $steps] != 1} {
            lappend faults "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]"
            break
        }
        lassign [lindex $steps 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                lappend faults "chain $index ends on $item"
            }
            break
        }
        if {$kind eq "block"} {
            lassign $item inst pin
            if {$engine ne "" || ![regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
                lappend faults "chain $index enters [$inst getName]/$pin after [expr {$last eq "" ? "scan_in" : $last}]"
                break
            }
            set engine [list $inst $inner]
            set last "[$inst getName]/scan_out\[$inner\]"
            set out [$inst findITerm "scan_out\[$inner\]"]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                lappend faults "chain $index stops inside [$inst getName]"
                break
            }
            set steps [next_in_chain [$out getNet]]
            continue
        }
        if {[dict exists $chained [$item getName]]} {
            lappend faults "chain $index loops at [$item getName]"
            break
        }
        dict set chained [$item getName] $index
        if {[is_scan_stage [$item getName]]} {
            if {$engine eq ""} {
                lappend heads $item
            } else {
                lappend tails $item
            }
        } else {
            lappend others $item
            lappend clocks [clock_port_of [$item findITerm CLK]]
            incr length
        }
        set last [$item getName]
        set steps [next_in_chain [[$item findITerm Q] getNet]]
    }

    # Judge a chain of the top's own
    if {$engine eq ""} {
        foreach stage [concat $heads $tails] {
            lappend faults "chain $index holds the pin stage [$stage getName] but no engine"
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} {
            lappend faults "chain $index mixes clocks $clocks"
        }
        if {$last ne "" && [string match $synchronizer_first_stage $last]} {
            lappend faults "chain $index ends on the synchronizer stage $last"
        }
        dict lappend lengths [lindex $clocks 0] $length
        puts "check: chain $index on $clocks, $length flops"
        continue
    }

    # Judge a chain through an engine
    lassign $engine inst inner
    if {![dict exists $engine_chain_clock $inner]} {
        lappend through_faults "chain $index enters [$inst getName] on scan_in\[$inner\], which the engine has no chain for"
        continue
    }
    set clock [dict get $engine_chain_clock $inner]
    dict incr through $clock
    foreach flop $others {
        lappend through_faults "chain $index holds [$flop getName] of the top"
    }
    set expected [expr {$clock eq "core_clk" ? 1 : 0}]
    set detail {}
    foreach {side stages pin} [list head $heads "scan_in\[$index\]" tail $tails "scan_out\[$index\]"] {
        if {[llength $stages] != $expected} {
            lappend through_faults "chain $index on $clock has [llength $stages] $side stages, not $expected"
        }
        foreach stage $stages {
            incr stage_count
            set stage_clock [clock_port_of [$stage findITerm CLK]]
            if {$stage_clock ne $clock} {
                lappend through_faults "[$stage getName] is clocked by '$stage_clock', not $clock"
            }
            if {[[$stage findITerm SCD] getNet] ne [[$stage findITerm D] getNet]} {
                lappend through_faults "[$stage getName] has its scan input apart from D"
            }
            set distance [pin_distance $stage [$block findBTerm $pin]]
            lassign $scan_stage_distance near far
            if {$distance < $near || $distance > $far} {
                lappend through_faults [format "%s stands %.1f um from %s, not %.0f to %.0f um" \
                    [$stage getName] $distance $pin $near $far]
            }
            lappend detail [format "%s %.1f um from its pin" $side $distance]
        }
    }
    puts "check: chain $index on $clock through [$inst getName] chain $inner[expr {[llength $detail] ? ", [join $detail {, }]" : ""}]"
}
set counts {}
dict for {clock list} $lengths {
    lappend counts $clock [llength $list]
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > 1 + [tcl::mathfunc::max {*}$list] / 100} {
        lappend faults "chains on $clock differ by $spread flops"
    }
}
set expected [dict get $target chains]
set setting {}
foreach {clock index} $scan_chains {
    dict incr setting $clock
}
result "chain count" [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected] && \
    [lsort -stride 2 $setting] eq [lsort -stride 2 $expected]}] \
    "layout $counts, flow setting $setting, target $expected"
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
    lappend faults "$unchained scan flops on no chain"
}
result "chains whole, balanced and clean" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[dict size $chained] flops"}]
if {[dict exists $target chains_through_engines]} {
    set expected [dict get $target chains_through_engines]
    if {[lsort -stride 2 $through] ne [lsort -stride 2 $expected]} {
        lappend through_faults "chains through the engines $through, target $expected"
    }
    result "chains through the engines staged" [expr {![llength $through_faults]}] \
        [expr {[llength $through_faults] ? [join [lrange $through_faults 0 5] "; "] : \
        "$through, $stage_count pin stages"}]
}

# Spare flops: each one on a chain, and a pair at least on each clock of the level's own chains, so that
# state added in metal in either clock domain is scanned
set by_chain {}
set by_clock {}
foreach {clock index} $scan_chains {
    dict set by_clock $clock 0
}
set off_chain {}
dict for {name cell} $spare_flops {
    if {[dict exists $chained $name]} {
        dict incr by_chain [dict get $chained $name]
        dict incr by_clock [clock_port_of [$cell findITerm CLK]]
    } else {
        lappend off_chain $name
    }
}
set short_clocks [dict keys [dict filter $by_clock script {clock count} { expr {$count < 2} }]]
set detail "[dict size $spare_flops] spare flops, [expr {[dict size $spare_flops] - [llength $off_chain]}] on chains"
if {[dict size $by_chain]} {
    append detail " ([join [lmap index [lsort -integer [dict keys $by_chain]] { format "chain %d %d" $index [dict get $by_chain $index] }] ", "])"
}
append detail ", [join [lmap clock [lsort [dict keys $by_clock]] { format "%s %d" $clock [dict get $by_clock $clock] }] ", "]"
if {[llength $off_chain]} {
    append detail ", on no chain: [lrange [lsort $off_chain] 0 5]"
}
if {[llength $short_clocks]} {
    append detail ", no spare pair on the chains of [lsort $short_clocks]"
}
append detail ", [llength $spare_flops_used] in use[expr {[llength $spare_flops_used] ? " ([lrange $spare_flops_used 0 5])" : ""}]"
result "spare flops on chains" [expr {[dict size $spare_flops] > 0 && ![llength $off_chain] && ![llength $short_clocks]}] $detail

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
