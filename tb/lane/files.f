+notimingchecks
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/common/ppmrx_pkg.sv
rtl/common/ppmrx_clock_gate.sv
rtl/common/ppmrx_sram_1p.sv
rtl/lane/ppmrx_lane_settings.sv
rtl/lane/ppmrx_lane_binner.sv
rtl/lane/ppmrx_lane_writer.sv
rtl/lane/ppmrx_lane_window.sv
rtl/lane/ppmrx_lane_presort.sv
rtl/lane/ppmrx_lane_merge.sv
rtl/lane/ppmrx_lane_ranker.sv
rtl/lane/ppmrx_lane_loop.sv
rtl/lane/ppmrx_lane_decision.sv
rtl/lane/ppmrx_lane.sv
tb/lane/ppmrx_lane_tb.sv
