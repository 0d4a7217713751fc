# Flat netlist of the subsystem

set build $::env(BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set suffix [expr {$::env(SUPPLIES) eq "yes" ? "_power" : ""}]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set top_netlist $build/tdec_top/$::env(TOP_SET)/tdec_top$suffix.v
set engine_netlist $build/tdec_engine/$::env(ENGINE_SET)/tdec_engine$suffix.v
set flat_netlist $handoff_dir/tdec_top_flat$suffix.v
file mkdir $handoff_dir

proc read_text {path} {
    if {![file readable $path]} {
        puts "netlist: FAIL missing file $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Check the modules of each level
# The four engines share one module, so it goes in once, and the top must not define it too.
set top_text [read_text $top_netlist]
set engine_text [read_text $engine_netlist]
set top_modules [regexp -all -inline -line {^module (\S+)} $top_text]
set engine_modules [regexp -all -inline -line {^module (\S+)} $engine_text]
if {[lmap {line name} $top_modules { set name }] ne {tdec_top}
        || [lmap {line name} $engine_modules { set name }] ne {tdec_engine}} {
    puts "netlist: FAIL modules [lmap {line name} $top_modules { set name }] in $top_netlist and\
        [lmap {line name} $engine_modules { set name }] in $engine_netlist"
    exit 1
}
set instances [regexp -all -inline -line {^\s*tdec_engine\s+(\S+)\s*\(} $top_text]
if {[lsort [lmap {line name} $instances { set name }]] ne $engines} {
    puts "netlist: FAIL engine instances [lmap {line name} $instances { set name }] in $top_netlist"
    exit 1
}

# Write the engine module, then the top
set channel [open $flat_netlist w]
puts $channel "// tdec_top with its four engines, from [file tail $engine_netlist] and [file tail $top_netlist] of $build"
puts -nonewline $channel $engine_text
puts -nonewline $channel $top_text
close $channel
unset top_text engine_text

# Link the written file alone
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $flat_netlist
if {[catch {link_design -hier tdec_top} message]} {
    puts "netlist: FAIL $flat_netlist does not link: $message"
    exit 1
}

# Count the engines and the leaf cells
set unlinked {}
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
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
    puts "netlist: FAIL [llength $unlinked] unlinked instances in $flat_netlist, first [lrange $unlinked 0 9]"
    exit 1
}
puts "netlist: wrote $flat_netlist, tdec_top with [llength $engines] engines and $leaf_cells leaf cells"
