VERSION 5.8 ;
DESIGN tdec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 3 ;
    - u_engine0 tdec_engine + FIXED ( 0 100000 ) N ;
    - u_engine3 tdec_engine + FIXED ( 200000 0 ) FS ;
    - u_in.u_store0.u_macro TEST_SRAM + FIXED ( 250000 150000 ) FW ;
END COMPONENTS
END DESIGN
