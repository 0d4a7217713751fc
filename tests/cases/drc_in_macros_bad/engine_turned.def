VERSION 5.8 ;
DESIGN tdec_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_a.u_macro TEST_SRAM + FIXED ( 10000 10000 ) N ;
    - u_c.u_macro TEST_SRAM + FIXED ( 40000 10000 ) W ;
END COMPONENTS
END DESIGN
