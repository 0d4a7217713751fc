# Clock arrival by gate group

# Read a stage of one level, with its extraction where SPEF names one
set flow_common [file join [file dirname [info script]] .. flow common]
source $flow_common/setup.tcl
read_db $level_dir/$::env(STAGE).odb
source $flow_common/timing.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Find the clock gate behind a clock pin, through the tree's buffers
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc gate_of {iterm} {
    for {set hops 0} {$hops < 40} {incr hops} {
        set driver [driver_of $iterm]
        if {$driver eq ""} {
            return "ungated"
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            return "ungated"
        }
        set iterm $input
    }
    error "no clock source within 40 cells of [[$iterm getInst] getName]"
}

# Collect each flip-flop's arrival, midway between early and late
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    with_output_to_variable text [list report_arrival -digits 4 [get_pins [$inst getName]/CLK]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    dict lappend groups [gate_of $clock_pin] [expr {($early + $late) / 2.0}]
}

# Report each group, latest first
set rows {}
dict for {group values} $groups {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    lappend rows [list $group [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
}
puts [format "%-60s %6s %7s %7s %7s" group flops min max mean]
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts [format "%-60s %6d %7.3f %7.3f %7.3f" {*}$row]
}
