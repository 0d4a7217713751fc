# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set band_height 20.0

# Trace a clock pin back through buffers and gates to its port
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc place_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flops up the west half of their area and back down the east half, snaking in bands
proc order_by_location {flops} {
    global band_height
    set xs [lsort -real [lmap flop $flops { lindex [place_of $flop] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach flop $flops {
        lassign [place_of $flop] x y
        set band [expr {int(floor($y / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $band $along $flop]
        } else {
            lappend down [list [expr {-$band}] [expr {-$along}] $flop]
        }
    }
    set ordered {}
    foreach half [list $up $down] {
        foreach entry [lsort -real -index 0 [lsort -real -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

proc output_net_of {flop} {
    global block
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

proc port_net_of {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Cut the tie cells that drive a scan output in the RTL
proc free_scan_output {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} {
        return
    }
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set next "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set next [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Group the scan flops by clock, leaving out the pin stages, which stand on the chains through the engines
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[is_scan_stage [$inst getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
    puts "scan: $clock has [llength $flops] flops"
}

# Split each clock's flops into balanced chains, in strips from west to east
set chain_list {}
foreach clock [lsort -unique [dict keys $scan_chains]] {
    if {![dict exists $domains $clock]} {
        error "no scan flop on $clock"
    }
    set ports {}
    foreach {chain_clock index} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend ports $index
        }
    }
    set flops [lsort -real -index 0 [lmap flop [dict get $domains $clock] {
        list [lindex [place_of $flop] 0] $flop
    }]]
    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [order_by_location [lmap entry [lrange $flops $first $last] { lindex $entry 1 }]]
        lappend chain_list [lindex $ports $chain] $clock $members
    }
}
foreach clock [dict keys $domains] {
    if {$clock ni [dict keys $scan_chains]} {
        error "scan flops on $clock have no chain"
    }
}

# Tell whether a flop is cleared by a reset, not held by a tie cell through buffers
proc has_reset {flop} {
    set net [[$flop findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    error "reset of [$flop getName] not traced to its source"
}

# Stitch each chain, ending on a flop with a reset and never on a synchronizer's first stage
# A chain that ends on a flop without a reset drives scan_out unknown until its first clocks in reset.
foreach {index clock members} $chain_list {
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && ([string match $synchronizer_first_stage [[lindex $members $end] getName]]
            || ![has_reset [lindex $members $end]])} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] \
            [list [lindex $members $end]]]
    }
    set previous [port_net_of "scan_in\[$index\]"]
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set previous [output_net_of $flop]
    }
    free_scan_output "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    set spares [llength [lsearch -all [lmap flop $members { $flop getName }] spare_*]]
    puts "scan: chain $index on $clock, [llength $members] flops, $spares spares, ends on [[lindex $members end] getName]"
}
