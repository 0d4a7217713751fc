# Routing of touched nets with the other wires held

# Route the touched nets of an ECO, holding every other wire near them
# touched maps net names to nets, added lists the new cells, margin is in um. The reports take the
# stage's name. Returns the signal nets left without wires and the nets left free.
proc route_held_nets {stage touched added margin_um} {
    global level_dir signal_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Note the region of each touched net, and remove its wire
    set margin [expr {round($margin_um * $dbu)}]
    set regions {}
    dict for {name net} $touched {
        set boxes [lmap iterm [$net getITerms] { spare_box [[$iterm getInst] getBBox] }]
        if {[$net getWire] ne "NULL"} {
            lappend boxes [spare_box [[$net getWire] getBBox]]
            odb::dbWire_destroy [$net getWire]
        }
        lassign [box_union $boxes] x0 y0 x1 y1
        lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    global_route -end_incremental

    # Hold the wires of every other net near the touched ones
    # The router moves neighbouring wires, the clock's included, whatever their wire type. Each such net
    # is made special for the routing, its wires copied as special wires, and its own wire set aside;
    # afterwards the wire goes back unchanged and the copies are removed.
    # A net with Metal1 or Via1 inside a new cell is left free too: held there, it shuts the cell's pins
    # in. The clear spots leave none, unless a cell found no clear spot within reach.
    set cell_tile [expr {round(10.0 * $dbu)}]
    set cell_boxes {}
    foreach inst $added {
        clear_add_box cell_boxes $cell_tile {*}[spare_box [$inst getBBox]]
    }
    set held {}
    set freed {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {![box_near [spare_box [$wire getBBox]] $regions]} continue
        set copies {}
        set crossing 0
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            lassign [spare_box [$shape getBox]] x0 y0 x1 y1
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend copies [list via $via {*}[$shape getViaXY]]
                set low [expr {[[$via getBottomLayer] getName] eq "Metal1"}]
            } else {
                set layer [$shape getTechLayer]
                lappend copies [list box $layer $x0 $y0 $x1 $y1]
                set low [expr {[$layer getName] eq "Metal1"}]
            }
            if {$low && [clear_overlaps $x0 $y0 $x1 $y1 $cell_boxes $cell_tile {}]} {
                set crossing 1
                break
            }
        }
        if {$crossing} {
            lappend freed [$net getName]
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach copy $copies {
            if {[lindex $copy 0] eq "via"} {
                lassign $copy kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $copy kind layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        $net setSpecial
        $wire detach
        lappend held $net $wire
    }
    puts "$stage: [expr {[llength $held] / 2}] nets held, [llength $freed] left free where they cross a new cell"
    set out [open $level_dir/reports/${stage}_freed.txt w]
    puts $out [join $freed \n]
    close $out

    # Route the touched nets
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $level_dir/reports/${stage}_violations.rpt

    # Give the held nets their own wires back
    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    check_antennas -report_file $level_dir/reports/${stage}_antennas.rpt

    # Count the signal nets that the router left without wires
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set out [open $level_dir/reports/${stage}_routing.rpt w]
    puts $out "unrouted_nets [llength $unrouted]"
    foreach name $unrouted {
        puts $out "unrouted $name"
    }
    close $out
    puts "$stage: [llength $unrouted] signal nets unrouted"
    return [list $unrouted $freed]
}
