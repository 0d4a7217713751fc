# Spare cell clusters

# Cells of one cluster: kind, master, count
# Enough gates for a small fix in metal alone, and two flip-flops with a reset so that a fix can add state.
set spare_cells {
    nand2 sg13g2_nand2_2   2
    nand3 sg13g2_nand3_1   1
    nor2  sg13g2_nor2_2    2
    nor3  sg13g2_nor3_1    1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    aoi22 sg13g2_a22oi_1   1
    inv   sg13g2_inv_4     2
    buf4  sg13g2_buf_4     1
    buf2  sg13g2_buf_2     1
    mux2  sg13g2_mux2_1    1
    dff   sg13g2_dfrbpq_1  2
}

# Tie every input low, at most eight inputs a tie cell
# A flip-flop then sits in reset with its clock held, and every gate output is a constant.
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# Create one cluster at a point, placed but not yet legal
proc add_spare_cluster {cluster x y} {
    global spare_cells spare_tie spare_tie_pin spare_tie_fanout
    set block [ord::get_db_block]
    set insts {}
    set inputs {}
    foreach {kind master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [spare_master $master] spare_${cluster}_$kind$index]
            lappend insts $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Tie the inputs in groups
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [spare_master $spare_tie] spare_${cluster}_tie$tie]
        set net [odb::dbNet_create $block spare_${cluster}_tie${tie}_low]
        [$inst findITerm $spare_tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend insts $inst
    }

    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $insts
}

# Area of one cluster, ties included
proc spare_cluster_area {} {
    global spare_cells spare_tie spare_tie_fanout
    set area 0.0
    set inputs 0
    foreach {kind master count} $spare_cells {
        set cell [spare_master $master]
        set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight] / 1e6}]
        foreach mterm [$cell getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs $count
            }
        }
    }
    set tie [spare_master $spare_tie]
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    return [expr {$area + $ties * [$tie getWidth] * [$tie getHeight] / 1e6}]
}

# Logic cells of the base, without fill, macros or spares
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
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
        for {set index 0} {$index < $number} {incr index} {
            lappend points [list $unit [expr {round($sum_x / $found)}] [expr {round($sum_y / $found)}]]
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
        set bin [list [expr {min($bins_x - 1, int(($x - [$core xMin]) / $width))}] \
            [expr {min($bins_y - 1, int(($y - [$core yMin]) / $height))}]]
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

# Free row area in tiles of the core, after the fill is taken out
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
        if {[[$inst getMaster] isFiller]} continue
        lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
        spare_tile_add free $core $tile $columns $lines $x0 $y0 $x1 $y1 -1.0
    }
    foreach blockage [$block getBlockages] {
        lassign [spare_box [$blockage getBBox]] x0 y0 x1 y1
        spare_tile_add free $core $tile $columns $lines $x0 $y0 $x1 $y1 -1.0
    }
    return [list $columns $lines $free]
}

proc spare_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bounding box of a list of boxes
proc box_union {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Whether a box touches any region, edges included
proc box_near {box regions} {
    lassign $box x0 y0 x1 y1
    foreach region $regions {
        lassign $region a0 b0 a1 b1
        if {$x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1} {
            return 1
        }
    }
    return 0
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

# Move a point to the nearest square of tiles with room for a cluster
# Placing a cluster in a full spot scatters its cells over many rows, so the point goes where the rows
# hold the room, searched ring by ring outwards.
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
