# Top respin settings

# The release whose change the respin makes in metal
set respin_scripts [list [file dirname $flow_dir]/eco/release_1_2/layout.tcl]

# Hold every other wire of the level while the touched nets route
# With the patch stage's 30 um, the router still moved four nets beyond that reach, two of them clock
# nets, where the incremental global route had given them new guides.
set respin_hold_margin 10000.0
