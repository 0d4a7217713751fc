# Engine grid

source $flow_dir/floorplan/tdec_engine.tcl

# Core grid
# Rails on Metal1 join the upright TopMetal1 straps, which are the engine's supply pins for the top.
# Metal5 carries no core straps: parallel to the rails, they would sit in the way of the rail vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Metal5 straps cross the upright Metal4 supply pins of the symbol and extrinsic memories and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The forward-metric macros' supply pins join the core's TopMetal1 straps, which the floorplan lines up
# with them.
define_pdn_grid -name forward -macro -cells {RM_IHPSG13_1P_64x64.*} -grid_over_boundary -starts_with POWER
add_pdn_connect -grid forward -layers {Metal4 TopMetal1}
