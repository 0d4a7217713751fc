# Scan pin stages

# Fix each stage of the top beside its scan pin
# Left to global placement, a stage may sit anywhere along the 1 to 2.5 mm net to its engine, and the pin
# path then keeps part of that wire. Fixed beside the pin, the stage puts the whole wire on a flop-to-flop
# path. The engine has no stages.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center_of {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the scan port on a net, through any buffers between
proc scan_port_of {net direction} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_* [$bterm getName]] && [$bterm getIoType] eq $direction} {
                return $bterm
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} continue
            if {$direction eq "INPUT" && [$iterm isOutputSignal]} {
                set next [[$inst findITerm A] getNet]
            } elseif {$direction eq "OUTPUT" && [$iterm isInputSignal]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Pair each stage with its pin
# A head stage takes its pin from scan_in on D, a tail stage drives scan_out from Q.
set stages {}
set taken {}
foreach inst [$block getInsts] {
    if {![is_scan_stage [$inst getName]]} continue
    set bterm [scan_port_of [[$inst findITerm D] getNet] INPUT]
    if {$bterm eq ""} {
        set bterm [scan_port_of [[$inst findITerm Q] getNet] OUTPUT]
    }
    if {$bterm eq ""} {
        error "scan stage [$inst getName] reaches no scan pin"
    }
    if {[dict exists $taken [$bterm getName]]} {
        error "scan stages [dict get $taken [$bterm getName]] and [$inst getName] share [$bterm getName]"
    }
    dict set taken [$bterm getName] [$inst getName]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend stages [list $inst $bterm {*}[center_of $pin_box]]
}
if {![llength $stages]} {
    puts "scan stages: none on $level"
    return
}

# Keep clear of cells that are already fixed
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_at {x0 y0 x1 y1} {
    global occupied
    foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Take the nearest free site in a row at the set distance from the pin, pin by pin up the edge
lassign $scan_stage_distance near far
foreach stage [lsort -real -index 3 $stages] {
    lassign $stage inst bterm pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set dy [expr {($y + $height / 2.0) / $dbu - $pin_y}]
        if {abs($dy) > $far} continue
        set site [[$row getSite] getWidth]
        set first [expr {int(ceil((($pin_x - $far) * $dbu - $width / 2.0 - [$row_box xMin]) / $site))}]
        set last [expr {int(floor((($pin_x + $far) * $dbu - $width / 2.0 - [$row_box xMin]) / $site))}]
        for {set step [expr {max(0, $first)}]} {$step <= $last} {incr step} {
            set x [expr {[$row_box xMin] + $step * $site}]
            if {$x + $width > [$row_box xMax]} break
            set distance [expr {hypot(($x + $width / 2.0) / $dbu - $pin_x, $dy)}]
            if {$distance < $near || $distance > $far} continue
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {![free_at $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
            set best [list $distance $x $y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "no free site for scan stage [$inst getName] within $far um of [$bterm getName]"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "scan stage %s fixed %.1f um from %s" [$inst getName] $distance [$bterm getName]]
}
puts "scan stages: [llength $stages] fixed beside their pins"
