# Flat timing session of the assembled design

source [file join [file dirname [info script]] setting.tcl]

# Tell whether a driver reaches another pin or a port
proc drives_a_net {nets} {
    foreach net $nets {
        if {$net eq "NULL"} continue
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {$ends > 1} {
            return 1
        }
    }
    return 0
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "flat: FAIL missing file $path"
        exit 1
    }
    return $path
}

# Take a level's SPEF for this corner where the layout wrote one, else its only SPEF
proc level_spef {build level corner} {
    set level_set [dict get $::level_sets $level]
    set path $build/$level/$level_set/${level}_$corner.spef
    if {![file exists $path]} {
        set path $build/$level/$level_set/$level.spef
    }
    return $path
}

# Inputs
set build [setting BUILD build]
set corner [setting CORNER slow]
set level_set [setting SET eco]
set level_sets [dict create tdec_engine [setting ENGINE_SET $level_set] tdec_top [setting TOP_SET $level_set]]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set top_netlist [setting TOP_NETLIST $build/tdec_top/[dict get $level_sets tdec_top]/tdec_top.v]
set engine_netlist [setting ENGINE_NETLIST $build/tdec_engine/[dict get $level_sets tdec_engine]/tdec_engine.v]
set top_spef [setting TOP_SPEF [level_spef $build tdec_top $corner]]
set engine_spef [setting ENGINE_SPEF [level_spef $build tdec_engine $corner]]
set mode [setting MODE func]
if {$mode ni {func scan_shift}} {
    puts "flat: FAIL unknown mode $mode"
    exit 1
}
set sdc [setting SDC constraints/tdec_top_$mode.sdc]

# Name reports by corner alone in functional mode, and by mode and corner in scan shift
set run_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set run_label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
set report_dir [setting REPORT_DIR $build/flat]
set unannotated_limit_pct [setting UNANNOTATED_LIMIT_PCT 0.1]
file mkdir $report_dir

switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "flat: FAIL unknown corner $corner"
        exit 1
    }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach path [list $top_netlist $engine_netlist $top_spef $engine_spef $sdc] {
    require_file $path
}
puts "flat: $run_label corner, top $top_netlist, engine $engine_netlist, constraints $sdc"

# Read the cells, one corner a session
# OpenROAD builds its database from the netlist and needs the cell outlines too; sta needs Liberty alone.
if {[info commands read_lef] ne ""} {
    read_lef [require_file $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    read_lef [require_file $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach sram $srams {
        read_lef [require_file $kit/sg13g2_sram/lef/$sram.lef]
    }
}
read_liberty [require_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram $srams {
    read_liberty [require_file $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# Link both levels
read_verilog $engine_netlist
read_verilog $top_netlist
set link_options {}
if {[info commands read_lef] ne ""} {
    set link_options -hier
}
if {[catch {link_design {*}$link_options tdec_top} message]} {
    puts "flat: FAIL unlinked design: $message"
    exit 1
}

# Check that every engine and every leaf cell is linked
set unlinked {}
foreach engine $engines {
    set found [get_cells -quiet $engine]
    if {[llength $found] != 1 || ![get_property $found is_hierarchical]
        || ![string match tdec_engine* [get_property $found ref_name]]} {
        lappend unlinked $engine
    }
}
set leaf_cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaf_cells
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    puts "flat: FAIL [llength $unlinked] unlinked instances, first [lrange $unlinked 0 9]"
    exit 1
}
puts "flat: linked tdec_top with [llength $engines] engines, $leaf_cells leaf cells"

# Read the parasitics of each level
read_spef $top_spef
foreach engine $engines {
    read_spef -path $engine $engine_spef
}

# Constrain the mode, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Check the share of nets without parasitics
# Output pins that drive nothing are listed as unannotated drivers too, and are left out because no extraction can
# give them parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
        -> listed unannotated_list partial partial_list]} {
    puts "flat: FAIL unparsed parasitic annotation report"
    puts $annotation
    exit 1
}
# Keep the drivers, which are indented by one space, and drop the loads that sta lists under them
set drivers_listed {}
foreach section [list $unannotated_list $partial_list] {
    foreach {line name} [regexp -all -inline -line {^ ([^ ]+)$} $section] {
        lappend drivers_listed $name
    }
}
set unannotated {}
foreach name $drivers_listed {
    if {[llength [get_pins -quiet $name]]} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        puts "flat: FAIL unannotated driver $name not found"
        exit 1
    }
    if {[drives_a_net $nets]} {
        lappend unannotated $name
    }
}
if {[llength $drivers_listed] != $listed + $partial} {
    puts "flat: FAIL unparsed parasitic annotation list"
    exit 1
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
incr drivers [llength [all_inputs]]
set unannotated_pct [expr {100.0 * [llength $unannotated] / max($drivers, 1)}]
puts [format "flat: %d drivers on a net without parasitics, of %d (%.3f%%, limit %s%%)" \
    [llength $unannotated] $drivers $unannotated_pct $unannotated_limit_pct]
set out [open $report_dir/unannotated_$run_name.rpt w]
puts $out [join $unannotated \n]
close $out
if {$unannotated_pct > $unannotated_limit_pct} {
    puts "flat: FAIL unannotated share above the limit, first [lrange $unannotated 0 4]"
    exit 1
}
set ::flat_session_loaded 1
