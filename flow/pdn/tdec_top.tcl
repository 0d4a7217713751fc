# Top grid

# Place a TopMetal1 pair in each channel of the engine row
# The engines take TopMetal1 over their whole outline, so the straps in the two channels are the only
# joins between the TopMetal2 straps over the row and the rest of the grid. The offset, which places
# the first strap's centre, is searched so that both nets fit, 4 um clear of the engines, in both channels.
# The engine's outline follows its synthesis, so where no offset fits at the 50 um pitch the pitch
# nearest to it that fits is taken.
source $flow_dir/floorplan/tdec_top.tcl
set strap_width 4.0
set strap_spacing 4.0
set strap_clearance 4.0
set block [ord::get_db_block]
set engine_width [expr {[[[$block findInst u_engine0] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set channel_starts [list $engine_width [expr {2 * $engine_width + $channel}]]
set strap_offset ""
foreach strap_pitch {50.0 49.0 51.0 48.0 52.0 47.0 53.0 46.0 54.0 45.0 55.0} {
    for {set step 0} {$step < 2 * $strap_pitch} {incr step} {
        set offset [expr {$step / 2.0}]
        set fits 1
        foreach start $channel_starts {
            set first [expr {$start + $strap_clearance + $strap_width / 2}]
            set last [expr {$start + $channel - $strap_clearance - 1.5 * $strap_width - $strap_spacing}]
            set x [expr {$offset + ceil(($first - $offset) / $strap_pitch) * $strap_pitch}]
            if {$x > $last} {
                set fits 0
            }
        }
        if {$fits} {
            set strap_offset $offset
            break
        }
    }
    if {$strap_offset ne ""} break
}
if {$strap_offset eq ""} {
    error "no TopMetal1 pitch and offset put a strap pair in both engine channels"
}
puts "top grid: TopMetal1 straps at pitch $strap_pitch um, offset $strap_offset um"

# Core grid
# Rails on Metal1 join upright TopMetal1 straps in the band, the top block and the channels, and
# TopMetal2 straps run across the whole box. TopMetal2 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engine grid
# Each engine's TopMetal1 straps are its supply pins; the TopMetal2 straps above feed them.
define_pdn_grid -name engines -macro -cells {tdec_engine} -grid_over_boundary -starts_with POWER
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Burst store grid
# Turned on their side, the SRAMs' Metal4 supply pins run across the block. TopMetal1 straps at half
# the core pitch cross them, because the core straps alone left the SRAMs' ground 4.8%
# below the pins.
define_pdn_grid -name store -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid store -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch [expr {$strap_pitch / 2}]
add_pdn_connect -grid store -layers {Metal4 TopMetal1}
add_pdn_connect -grid store -layers {TopMetal1 TopMetal2}
