+define+PPMRX_FIFO_DEPTH=1024
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
-f tb/chip/files.f
