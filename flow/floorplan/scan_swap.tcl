# Scan flop swap

# Replace every flop by its scan twin under the same name
# The twins carry two more pins, which the database refuses to swap in place, so each flop is made anew
# with its connections. The scan input stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set read_captures 0
set stages 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set twin [dict get $scan_twins $plain]
    foreach pattern $read_capture_registers {
        if {[string match $pattern $name]} {
            set twin $read_capture_twin
            break
        }
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$twin eq $read_capture_twin} {
        [$scan_flop findITerm SET_B] connect [dict get $connections RESET_B]
        incr read_captures
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[is_scan_stage $name]} {
        [$scan_flop findITerm SCD] connect [dict get $connections D]
        incr stages
    }
    incr swapped
}
puts "scan flops swapped in: $swapped, $read_captures of them read capture registers, $stages scan pin stages"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
