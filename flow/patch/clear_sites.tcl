# Sites clear of the base wires

# A new cell is moved off any spot where the base's lower wires would touch it: a Metal1 wire or a
# Via1 inside it, or a pin with no Metal2 track free above it. The router would otherwise move those
# wires to reach the pins, and the patch is meant to leave every wire but its own in place.

# Index the lower wires of the nets around the new cells, in tiles
proc clear_index {regions tile} {
    set block [ord::get_db_block]
    set index [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {![box_near [spare_box [$wire getBBox]] $regions]} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[[$via getBottomLayer] getName] ne "Metal1"} continue
                set kind via1
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {Metal1 Metal2}} continue
                set kind [string tolower $layer]
            }
            set box [$shape getBox]
            set entry [list $kind [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
                for {set line [expr {[$box yMin] / $tile}]} {$line <= [$box yMax] / $tile} {incr line} {
                    dict lappend index "$column $line" $entry
                }
            }
        }
    }
    return $index
}

proc clear_shapes {index tile x0 y0 x1 y1} {
    set found {}
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        for {set line [expr {$y0 / $tile}]} {$line <= $y1 / $tile} {incr line} {
            if {![dict exists $index "$column $line"]} continue
            foreach entry [dict get $index "$column $line"] {
                lassign $entry kind net a0 b0 a1 b1
                if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
                    lappend found $entry
                }
            }
        }
    }
    return $found
}

# Judge a cell at a spot: no base Metal1 or Via1 inside, and a free Metal2 track over each signal pin
proc clear_spot {inst index tile spacing} {
    set box [$inst getBBox]
    foreach entry [clear_shapes $index $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {[lindex $entry 0] in {metal1 via1}} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set blocked {}
        foreach entry [clear_shapes $index $tile [expr {[$pin xMin] - $spacing}] [$pin yMin] \
            [expr {[$pin xMax] + $spacing}] [$pin yMax]] {
            lassign $entry kind net a0 b0 a1 b1
            if {$kind eq "metal2"} {
                lappend blocked [list [expr {$a0 - $spacing}] [expr {$a1 + $spacing}]]
            }
        }
        set free 0
        for {set x [$pin xMin]} {$x <= [$pin xMax]} {incr x 20} {
            set taken 0
            foreach span $blocked {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                set free 1
                break
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# Cells in the way of a spot, keep-outs included
proc clear_overlaps {x0 y0 x1 y1 cells tile blockages} {
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        for {set line [expr {$y0 / $tile}]} {$line <= $y1 / $tile} {incr line} {
            if {![dict exists $cells "$column $line"]} continue
            foreach box [dict get $cells "$column $line"] {
                lassign $box a0 b0 a1 b1
                if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
                    return 1
                }
            }
        }
    }
    foreach box $blockages {
        lassign $box a0 b0 a1 b1
        if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc clear_add_box {cellsName tile x0 y0 x1 y1} {
    upvar $cellsName cells
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        for {set line [expr {$y0 / $tile}]} {$line <= $y1 / $tile} {incr line} {
            dict lappend cells "$column $line" [list $x0 $y0 $x1 $y1]
        }
    }
}

proc clear_remove_box {cellsName tile x0 y0 x1 y1} {
    upvar $cellsName cells
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
        for {set line [expr {$y0 / $tile}]} {$line <= $y1 / $tile} {incr line} {
            set key "$column $line"
            if {[dict exists $cells $key]} {
                dict set cells $key [lsearch -all -inline -not -exact [dict get $cells $key] [list $x0 $y0 $x1 $y1]]
            }
        }
    }
}

# Move each new cell that is not on a clear spot to the nearest legal one that is
proc clear_sites {added reach spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {10 * $dbu}]
    set reach [expr {round($reach * $dbu)}]
    set spacing [expr {round($spacing * $dbu)}]

    set regions {}
    foreach inst $added {
        lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
        lappend regions [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    set index [clear_index $regions $tile]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        clear_add_box cells $tile {*}[spare_box [$inst getBBox]]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        lappend blockages [spare_box [$blockage getBBox]]
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows $row
    }

    set moved 0
    set stuck {}
    foreach inst $added {
        if {[clear_spot $inst $index $tile $spacing]} continue
        lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
        clear_remove_box cells $tile $x0 $y0 $x1 $y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        lassign [$inst getLocation] home_x home_y
        set home_orient [$inst getOrient]

        # Try the spots of the nearby rows in order of distance
        set spots {}
        foreach row $rows {
            set row_box [$row getBBox]
            if {abs([$row_box yMin] - $home_y) > $reach} continue
            set site [$row getSpacing]
            set origin [$row_box xMin]
            set first [expr {max(0, ($home_x - $reach - $origin) / $site)}]
            set last [expr {min(([$row_box xMax] - $width - $origin) / $site, ($home_x + $reach - $origin) / $site)}]
            for {set step $first} {$step <= $last} {incr step} {
                set x [expr {$origin + $step * $site}]
                lappend spots [list [expr {abs($x - $home_x) + abs([$row_box yMin] - $home_y)}] $x \
                    [$row_box yMin] [$row getOrient]]
            }
        }
        set placed 0
        foreach spot [lsort -integer -index 0 $spots] {
            lassign $spot distance x y orient
            if {[clear_overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $cells $tile $blockages]} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            if {[clear_spot $inst $index $tile $spacing]} {
                set placed 1
                incr moved
                break
            }
        }
        if {!$placed} {
            $inst setOrient $home_orient
            $inst setLocation $home_x $home_y
            lappend stuck [$inst getName]
        }
        clear_add_box cells $tile {*}[spare_box [$inst getBBox]]
    }
    puts "patch: $moved new cells moved to spots clear of the base wires, [llength $stuck] left where they were"
    return $stuck
}
