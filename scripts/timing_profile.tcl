# Failing endpoints by unit and cause

source [file join [file dirname [info script]] .. flow common setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$level_dir/reports/profile_$stage"}]
set wire_share_limit [expr {[info exists ::env(WIRE_SHARE)] ? $::env(WIRE_SHARE) : 0.25}]

# Read the placed level and time it in func as sign-off does
# Unlike the flow's own stage report, scan_en and test_mode keep their case analysis.
read_db $level_dir/$stage.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/wire_estimates.tcl]} {
    source $::env(PNR_HOOKS)/wire_estimates.tcl
}
estimate_parasitics -placement
puts "profile: $level $stage, constraints $::env(SDC_FUNC), slow corner"
report_worst_slack -max -digits 3
report_tns -digits 3

set block [ord::get_db_block]

# Unit of an instance: its leading u_ names, at most two deep
proc unit_of {name} {
    set parts {}
    foreach part [split $name .] {
        if {![regexp {^u_[A-Za-z0-9_]+$} $part] || [llength $parts] == 2} break
        lappend parts $part
    }
    if {[llength $parts] == 0} {
        return "(level)"
    }
    return [join $parts .]
}

# Kind of the object at a path end: port, sram, block, clock_gate or cell
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        return sram
    }
    if {[string match tdec_engine* $master]} {
        return block
    }
    if {[regexp {^sg13g2_s?lgcp} $master]} {
        return clock_gate
    }
    return cell
}

proc end_location {pin} {
    global block
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}

proc end_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_property $pin instance]]
}

# Collect the worst path of every failing endpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -sort_by_slack]
puts "profile: [llength $paths] failing endpoints"

set out [open $report.tsv w]
puts $out [join {slack unit cause endpoint startpoint stages wire_ns data_ns distance_um start_clock end_clock} \t]
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set end_kind [end_kind $end_pin]
    set start_kind [end_kind $start_pin]

    # Split the data path into cell and wire delay
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set previous $first
    set wire 0.0
    set stages 0
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        } else {
            incr stages
        }
        set previous $arrival
    }
    set data [expr {$previous - $first}]
    lassign [end_location $start_pin] x0 y0
    lassign [end_location $end_pin] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_full_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_full_name $end_clock]}]

    # Unit of the end inside the level, or of the start where the end is a port or a block pin
    set end_unit [unit_of [end_name $end_pin]]
    set start_unit [unit_of [end_name $start_pin]]
    if {$end_kind in {port block}} {
        set unit $start_unit
    } else {
        set unit $end_unit
    }
    if {$end_kind eq "block" || $start_kind eq "block"} {
        set unit [unit_of [end_name [expr {$end_kind eq "block" ? $end_pin : $start_pin}]]]
    }

    # Cause, the first that applies
    if {"port" in [list $start_kind $end_kind] || "block" in [list $start_kind $end_kind]} {
        set cause port
    } elseif {"sram" in [list $start_kind $end_kind]} {
        set cause sram
    } elseif {$end_kind eq "clock_gate" || $start_clock ne $end_clock} {
        set cause clock
    } elseif {$data > 0 && $wire / $data >= $wire_share_limit} {
        set cause wire
    } else {
        set cause depth
    }

    puts $out [join [list [format %.3f $slack] $unit $cause [get_full_name $end_pin] [get_full_name $start_pin] $stages \
        [format %.3f $wire] [format %.3f $data] [format %.0f $distance] $start_clock $end_clock] \t]
    set key [list $unit $cause]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name $end_pin] [get_full_name $start_pin] 0 0.0 0.0]
    }
    lassign [dict get $groups $key] count worst end start stage_max wire_max distance_max
    dict set groups $key [list [incr count] $worst $end $start [expr {max($stage_max, $stages)}] \
        [expr {max($wire_max, $wire)}] [expr {max($distance_max, $distance)}]]
}
close $out

# Write the groups, worst first
set rows {}
dict for {key value} $groups {
    lappend rows [concat $key $value]
}
set rows [lsort -real -index 3 $rows]
set out [open $report.groups w]
puts $out [join {unit cause endpoints worst_slack worst_endpoint worst_startpoint max_stages max_wire_ns max_distance_um} \t]
foreach row $rows {
    lassign $row unit cause count worst end start stages wire distance
    set line [join [list $unit $cause $count [format %.3f $worst] $end $start $stages [format %.3f $wire] \
        [format %.0f $distance]] \t]
    puts $out $line
    puts "profile: $line"
}
close $out

# Keep the worst path of each group in full
set out [open $report.paths.rpt w]
foreach row $rows {
    lassign $row unit cause count worst end
    puts $out "== $unit $cause, $count endpoints"
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
        set pin [get_ports $end]
    }
    with_output_to_variable text [list report_checks -path_delay max -to $pin -fields {cap slew fanout} -digits 3]
    puts $out $text
}
close $out
puts "profile: wrote $report.tsv, $report.groups and $report.paths.rpt"
