# Spare cell clusters

# Cells of one cluster: kind, master, count
# Enough gates for a small fix in metal alone, and two scan flip-flops so that a fix can add state that
# the chains still reach.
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
    dff   sg13g2_sdfrbpq_1 2
}
set spare_flop sg13g2_sdfrbpq_1

# Spare pair of the ring domain
# The clusters' flops clock from core_clk, and a chain never mixes clocks. So one pair of the same flop
# clocks from ring_clk beside the ring node, and a fix that adds ring-domain state keeps it on a chain.
set spare_ring_cells [list dff $spare_flop 2]
set spare_ring_clock ring_clk

# Pins of a spare flip-flop that stay off the ties
# The clock, scan enable and scan input join the chains, and the reset input takes a tie-high cell.
set spare_flop_pins {CLK SCE SCD RESET_B}

# Ties: low ones at most eight inputs each, and one high tie for the flops' resets
set spare_tie_low sg13g2_tielo
set spare_tie_low_pin L_LO
set spare_tie_high sg13g2_tiehi
set spare_tie_high_pin L_HI
set spare_tie_fanout 8

# Spare area as a share of the logic area
set spare_share 0.01

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# Inputs of a cluster that go to the low ties
proc spare_low_inputs {{cells ""}} {
    global spare_cells spare_flop spare_flop_pins
    if {$cells eq ""} {
        set cells $spare_cells
    }
    set inputs 0
    foreach {kind master count} $cells {
        foreach mterm [[spare_master $master] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {$master eq $spare_flop && [$mterm getName] in $spare_flop_pins} continue
            incr inputs $count
        }
    }
    return $inputs
}

# Area of one cluster, ties included, in um2
proc spare_cluster_area {{cells ""}} {
    global spare_cells spare_tie_low spare_tie_high spare_tie_fanout
    if {$cells eq ""} {
        set cells $spare_cells
    }
    set area 0.0
    foreach {kind master count} $cells {
        set cell [spare_master $master]
        set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight]}]
    }
    set ties [expr {([spare_low_inputs $cells] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    foreach {tie number} [list $spare_tie_low $ties $spare_tie_high 1] {
        set cell [spare_master $tie]
        set area [expr {$area + $number * [$cell getWidth] * [$cell getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / double($dbu * $dbu)}
}

# Logic cells of the level, without fill, macros or spares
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

# Logic area in um2, flops counted as their scan twins
proc spare_logic_area {} {
    global scan_twins
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [spare_logic_cells] {
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / double($dbu * $dbu)}
}

# Clusters for a logic area in um2
proc spare_cluster_count {logic_area} {
    global spare_share
    expr {round($spare_share * $logic_area / [spare_cluster_area])}
}
