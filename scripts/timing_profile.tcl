# Endpoints by unit and cause

source [file join [file dirname [info script]] .. flow common setup.tcl]

source [file join [file dirname [info script]] setting.tcl]

set stage [setting STAGE place]
set database [setting DB $level_dir/$stage.odb]
set spef [setting SPEF ""]
set report [setting REPORT $level_dir/reports/profile_$stage]
set wire_share_limit [setting WIRE_SHARE 0.25]
set slack_max [setting SLACK_MAX 0.0]
set endpoint_limit [setting ENDPOINTS 0]
foreach path [concat $database $spef] {
    if {![file readable $path]} {
        puts "profile: FAIL missing file $path"
        exit 1
    }
}
file mkdir [file dirname $report]

# Read the level and time it in func as sign-off does
# Unlike the flow's own stage report, scan_en and test_mode keep their case analysis. A routed set is
# timed on its own extraction with propagated clocks.
read_db $database
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$spef ne ""} {
    read_spef $spef
    set wires "extraction $spef"
} else {
    source $platform/setRC.tcl
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/wire_estimates.tcl]} {
        source $::env(PNR_HOOKS)/wire_estimates.tcl
    }
    estimate_parasitics -placement
    set wires "placement estimates"
}
puts "profile: $level $database, constraints $::env(SDC_FUNC), $wires, slow corner"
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

# Facts of one path: slack, unit, cause, ends, stages, wire and data delay, distance and clocks
proc path_facts {path} {
    global wire_share_limit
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
    return [list $slack $unit $cause [get_full_name $end_pin] [get_full_name $start_pin] $stages $wire $data \
        $distance $start_clock $end_clock]
}

proc facts_line {facts} {
    lassign $facts slack unit cause end start stages wire data distance start_clock end_clock
    return [join [list [format %.3f $slack] $unit $cause $end $start $stages [format %.3f $wire] [format %.3f $data] \
        [format %.0f $distance] $start_clock $end_clock] \t]
}

# Collect the worst path of every endpoint within the margin, at most the stated count
# The count applies to each path group, so the paths are cut to it again once sorted.
set group_count [expr {$endpoint_limit > 0 ? $endpoint_limit : 1000000}]
set paths [find_timing_paths -path_delay max -group_path_count $group_count -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
if {$endpoint_limit > 0} {
    set paths [lrange $paths 0 [expr {$endpoint_limit - 1}]]
}
set scope "slack up to $slack_max ns[expr {$endpoint_limit > 0 ? ", the $endpoint_limit worst" : ""}]"
puts "profile: [llength $paths] endpoints at $scope"

set out [open $report.tsv w]
puts $out [join {slack unit cause endpoint startpoint stages wire_ns data_ns distance_um start_clock end_clock} \t]
set groups [dict create]
foreach path $paths {
    set facts [path_facts $path]
    puts $out [facts_line $facts]
    lassign $facts slack unit cause end start stages wire data distance
    set key [list $unit $cause]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack $end $start 0 0.0 0.0]
    }
    lassign [dict get $groups $key] count worst worst_end worst_start stage_max wire_max distance_max
    dict set groups $key [list [incr count] $worst $worst_end $worst_start [expr {max($stage_max, $stages)}] \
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
puts $out "# $level, $scope"
puts $out [join {unit cause endpoints worst_slack worst_endpoint worst_startpoint max_stages max_wire_ns max_distance_um} \t]
foreach row $rows {
    lassign $row unit cause count worst end start stages wire distance
    set line [join [list $unit $cause $count [format %.3f $worst] $end $start $stages [format %.3f $wire] \
        [format %.0f $distance]] \t]
    puts $out $line
    puts "profile: $line"
}
close $out

# Time the consumers of the normalized metrics on their own
# Both recursions subtract state 0 after the state register, so the LLR unit's first stage, the forward-metric
# write data and the bypass register take the subtraction, and state 0 drives it beside the loop itself.
# Only the D pins are taken, because the scan data pins join a register to its chain neighbour.
set named_paths {
    tdec_engine {
        llr_first      u_siso.u_backward.state* u_siso.u_llr.group_q*/D
        abar_mem0      u_siso.u_forward.state*  u_siso.u_fwd_mem0.wdata_q*/D
        abar_mem1      u_siso.u_forward.state*  u_siso.u_fwd_mem1.wdata_q*/D
        abar_mem2      u_siso.u_forward.state*  u_siso.u_fwd_mem2.wdata_q*/D
        abar_mem3      u_siso.u_forward.state*  u_siso.u_fwd_mem3.wdata_q*/D
        bypass         u_siso.u_forward.state*  u_siso.bypass*/D
        forward_loop   u_siso.u_forward.state*  u_siso.u_forward.state*/D
        backward_loop  u_siso.u_backward.state* u_siso.u_backward.state*/D
    }
}
set named_rows {}
if {[dict exists $named_paths $level]} {
    set out [open $report.named.tsv w]
    puts $out [join {path slack unit cause endpoint startpoint stages wire_ns data_ns distance_um start_clock end_clock} \t]
    set summary [open $report.named w]
    puts $summary "# $level, worst path of each endpoint from the named start registers, slack up to $slack_max ns counted"
    puts $summary [join {path endpoints within worst_slack worst_endpoint worst_startpoint stages wire_ns cause} \t]
    foreach {name from to} [dict get $named_paths $level] {
        set starts [get_cells -quiet $from]
        set ends [get_pins -quiet $to]
        if {[llength $starts] == 0 || [llength $ends] == 0} {
            puts "profile: FAIL named path $name matches no register ($from to $to)"
            exit 1
        }
        set named [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $named] == 0} {
            puts "profile: FAIL named path $name has no timed path ($from to $to)"
            exit 1
        }
        set within 0
        foreach path $named {
            set facts [path_facts $path]
            puts $out "$name\t[facts_line $facts]"
            if {[lindex $facts 0] <= $slack_max} {
                incr within
            }
        }
        set worst [path_facts [lindex $named 0]]
        lassign $worst slack unit cause end start stages wire
        set line [join [list $name [llength $named] $within [format %.3f $slack] $end $start $stages [format %.3f $wire] \
            $cause] \t]
        puts $summary $line
        puts "profile: named $line"
        lappend named_rows [list $name $from $end]
    }
    close $out
    close $summary
}

# Keep the worst path of each group and each named path in full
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
foreach row $named_rows {
    lassign $row name from end
    puts $out "== named $name"
    with_output_to_variable text [list report_checks -path_delay max -from [get_cells $from] -to [get_pins $end] \
        -fields {cap slew fanout} -digits 3]
    puts $out $text
}
close $out
puts "profile: wrote $report.tsv, $report.groups[expr {[llength $named_rows] ? ", $report.named" : ""}] and $report.paths.rpt"
