# Flat timing across both levels

source [file join [file dirname [info script]] flat_session.tcl]

proc last_number {text what} {
    if {![regexp {(-?[0-9]+\.?[0-9]*(e-?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        puts "flat timing: FAIL unparsed $what report: [string trim $text]"
        exit 1
    }
    return $value
}

proc path_slack {report what} {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        puts "flat timing: FAIL no path found for $what"
        exit 1
    }
    return $slack
}

proc boundary_tns {pins side cap} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count $cap -endpoint_path_count 1 \
        -slack_max 0.0]
    if {[llength $paths] >= $cap} {
        puts "flat timing: FAIL more than $cap failing endpoints through one engine boundary"
        exit 1
    }
    set total 0.0
    foreach path $paths {
        set total [expr {$total + min(0.0, [get_property $path slack])}]
    }
    return $total
}

# Report the worst paths
set prefix $report_dir/flat_$run_name
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $prefix.hold.rpt

# Read the worst slack and the totals
# Commands to capture are passed as lists, because sta runs them in a scope of its own where this script's
# variables are unknown.
set results {}
foreach {side check} {max setup min hold} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 3]
    with_output_to_variable total [list report_tns -$side -digits 3]
    dict set results ${check}_wns [last_number $worst "$check worst slack"]
    dict set results ${check}_tns [last_number $total "$check total negative slack"]
}

# Report the worst paths through engine ports
set engine_ports {}
foreach engine $engines {
    lappend engine_ports {*}[get_pins $engine/*]
}
foreach {side check} {max setup min hold} {
    with_output_to_variable crossing [list report_checks -path_delay $side -through $engine_ports \
        -group_path_count 20 -sort_by_slack -digits 3]
    set out [open $prefix.ports_$check.rpt w]
    puts $out $crossing
    close $out
    dict set results ports_${check}_wns [path_slack $crossing "$check through engine ports"]
}

# Report the worst paths across each engine boundary
# The totals count each endpoint once, by its worst path through that engine's ports.
set endpoint_cap 100000
foreach engine $engines {
    set pins [get_pins $engine/*]
    foreach {side check} {max setup min hold} {
        with_output_to_variable crossing [list report_checks -path_delay $side -through $pins \
            -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3]
        set out [open $prefix.$engine.$check.rpt w]
        puts $out $crossing
        close $out
        dict set results ${engine}_${check}_wns [path_slack $crossing "$check through $engine ports"]
        dict set results ${engine}_${check}_tns [format %.3f [boundary_tns $pins $side $endpoint_cap]]
    }
}

# Judge every check at this corner
set misses {}
dict for {name value} $results {
    if {[string match *_wns $name] && $value < 0} {
        lappend misses $name
    }
}
foreach engine $engines {
    puts [format "flat timing: %s %s boundary setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $run_label $engine \
        [dict get $results ${engine}_setup_wns] [dict get $results ${engine}_setup_tns] \
        [dict get $results ${engine}_hold_wns] [dict get $results ${engine}_hold_tns]]
}
set line [format "flat timing: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, engine ports setup %.3f hold %.3f ns" \
    $run_label [dict get $results setup_wns] [dict get $results setup_tns] [dict get $results hold_wns] \
    [dict get $results hold_tns] [dict get $results ports_setup_wns] [dict get $results ports_hold_wns]]
puts $line
set out [open $prefix.summary w]
puts $out $line
dict for {name value} $results {
    puts $out "$name $value"
}
if {[llength $misses]} {
    puts $out "verdict FAIL [join $misses ,]"
    close $out
    puts "flat timing: FAIL $run_label, negative slack in [join $misses {, }]"
    exit 1
}
puts $out "verdict PASS"
close $out
puts "flat timing: PASS $run_label"
