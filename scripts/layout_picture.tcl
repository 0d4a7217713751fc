# Layout picture

# Check the inputs
foreach name {LEVEL DEF PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "picture: $name is not set"
    }
}
set level $::env(LEVEL)
set lefs {}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lappend lefs $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {512x64 512x32 64x64} {
    lappend lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
if {$level eq "tdec_top"} {
    if {![info exists ::env(ENGINE_ABSTRACT)]} {
        error "picture: ENGINE_ABSTRACT is not set"
    }
    lappend lefs $::env(ENGINE_ABSTRACT)/tdec_engine.lef
} elseif {$level ne "tdec_engine"} {
    error "picture: unknown level $level"
}
foreach file [concat $lefs [list $::env(DEF)]] {
    if {![file readable $file]} {
        error "picture: missing input $file"
    }
}

# Read the layout
puts "picture: reading [file tail $::env(DEF)]"
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Draw cells and macro outlines without fill, blockages, wires or power grid
# Wires and straps would hide the cells, and the viewer draws a supply pin that spans many straps as a bar
# to the nearest die edge, which looks like metal over an engine where there is none.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Units and their highlight groups
# The viewer has eight highlight groups with fixed colors, so group 1 is kept for the ECO cells.
# Cells that the router or the tree builder added keep the plain cell color.
set group_colors {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 5 #00a000 6 #c040c0 7 #4060ff}
set eco_group 1
if {$level eq "tdec_engine"} {
    set unit_groups {u_siso 4 u_input 2 u_ctrl 3 u_load 0 u_out 7 u_perm 5 u_ring_node 6}
} else {
    set unit_groups {u_in 2 u_dispatch 3 u_merge 0 u_regs 4 u_ring_node 6}
}

# Sort the instances
set macros {}
set spare_cells {}
set eco_cells {}
set named {}
array set unit_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match spare_* $name]} {
        lappend spare_cells $inst
    } elseif {[string match eco11_* $name]} {
        lappend eco_cells $inst
    } elseif {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
        if {[dict exists $unit_groups $unit]} {
            set unit_of($inst) $unit
            lappend named $inst
        }
    }
}

# Give unnamed logic the unit of its nearest named register
# Synthesis names only the registers after their unit, so a breadth-first walk over signal nets spreads
# each unit to the gates around it. Wide nets such as resets and scan enable are not walked, since they
# would join every unit in one step.
set front $named
while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
        set unit $unit_of($inst)
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 16} {
                continue
            }
            foreach pin $pins {
                set other [$pin getInst]
                if {[info exists unit_of($other)]} {
                    continue
                }
                set other_name [$other getName]
                set other_master [$other getMaster]
                if {[$other_master isBlock] || [string first . $other_name] > 0
                    || [string match spare_* $other_name] || [string match eco11_* $other_name]} {
                    continue
                }
                set unit_of($other) $unit
                lappend next $other
            }
        }
    }
    set front $next
}

# Highlight the units
set neutral_pattern {^(clkbuf|clkload|rebuffer|hold|fanout|input|output|load_slew|max_cap|remap|split|wire|engine_diode|engine_clock_delay|ANTENNA)}
array set unit_count {}
set neutral 0
foreach inst [array names unit_of] {
    set name [$inst getName]
    if {[regexp $neutral_pattern $name]} {
        incr neutral
        continue
    }
    set unit $unit_of($inst)
    gui::highlight_inst $name [dict get $unit_groups $unit]
    incr unit_count($unit)
}
foreach {unit group} $unit_groups {
    set count [expr {[info exists unit_count($unit)] ? $unit_count($unit) : 0}]
    puts [format "picture: unit %-12s %6d cells, highlight group %d" $unit $count $group]
}
puts "picture: [llength [array names unit_count]] units colored, $neutral buffers among them drawn plain"

# Size the picture to its long side in pixels, with room on the right for the legend
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1600}]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set legend_width [expr {0.22 * $width}]
set resolution [expr {max($width + $legend_width, $height) / double($pixels)}]
set label_size [expr {$pixels > 1200 ? 12 : 9}]
set area [list [expr {[$die xMin] / double($dbu) - 20}] [expr {[$die yMin] / double($dbu) - 20}] \
    [expr {[$die xMax] / double($dbu) + $legend_width}] [expr {[$die yMax] / double($dbu) + 20}]]

# Label the macros with their short names
# A memory wrapper holds its macro as u_macro, so the wrapper name is the one to show.
set index 0
foreach inst $macros {
    set parts [split [$inst getName] .]
    if {[lindex $parts end] eq "u_macro" && [llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Stagger the names of narrow macros, which stand side by side and are narrower than their names
    if {[$box getDX] / double($dbu) / $resolution < 8 * $label_size} {
        set y [expr {$y + ($index % 2 ? -0.06 : 0.06) * [$box getDY] / $dbu}]
        incr index
    }
    gui::add_label $x $y [lindex $parts end] center white $label_size
}
puts "picture: [llength $macros] macros labelled"

# Frame and name each spare cluster
# Spare cells are named spare_<cluster>_<cell>, so the cluster name ends at the second underscore.
# The viewer has no Tcl command for a rectangle, so the frame is a square glyph sized in pixels
# to cover the cluster, and never smaller than three text heights.
set spare_color white
array set cluster_box {}
foreach inst $spare_cells {
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
        error "picture: spare cell [$inst getName] names no cluster"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists cluster_box($cluster)]} {
        lassign $cluster_box($cluster) x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set cluster_box($cluster) $edges
}
foreach cluster [lsort [array names cluster_box]] {
    lassign $cluster_box($cluster) x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set side [expr {max($x1 - $x0, $y1 - $y0) / double($dbu) / $resolution + 8}]
    set side [expr {int(max($side, 3 * $label_size))}]
    gui::add_label $x $y "\u25a1" center $spare_color $side
    gui::add_label $x [expr {$y + ($side / 2.0 + 2) * $resolution}] $cluster "bottom center" $spare_color $label_size
}
puts "picture: [llength [array names cluster_box]] spare clusters of [llength $spare_cells] cells"

# Mark the ECO cells
foreach inst $eco_cells {
    gui::highlight_inst [$inst getName] $eco_group
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "\u25c6" center [dict get $group_colors $eco_group] [expr {2 * $label_size}]
}
puts "picture: [llength $eco_cells] ECO cells"

# Mark the spares that a later ECO wired into the logic
# A spare in use has an input on a net other than its cluster's ties. The spare flops' clock and scan
# pins are on the clock tree and the chains from the start, so they do not count.
set used_color #ff7f00
set used_spares 0
foreach inst $spare_cells {
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match spare_*_low [$net getName]]
            || [string match spare_*_high [$net getName]]} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD} && [string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set used 1
    }
    if {!$used} continue
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "\u25cf" center $used_color [expr {2 * $label_size}]
    incr used_spares
}
puts "picture: $used_spares spares in use"

# Write the legend beside the die
set x [expr {[$die xMax] / double($dbu) + 0.06 * $width}]
set y [expr {[$die yMax] / double($dbu) - 0.02 * $height}]
set step [expr {($label_size + 8) * $resolution}]
foreach {unit group} $unit_groups {
    gui::add_label $x $y $unit "left center" [dict get $group_colors $group] $label_size
    set y [expr {$y - $step}]
}
gui::add_label $x $y "other cells" "left center" #a0a0a0 $label_size
set y [expr {$y - 2 * $step}]
gui::add_label $x $y "\u25a1 spare cluster" "left center" $spare_color $label_size
set y [expr {$y - $step}]
gui::add_label $x $y "\u25c6 ECO cell" "left center" [dict get $group_colors $eco_group] $label_size
set y [expr {$y - $step}]
gui::add_label $x $y "\u25cf spare in use" "left center" $used_color $label_size

save_image -area $area -resolution $resolution $::env(PNG)
puts "picture: wrote $::env(PNG)"
