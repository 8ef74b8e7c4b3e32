VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2300000 ) ;
ROW ROW_0 CoreSite 400320 400680 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 400320 1194480 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_fe photon_fe + FIXED ( 430560 430920 ) N ;
    - u_core.u_lane0 ppmrx_lane + FIXED ( 600000 400680 ) N ;
    - u_core.u_lane1 ppmrx_lane + FIXED ( 900000 400680 ) FN ;
    - u_core.u_lane2 ppmrx_lane + FIXED ( 600000 800000 ) FS ;
    - u_core.u_lane3 ppmrx_lane + FIXED ( 900000 800000 ) S ;
    - _00001_ sg13g2_inv_1 + PLACED ( 450000 800000 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 460000 800000 ) N ;
END COMPONENTS
END DESIGN
