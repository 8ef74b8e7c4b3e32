VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 5 ;
    - u_fe photon_fe + FIXED ( 410400 412020 ) N ;
    - u_core.u_lane0 ppmrx_lane + FIXED ( 840960 381780 ) N ;
    - u_core.u_lane1 ppmrx_lane + FIXED ( 1463040 381780 ) FN ;
    - u_core.u_lane2 ppmrx_lane + FIXED ( 840960 1243620 ) FS ;
    - u_core.u_lane3 ppmrx_lane + FIXED ( 1463040 1243620 ) S ;
END COMPONENTS
SPECIALNETS 4 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 380000 1000000 ) ( 1900000 1000000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 380000 1020000 ) ( 1900000 1020000 ) ;
    - VDDA ( * VDDA ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 500000 ) ( 410400 500000 ) ;
    - VSSA ( * VSSA ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 520000 ) ( 410400 520000 ) ;
END SPECIALNETS
END DESIGN
