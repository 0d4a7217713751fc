# Subsystem abstract

source [file join [file dirname [info script]] .. common setup.tcl]
set level_set [expr {[info exists ::env(SET)] ? $::env(SET) : "eco"}]
read_db $level_dir/$level_set.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Find the notch
# The notch is the wire blockage that covers every routing layer from a corner of the die.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set routing_layers [lmap layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set notch_layers {}
set notch_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} continue
    dict lappend notch_layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
    lappend notch_obstructions $obstruction
}
set notch {}
dict for {box layers} $notch_layers {
    if {[lsort $layers] eq [lsort $routing_layers]} {
        set notch $box
    }
}
if {$notch eq "" || [dict size $notch_layers] != 1} {
    puts "lef: FAIL no single notch blockage on every routing layer at the lower left corner"
    exit 1
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
lassign $die_box die_x0 die_y0 die_x1 die_y1
puts [format "lef: notch %.2f x %.2f um at the lower left of a %.2f x %.2f um box" \
    [um $notch_x1] [um $notch_y1] [um $die_x1] [um $die_y1]]

# Open the notch to wires
# The blockage only keeps the top's own router out of the demodulator's area. Left in, the abstract would
# close the notch to the chip's wires as well.
foreach obstruction $notch_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Check that the notch holds no shape of the top
# The detailed abstract grows shapes by a few tracks to merge them, so a shape counts from 1 um inside.
set detailed $handoff_dir/tdec_top_detailed.lef.tmp
write_abstract_lef $detailed
set text [read [set channel [open $detailed]]]
close $channel
file delete $detailed
set inside 0
foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)} \
        [string range $text [string first "\n  OBS" $text] end]] {
    if {$x0 < [um $notch_x1] - 1.0 && $y0 < [um $notch_y1] - 1.0} {
        incr inside
    }
}
if {$inside} {
    puts "lef: FAIL $inside shapes of the top lie inside the notch"
    exit 1
}

# Write the abstract, every layer in use closed over the box
set written $handoff_dir/tdec_top.lef.tmp
write_abstract_lef -bloat_occupied_layers $written
set text [read [set channel [open $written]]]
close $channel
file delete $written

# Check the signal pins, on the notch edge or at the west end of the band
set notch_edge [um $notch_x1]
set misplaced {}
set on_notch 0
set on_leg 0
foreach {match name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
    if {![regexp {USE SIGNAL} $body]} continue
    lassign [regexp -inline {RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)} $body] -> x0 y0 x1 y1
    if {$x0 >= $notch_edge && $x0 <= $notch_edge + 2.0 && $y1 <= [um $notch_y1]} {
        incr on_notch
    } elseif {$x0 == [um $die_x0] && $y0 >= [um $notch_y1]} {
        incr on_leg
    } else {
        lappend misplaced $name
    }
}
puts "lef: $on_notch signal pins on the notch edge, $on_leg at the west end of the band"
if {[llength $misplaced] || !$on_notch || !$on_leg} {
    puts "lef: FAIL signal pins off both edges: [lrange $misplaced 0 9]"
    exit 1
}

# Cut the notch out of each layer's blockage
# The written blockage may reach past the die by the rails' half width, so the L follows its extent.
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND tdec_top" $text]
if {$obs_start < 0 || $obs_end < 0} {
    puts "lef: FAIL no OBS section in the written abstract"
    exit 1
}
set shape_lines {}
set layers_closed 0
foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;} \
        [string range $text $obs_start $obs_end]] {
    set corner_x [um $notch_x1]
    set corner_y [um $notch_y1]
    lappend shape_lines "    LAYER $layer ;" \
        "     POLYGON $corner_x $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $corner_y $corner_x $corner_y ;"
    incr layers_closed
}
if {!$layers_closed} {
    puts "lef: FAIL no layer blockage in the written abstract"
    exit 1
}

# Mark the outline on the overlap layer
lassign [lmap value $die_box { um $value }] x0 y0 x1 y1
set corner_x [um $notch_x1]
set corner_y [um $notch_y1]
lappend shape_lines "    LAYER OVERLAP ;" \
    "     POLYGON $corner_x $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $corner_y $corner_x $corner_y ;"
set text "[string range $text 0 $obs_start]  OBS\n[join $shape_lines \n][string range $text $obs_end end]"
set channel [open $handoff_dir/tdec_top.lef w]
puts -nonewline $channel $text
close $channel

# Read the abstract back
read_lef $handoff_dir/tdec_top.lef
set master [[ord::get_db] findMaster tdec_top]
if {$master eq "NULL"} {
    puts "lef: FAIL the written abstract holds no tdec_top"
    exit 1
}
set pins [llength [$master getMTerms]]
set outline_area 0.0
set open_notch 1
foreach box [$master getObstructions] {
    if {[$box xMin] < $notch_x1 && [$box yMin] < $notch_y1} {
        set open_notch 0
    }
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
        set outline_area [expr {$outline_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
}
set expected_area [expr {[um $die_x1] * [um $die_y1] - [um $notch_x1] * [um $notch_y1]}]
puts [format "lef: read back %d pins, outline %.4f mm2, notch open %s" $pins [expr {$outline_area / 1e6}] \
    [expr {$open_notch ? "yes" : "no"}]]
if {$pins != [llength [$block getBTerms]] || !$open_notch || abs($outline_area - $expected_area) > 1.0} {
    puts [format "lef: FAIL read back %d of %d pins, outline %.1f um2 against %.1f" $pins [llength [$block getBTerms]] \
        $outline_area $expected_area]
    exit 1
}
puts "lef: wrote the L outline and $layers_closed layer blockages to $handoff_dir/tdec_top.lef"
