# Made by scripts/padring_case.py (make padring-case) from /var/cache/ppmrx-build/chip/8_final.def, keeping its die, pad ring, bond pads and their net terminals, with g_pad_out_data[3].u_pad.u_cell and its bond pad moved by (0, 10) um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2332800 2286900 ) ;
COMPONENTS 327 ;
    - IO_BOND_g_pad_det\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 326000 ) FW ;
    - IO_BOND_g_pad_det\[10\].u_pad.u_cell bondpad_70x70 + FIXED ( 536000 70000 ) N ;
    - IO_BOND_g_pad_det\[11\].u_pad.u_cell bondpad_70x70 + FIXED ( 838000 70000 ) N ;
    - IO_BOND_g_pad_det\[12\].u_pad.u_cell bondpad_70x70 + FIXED ( 931000 70000 ) N ;
    - IO_BOND_g_pad_det\[13\].u_pad.u_cell bondpad_70x70 + FIXED ( 1024000 70000 ) N ;
    - IO_BOND_g_pad_det\[14\].u_pad.u_cell bondpad_70x70 + FIXED ( 1117000 70000 ) N ;
    - IO_BOND_g_pad_det\[15\].u_pad.u_cell bondpad_70x70 + FIXED ( 1210000 70000 ) N ;
    - IO_BOND_g_pad_det\[1\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 407000 ) FW ;
    - IO_BOND_g_pad_det\[2\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 488000 ) FW ;
    - IO_BOND_g_pad_det\[3\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 569000 ) FW ;
    - IO_BOND_g_pad_det\[4\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 842000 ) FW ;
    - IO_BOND_g_pad_det\[5\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 922000 ) FW ;
    - IO_BOND_g_pad_det\[6\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 1002000 ) FW ;
    - IO_BOND_g_pad_det\[7\].u_pad.u_cell bondpad_70x70 + FIXED ( 70000 1082000 ) FW ;
    - IO_BOND_g_pad_det\[8\].u_pad.u_cell bondpad_70x70 + FIXED ( 342000 70000 ) N ;
    - IO_BOND_g_pad_det\[9\].u_pad.u_cell bondpad_70x70 + FIXED ( 439000 70000 ) N ;
    - IO_BOND_g_pad_out_data\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 1411000 ) W ;
    - IO_BOND_g_pad_out_data\[1\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 1318000 ) W ;
    - IO_BOND_g_pad_out_data\[2\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 1225000 ) W ;
    - IO_BOND_g_pad_out_data\[3\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 1142000 ) W ;
    - IO_BOND_g_pad_out_data\[4\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 1039000 ) W ;
    - IO_BOND_g_pad_out_data\[5\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 946000 ) W ;
    - IO_BOND_g_pad_out_data\[6\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 853000 ) W ;
    - IO_BOND_g_pad_out_data\[7\].u_pad.u_cell bondpad_70x70 + FIXED ( 2192000 760000 ) W ;
    - IO_BOND_g_pad_scan\[0\].u_pad_in.u_cell bondpad_70x70 + FIXED ( 70000 1858000 ) FW ;
    - IO_BOND_g_pad_scan\[0\].u_pad_out.u_cell bondpad_70x70 + FIXED ( 1910000 2146000 ) FS ;
    - IO_BOND_g_pad_scan\[1\].u_pad_in.u_cell bondpad_70x70 + FIXED ( 1705000 70000 ) N ;
    - IO_BOND_g_pad_scan\[1\].u_pad_out.u_cell bondpad_70x70 + FIXED ( 1803000 2146000 ) FS ;
    - IO_BOND_g_pad_scan\[2\].u_pad_in.u_cell bondpad_70x70 + FIXED ( 1612000 70000 ) N ;
    - IO_BOND_g_pad_scan\[2\].u_pad_out.u_cell bondpad_70x70 + FIXED ( 1696000 2146000 ) FS ;
    - IO_BOND_g_pad_scan\[3\].u_pad_in.u_cell bondpad_70x70 + FIXED ( 1519000 70000 ) N ;
    - IO_BOND_g_pad_scan\[3\].u_pad_out.u_cell bondpad_70x70 + FIXED ( 1589000 2146000 ) FS ;
    - IO_BOND_g_pad_status\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 1238000 2146000 ) FS ;
    - IO_BOND_g_pad_status\[1\].u_pad.u_cell bondpad_70x70 + FIXED ( 1131000 2146000 ) FS ;
    - IO_BOND_u_pad_core_clk.u_cell bondpad_70x70 + FIXED ( 70000 1162000 ) FW ;
    - IO_BOND_u_pad_iovdd0 bondpad_70x70 + FIXED ( 1808000 70000 ) N ;
    - IO_BOND_u_pad_iovdd1 bondpad_70x70 + FIXED ( 2192000 554000 ) W ;
    - IO_BOND_u_pad_iovdd2 bondpad_70x70 + FIXED ( 362000 2146000 ) FS ;
    - IO_BOND_u_pad_iovss0 bondpad_70x70 + FIXED ( 1911000 70000 ) N ;
    - IO_BOND_u_pad_iovss1 bondpad_70x70 + FIXED ( 2192000 657000 ) W ;
    - IO_BOND_u_pad_iovss2 bondpad_70x70 + FIXED ( 479000 2146000 ) FS ;
    - IO_BOND_u_pad_out_clk.u_cell bondpad_70x70 + FIXED ( 2192000 1876000 ) W ;
    - IO_BOND_u_pad_out_clk_fwd.u_cell bondpad_70x70 + FIXED ( 2192000 1690000 ) W ;
    - IO_BOND_u_pad_out_last.u_cell bondpad_70x70 + FIXED ( 2192000 1597000 ) W ;
    - IO_BOND_u_pad_out_ready.u_cell bondpad_70x70 + FIXED ( 2192000 1783000 ) W ;
    - IO_BOND_u_pad_out_valid.u_cell bondpad_70x70 + FIXED ( 2192000 1504000 ) W ;
    - IO_BOND_u_pad_rst_n.u_cell bondpad_70x70 + FIXED ( 70000 1525000 ) FW ;
    - IO_BOND_u_pad_scan_en.u_cell bondpad_70x70 + FIXED ( 70000 1747000 ) FW ;
    - IO_BOND_u_pad_spi_cs_n.u_cell bondpad_70x70 + FIXED ( 703000 2146000 ) FS ;
    - IO_BOND_u_pad_spi_irq.u_cell bondpad_70x70 + FIXED ( 1024000 2146000 ) FS ;
    - IO_BOND_u_pad_spi_miso.u_cell bondpad_70x70 + FIXED ( 917000 2146000 ) FS ;
    - IO_BOND_u_pad_spi_mosi.u_cell bondpad_70x70 + FIXED ( 810000 2146000 ) FS ;
    - IO_BOND_u_pad_spi_sck.u_cell bondpad_70x70 + FIXED ( 596000 2146000 ) FS ;
    - IO_BOND_u_pad_test_mode.u_cell bondpad_70x70 + FIXED ( 70000 1636000 ) FW ;
    - IO_BOND_u_pad_vdd0 bondpad_70x70 + FIXED ( 70000 1283000 ) FW ;
    - IO_BOND_u_pad_vdd1 bondpad_70x70 + FIXED ( 1313000 70000 ) N ;
    - IO_BOND_u_pad_vdd2 bondpad_70x70 + FIXED ( 2192000 348000 ) W ;
    - IO_BOND_u_pad_vdd3 bondpad_70x70 + FIXED ( 1355000 2146000 ) FS ;
    - IO_BOND_u_pad_vdda0 bondpad_70x70 + FIXED ( 70000 662000 ) FW ;
    - IO_BOND_u_pad_vdda1 bondpad_70x70 + FIXED ( 645000 70000 ) N ;
    - IO_BOND_u_pad_vss0 bondpad_70x70 + FIXED ( 70000 1404000 ) FW ;
    - IO_BOND_u_pad_vss1 bondpad_70x70 + FIXED ( 1416000 70000 ) N ;
    - IO_BOND_u_pad_vss2 bondpad_70x70 + FIXED ( 2192000 451000 ) W ;
    - IO_BOND_u_pad_vss3 bondpad_70x70 + FIXED ( 1472000 2146000 ) FS ;
    - IO_BOND_u_pad_vssa0 bondpad_70x70 + FIXED ( 70000 752000 ) FW ;
    - IO_BOND_u_pad_vssa1 bondpad_70x70 + FIXED ( 735000 70000 ) N ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2012000 1966000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 1966000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2012000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - IO_FILL_IO_EAST_0_0 sg13g2_Filler4000 + FIXED ( 2012000 320000 ) W ;
    - IO_FILL_IO_EAST_0_20 sg13g2_Filler400 + FIXED ( 2012000 340000 ) W ;
    - IO_FILL_IO_EAST_0_22 sg13g2_Filler200 + FIXED ( 2012000 342000 ) W ;
    - IO_FILL_IO_EAST_10_0 sg13g2_Filler2000 + FIXED ( 2012000 1300000 ) W ;
    - IO_FILL_IO_EAST_10_10 sg13g2_Filler400 + FIXED ( 2012000 1310000 ) W ;
    - IO_FILL_IO_EAST_10_12 sg13g2_Filler200 + FIXED ( 2012000 1312000 ) W ;
    - IO_FILL_IO_EAST_11_0 sg13g2_Filler2000 + FIXED ( 2012000 1393000 ) W ;
    - IO_FILL_IO_EAST_11_10 sg13g2_Filler400 + FIXED ( 2012000 1403000 ) W ;
    - IO_FILL_IO_EAST_11_12 sg13g2_Filler200 + FIXED ( 2012000 1405000 ) W ;
    - IO_FILL_IO_EAST_12_0 sg13g2_Filler2000 + FIXED ( 2012000 1486000 ) W ;
    - IO_FILL_IO_EAST_12_10 sg13g2_Filler400 + FIXED ( 2012000 1496000 ) W ;
    - IO_FILL_IO_EAST_12_12 sg13g2_Filler200 + FIXED ( 2012000 1498000 ) W ;
    - IO_FILL_IO_EAST_13_0 sg13g2_Filler2000 + FIXED ( 2012000 1579000 ) W ;
    - IO_FILL_IO_EAST_13_10 sg13g2_Filler400 + FIXED ( 2012000 1589000 ) W ;
    - IO_FILL_IO_EAST_13_12 sg13g2_Filler200 + FIXED ( 2012000 1591000 ) W ;
    - IO_FILL_IO_EAST_14_0 sg13g2_Filler2000 + FIXED ( 2012000 1672000 ) W ;
    - IO_FILL_IO_EAST_14_10 sg13g2_Filler400 + FIXED ( 2012000 1682000 ) W ;
    - IO_FILL_IO_EAST_14_12 sg13g2_Filler200 + FIXED ( 2012000 1684000 ) W ;
    - IO_FILL_IO_EAST_15_0 sg13g2_Filler2000 + FIXED ( 2012000 1765000 ) W ;
    - IO_FILL_IO_EAST_15_10 sg13g2_Filler400 + FIXED ( 2012000 1775000 ) W ;
    - IO_FILL_IO_EAST_15_12 sg13g2_Filler200 + FIXED ( 2012000 1777000 ) W ;
    - IO_FILL_IO_EAST_16_0 sg13g2_Filler2000 + FIXED ( 2012000 1858000 ) W ;
    - IO_FILL_IO_EAST_16_10 sg13g2_Filler400 + FIXED ( 2012000 1868000 ) W ;
    - IO_FILL_IO_EAST_16_12 sg13g2_Filler200 + FIXED ( 2012000 1870000 ) W ;
    - IO_FILL_IO_EAST_17_0 sg13g2_Filler2000 + FIXED ( 2012000 1951000 ) W ;
    - IO_FILL_IO_EAST_17_10 sg13g2_Filler1000 + FIXED ( 2012000 1961000 ) W ;
    - IO_FILL_IO_EAST_1_0 sg13g2_Filler4000 + FIXED ( 2012000 423000 ) W ;
    - IO_FILL_IO_EAST_1_20 sg13g2_Filler400 + FIXED ( 2012000 443000 ) W ;
    - IO_FILL_IO_EAST_1_22 sg13g2_Filler200 + FIXED ( 2012000 445000 ) W ;
    - IO_FILL_IO_EAST_2_0 sg13g2_Filler4000 + FIXED ( 2012000 526000 ) W ;
    - IO_FILL_IO_EAST_2_20 sg13g2_Filler400 + FIXED ( 2012000 546000 ) W ;
    - IO_FILL_IO_EAST_2_22 sg13g2_Filler200 + FIXED ( 2012000 548000 ) W ;
    - IO_FILL_IO_EAST_3_0 sg13g2_Filler4000 + FIXED ( 2012000 629000 ) W ;
    - IO_FILL_IO_EAST_3_20 sg13g2_Filler400 + FIXED ( 2012000 649000 ) W ;
    - IO_FILL_IO_EAST_3_22 sg13g2_Filler200 + FIXED ( 2012000 651000 ) W ;
    - IO_FILL_IO_EAST_4_0 sg13g2_Filler4000 + FIXED ( 2012000 732000 ) W ;
    - IO_FILL_IO_EAST_4_20 sg13g2_Filler400 + FIXED ( 2012000 752000 ) W ;
    - IO_FILL_IO_EAST_4_22 sg13g2_Filler200 + FIXED ( 2012000 754000 ) W ;
    - IO_FILL_IO_EAST_5_0 sg13g2_Filler2000 + FIXED ( 2012000 835000 ) W ;
    - IO_FILL_IO_EAST_5_10 sg13g2_Filler400 + FIXED ( 2012000 845000 ) W ;
    - IO_FILL_IO_EAST_5_12 sg13g2_Filler200 + FIXED ( 2012000 847000 ) W ;
    - IO_FILL_IO_EAST_6_0 sg13g2_Filler2000 + FIXED ( 2012000 928000 ) W ;
    - IO_FILL_IO_EAST_6_10 sg13g2_Filler400 + FIXED ( 2012000 938000 ) W ;
    - IO_FILL_IO_EAST_6_12 sg13g2_Filler200 + FIXED ( 2012000 940000 ) W ;
    - IO_FILL_IO_EAST_7_0 sg13g2_Filler2000 + FIXED ( 2012000 1021000 ) W ;
    - IO_FILL_IO_EAST_7_10 sg13g2_Filler400 + FIXED ( 2012000 1031000 ) W ;
    - IO_FILL_IO_EAST_7_12 sg13g2_Filler200 + FIXED ( 2012000 1033000 ) W ;
    - IO_FILL_IO_EAST_8_0 sg13g2_Filler2000 + FIXED ( 2012000 1114000 ) W ;
    - IO_FILL_IO_EAST_8_10 sg13g2_Filler400 + FIXED ( 2012000 1124000 ) W ;
    - IO_FILL_IO_EAST_8_12 sg13g2_Filler200 + FIXED ( 2012000 1126000 ) W ;
    - IO_FILL_IO_EAST_9_0 sg13g2_Filler2000 + FIXED ( 2012000 1207000 ) W ;
    - IO_FILL_IO_EAST_9_10 sg13g2_Filler400 + FIXED ( 2012000 1217000 ) W ;
    - IO_FILL_IO_EAST_9_12 sg13g2_Filler200 + FIXED ( 2012000 1219000 ) W ;
    - IO_FILL_IO_NORTH_0_0 sg13g2_Filler4000 + FIXED ( 320000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_0_20 sg13g2_Filler2000 + FIXED ( 340000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_0_30 sg13g2_Filler1000 + FIXED ( 350000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_0_35 sg13g2_Filler400 + FIXED ( 355000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_10_0 sg13g2_Filler4000 + FIXED ( 1430000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_10_20 sg13g2_Filler2000 + FIXED ( 1450000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_10_30 sg13g2_Filler1000 + FIXED ( 1460000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_10_35 sg13g2_Filler400 + FIXED ( 1465000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_11_0 sg13g2_Filler4000 + FIXED ( 1547000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_11_20 sg13g2_Filler2000 + FIXED ( 1567000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_11_30 sg13g2_Filler1000 + FIXED ( 1577000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_11_35 sg13g2_Filler400 + FIXED ( 1582000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_12_0 sg13g2_Filler4000 + FIXED ( 1664000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_12_20 sg13g2_Filler1000 + FIXED ( 1684000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_12_25 sg13g2_Filler400 + FIXED ( 1689000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_13_0 sg13g2_Filler4000 + FIXED ( 1771000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_13_20 sg13g2_Filler1000 + FIXED ( 1791000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_13_25 sg13g2_Filler400 + FIXED ( 1796000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_14_0 sg13g2_Filler4000 + FIXED ( 1878000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_14_20 sg13g2_Filler1000 + FIXED ( 1898000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_14_25 sg13g2_Filler400 + FIXED ( 1903000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_15_0 sg13g2_Filler4000 + FIXED ( 1985000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_15_20 sg13g2_Filler1000 + FIXED ( 2005000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_15_25 sg13g2_Filler400 + FIXED ( 2010000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_1_0 sg13g2_Filler4000 + FIXED ( 437000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_1_20 sg13g2_Filler2000 + FIXED ( 457000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_1_30 sg13g2_Filler1000 + FIXED ( 467000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_1_35 sg13g2_Filler400 + FIXED ( 472000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_2_0 sg13g2_Filler4000 + FIXED ( 554000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_2_20 sg13g2_Filler2000 + FIXED ( 574000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_2_30 sg13g2_Filler1000 + FIXED ( 584000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_2_35 sg13g2_Filler400 + FIXED ( 589000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_3_0 sg13g2_Filler4000 + FIXED ( 671000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_3_20 sg13g2_Filler1000 + FIXED ( 691000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_3_25 sg13g2_Filler400 + FIXED ( 696000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_4_0 sg13g2_Filler4000 + FIXED ( 778000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_4_20 sg13g2_Filler1000 + FIXED ( 798000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_4_25 sg13g2_Filler400 + FIXED ( 803000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_5_0 sg13g2_Filler4000 + FIXED ( 885000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_5_20 sg13g2_Filler1000 + FIXED ( 905000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_5_25 sg13g2_Filler400 + FIXED ( 910000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_6_0 sg13g2_Filler4000 + FIXED ( 992000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_6_20 sg13g2_Filler1000 + FIXED ( 1012000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_6_25 sg13g2_Filler400 + FIXED ( 1017000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_7_0 sg13g2_Filler4000 + FIXED ( 1099000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_7_20 sg13g2_Filler1000 + FIXED ( 1119000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_7_25 sg13g2_Filler400 + FIXED ( 1124000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_8_0 sg13g2_Filler4000 + FIXED ( 1206000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_8_20 sg13g2_Filler1000 + FIXED ( 1226000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_8_25 sg13g2_Filler400 + FIXED ( 1231000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_9_0 sg13g2_Filler4000 + FIXED ( 1313000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_9_20 sg13g2_Filler2000 + FIXED ( 1333000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_9_30 sg13g2_Filler1000 + FIXED ( 1343000 1966000 ) FS ;
    - IO_FILL_IO_NORTH_9_35 sg13g2_Filler400 + FIXED ( 1348000 1966000 ) FS ;
    - IO_FILL_IO_SOUTH_0_0 sg13g2_Filler2000 + FIXED ( 320000 140000 ) N ;
    - IO_FILL_IO_SOUTH_0_10 sg13g2_Filler1000 + FIXED ( 330000 140000 ) N ;
    - IO_FILL_IO_SOUTH_0_15 sg13g2_Filler400 + FIXED ( 335000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_0 sg13g2_Filler4000 + FIXED ( 1285000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_20 sg13g2_Filler400 + FIXED ( 1305000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_22 sg13g2_Filler200 + FIXED ( 1307000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_0 sg13g2_Filler4000 + FIXED ( 1388000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_20 sg13g2_Filler400 + FIXED ( 1408000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_22 sg13g2_Filler200 + FIXED ( 1410000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_0 sg13g2_Filler4000 + FIXED ( 1491000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_20 sg13g2_Filler400 + FIXED ( 1511000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_22 sg13g2_Filler200 + FIXED ( 1513000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_0 sg13g2_Filler2000 + FIXED ( 1594000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_10 sg13g2_Filler400 + FIXED ( 1604000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_12 sg13g2_Filler200 + FIXED ( 1606000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_0 sg13g2_Filler2000 + FIXED ( 1687000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_10 sg13g2_Filler400 + FIXED ( 1697000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_12 sg13g2_Filler200 + FIXED ( 1699000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_0 sg13g2_Filler4000 + FIXED ( 1780000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_20 sg13g2_Filler400 + FIXED ( 1800000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_22 sg13g2_Filler200 + FIXED ( 1802000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_0 sg13g2_Filler4000 + FIXED ( 1883000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_20 sg13g2_Filler400 + FIXED ( 1903000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_22 sg13g2_Filler200 + FIXED ( 1905000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_0 sg13g2_Filler4000 + FIXED ( 1986000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_20 sg13g2_Filler1000 + FIXED ( 2006000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_25 sg13g2_Filler200 + FIXED ( 2011000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_0 sg13g2_Filler2000 + FIXED ( 417000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_10 sg13g2_Filler1000 + FIXED ( 427000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_15 sg13g2_Filler400 + FIXED ( 432000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_0 sg13g2_Filler2000 + FIXED ( 514000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_10 sg13g2_Filler1000 + FIXED ( 524000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_15 sg13g2_Filler400 + FIXED ( 529000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_0 sg13g2_Filler4000 + FIXED ( 611000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_20 sg13g2_Filler1000 + FIXED ( 631000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_25 sg13g2_Filler400 + FIXED ( 636000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_27 sg13g2_Filler400 + FIXED ( 638000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_0 sg13g2_Filler2000 + FIXED ( 720000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_0 sg13g2_Filler4000 + FIXED ( 810000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_20 sg13g2_Filler400 + FIXED ( 830000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_22 sg13g2_Filler200 + FIXED ( 832000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_0 sg13g2_Filler2000 + FIXED ( 913000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_10 sg13g2_Filler400 + FIXED ( 923000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_12 sg13g2_Filler200 + FIXED ( 925000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_0 sg13g2_Filler2000 + FIXED ( 1006000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_10 sg13g2_Filler400 + FIXED ( 1016000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_12 sg13g2_Filler200 + FIXED ( 1018000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_0 sg13g2_Filler2000 + FIXED ( 1099000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_10 sg13g2_Filler400 + FIXED ( 1109000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_12 sg13g2_Filler200 + FIXED ( 1111000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_0 sg13g2_Filler2000 + FIXED ( 1192000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_10 sg13g2_Filler400 + FIXED ( 1202000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_12 sg13g2_Filler200 + FIXED ( 1204000 140000 ) N ;
    - IO_FILL_IO_WEST_0_0 sg13g2_Filler200 + FIXED ( 140000 320000 ) FW ;
    - IO_FILL_IO_WEST_10_0 sg13g2_Filler4000 + FIXED ( 140000 1600000 ) FW ;
    - IO_FILL_IO_WEST_10_20 sg13g2_Filler2000 + FIXED ( 140000 1620000 ) FW ;
    - IO_FILL_IO_WEST_10_30 sg13g2_Filler200 + FIXED ( 140000 1630000 ) FW ;
    - IO_FILL_IO_WEST_11_0 sg13g2_Filler4000 + FIXED ( 140000 1711000 ) FW ;
    - IO_FILL_IO_WEST_11_20 sg13g2_Filler2000 + FIXED ( 140000 1731000 ) FW ;
    - IO_FILL_IO_WEST_11_30 sg13g2_Filler200 + FIXED ( 140000 1741000 ) FW ;
    - IO_FILL_IO_WEST_12_0 sg13g2_Filler4000 + FIXED ( 140000 1822000 ) FW ;
    - IO_FILL_IO_WEST_12_20 sg13g2_Filler2000 + FIXED ( 140000 1842000 ) FW ;
    - IO_FILL_IO_WEST_12_30 sg13g2_Filler200 + FIXED ( 140000 1852000 ) FW ;
    - IO_FILL_IO_WEST_13_0 sg13g2_Filler4000 + FIXED ( 140000 1933000 ) FW ;
    - IO_FILL_IO_WEST_13_20 sg13g2_Filler2000 + FIXED ( 140000 1953000 ) FW ;
    - IO_FILL_IO_WEST_13_30 sg13g2_Filler400 + FIXED ( 140000 1963000 ) FW ;
    - IO_FILL_IO_WEST_13_32 sg13g2_Filler200 + FIXED ( 140000 1965000 ) FW ;
    - IO_FILL_IO_WEST_1_0 sg13g2_Filler200 + FIXED ( 140000 401000 ) FW ;
    - IO_FILL_IO_WEST_2_0 sg13g2_Filler200 + FIXED ( 140000 482000 ) FW ;
    - IO_FILL_IO_WEST_3_0 sg13g2_Filler200 + FIXED ( 140000 563000 ) FW ;
    - IO_FILL_IO_WEST_4_0 sg13g2_Filler2000 + FIXED ( 140000 644000 ) FW ;
    - IO_FILL_IO_WEST_4_10 sg13g2_Filler400 + FIXED ( 140000 654000 ) FW ;
    - IO_FILL_IO_WEST_4_12 sg13g2_Filler200 + FIXED ( 140000 656000 ) FW ;
    - IO_FILL_IO_WEST_5_0 sg13g2_Filler2000 + FIXED ( 140000 737000 ) FW ;
    - IO_FILL_IO_WEST_6_0 sg13g2_Filler2000 + FIXED ( 140000 827000 ) FW ;
    - IO_FILL_IO_WEST_7_0 sg13g2_Filler4000 + FIXED ( 140000 1237000 ) FW ;
    - IO_FILL_IO_WEST_7_20 sg13g2_Filler4000 + FIXED ( 140000 1257000 ) FW ;
    - IO_FILL_IO_WEST_7_40 sg13g2_Filler200 + FIXED ( 140000 1277000 ) FW ;
    - IO_FILL_IO_WEST_8_0 sg13g2_Filler4000 + FIXED ( 140000 1358000 ) FW ;
    - IO_FILL_IO_WEST_8_20 sg13g2_Filler4000 + FIXED ( 140000 1378000 ) FW ;
    - IO_FILL_IO_WEST_8_40 sg13g2_Filler200 + FIXED ( 140000 1398000 ) FW ;
    - IO_FILL_IO_WEST_9_0 sg13g2_Filler4000 + FIXED ( 140000 1479000 ) FW ;
    - IO_FILL_IO_WEST_9_20 sg13g2_Filler4000 + FIXED ( 140000 1499000 ) FW ;
    - IO_FILL_IO_WEST_9_40 sg13g2_Filler200 + FIXED ( 140000 1519000 ) FW ;
    - g_pad_det\[0\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 321000 ) FW ;
    - g_pad_det\[10\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 531000 140000 ) N ;
    - g_pad_det\[11\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 833000 140000 ) N ;
    - g_pad_det\[12\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 926000 140000 ) N ;
    - g_pad_det\[13\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 1019000 140000 ) N ;
    - g_pad_det\[14\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 1112000 140000 ) N ;
    - g_pad_det\[15\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 1205000 140000 ) N ;
    - g_pad_det\[1\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 402000 ) FW ;
    - g_pad_det\[2\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 483000 ) FW ;
    - g_pad_det\[3\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 564000 ) FW ;
    - g_pad_det\[4\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 837000 ) FW ;
    - g_pad_det\[5\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 917000 ) FW ;
    - g_pad_det\[6\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 997000 ) FW ;
    - g_pad_det\[7\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 140000 1077000 ) FW ;
    - g_pad_det\[8\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 337000 140000 ) N ;
    - g_pad_det\[9\].u_pad.u_cell sg13g2_IOPadAnalog + FIXED ( 434000 140000 ) N ;
    - g_pad_out_data\[0\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1406000 ) W ;
    - g_pad_out_data\[1\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1313000 ) W ;
    - g_pad_out_data\[2\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1220000 ) W ;
    - g_pad_out_data\[3\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1137000 ) W ;
    - g_pad_out_data\[4\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1034000 ) W ;
    - g_pad_out_data\[5\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 941000 ) W ;
    - g_pad_out_data\[6\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 848000 ) W ;
    - g_pad_out_data\[7\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 755000 ) W ;
    - g_pad_scan\[0\].u_pad_in.u_cell sg13g2_IOPadIn + FIXED ( 140000 1853000 ) FW ;
    - g_pad_scan\[0\].u_pad_out.u_cell sg13g2_IOPadOut16mA + FIXED ( 1905000 1966000 ) FS ;
    - g_pad_scan\[1\].u_pad_in.u_cell sg13g2_IOPadIn + FIXED ( 1700000 140000 ) N ;
    - g_pad_scan\[1\].u_pad_out.u_cell sg13g2_IOPadOut16mA + FIXED ( 1798000 1966000 ) FS ;
    - g_pad_scan\[2\].u_pad_in.u_cell sg13g2_IOPadIn + FIXED ( 1607000 140000 ) N ;
    - g_pad_scan\[2\].u_pad_out.u_cell sg13g2_IOPadOut16mA + FIXED ( 1691000 1966000 ) FS ;
    - g_pad_scan\[3\].u_pad_in.u_cell sg13g2_IOPadIn + FIXED ( 1514000 140000 ) N ;
    - g_pad_scan\[3\].u_pad_out.u_cell sg13g2_IOPadOut16mA + FIXED ( 1584000 1966000 ) FS ;
    - g_pad_status\[0\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 1233000 1966000 ) FS ;
    - g_pad_status\[1\].u_pad.u_cell sg13g2_IOPadOut16mA + FIXED ( 1126000 1966000 ) FS ;
    - u_pad_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 140000 1157000 ) FW ;
    - u_pad_iovdd0 sg13g2_IOPadIOVdd + FIXED ( 1803000 140000 ) N ;
    - u_pad_iovdd1 sg13g2_IOPadIOVdd + FIXED ( 2012000 549000 ) W ;
    - u_pad_iovdd2 sg13g2_IOPadIOVdd + FIXED ( 357000 1966000 ) FS ;
    - u_pad_iovss0 sg13g2_IOPadIOVss + FIXED ( 1906000 140000 ) N ;
    - u_pad_iovss1 sg13g2_IOPadIOVss + FIXED ( 2012000 652000 ) W ;
    - u_pad_iovss2 sg13g2_IOPadIOVss + FIXED ( 474000 1966000 ) FS ;
    - u_pad_out_clk.u_cell sg13g2_IOPadIn + FIXED ( 2012000 1871000 ) W ;
    - u_pad_out_clk_fwd.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1685000 ) W ;
    - u_pad_out_last.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1592000 ) W ;
    - u_pad_out_ready.u_cell sg13g2_IOPadIn + FIXED ( 2012000 1778000 ) W ;
    - u_pad_out_valid.u_cell sg13g2_IOPadOut16mA + FIXED ( 2012000 1499000 ) W ;
    - u_pad_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 140000 1520000 ) FW ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 140000 1742000 ) FW ;
    - u_pad_spi_cs_n.u_cell sg13g2_IOPadIn + FIXED ( 698000 1966000 ) FS ;
    - u_pad_spi_irq.u_cell sg13g2_IOPadOut16mA + FIXED ( 1019000 1966000 ) FS ;
    - u_pad_spi_miso.u_cell sg13g2_IOPadOut16mA + FIXED ( 912000 1966000 ) FS ;
    - u_pad_spi_mosi.u_cell sg13g2_IOPadIn + FIXED ( 805000 1966000 ) FS ;
    - u_pad_spi_sck.u_cell sg13g2_IOPadIn + FIXED ( 591000 1966000 ) FS ;
    - u_pad_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 140000 1631000 ) FW ;
    - u_pad_vdd0 sg13g2_IOPadVdd + FIXED ( 140000 1278000 ) FW ;
    - u_pad_vdd1 sg13g2_IOPadVdd + FIXED ( 1308000 140000 ) N ;
    - u_pad_vdd2 sg13g2_IOPadVdd + FIXED ( 2012000 343000 ) W ;
    - u_pad_vdd3 sg13g2_IOPadVdd + FIXED ( 1350000 1966000 ) FS ;
    - u_pad_vdda0 sg13g2_IOPadAnalog + FIXED ( 140000 657000 ) FW ;
    - u_pad_vdda1 sg13g2_IOPadAnalog + FIXED ( 640000 140000 ) N ;
    - u_pad_vss0 sg13g2_IOPadVss + FIXED ( 140000 1399000 ) FW ;
    - u_pad_vss1 sg13g2_IOPadVss + FIXED ( 1411000 140000 ) N ;
    - u_pad_vss2 sg13g2_IOPadVss + FIXED ( 2012000 446000 ) W ;
    - u_pad_vss3 sg13g2_IOPadVss + FIXED ( 1467000 1966000 ) FS ;
    - u_pad_vssa0 sg13g2_IOPadAnalog + FIXED ( 140000 747000 ) FW ;
    - u_pad_vssa1 sg13g2_IOPadAnalog + FIXED ( 730000 140000 ) N ;
END COMPONENTS
SPECIALNETS 54 ;
    - IOVDD ( * iovdd ) ( IO_BOND_u_pad_iovdd0 pad ) ( IO_BOND_u_pad_iovdd1 pad ) ( IO_BOND_u_pad_iovdd2 pad ) + USE POWER ;
    - IOVSS ( * iovss ) ( IO_BOND_u_pad_iovss0 pad ) ( IO_BOND_u_pad_iovss1 pad ) ( IO_BOND_u_pad_iovss2 pad ) + USE GROUND ;
    - VDD ( * vdd ) ( IO_BOND_u_pad_vdd0 pad ) ( IO_BOND_u_pad_vdd1 pad ) ( IO_BOND_u_pad_vdd2 pad ) ( IO_BOND_u_pad_vdd3 pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VDDA ( u_pad_vdda0 pad ) ( u_pad_vdda1 pad ) ( IO_BOND_u_pad_vdda0 pad ) ( IO_BOND_u_pad_vdda1 pad ) ( * VDDA ) + USE POWER ;
    - VSS ( * vss ) ( IO_BOND_u_pad_vss0 pad ) ( IO_BOND_u_pad_vss1 pad ) ( IO_BOND_u_pad_vss2 pad ) ( IO_BOND_u_pad_vss3 pad ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - VSSA ( u_pad_vssa0 pad ) ( u_pad_vssa1 pad ) ( IO_BOND_u_pad_vssa0 pad ) ( IO_BOND_u_pad_vssa1 pad ) ( * VSSA ) + USE GROUND ;
    - core_clk ( u_pad_core_clk.u_cell pad ) ( IO_BOND_u_pad_core_clk.u_cell pad ) + USE SIGNAL ;
    - det[0] ( g_pad_det\[0\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[10] ( g_pad_det\[10\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[10\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[11] ( g_pad_det\[11\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[11\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[12] ( g_pad_det\[12\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[12\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[13] ( g_pad_det\[13\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[13\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[14] ( g_pad_det\[14\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[14\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[15] ( g_pad_det\[15\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[15\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[1] ( g_pad_det\[1\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[2] ( g_pad_det\[2\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[2\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[3] ( g_pad_det\[3\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[3\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[4] ( g_pad_det\[4\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[4\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[5] ( g_pad_det\[5\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[5\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[6] ( g_pad_det\[6\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[6\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[7] ( g_pad_det\[7\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[7\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[8] ( g_pad_det\[8\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[8\].u_pad.u_cell pad ) + USE SIGNAL ;
    - det[9] ( g_pad_det\[9\].u_pad.u_cell pad ) ( IO_BOND_g_pad_det\[9\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_clk ( u_pad_out_clk.u_cell pad ) ( IO_BOND_u_pad_out_clk.u_cell pad ) + USE SIGNAL ;
    - out_clk_fwd ( u_pad_out_clk_fwd.u_cell pad ) ( IO_BOND_u_pad_out_clk_fwd.u_cell pad ) + USE SIGNAL ;
    - out_data[0] ( g_pad_out_data\[0\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[1] ( g_pad_out_data\[1\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[2] ( g_pad_out_data\[2\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[2\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[3] ( g_pad_out_data\[3\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[3\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[4] ( g_pad_out_data\[4\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[4\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[5] ( g_pad_out_data\[5\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[5\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[6] ( g_pad_out_data\[6\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[6\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_data[7] ( g_pad_out_data\[7\].u_pad.u_cell pad ) ( IO_BOND_g_pad_out_data\[7\].u_pad.u_cell pad ) + USE SIGNAL ;
    - out_last ( u_pad_out_last.u_cell pad ) ( IO_BOND_u_pad_out_last.u_cell pad ) + USE SIGNAL ;
    - out_ready ( u_pad_out_ready.u_cell pad ) ( IO_BOND_u_pad_out_ready.u_cell pad ) + USE SIGNAL ;
    - out_valid ( u_pad_out_valid.u_cell pad ) ( IO_BOND_u_pad_out_valid.u_cell pad ) + USE SIGNAL ;
    - rst_n ( u_pad_rst_n.u_cell pad ) ( IO_BOND_u_pad_rst_n.u_cell pad ) + USE SIGNAL ;
    - scan_en ( u_pad_scan_en.u_cell pad ) ( IO_BOND_u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - scan_in[0] ( g_pad_scan\[0\].u_pad_in.u_cell pad ) ( IO_BOND_g_pad_scan\[0\].u_pad_in.u_cell pad ) + USE SIGNAL ;
    - scan_in[1] ( g_pad_scan\[1\].u_pad_in.u_cell pad ) ( IO_BOND_g_pad_scan\[1\].u_pad_in.u_cell pad ) + USE SIGNAL ;
    - scan_in[2] ( g_pad_scan\[2\].u_pad_in.u_cell pad ) ( IO_BOND_g_pad_scan\[2\].u_pad_in.u_cell pad ) + USE SIGNAL ;
    - scan_in[3] ( g_pad_scan\[3\].u_pad_in.u_cell pad ) ( IO_BOND_g_pad_scan\[3\].u_pad_in.u_cell pad ) + USE SIGNAL ;
    - scan_out[0] ( g_pad_scan\[0\].u_pad_out.u_cell pad ) ( IO_BOND_g_pad_scan\[0\].u_pad_out.u_cell pad ) + USE SIGNAL ;
    - scan_out[1] ( g_pad_scan\[1\].u_pad_out.u_cell pad ) ( IO_BOND_g_pad_scan\[1\].u_pad_out.u_cell pad ) + USE SIGNAL ;
    - scan_out[2] ( g_pad_scan\[2\].u_pad_out.u_cell pad ) ( IO_BOND_g_pad_scan\[2\].u_pad_out.u_cell pad ) + USE SIGNAL ;
    - scan_out[3] ( g_pad_scan\[3\].u_pad_out.u_cell pad ) ( IO_BOND_g_pad_scan\[3\].u_pad_out.u_cell pad ) + USE SIGNAL ;
    - spi_cs_n ( u_pad_spi_cs_n.u_cell pad ) ( IO_BOND_u_pad_spi_cs_n.u_cell pad ) + USE SIGNAL ;
    - spi_irq ( u_pad_spi_irq.u_cell pad ) ( IO_BOND_u_pad_spi_irq.u_cell pad ) + USE SIGNAL ;
    - spi_miso ( u_pad_spi_miso.u_cell pad ) ( IO_BOND_u_pad_spi_miso.u_cell pad ) + USE SIGNAL ;
    - spi_mosi ( u_pad_spi_mosi.u_cell pad ) ( IO_BOND_u_pad_spi_mosi.u_cell pad ) + USE SIGNAL ;
    - spi_sck ( u_pad_spi_sck.u_cell pad ) ( IO_BOND_u_pad_spi_sck.u_cell pad ) + USE SIGNAL ;
    - status[0] ( g_pad_status\[0\].u_pad.u_cell pad ) ( IO_BOND_g_pad_status\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - status[1] ( g_pad_status\[1\].u_pad.u_cell pad ) ( IO_BOND_g_pad_status\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - test_mode ( u_pad_test_mode.u_cell pad ) ( IO_BOND_u_pad_test_mode.u_cell pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 48 ;
    - _00704_ ( g_pad_det\[0\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00705_ ( g_pad_det\[1\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00706_ ( g_pad_det\[2\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00707_ ( g_pad_det\[3\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00708_ ( g_pad_det\[4\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00709_ ( g_pad_det\[5\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00710_ ( g_pad_det\[6\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00711_ ( g_pad_det\[7\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00712_ ( g_pad_det\[8\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00713_ ( g_pad_det\[9\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00714_ ( g_pad_det\[10\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00715_ ( g_pad_det\[11\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00716_ ( g_pad_det\[12\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00717_ ( g_pad_det\[13\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00718_ ( g_pad_det\[14\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00719_ ( g_pad_det\[15\].u_pad.u_cell padres ) + USE SIGNAL ;
    - _00720_ ( u_pad_scan_en.u_cell p2c ) + USE SIGNAL ;
    - _00721_ ( u_pad_test_mode.u_cell p2c ) + USE SIGNAL ;
    - _00723_ ( g_pad_scan\[2\].u_pad_in.u_cell p2c ) + USE SIGNAL ;
    - _00724_ ( u_pad_spi_mosi.u_cell p2c ) + USE SIGNAL ;
    - _00725_ ( u_pad_rst_n.u_cell p2c ) + USE SIGNAL ;
    - _00726_ ( g_pad_scan\[3\].u_pad_in.u_cell p2c ) + USE SIGNAL ;
    - _00727_ ( g_pad_scan\[0\].u_pad_in.u_cell p2c ) + USE SIGNAL ;
    - _00728_ ( g_pad_scan\[1\].u_pad_in.u_cell p2c ) + USE SIGNAL ;
    - _00729_ ( u_pad_spi_sck.u_cell p2c ) + USE SIGNAL ;
    - _00730_ ( u_pad_spi_cs_n.u_cell p2c ) + USE SIGNAL ;
    - _00731_ ( u_pad_out_clk.u_cell p2c ) + USE SIGNAL ;
    - _00732_ ( u_pad_out_ready.u_cell p2c ) + USE SIGNAL ;
    - _00809_ ( u_pad_out_clk_fwd.u_cell c2p ) + USE SIGNAL ;
    - core_clk_trunk_02146 ( u_pad_core_clk.u_cell p2c ) + USE SIGNAL ;
    - net1176 ( u_pad_spi_irq.u_cell c2p ) + USE SIGNAL ;
    - net132 ( g_pad_scan\[3\].u_pad_out.u_cell c2p ) + USE SIGNAL ;
    - net133 ( g_pad_scan\[0\].u_pad_out.u_cell c2p ) + USE SIGNAL ;
    - net135 ( g_pad_scan\[1\].u_pad_out.u_cell c2p ) + USE SIGNAL ;
    - net338 ( g_pad_status\[0\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - net459 ( u_pad_spi_miso.u_cell c2p ) + USE SIGNAL ;
    - net97 ( g_pad_scan\[2\].u_pad_out.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_regfile.ready ( g_pad_status\[1\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[0\] ( g_pad_out_data\[0\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[1\] ( g_pad_out_data\[1\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[2\] ( g_pad_out_data\[2\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[3\] ( g_pad_out_data\[3\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[4\] ( g_pad_out_data\[4\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[5\] ( g_pad_out_data\[5\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[6\] ( g_pad_out_data\[6\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_data\[7\] ( g_pad_out_data\[7\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_last ( u_pad_out_last.u_cell c2p ) + USE SIGNAL ;
    - u_core.u_serializer.out_valid ( u_pad_out_valid.u_cell c2p ) + USE SIGNAL ;
END NETS
END DESIGN
