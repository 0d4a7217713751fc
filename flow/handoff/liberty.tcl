# Subsystem timing view, one corner a session

source [file join [file dirname [info script]] .. common setup.tcl]
if {[llength $corners] != 1} {
    puts "liberty: FAIL one corner a session, got '$corners'"
    exit 1
}
set corner [lindex $corners 0]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set level_set [expr {[info exists ::env(SET)] ? $::env(SET) : "eco"}]
read_db $level_dir/$level_set.odb
set clock_tree_built 1

# Check that the engines are timed by their view of this corner
set engine_libs [get_libs -quiet tdec_engine_*]
if {[llength $engine_libs] != 1 || [get_name $engine_libs] ne "tdec_engine_$corner"} {
    puts "liberty: FAIL engine views loaded: [lmap lib $engine_libs { get_name $lib }]"
    exit 1
}

# Read the constraints without port drivers
# The model would count a driving cell into every arc from a port, as in the engine's own view.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $flow_dir/common/timing.tcl
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Read this corner's extraction
# The typical corner takes the nominal file, which the slow and fast files equal.
set spef [dict get [list slow $level_dir/$level_set/${level}_slow.spef fast $level_dir/$level_set/${level}_fast.spef \
    typ $level_dir/$level_set/$level.spef] $corner]
read_spef $spef
puts "liberty: $level at $corner with [get_name $engine_libs] and $spef"

# Write the view
write_timing_model -corner $corner -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib
puts "liberty: wrote $handoff_dir/${level}_$corner.lib"
