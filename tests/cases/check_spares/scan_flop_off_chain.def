VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 13 ;
    - spare_0_tielo sg13g2_tielo + PLACED ( 40320 41580 ) N ;
    - spare_0_tiehi sg13g2_tiehi + PLACED ( 42240 41580 ) N ;
    - spare_0_nand2 sg13g2_nand2_1 + PLACED ( 44160 41580 ) N ;
    - spare_0_nor2 sg13g2_nor2_1 + PLACED ( 46080 41580 ) N ;
    - spare_0_inv0 sg13g2_inv_1 + PLACED ( 48000 41580 ) N ;
    - spare_0_inv1 sg13g2_inv_1 + PLACED ( 49440 41580 ) N ;
    - spare_0_mux2 sg13g2_mux2_1 + PLACED ( 50880 41580 ) N ;
    - spare_0_a21o sg13g2_a21o_1 + PLACED ( 55680 41580 ) N ;
    - spare_0_buf sg13g2_buf_1 + PLACED ( 59040 41580 ) N ;
    - spare_0_flop sg13g2_sdfrbp_1 + SOURCE DIST + PLACED ( 40320 45360 ) FS ;
    - data_reg sg13g2_sdfrbp_1 + PLACED ( 100320 60480 ) N ;
    - data_gate sg13g2_and2_1 + PLACED ( 96000 60480 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 60960 41580 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - spare_0_tie ( spare_0_tielo L_LO ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A )
      ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_mux2 A0 ) ( spare_0_mux2 A1 )
      ( spare_0_mux2 S ) ( spare_0_a21o A1 ) ( spare_0_a21o A2 ) ( spare_0_a21o B1 ) ( spare_0_buf A )
      ( spare_0_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( data_reg CLK ) ( spare_0_flop CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( data_reg RESET_B ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_reg SCE ) ( spare_0_flop SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_0_flop SCD ) + USE SIGNAL ;
    - chain ( spare_0_flop Q ) ( data_reg SCD ) ( data_gate A ) + USE SIGNAL ;
    - b ( data_reg Q ) ( data_gate B ) + USE SIGNAL ;
    - d ( data_gate X ) ( data_reg D ) + USE SIGNAL ;
    - q ( data_reg Q_N ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
