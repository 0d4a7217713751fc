# Synthesis of one level

set build [lindex $argv 0]
set level [lindex $argv 1]
set out_dir [lindex $argv 2]
set sdc_file [lindex $argv 3]
set engine_lib [lindex $argv 4]
set sources [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Read the slow corner, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# The top reads the engine's view once the engine has one
if {$engine_lib ne "-"} {
    read_liberty $engine_lib
}

# Read the layers for wire estimates
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that belong to later steps
# Clock gates come only from the RTL wrapper, scan flops from the scan step and delay cells from hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_antennanp
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules only for the unit report
# The netlist is built flat, which was smallest and proved quickest. Optimizing across kept borders moved logic
# into parent modules and left the equivalence proof open after half an hour.
if {$build eq "units"} {
    set_keep_hierarchy -all
}

set_thread_count 4

# Read the RTL
if {$level eq "tdec_top"} {
    read_rtl -top $level -blackbox tdec_engine {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc_file
link_design

# Hold the clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build the netlist at high effort
# It came out 2.0% smaller than at the default effort, with 2.5 ns better slack by the estimate (run S3).
if {$build eq "netlist"} {
    synthesize -effort high -stages $out_dir/stages
    write_netlist -flat -paths $out_dir/$level.v
    write_register_record -flat $out_dir/registers.tsv

    # Write the reports
    report_results > $out_dir/summary.txt
    report_wns > $out_dir/timing.txt
    report_tns >> $out_dir/timing.txt
    report_checks -path_count 20 -format end >> $out_dir/timing.txt
    report_checks -path_count 3 >> $out_dir/timing.txt
    report_cell_usage > $out_dir/cells.txt
    report_estimate -path_count 10 > $out_dir/estimate.txt
    exit 0
}

synthesize
report_results > $out_dir/summary.txt

# Count cells, flops, macros and area under each instance
# Sequential area is that of flip-flops, latches and clock gates, macro area that of the SRAMs. The engine
# has no area at the top until its view is read.
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set kind [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    set flop [string match sg13g2_*df* $kind]
    set latch_or_gate [expr {[string match sg13g2_*lgcp* $kind] || [string match sg13g2_dlh* $kind] ||
        [string match sg13g2_dll* $kind]}]
    set macro [expr {![string match sg13g2_* $kind]}]
    set sequential [expr {($flop || $latch_or_gate) ? $area : 0.0}]
    set block [expr {$macro ? $area : 0.0}]
    set path [lrange [split $name /] 0 end-1]
    for {set depth 0} {$depth <= [llength $path]} {incr depth} {
        set unit [join [linsert [lrange $path 0 [expr {$depth - 1}]] 0 $level] /]
        if {![dict exists $units $unit]} {
            dict set units $unit {0 0 0 0.0 0.0 0.0}
        }
        lassign [dict get $units $unit] cells flops blocks total seq macros
        dict set units $unit [list [expr {$cells + 1 - $macro}] [expr {$flops + $flop}] \
            [expr {$blocks + $macro}] [expr {$total + $area}] [expr {$seq + $sequential}] \
            [expr {$macros + $block}]]
    }
}

set report [open $out_dir/units.tsv w]
puts $report "instance\tcells\tflops\tmacros\tarea_um2\tsequential_um2\tcombinational_um2\tmacro_um2"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells flops blocks total seq macros
    puts $report [format "%s\t%d\t%d\t%d\t%.0f\t%.0f\t%.0f\t%.0f" $unit $cells $flops $blocks $total \
        $seq [expr {$total - $seq - $macros}] $macros]
}
close $report
