# Scan chain report

# Trace each chain from its scan_in port to its scan_out port on the final database
# A chain through an engine counts the engine's own chain of that index, from the engine's report. A line
# gives the chain's flops less its pin stages, then the stages, then the spare flops among the former. A
# chain therefore shifts LENGTH plus its stages bits from pin to pin.
source $flow_dir/floorplan/scan_cells.tcl
set block [ord::get_db_block]

proc chain_steps {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block [list $inst $pin]]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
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

# Read the engine's chains at the top
set engine_chains {}
if {$level eq "tdec_top"} {
    set engine_report [file join [file dirname $level_dir] tdec_engine reports scan_chains.txt]
    set text [open $engine_report]
    foreach line [split [read $text] \n] {
        if {[llength $line] == 0} continue
        if {![regexp {^chain (\d+) (\S+) (\d+) stages (\d+) spares (\d+)$} $line -> index clock length stages spares]} {
            error "unparsed line in $engine_report: $line"
        }
        dict set engine_chains $index [list $clock $length $stages $spares]
    }
    close $text
}

# Follow every chain
set lines {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} continue
    set net [[$block findBTerm $bterm] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$index\] is not connected"
    }
    set length 0
    set stages 0
    set spares 0
    set clocks {}
    set steps [chain_steps $net]
    while {1} {
        if {[llength $steps] != 1} {
            error "chain $index forks or breaks after $length flops: $steps"
        }
        lassign [lindex $steps 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                error "chain $index ends on $item"
            }
            break
        }
        if {$kind eq "block"} {
            lassign $item inst pin
            regexp {\[(\d+)\]} $pin -> inner
            if {![dict exists $engine_chains $inner]} {
                error "chain $index enters [$inst getName]/$pin, which the engine's report does not list"
            }
            lassign [dict get $engine_chains $inner] clock inner_length inner_stages inner_spares
            incr length $inner_length
            incr stages $inner_stages
            incr spares $inner_spares
            lappend clocks $clock
            set out [$inst findITerm "scan_out\[$inner\]"]
            set steps [chain_steps [$out getNet]]
            continue
        }
        if {[is_scan_stage [$item getName]]} {
            incr stages
        } else {
            incr length
        }
        if {[string match spare_* [$item getName]]} {
            incr spares
        }
        if {$length + $stages > 100000} {
            error "chain $index loops"
        }
        lappend clocks [clock_port_of [$item findITerm CLK]]
        set steps [chain_steps [[$item findITerm Q] getNet]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks eq ""} {
        error "chain $index has clocks '$clocks'"
    }
    lappend lines "chain $index $clocks $length stages $stages spares $spares"
}
set out [open $level_dir/reports/scan_chains.txt w]
puts $out [join $lines \n]
close $out
puts "scan chains: [llength $lines] traced, written to reports/scan_chains.txt"
