# Flat slack through each engine port group and at the top's scan pins

source [file join [file dirname [info script]] flat_session.tcl]

set prefix $report_dir/ports_$run_name
set port_groups {
    dispatch {disp_valid disp_ready disp_last disp_data[*]}
    result   {res_valid res_ready res_last res_status res_data[*]}
    ring     {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    scan     {scan_in[*] scan_out[*]}
    reset    {core_rst_n ring_rst_n}
}

# Worst slack of the paths that the command line selects, or "none"
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Report each group of each engine
set out [open $prefix.tsv w]
puts $out [join {engine group setup_slack hold_slack worst_setup_path} \t]
foreach engine $engines {
    foreach {group patterns} $port_groups {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $engine/$pattern]
        }
        if {[llength $pins] == 0} {
            puts "ports: FAIL no pins of group $group on $engine"
            exit 1
        }
        set setup [worst_slack -through $pins -path_delay max]
        set hold [worst_slack -through $pins -path_delay min]
        set worst_path -
        if {$setup ne "none"} {
            set path [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0]
            set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        puts $out [join [list $engine $group $setup $hold $worst_path] \t]
        puts "ports: $run_label $engine $group setup $setup hold $hold, worst setup path $worst_path"
    }
}

# Report the top's scan pins, one line a pin
set failing_in 0
set failing_out 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set setup [worst_slack -from $port -path_delay max]
        set hold [worst_slack -from $port -path_delay min]
    } else {
        set setup [worst_slack -to $port -path_delay max]
        set hold [worst_slack -to $port -path_delay min]
    }
    puts $out [join [list top $name $setup $hold -] \t]
    if {$setup ne "none" && $setup < 0} {
        if {[string match scan_in* $name]} {
            incr failing_in
        } else {
            incr failing_out
        }
    }
    puts "ports: $run_label top $name setup $setup hold $hold"
}
close $out
puts "ports: $run_label top scan pins failing setup, $failing_in scan_in and $failing_out scan_out"

# Keep the worst scan path of each engine in full
set out [open $prefix.scan.rpt w]
foreach engine $engines {
    set pins [get_pins [list $engine/scan_in* $engine/scan_out*]]
    with_output_to_variable text [list report_checks -path_delay max -through $pins -fields {cap slew fanout} \
        -digits 3]
    puts $out "== $engine"
    puts $out $text
}
close $out
puts "ports: wrote $prefix.tsv and $prefix.scan.rpt"
