# Placement

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/floorplan/scan_cells.tcl
source $flow_dir/floorplan/spare_cells.tcl
source $flow_dir/place/$level.tcl
read_db $level_dir/pdn.odb
source $flow_dir/common/timing.tcl

# Size the spare clusters from the logic as synthesized, as the floorplan did
# Timing-driven global placement keeps some of its buffers, so the area after it is larger.
set spare_clusters [spare_cluster_count [spare_logic_area]]

# Place globally, timing driven
global_placement -timing_driven -density $place_density
source $flow_dir/place/scan_stages.tcl

# Add the spare clusters ahead of the stitch, which takes their flops into the chains
source $flow_dir/place/spares.tcl

# Stitch the scan chains by location
source $flow_dir/place/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Free the spares for legalization
foreach inst $spare_insts {
    $inst setPlacementStatus PLACED
}

# Buffer every port that switches
# The buffer command leaves out inputs that it takes for constant, so any input still wired straight to
# logic gets its buffer by hand. Clock ports are left to the tree.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        return 1
    }
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        return 0
    }
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    return [regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || [port_buffered $bterm]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
            -buffer_name port_buffer -net_name port_net
    }
    if {![port_buffered $bterm]} {
        lappend unbuffered $name
    }
}
if {[llength $unbuffered] > 0} {
    error "ports left without a buffer: $unbuffered"
}
puts "place: every port but the clocks has its own buffer"

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
write_stage place
