VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
COMPONENTS 15 ;
    - g_pad_det\[0\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 400000 ) FW ;
    - u_pad_vdd0 sg13g2_IOPadVdd + FIXED ( 140000 600000 ) FW ;
    - g_pad_det\[8\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 400000 140000 ) N ;
    - u_pad_vss1 sg13g2_IOPadVss + FIXED ( 600000 140000 ) N ;
    - u_pad_iovdd1 sg13g2_IOPadIOVdd + FIXED ( 880000 400000 ) W ;
    - g_pad_out_data\[0\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 880000 600000 ) W ;
    - u_pad_iovss2 sg13g2_IOPadIOVss + FIXED ( 400000 880000 ) FS ;
    - u_pad_spi_sck.u_cell sg13g2_IOPadIn + FIXED ( 600000 880000 ) FS ;
    - IO_BOND_g_pad_det\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 405000 ) FW ;
    - IO_BOND_u_pad_vdd0 bondpad_70x70 + FIXED ( 70000 605000 ) FW ;
    - IO_BOND_g_pad_det\[8\].u_pad.u_cell bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_u_pad_vss1 bondpad_70x70 + FIXED ( 605000 70000 ) N ;
    - IO_BOND_u_pad_iovdd1 bondpad_70x70 + FIXED ( 1060000 405000 ) W ;
    - IO_BOND_u_pad_iovss2 bondpad_70x70 + FIXED ( 405000 1060000 ) FS ;
    - IO_BOND_u_pad_spi_sck.u_cell bondpad_70x70 + FIXED ( 605000 1060000 ) FS ;
END COMPONENTS
SPECIALNETS 4 ;
    - VDD ( * vdd ) ( IO_BOND_u_pad_vdd0 pad ) + USE POWER ;
    - VSS ( * vss ) ( IO_BOND_u_pad_vss1 pad ) + USE GROUND ;
    - IOVDD ( * iovdd ) ( IO_BOND_u_pad_iovdd1 pad ) + USE POWER ;
    - IOVSS ( * iovss ) ( IO_BOND_u_pad_iovss2 pad ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - det[0] ( PIN det[0] ) ( g_pad_det\[0\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[8] ( PIN det[8] ) ( g_pad_det\[8\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[8\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( g_pad_out_data\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - spi_sck ( PIN spi_sck ) ( u_pad_spi_sck.u_cell pad ) ( IO_BOND_u_pad_spi_sck.u_cell pad ) + USE SIGNAL ;
END NETS
END DESIGN
