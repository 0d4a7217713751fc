# SRAM clock pins on the register tree

# Take the SRAM clock pins off the clock before the tree is built
# The tree builder balances them as sinks of their own, and the routed tree then leaves some behind
# their registers. Hung on the register tree one stage above a leaf of their own registers, they run a
# buffer's delay ahead of those registers.
proc unhook_sram_clocks {} {
    set unhooked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm A_CLK]
        lappend unhooked $inst [$pin getNet]
        $pin disconnect
    }
    return $unhooked
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Hang each SRAM on the register tree where it runs closest to the planned advance
# The nets tried are those into and out of the leaves of its capture registers on its quadrant, with room for one more
# load, the sixteen nearest first. One buffer's delay can fall short of the aim, so the nets one stage
# further up are tried too, each through a buffer of the SRAM's own beside its clock pin. Each is
# timed on placement estimates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net_of {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        return ""
    }
    set net [$input getNet]
    expr {$net eq "NULL" ? "" : $net}
}

proc nearest_nets {nets max_fanout pin_x pin_y} {
    set candidates {}
    foreach net $nets {
        if {[load_count $net] >= $max_fanout} continue
        lassign [[driver_of $net] getLocation] x y
        lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    lmap entry [lrange [lsort -real -index 0 $candidates] 0 15] { lindex $entry 1 }
}

# Buffers of the tree from its root down to a clock pin
proc tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set path [linsert $path 0 [$driver getName]]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc tree_branch {iterm depth} {
    global tree_branches
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![info exists tree_branches($name)]} {
        set path [tree_path $iterm]
        set root [lsearch -glob $path clkbuf_0_*]
        set tree_branches($name) [lindex $path [expr {max($root, 0) + $depth}]]
    }
    return $tree_branches($name)
}

# Gather each SRAM's read-capture registers on one branch of the tree
# The tree's branches two stages below its root split the die in quadrants. A capture register on
# another quadrant than its SRAM shares only the root stages with it, which halves the reconvergence
# credit on a read that is bound by the access time. Each such register therefore swaps clock pins with
# the nearest flop of the SRAM's quadrant that no SRAM reads or writes, so no leaf changes its load.
# The SRAM's quadrant is the one holding most of its capture registers, and it is hung there afterwards.
# Only a flop within one cluster diameter is taken: a pin swapped from further away stretches its leaf's
# wire beyond the slew limit at the clock pins, so a register with none that near stays where it is.
proc gather_sram_captures {branch_depth max_distance} {
    global tree_branches sram_homes
    array unset tree_branches
    set sram_homes {}
    set block [ord::get_db_block]
    set reach [expr {$max_distance * [$block getDbUnitsPerMicron]}]

    # Find the capture registers of each SRAM, and every register an SRAM uses
    set srams {}
    set used {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach name [sram_registers $inst] {
            dict set used $name 1
        }
        set captures [sram_registers $inst 1]
        if {[llength $captures]} {
            lappend srams $inst $captures
        }
    }

    # Sort the other flops by their quadrant
    set free {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} continue
        set branch [tree_branch [$inst findITerm CLK] $branch_depth]
        if {$branch ne ""} {
            dict lappend free $branch $inst
        }
    }

    # Swap the strays of each SRAM into its quadrant
    foreach {sram captures} $srams {
        set counts {}
        foreach name $captures {
            dict incr counts [tree_branch [[$block findInst $name] findITerm CLK] $branch_depth]
        }
        set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        dict set sram_homes [$sram getName] $home
        set moved 0
        set kept 0
        set farthest 0.0
        foreach name $captures {
            set capture [$block findInst $name]
            set pin [$capture findITerm CLK]
            if {[tree_branch $pin $branch_depth] eq $home} continue
            lassign [$capture getLocation] x y
            set best -1
            set best_distance [expr {$reach + 1}]
            set candidates [expr {[dict exists $free $home] ? [dict get $free $home] : {}}]
            for {set index 0} {$index < [llength $candidates]} {incr index} {
                lassign [[lindex $candidates $index] getLocation] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                incr kept
                continue
            }
            set farthest [expr {max($farthest, $best_distance / double([$block getDbUnitsPerMicron]))}]
            set other_pin [[lindex $candidates $best] findITerm CLK]
            dict set free $home [lreplace $candidates $best $best]
            set capture_net [$pin getNet]
            set other_net [$other_pin getNet]
            $pin disconnect
            $other_pin disconnect
            $pin connect $other_net
            $other_pin connect $capture_net
            set tree_branches([$other_net getName]) $home
            incr moved
        }
        puts [format "sram clock: %s captures on %s, %d in all, %d moved there (farthest swap %.1f um), %d with no flop in reach" \
            [$sram getName] $home [llength $captures] $moved $farthest $kept]
    }
    estimate_parasitics -placement
}

proc hook_sram_clocks {unhooked max_fanout advance_aim advance_limit buffer_cell} {
    global sram_homes sram_branch_depth
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    foreach {inst clock_net} $unhooked {
        set pin [$inst findITerm A_CLK]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Collect the leaf nets of its registers, the nets above them and the nets above those
        set register_sum 0.0
        set direct {}
        set upper {}
        set registers [sram_registers $inst]
        set captures [sram_registers $inst 1]
        foreach name $registers {
            set clock_pin [[$block findInst $name] findITerm CLK]
            set register_sum [expr {$register_sum + [clock_arrival $name/CLK]}]
            if {[llength $captures] && $name ni $captures} continue
            if {[dict exists $sram_homes [$inst getName]] && \
                [tree_branch $clock_pin $sram_branch_depth] ne [dict get $sram_homes [$inst getName]]} continue
            set leaf_net [$clock_pin getNet]
            dict set direct [$leaf_net getName] 1
            set parent_net [input_net_of [driver_of $leaf_net]]
            if {$parent_net eq "" || [driver_of $parent_net] eq ""} continue
            dict set direct [$parent_net getName] 1
            set upper_net [input_net_of [driver_of $parent_net]]
            if {$upper_net ne "" && [driver_of $upper_net] ne ""} {
                dict set upper [$upper_net getName] 1
            }
        }
        set register_arrival [expr {$register_sum / [llength $registers]}]
        set direct_nets [nearest_nets [lmap name [dict keys $direct] { $block findNet $name }] $max_fanout $pin_x $pin_y]
        set upper_nets [nearest_nets [lmap name [dict keys $upper] { $block findNet $name }] $max_fanout $pin_x $pin_y]

        # Time each net straight on the pin
        set best ""
        set best_buffered 0
        set best_miss 1e9
        set tried {}
        foreach net $direct_nets {
            $pin connect $net
            estimate_parasitics -placement
            set advance [expr {$register_arrival - [clock_arrival [$inst getName]/A_CLK]}]
            $pin disconnect
            lappend tried [format %.3f $advance]
            if {$advance < 0.0 || $advance > $advance_limit} continue
            if {abs($advance - $advance_aim) < $best_miss} {
                set best $net
                set best_miss [expr {abs($advance - $advance_aim)}]
            }
        }

        # Time each net one stage up through the SRAM's own buffer
        set buffer_name "[string map {. _} [$inst getName]]_clock_buffer"
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm X] connect $buffer_net
        $pin connect $buffer_net
        foreach net $upper_nets {
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set advance [expr {$register_arrival - [clock_arrival [$inst getName]/A_CLK]}]
            [$buffer findITerm A] disconnect
            lappend tried "[format %.3f $advance]b"
            if {$advance < 0.0 || $advance > $advance_limit} continue
            if {abs($advance - $advance_aim) < $best_miss} {
                set best $net
                set best_buffered 1
                set best_miss [expr {abs($advance - $advance_aim)}]
            }
        }
        $pin disconnect

        # Keep the best, and the buffer only where it is used
        if {$best eq ""} {
            error "no net of the register tree clocks [$inst getName] 0 to $advance_limit ns ahead (tried $tried)"
        }
        if {$best_buffered} {
            [$buffer findITerm A] connect $best
            $pin connect $buffer_net
            puts "sram clock: [$inst getName] on [$best getName] through $buffer_name (tried $tried)"
        } else {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            $pin connect $best
            puts "sram clock: [$inst getName] on [$best getName] (tried $tried)"
        }
    }
    estimate_parasitics -placement
}
