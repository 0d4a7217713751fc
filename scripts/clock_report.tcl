# Two-level clock report for core_clk

if {![info exists ::flat_session_loaded]} {
    source [file join [file dirname [info script]] flat_session.tcl]
}

set clock_name core_clk
set insertion_limit 5.1
set skew_limit 0.7
set within_level_allocation 0.25
set between_levels_allocation 0.10
set sram_advance_allocation 0.30
set margin_allocation 0.05

proc group_of {name} {
    if {[regexp {^(u_engine[0-9]+)/} $name -> engine]} {
        return $engine
    }
    return top
}

# Read the rise at a clock pin as early and late arrival, from either source edge
proc clock_arrival {pin} {
    global clock_name half_period
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach {edge offset} [list ^ 0.0 v $half_period] {
        set pattern "\\($clock_name \\$edge\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
        if {[regexp $pattern $text -> early late]} {
            return [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
    }
    return {}
}

proc statistics {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $high $mean [expr {$high - $low}]
}

proc judge {label measured allocation sense} {
    global rows misses
    if {$sense eq "at_most"} {
        set met [expr {$measured <= $allocation + 1e-9}]
    } else {
        set met [expr {$measured >= $allocation - 1e-9}]
    }
    if {!$met} {
        incr misses
    }
    lappend rows [list $label $measured $allocation [expr {$met ? "met" : "MISSED"}]]
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    puts "clock report: FAIL no clock $clock_name"
    exit 1
}
set half_period [expr {[get_property $clock period] / 2.0}]

# Collect the latency at every flip-flop and SRAM clock pin
# A sink's latency is taken midway between its early and late arrival, so that the 5% derates do not count as
# skew. Insertion is judged on the late arrival.
set latency {}
set late_latency {}
set sram_pins {}
set sink_pins {}
set unread {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        lappend unread [get_full_name $pin]
        continue
    }
    dict set latency [get_full_name $cell] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    dict set late_latency [get_full_name $cell] [lindex $arrival 1]
    dict set sink_pins [get_full_name $cell] [list [get_full_name $pin] {*}$arrival]
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        lappend unread [get_full_name $pin]
        continue
    }
    dict set sram_pins [get_full_name $sram] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    dict set late_latency [get_full_name $sram] [lindex $arrival 1]
    dict set sink_pins [get_full_name $sram] [list [get_full_name $pin] {*}$arrival]
}
if {[llength $unread]} {
    puts "clock report: FAIL no $clock_name arrival at [llength $unread] clock pins, first [lrange $unread 0 4]"
    exit 1
}
if {![dict size $latency] || ![dict size $sram_pins]} {
    puts "clock report: FAIL found [dict size $latency] flip-flops and [dict size $sram_pins] SRAMs on $clock_name"
    exit 1
}
puts "clock report: $corner corner, [dict size $latency] flip-flops and [dict size $sram_pins] SRAM clock pins"

# Read the arrival at each engine's clock port
# A module's pin has no arrival of its own in every timer, so the port is read at the cells that it drives
# inside the engine, the earliest early and the latest late arrival among them.
set port_arrivals {}
set engine_names {}
foreach cell [get_cells -quiet u_engine*] {
    if {[get_property $cell is_hierarchical]} {
        lappend engine_names [get_full_name $cell]
    }
}
foreach engine [lsort $engine_names] {
    set early {}
    set late {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/$clock_name]] {
        set name [get_full_name $pin]
        if {$name eq "$engine/$clock_name" || ![string match $engine/* $name]
                || [get_property $pin direction] ne "input"} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend early [lindex $arrival 0]
            lappend late [lindex $arrival 1]
        }
    }
    if {![llength $early]} {
        puts "clock report: FAIL no $clock_name arrival behind the clock port of $engine"
        exit 1
    }
    dict set port_arrivals $engine [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
}

# Sort the flip-flops by level
set groups {}
dict for {name value} $latency {
    dict lappend groups [group_of $name] $value
}
set group_names [lsort [dict keys $groups]]

# Find the registers at each SRAM's pins
set advances {}
dict for {name sram_latency} $sram_pins {
    set sram [get_cells $name]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set neighbours {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
        set cell_name [get_full_name $cell]
        if {[dict exists $latency $cell_name]} {
            lappend neighbours [dict get $latency $cell_name]
        }
    }
    if {![llength $neighbours]} {
        puts "clock report: FAIL no $clock_name register found at the pins of $name"
        exit 1
    }
    lassign [statistics $neighbours] low high mean
    dict set advances $name [list [expr {$mean - $sram_latency}] [llength $neighbours]]
}

# Judge each share
set rows {}
set misses 0
set means {}
foreach group $group_names {
    lassign [statistics [dict get $groups $group]] low high mean spread
    judge "flip-flops within $group" $spread $within_level_allocation at_most
    lappend means $mean
}
lassign [statistics $means] low high mean spread
judge "engine to engine and engines to the top" $spread $between_levels_allocation at_most
dict for {name entry} $advances {
    judge "SRAM $name ahead of its registers" [lindex $entry 0] $sram_advance_allocation at_most
}

set all_sinks [concat [dict values $latency] [dict values $sram_pins]]
lassign [statistics $all_sinks] sink_low sink_high sink_mean skew
set insertion [tcl::mathfunc::max {*}[dict values $late_latency]]
judge "margin below the skew limit" [expr {$skew_limit - $skew}] $margin_allocation at_least
judge "insertion, late arrival" $insertion $insertion_limit at_most
judge "skew over all sinks" $skew $skew_limit at_most

# Write the table
set table [list "$clock_name latency at the $corner corner (ns, midway between early and late arrival)" ""]
lappend table [format "%-12s %7s %8s %8s %8s %8s" group sinks min max mean spread]
foreach group $group_names {
    set values [dict get $groups $group]
    lappend table [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] {*}[statistics $values]]
}
set values [dict values $sram_pins]
lappend table [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" SRAMs [llength $values] {*}[statistics $values]]
lappend table [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" all [llength $all_sinks] $sink_low $sink_high $sink_mean $skew]
lappend table "" [format "%-12s %7s %8s %8s %8s" "clock port" cells early late mean]
dict for {engine arrival} $port_arrivals {
    lassign $arrival early late cells
    lappend table [format "%-12s %7d %8.3f %8.3f %8.3f" $engine $cells $early $late [expr {($early + $late) / 2.0}]]
}
if {[dict size $port_arrivals]} {
    set means [lmap arrival [dict values $port_arrivals] { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }]
    lappend table [format "%-12s %7s %8s %8s %8.3f spread" ports "" "" "" \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
lappend table "" [format "%-72s %9s %9s %s" share measured allocated result]
foreach row $rows {
    lassign $row label measured allocation result
    lappend table [format "%-72s %9.3f %9.3f %s" $label $measured $allocation $result]
}
lappend table "" [format "%-72s %s" SRAM registers]
dict for {name entry} $advances {
    lappend table [format "%-72s %d" $name [lindex $entry 1]]
}
set out [open $report_dir/clock_$corner.rpt w]
puts $out [join $table \n]
close $out

# Write the insertion at every sink
set out [open $report_dir/clock_${corner}_sinks.rpt w]
puts $out "$clock_name insertion at every flip-flop and SRAM clock pin at the $corner corner (ns)"
puts $out [format "%-12s %-96s %8s %8s %8s" group pin early late mean]
foreach name [lsort -dictionary [dict keys $sink_pins]] {
    lassign [dict get $sink_pins $name] pin early late
    puts $out [format "%-12s %-96s %8.3f %8.3f %8.3f" [group_of $name] $pin $early $late [expr {($early + $late) / 2.0}]]
}
close $out
puts [join $table \n]

if {$misses} {
    puts "clock report: FAIL $corner, $misses of [llength $rows] rows missed"
    exit 1
}
puts "clock report: PASS $corner"
