# SRAM clock advance

# Mean of early and late arrival of the rising clock edge at a pin, slow corner
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Flops that feed the SRAM's inputs or take its outputs, through buffers and inverters
proc sram_registers {sram {captures_only 0}} {
    set found {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        set output [$iterm isOutputSignal]
        if {$captures_only && !$output} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach pin [$net getITerms] {
                    set inst [$pin getInst]
                    set master [[$inst getMaster] getName]
                    if {$output ? [$pin isOutputSignal] : ![$pin isOutputSignal]} continue
                    if {[string match sg13g2_sdf* $master]} {
                        dict set found [$inst getName] 1
                    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] == $output && [$other getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    dict keys $found
}

# Advance of each SRAM clock pin over the mean of its registers
proc sram_advances {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set registers [sram_registers $inst]
        if {![llength $registers]} continue
        set sram_arrival [clock_arrival [$inst getName]/A_CLK]
        set sum 0.0
        foreach name $registers {
            set sum [expr {$sum + [clock_arrival $name/CLK]}]
        }
        set register_arrival [expr {$sum / [llength $registers]}]
        lappend result [list $inst $sram_arrival $register_arrival [llength $registers]]
    }
    return $result
}

proc report_sram_clocks {file} {
    global sram_advance
    set out [open $file w]
    puts $out [format "%-40s %8s %9s %8s %5s" sram clock_ns registers_ns advance flops]
    foreach entry [sram_advances] {
        lassign $entry inst sram_arrival register_arrival count
        set advance [expr {$register_arrival - $sram_arrival}]
        set flag [expr {$advance < 0.0 || $advance > $sram_advance ? "  outside 0 to $sram_advance" : ""}]
        puts $out [format "%-40s %8.3f %9.3f %8.3f %5d%s" [$inst getName] $sram_arrival $register_arrival $advance $count $flag]
    }
    close $out
    puts [read [open $file]]
}
