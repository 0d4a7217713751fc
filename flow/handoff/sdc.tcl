# Constraints of one level in one mode

source [file join [file dirname [info script]] .. common setup.tcl]
set mode $::env(MODE)
set sdc constraints/${level}_$mode.sdc
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
if {![file readable $sdc]} {
    puts "sdc: FAIL no constraints $sdc"
    exit 1
}
set level_set [expr {[info exists ::env(SET)] ? $::env(SET) : "eco"}]
read_db $level_dir/$level_set.odb

# Read the mode as sign-off does, on the built tree and extracted wires
# The port delays then count from this layout's mean clock arrival, and the file holds them as numbers
# with their reference pins, so that it reads without the project's include files. The extraction comes
# first, because the constraints take the mean arrival when they are read.
read_spef $level_dir/$level_set/$level.spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the mode
write_sdc -digits 4 $handoff_dir/${level}_$mode.sdc
puts "sdc: wrote $handoff_dir/${level}_$mode.sdc from $sdc"
