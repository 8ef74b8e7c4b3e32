VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460800 661500 ) ;
COMPONENTS 4 ;
    - u_window.u_bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 21600 4000 ) N ;
    - u_window.u_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 21600 538720 ) FS ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 100000 300000 ) N ;
    - _00002_ sg13g2_sdfrbpq_1 + PLACED ( 110000 300000 ) N ;
END COMPONENTS
END DESIGN
