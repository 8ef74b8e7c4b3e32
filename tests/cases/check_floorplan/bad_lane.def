# Lane floorplan that breaks its targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460800 661500 ) ;
ROW ROW_0 CoreSite 960 1680 N DO 956 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 960 655620 FS DO 956 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 1680 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1380 541040 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 200160 300000 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 220320 300000 ) N ;
    - left_out sg13g2_dfrbpq_1 + PLACED ( 240480 300000 ) N ;
    - crowded sg13g2_buf_1 + PLACED ( 100320 122000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 460440 300000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 460440 400000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 200000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -320000 ) ( 1100 320000 ) + FIXED ( 12960 330000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal5 ( -1100 -320000 ) ( 1100 320000 ) + FIXED ( 38160 330000 ) N ;
END PINS
NETS 4 ;
    - scan_in ( PIN scan_in ) ( first SCD ) + USE SIGNAL ;
    - chain_1 ( first Q ) ( second SCD ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( second Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( left_out CLK ) + USE CLOCK ;
END NETS
END DESIGN
