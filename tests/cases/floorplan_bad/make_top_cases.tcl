# Bad copies of the routed top

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(WORK)

# Read the routed top
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {512x64 512x32 64x64} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${sram}_c2_bm_bist.lef
}
read_lef $::env(ENGINE_ABSTRACT)/tdec_engine.lef
read_def $::env(DEF)
source $flow_dir/floorplan/scan_cells.tcl
source $flow_dir/place/tdec_top.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the pin stage or engine scan input that a net leads to, through buffers
proc behind {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_stage [$inst getName]]} {
                return [list stage $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list engine $iterm]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

# Head and tail stage of a chain through an engine
proc stages_of {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$index\] is missing or unconnected"
    }
    lassign [behind [$bterm getNet]] kind head
    if {$kind ne "stage"} {
        error "scan_in\[$index\] reaches no head stage"
    }
    lassign [behind [[$head findITerm Q] getNet]] kind pin
    if {$kind ne "engine" || ![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> inner]} {
        error "the head stage [$head getName] of chain $index reaches no engine"
    }
    set out [[$pin getInst] findITerm "scan_out\[$inner\]"]
    lassign [behind [$out getNet]] kind tail
    if {$kind ne "stage"} {
        error "chain $index leaves [[$pin getInst] getName] to no tail stage"
    }
    puts "cases: chain $index runs [$head getName], [[$pin getInst] getName] chain $inner, [$tail getName]"
    list $head $tail
}

# Center of a box in um
proc center_of {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set expected [open $work/expected.tsv w]
set staged "chains through the engines staged"
lassign $scan_stage_distance near far

# Move the head stage of chain 0 straight away from its pin
# The database refuses to move a fixed instance, so the stage is placed, moved and fixed again.
set moved_um 100.0
set stage [lindex [stages_of 0] 0]
set pin [$block findBTerm "scan_in\[0\]"]
lassign [center_of [[lindex [$pin getBPins] 0] getBBox]] pin_x pin_y
lassign [center_of [$stage getBBox]] x y
set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
set step_x [expr {round($moved_um * $dbu * ($x - $pin_x) / $distance)}]
set step_y [expr {round($moved_um * $dbu * ($y - $pin_y) / $distance)}]
lassign [$stage getLocation] old_x old_y
set status [$stage getPlacementStatus]
$stage setPlacementStatus PLACED
$stage setLocation [expr {$old_x + $step_x}] [expr {$old_y + $step_y}]
$stage setPlacementStatus $status
lassign [center_of [$stage getBBox]] x y
set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
puts "cases: head_moved, [$stage getName] moved by [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] um"
write_def $work/head_moved.def
puts $expected [format "head_moved\t%s\t%s stands %.1f um from scan_in\[0\], not %.0f to %.0f um)" $staged \
    [$stage getName] $distance $near $far]

# Put the stage back
$stage setPlacementStatus PLACED
$stage setLocation $old_x $old_y
$stage setPlacementStatus $status

# Take the head stage of chain 15 off the net that its D shares with SCD
set stage [lindex [stages_of 15] 0]
set data [$stage findITerm D]
set net [$data getNet]
$data disconnect
puts "cases: d_off, D of [$stage getName] taken off [$net getName]"
write_def $work/d_off.def
puts $expected "d_off\t$staged\t[$stage getName] has its scan input apart from D)"

# Join D again
$data connect $net

# Rename the ring pair's flip-flops out of the spare names, so that chain 22 carries no spare
# The renamed flops stay on their chain, so only the spare rule can fail.
set pair {}
foreach inst [$block getInsts] {
    if {[string match spare_ring_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend pair $inst
    }
}
if {[llength $pair] != 2} {
    error "the top holds [llength $pair] flip-flops of the ring pair, not 2"
}
foreach inst $pair {
    set name [$inst getName]
    $inst rename [string map {spare_ring_ ring_extra_} $name]
}
puts "cases: ring_pair_renamed, [join [lmap inst $pair { $inst getName }] {, }] on chain 22"
write_def $work/ring_pair_renamed.def
puts $expected "ring_pair_renamed\tspare flops on chains\tno spare pair on the chains of ring_clk,"

# Give the pair its names back
foreach inst $pair {
    $inst rename [string map {ring_extra_ spare_ring_} [$inst getName]]
}

# Remove the tail stage of chain 3 and join its D net to its Q net
set stage [lindex [stages_of 3] 1]
set d_net [[$stage findITerm D] getNet]
set q_net [[$stage findITerm Q] getNet]
set name [$stage getName]
odb::dbInst_destroy $stage
foreach iterm [$q_net getITerms] {
    $iterm disconnect
    $iterm connect $d_net
}
foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $d_net
}
puts "cases: tail_removed, $name removed and [$q_net getName] joined to [$d_net getName]"
odb::dbNet_destroy $q_net
write_def $work/tail_removed.def
puts $expected "tail_removed\t$staged\tchain 3 on core_clk has 0 tail stages, not 1)"

close $expected
puts "cases: 4 bad copies in $work"
