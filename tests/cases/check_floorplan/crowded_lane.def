# Lane floorplan whose cells fill more than 75% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460800 661500 ) ;
ROW ROW_0 CoreSite 960 1680 N DO 956 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 960 655620 FS DO 956 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 1680 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 121680 ) N ;
    - u_bank2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 241680 ) N ;
    - u_bank3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 361680 ) N ;
    - u_bank4.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 481680 ) N ;
END COMPONENTS
END DESIGN
