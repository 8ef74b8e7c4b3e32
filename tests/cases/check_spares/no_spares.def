VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 3 ;
    - data_reg sg13g2_dfrbp_1 + PLACED ( 100320 60480 ) N ;
    - data_gate sg13g2_and2_1 + PLACED ( 96000 60480 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 60960 41580 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( data_reg CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( data_reg RESET_B ) + USE SIGNAL ;
    - a ( PIN a ) ( data_gate A ) + USE SIGNAL ;
    - b ( data_reg Q ) ( data_gate B ) + USE SIGNAL ;
    - d ( data_gate X ) ( data_reg D ) + USE SIGNAL ;
    - q ( data_reg Q_N ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
