VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1143360 1307880 ) ;
ROW ROW_0 CoreSite 808800 7560 N DO 685 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 300000 N DO 2364 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 810240 600390 N DO 600 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 858240 1296540 N DO 585 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
- u_sym_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4320 7560 ) N ;
- u_ext_mem0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4320 1108980 ) FS ;
- u_ext_mem1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 420960 1108980 ) FS ;
- u_siso.u_fwd_mem0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4320 400000 ) N ;
- u_siso.u_fwd_mem1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4320 464360 ) FS ;
- u_siso.u_fwd_mem2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4320 700000 ) N ;
- u_siso.u_fwd_mem3.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4320 850000 ) FS ;
- u_cell_in_halo sg13g2_inv_1 + PLACED ( 793920 420000 ) N ;
- chain_a sg13g2_sdfrbpq_1 + PLACED ( 900000 600390 ) N ;
- chain_b sg13g2_sdfrbpq_1 + PLACED ( 950400 600390 ) N ;
- u_plain sg13g2_dfrbpq_1 + PLACED ( 1000320 600390 ) N ;
- spare_c00_dff0 sg13g2_sdfrbpq_1 + PLACED ( 1020480 600390 ) N ;
- spare_c00_tie0 sg13g2_tielo + PLACED ( 1040160 600390 ) N ;
- spare_c00_tie1 sg13g2_tiehi + PLACED ( 1042560 600390 ) N ;
END COMPONENTS
PINS 6 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 900240 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 910320 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 920400 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 0 ) ( 105 420 ) + PLACED ( 930480 0 ) N ;
- disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -105 -420 ) ( 105 0 ) + PLACED ( 940560 1307880 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 960000 0 ) N ;
END PINS
NETS 9 ;
- core_clk ( PIN core_clk ) ( chain_a CLK ) ( u_plain CLK ) ( spare_c00_dff0 CLK ) + USE SIGNAL ;
- ring_clk ( PIN ring_clk ) ( chain_b CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_a SCD ) + USE SIGNAL ;
- chain_a_q ( chain_a Q ) ( chain_b SCD ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_b Q ) + USE SIGNAL ;
- disp_valid ( PIN disp_valid ) ( u_plain D ) + USE SIGNAL ;
- res_valid ( PIN res_valid ) ( u_plain Q ) + USE SIGNAL ;
- spare_c00_tie0_low ( spare_c00_tie0 L_LO ) ( spare_c00_dff0 D ) ( spare_c00_dff0 SCD ) + USE SIGNAL ;
- spare_c00_tie1_high ( spare_c00_tie1 L_HI ) ( spare_c00_dff0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
