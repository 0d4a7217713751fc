# Top outline, notch, engines and burst store

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site $site_name]

proc um {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Find the engines and the burst store
foreach {name place side} $engines {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tdec_engine"} {
        error "no engine $name"
    }
    dict set engine_inst $name $inst
}
set engine_master [[dict get $engine_inst u_engine0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
foreach {pattern side} $stores {
    dict set store_inst $pattern [find_macro $pattern RM_IHPSG13_1P_512x64_c2_bm_bist]
}
set store_width [expr {[[[dict get $store_inst [lindex $stores 0]] getMaster] getHeight] / double($dbu)}]

# Derive the box, band, top block and notch
set box_width [expr {3 * $engine_width + 2 * $channel}]
set box_height [expr {2 * $engine_height + $band_height + 2 * $edge_margin}]
set row_y [expr {$box_height - $edge_margin - $engine_height}]
set band_y [expr {$row_y - $band_height}]
set block_x1 [expr {$box_width - $engine_width - $channel}]

# Size the top block so that the notch under the band is the planned share of the box
set site_width [expr {[$site getWidth] / double($dbu)}]
set block_x0 [expr {floor($notch_share * $box_width * $box_height / $band_y / $site_width) * $site_width}]
set block_width [expr {$block_x1 - $block_x0}]
if {$block_width < 2 * ($store_width + $macro_halo)} {
    error [format "top block of %.1f um cannot hold the burst store" $block_width]
}
set notch [list 0.0 0.0 $block_x0 $band_y]
set notch_area [expr {$block_x0 * $band_y}]
puts [format "top box %.2f x %.2f um (%.3f:1), top block %.2f um, notch %.2f x %.2f um (%.1f%% of the box), outline %.3f mm2" \
    $box_width $box_height [expr {$box_width / $box_height}] $block_width $block_x0 $band_y \
    [expr {100.0 * $notch_area / ($box_width * $box_height)}] \
    [expr {($box_width * $box_height - $notch_area) / 1e6}]]

# Count the spare clusters and the ring pair that placement adds
set cell_area [spare_logic_area]
set spare_clusters [spare_cluster_count $cell_area]
puts [format "top cell area %.0f um2 and %d spare clusters with the ring pair of %.0f um2" $cell_area $spare_clusters \
    [expr {$spare_clusters * [spare_cluster_area] + [spare_cluster_area $spare_ring_cells]}]]

initialize_floorplan -die_area [list 0 0 $box_width $box_height] -core_area [list 0 0 $box_width $box_height] \
    -site $site_name
source $flow_dir/floorplan/tracks.tcl

# Place the engines, ports toward the band
set keepouts {}
foreach {name place side} $engines {
    set inst [dict get $engine_inst $name]
    if {$place eq "leg"} {
        set x [expr {$box_width - $engine_width}]
        set y [expr {$band_y - $engine_height}]
    } else {
        set x [expr {$place * ($engine_width + $channel)}]
        set y $row_y
    }
    place_macro_at $inst $x $y [facing_orientation $engine_master $side]
    lappend keepouts [grow_box [outline_of $inst] $engine_halo]
}

# Place the burst store in the top block, pins facing the logic between them
foreach {pattern side} $stores {
    set inst [dict get $store_inst $pattern]
    set orient [facing_orientation [$inst getMaster] $side]
    set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$side eq "east" ? $block_x0 : $block_x1 - $width}]
    place_macro_at $inst $x 0.0 $orient
    lappend keepouts [grow_box [outline_of $inst] $macro_halo]
}

# Close the notch and the plain channels to cells, and the notch to wires
set closed [list $notch]
foreach place {0 1} {
    set x [expr {($place + 1) * $engine_width + $place * $channel}]
    lappend closed [list $x $row_y [expr {$x + $channel}] $box_height]
}
lappend closed [list $block_x1 0.0 [expr {$block_x1 + $channel}] $band_y]

# Leave the band's lowest row over the notch empty
# Its ground rail lies on the edge of the notch's wire blockage, where the grid can put no via, so its
# cells would be fed from the far end of a 2 mm rail (4.3% drop).
set row_height [expr {[$site getHeight] / double($dbu)}]
set empty_row [list 0.0 $band_y $block_x0 [expr {$band_y + $row_height}]]
foreach box $closed {
    odb::dbBlockage_create $block {*}[lmap value $box { um $value }]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $notch { um $value }]
    }
}
set core [list 0.0 0.0 $box_width $box_height]
puts "rows cut: [cut_rows_under [lmap box [concat $keepouts $closed [list $empty_row]] { clip_box $box $core }]]"

# Place the notch pins from the inner corner down, on the top block's west edge
# The pins stand one spacing off the notch, whose blockage the router takes for metal.
set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    $bterm getName
}]
set pin_x [expr {$block_x0 + 0.24 + 1.0}]
set y [expr {$band_y - $pin_pitch}]
foreach pattern $notch_pins {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
        place_pin -pin_name $name -layer [lindex $pin_layers 0] -location [list $pin_x $y] -pin_size {2.0 0.42}
        set y [expr {$y - $pin_pitch}]
    }
}

# Place the payload pins on the west end of the band
set payload {}
foreach pattern $payload_pins {
    lappend payload {*}[lsearch -all -inline -glob $ports $pattern]
}
set_io_pin_constraint -pin_names $payload -region left:$band_y-$row_y
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
