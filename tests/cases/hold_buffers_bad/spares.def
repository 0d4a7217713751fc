VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 55 ;
    - u_core.state\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.state\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - u_core.state\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - u_core.state\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - u_core.state\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 67200 0 ) N ;
    - u_core.state\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 84000 0 ) N ;
    - u_core.state\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 100800 0 ) N ;
    - u_core.state\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 117600 0 ) N ;
    - u_core.state\[8\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 134400 0 ) N ;
    - u_core.state\[9\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 151200 0 ) N ;
    - u_core.state\[10\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 168000 0 ) N ;
    - u_core.state\[11\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 184800 0 ) N ;
    - u_core.state\[12\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 201600 0 ) N ;
    - u_core.state\[13\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 218400 0 ) N ;
    - u_core.state\[14\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 235200 0 ) N ;
    - u_core.state\[15\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 252000 0 ) N ;
    - u_core.state\[16\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 268800 0 ) N ;
    - u_core.state\[17\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 285600 0 ) N ;
    - u_core.state\[18\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 302400 0 ) N ;
    - u_core.state\[19\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 319200 0 ) N ;
    - _00_ sg13g2_nand2_1 + PLACED ( 0 3780 ) FS ;
    - _01_ sg13g2_nand2_1 + PLACED ( 1920 3780 ) FS ;
    - _02_ sg13g2_nand2_1 + PLACED ( 3840 3780 ) FS ;
    - _03_ sg13g2_nand2_1 + PLACED ( 5760 3780 ) FS ;
    - _04_ sg13g2_nand2_1 + PLACED ( 7680 3780 ) FS ;
    - _05_ sg13g2_nand2_1 + PLACED ( 9600 3780 ) FS ;
    - _06_ sg13g2_nand2_1 + PLACED ( 11520 3780 ) FS ;
    - _07_ sg13g2_nand2_1 + PLACED ( 13440 3780 ) FS ;
    - _08_ sg13g2_nand2_1 + PLACED ( 15360 3780 ) FS ;
    - _09_ sg13g2_nand2_1 + PLACED ( 17280 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 20000 3780 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 20960 3780 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4320 7560 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 8640 7560 ) N ;
    - spare_c00_aoi210 sg13g2_a21oi_1 + PLACED ( 0 11340 ) N ;
    - spare_c00_aoi220 sg13g2_a22oi_1 + PLACED ( 4800 11340 ) N ;
    - spare_c00_buf20 sg13g2_buf_2 + PLACED ( 9600 11340 ) N ;
    - spare_c00_buf40 sg13g2_buf_4 + PLACED ( 14400 11340 ) N ;
    - spare_c00_dff0 sg13g2_dfrbpq_1 + PLACED ( 19200 11340 ) N ;
    - spare_c00_dff1 sg13g2_dfrbpq_1 + PLACED ( 24000 11340 ) N ;
    - spare_c00_inv0 sg13g2_inv_4 + PLACED ( 28800 11340 ) N ;
    - spare_c00_inv1 sg13g2_inv_4 + PLACED ( 33600 11340 ) N ;
    - spare_c00_mux20 sg13g2_mux2_1 + PLACED ( 38400 11340 ) N ;
    - spare_c00_nand20 sg13g2_nand2_2 + PLACED ( 43200 11340 ) N ;
    - spare_c00_nand21 sg13g2_nand2_2 + PLACED ( 48000 11340 ) N ;
    - spare_c00_nand30 sg13g2_nand3_1 + PLACED ( 52800 11340 ) N ;
    - spare_c00_nor20 sg13g2_nor2_2 + PLACED ( 57600 11340 ) N ;
    - spare_c00_nor21 sg13g2_nor2_2 + PLACED ( 62400 11340 ) N ;
    - spare_c00_nor30 sg13g2_nor3_1 + PLACED ( 67200 11340 ) N ;
    - spare_c00_oai210 sg13g2_o21ai_1 + PLACED ( 72000 11340 ) N ;
    - spare_c00_tie0 sg13g2_tielo + PLACED ( 76800 11340 ) N ;
    - spare_c00_tie1 sg13g2_tielo + PLACED ( 81600 11340 ) N ;
    - spare_c00_tie2 sg13g2_tielo + PLACED ( 86400 11340 ) N ;
    - spare_c00_tie3 sg13g2_tielo + PLACED ( 91200 11340 ) N ;
    - spare_c00_tie4 sg13g2_tielo + PLACED ( 96000 11340 ) N ;
END COMPONENTS
END DESIGN
