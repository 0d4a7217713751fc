# Stage reports and checkpoints

proc report_stage {stage} {
    global level_dir
    set report $level_dir/reports/$stage.rpt
    set block [ord::get_db_block]
    set cell_area 0.0
    set cells 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set out [open $report w]
    puts $out "stage $stage"
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.0f" $cell_area]
    puts $out [format "macro_area_um2 %.0f" $macro_area]
    foreach {side name} {max setup min hold} {
        with_output_to_variable worst { report_worst_slack -$side -digits 3 }
        with_output_to_variable total { report_tns -$side -digits 3 }
        puts $out "${name}_worst_slack_ns [lindex $worst end]"
        puts $out "${name}_tns_ns [lindex $total end]"
    }
    close $out
    puts [read [open $report]]
    file delete $level_dir/reports/$stage.min.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $level_dir/reports/$stage.max.rpt
    report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $level_dir/reports/$stage.max.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $level_dir/reports/$stage.min.rpt
    }
    report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} >> $level_dir/reports/$stage.min.rpt
}

proc write_stage {stage} {
    global level_dir stage_start
    write_def $level_dir/$stage.def
    write_db $level_dir/$stage.odb
    puts [format "stage %s took %d s" $stage [expr {[clock seconds] - $stage_start}]]
}

# Write a level's set into dir: netlists, DEF, constraints, and the stream merged with the kit's cells and
# SRAMs and, where given, the engine's stream
proc write_level_set {dir engine_gds} {
    global level kit srams platform flow_dir
    write_verilog $dir/$level.v
    write_verilog -include_pwr_gnd $dir/${level}_power.v
    write_def $dir/$level.def
    write_sdc $dir/$level.sdc
    set streams [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach sram $srams {
        lappend streams $kit/sg13g2_sram/gds/$sram.gds
        lappend lefs $kit/sg13g2_sram/lef/$sram.lef
    }
    if {$engine_gds ne ""} {
        lappend streams $engine_gds
        lappend lefs $::env(ENGINE_ABSTRACT)/tdec_engine.lef
    }
    exec {*}$::env(PNR_PYTHON) $flow_dir/finish/merge_gds.py --def $dir/$level.def \
        --out $dir/$level.gds --map $platform/sg13g2.map --lef {*}$lefs --gds {*}$streams \
        >@ stdout 2>@ stderr
}
