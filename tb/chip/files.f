+notimingchecks
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
views/pads/sg13g2_IOPadAnalog_model.sv
rtl/common/ppmrx_pkg.sv
rtl/common/ppmrx_clock_forward.sv
rtl/common/ppmrx_clock_gate.sv
rtl/common/ppmrx_clock_mux.sv
rtl/common/ppmrx_delay.sv
rtl/common/ppmrx_pad_analog.sv
rtl/common/ppmrx_pad_in.sv
rtl/common/ppmrx_pad_out.sv
rtl/common/ppmrx_reset_sync.sv
rtl/common/ppmrx_sram_1p.sv
rtl/common/ppmrx_sram_2p.sv
rtl/common/ppmrx_sync.sv
rtl/common/ppmrx_revision.sv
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
rtl/chip/ppmrx_binomial_rom.sv
rtl/chip/ppmrx_hit_capture.sv
rtl/chip/ppmrx_demapper.sv
rtl/chip/ppmrx_record_fifo.sv
rtl/chip/ppmrx_serializer.sv
rtl/chip/ppmrx_spi_slave.sv
rtl/chip/ppmrx_regfile.sv
rtl/chip/ppmrx_fe_config_writer.sv
rtl/chip/ppmrx_reset_control.sv
rtl/chip/ppmrx_test_control.sv
rtl/chip/ppmrx_core.sv
tb/chip/photon_stream_pkg.sv
views/photon_fe/photon_fe_model.sv
rtl/chip/ppmrx_chip.sv
tb/chip/ppmrx_reset_checks.sv
tb/chip/ppmrx_chip_tb.sv
