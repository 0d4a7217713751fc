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
# The nets tried are those into and out of the leaves of its own registers, with room for one more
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

proc hook_sram_clocks {unhooked max_fanout advance_aim advance_limit buffer_cell} {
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
        foreach name $registers {
            set clock_pin [[$block findInst $name] findITerm CLK]
            set register_sum [expr {$register_sum + [clock_arrival $name/CLK]}]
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
