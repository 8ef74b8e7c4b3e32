# Spare cells that the metal-only change of release 1.2 takes (eco/chip_eco_1_2.tcl)
spare_4_a21o
spare_4_flop
spare_4_mux2
spare_4_nor2
spare_6_a21o
spare_7_a21o
spare_7_flop
spare_7_inv0
spare_7_mux2
spare_7_nand2
spare_7_nor2
spare_8_a21o
spare_8_flop
spare_8_mux2
spare_8_nor2
spare_8_tiehi
spare_8_tielo
spare_9_a21o
