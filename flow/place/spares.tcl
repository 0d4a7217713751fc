# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    $bterm getNet
}

# Create one cluster at a point
# Every input but the flops' clock, scan and reset pins takes a low tie. The flops clock from the
# clock port's net (core_clk unless named), so the tree reaches them and the stitch finds their clock,
# and shift on scan_en.
proc add_spare_cluster {cluster x y {cells ""} {clock core_clk}} {
    global spare_cells spare_flop spare_flop_pins spare_tie_low spare_tie_low_pin spare_tie_high \
        spare_tie_high_pin spare_tie_fanout
    if {$cells eq ""} {
        set cells $spare_cells
    }
    set block [ord::get_db_block]
    set insts {}
    set inputs {}
    set resets {}
    foreach {kind master count} $cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [spare_master $master] spare_${cluster}_$kind$index]
            lappend insts $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {$master eq $spare_flop && [$mterm getName] in $spare_flop_pins} continue
                lappend inputs $iterm
            }
            if {$master eq $spare_flop} {
                [$inst findITerm CLK] connect [port_net $clock]
                [$inst findITerm SCE] connect [port_net scan_en]
                lappend resets [$inst findITerm RESET_B]
            }
        }
    }

    # Tie the inputs low in groups
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [spare_master $spare_tie_low] spare_${cluster}_tie$tie]
        set net [odb::dbNet_create $block spare_${cluster}_tie${tie}_low]
        [$inst findITerm $spare_tie_low_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend insts $inst
    }

    # Hold the flops out of reset
    set inst [odb::dbInst_create $block [spare_master $spare_tie_high] spare_${cluster}_tie$ties]
    set net [odb::dbNet_create $block spare_${cluster}_tie${ties}_high]
    [$inst findITerm $spare_tie_high_pin] connect $net
    foreach iterm $resets {
        $iterm connect $net
    }
    lappend insts $inst

    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $insts
}

# Centroid of a unit's named cells
proc spare_centroid {cells unit} {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst $cells {
        if {[string match $unit.* [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr found
        }
    }
    if {$found == 0} {
        error "spares: no cell of unit $unit"
    }
    list [expr {round($sum_x / $found)}] [expr {round($sum_y / $found)}]
}

# Points for the clusters: beside each control unit, then spread over the logic by its area
# A unit's point is the centroid of its named cells. Each bin of the grid gets clusters in proportion
# to the logic area inside it, at the centroid of that area, so no point falls in an empty channel.
proc spare_points {count control bins_x bins_y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cells [spare_logic_cells]
    set points {}
    foreach {unit number} $control {
        lassign [spare_centroid $cells $unit] x y
        for {set index 0} {$index < $number} {incr index} {
            lappend points [list $unit $x $y]
        }
    }

    # Gather the logic area of each bin
    set width [expr {double([$core dx]) / $bins_x}]
    set height [expr {double([$core dy]) / $bins_y}]
    set area [dict create]
    set total 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set bin [list [expr {max(0, min($bins_x - 1, int(($x - [$core xMin]) / $width)))}] \
            [expr {max(0, min($bins_y - 1, int(($y - [$core yMin]) / $height)))}]]
        set cell_area [expr {double([$box dx]) * [$box dy]}]
        if {![dict exists $area $bin]} {
            dict set area $bin {0.0 0.0 0.0}
        }
        lassign [dict get $area $bin] bin_area bin_x bin_y
        dict set area $bin [list [expr {$bin_area + $cell_area}] [expr {$bin_x + $cell_area * $x}] \
            [expr {$bin_y + $cell_area * $y}]]
        set total [expr {$total + $cell_area}]
    }

    # Share the rest of the clusters by largest remainder
    set spread [expr {$count - [llength $points]}]
    set shares {}
    set given 0
    dict for {bin figures} $area {
        set exact [expr {$spread * [lindex $figures 0] / $total}]
        set whole [expr {int($exact)}]
        lappend shares [list $bin $whole [expr {$exact - $whole}]]
        incr given $whole
    }
    set shares [lsort -real -decreasing -index 2 $shares]
    for {set index 0} {$given < $spread} {incr index} {
        lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
        incr given
    }
    foreach share [lsort -index 0 $shares] {
        lassign $share bin number
        lassign [dict get $area $bin] bin_area bin_x bin_y
        for {set index 0} {$index < $number} {incr index} {
            # Stagger clusters that share a bin along its width
            set offset [expr {($index - ($number - 1) / 2.0) * $width / max($number, 1)}]
            lappend points [list "bin [join $bin {,}]" [expr {round($bin_x / $bin_area + $offset)}] \
                [expr {round($bin_y / $bin_area)}]]
        }
    }
    return $points
}

proc spare_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_tile_add {mapName core tile columns lines x0 y0 x1 y1 sign} {
    upvar $mapName map
    set first_column [expr {max(0, int(($x0 - [$core xMin]) / $tile))}]
    set last_column [expr {min($columns - 1, int(($x1 - [$core xMin]) / $tile))}]
    set first_line [expr {max(0, int(($y0 - [$core yMin]) / $tile))}]
    set last_line [expr {min($lines - 1, int(($y1 - [$core yMin]) / $tile))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set left [expr {[$core xMin] + $column * $tile}]
        set width [expr {min($x1, $left + $tile) - max($x0, $left)}]
        if {$width <= 0} continue
        for {set line $first_line} {$line <= $last_line} {incr line} {
            set bottom [expr {[$core yMin] + $line * $tile}]
            set height [expr {min($y1, $bottom + $tile) - max($y0, $bottom)}]
            if {$height <= 0} continue
            set key "$column $line"
            set value [expr {[dict exists $map $key] ? [dict get $map $key] : 0.0}]
            dict set map $key [expr {$value + $sign * double($width) * $height}]
        }
    }
}

# Free row area in tiles of the core
proc spare_free_map {tile} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns [expr {int(ceil(double([$core dx]) / $tile))}]
    set lines [expr {int(ceil(double([$core dy]) / $tile))}]
    set free [dict create]

    # Add the row area of each tile, then take away cells and keep-outs
    foreach row [$block getRows] {
        lassign [spare_box [$row getBBox]] x0 y0 x1 y1
        spare_tile_add free $core $tile $columns $lines $x0 $y0 $x1 $y1 1.0
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
        spare_tile_add free $core $tile $columns $lines $x0 $y0 $x1 $y1 -1.0
    }
    foreach blockage [$block getBlockages] {
        lassign [spare_box [$blockage getBBox]] x0 y0 x1 y1
        spare_tile_add free $core $tile $columns $lines $x0 $y0 $x1 $y1 -1.0
    }
    return [list $columns $lines $free]
}

# Move a point to the nearest square of tiles with room for a cluster
# A cluster set down in a full spot scatters over many rows, so the point goes where the rows hold the
# room, searched ring by ring outwards.
proc spare_room {map tile span need x y} {
    lassign $map columns lines free
    set core [[ord::get_db_block] getCoreArea]
    set home_column [expr {int(($x - [$core xMin]) / $tile)}]
    set home_line [expr {int(($y - [$core yMin]) / $tile)}]
    for {set ring 0} {$ring < max($columns, $lines)} {incr ring} {
        set best {}
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set line [expr {$home_line - $ring}]} {$line <= $home_line + $ring} {incr line} {
                if {max(abs($column - $home_column), abs($line - $home_line)) != $ring} continue
                if {$column < 0 || $line < 0 || $column + $span > $columns || $line + $span > $lines} continue
                set room 0.0
                for {set i 0} {$i < $span} {incr i} {
                    for {set j 0} {$j < $span} {incr j} {
                        set key "[expr {$column + $i}] [expr {$line + $j}]"
                        if {[dict exists $free $key]} {
                            set room [expr {$room + [dict get $free $key]}]
                        }
                    }
                }
                if {$room >= $need && ($best eq {} || $room > [lindex $best 2])} {
                    set best [list $column $line $room]
                }
            }
        }
        if {$best ne {}} {
            lassign $best column line
            return [list [expr {round([$core xMin] + ($column + $span / 2.0) * $tile)}] \
                [expr {round([$core yMin] + ($line + $span / 2.0) * $tile)}]]
        }
    }
    error "spares: no room for a cluster near $x $y"
}

# Take the room that a cluster uses out of the map
proc spare_take {mapName tile span need x y} {
    upvar $mapName map
    lassign $map columns lines free
    set core [[ord::get_db_block] getCoreArea]
    set half [expr {$span * $tile / 2.0}]
    set share [expr {$need / double($span * $span)}]
    set column0 [expr {int(($x - $half - [$core xMin]) / $tile)}]
    set line0 [expr {int(($y - $half - [$core yMin]) / $tile)}]
    for {set i 0} {$i < $span} {incr i} {
        for {set j 0} {$j < $span} {incr j} {
            set key "[expr {$column0 + $i}] [expr {$line0 + $j}]"
            if {[dict exists $free $key]} {
                dict set free $key [expr {[dict get $free $key] - $share}]
            }
        }
    }
    set map [list $columns $lines $free]
}

# Name the cluster size
set cluster_area [spare_cluster_area]
puts [format "spares: %d clusters of %.1f um2" $spare_clusters $cluster_area]

# Set each cluster down where the rows have room
set spare_sites {}
set tile [expr {round($spare_tile * $dbu)}]
set need [expr {$spare_room * $cluster_area * $dbu * $dbu}]
set free_map [spare_free_map $tile]
set number 0
foreach point [spare_points $spare_clusters $spare_control $spare_bins_x $spare_bins_y] {
    lassign $point where x y
    lassign [spare_room $free_map $tile $spare_span $need $x $y] x y
    spare_take free_map $tile $spare_span $need $x $y
    set cluster c[format %02d $number]
    add_spare_cluster $cluster $x $y
    lappend spare_sites $cluster $where $x $y
    incr number
}

# Set the ring pair down beside the ring node
set ring_area [spare_cluster_area $spare_ring_cells]
set need [expr {$spare_room * $ring_area * $dbu * $dbu}]
lassign [spare_centroid [spare_logic_cells] $spare_ring_unit] x y
lassign [spare_room $free_map $tile $spare_span $need $x $y] x y
spare_take free_map $tile $spare_span $need $x $y
add_spare_cluster ring $x $y $spare_ring_cells $spare_ring_clock
lappend spare_sites ring $spare_ring_unit $x $y
puts [format "spares: ring pair of %.1f um2 on %s beside %s" $ring_area $spare_ring_clock $spare_ring_unit]

# Keep the spares where they were set down until the chains are stitched and placement is refined
# Legalization later moves each cell to the nearest free site beside its point.
set spare_insts {}
set spare_flops {}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spare_insts $inst
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $spare_flop} {
        lappend spare_flops $inst
    }
}

# Keep every spare but the flops through repair
# A flop marked so would stop the clock tree builder, which must reach it.
set_dont_touch [get_cells [lmap inst $spare_insts {
    if {$inst in $spare_flops} continue
    $inst getName
}]]

# Report the clusters
set out [open $level_dir/reports/spares.rpt w]
foreach {cluster where x y} $spare_sites {
    puts $out [format "cluster %s %.1f %.1f %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $where]
}
puts $out [format "spare_clusters %d" $spare_clusters]
puts $out [format "spare_cells %d" [llength $spare_insts]]
puts $out [format "spare_flops %d" [llength $spare_flops]]
puts $out [format "spare_area_um2 %.1f" $spare_area]
close $out
puts [format "spares: %d clusters and the ring pair, %d cells, %d scan flip-flops, %.0f um2" $spare_clusters \
    [llength $spare_insts] [llength $spare_flops] $spare_area]
