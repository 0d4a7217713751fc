# Engine outline and macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site $site_name]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Find the macros
foreach {role pattern master side} $macros {
    set inst [find_macro $pattern $master]
    dict set macro_inst $role $inst
    dict set macro_orient $role [facing_orientation [$inst getMaster] $side]
    dict set macro_size $role [list [expr {[[$inst getMaster] getWidth] / double($dbu)}] \
        [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
}
lassign [dict get $macro_size symbol] symbol_width symbol_height
lassign [dict get $macro_size extrinsic0] extrinsic_width extrinsic_height
lassign [dict get $macro_size forward0] forward_width forward_height

# Count the cell area with scan flops
set cell_area [spare_logic_area]

# Count the spare clusters and the ring pair that placement adds
# Repair leaves them alone, so the measured growth applies to the logic only.
set spare_clusters [spare_cluster_count $cell_area]
set spare_area [expr {$spare_clusters * [spare_cluster_area] + [spare_cluster_area $spare_ring_cells]}]

# Stack the west column
# The symbol memory sits on the north edge and the extrinsic pair on the south-west corner. The two
# back-to-back forward-metric blocks stand upright between them, halfway up, and split the west part
# into three logic columns of equal width. Paired SRAMs stand sram_gap_sites apart.
proc stack_column {core_x0 core_y0 core_x1 core_y1} {
    global symbol_width symbol_height extrinsic_width extrinsic_height forward_width forward_height
    global row_height site_width macro_halo sram_gap_sites
    set gap [expr {$sram_gap_sites * $site_width}]
    set block_width [expr {2 * $forward_height + $gap}]
    set column [expr {($symbol_width + $macro_halo - 2 * ($block_width + 2 * $macro_halo)) / 3.0}]
    set west_block [strap_aligned [expr {$core_x0 + $column + $macro_halo}] $core_x0]
    set east_block [strap_aligned [expr {$core_x0 + 2 * $column + $block_width + 3 * $macro_halo}] $core_x0]
    set top [expr {$core_y0 + [snap_down [expr {$core_y1 - $core_y0 - $symbol_height}] $row_height]}]
    set middle [expr {($core_y0 + $extrinsic_height + $top) / 2.0}]
    set forward_y [expr {$core_y0 + [snap_down [expr {$middle - $forward_width / 2.0 - $core_y0}] $row_height]}]
    list \
        symbol [list $core_x0 $top] \
        extrinsic0 [list $core_x0 $core_y0] \
        extrinsic1 [list [expr {$core_x0 + $extrinsic_width + $gap}] $core_y0] \
        forward0 [list $west_block $forward_y] \
        forward1 [list [expr {$west_block + $forward_height + $gap}] $forward_y] \
        forward2 [list $east_block $forward_y] \
        forward3 [list [expr {$east_block + $forward_height + $gap}] $forward_y]
}

# Move a forward-metric block's west edge to the nearest place where a VDD strap stands the set inset
# into it, on the site grid
proc strap_aligned {x core_x0} {
    global strap_pitch strap_offset forward_strap_inset site_width
    set first [expr {$core_x0 + $strap_offset - $forward_strap_inset}]
    set steps [expr {round(($x - $first) / $strap_pitch)}]
    set aligned [expr {$first + $steps * $strap_pitch}]
    expr {$core_x0 + round(($aligned - $core_x0) / $site_width) * $site_width}
}

# Outline size of a placed macro, turned where its orientation is
proc placed_size {role} {
    global macro_size macro_orient
    lassign [dict get $macro_size $role] width height
    if {[string match *90 [dict get $macro_orient $role]]} {
        return [list $height $width]
    }
    list $width $height
}

proc keepouts {places core} {
    global macro_halo
    set boxes {}
    dict for {role place} $places {
        lassign $place x y
        lassign [placed_size $role] width height
        lappend boxes [clip_box [grow_box [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $macro_halo] $core]
    }
    return $boxes
}

# Size the core
# The keep-outs do not depend on the outline while the bands stay open, so a first guess and two passes
# settle it.
set free_area [expr {($cell_area * (1.0 + $cell_growth) + $spare_area) / $utilization}]
set core_area [expr {2.0 * $free_area}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
    set core [list 0.0 0.0 $core_width $core_height]
    set keepout_area [union_area [keepouts [stack_column {*}$core] $core]]
    set core_area [expr {$free_area + $keepout_area}]
}
if {$core_width < $extrinsic_width * 2 + $macro_halo} {
    error "core of $core_width um is narrower than the extrinsic pair"
}
if {$core_height < $symbol_height + $extrinsic_height + $forward_width + 4 * $macro_halo} {
    error "core of $core_height um is lower than the macro column"
}
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "engine cell area %.0f um2 and %d spare clusters with the ring pair of %.0f um2, keep-outs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, east column %.0f um" \
    $cell_area $spare_clusters $spare_area $keepout_area $core_width $core_height $die_width $die_height \
    [expr {$core_width - $symbol_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name
source $flow_dir/floorplan/tracks.tcl

# Place the macros
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set places [stack_column {*}$core]
dict for {role place} $places {
    place_macro_at [dict get $macro_inst $role] {*}$place [dict get $macro_orient $role]
}

# Keep cells off the halos
set boxes {}
foreach role [dict keys $places] {
    lappend boxes [clip_box [grow_box [outline_of [dict get $macro_inst $role]] $macro_halo] $core]
}
puts "rows cut: [cut_rows_under $boxes]"

# Place the ports on the south edge, east of the extrinsic pair
set pins_from [expr {[lindex [outline_of [dict get $macro_inst extrinsic1]] 2] + $macro_halo}]
set pins_to [expr {$die_width - $margin_x}]
set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    $bterm getName
}]
set_io_pin_constraint -pin_names $ports -region bottom:$pins_from-$pins_to
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
