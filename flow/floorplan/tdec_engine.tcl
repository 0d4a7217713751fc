# Engine floorplan settings

# Outline
# The core is sized from the synthesized cell area, flops counted as scan flops, grown by the share that
# the clock tree and repair add. The growth is measured on a routed engine at 7.143 ns with the engine's
# port budget splits: 1,047,201 um2 of cells in the routed set, 9,419 um2 of them spares, against
# 939,364 um2 of logic in the floorplan log of the same layout (build b30, 7 threads), so that the
# finished engine sits at the planned 62% of the core less macros and halos. Both figures are of the
# logic alone, and the spares are added to the outline apart.
set utilization 0.62
set floorplan_cell_area 939364.0
set routed_cell_area 1037782.0
set cell_growth [expr {$routed_cell_area / $floorplan_cell_area - 1.0}]

# Height over width
# The engine keeps the planned 1,279 x 1,134 um proportion. Three engines and two channels across, two
# engines with the band and margins up, then hold the top's box at 1.3:1 (1.303 at the routed size), and
# the macro column, 640 um of SRAMs, leaves three logic bands of about 330 um.
set aspect [expr {1279.0 / 1134.0}]
set core_margin 4.0

# Macros
# Role, instance pattern, master and the side that the signal pins face
# The forward-metric macros stand upright. Over an SRAM only Metal5 is free, and it runs east and west.
# Lying across the engine, the blocks left no way north or south over 784 um, so clock and data nets
# between the bands ran round them, the clock's at up to 3.7 times their span (layout L8). Upright, each
# block is 133 um wide and the nets pass beside it. The two blocks split the west part under the symbol
# memory into three logic columns of equal width.
set macro_halo 20.0
set macros {
    symbol     *u_sym_mem?u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist south
    extrinsic0 *u_ext_mem0?u_macro RM_IHPSG13_1P_512x32_c2_bm_bist north
    extrinsic1 *u_ext_mem1?u_macro RM_IHPSG13_1P_512x32_c2_bm_bist north
    forward0   *u_fwd_mem0?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  west
    forward1   *u_fwd_mem1?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  east
    forward2   *u_fwd_mem2?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  west
    forward3   *u_fwd_mem3?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  east
}

# Space between paired SRAMs
# The kit's SRAMs draw Metal1 and Metal2 within 0.025 to 0.06 um of their edges, so two that touch break
# M1.b and M2.b (0.18 and 0.21 um) between them: 804 and 10,312 markers in the top's sign-off run SO5,
# which checks the SRAMs inside the engines (the engine's own run takes them for black boxes). Apart, their
# wells and buried layers need a p-well of 3.2 um between them (NBL.c): one site across broke it in the
# engine's run SO7. Eight sites (3.84 um) clear all of these.
set sram_gap_sites 8

# TopMetal1 supply straps
# Turned on their side, the forward-metric macros' Metal4 supply pins run east and west, so only the
# TopMetal1 straps cross them. VDDARRAY! covers 18.9 um of a macro's width on the side away from its pins
# and VDD! 38.8 um on the pin side, so each net's straps stand 34.1 um apart, and each block sits with
# the straps' centres 15.15 um (within 1.75 um) into both of its macros, which then stand exactly two
# pitches apart (64.36 + 3.84 um). Every macro then has a VDD strap over each of its two VDD pins and a
# VSS strap over its VSS pins.
set strap_pitch 34.1
set strap_offset 10.0
set forward_strap_inset 15.15

# Pins
set pin_side south
set pin_layers {Metal3 Metal4}
