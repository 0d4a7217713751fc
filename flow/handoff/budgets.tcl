# Engine port budgets, derived and measured

source [file join [file dirname [info script]] .. .. scripts flat_session.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set engine_sdc $handoff_dir/tdec_engine_func.sdc
require_file $engine_sdc

# Read the engine's port delays
# The engine's written constraints hold every delay as a number with the register whose clock arrival it
# counts from, so the budget follows this layout's tree as sign-off sees it.
set channel [open $engine_sdc]
set sdc_text [read $channel]
close $channel
set periods {}
foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $sdc_text] {
    dict set periods $name $period
}
set delays {}
set reference_pins {}
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
foreach {line direction value clock side reference port} [regexp -all -inline -line $delay_pattern $sdc_text] {
    regsub {\[[0-9]+\]$} $port {} group
    dict set delays [list $group $direction $clock] $side $port $value
    if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $reference} {
        puts "budgets: FAIL $clock delays count from more than one register in $engine_sdc"
        exit 1
    }
    dict set reference_pins $clock $reference
}
set delay_lines [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $sdc_text]]
set parsed [llength [regexp -all -inline -line $delay_pattern $sdc_text]]
if {![dict size $delays] || ![dict size $periods] || $parsed != 7 * $delay_lines} {
    puts "budgets: FAIL read [dict size $periods] clocks and [expr {$parsed / 7}] of $delay_lines port delays from $engine_sdc"
    exit 1
}

# Read a pin's early and late time on one clock's rising edge
# Arrivals take the earlier and the later edge of the data, required times the tighter one of each. An
# edge that does not reach the pin reads ---.
proc pin_times {command pin clock} {
    with_output_to_variable text [list $command -digits 4 $pin]
    set number {(-?[0-9.]+|---)}
    set pattern "\\($clock \\^\\) r $number:$number f $number:$number"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ---]
    set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
    if {![llength $early] || ![llength $late]} {
        return {}
    }
    if {$command eq "report_arrival"} {
        return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]
}

# Find each engine's reference arrival, midway between early and late
set reference_arrival {}
dict for {clock reference} $reference_pins {
    foreach engine $engines {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $engine/$reference]]
        set times [expr {[llength $pin] ? [pin_times report_arrival $pin $clock] : {}}]
        if {$times eq ""} {
            puts "budgets: FAIL no $clock arrival at the reference register $engine/$reference"
            exit 1
        }
        dict set reference_arrival $engine $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
}

# Derive each group's budget from the engine's delays
# Inputs must arrive within the input delays after the reference arrival. Outputs are valid the period less
# the maximum output delay after it, and held until the negative minimum delay.
set derived {}
dict for {key sides} $delays {
    lassign $key group direction clock
    set period [dict get $periods $clock]
    set maximum [tcl::mathfunc::max {*}[dict values [dict get $sides max]]]
    set minimum [tcl::mathfunc::min {*}[dict values [dict get $sides min]]]
    if {$direction eq "input"} {
        dict set derived $key [list $period $maximum $minimum [expr {$period - $maximum}] $maximum $maximum $minimum]
    } else {
        dict set derived $key [list $period $maximum $minimum [expr {$period - $maximum}] $maximum \
            [expr {$period - $maximum}] [expr {0.0 - $minimum}]]
    }
}

# Measure each group at every engine
# Inputs give their latest and earliest arrival, outputs the earliest setup and latest hold required time
# that the top sets at the pin, all from the reference arrival.
set rows {}
set untimed 0
foreach engine $engines {
    dict for {key budget} $derived {
        lassign $key group direction clock
        lassign $budget period maximum minimum engine_share top_share late_budget early_budget
        set ports [dict keys [dict get $delays $key max]]
        set late {}
        set early {}
        foreach port $ports {
            set pin [get_pins [string map {[ \\[ ] \\]} $engine/$port]]
            if {$direction eq "input"} {
                set times [pin_times report_arrival $pin $clock]
            } else {
                set times [pin_times report_required $pin $clock]
            }
            if {$times eq ""} continue
            lappend early [lindex $times 0]
            lappend late [lindex $times 1]
        }
        set zero [dict get $reference_arrival $engine $clock]
        if {[llength $late] != [llength $ports]} {
            incr untimed
            lappend rows [list $engine $group $direction $clock [llength $ports] $late_budget untimed {} $early_budget untimed {}]
            continue
        }
        if {$direction eq "input"} {
            set late_measured [expr {[tcl::mathfunc::max {*}$late] - $zero}]
            set early_measured [expr {[tcl::mathfunc::min {*}$early] - $zero}]
            set late_margin [expr {$late_budget - $late_measured}]
            set early_margin [expr {$early_measured - $early_budget}]
        } else {
            set late_measured [expr {[tcl::mathfunc::min {*}$late] - $zero}]
            set early_measured [expr {[tcl::mathfunc::max {*}$early] - $zero}]
            set late_margin [expr {$late_measured - $late_budget}]
            set early_margin [expr {$early_budget - $early_measured}]
        }
        lappend rows [list $engine $group $direction $clock [llength $ports] $late_budget $late_measured $late_margin \
            $early_budget $early_measured $early_margin]
    }
}

# Write the table
set table [list "Engine port budgets at the $corner corner, functional mode (ns, from the clock arrival at the engine's reference register)" ""]
lappend table "Derived from the engine's constraints ($engine_sdc)" ""
lappend table [format "%-16s %-6s %-9s %7s %9s %9s %12s %9s" group dir clock period max_delay min_delay engine_share top_share]
dict for {key budget} $derived {
    lassign $key group direction clock
    lassign $budget period maximum minimum engine_share top_share
    lappend table [format "%-16s %-6s %-9s %7.3f %9.3f %9.3f %12.3f %9.3f" $group [dict get {input in output out} $direction] $clock \
        $period $maximum $minimum $engine_share $top_share]
}
lappend table "" "Measured on the routed layout by flat timing of both levels" \
    "Inputs: latest and earliest arrival at the pin. Outputs: earliest setup and latest hold required time at the pin." \
    "A margin is positive where the layout keeps within the budget." ""
lappend table [format "%-10s %-16s %-6s %-9s %5s %9s %9s %9s %9s %9s %9s" engine group dir clock bits \
    late_budget late late_margin early_budget early early_margin]
foreach row $rows {
    lassign $row engine group direction clock bits late_budget late_measured late_margin early_budget early_measured early_margin
    set values {}
    foreach value [list $late_budget $late_measured $late_margin $early_budget $early_measured $early_margin] {
        if {[string is double -strict $value]} {
            set value [format %.3f $value]
        }
        lappend values $value
    }
    lappend table [format "%-10s %-16s %-6s %-9s %5d %9s %9s %9s %9s %9s %9s" $engine $group \
        [dict get {input in output out} $direction] $clock $bits {*}$values]
}
lappend table "" "Reference arrival (ns, midway between early and late)"
dict for {engine clocks} $reference_arrival {
    dict for {clock value} $clocks {
        lappend table [format "%-10s %-9s %-64s %8.3f" $engine $clock [dict get $reference_pins $clock] $value]
    }
}
set out [open $handoff_dir/port_budgets_$corner.txt w]
puts $out [join $table \n]
close $out
puts [join $table \n]
puts "budgets: wrote $handoff_dir/port_budgets_$corner.txt, [llength $rows] groups, $untimed untimed"
