VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 380160 381780 N DO 1600 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_fe photon_fe + FIXED ( 410400 412020 ) N ;
    - u_core.u_hit_capture.hit_flag\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 500160 742680 ) N ;
    - _00100_ sg13g2_buf_1 + PLACED ( 900000 800000 ) N ;
    - _00101_ sg13g2_inv_1 + PLACED ( 400000 900000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 380160 600000 ) ( 1100000 600000 ) ;
    - VDDA ( * VDDA ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 500000 ) ( 410400 500000 ) ;
END SPECIALNETS
NETS 2 ;
    - _00001_ ( _00100_ A ) ( _00101_ Y ) + USE SIGNAL
      + ROUTED Metal3 ( 400320 901890 ) ( * 700000 )
      NEW Metal3 ( 400320 700000 ) ( 900480 * )
      NEW Metal2 ( 900480 700000 ) Via2_YX ;
    - fe_hit_flag\[0\] ( u_fe hit_flag[0] ) ( u_core.u_hit_capture.hit_flag\[0\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal4 ( 500000 732020 ) ( * 744000 ) ;
END NETS
END DESIGN
