// Generated file: the synthesized netlist of ppmrx_chip in release 1.0, commit 86f1f35.
// Written by 'make chip-synth' at that commit, without its first line, which names the synthesis tool
// (see tools/README.rst). Regenerate with 'make chip-synth' at that commit. The release-1.0 layouts are built from it.
module ppmrx_chip(det, core_clk, out_clk, rst_n, out_data, out_valid, out_last, out_clk_fwd,
    out_ready, spi_sck, spi_cs_n, spi_mosi, spi_miso, spi_irq, status, test_mode,
    scan_en, scan_in, scan_out);
  inout [15:0] det;
  input core_clk;
  input out_clk;
  input rst_n;
  output [7:0] out_data;
  output out_valid;
  output out_last;
  output out_clk_fwd;
  input out_ready;
  input spi_sck;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output spi_irq;
  output [1:0] status;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire \u_core.u_regfile.cfg_ki[0] ;
  wire _00001_;
  wire _00002_;
  wire \u_core.u_regfile.cfg_ki[3] ;
  wire \u_core.u_regfile.diag_addr[0] ;
  wire \u_core.u_regfile.diag_addr[1] ;
  wire \u_core.u_regfile.diag_addr[2] ;
  wire \u_core.u_regfile.diag_addr[3] ;
  wire \u_core.u_regfile.diag_addr[4] ;
  wire \u_core.u_regfile.diag_addr[5] ;
  wire \u_core.u_regfile.diag_addr[6] ;
  wire \u_core.u_regfile.diag_addr[7] ;
  wire \u_core.u_regfile.diag_addr[8] ;
  wire \u_core.u_hit_capture.hit_flag[0] ;
  wire \u_core.u_hit_capture.hit_flag[1] ;
  wire \u_core.u_hit_capture.hit_flag[2] ;
  wire \u_core.u_hit_capture.hit_flag[3] ;
  wire \u_core.u_hit_capture.hit_flag[4] ;
  wire \u_core.u_hit_capture.hit_flag[5] ;
  wire \u_core.u_hit_capture.hit_flag[6] ;
  wire \u_core.u_hit_capture.hit_flag[7] ;
  wire \u_core.u_hit_capture.hit_flag[8] ;
  wire \u_core.u_hit_capture.hit_flag[9] ;
  wire \u_core.u_hit_capture.hit_flag[10] ;
  wire \u_core.u_hit_capture.hit_flag[11] ;
  wire \u_core.u_hit_capture.hit_flag[12] ;
  wire \u_core.u_hit_capture.hit_flag[13] ;
  wire \u_core.u_hit_capture.hit_flag[14] ;
  wire \u_core.u_hit_capture.hit_flag[15] ;
  wire \u_core.u_regfile.cfg_slip[0] ;
  wire \u_core.u_regfile.cfg_slip[1] ;
  wire \u_core.u_regfile.cfg_slip[2] ;
  wire \u_core.u_regfile.cfg_slip[3] ;
  wire \u_core.u_regfile.cfg_slip[4] ;
  wire \u_core.u_regfile.cfg_slip[5] ;
  wire \u_core.u_demapper.dec_ready[0] ;
  wire \u_core.u_demapper.dec_ready[1] ;
  wire \u_core.u_demapper.dec_ready[2] ;
  wire \u_core.u_demapper.dec_ready[3] ;
  wire _00003_;
  wire _00004_;
  wire \u_core.u_regfile.cfg_kp[2] ;
  wire _00005_;
  wire \u_core.u_regfile.cfg_k[0] ;
  wire \u_core.u_regfile.cfg_k[1] ;
  wire _00006_;
  wire \u_core.u_regfile.diag_req[0] ;
  wire \u_core.u_regfile.diag_req[1] ;
  wire \u_core.u_regfile.diag_req[2] ;
  wire \u_core.u_regfile.diag_req[3] ;
  wire \u_core.u_regfile.cfg_freeze[0] ;
  wire \u_core.u_regfile.cfg_freeze[1] ;
  wire \u_core.u_regfile.cfg_freeze[2] ;
  wire \u_core.u_regfile.cfg_freeze[3] ;
  wire \u_core.u_hit_capture.hit_fine[0] ;
  wire \u_core.u_hit_capture.hit_fine[1] ;
  wire \u_core.u_hit_capture.hit_fine[2] ;
  wire \u_core.u_hit_capture.hit_fine[3] ;
  wire \u_core.u_hit_capture.hit_fine[4] ;
  wire \u_core.u_hit_capture.hit_fine[5] ;
  wire \u_core.u_hit_capture.hit_fine[6] ;
  wire \u_core.u_hit_capture.hit_fine[7] ;
  wire \u_core.u_hit_capture.hit_fine[8] ;
  wire \u_core.u_hit_capture.hit_fine[9] ;
  wire \u_core.u_hit_capture.hit_fine[10] ;
  wire \u_core.u_hit_capture.hit_fine[11] ;
  wire \u_core.u_hit_capture.hit_fine[12] ;
  wire \u_core.u_hit_capture.hit_fine[13] ;
  wire \u_core.u_hit_capture.hit_fine[14] ;
  wire \u_core.u_hit_capture.hit_fine[15] ;
  wire \u_core.u_hit_capture.hit_fine[16] ;
  wire \u_core.u_hit_capture.hit_fine[17] ;
  wire \u_core.u_hit_capture.hit_fine[18] ;
  wire \u_core.u_hit_capture.hit_fine[19] ;
  wire \u_core.u_hit_capture.hit_fine[20] ;
  wire \u_core.u_hit_capture.hit_fine[21] ;
  wire \u_core.u_hit_capture.hit_fine[22] ;
  wire \u_core.u_hit_capture.hit_fine[23] ;
  wire \u_core.u_hit_capture.hit_fine[24] ;
  wire \u_core.u_hit_capture.hit_fine[25] ;
  wire \u_core.u_hit_capture.hit_fine[26] ;
  wire \u_core.u_hit_capture.hit_fine[27] ;
  wire \u_core.u_hit_capture.hit_fine[28] ;
  wire \u_core.u_hit_capture.hit_fine[29] ;
  wire \u_core.u_hit_capture.hit_fine[30] ;
  wire \u_core.u_hit_capture.hit_fine[31] ;
  wire \u_core.u_hit_capture.hit_fine[32] ;
  wire \u_core.u_hit_capture.hit_fine[33] ;
  wire \u_core.u_hit_capture.hit_fine[34] ;
  wire \u_core.u_hit_capture.hit_fine[35] ;
  wire \u_core.u_hit_capture.hit_fine[36] ;
  wire \u_core.u_hit_capture.hit_fine[37] ;
  wire \u_core.u_hit_capture.hit_fine[38] ;
  wire \u_core.u_hit_capture.hit_fine[39] ;
  wire \u_core.u_hit_capture.hit_fine[40] ;
  wire \u_core.u_hit_capture.hit_fine[41] ;
  wire \u_core.u_hit_capture.hit_fine[42] ;
  wire \u_core.u_hit_capture.hit_fine[43] ;
  wire \u_core.u_hit_capture.hit_fine[44] ;
  wire \u_core.u_hit_capture.hit_fine[45] ;
  wire \u_core.u_hit_capture.hit_fine[46] ;
  wire \u_core.u_hit_capture.hit_fine[47] ;
  wire \u_core.u_regfile.cfg_slip_req[0] ;
  wire \u_core.u_regfile.cfg_slip_req[1] ;
  wire \u_core.u_regfile.cfg_slip_req[2] ;
  wire \u_core.u_regfile.cfg_slip_req[3] ;
  wire \u_core.u_regfile.access_wdata[0] ;
  wire \u_core.u_regfile.access_wdata[1] ;
  wire \u_core.u_regfile.access_wdata[2] ;
  wire \u_core.u_regfile.access_wdata[3] ;
  wire \u_core.u_regfile.access_wdata[4] ;
  wire \u_core.u_regfile.access_wdata[5] ;
  wire \u_core.u_regfile.access_wdata[6] ;
  wire \u_core.u_regfile.access_wdata[7] ;
  wire \u_core.u_regfile.access_wdata[8] ;
  wire \u_core.u_regfile.access_wdata[9] ;
  wire \u_core.u_regfile.access_wdata[10] ;
  wire \u_core.u_regfile.access_wdata[11] ;
  wire \u_core.u_regfile.access_wdata[12] ;
  wire \u_core.u_regfile.access_wdata[13] ;
  wire \u_core.u_regfile.access_wdata[14] ;
  wire \u_core.u_regfile.access_wdata[15] ;
  wire \u_core.u_regfile.access_wdata[16] ;
  wire \u_core.u_regfile.access_wdata[17] ;
  wire \u_core.u_regfile.access_wdata[18] ;
  wire \u_core.u_regfile.access_wdata[19] ;
  wire \u_core.u_regfile.access_wdata[20] ;
  wire \u_core.u_regfile.access_wdata[21] ;
  wire \u_core.u_regfile.access_wdata[22] ;
  wire \u_core.u_regfile.access_wdata[23] ;
  wire \u_core.u_regfile.access_wdata[24] ;
  wire \u_core.u_regfile.access_wdata[25] ;
  wire \u_core.u_regfile.access_wdata[26] ;
  wire \u_core.u_regfile.access_wdata[27] ;
  wire \u_core.u_regfile.access_wdata[28] ;
  wire \u_core.u_regfile.access_wdata[29] ;
  wire \u_core.u_regfile.access_wdata[30] ;
  wire \u_core.u_regfile.access_wdata[31] ;
  wire \u_core.u_regfile.access_addr[0] ;
  wire \u_core.u_regfile.access_addr[1] ;
  wire \u_core.u_regfile.access_addr[2] ;
  wire \u_core.u_regfile.access_addr[3] ;
  wire \u_core.u_regfile.access_addr[4] ;
  wire \u_core.u_regfile.access_addr[5] ;
  wire \u_core.u_regfile.access_addr[6] ;
  wire \u_core.u_regfile.access_addr[7] ;
  wire \u_core.u_regfile.access_addr[8] ;
  wire \u_core.u_regfile.access_addr[9] ;
  wire \u_core.u_regfile.access_addr[10] ;
  wire \u_core.u_regfile.access_addr[11] ;
  wire \u_core.u_regfile.access_addr[12] ;
  wire \u_core.u_regfile.access_addr[13] ;
  wire \u_core.u_regfile.access_addr[14] ;
  wire \u_core.u_spi_slave.request_wdata[0] ;
  wire \u_core.u_spi_slave.request_wdata[1] ;
  wire \u_core.u_spi_slave.request_wdata[2] ;
  wire \u_core.u_spi_slave.request_wdata[3] ;
  wire \u_core.u_spi_slave.request_wdata[4] ;
  wire \u_core.u_spi_slave.request_wdata[5] ;
  wire \u_core.u_spi_slave.request_wdata[6] ;
  wire \u_core.u_spi_slave.request_wdata[7] ;
  wire \u_core.u_spi_slave.request_wdata[8] ;
  wire \u_core.u_spi_slave.request_wdata[9] ;
  wire \u_core.u_spi_slave.request_wdata[10] ;
  wire \u_core.u_spi_slave.request_wdata[11] ;
  wire \u_core.u_spi_slave.request_wdata[12] ;
  wire \u_core.u_spi_slave.request_wdata[13] ;
  wire \u_core.u_spi_slave.request_wdata[14] ;
  wire \u_core.u_spi_slave.request_wdata[15] ;
  wire \u_core.u_spi_slave.request_wdata[16] ;
  wire \u_core.u_spi_slave.request_wdata[17] ;
  wire \u_core.u_spi_slave.request_wdata[18] ;
  wire \u_core.u_spi_slave.request_wdata[19] ;
  wire \u_core.u_spi_slave.request_wdata[20] ;
  wire \u_core.u_spi_slave.request_wdata[21] ;
  wire \u_core.u_spi_slave.request_wdata[22] ;
  wire \u_core.u_spi_slave.request_wdata[23] ;
  wire \u_core.u_spi_slave.request_wdata[24] ;
  wire \u_core.u_spi_slave.request_wdata[25] ;
  wire \u_core.u_spi_slave.request_wdata[26] ;
  wire \u_core.u_spi_slave.request_wdata[27] ;
  wire \u_core.u_spi_slave.request_wdata[28] ;
  wire \u_core.u_spi_slave.request_wdata[29] ;
  wire \u_core.u_spi_slave.request_wdata[30] ;
  wire \u_core.u_spi_slave.request_wdata[31] ;
  wire \u_core.u_spi_slave.request_addr[0] ;
  wire \u_core.u_spi_slave.request_addr[1] ;
  wire \u_core.u_spi_slave.request_addr[2] ;
  wire \u_core.u_spi_slave.request_addr[3] ;
  wire \u_core.u_spi_slave.request_addr[4] ;
  wire \u_core.u_spi_slave.request_addr[5] ;
  wire \u_core.u_spi_slave.request_addr[6] ;
  wire \u_core.u_spi_slave.request_addr[7] ;
  wire \u_core.u_spi_slave.request_addr[8] ;
  wire \u_core.u_spi_slave.request_addr[9] ;
  wire \u_core.u_spi_slave.request_addr[10] ;
  wire \u_core.u_spi_slave.request_addr[11] ;
  wire \u_core.u_spi_slave.request_addr[12] ;
  wire \u_core.u_spi_slave.request_addr[13] ;
  wire \u_core.u_spi_slave.request_addr[14] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[0] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[1] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[2] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[3] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[4] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[5] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[6] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[7] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[8] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[9] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[10] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[11] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[12] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[13] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[14] ;
  wire \u_core.u_fe_config_writer.fe_cfg_data[15] ;
  wire \u_core.u_spi_slave.shift_in[0] ;
  wire \u_core.u_spi_slave.shift_in[1] ;
  wire \u_core.u_spi_slave.shift_in[2] ;
  wire \u_core.u_spi_slave.shift_in[3] ;
  wire \u_core.u_spi_slave.shift_in[4] ;
  wire \u_core.u_spi_slave.shift_in[5] ;
  wire \u_core.u_spi_slave.shift_in[6] ;
  wire \u_core.u_spi_slave.shift_in[7] ;
  wire \u_core.u_spi_slave.shift_in[8] ;
  wire \u_core.u_spi_slave.shift_in[9] ;
  wire \u_core.u_spi_slave.shift_in[10] ;
  wire \u_core.u_spi_slave.shift_in[11] ;
  wire \u_core.u_spi_slave.shift_in[12] ;
  wire \u_core.u_spi_slave.shift_in[13] ;
  wire \u_core.u_spi_slave.shift_in[14] ;
  wire \u_core.u_spi_slave.shift_in[15] ;
  wire \u_core.u_spi_slave.shift_in[16] ;
  wire \u_core.u_spi_slave.shift_in[17] ;
  wire \u_core.u_spi_slave.shift_in[18] ;
  wire \u_core.u_spi_slave.shift_in[19] ;
  wire \u_core.u_spi_slave.shift_in[20] ;
  wire \u_core.u_spi_slave.shift_in[21] ;
  wire \u_core.u_spi_slave.shift_in[22] ;
  wire \u_core.u_spi_slave.shift_in[23] ;
  wire \u_core.u_spi_slave.shift_in[24] ;
  wire \u_core.u_spi_slave.shift_in[25] ;
  wire \u_core.u_spi_slave.shift_in[26] ;
  wire \u_core.u_spi_slave.shift_in[27] ;
  wire \u_core.u_spi_slave.shift_in[28] ;
  wire \u_core.u_spi_slave.shift_in[29] ;
  wire \u_core.u_spi_slave.shift_in[30] ;
  wire \u_core.u_spi_slave.frame_addr[0] ;
  wire \u_core.u_spi_slave.frame_addr[1] ;
  wire \u_core.u_spi_slave.frame_addr[2] ;
  wire \u_core.u_spi_slave.frame_addr[3] ;
  wire \u_core.u_spi_slave.frame_addr[4] ;
  wire \u_core.u_spi_slave.frame_addr[5] ;
  wire \u_core.u_spi_slave.frame_addr[6] ;
  wire \u_core.u_spi_slave.frame_addr[7] ;
  wire \u_core.u_spi_slave.frame_addr[8] ;
  wire \u_core.u_spi_slave.frame_addr[9] ;
  wire \u_core.u_spi_slave.frame_addr[10] ;
  wire \u_core.u_spi_slave.frame_addr[11] ;
  wire \u_core.u_spi_slave.frame_addr[12] ;
  wire \u_core.u_spi_slave.frame_addr[13] ;
  wire \u_core.u_spi_slave.frame_addr[14] ;
  wire \u_core.u_regfile.fe_config[0] ;
  wire \u_core.u_regfile.fe_config[1] ;
  wire \u_core.u_regfile.fe_config[2] ;
  wire \u_core.u_regfile.fe_config[3] ;
  wire _00007_;
  wire _00008_;
  wire _00009_;
  wire _00010_;
  wire \u_core.u_regfile.fe_config[8] ;
  wire \u_core.u_regfile.fe_config[9] ;
  wire \u_core.u_regfile.fe_config[10] ;
  wire \u_core.u_regfile.fe_config[11] ;
  wire \u_core.u_regfile.fe_config[12] ;
  wire \u_core.u_regfile.fe_config[13] ;
  wire \u_core.u_regfile.fe_config[14] ;
  wire \u_core.u_regfile.fe_config[15] ;
  wire \u_core.u_regfile.response_status[0] ;
  wire _00011_;
  wire \u_core.u_regfile.response_status[2] ;
  wire \u_core.u_demapper.look_entry[0] ;
  wire \u_core.u_demapper.look_entry[1] ;
  wire \u_core.u_demapper.look_entry[2] ;
  wire \u_core.u_demapper.hold[0] ;
  wire \u_core.u_demapper.hold[1] ;
  wire \u_core.u_demapper.hold[2] ;
  wire \u_core.u_demapper.hold[3] ;
  wire \u_core.u_demapper.hold[4] ;
  wire \u_core.u_demapper.hold[5] ;
  wire \u_core.u_demapper.hold[9] ;
  wire \u_core.u_demapper.hold[10] ;
  wire \u_core.u_demapper.hold[11] ;
  wire \u_core.u_demapper.hold[6] ;
  wire \u_core.u_demapper.hold[7] ;
  wire \u_core.u_demapper.hold[8] ;
  wire \u_core.u_demapper.look_k[0] ;
  wire \u_core.u_demapper.look_k[1] ;
  wire \u_core.u_demapper.look_k[2] ;
  wire \u_core.u_demapper.job_k[0] ;
  wire \u_core.u_demapper.job_k[1] ;
  wire \u_core.u_demapper.job_k[2] ;
  wire \u_core.u_demapper.lane_k[0] ;
  wire \u_core.u_demapper.lane_k[1] ;
  wire \u_core.u_demapper.lane_k[2] ;
  wire \u_core.u_demapper.lane_k[3] ;
  wire \u_core.u_demapper.lane_k[4] ;
  wire \u_core.u_demapper.lane_k[5] ;
  wire \u_core.u_demapper.lane_k[6] ;
  wire \u_core.u_demapper.lane_k[7] ;
  wire \u_core.u_demapper.lane_k[8] ;
  wire \u_core.u_demapper.lane_k[9] ;
  wire \u_core.u_demapper.lane_k[10] ;
  wire \u_core.u_demapper.lane_k[11] ;
  wire _00012_;
  wire _00013_;
  wire \u_core.u_serializer.out_data[0] ;
  wire \u_core.u_serializer.out_data[1] ;
  wire \u_core.u_serializer.out_data[2] ;
  wire \u_core.u_serializer.out_data[3] ;
  wire \u_core.u_serializer.out_data[4] ;
  wire \u_core.u_serializer.out_data[5] ;
  wire \u_core.u_serializer.out_data[6] ;
  wire \u_core.u_serializer.out_data[7] ;
  wire \u_core.u_record_fifo.head_data[0] ;
  wire \u_core.u_record_fifo.head_data[1] ;
  wire \u_core.u_record_fifo.head_data[2] ;
  wire \u_core.u_record_fifo.head_data[3] ;
  wire \u_core.u_record_fifo.head_data[4] ;
  wire \u_core.u_record_fifo.head_data[5] ;
  wire \u_core.u_record_fifo.head_data[6] ;
  wire \u_core.u_record_fifo.head_data[7] ;
  wire \u_core.u_record_fifo.head_data[8] ;
  wire \u_core.u_record_fifo.head_data[9] ;
  wire \u_core.u_record_fifo.head_data[10] ;
  wire \u_core.u_record_fifo.head_data[11] ;
  wire \u_core.u_record_fifo.head_data[12] ;
  wire \u_core.u_record_fifo.head_data[13] ;
  wire \u_core.u_record_fifo.head_data[14] ;
  wire \u_core.u_record_fifo.head_data[15] ;
  wire \u_core.u_record_fifo.head_data[16] ;
  wire \u_core.u_record_fifo.head_data[17] ;
  wire \u_core.u_record_fifo.head_data[18] ;
  wire \u_core.u_record_fifo.head_data[19] ;
  wire \u_core.u_record_fifo.head_data[20] ;
  wire \u_core.u_record_fifo.head_data[21] ;
  wire \u_core.u_record_fifo.head_data[22] ;
  wire \u_core.u_record_fifo.head_data[23] ;
  wire \u_core.u_record_fifo.head_data[24] ;
  wire \u_core.u_record_fifo.head_data[25] ;
  wire \u_core.u_record_fifo.head_data[26] ;
  wire \u_core.u_record_fifo.head_data[27] ;
  wire \u_core.u_record_fifo.head_data[28] ;
  wire \u_core.u_record_fifo.head_data[29] ;
  wire \u_core.u_record_fifo.head_data[30] ;
  wire \u_core.u_record_fifo.head_data[31] ;
  wire \u_core.u_serializer.remainder[0] ;
  wire \u_core.u_serializer.remainder[1] ;
  wire \u_core.u_serializer.remainder[2] ;
  wire \u_core.u_serializer.remainder[3] ;
  wire \u_core.u_serializer.remainder[4] ;
  wire \u_core.u_serializer.remainder[5] ;
  wire \u_core.u_serializer.remainder[6] ;
  wire \u_core.u_serializer.remainder[7] ;
  wire \u_core.u_serializer.remainder[8] ;
  wire \u_core.u_serializer.remainder[9] ;
  wire \u_core.u_serializer.remainder[10] ;
  wire \u_core.u_serializer.remainder[11] ;
  wire \u_core.u_serializer.remainder[12] ;
  wire \u_core.u_serializer.remainder[13] ;
  wire \u_core.u_serializer.remainder[14] ;
  wire \u_core.u_serializer.remainder[15] ;
  wire \u_core.u_serializer.remainder[16] ;
  wire \u_core.u_serializer.remainder[17] ;
  wire \u_core.u_serializer.remainder[18] ;
  wire \u_core.u_serializer.remainder[19] ;
  wire \u_core.u_serializer.remainder[20] ;
  wire \u_core.u_serializer.remainder[21] ;
  wire \u_core.u_serializer.remainder[22] ;
  wire \u_core.u_serializer.remainder[23] ;
  wire \u_core.u_record_fifo.fetch_ptr[0] ;
  wire \u_core.u_record_fifo.fetch_ptr[1] ;
  wire \u_core.u_record_fifo.fetch_ptr[2] ;
  wire \u_core.u_record_fifo.fetch_ptr[3] ;
  wire \u_core.u_record_fifo.fetch_ptr[4] ;
  wire \u_core.u_record_fifo.fetch_ptr[5] ;
  wire \u_core.u_record_fifo.fetch_ptr[6] ;
  wire \u_core.u_record_fifo.fetch_ptr[7] ;
  wire \u_core.u_record_fifo.fetch_ptr[8] ;
  wire \u_core.u_record_fifo.write_ptr[0] ;
  wire \u_core.u_record_fifo.write_ptr[1] ;
  wire \u_core.u_record_fifo.write_ptr[2] ;
  wire \u_core.u_record_fifo.write_ptr[3] ;
  wire \u_core.u_record_fifo.write_ptr[4] ;
  wire \u_core.u_record_fifo.write_ptr[5] ;
  wire \u_core.u_record_fifo.write_ptr[6] ;
  wire \u_core.u_record_fifo.write_ptr[7] ;
  wire \u_core.u_record_fifo.write_ptr[8] ;
  wire \u_core.u_demapper.record[0] ;
  wire \u_core.u_demapper.record[1] ;
  wire \u_core.u_demapper.record[2] ;
  wire \u_core.u_demapper.record[3] ;
  wire \u_core.u_demapper.record[4] ;
  wire \u_core.u_demapper.record[5] ;
  wire \u_core.u_demapper.record[6] ;
  wire \u_core.u_demapper.record[7] ;
  wire \u_core.u_demapper.record[8] ;
  wire \u_core.u_demapper.record[9] ;
  wire \u_core.u_demapper.record[10] ;
  wire \u_core.u_demapper.record[11] ;
  wire \u_core.u_demapper.record[12] ;
  wire \u_core.u_demapper.record[13] ;
  wire \u_core.u_demapper.record[14] ;
  wire \u_core.u_demapper.record[15] ;
  wire \u_core.u_demapper.record[16] ;
  wire \u_core.u_demapper.record[17] ;
  wire \u_core.u_demapper.record[18] ;
  wire \u_core.u_demapper.record[19] ;
  wire \u_core.u_demapper.record[20] ;
  wire \u_core.u_demapper.record[21] ;
  wire \u_core.u_demapper.record[22] ;
  wire \u_core.u_demapper.record[23] ;
  wire \u_core.u_demapper.record[24] ;
  wire \u_core.u_demapper.record[25] ;
  wire \u_core.u_demapper.record[26] ;
  wire \u_core.u_demapper.record[27] ;
  wire \u_core.u_demapper.record[28] ;
  wire \u_core.u_demapper.record[29] ;
  wire \u_core.u_demapper.record[30] ;
  wire \u_core.u_demapper.record[31] ;
  wire \u_core.u_demapper.sum[0] ;
  wire \u_core.u_demapper.sum[1] ;
  wire \u_core.u_demapper.sum[2] ;
  wire \u_core.u_demapper.sum[3] ;
  wire \u_core.u_demapper.sum[4] ;
  wire \u_core.u_demapper.sum[5] ;
  wire \u_core.u_demapper.sum[6] ;
  wire \u_core.u_demapper.sum[7] ;
  wire \u_core.u_demapper.sum[8] ;
  wire \u_core.u_demapper.sum[9] ;
  wire \u_core.u_demapper.sum[10] ;
  wire \u_core.u_demapper.sum[11] ;
  wire \u_core.u_demapper.sum[12] ;
  wire \u_core.u_demapper.sum[13] ;
  wire \u_core.u_demapper.sum[14] ;
  wire \u_core.u_demapper.sum[15] ;
  wire \u_core.u_demapper.sum[16] ;
  wire \u_core.u_demapper.sum[17] ;
  wire \u_core.u_demapper.sum[18] ;
  wire \u_core.u_demapper.sum[19] ;
  wire \u_core.u_demapper.sum[20] ;
  wire \u_core.u_demapper.sum[21] ;
  wire \u_core.u_demapper.sum[22] ;
  wire \u_core.u_demapper.sum[23] ;
  wire \u_core.u_demapper.sum[24] ;
  wire \u_core.u_demapper.sum[25] ;
  wire \u_core.u_demapper.sum[26] ;
  wire \u_core.u_demapper.term[0] ;
  wire \u_core.u_demapper.term[1] ;
  wire \u_core.u_demapper.term[2] ;
  wire \u_core.u_demapper.term[3] ;
  wire \u_core.u_demapper.term[4] ;
  wire \u_core.u_demapper.term[5] ;
  wire \u_core.u_demapper.term[6] ;
  wire \u_core.u_demapper.term[7] ;
  wire \u_core.u_demapper.term[8] ;
  wire \u_core.u_demapper.term[9] ;
  wire \u_core.u_demapper.term[10] ;
  wire \u_core.u_demapper.term[11] ;
  wire \u_core.u_demapper.term[12] ;
  wire \u_core.u_demapper.term[13] ;
  wire \u_core.u_demapper.term[14] ;
  wire \u_core.u_demapper.term[15] ;
  wire \u_core.u_demapper.term[16] ;
  wire \u_core.u_demapper.term[17] ;
  wire \u_core.u_demapper.term[18] ;
  wire \u_core.u_demapper.term[19] ;
  wire \u_core.u_demapper.term[20] ;
  wire \u_core.u_demapper.term[21] ;
  wire \u_core.u_demapper.term[22] ;
  wire \u_core.u_demapper.term[23] ;
  wire \u_core.u_demapper.term[24] ;
  wire \u_core.u_demapper.term[25] ;
  wire \u_core.u_demapper.term[26] ;
  wire \u_core.u_demapper.term_seq[0] ;
  wire \u_core.u_demapper.term_seq[1] ;
  wire \u_core.u_demapper.term_lane[0] ;
  wire \u_core.u_demapper.term_lane[1] ;
  wire \u_core.u_demapper.look_slots[0] ;
  wire \u_core.u_demapper.look_slots[1] ;
  wire \u_core.u_demapper.look_slots[2] ;
  wire \u_core.u_demapper.look_slots[3] ;
  wire \u_core.u_demapper.look_slots[4] ;
  wire \u_core.u_demapper.look_slots[5] ;
  wire \u_core.u_demapper.look_slots[6] ;
  wire \u_core.u_demapper.look_slots[7] ;
  wire \u_core.u_demapper.look_slots[8] ;
  wire \u_core.u_demapper.look_slots[9] ;
  wire \u_core.u_demapper.look_slots[10] ;
  wire \u_core.u_demapper.look_slots[11] ;
  wire \u_core.u_demapper.look_slots[12] ;
  wire \u_core.u_demapper.look_slots[13] ;
  wire \u_core.u_demapper.look_slots[14] ;
  wire \u_core.u_demapper.look_slots[15] ;
  wire \u_core.u_demapper.look_slots[16] ;
  wire \u_core.u_demapper.look_slots[17] ;
  wire \u_core.u_demapper.look_slots[18] ;
  wire \u_core.u_demapper.look_slots[19] ;
  wire \u_core.u_demapper.look_slots[20] ;
  wire \u_core.u_demapper.look_slots[21] ;
  wire \u_core.u_demapper.look_slots[22] ;
  wire \u_core.u_demapper.look_slots[23] ;
  wire \u_core.u_demapper.look_slots[24] ;
  wire \u_core.u_demapper.look_slots[25] ;
  wire \u_core.u_demapper.look_slots[26] ;
  wire \u_core.u_demapper.look_slots[27] ;
  wire \u_core.u_demapper.look_slots[28] ;
  wire \u_core.u_demapper.look_slots[29] ;
  wire \u_core.u_demapper.look_slots[30] ;
  wire \u_core.u_demapper.look_slots[31] ;
  wire \u_core.u_demapper.look_slots[32] ;
  wire \u_core.u_demapper.look_slots[33] ;
  wire \u_core.u_demapper.look_slots[34] ;
  wire \u_core.u_demapper.look_slots[35] ;
  wire \u_core.u_demapper.look_rank[0] ;
  wire \u_core.u_demapper.look_rank[1] ;
  wire \u_core.u_demapper.look_rank[2] ;
  wire \u_core.u_demapper.look_rank[3] ;
  wire \u_core.u_demapper.look_rank[4] ;
  wire \u_core.u_demapper.look_rank[5] ;
  wire \u_core.u_demapper.look_rank[6] ;
  wire \u_core.u_demapper.look_rank[7] ;
  wire \u_core.u_demapper.look_rank[8] ;
  wire \u_core.u_demapper.look_rank[9] ;
  wire \u_core.u_demapper.look_rank[10] ;
  wire \u_core.u_demapper.look_rank[11] ;
  wire \u_core.u_demapper.look_rank[12] ;
  wire \u_core.u_demapper.look_rank[13] ;
  wire \u_core.u_demapper.look_rank[14] ;
  wire \u_core.u_demapper.look_rank[15] ;
  wire \u_core.u_demapper.look_rank[16] ;
  wire \u_core.u_demapper.look_rank[17] ;
  wire \u_core.u_demapper.look_seq[0] ;
  wire \u_core.u_demapper.look_seq[1] ;
  wire \u_core.u_demapper.look_lane[0] ;
  wire \u_core.u_demapper.look_lane[1] ;
  wire \u_core.u_demapper.job_slots[0] ;
  wire \u_core.u_demapper.job_slots[1] ;
  wire \u_core.u_demapper.job_slots[2] ;
  wire \u_core.u_demapper.job_slots[3] ;
  wire \u_core.u_demapper.job_slots[4] ;
  wire \u_core.u_demapper.job_slots[5] ;
  wire \u_core.u_demapper.job_slots[6] ;
  wire \u_core.u_demapper.job_slots[7] ;
  wire \u_core.u_demapper.job_slots[8] ;
  wire \u_core.u_demapper.job_slots[9] ;
  wire \u_core.u_demapper.job_slots[10] ;
  wire \u_core.u_demapper.job_slots[11] ;
  wire \u_core.u_demapper.job_slots[12] ;
  wire \u_core.u_demapper.job_slots[13] ;
  wire \u_core.u_demapper.job_slots[14] ;
  wire \u_core.u_demapper.job_slots[15] ;
  wire \u_core.u_demapper.job_slots[16] ;
  wire \u_core.u_demapper.job_slots[17] ;
  wire \u_core.u_demapper.job_slots[18] ;
  wire \u_core.u_demapper.job_slots[19] ;
  wire \u_core.u_demapper.job_slots[20] ;
  wire \u_core.u_demapper.job_slots[21] ;
  wire \u_core.u_demapper.job_slots[22] ;
  wire \u_core.u_demapper.job_slots[23] ;
  wire \u_core.u_demapper.job_slots[24] ;
  wire \u_core.u_demapper.job_slots[25] ;
  wire \u_core.u_demapper.job_slots[26] ;
  wire \u_core.u_demapper.job_slots[27] ;
  wire \u_core.u_demapper.job_slots[28] ;
  wire \u_core.u_demapper.job_slots[29] ;
  wire \u_core.u_demapper.job_slots[30] ;
  wire \u_core.u_demapper.job_slots[31] ;
  wire \u_core.u_demapper.job_slots[32] ;
  wire \u_core.u_demapper.job_slots[33] ;
  wire \u_core.u_demapper.job_slots[34] ;
  wire \u_core.u_demapper.job_slots[35] ;
  wire \u_core.u_demapper.job_seq[0] ;
  wire \u_core.u_demapper.job_seq[1] ;
  wire \u_core.u_demapper.job_lane[0] ;
  wire \u_core.u_demapper.job_lane[1] ;
  wire \u_core.u_demapper.lane_slots[0] ;
  wire \u_core.u_demapper.lane_slots[1] ;
  wire \u_core.u_demapper.lane_slots[2] ;
  wire \u_core.u_demapper.lane_slots[3] ;
  wire \u_core.u_demapper.lane_slots[4] ;
  wire \u_core.u_demapper.lane_slots[5] ;
  wire \u_core.u_demapper.lane_slots[6] ;
  wire \u_core.u_demapper.lane_slots[7] ;
  wire \u_core.u_demapper.lane_slots[8] ;
  wire \u_core.u_demapper.lane_slots[9] ;
  wire \u_core.u_demapper.lane_slots[10] ;
  wire \u_core.u_demapper.lane_slots[11] ;
  wire \u_core.u_demapper.lane_slots[12] ;
  wire \u_core.u_demapper.lane_slots[13] ;
  wire \u_core.u_demapper.lane_slots[14] ;
  wire \u_core.u_demapper.lane_slots[15] ;
  wire \u_core.u_demapper.lane_slots[16] ;
  wire \u_core.u_demapper.lane_slots[17] ;
  wire \u_core.u_demapper.lane_slots[18] ;
  wire \u_core.u_demapper.lane_slots[19] ;
  wire \u_core.u_demapper.lane_slots[20] ;
  wire \u_core.u_demapper.lane_slots[21] ;
  wire \u_core.u_demapper.lane_slots[22] ;
  wire \u_core.u_demapper.lane_slots[23] ;
  wire \u_core.u_demapper.lane_slots[24] ;
  wire \u_core.u_demapper.lane_slots[25] ;
  wire \u_core.u_demapper.lane_slots[26] ;
  wire \u_core.u_demapper.lane_slots[27] ;
  wire \u_core.u_demapper.lane_slots[28] ;
  wire \u_core.u_demapper.lane_slots[29] ;
  wire \u_core.u_demapper.lane_slots[30] ;
  wire \u_core.u_demapper.lane_slots[31] ;
  wire \u_core.u_demapper.lane_slots[32] ;
  wire \u_core.u_demapper.lane_slots[33] ;
  wire \u_core.u_demapper.lane_slots[34] ;
  wire \u_core.u_demapper.lane_slots[35] ;
  wire \u_core.u_demapper.lane_slots[36] ;
  wire \u_core.u_demapper.lane_slots[37] ;
  wire \u_core.u_demapper.lane_slots[38] ;
  wire \u_core.u_demapper.lane_slots[39] ;
  wire \u_core.u_demapper.lane_slots[40] ;
  wire \u_core.u_demapper.lane_slots[41] ;
  wire \u_core.u_demapper.lane_slots[42] ;
  wire \u_core.u_demapper.lane_slots[43] ;
  wire \u_core.u_demapper.lane_slots[44] ;
  wire \u_core.u_demapper.lane_slots[45] ;
  wire \u_core.u_demapper.lane_slots[46] ;
  wire \u_core.u_demapper.lane_slots[47] ;
  wire \u_core.u_demapper.lane_slots[48] ;
  wire \u_core.u_demapper.lane_slots[49] ;
  wire \u_core.u_demapper.lane_slots[50] ;
  wire \u_core.u_demapper.lane_slots[51] ;
  wire \u_core.u_demapper.lane_slots[52] ;
  wire \u_core.u_demapper.lane_slots[53] ;
  wire \u_core.u_demapper.lane_slots[54] ;
  wire \u_core.u_demapper.lane_slots[55] ;
  wire \u_core.u_demapper.lane_slots[56] ;
  wire \u_core.u_demapper.lane_slots[57] ;
  wire \u_core.u_demapper.lane_slots[58] ;
  wire \u_core.u_demapper.lane_slots[59] ;
  wire \u_core.u_demapper.lane_slots[60] ;
  wire \u_core.u_demapper.lane_slots[61] ;
  wire \u_core.u_demapper.lane_slots[62] ;
  wire \u_core.u_demapper.lane_slots[63] ;
  wire \u_core.u_demapper.lane_slots[64] ;
  wire \u_core.u_demapper.lane_slots[65] ;
  wire \u_core.u_demapper.lane_slots[66] ;
  wire \u_core.u_demapper.lane_slots[67] ;
  wire \u_core.u_demapper.lane_slots[68] ;
  wire \u_core.u_demapper.lane_slots[69] ;
  wire \u_core.u_demapper.lane_slots[70] ;
  wire \u_core.u_demapper.lane_slots[71] ;
  wire \u_core.u_demapper.lane_slots[72] ;
  wire \u_core.u_demapper.lane_slots[73] ;
  wire \u_core.u_demapper.lane_slots[74] ;
  wire \u_core.u_demapper.lane_slots[75] ;
  wire \u_core.u_demapper.lane_slots[76] ;
  wire \u_core.u_demapper.lane_slots[77] ;
  wire \u_core.u_demapper.lane_slots[78] ;
  wire \u_core.u_demapper.lane_slots[79] ;
  wire \u_core.u_demapper.lane_slots[80] ;
  wire \u_core.u_demapper.lane_slots[81] ;
  wire \u_core.u_demapper.lane_slots[82] ;
  wire \u_core.u_demapper.lane_slots[83] ;
  wire \u_core.u_demapper.lane_slots[84] ;
  wire \u_core.u_demapper.lane_slots[85] ;
  wire \u_core.u_demapper.lane_slots[86] ;
  wire \u_core.u_demapper.lane_slots[87] ;
  wire \u_core.u_demapper.lane_slots[88] ;
  wire \u_core.u_demapper.lane_slots[89] ;
  wire \u_core.u_demapper.lane_slots[90] ;
  wire \u_core.u_demapper.lane_slots[91] ;
  wire \u_core.u_demapper.lane_slots[92] ;
  wire \u_core.u_demapper.lane_slots[93] ;
  wire \u_core.u_demapper.lane_slots[94] ;
  wire \u_core.u_demapper.lane_slots[95] ;
  wire \u_core.u_demapper.lane_slots[96] ;
  wire \u_core.u_demapper.lane_slots[97] ;
  wire \u_core.u_demapper.lane_slots[98] ;
  wire \u_core.u_demapper.lane_slots[99] ;
  wire \u_core.u_demapper.lane_slots[100] ;
  wire \u_core.u_demapper.lane_slots[101] ;
  wire \u_core.u_demapper.lane_slots[102] ;
  wire \u_core.u_demapper.lane_slots[103] ;
  wire \u_core.u_demapper.lane_slots[104] ;
  wire \u_core.u_demapper.lane_slots[105] ;
  wire \u_core.u_demapper.lane_slots[106] ;
  wire \u_core.u_demapper.lane_slots[107] ;
  wire \u_core.u_demapper.lane_slots[108] ;
  wire \u_core.u_demapper.lane_slots[109] ;
  wire \u_core.u_demapper.lane_slots[110] ;
  wire \u_core.u_demapper.lane_slots[111] ;
  wire \u_core.u_demapper.lane_slots[112] ;
  wire \u_core.u_demapper.lane_slots[113] ;
  wire \u_core.u_demapper.lane_slots[114] ;
  wire \u_core.u_demapper.lane_slots[115] ;
  wire \u_core.u_demapper.lane_slots[116] ;
  wire \u_core.u_demapper.lane_slots[117] ;
  wire \u_core.u_demapper.lane_slots[118] ;
  wire \u_core.u_demapper.lane_slots[119] ;
  wire \u_core.u_demapper.lane_slots[120] ;
  wire \u_core.u_demapper.lane_slots[121] ;
  wire \u_core.u_demapper.lane_slots[122] ;
  wire \u_core.u_demapper.lane_slots[123] ;
  wire \u_core.u_demapper.lane_slots[124] ;
  wire \u_core.u_demapper.lane_slots[125] ;
  wire \u_core.u_demapper.lane_slots[126] ;
  wire \u_core.u_demapper.lane_slots[127] ;
  wire \u_core.u_demapper.lane_slots[128] ;
  wire \u_core.u_demapper.lane_slots[129] ;
  wire \u_core.u_demapper.lane_slots[130] ;
  wire \u_core.u_demapper.lane_slots[131] ;
  wire \u_core.u_demapper.lane_slots[132] ;
  wire \u_core.u_demapper.lane_slots[133] ;
  wire \u_core.u_demapper.lane_slots[134] ;
  wire \u_core.u_demapper.lane_slots[135] ;
  wire \u_core.u_demapper.lane_slots[136] ;
  wire \u_core.u_demapper.lane_slots[137] ;
  wire \u_core.u_demapper.lane_slots[138] ;
  wire \u_core.u_demapper.lane_slots[139] ;
  wire \u_core.u_demapper.lane_slots[140] ;
  wire \u_core.u_demapper.lane_slots[141] ;
  wire \u_core.u_demapper.lane_slots[142] ;
  wire \u_core.u_demapper.lane_slots[143] ;
  wire \u_core.u_demapper.lane_seq[0] ;
  wire \u_core.u_demapper.lane_seq[1] ;
  wire \u_core.u_demapper.lane_seq[2] ;
  wire \u_core.u_demapper.lane_seq[3] ;
  wire \u_core.u_demapper.lane_seq[4] ;
  wire \u_core.u_demapper.lane_seq[5] ;
  wire \u_core.u_demapper.lane_seq[6] ;
  wire \u_core.u_demapper.lane_seq[7] ;
  wire \u_core.u_regfile.loop_count[0] ;
  wire \u_core.u_regfile.loop_count[1] ;
  wire \u_core.u_regfile.loop_count[2] ;
  wire \u_core.u_regfile.loop_count[3] ;
  wire \u_core.u_regfile.loop_count[4] ;
  wire \u_core.u_regfile.loop_count[5] ;
  wire \u_core.u_regfile.window_done_q[0] ;
  wire \u_core.u_regfile.window_done_q[1] ;
  wire \u_core.u_regfile.window_done_q[2] ;
  wire \u_core.u_regfile.window_done_q[3] ;
  wire \u_core.u_regfile.loop_count[12] ;
  wire \u_core.u_regfile.loop_count[13] ;
  wire \u_core.u_regfile.loop_count[14] ;
  wire \u_core.u_regfile.loop_count[15] ;
  wire \u_core.u_regfile.loop_count[16] ;
  wire \u_core.u_regfile.loop_count[17] ;
  wire \u_core.u_regfile.loop_count[18] ;
  wire \u_core.u_regfile.loop_count[19] ;
  wire \u_core.u_regfile.loop_count[20] ;
  wire \u_core.u_regfile.loop_count[21] ;
  wire \u_core.u_regfile.loop_count[22] ;
  wire \u_core.u_regfile.loop_count[23] ;
  wire \u_core.u_regfile.loop_count[6] ;
  wire \u_core.u_regfile.loop_count[7] ;
  wire \u_core.u_regfile.loop_count[8] ;
  wire \u_core.u_regfile.loop_count[9] ;
  wire \u_core.u_regfile.loop_count[10] ;
  wire \u_core.u_regfile.loop_count[11] ;
  wire \u_core.u_regfile.loop_latency[18] ;
  wire \u_core.u_regfile.loop_latency[19] ;
  wire \u_core.u_regfile.loop_latency[20] ;
  wire \u_core.u_regfile.loop_latency[21] ;
  wire \u_core.u_regfile.loop_latency[22] ;
  wire \u_core.u_regfile.loop_latency[23] ;
  wire \u_core.u_regfile.loop_latency[0] ;
  wire \u_core.u_regfile.loop_latency[1] ;
  wire \u_core.u_regfile.loop_latency[2] ;
  wire \u_core.u_regfile.loop_latency[3] ;
  wire \u_core.u_regfile.loop_latency[4] ;
  wire \u_core.u_regfile.loop_latency[5] ;
  wire \u_core.u_regfile.loop_latency[6] ;
  wire \u_core.u_regfile.loop_latency[7] ;
  wire \u_core.u_regfile.loop_latency[8] ;
  wire \u_core.u_regfile.loop_latency[9] ;
  wire \u_core.u_regfile.loop_latency[10] ;
  wire \u_core.u_regfile.loop_latency[11] ;
  wire \u_core.u_regfile.loop_latency[12] ;
  wire \u_core.u_regfile.loop_latency[13] ;
  wire \u_core.u_regfile.loop_latency[14] ;
  wire \u_core.u_regfile.loop_latency[15] ;
  wire \u_core.u_regfile.loop_latency[16] ;
  wire \u_core.u_regfile.loop_latency[17] ;
  wire \u_core.u_regfile.frozen_q[0] ;
  wire \u_core.u_regfile.frozen_q[1] ;
  wire \u_core.u_regfile.frozen_q[2] ;
  wire \u_core.u_regfile.frozen_q[3] ;
  wire \u_core.u_regfile.slip_pending_q[0] ;
  wire \u_core.u_regfile.slip_pending_q[1] ;
  wire \u_core.u_regfile.slip_pending_q[2] ;
  wire \u_core.u_regfile.slip_pending_q[3] ;
  wire \u_core.u_regfile.slip_done_q[0] ;
  wire \u_core.u_regfile.slip_done_q[1] ;
  wire \u_core.u_regfile.slip_done_q[2] ;
  wire \u_core.u_regfile.slip_done_q[3] ;
  wire \u_core.u_regfile.nco_load_q[0] ;
  wire \u_core.u_regfile.nco_load_q[1] ;
  wire \u_core.u_regfile.nco_load_q[2] ;
  wire \u_core.u_regfile.nco_load_q[3] ;
  wire \u_core.u_demapper.lane_erased[0] ;
  wire \u_core.u_demapper.lane_erased[1] ;
  wire \u_core.u_demapper.lane_erased[2] ;
  wire \u_core.u_demapper.lane_erased[3] ;
  wire \u_core.u_demapper.lane_valid[0] ;
  wire \u_core.u_demapper.lane_valid[1] ;
  wire \u_core.u_demapper.lane_valid[2] ;
  wire \u_core.u_demapper.lane_valid[3] ;
  wire \u_core.u_regfile.dec_lost_q[0] ;
  wire \u_core.u_regfile.dec_lost_q[1] ;
  wire \u_core.u_regfile.dec_lost_q[2] ;
  wire \u_core.u_regfile.dec_lost_q[3] ;
  wire _00014_;
  wire _00015_;
  wire _00016_;
  wire _00017_;
  wire _00018_;
  wire \u_core.u_regfile.events[0] ;
  wire \u_core.u_regfile.events[1] ;
  wire \u_core.u_regfile.events[2] ;
  wire \u_core.u_regfile.events[3] ;
  wire \u_core.u_regfile.events[4] ;
  wire \u_core.u_regfile.warmup[0] ;
  wire \u_core.u_regfile.warmup[1] ;
  wire \u_core.u_serializer.byte_count[0] ;
  wire \u_core.u_serializer.byte_count[1] ;
  wire \u_core.u_fe_config_writer.step[0] ;
  wire \u_core.u_fe_config_writer.step[1] ;
  wire \u_core.u_regfile.state[0] ;
  wire \u_core.u_regfile.state[1] ;
  wire \u_core.u_regfile.window_lane[0] ;
  wire \u_core.u_regfile.window_lane[1] ;
  wire \u_core.u_regfile.response_data[0] ;
  wire \u_core.u_regfile.response_data[1] ;
  wire \u_core.u_regfile.response_data[2] ;
  wire \u_core.u_regfile.response_data[3] ;
  wire \u_core.u_regfile.response_data[4] ;
  wire \u_core.u_regfile.response_data[5] ;
  wire \u_core.u_regfile.response_data[6] ;
  wire \u_core.u_regfile.response_data[7] ;
  wire \u_core.u_regfile.response_data[8] ;
  wire \u_core.u_regfile.response_data[9] ;
  wire \u_core.u_regfile.response_data[10] ;
  wire \u_core.u_regfile.response_data[11] ;
  wire \u_core.u_regfile.response_data[12] ;
  wire \u_core.u_regfile.response_data[13] ;
  wire \u_core.u_regfile.response_data[14] ;
  wire \u_core.u_regfile.response_data[15] ;
  wire \u_core.u_regfile.response_data[16] ;
  wire \u_core.u_regfile.response_data[17] ;
  wire \u_core.u_regfile.response_data[18] ;
  wire \u_core.u_regfile.response_data[19] ;
  wire \u_core.u_regfile.response_data[20] ;
  wire \u_core.u_regfile.response_data[21] ;
  wire \u_core.u_regfile.response_data[22] ;
  wire \u_core.u_regfile.response_data[23] ;
  wire \u_core.u_regfile.response_data[24] ;
  wire \u_core.u_regfile.response_data[25] ;
  wire \u_core.u_regfile.response_data[26] ;
  wire \u_core.u_regfile.response_data[27] ;
  wire \u_core.u_regfile.response_data[28] ;
  wire \u_core.u_regfile.response_data[29] ;
  wire \u_core.u_regfile.response_data[30] ;
  wire \u_core.u_regfile.response_data[31] ;
  wire \u_core.u_record_fifo.level[0] ;
  wire \u_core.u_record_fifo.level[1] ;
  wire \u_core.u_record_fifo.level[2] ;
  wire \u_core.u_record_fifo.level[3] ;
  wire \u_core.u_record_fifo.level[4] ;
  wire \u_core.u_record_fifo.level[5] ;
  wire \u_core.u_record_fifo.level[6] ;
  wire \u_core.u_record_fifo.level[7] ;
  wire \u_core.u_record_fifo.level[8] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[0] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[1] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[2] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[3] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[4] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[5] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[6] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[7] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.q[8] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[0] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[1] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[2] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[3] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[4] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[5] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[6] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[7] ;
  wire \u_core.u_record_fifo.u_read_pointer_sync.stage1[8] ;
  wire \u_core.u_record_fifo.read_gray[0] ;
  wire \u_core.u_record_fifo.read_gray[1] ;
  wire \u_core.u_record_fifo.read_gray[2] ;
  wire \u_core.u_record_fifo.read_gray[3] ;
  wire \u_core.u_record_fifo.read_gray[4] ;
  wire \u_core.u_record_fifo.read_gray[5] ;
  wire \u_core.u_record_fifo.read_gray[6] ;
  wire \u_core.u_record_fifo.read_gray[7] ;
  wire \u_core.u_record_fifo.read_gray[8] ;
  wire \u_core.u_record_fifo.read_ptr[0] ;
  wire \u_core.u_record_fifo.read_ptr[1] ;
  wire \u_core.u_record_fifo.read_ptr[2] ;
  wire \u_core.u_record_fifo.read_ptr[3] ;
  wire \u_core.u_record_fifo.read_ptr[4] ;
  wire \u_core.u_record_fifo.read_ptr[5] ;
  wire \u_core.u_record_fifo.read_ptr[6] ;
  wire \u_core.u_record_fifo.read_ptr[7] ;
  wire \u_core.u_record_fifo.read_ptr[8] ;
  wire \u_core.u_record_fifo.write_gray[0] ;
  wire \u_core.u_record_fifo.write_gray[1] ;
  wire \u_core.u_record_fifo.write_gray[2] ;
  wire \u_core.u_record_fifo.write_gray[3] ;
  wire \u_core.u_record_fifo.write_gray[4] ;
  wire \u_core.u_record_fifo.write_gray[5] ;
  wire \u_core.u_record_fifo.write_gray[6] ;
  wire \u_core.u_record_fifo.write_gray[7] ;
  wire \u_core.u_record_fifo.write_gray[8] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[0] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[1] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[2] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[3] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[4] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[5] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[6] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[7] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.stage1[8] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[0] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[1] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[2] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[3] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[4] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[5] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[6] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[7] ;
  wire \u_core.u_record_fifo.u_write_pointer_sync.q[8] ;
  wire \u_core.u_record_fifo.fetch_gray[0] ;
  wire \u_core.u_record_fifo.fetch_gray[1] ;
  wire \u_core.u_record_fifo.fetch_gray[2] ;
  wire \u_core.u_record_fifo.fetch_gray[3] ;
  wire \u_core.u_record_fifo.fetch_gray[4] ;
  wire \u_core.u_record_fifo.fetch_gray[5] ;
  wire \u_core.u_record_fifo.fetch_gray[6] ;
  wire \u_core.u_record_fifo.fetch_gray[7] ;
  wire \u_core.u_record_fifo.fetch_gray[8] ;
  wire \u_core.u_spi_slave.shift_out[0] ;
  wire \u_core.u_spi_slave.shift_out[1] ;
  wire \u_core.u_spi_slave.shift_out[2] ;
  wire \u_core.u_spi_slave.shift_out[3] ;
  wire \u_core.u_spi_slave.shift_out[4] ;
  wire \u_core.u_spi_slave.shift_out[5] ;
  wire \u_core.u_spi_slave.shift_out[6] ;
  wire \u_core.u_spi_slave.shift_out[7] ;
  wire \u_core.u_spi_slave.shift_out[8] ;
  wire \u_core.u_spi_slave.shift_out[9] ;
  wire \u_core.u_spi_slave.shift_out[10] ;
  wire \u_core.u_spi_slave.shift_out[11] ;
  wire \u_core.u_spi_slave.shift_out[12] ;
  wire \u_core.u_spi_slave.shift_out[13] ;
  wire \u_core.u_spi_slave.shift_out[14] ;
  wire \u_core.u_spi_slave.shift_out[15] ;
  wire \u_core.u_spi_slave.shift_out[16] ;
  wire \u_core.u_spi_slave.shift_out[17] ;
  wire \u_core.u_spi_slave.shift_out[18] ;
  wire \u_core.u_spi_slave.shift_out[19] ;
  wire \u_core.u_spi_slave.shift_out[20] ;
  wire \u_core.u_spi_slave.shift_out[21] ;
  wire \u_core.u_spi_slave.shift_out[22] ;
  wire \u_core.u_spi_slave.shift_out[23] ;
  wire \u_core.u_spi_slave.shift_out[24] ;
  wire \u_core.u_spi_slave.shift_out[25] ;
  wire \u_core.u_spi_slave.shift_out[26] ;
  wire \u_core.u_spi_slave.shift_out[27] ;
  wire \u_core.u_spi_slave.shift_out[28] ;
  wire \u_core.u_spi_slave.shift_out[29] ;
  wire \u_core.u_spi_slave.shift_out[30] ;
  wire \u_core.u_spi_slave.shift_out[31] ;
  wire \u_core.u_spi_slave.shift_out[32] ;
  wire \u_core.u_spi_slave.shift_out[33] ;
  wire \u_core.u_spi_slave.shift_out[34] ;
  wire \u_core.u_spi_slave.shift_out[35] ;
  wire \u_core.u_spi_slave.shift_out[36] ;
  wire \u_core.u_spi_slave.shift_out[37] ;
  wire \u_core.u_spi_slave.shift_out[38] ;
  wire \u_core.u_spi_slave.shift_out[39] ;
  wire \u_core.u_spi_slave.bit_count[0] ;
  wire \u_core.u_spi_slave.bit_count[1] ;
  wire \u_core.u_spi_slave.bit_count[2] ;
  wire \u_core.u_spi_slave.bit_count[3] ;
  wire \u_core.u_spi_slave.bit_count[4] ;
  wire \u_core.u_spi_slave.bit_count[5] ;
  wire \u_core.u_spi_slave.bit_count[6] ;
  wire \u_core.u_fe_config_writer.reset_done ;
  wire \u_core.u_regfile.core_soft_reset ;
  wire \u_core.u_regfile.access_write ;
  wire \u_core.u_regfile.slip_sent[0] ;
  wire \u_core.u_regfile.slip_sent[1] ;
  wire \u_core.u_regfile.slip_sent[2] ;
  wire \u_core.u_regfile.slip_sent[3] ;
  wire \u_core.u_regfile.fe_config_start ;
  wire \u_core.u_demapper.job_valid ;
  wire \u_core.u_demapper.look_valid ;
  wire \u_core.u_regfile.u_request_sync.q ;
  wire \u_core.u_regfile.request_ref ;
  wire \u_core.u_fe_config_writer.write_q ;
  wire \u_core.u_spi_slave.request_toggle ;
  wire \u_core.u_spi_slave.u_ack_sync.q ;
  wire \u_core.u_spi_slave.frame_read ;
  wire \u_core.u_serializer.u_ready_sync.q ;
  wire \u_core.u_record_fifo.head_valid ;
  wire \u_core.u_record_fifo.fetch_pending ;
  wire \u_core.u_demapper.record_valid ;
  wire \u_core.u_demapper.term_last ;
  wire \u_core.u_demapper.term_valid ;
  wire \u_core.u_demapper.term_first ;
  wire \u_core.u_demapper.term_erased ;
  wire \u_core.u_demapper.look_erased ;
  wire \u_core.u_regfile.loop_running[0] ;
  wire \u_core.u_regfile.loop_running[2] ;
  wire \u_core.u_regfile.loop_running[3] ;
  wire \u_core.u_regfile.loop_running[1] ;
  wire \u_core.u_record_fifo.overflow ;
  wire \u_core.u_regfile.output_soft_reset ;
  wire \u_core.u_regfile.u_lock_sync.q ;
  wire \u_core.u_spi_slave.frame_sent ;
  wire \u_core.u_regfile.ready ;
  wire \u_core.u_reset_control.datapath_q ;
  wire \u_core.u_spi_slave.request_write ;
  wire \u_core.u_reset_control.u_core_reset_sync.rst_sync_n ;
  wire \u_core.u_regfile.u_request_sync.stage1 ;
  wire \u_core.u_spi_slave.u_ack_sync.stage1 ;
  wire \u_core.u_serializer.u_ready_sync.stage1 ;
  wire \u_core.u_reset_control.u_out_reset_sync.rst_sync_n ;
  wire \u_core.u_reset_control.u_fifo_read_reset_sync.rst_sync_n ;
  wire \u_core.u_reset_control.u_fifo_write_reset_sync.rst_sync_n ;
  wire \u_core.u_demapper.job_erased ;
  wire \u_core.u_regfile.u_lock_sync.stage1 ;
  wire \u_core.u_reset_control.u_core_reset_sync.stage1 ;
  wire \u_core.u_regfile.ack_toggle ;
  wire \u_core.u_reset_control.u_out_reset_sync.stage1 ;
  wire \u_core.u_reset_control.u_fifo_read_reset_sync.stage1 ;
  wire \u_core.u_reset_control.u_fifo_write_reset_sync.stage1 ;
  wire \u_core.u_serializer.out_valid ;
  wire \u_core.u_serializer.out_last ;
  wire \u_core.u_regfile.spi_irq ;
  wire _00019_;
  wire _00020_;
  wire _00021_;
  wire _00022_;
  wire _00023_;
  wire _00024_;
  wire _00025_;
  wire _00026_;
  wire _00027_;
  wire _00028_;
  wire _00029_;
  wire _00030_;
  wire _00031_;
  wire _00032_;
  wire _00033_;
  wire _00034_;
  wire _00035_;
  wire _00036_;
  wire _00037_;
  wire _00038_;
  wire _00039_;
  wire _00040_;
  wire _00041_;
  wire _00042_;
  wire _00043_;
  wire _00044_;
  wire _00045_;
  wire _00046_;
  wire _00047_;
  wire _00048_;
  wire _00049_;
  wire _00050_;
  wire _00051_;
  wire _00052_;
  wire _00053_;
  wire _00054_;
  wire _00055_;
  wire _00056_;
  wire _00057_;
  wire _00058_;
  wire _00059_;
  wire _00060_;
  wire _00061_;
  wire _00062_;
  wire _00063_;
  wire _00064_;
  wire _00065_;
  wire _00066_;
  wire _00067_;
  wire _00068_;
  wire _00069_;
  wire _00070_;
  wire _00071_;
  wire _00072_;
  wire _00073_;
  wire _00074_;
  wire _00075_;
  wire _00076_;
  wire _00077_;
  wire _00078_;
  wire _00079_;
  wire _00080_;
  wire _00081_;
  wire _00082_;
  wire _00083_;
  wire _00084_;
  wire _00085_;
  wire _00086_;
  wire _00087_;
  wire _00088_;
  wire _00089_;
  wire _00090_;
  wire _00091_;
  wire _00092_;
  wire _00093_;
  wire _00094_;
  wire _00095_;
  wire _00096_;
  wire _00097_;
  wire _00098_;
  wire _00099_;
  wire _00100_;
  wire _00101_;
  wire _00102_;
  wire _00103_;
  wire _00104_;
  wire _00105_;
  wire _00106_;
  wire _00107_;
  wire _00108_;
  wire _00109_;
  wire _00110_;
  wire _00111_;
  wire _00112_;
  wire _00113_;
  wire _00114_;
  wire _00115_;
  wire _00116_;
  wire _00117_;
  wire _00118_;
  wire _00119_;
  wire _00120_;
  wire _00121_;
  wire _00122_;
  wire _00123_;
  wire _00124_;
  wire _00125_;
  wire _00126_;
  wire _00127_;
  wire _00128_;
  wire _00129_;
  wire _00130_;
  wire _00131_;
  wire _00132_;
  wire _00133_;
  wire _00134_;
  wire _00135_;
  wire _00136_;
  wire _00137_;
  wire _00138_;
  wire _00139_;
  wire _00140_;
  wire _00141_;
  wire _00142_;
  wire _00143_;
  wire _00144_;
  wire _00145_;
  wire _00146_;
  wire _00147_;
  wire _00148_;
  wire _00149_;
  wire _00150_;
  wire _00151_;
  wire _00152_;
  wire _00153_;
  wire _00154_;
  wire _00155_;
  wire _00156_;
  wire _00157_;
  wire _00158_;
  wire _00159_;
  wire _00160_;
  wire _00161_;
  wire _00162_;
  wire _00163_;
  wire _00164_;
  wire _00165_;
  wire _00166_;
  wire _00167_;
  wire _00168_;
  wire _00169_;
  wire _00170_;
  wire _00171_;
  wire _00172_;
  wire _00173_;
  wire _00174_;
  wire _00175_;
  wire _00176_;
  wire _00177_;
  wire _00178_;
  wire _00179_;
  wire _00180_;
  wire _00181_;
  wire _00182_;
  wire _00183_;
  wire _00184_;
  wire _00185_;
  wire _00186_;
  wire _00187_;
  wire _00188_;
  wire _00189_;
  wire _00190_;
  wire _00191_;
  wire _00192_;
  wire _00193_;
  wire _00194_;
  wire _00195_;
  wire _00196_;
  wire _00197_;
  wire _00198_;
  wire _00199_;
  wire _00200_;
  wire _00201_;
  wire _00202_;
  wire _00203_;
  wire _00204_;
  wire _00205_;
  wire _00206_;
  wire _00207_;
  wire _00208_;
  wire _00209_;
  wire _00210_;
  wire _00211_;
  wire _00212_;
  wire _00213_;
  wire _00214_;
  wire _00215_;
  wire _00216_;
  wire _00217_;
  wire _00218_;
  wire _00219_;
  wire _00220_;
  wire _00221_;
  wire _00222_;
  wire _00223_;
  wire _00224_;
  wire _00225_;
  wire _00226_;
  wire _00227_;
  wire _00228_;
  wire _00229_;
  wire _00230_;
  wire _00231_;
  wire _00232_;
  wire _00233_;
  wire _00234_;
  wire _00235_;
  wire _00236_;
  wire _00237_;
  wire _00238_;
  wire _00239_;
  wire _00240_;
  wire _00241_;
  wire _00242_;
  wire _00243_;
  wire _00244_;
  wire _00245_;
  wire _00246_;
  wire _00247_;
  wire _00248_;
  wire _00249_;
  wire _00250_;
  wire _00251_;
  wire _00252_;
  wire _00253_;
  wire _00254_;
  wire _00255_;
  wire _00256_;
  wire _00257_;
  wire _00258_;
  wire _00259_;
  wire _00260_;
  wire _00261_;
  wire _00262_;
  wire _00263_;
  wire _00264_;
  wire _00265_;
  wire _00266_;
  wire _00267_;
  wire _00268_;
  wire _00269_;
  wire _00270_;
  wire _00271_;
  wire _00272_;
  wire _00273_;
  wire _00274_;
  wire _00275_;
  wire _00276_;
  wire _00277_;
  wire _00278_;
  wire _00279_;
  wire _00280_;
  wire _00281_;
  wire _00282_;
  wire _00283_;
  wire _00284_;
  wire _00285_;
  wire _00286_;
  wire _00287_;
  wire _00288_;
  wire _00289_;
  wire _00290_;
  wire _00291_;
  wire _00292_;
  wire _00293_;
  wire _00294_;
  wire _00295_;
  wire _00296_;
  wire _00297_;
  wire _00298_;
  wire _00299_;
  wire _00300_;
  wire _00301_;
  wire _00302_;
  wire _00303_;
  wire _00304_;
  wire _00305_;
  wire _00306_;
  wire _00307_;
  wire _00308_;
  wire _00309_;
  wire _00310_;
  wire _00311_;
  wire _00312_;
  wire _00313_;
  wire _00314_;
  wire _00315_;
  wire _00316_;
  wire _00317_;
  wire _00318_;
  wire _00319_;
  wire _00320_;
  wire _00321_;
  wire _00322_;
  wire _00323_;
  wire _00324_;
  wire _00325_;
  wire _00326_;
  wire _00327_;
  wire _00328_;
  wire _00329_;
  wire _00330_;
  wire _00331_;
  wire _00332_;
  wire _00333_;
  wire _00334_;
  wire _00335_;
  wire _00336_;
  wire _00337_;
  wire _00338_;
  wire _00339_;
  wire _00340_;
  wire _00341_;
  wire _00342_;
  wire _00343_;
  wire _00344_;
  wire _00345_;
  wire _00346_;
  wire _00347_;
  wire _00348_;
  wire _00349_;
  wire _00350_;
  wire _00351_;
  wire _00352_;
  wire _00353_;
  wire _00354_;
  wire _00355_;
  wire _00356_;
  wire _00357_;
  wire _00358_;
  wire _00359_;
  wire _00360_;
  wire _00361_;
  wire _00362_;
  wire _00363_;
  wire _00364_;
  wire _00365_;
  wire _00366_;
  wire _00367_;
  wire _00368_;
  wire _00369_;
  wire _00370_;
  wire _00371_;
  wire _00372_;
  wire _00373_;
  wire _00374_;
  wire _00375_;
  wire _00376_;
  wire _00377_;
  wire _00378_;
  wire _00379_;
  wire _00380_;
  wire _00381_;
  wire _00382_;
  wire _00383_;
  wire _00384_;
  wire _00385_;
  wire _00386_;
  wire _00387_;
  wire _00388_;
  wire _00389_;
  wire _00390_;
  wire _00391_;
  wire _00392_;
  wire _00393_;
  wire _00394_;
  wire _00395_;
  wire _00396_;
  wire _00397_;
  wire _00398_;
  wire _00399_;
  wire _00400_;
  wire _00401_;
  wire _00402_;
  wire _00403_;
  wire _00404_;
  wire _00405_;
  wire _00406_;
  wire _00407_;
  wire _00408_;
  wire _00409_;
  wire _00410_;
  wire _00411_;
  wire _00412_;
  wire _00413_;
  wire _00414_;
  wire _00415_;
  wire _00416_;
  wire _00417_;
  wire _00418_;
  wire _00419_;
  wire _00420_;
  wire _00421_;
  wire _00422_;
  wire _00423_;
  wire _00424_;
  wire _00425_;
  wire _00426_;
  wire _00427_;
  wire _00428_;
  wire _00429_;
  wire _00430_;
  wire _00431_;
  wire _00432_;
  wire _00433_;
  wire _00434_;
  wire _00435_;
  wire _00436_;
  wire _00437_;
  wire _00438_;
  wire _00439_;
  wire _00440_;
  wire _00441_;
  wire _00442_;
  wire _00443_;
  wire _00444_;
  wire _00445_;
  wire _00446_;
  wire _00447_;
  wire _00448_;
  wire _00449_;
  wire _00450_;
  wire _00451_;
  wire _00452_;
  wire _00453_;
  wire _00454_;
  wire _00455_;
  wire _00456_;
  wire _00457_;
  wire _00458_;
  wire _00459_;
  wire _00460_;
  wire _00461_;
  wire _00462_;
  wire _00463_;
  wire _00464_;
  wire _00465_;
  wire _00466_;
  wire _00467_;
  wire _00468_;
  wire _00469_;
  wire _00470_;
  wire _00471_;
  wire _00472_;
  wire _00473_;
  wire _00474_;
  wire _00475_;
  wire _00476_;
  wire _00477_;
  wire _00478_;
  wire _00479_;
  wire _00480_;
  wire _00481_;
  wire _00482_;
  wire _00483_;
  wire _00484_;
  wire _00485_;
  wire _00486_;
  wire _00487_;
  wire _00488_;
  wire _00489_;
  wire _00490_;
  wire _00491_;
  wire _00492_;
  wire _00493_;
  wire _00494_;
  wire _00495_;
  wire _00496_;
  wire _00497_;
  wire _00498_;
  wire _00499_;
  wire _00500_;
  wire _00501_;
  wire _00502_;
  wire _00503_;
  wire _00504_;
  wire _00505_;
  wire _00506_;
  wire _00507_;
  wire _00508_;
  wire _00509_;
  wire _00510_;
  wire _00511_;
  wire _00512_;
  wire _00513_;
  wire _00514_;
  wire _00515_;
  wire _00516_;
  wire _00517_;
  wire _00518_;
  wire _00519_;
  wire _00520_;
  wire _00521_;
  wire _00522_;
  wire _00523_;
  wire _00524_;
  wire _00525_;
  wire _00526_;
  wire _00527_;
  wire _00528_;
  wire _00529_;
  wire _00530_;
  wire _00531_;
  wire _00532_;
  wire _00533_;
  wire _00534_;
  wire _00535_;
  wire _00536_;
  wire _00537_;
  wire _00538_;
  wire _00539_;
  wire _00540_;
  wire _00541_;
  wire _00542_;
  wire _00543_;
  wire _00544_;
  wire _00545_;
  wire _00546_;
  wire _00547_;
  wire _00548_;
  wire _00549_;
  wire _00550_;
  wire _00551_;
  wire _00552_;
  wire _00553_;
  wire _00554_;
  wire _00555_;
  wire _00556_;
  wire _00557_;
  wire _00558_;
  wire _00559_;
  wire _00560_;
  wire _00561_;
  wire _00562_;
  wire _00563_;
  wire _00564_;
  wire _00565_;
  wire _00566_;
  wire _00567_;
  wire _00568_;
  wire _00569_;
  wire _00570_;
  wire _00571_;
  wire _00572_;
  wire _00573_;
  wire _00574_;
  wire _00575_;
  wire _00576_;
  wire _00577_;
  wire _00578_;
  wire _00579_;
  wire _00580_;
  wire _00581_;
  wire _00582_;
  wire _00583_;
  wire _00584_;
  wire _00585_;
  wire _00586_;
  wire _00587_;
  wire _00588_;
  wire _00589_;
  wire _00590_;
  wire _00591_;
  wire _00592_;
  wire _00593_;
  wire _00594_;
  wire _00595_;
  wire _00596_;
  wire _00597_;
  wire _00598_;
  wire _00599_;
  wire _00600_;
  wire _00601_;
  wire _00602_;
  wire _00603_;
  wire _00604_;
  wire _00605_;
  wire _00606_;
  wire _00607_;
  wire _00608_;
  wire _00609_;
  wire _00610_;
  wire _00611_;
  wire _00612_;
  wire _00613_;
  wire _00614_;
  wire _00615_;
  wire _00616_;
  wire _00617_;
  wire _00618_;
  wire _00619_;
  wire _00620_;
  wire _00621_;
  wire _00622_;
  wire _00623_;
  wire _00624_;
  wire _00625_;
  wire _00626_;
  wire _00627_;
  wire _00628_;
  wire _00629_;
  wire _00630_;
  wire _00631_;
  wire _00632_;
  wire _00633_;
  wire _00634_;
  wire _00635_;
  wire _00636_;
  wire _00637_;
  wire _00638_;
  wire _00639_;
  wire _00640_;
  wire _00641_;
  wire _00642_;
  wire _00643_;
  wire _00644_;
  wire _00645_;
  wire _00646_;
  wire _00647_;
  wire _00648_;
  wire _00649_;
  wire _00650_;
  wire _00651_;
  wire _00652_;
  wire _00653_;
  wire _00654_;
  wire _00655_;
  wire _00656_;
  wire _00657_;
  wire _00658_;
  wire _00659_;
  wire _00660_;
  wire _00661_;
  wire _00662_;
  wire _00663_;
  wire _00664_;
  wire _00665_;
  wire _00666_;
  wire _00667_;
  wire _00668_;
  wire _00669_;
  wire _00670_;
  wire _00671_;
  wire _00672_;
  wire _00673_;
  wire _00674_;
  wire _00675_;
  wire _00676_;
  wire _00677_;
  wire _00678_;
  wire _00679_;
  wire _00680_;
  wire _00681_;
  wire _00682_;
  wire _00683_;
  wire _00684_;
  wire _00685_;
  wire _00686_;
  wire _00687_;
  wire _00688_;
  wire _00689_;
  wire _00690_;
  wire _00691_;
  wire _00692_;
  wire _00693_;
  wire _00694_;
  wire _00695_;
  wire _00696_;
  wire _00697_;
  wire _00698_;
  wire _00699_;
  wire _00700_;
  wire _00701_;
  wire _00702_;
  wire _00703_;
  wire _00704_;
  wire _00705_;
  wire _00706_;
  wire _00707_;
  wire _00708_;
  wire _00709_;
  wire _00710_;
  wire _00711_;
  wire _00712_;
  wire _00713_;
  wire _00714_;
  wire _00715_;
  wire _00716_;
  wire _00717_;
  wire _00718_;
  wire _00719_;
  wire _00720_;
  wire _00721_;
  wire _00722_;
  wire _00723_;
  wire _00724_;
  wire _00725_;
  wire _00726_;
  wire _00727_;
  wire _00728_;
  wire _00729_;
  wire _00730_;
  wire _00731_;
  wire _00732_;
  wire _00733_;
  wire _00734_;
  wire _00735_;
  wire _00736_;
  wire _00737_;
  wire _00738_;
  wire _00739_;
  wire _00740_;
  wire _00741_;
  wire _00742_;
  wire _00743_;
  wire _00744_;
  wire _00745_;
  wire _00746_;
  wire _00747_;
  wire _00748_;
  wire _00749_;
  wire _00750_;
  wire _00751_;
  wire _00752_;
  wire _00753_;
  wire _00754_;
  wire _00755_;
  wire _00756_;
  wire _00757_;
  wire _00758_;
  wire _00759_;
  wire _00760_;
  wire _00761_;
  wire _00762_;
  wire _00763_;
  wire _00764_;
  wire _00765_;
  wire _00766_;
  wire _00767_;
  wire _00768_;
  wire _00769_;
  wire _00770_;
  wire _00771_;
  wire _00772_;
  wire _00773_;
  wire _00774_;
  wire _00775_;
  wire _00776_;
  wire _00777_;
  wire _00778_;
  wire _00779_;
  wire _00780_;
  wire _00781_;
  wire _00782_;
  wire _00783_;
  wire _00784_;
  wire _00785_;
  wire _00786_;
  wire _00787_;
  wire _00788_;
  wire _00789_;
  wire _00790_;
  wire _00791_;
  wire _00792_;
  wire _00793_;
  wire _00794_;
  wire _00795_;
  wire _00796_;
  wire _00797_;
  wire _00798_;
  wire _00799_;
  wire _00800_;
  wire _00801_;
  wire _00802_;
  wire _00803_;
  wire _00804_;
  wire _00805_;
  wire _00806_;
  wire _00807_;
  wire _00808_;
  wire _00809_;
  wire _00810_;
  wire _00811_;
  wire _00812_;
  wire _00813_;
  wire _00814_;
  wire _00815_;
  wire _00816_;
  wire _00817_;
  wire _00818_;
  wire _00819_;
  wire _00820_;
  wire _00821_;
  wire _00822_;
  wire _00823_;
  wire _00824_;
  wire _00825_;
  wire _00826_;
  wire _00827_;
  wire _00828_;
  wire _00829_;
  wire _00830_;
  wire _00831_;
  wire _00832_;
  wire _00833_;
  wire _00834_;
  wire _00835_;
  wire _00836_;
  wire _00837_;
  wire _00838_;
  wire _00839_;
  wire _00840_;
  wire _00841_;
  wire _00842_;
  wire _00843_;
  wire _00844_;
  wire _00845_;
  wire _00846_;
  wire _00847_;
  wire _00848_;
  wire _00849_;
  wire _00850_;
  wire _00851_;
  wire _00852_;
  wire _00853_;
  wire _00854_;
  wire _00855_;
  wire _00856_;
  wire _00857_;
  wire _00858_;
  wire _00859_;
  wire _00860_;
  wire _00861_;
  wire _00862_;
  wire _00863_;
  wire _00864_;
  wire _00865_;
  wire _00866_;
  wire _00867_;
  wire _00868_;
  wire _00869_;
  wire _00870_;
  wire _00871_;
  wire _00872_;
  wire _00873_;
  wire _00874_;
  wire _00875_;
  wire _00876_;
  wire _00877_;
  wire _00878_;
  wire _00879_;
  wire _00880_;
  wire _00881_;
  wire _00882_;
  wire _00883_;
  wire _00884_;
  wire _00885_;
  wire _00886_;
  wire _00887_;
  wire _00888_;
  wire _00889_;
  wire _00890_;
  wire _00891_;
  wire _00892_;
  wire _00893_;
  wire _00894_;
  wire _00895_;
  wire _00896_;
  wire _00897_;
  wire _00898_;
  wire _00899_;
  wire _00900_;
  wire _00901_;
  wire _00902_;
  wire _00903_;
  wire _00904_;
  wire _00905_;
  wire _00906_;
  wire _00907_;
  wire _00908_;
  wire _00909_;
  wire _00910_;
  wire _00911_;
  wire _00912_;
  wire _00913_;
  wire _00914_;
  wire _00915_;
  wire _00916_;
  wire _00917_;
  wire _00918_;
  wire _00919_;
  wire _00920_;
  wire _00921_;
  wire _00922_;
  wire _00923_;
  wire _00924_;
  wire _00925_;
  wire _00926_;
  wire _00927_;
  wire _00928_;
  wire _00929_;
  wire _00930_;
  wire _00931_;
  wire _00932_;
  wire _00933_;
  wire _00934_;
  wire _00935_;
  wire _00936_;
  wire _00937_;
  wire _00938_;
  wire _00939_;
  wire _00940_;
  wire _00941_;
  wire _00942_;
  wire _00943_;
  wire _00944_;
  wire _00945_;
  wire _00946_;
  wire _00947_;
  wire _00948_;
  wire _00949_;
  wire _00950_;
  wire _00951_;
  wire _00952_;
  wire _00953_;
  wire _00954_;
  wire _00955_;
  wire _00956_;
  wire _00957_;
  wire _00958_;
  wire _00959_;
  wire _00960_;
  wire _00961_;
  wire _00962_;
  wire _00963_;
  wire _00964_;
  wire _00965_;
  wire _00966_;
  wire _00967_;
  wire _00968_;
  wire _00969_;
  wire _00970_;
  wire _00971_;
  wire _00972_;
  wire _00973_;
  wire _00974_;
  wire _00975_;
  wire _00976_;
  wire _00977_;
  wire _00978_;
  wire _00979_;
  wire _00980_;
  wire _00981_;
  wire _00982_;
  wire _00983_;
  wire _00984_;
  wire _00985_;
  wire _00986_;
  wire _00987_;
  wire _00988_;
  wire _00989_;
  wire _00990_;
  wire _00991_;
  wire _00992_;
  wire _00993_;
  wire _00994_;
  wire _00995_;
  wire _00996_;
  wire _00997_;
  wire _00998_;
  wire _00999_;
  wire _01000_;
  wire _01001_;
  wire _01002_;
  wire _01003_;
  wire _01004_;
  wire _01005_;
  wire _01006_;
  wire _01007_;
  wire _01008_;
  wire _01009_;
  wire _01010_;
  wire _01011_;
  wire _01012_;
  wire _01013_;
  wire _01014_;
  wire _01015_;
  wire _01016_;
  wire _01017_;
  wire _01018_;
  wire _01019_;
  wire _01020_;
  wire _01021_;
  wire _01022_;
  wire _01023_;
  wire _01024_;
  wire _01025_;
  wire _01026_;
  wire _01027_;
  wire _01028_;
  wire _01029_;
  wire _01030_;
  wire _01031_;
  wire _01032_;
  wire _01033_;
  wire _01034_;
  wire _01035_;
  wire _01036_;
  wire _01037_;
  wire _01038_;
  wire _01039_;
  wire _01040_;
  wire _01041_;
  wire _01042_;
  wire _01043_;
  wire _01044_;
  wire _01045_;
  wire _01046_;
  wire _01047_;
  wire _01048_;
  wire _01049_;
  wire _01050_;
  wire _01051_;
  wire _01052_;
  wire _01053_;
  wire _01054_;
  wire _01055_;
  wire _01056_;
  wire _01057_;
  wire _01058_;
  wire _01059_;
  wire _01060_;
  wire _01061_;
  wire _01062_;
  wire _01063_;
  wire _01064_;
  wire _01065_;
  wire _01066_;
  wire _01067_;
  wire _01068_;
  wire _01069_;
  wire _01070_;
  wire _01071_;
  wire _01072_;
  wire _01073_;
  wire _01074_;
  wire _01075_;
  wire _01076_;
  wire _01077_;
  wire _01078_;
  wire _01079_;
  wire _01080_;
  wire _01081_;
  wire _01082_;
  wire _01083_;
  wire _01084_;
  wire _01085_;
  wire _01086_;
  wire _01087_;
  wire _01088_;
  wire _01089_;
  wire _01090_;
  wire _01091_;
  wire _01092_;
  wire _01093_;
  wire _01094_;
  wire _01095_;
  wire _01096_;
  wire _01097_;
  wire _01098_;
  wire _01099_;
  wire _01100_;
  wire _01101_;
  wire _01102_;
  wire _01103_;
  wire _01104_;
  wire _01105_;
  wire _01106_;
  wire _01107_;
  wire _01108_;
  wire _01109_;
  wire _01110_;
  wire _01111_;
  wire _01112_;
  wire _01113_;
  wire _01114_;
  wire _01115_;
  wire _01116_;
  wire _01117_;
  wire _01118_;
  wire _01119_;
  wire _01120_;
  wire _01121_;
  wire _01122_;
  wire _01123_;
  wire _01124_;
  wire _01125_;
  wire _01126_;
  wire _01127_;
  wire _01128_;
  wire _01129_;
  wire _01130_;
  wire _01131_;
  wire _01132_;
  wire _01133_;
  wire _01134_;
  wire _01135_;
  wire _01136_;
  wire _01137_;
  wire _01138_;
  wire _01139_;
  wire _01140_;
  wire _01141_;
  wire _01142_;
  wire _01143_;
  wire _01144_;
  wire _01145_;
  wire _01146_;
  wire _01147_;
  wire _01148_;
  wire _01149_;
  wire _01150_;
  wire _01151_;
  wire _01152_;
  wire _01153_;
  wire _01154_;
  wire _01155_;
  wire _01156_;
  wire _01157_;
  wire _01158_;
  wire _01159_;
  wire _01160_;
  wire _01161_;
  wire _01162_;
  wire _01163_;
  wire _01164_;
  wire _01165_;
  wire _01166_;
  wire _01167_;
  wire _01168_;
  wire _01169_;
  wire _01170_;
  wire _01171_;
  wire _01172_;
  wire _01173_;
  wire _01174_;
  wire _01175_;
  wire _01176_;
  wire _01177_;
  wire _01178_;
  wire _01179_;
  wire _01180_;
  wire _01181_;
  wire _01182_;
  wire _01183_;
  wire _01184_;
  wire _01185_;
  wire _01186_;
  wire _01187_;
  wire _01188_;
  wire _01189_;
  wire _01190_;
  wire _01191_;
  wire _01192_;
  wire _01193_;
  wire _01194_;
  wire _01195_;
  wire _01196_;
  wire _01197_;
  wire _01198_;
  wire _01199_;
  wire _01200_;
  wire _01201_;
  wire _01202_;
  wire _01203_;
  wire _01204_;
  wire _01205_;
  wire _01206_;
  wire _01207_;
  wire _01208_;
  wire _01209_;
  wire _01210_;
  wire _01211_;
  wire _01212_;
  wire _01213_;
  wire _01214_;
  wire _01215_;
  wire _01216_;
  wire _01217_;
  wire _01218_;
  wire _01219_;
  wire _01220_;
  wire _01221_;
  wire _01222_;
  wire _01223_;
  wire _01224_;
  wire _01225_;
  wire _01226_;
  wire _01227_;
  wire _01228_;
  wire _01229_;
  wire _01230_;
  wire _01231_;
  wire _01232_;
  wire _01233_;
  wire _01234_;
  wire _01235_;
  wire _01236_;
  wire _01237_;
  wire _01238_;
  wire _01239_;
  wire _01240_;
  wire _01241_;
  wire _01242_;
  wire _01243_;
  wire _01244_;
  wire _01245_;
  wire _01246_;
  wire _01247_;
  wire _01248_;
  wire _01249_;
  wire _01250_;
  wire _01251_;
  wire _01252_;
  wire _01253_;
  wire _01254_;
  wire _01255_;
  wire _01256_;
  wire _01257_;
  wire _01258_;
  wire _01259_;
  wire _01260_;
  wire _01261_;
  wire _01262_;
  wire _01263_;
  wire _01264_;
  wire _01265_;
  wire _01266_;
  wire _01267_;
  wire _01268_;
  wire _01269_;
  wire _01270_;
  wire _01271_;
  wire _01272_;
  wire _01273_;
  wire _01274_;
  wire _01275_;
  wire _01276_;
  wire _01277_;
  wire _01278_;
  wire _01279_;
  wire _01280_;
  wire _01281_;
  wire _01282_;
  wire _01283_;
  wire _01284_;
  wire _01285_;
  wire _01286_;
  wire _01287_;
  wire _01288_;
  wire _01289_;
  wire _01290_;
  wire _01291_;
  wire _01292_;
  wire _01293_;
  wire _01294_;
  wire _01295_;
  wire _01296_;
  wire _01297_;
  wire _01298_;
  wire _01299_;
  wire _01300_;
  wire _01301_;
  wire _01302_;
  wire _01303_;
  wire _01304_;
  wire _01305_;
  wire _01306_;
  wire _01307_;
  wire _01308_;
  wire _01309_;
  wire _01310_;
  wire _01311_;
  wire _01312_;
  wire _01313_;
  wire _01314_;
  wire _01315_;
  wire _01316_;
  wire _01317_;
  wire _01318_;
  wire _01319_;
  wire _01320_;
  wire _01321_;
  wire _01322_;
  wire _01323_;
  wire _01324_;
  wire _01325_;
  wire _01326_;
  wire _01327_;
  wire _01328_;
  wire _01329_;
  wire _01330_;
  wire _01331_;
  wire _01332_;
  wire _01333_;
  wire _01334_;
  wire _01335_;
  wire _01336_;
  wire _01337_;
  wire _01338_;
  wire _01339_;
  wire _01340_;
  wire _01341_;
  wire _01342_;
  wire _01343_;
  wire _01344_;
  wire _01345_;
  wire _01346_;
  wire _01347_;
  wire _01348_;
  wire _01349_;
  wire _01350_;
  wire _01351_;
  wire _01352_;
  wire _01353_;
  wire _01354_;
  wire _01355_;
  wire _01356_;
  wire _01357_;
  wire _01358_;
  wire _01359_;
  wire _01360_;
  wire _01361_;
  wire _01362_;
  wire _01363_;
  wire _01364_;
  wire _01365_;
  wire _01366_;
  wire _01367_;
  wire _01368_;
  wire _01369_;
  wire _01370_;
  wire _01371_;
  wire _01372_;
  wire _01373_;
  wire _01374_;
  wire _01375_;
  wire _01376_;
  wire _01377_;
  wire _01378_;
  wire _01379_;
  wire _01380_;
  wire _01381_;
  wire _01382_;
  wire _01383_;
  wire _01384_;
  wire _01385_;
  wire _01386_;
  wire _01387_;
  wire _01388_;
  wire _01389_;
  wire _01390_;
  wire _01391_;
  wire _01392_;
  wire _01393_;
  wire _01394_;
  wire _01395_;
  wire _01396_;
  wire _01397_;
  wire _01398_;
  wire _01399_;
  wire _01400_;
  wire _01401_;
  wire _01402_;
  wire _01403_;
  wire _01404_;
  wire _01405_;
  wire _01406_;
  wire _01407_;
  wire _01408_;
  wire _01409_;
  wire _01410_;
  wire _01411_;
  wire _01412_;
  wire _01413_;
  wire _01414_;
  wire _01415_;
  wire _01416_;
  wire _01417_;
  wire _01418_;
  wire _01419_;
  wire _01420_;
  wire _01421_;
  wire _01422_;
  wire _01423_;
  wire _01424_;
  wire _01425_;
  wire _01426_;
  wire _01427_;
  wire _01428_;
  wire _01429_;
  wire _01430_;
  wire _01431_;
  wire _01432_;
  wire _01433_;
  wire _01434_;
  wire _01435_;
  wire _01436_;
  wire _01437_;
  wire _01438_;
  wire _01439_;
  wire _01440_;
  wire _01441_;
  wire _01442_;
  wire _01443_;
  wire _01444_;
  wire _01445_;
  wire _01446_;
  wire _01447_;
  wire _01448_;
  wire _01449_;
  wire _01450_;
  wire _01451_;
  wire _01452_;
  wire _01453_;
  wire _01454_;
  wire _01455_;
  wire _01456_;
  wire _01457_;
  wire _01458_;
  wire _01459_;
  wire _01460_;
  wire _01461_;
  wire _01462_;
  wire _01463_;
  wire _01464_;
  wire _01465_;
  wire _01466_;
  wire _01467_;
  wire _01468_;
  wire _01469_;
  wire _01470_;
  wire _01471_;
  wire _01472_;
  wire _01473_;
  wire _01474_;
  wire _01475_;
  wire _01476_;
  wire _01477_;
  wire _01478_;
  wire _01479_;
  wire _01480_;
  wire _01481_;
  wire _01482_;
  wire _01483_;
  wire _01484_;
  wire _01485_;
  wire _01486_;
  wire _01487_;
  wire _01488_;
  wire _01489_;
  wire _01490_;
  wire _01491_;
  wire _01492_;
  wire _01493_;
  wire _01494_;
  wire _01495_;
  wire _01496_;
  wire _01497_;
  wire _01498_;
  wire _01499_;
  wire _01500_;
  wire _01501_;
  wire _01502_;
  wire _01503_;
  wire _01504_;
  wire _01505_;
  wire _01506_;
  wire _01507_;
  wire _01508_;
  wire _01509_;
  wire _01510_;
  wire _01511_;
  wire _01512_;
  wire _01513_;
  wire _01514_;
  wire _01515_;
  wire _01516_;
  wire _01517_;
  wire _01518_;
  wire _01519_;
  wire _01520_;
  wire _01521_;
  wire _01522_;
  wire _01523_;
  wire _01524_;
  wire _01525_;
  wire _01526_;
  wire _01527_;
  wire _01528_;
  wire _01529_;
  wire _01530_;
  wire _01531_;
  wire _01532_;
  wire _01533_;
  wire _01534_;
  wire _01535_;
  wire _01536_;
  wire _01537_;
  wire _01538_;
  wire _01539_;
  wire _01540_;
  wire _01541_;
  wire _01542_;
  wire _01543_;
  wire _01544_;
  wire _01545_;
  wire _01546_;
  wire _01547_;
  wire _01548_;
  wire _01549_;
  wire _01550_;
  wire _01551_;
  wire _01552_;
  wire _01553_;
  wire _01554_;
  wire _01555_;
  wire _01556_;
  wire _01557_;
  wire _01558_;
  wire _01559_;
  wire _01560_;
  wire _01561_;
  wire _01562_;
  wire _01563_;
  wire _01564_;
  wire _01565_;
  wire _01566_;
  wire _01567_;
  wire _01568_;
  wire _01569_;
  wire _01570_;
  wire _01571_;
  wire _01572_;
  wire _01573_;
  wire _01574_;
  wire _01575_;
  wire _01576_;
  wire _01577_;
  wire _01578_;
  wire _01579_;
  wire _01580_;
  wire _01581_;
  wire _01582_;
  wire _01583_;
  wire _01584_;
  wire _01585_;
  wire _01586_;
  wire _01587_;
  wire _01588_;
  wire _01589_;
  wire _01590_;
  wire _01591_;
  wire _01592_;
  wire _01593_;
  wire _01594_;
  wire _01595_;
  wire _01596_;
  wire _01597_;
  wire _01598_;
  wire _01599_;
  wire _01600_;
  wire _01601_;
  wire _01602_;
  wire _01603_;
  wire _01604_;
  wire _01605_;
  wire _01606_;
  wire _01607_;
  wire _01608_;
  wire _01609_;
  wire _01610_;
  wire _01611_;
  wire _01612_;
  wire _01613_;
  wire _01614_;
  wire _01615_;
  wire _01616_;
  wire _01617_;
  wire _01618_;
  wire _01619_;
  wire _01620_;
  wire _01621_;
  wire _01622_;
  wire _01623_;
  wire _01624_;
  wire _01625_;
  wire _01626_;
  wire _01627_;
  wire _01628_;
  wire _01629_;
  wire _01630_;
  wire _01631_;
  wire _01632_;
  wire _01633_;
  wire _01634_;
  wire _01635_;
  wire _01636_;
  wire _01637_;
  wire _01638_;
  wire _01639_;
  wire _01640_;
  wire _01641_;
  wire _01642_;
  wire _01643_;
  wire _01644_;
  wire _01645_;
  wire _01646_;
  wire _01647_;
  wire _01648_;
  wire _01649_;
  wire _01650_;
  wire _01651_;
  wire _01652_;
  wire _01653_;
  wire _01654_;
  wire _01655_;
  wire _01656_;
  wire _01657_;
  wire _01658_;
  wire _01659_;
  wire _01660_;
  wire _01661_;
  wire _01662_;
  wire _01663_;
  wire _01664_;
  wire _01665_;
  wire _01666_;
  wire _01667_;
  wire _01668_;
  wire _01669_;
  wire _01670_;
  wire _01671_;
  wire _01672_;
  wire _01673_;
  wire _01674_;
  wire _01675_;
  wire _01676_;
  wire _01677_;
  wire _01678_;
  wire _01679_;
  wire _01680_;
  wire _01681_;
  wire _01682_;
  wire _01683_;
  wire _01684_;
  wire _01685_;
  wire _01686_;
  wire _01687_;
  wire _01688_;
  wire _01689_;
  wire _01690_;
  wire _01691_;
  wire _01692_;
  wire _01693_;
  wire _01694_;
  wire _01695_;
  wire _01696_;
  wire _01697_;
  wire _01698_;
  wire _01699_;
  wire _01700_;
  wire _01701_;
  wire _01702_;
  wire _01703_;
  wire _01704_;
  wire _01705_;
  wire _01706_;
  wire _01707_;
  wire _01708_;
  wire _01709_;
  wire _01710_;
  wire _01711_;
  wire _01712_;
  wire _01713_;
  wire _01714_;
  wire _01715_;
  wire _01716_;
  wire _01717_;
  wire _01718_;
  wire _01719_;
  wire _01720_;
  wire _01721_;
  wire _01722_;
  wire _01723_;
  wire _01724_;
  wire _01725_;
  wire _01726_;
  wire _01727_;
  wire _01728_;
  wire _01729_;
  wire _01730_;
  wire _01731_;
  wire _01732_;
  wire _01733_;
  wire _01734_;
  wire _01735_;
  wire _01736_;
  wire _01737_;
  wire _01738_;
  wire _01739_;
  wire _01740_;
  wire _01741_;
  wire _01742_;
  wire _01743_;
  wire _01744_;
  wire _01745_;
  wire _01746_;
  wire _01747_;
  wire _01748_;
  wire _01749_;
  wire _01750_;
  wire _01751_;
  wire _01752_;
  wire _01753_;
  wire _01754_;
  wire _01755_;
  wire _01756_;
  wire _01757_;
  wire _01758_;
  wire _01759_;
  wire _01760_;
  wire _01761_;
  wire _01762_;
  wire _01763_;
  wire _01764_;
  wire _01765_;
  wire _01766_;
  wire _01767_;
  wire _01768_;
  wire _01769_;
  wire _01770_;
  wire _01771_;
  wire _01772_;
  wire _01773_;
  wire _01774_;
  wire _01775_;
  wire _01776_;
  wire _01777_;
  wire _01778_;
  wire _01779_;
  wire _01780_;
  wire _01781_;
  wire _01782_;
  wire _01783_;
  wire _01784_;
  wire _01785_;
  wire _01786_;
  wire _01787_;
  wire _01788_;
  wire _01789_;
  wire _01790_;
  wire _01791_;
  wire _01792_;
  wire _01793_;
  wire _01794_;
  wire _01795_;
  wire _01796_;
  wire _01797_;
  wire _01798_;
  wire _01799_;
  wire _01800_;
  wire _01801_;
  wire _01802_;
  wire _01803_;
  wire _01804_;
  wire _01805_;
  wire _01806_;
  wire _01807_;
  wire _01808_;
  wire _01809_;
  wire _01810_;
  wire _01811_;
  wire _01812_;
  wire _01813_;
  wire _01814_;
  wire _01815_;
  wire _01816_;
  wire _01817_;
  wire _01818_;
  wire _01819_;
  wire _01820_;
  wire _01821_;
  wire _01822_;
  wire _01823_;
  wire _01824_;
  wire _01825_;
  wire _01826_;
  wire _01827_;
  wire _01828_;
  wire _01829_;
  wire _01830_;
  wire _01831_;
  wire _01832_;
  wire _01833_;
  wire _01834_;
  wire _01835_;
  wire _01836_;
  wire _01837_;
  wire _01838_;
  wire _01839_;
  wire _01840_;
  wire _01841_;
  wire _01842_;
  wire _01843_;
  wire _01844_;
  wire _01845_;
  wire _01846_;
  wire _01847_;
  wire _01848_;
  wire _01849_;
  wire _01850_;
  wire _01851_;
  wire _01852_;
  wire _01853_;
  wire _01854_;
  wire _01855_;
  wire _01856_;
  wire _01857_;
  wire _01858_;
  wire _01859_;
  wire _01860_;
  wire _01861_;
  wire _01862_;
  wire _01863_;
  wire _01864_;
  wire _01865_;
  wire _01866_;
  wire _01867_;
  wire _01868_;
  wire _01869_;
  wire _01870_;
  wire _01871_;
  wire _01872_;
  wire _01873_;
  wire _01874_;
  wire _01875_;
  wire _01876_;
  wire _01877_;
  wire _01878_;
  wire _01879_;
  wire _01880_;
  wire _01881_;
  wire _01882_;
  wire _01883_;
  wire _01884_;
  wire _01885_;
  wire _01886_;
  wire _01887_;
  wire _01888_;
  wire _01889_;
  wire _01890_;
  wire _01891_;
  wire _01892_;
  wire _01893_;
  wire _01894_;
  wire _01895_;
  wire _01896_;
  wire _01897_;
  wire _01898_;
  wire _01899_;
  wire _01900_;
  wire _01901_;
  wire _01902_;
  wire _01903_;
  wire _01904_;
  wire _01905_;
  wire _01906_;
  wire _01907_;
  wire _01908_;
  wire _01909_;
  wire _01910_;
  wire _01911_;
  wire _01912_;
  wire _01913_;
  wire _01914_;
  wire _01915_;
  wire _01916_;
  wire _01917_;
  wire _01918_;
  wire _01919_;
  wire _01920_;
  wire _01921_;
  wire _01922_;
  wire _01923_;
  wire _01924_;
  wire _01925_;
  wire _01926_;
  wire _01927_;
  wire _01928_;
  wire _01929_;
  wire _01930_;
  wire _01931_;
  wire _01932_;
  wire _01933_;
  wire _01934_;
  wire _01935_;
  wire _01936_;
  wire _01937_;
  wire _01938_;
  wire _01939_;
  wire _01940_;
  wire _01941_;
  wire _01942_;
  wire _01943_;
  wire _01944_;
  wire _01945_;
  wire _01946_;
  wire _01947_;
  wire _01948_;
  wire _01949_;
  wire _01950_;
  wire _01951_;
  wire _01952_;
  wire _01953_;
  wire _01954_;
  wire _01955_;
  wire _01956_;
  wire _01957_;
  wire _01958_;
  wire _01959_;
  wire _01960_;
  wire _01961_;
  wire _01962_;
  wire _01963_;
  wire _01964_;
  wire _01965_;
  wire _01966_;
  wire _01967_;
  wire _01968_;
  wire _01969_;
  wire _01970_;
  wire _01971_;
  wire _01972_;
  wire _01973_;
  wire _01974_;
  wire _01975_;
  wire _01976_;
  wire _01977_;
  wire _01978_;
  wire _01979_;
  wire _01980_;
  wire _01981_;
  wire _01982_;
  wire _01983_;
  wire _01984_;
  wire _01985_;
  wire _01986_;
  wire _01987_;
  wire _01988_;
  wire _01989_;
  wire _01990_;
  wire _01991_;
  wire _01992_;
  wire _01993_;
  wire _01994_;
  wire _01995_;
  wire _01996_;
  wire _01997_;
  wire _01998_;
  wire _01999_;
  wire _02000_;
  wire _02001_;
  wire _02002_;
  wire _02003_;
  wire _02004_;
  wire _02005_;
  wire _02006_;
  wire _02007_;
  wire _02008_;
  wire _02009_;
  wire _02010_;
  wire _02011_;
  wire _02012_;
  wire _02013_;
  wire _02014_;
  wire _02015_;
  wire _02016_;
  wire _02017_;
  wire _02018_;
  wire _02019_;
  wire _02020_;
  wire _02021_;
  wire _02022_;
  wire _02023_;
  wire _02024_;
  wire _02025_;
  wire _02026_;
  wire _02027_;
  wire _02028_;
  wire _02029_;
  wire _02030_;
  wire _02031_;
  wire _02032_;
  wire _02033_;
  wire _02034_;
  wire _02035_;
  wire _02036_;
  wire _02037_;
  wire _02038_;
  wire _02039_;
  wire _02040_;
  wire _02041_;
  wire _02042_;
  wire _02043_;
  wire _02044_;
  wire _02045_;
  wire _02046_;
  wire _02047_;
  wire _02048_;
  wire _02049_;
  wire _02050_;
  wire _02051_;
  wire _02052_;
  wire _02053_;
  wire _02054_;
  wire _02055_;
  wire _02056_;
  wire _02057_;
  wire _02058_;
  wire _02059_;
  wire _02060_;
  wire _02061_;
  wire _02062_;
  wire _02063_;
  wire _02064_;
  wire _02065_;
  wire _02066_;
  wire _02067_;
  wire _02068_;
  wire _02069_;
  wire _02070_;
  wire _02071_;
  wire _02072_;
  wire _02073_;
  wire _02074_;
  wire _02075_;
  wire _02076_;
  wire _02077_;
  wire _02078_;
  wire _02079_;
  wire _02080_;
  wire _02081_;
  wire _02082_;
  wire _02083_;
  wire _02084_;
  wire _02085_;
  wire _02086_;
  wire _02087_;
  wire _02088_;
  wire _02089_;
  wire _02090_;
  wire _02091_;
  wire _02092_;
  wire _02093_;
  wire _02094_;
  wire _02095_;
  wire _02096_;
  wire _02097_;
  wire _02098_;
  wire _02099_;
  wire _02100_;
  wire _02101_;
  wire _02102_;
  wire _02103_;
  wire _02104_;
  wire _02105_;
  wire _02106_;
  wire _02107_;
  wire _02108_;
  wire _02109_;
  wire _02110_;
  wire _02111_;
  wire _02112_;
  wire _02113_;
  wire _02114_;
  wire _02115_;
  wire _02116_;
  wire _02117_;
  wire _02118_;
  wire _02119_;
  wire _02120_;
  wire _02121_;
  wire _02122_;
  wire _02123_;
  wire _02124_;
  wire _02125_;
  wire _02126_;
  wire _02127_;
  wire _02128_;
  wire _02129_;
  wire _02130_;
  wire _02131_;
  wire _02132_;
  wire _02133_;
  wire _02134_;
  wire _02135_;
  wire _02136_;
  wire _02137_;
  wire _02138_;
  wire _02139_;
  wire _02140_;
  wire _02141_;
  wire _02142_;
  wire _02143_;
  wire _02144_;
  wire _02145_;
  wire _02146_;
  wire _02147_;
  wire _02148_;
  wire _02149_;
  wire _02150_;
  wire _02151_;
  wire _02152_;
  wire _02153_;
  wire _02154_;
  wire _02155_;
  wire _02156_;
  wire _02157_;
  wire _02158_;
  wire _02159_;
  wire _02160_;
  wire _02161_;
  wire _02162_;
  wire _02163_;
  wire _02164_;
  wire _02165_;
  wire _02166_;
  wire _02167_;
  wire _02168_;
  wire _02169_;
  wire _02170_;
  wire _02171_;
  wire _02172_;
  wire _02173_;
  wire _02174_;
  wire _02175_;
  wire _02176_;
  wire _02177_;
  wire _02178_;
  wire _02179_;
  wire _02180_;
  wire _02181_;
  wire _02182_;
  wire _02183_;
  wire _02184_;
  wire _02185_;
  wire _02186_;
  wire _02187_;
  wire _02188_;
  wire _02189_;
  wire _02190_;
  wire _02191_;
  wire _02192_;
  wire _02193_;
  wire _02194_;
  wire _02195_;
  wire _02196_;
  wire _02197_;
  wire _02198_;
  wire _02199_;
  wire _02200_;
  wire _02201_;
  wire _02202_;
  wire _02203_;
  wire _02204_;
  wire _02205_;
  wire _02206_;
  wire _02207_;
  wire _02208_;
  wire _02209_;
  wire _02210_;
  wire _02211_;
  wire _02212_;
  wire _02213_;
  wire _02214_;
  wire _02215_;
  wire _02216_;
  wire _02217_;
  wire _02218_;
  wire _02219_;
  wire _02220_;
  wire _02221_;
  wire _02222_;
  wire _02223_;
  wire _02224_;
  wire _02225_;
  wire _02226_;
  wire _02227_;
  wire _02228_;
  wire _02229_;
  wire _02230_;
  wire _02231_;
  wire _02232_;
  wire _02233_;
  wire _02234_;
  wire _02235_;
  wire _02236_;
  wire _02237_;
  wire _02238_;
  wire _02239_;
  wire _02240_;
  wire _02241_;
  wire _02242_;
  wire _02243_;
  wire _02244_;
  wire _02245_;
  wire _02246_;
  wire _02247_;
  wire _02248_;
  wire _02249_;
  wire _02250_;
  wire _02251_;
  wire _02252_;
  wire _02253_;
  wire _02254_;
  wire _02255_;
  wire _02256_;
  wire _02257_;
  wire _02258_;
  wire _02259_;
  wire _02260_;
  wire _02261_;
  wire _02262_;
  wire _02263_;
  wire _02264_;
  wire _02265_;
  wire _02266_;
  wire _02267_;
  wire _02268_;
  wire _02269_;
  wire _02270_;
  wire _02271_;
  wire _02272_;
  wire _02273_;
  wire _02274_;
  wire _02275_;
  wire _02276_;
  wire _02277_;
  wire _02278_;
  wire _02279_;
  wire _02280_;
  wire _02281_;
  wire _02282_;
  wire _02283_;
  wire _02284_;
  wire _02285_;
  wire _02286_;
  wire _02287_;
  wire _02288_;
  wire _02289_;
  wire _02290_;
  wire _02291_;
  wire _02292_;
  wire _02293_;
  wire _02294_;
  wire _02295_;
  wire _02296_;
  wire _02297_;
  wire _02298_;
  wire _02299_;
  wire _02300_;
  wire _02301_;
  wire _02302_;
  wire _02303_;
  wire _02304_;
  wire _02305_;
  wire _02306_;
  wire _02307_;
  wire _02308_;
  wire _02309_;
  wire _02310_;
  wire _02311_;
  wire _02312_;
  wire _02313_;
  wire _02314_;
  wire _02315_;
  wire _02316_;
  wire _02317_;
  wire _02318_;
  wire _02319_;
  wire _02320_;
  wire _02321_;
  wire _02322_;
  wire _02323_;
  wire _02324_;
  wire _02325_;
  wire _02326_;
  wire _02327_;
  wire _02328_;
  wire _02329_;
  wire _02330_;
  wire _02331_;
  wire _02332_;
  wire _02333_;
  wire _02334_;
  wire _02335_;
  wire _02336_;
  wire _02337_;
  wire _02338_;
  wire _02339_;
  wire _02340_;
  wire _02341_;
  wire _02342_;
  wire _02343_;
  wire _02344_;
  wire _02345_;
  wire _02346_;
  wire _02347_;
  wire _02348_;
  wire _02349_;
  wire _02350_;
  wire _02351_;
  wire _02352_;
  wire _02353_;
  wire _02354_;
  wire _02355_;
  wire _02356_;
  wire _02357_;
  wire _02358_;
  wire _02359_;
  wire _02360_;
  wire _02361_;
  wire _02362_;
  wire _02363_;
  wire _02364_;
  wire _02365_;
  wire _02366_;
  wire _02367_;
  wire _02368_;
  wire _02369_;
  wire _02370_;
  wire _02371_;
  wire _02372_;
  wire _02373_;
  wire _02374_;
  wire _02375_;
  wire _02376_;
  wire _02377_;
  wire _02378_;
  wire _02379_;
  wire _02380_;
  wire _02381_;
  wire _02382_;
  wire _02383_;
  wire _02384_;
  wire _02385_;
  wire _02386_;
  wire _02387_;
  wire _02388_;
  wire _02389_;
  wire _02390_;
  wire _02391_;
  wire _02392_;
  wire _02393_;
  wire _02394_;
  wire _02395_;
  wire _02396_;
  wire _02397_;
  wire _02398_;
  wire _02399_;
  wire _02400_;
  wire _02401_;
  wire _02402_;
  wire _02403_;
  wire _02404_;
  wire _02405_;
  wire _02406_;
  wire _02407_;
  wire _02408_;
  wire _02409_;
  wire _02410_;
  wire _02411_;
  wire _02412_;
  wire _02413_;
  wire _02414_;
  wire _02415_;
  wire _02416_;
  wire _02417_;
  wire _02418_;
  wire _02419_;
  wire _02420_;
  wire _02421_;
  wire _02422_;
  wire _02423_;
  wire _02424_;
  wire _02425_;
  wire _02426_;
  wire _02427_;
  wire _02428_;
  wire _02429_;
  wire _02430_;
  wire _02431_;
  wire _02432_;
  wire _02433_;
  wire _02434_;
  wire _02435_;
  wire _02436_;
  wire _02437_;
  wire _02438_;
  wire _02439_;
  wire _02440_;
  wire _02441_;
  wire _02442_;
  wire _02443_;
  wire _02444_;
  wire _02445_;
  wire _02446_;
  wire _02447_;
  wire _02448_;
  wire _02449_;
  wire _02450_;
  wire _02451_;
  wire _02452_;
  wire _02453_;
  wire _02454_;
  wire _02455_;
  wire _02456_;
  wire _02457_;
  wire _02458_;
  wire _02459_;
  wire _02460_;
  wire _02461_;
  wire _02462_;
  wire _02463_;
  wire _02464_;
  wire _02465_;
  wire _02466_;
  wire _02467_;
  wire _02468_;
  wire _02469_;
  wire _02470_;
  wire _02471_;
  wire _02472_;
  wire _02473_;
  wire _02474_;
  wire _02475_;
  wire _02476_;
  wire _02477_;
  wire _02478_;
  wire _02479_;
  wire _02480_;
  wire _02481_;
  wire _02482_;
  wire _02483_;
  wire _02484_;
  wire _02485_;
  wire _02486_;
  wire _02487_;
  wire _02488_;
  wire _02489_;
  wire _02490_;
  wire _02491_;
  wire _02492_;
  wire _02493_;
  wire _02494_;
  wire _02495_;
  wire _02496_;
  wire _02497_;
  wire _02498_;
  wire _02499_;
  wire _02500_;
  wire _02501_;
  wire _02502_;
  wire _02503_;
  wire _02504_;
  wire _02505_;
  wire _02506_;
  wire _02507_;
  wire _02508_;
  wire _02509_;
  wire _02510_;
  wire _02511_;
  wire _02512_;
  wire _02513_;
  wire _02514_;
  wire _02515_;
  wire _02516_;
  wire _02517_;
  wire _02518_;
  wire _02519_;
  wire _02520_;
  wire _02521_;
  wire _02522_;
  wire _02523_;
  wire _02524_;
  wire _02525_;
  wire _02526_;
  wire _02527_;
  wire _02528_;
  wire _02529_;
  wire _02530_;
  wire _02531_;
  wire _02532_;
  wire _02533_;
  wire _02534_;
  wire _02535_;
  wire _02536_;
  wire _02537_;
  wire _02538_;
  wire _02539_;
  wire _02540_;
  wire _02541_;
  wire _02542_;
  wire _02543_;
  wire _02544_;
  wire _02545_;
  wire _02546_;
  wire _02547_;
  wire _02548_;
  wire _02549_;
  wire _02550_;
  wire _02551_;
  wire _02552_;
  wire _02553_;
  wire _02554_;
  wire _02555_;
  wire _02556_;
  wire _02557_;
  wire _02558_;
  wire _02559_;
  wire _02560_;
  wire _02561_;
  wire _02562_;
  wire _02563_;
  wire _02564_;
  wire _02565_;
  wire _02566_;
  wire _02567_;
  wire _02568_;
  wire _02569_;
  wire _02570_;
  wire _02571_;
  wire _02572_;
  wire _02573_;
  wire _02574_;
  wire _02575_;
  wire _02576_;
  wire _02577_;
  wire _02578_;
  wire _02579_;
  wire _02580_;
  wire _02581_;
  wire _02582_;
  wire _02583_;
  wire _02584_;
  wire _02585_;
  wire _02586_;
  wire _02587_;
  wire _02588_;
  wire _02589_;
  wire _02590_;
  wire _02591_;
  wire _02592_;
  wire _02593_;
  wire _02594_;
  wire _02595_;
  wire _02596_;
  wire _02597_;
  wire _02598_;
  wire _02599_;
  wire _02600_;
  wire _02601_;
  wire _02602_;
  wire _02603_;
  wire _02604_;
  wire _02605_;
  wire _02606_;
  wire _02607_;
  wire _02608_;
  wire _02609_;
  wire _02610_;
  wire _02611_;
  wire _02612_;
  wire _02613_;
  wire _02614_;
  wire _02615_;
  wire _02616_;
  wire _02617_;
  wire _02618_;
  wire _02619_;
  wire _02620_;
  wire _02621_;
  wire _02622_;
  wire _02623_;
  wire _02624_;
  wire _02625_;
  wire _02626_;
  wire _02627_;
  wire _02628_;
  wire _02629_;
  wire _02630_;
  wire _02631_;
  wire _02632_;
  wire _02633_;
  wire _02634_;
  wire _02635_;
  wire _02636_;
  wire _02637_;
  wire _02638_;
  wire _02639_;
  wire _02640_;
  wire _02641_;
  wire _02642_;
  wire _02643_;
  wire _02644_;
  wire _02645_;
  wire _02646_;
  wire _02647_;
  wire _02648_;
  wire _02649_;
  wire _02650_;
  wire _02651_;
  wire _02652_;
  wire _02653_;
  wire _02654_;
  wire _02655_;
  wire _02656_;
  wire _02657_;
  wire _02658_;
  wire _02659_;
  wire _02660_;
  wire _02661_;
  wire _02662_;
  wire _02663_;
  wire _02664_;
  wire _02665_;
  wire _02666_;
  wire _02667_;
  wire _02668_;
  wire _02669_;
  wire _02670_;
  wire _02671_;
  wire _02672_;
  wire _02673_;
  wire _02674_;
  wire _02675_;
  wire _02676_;
  wire _02677_;
  wire _02678_;
  wire _02679_;
  wire _02680_;
  wire _02681_;
  wire _02682_;
  wire _02683_;
  wire _02684_;
  wire _02685_;
  wire _02686_;
  wire _02687_;
  wire _02688_;
  wire _02689_;
  wire _02690_;
  wire _02691_;
  wire _02692_;
  wire _02693_;
  wire _02694_;
  wire _02695_;
  wire _02696_;
  wire _02697_;
  wire _02698_;
  wire _02699_;
  wire _02700_;
  wire _02701_;
  wire _02702_;
  wire _02703_;
  wire _02704_;
  wire _02705_;
  wire _02706_;
  wire _02707_;
  wire _02708_;
  wire _02709_;
  wire _02710_;
  wire _02711_;
  wire _02712_;
  wire _02713_;
  wire _02714_;
  wire _02715_;
  wire _02716_;
  wire _02717_;
  wire _02718_;
  wire _02719_;
  wire _02720_;
  wire _02721_;
  wire _02722_;
  wire _02723_;
  wire _02724_;
  wire _02725_;
  wire _02726_;
  wire _02727_;
  wire _02728_;
  wire _02729_;
  wire _02730_;
  wire _02731_;
  wire _02732_;
  wire _02733_;
  wire _02734_;
  wire _02735_;
  wire _02736_;
  wire _02737_;
  wire _02738_;
  wire _02739_;
  wire _02740_;
  wire _02741_;
  wire _02742_;
  wire _02743_;
  wire _02744_;
  wire _02745_;
  wire _02746_;
  wire _02747_;
  wire _02748_;
  wire _02749_;
  wire _02750_;
  wire _02751_;
  wire _02752_;
  wire _02753_;
  wire _02754_;
  wire _02755_;
  wire _02756_;
  wire _02757_;
  wire _02758_;
  wire _02759_;
  wire _02760_;
  wire _02761_;
  wire _02762_;
  wire _02763_;
  wire _02764_;
  wire _02765_;
  wire _02766_;
  wire _02767_;
  wire _02768_;
  wire _02769_;
  wire _02770_;
  wire _02771_;
  wire _02772_;
  wire _02773_;
  wire _02774_;
  wire _02775_;
  wire _02776_;
  wire _02777_;
  wire _02778_;
  wire _02779_;
  wire _02780_;
  wire _02781_;
  wire _02782_;
  wire _02783_;
  wire _02784_;
  wire _02785_;
  wire _02786_;
  wire _02787_;
  wire _02788_;
  wire _02789_;
  wire _02790_;
  wire _02791_;
  wire _02792_;
  wire _02793_;
  wire _02794_;
  wire _02795_;
  wire _02796_;
  wire _02797_;
  wire _02798_;
  wire _02799_;
  wire _02800_;
  wire _02801_;
  wire _02802_;
  wire _02803_;
  wire _02804_;
  wire _02805_;
  wire _02806_;
  wire _02807_;
  wire _02808_;
  wire _02809_;
  wire _02810_;
  wire _02811_;
  wire _02812_;
  wire _02813_;
  wire _02814_;
  wire _02815_;
  wire _02816_;
  wire _02817_;
  wire _02818_;
  wire _02819_;
  wire _02820_;
  wire _02821_;
  wire _02822_;
  wire _02823_;
  wire _02824_;
  wire _02825_;
  wire _02826_;
  wire _02827_;
  wire _02828_;
  wire _02829_;
  wire _02830_;
  wire _02831_;
  wire _02832_;
  wire _02833_;
  wire _02834_;
  wire _02835_;
  wire _02836_;
  wire _02837_;
  wire _02838_;
  wire _02839_;
  wire _02840_;
  wire _02841_;
  wire _02842_;
  wire _02843_;
  wire _02844_;
  wire _02845_;
  wire _02846_;
  wire _02847_;
  wire _02848_;
  wire _02849_;
  wire _02850_;
  wire _02851_;
  wire _02852_;
  wire _02853_;
  wire _02854_;
  wire _02855_;
  wire _02856_;
  wire _02857_;
  wire _02858_;
  wire _02859_;
  wire _02860_;
  wire _02861_;
  wire _02862_;
  wire _02863_;
  wire _02864_;
  wire _02865_;
  wire _02866_;
  wire _02867_;
  wire _02868_;
  wire _02869_;
  wire _02870_;
  wire _02871_;
  wire _02872_;
  wire _02873_;
  wire _02874_;
  wire _02875_;
  wire _02876_;
  wire _02877_;
  wire _02878_;
  wire _02879_;
  wire _02880_;
  wire _02881_;
  wire _02882_;
  wire _02883_;
  wire _02884_;
  wire _02885_;
  wire _02886_;
  wire _02887_;
  wire _02888_;
  wire _02889_;
  wire _02890_;
  wire _02891_;
  wire _02892_;
  wire _02893_;
  wire _02894_;
  wire _02895_;
  wire _02896_;
  wire _02897_;
  wire _02898_;
  wire _02899_;
  wire _02900_;
  wire _02901_;
  wire _02902_;
  wire _02903_;
  wire _02904_;
  wire _02905_;
  wire _02906_;
  wire _02907_;
  wire _02908_;
  wire _02909_;
  wire _02910_;
  wire _02911_;
  wire _02912_;
  wire _02913_;
  wire _02914_;
  wire _02915_;
  wire _02916_;
  wire _02917_;
  wire _02918_;
  wire _02919_;
  wire _02920_;
  wire _02921_;
  wire _02922_;
  wire _02923_;
  wire _02924_;
  wire _02925_;
  wire _02926_;
  wire _02927_;
  wire _02928_;
  wire _02929_;
  wire _02930_;
  wire _02931_;
  wire _02932_;
  wire _02933_;
  wire _02934_;
  wire _02935_;
  wire _02936_;
  wire _02937_;
  wire _02938_;
  wire _02939_;
  wire _02940_;
  wire _02941_;
  wire _02942_;
  wire _02943_;
  wire _02944_;
  wire _02945_;
  wire _02946_;
  wire _02947_;
  wire _02948_;
  wire _02949_;
  wire _02950_;
  wire _02951_;
  wire _02952_;
  wire _02953_;
  wire _02954_;
  wire _02955_;
  wire _02956_;
  wire _02957_;
  wire _02958_;
  wire _02959_;
  wire _02960_;
  wire _02961_;
  wire _02962_;
  wire _02963_;
  wire _02964_;
  wire _02965_;
  wire _02966_;
  wire _02967_;
  wire _02968_;
  wire _02969_;
  wire _02970_;
  wire _02971_;
  wire _02972_;
  wire _02973_;
  wire _02974_;
  wire _02975_;
  wire _02976_;
  wire _02977_;
  wire _02978_;
  wire _02979_;
  wire _02980_;
  wire _02981_;
  wire _02982_;
  wire _02983_;
  wire _02984_;
  wire _02985_;
  wire _02986_;
  wire _02987_;
  wire _02988_;
  wire _02989_;
  wire _02990_;
  wire _02991_;
  wire _02992_;
  wire _02993_;
  wire _02994_;
  wire _02995_;
  wire _02996_;
  wire _02997_;
  wire _02998_;
  wire _02999_;
  wire _03000_;
  wire _03001_;
  wire _03002_;
  wire _03003_;
  wire _03004_;
  wire _03005_;
  wire _03006_;
  wire _03007_;
  wire _03008_;
  wire _03009_;
  wire _03010_;
  wire _03011_;
  wire _03012_;
  wire _03013_;
  wire _03014_;
  wire _03015_;
  wire _03016_;
  wire _03017_;
  wire _03018_;
  wire _03019_;
  wire _03020_;
  wire _03021_;
  wire _03022_;
  wire _03023_;
  wire _03024_;
  wire _03025_;
  wire _03026_;
  wire _03027_;
  wire _03028_;
  wire _03029_;
  wire _03030_;
  wire _03031_;
  wire _03032_;
  wire _03033_;
  wire _03034_;
  wire _03035_;
  wire _03036_;
  wire _03037_;
  wire _03038_;
  wire _03039_;
  wire _03040_;
  wire _03041_;
  wire _03042_;
  wire _03043_;
  wire _03044_;
  wire _03045_;
  wire _03046_;
  wire _03047_;
  wire _03048_;
  wire _03049_;
  wire _03050_;
  wire _03051_;
  wire _03052_;
  wire _03053_;
  wire _03054_;
  wire _03055_;
  wire _03056_;
  wire _03057_;
  wire _03058_;
  wire _03059_;
  wire _03060_;
  wire _03061_;
  wire _03062_;
  wire _03063_;
  wire _03064_;
  wire _03065_;
  wire _03066_;
  wire _03067_;
  wire _03068_;
  wire _03069_;
  wire _03070_;
  wire _03071_;
  wire _03072_;
  wire _03073_;
  wire _03074_;
  wire _03075_;
  wire _03076_;
  wire _03077_;
  wire _03078_;
  wire _03079_;
  wire _03080_;
  wire _03081_;
  wire _03082_;
  wire _03083_;
  wire _03084_;
  wire _03085_;
  wire _03086_;
  wire _03087_;
  wire _03088_;
  wire _03089_;
  wire _03090_;
  wire _03091_;
  wire _03092_;
  wire _03093_;
  wire _03094_;
  wire _03095_;
  wire _03096_;
  wire _03097_;
  wire _03098_;
  wire _03099_;
  wire _03100_;
  wire _03101_;
  wire _03102_;
  wire _03103_;
  wire _03104_;
  wire _03105_;
  wire _03106_;
  wire _03107_;
  wire _03108_;
  wire _03109_;
  wire _03110_;
  wire _03111_;
  wire _03112_;
  wire _03113_;
  wire _03114_;
  wire _03115_;
  wire _03116_;
  wire _03117_;
  wire _03118_;
  wire _03119_;
  wire _03120_;
  wire _03121_;
  wire _03122_;
  wire _03123_;
  wire _03124_;
  wire _03125_;
  wire _03126_;
  wire _03127_;
  wire _03128_;
  wire _03129_;
  wire _03130_;
  wire _03131_;
  wire _03132_;
  wire _03133_;
  wire _03134_;
  wire _03135_;
  wire _03136_;
  wire _03137_;
  wire _03138_;
  wire _03139_;
  wire _03140_;
  wire _03141_;
  wire _03142_;
  wire _03143_;
  wire _03144_;
  wire _03145_;
  wire _03146_;
  wire _03147_;
  wire _03148_;
  wire _03149_;
  wire _03150_;
  wire _03151_;
  wire _03152_;
  wire _03153_;
  wire _03154_;
  wire _03155_;
  wire _03156_;
  wire _03157_;
  wire _03158_;
  wire _03159_;
  wire _03160_;
  wire _03161_;
  wire _03162_;
  wire _03163_;
  wire _03164_;
  wire _03165_;
  wire _03166_;
  wire _03167_;
  wire _03168_;
  wire _03169_;
  wire _03170_;
  wire _03171_;
  wire _03172_;
  wire _03173_;
  wire _03174_;
  wire _03175_;
  wire _03176_;
  wire _03177_;
  wire _03178_;
  wire _03179_;
  wire _03180_;
  wire _03181_;
  wire _03182_;
  wire _03183_;
  wire _03184_;
  wire _03185_;
  wire _03186_;
  wire _03187_;
  wire _03188_;
  wire _03189_;
  wire _03190_;
  wire _03191_;
  wire _03192_;
  wire _03193_;
  wire _03194_;
  wire _03195_;
  wire _03196_;
  wire _03197_;
  wire _03198_;
  wire _03199_;
  wire _03200_;
  wire _03201_;
  wire _03202_;
  wire _03203_;
  wire _03204_;
  wire _03205_;
  wire _03206_;
  wire _03207_;
  wire _03208_;
  wire _03209_;
  wire _03210_;
  wire _03211_;
  wire _03212_;
  wire _03213_;
  wire _03214_;
  wire _03215_;
  wire _03216_;
  wire _03217_;
  wire _03218_;
  wire _03219_;
  wire _03220_;
  wire _03221_;
  wire _03222_;
  wire _03223_;
  wire _03224_;
  wire _03225_;
  wire _03226_;
  wire _03227_;
  wire _03228_;
  wire _03229_;
  wire _03230_;
  wire _03231_;
  wire _03232_;
  wire _03233_;
  wire _03234_;
  wire _03235_;
  wire _03236_;
  wire _03237_;
  wire _03238_;
  wire _03239_;
  wire _03240_;
  wire _03241_;
  wire _03242_;
  wire _03243_;
  wire _03244_;
  wire _03245_;
  wire _03246_;
  wire _03247_;
  wire _03248_;
  wire _03249_;
  wire _03250_;
  wire _03251_;
  wire _03252_;
  wire _03253_;
  wire _03254_;
  wire _03255_;
  wire _03256_;
  wire _03257_;
  wire _03258_;
  wire _03259_;
  wire _03260_;
  wire _03261_;
  wire _03262_;
  wire _03263_;
  wire _03264_;
  wire _03265_;
  wire _03266_;
  wire _03267_;
  wire _03268_;
  wire _03269_;
  wire _03270_;
  wire _03271_;
  wire _03272_;
  wire _03273_;
  wire _03274_;
  wire _03275_;
  wire _03276_;
  wire _03277_;
  wire _03278_;
  wire _03279_;
  wire _03280_;
  wire _03281_;
  wire _03282_;
  wire _03283_;
  wire _03284_;
  wire _03285_;
  wire _03286_;
  wire _03287_;
  wire _03288_;
  wire _03289_;
  wire _03290_;
  wire _03291_;
  wire _03292_;
  wire _03293_;
  wire _03294_;
  wire _03295_;
  wire _03296_;
  wire _03297_;
  wire _03298_;
  wire _03299_;
  wire _03300_;
  wire _03301_;
  wire _03302_;
  wire _03303_;
  wire _03304_;
  wire _03305_;
  wire _03306_;
  wire _03307_;
  wire _03308_;
  wire _03309_;
  wire _03310_;
  wire _03311_;
  wire _03312_;
  wire _03313_;
  wire _03314_;
  wire _03315_;
  wire _03316_;
  wire _03317_;
  wire _03318_;
  wire _03319_;
  wire _03320_;
  wire _03321_;
  wire _03322_;
  wire _03323_;
  wire _03324_;
  wire _03325_;
  wire _03326_;
  wire _03327_;
  wire _03328_;
  wire _03329_;
  wire _03330_;
  wire _03331_;
  wire _03332_;
  wire _03333_;
  wire _03334_;
  wire _03335_;
  wire _03336_;
  wire _03337_;
  wire _03338_;
  wire _03339_;
  wire _03340_;
  wire _03341_;
  wire _03342_;
  wire _03343_;
  wire _03344_;
  wire _03345_;
  wire _03346_;
  wire _03347_;
  wire _03348_;
  wire _03349_;
  wire _03350_;
  wire _03351_;
  wire _03352_;
  wire _03353_;
  wire _03354_;
  wire _03355_;
  wire _03356_;
  wire _03357_;
  wire _03358_;
  wire _03359_;
  wire _03360_;
  wire _03361_;
  wire _03362_;
  wire _03363_;
  wire _03364_;
  wire _03365_;
  wire _03366_;
  wire _03367_;
  wire _03368_;
  wire _03369_;
  wire _03370_;
  wire _03371_;
  wire _03372_;
  wire _03373_;
  wire _03374_;
  wire _03375_;
  wire _03376_;
  wire _03377_;
  wire _03378_;
  wire _03379_;
  wire _03380_;
  wire _03381_;
  wire _03382_;
  wire _03383_;
  wire _03384_;
  wire _03385_;
  wire _03386_;
  wire _03387_;
  wire _03388_;
  wire _03389_;
  wire _03390_;
  wire _03391_;
  wire _03392_;
  wire _03393_;
  wire _03394_;
  wire _03395_;
  wire _03396_;
  wire _03397_;
  wire _03398_;
  wire _03399_;
  wire _03400_;
  wire _03401_;
  wire _03402_;
  wire _03403_;
  wire _03404_;
  wire _03405_;
  wire _03406_;
  wire _03407_;
  wire _03408_;
  wire _03409_;
  wire _03410_;
  wire _03411_;
  wire _03412_;
  wire _03413_;
  wire _03414_;
  wire _03415_;
  wire _03416_;
  wire _03417_;
  wire _03418_;
  wire _03419_;
  wire _03420_;
  wire _03421_;
  wire _03422_;
  wire _03423_;
  wire _03424_;
  wire _03425_;
  wire _03426_;
  wire _03427_;
  wire _03428_;
  wire _03429_;
  wire _03430_;
  wire _03431_;
  wire _03432_;
  wire _03433_;
  wire _03434_;
  wire _03435_;
  wire _03436_;
  wire _03437_;
  wire _03438_;
  wire _03439_;
  wire _03440_;
  wire _03441_;
  wire _03442_;
  wire _03443_;
  wire _03444_;
  wire _03445_;
  wire _03446_;
  wire _03447_;
  wire _03448_;
  wire _03449_;
  wire _03450_;
  wire _03451_;
  wire _03452_;
  wire _03453_;
  wire _03454_;
  wire _03455_;
  wire _03456_;
  wire _03457_;
  wire _03458_;
  wire _03459_;
  wire _03460_;
  wire _03461_;
  wire _03462_;
  wire _03463_;
  wire _03464_;
  wire _03465_;
  wire _03466_;
  wire _03467_;
  wire _03468_;
  wire _03469_;
  wire _03470_;
  wire _03471_;
  wire _03472_;
  wire _03473_;
  wire _03474_;
  wire _03475_;
  wire _03476_;
  wire _03477_;
  wire _03478_;
  wire _03479_;
  wire _03480_;
  wire _03481_;
  wire _03482_;
  wire _03483_;
  wire _03484_;
  wire _03485_;
  wire _03486_;
  wire _03487_;
  wire _03488_;
  wire _03489_;
  wire _03490_;
  wire _03491_;
  wire _03492_;
  wire _03493_;
  wire _03494_;
  wire _03495_;
  wire _03496_;
  wire _03497_;
  wire _03498_;
  wire _03499_;
  wire _03500_;
  wire _03501_;
  wire _03502_;
  wire _03503_;
  wire _03504_;
  wire _03505_;
  wire _03506_;
  wire _03507_;
  wire _03508_;
  wire _03509_;
  wire _03510_;
  wire _03511_;
  wire _03512_;
  wire _03513_;
  wire _03514_;
  wire _03515_;
  wire _03516_;
  wire _03517_;
  wire _03518_;
  wire _03519_;
  wire _03520_;
  wire _03521_;
  wire _03522_;
  wire _03523_;
  wire _03524_;
  wire _03525_;
  wire _03526_;
  wire _03527_;
  wire _03528_;
  wire _03529_;
  wire _03530_;
  wire _03531_;
  wire _03532_;
  wire _03533_;
  wire _03534_;
  wire _03535_;
  wire _03536_;
  wire _03537_;
  wire _03538_;
  wire _03539_;
  wire _03540_;
  wire _03541_;
  wire _03542_;
  wire _03543_;
  wire _03544_;
  wire _03545_;
  wire _03546_;
  wire _03547_;
  wire _03548_;
  wire _03549_;
  wire _03550_;
  wire _03551_;
  wire _03552_;
  wire _03553_;
  wire _03554_;
  wire _03555_;
  wire _03556_;
  wire _03557_;
  wire _03558_;
  wire _03559_;
  wire _03560_;
  wire _03561_;
  wire _03562_;
  wire _03563_;
  wire _03564_;
  wire _03565_;
  wire _03566_;
  wire _03567_;
  wire _03568_;
  wire _03569_;
  wire _03570_;
  wire _03571_;
  wire _03572_;
  wire _03573_;
  wire _03574_;
  wire _03575_;
  wire _03576_;
  wire _03577_;
  wire _03578_;
  wire _03579_;
  wire _03580_;
  wire _03581_;
  wire _03582_;
  wire _03583_;
  wire _03584_;
  wire _03585_;
  wire _03586_;
  wire _03587_;
  wire _03588_;
  wire _03589_;
  wire _03590_;
  wire _03591_;
  wire _03592_;
  wire _03593_;
  wire _03594_;
  wire _03595_;
  wire _03596_;
  wire _03597_;
  wire _03598_;
  wire _03599_;
  wire _03600_;
  wire _03601_;
  wire _03602_;
  wire _03603_;
  wire _03604_;
  wire _03605_;
  wire _03606_;
  wire _03607_;
  wire _03608_;
  wire _03609_;
  wire _03610_;
  wire _03611_;
  wire _03612_;
  wire _03613_;
  wire _03614_;
  wire _03615_;
  wire _03616_;
  wire _03617_;
  wire _03618_;
  wire _03619_;
  wire _03620_;
  wire _03621_;
  wire _03622_;
  wire _03623_;
  wire _03624_;
  wire _03625_;
  wire _03626_;
  wire _03627_;
  wire _03628_;
  wire _03629_;
  wire _03630_;
  wire _03631_;
  wire _03632_;
  wire _03633_;
  wire _03634_;
  wire _03635_;
  wire _03636_;
  wire _03637_;
  wire _03638_;
  wire _03639_;
  wire _03640_;
  wire _03641_;
  wire _03642_;
  wire _03643_;
  wire _03644_;
  wire _03645_;
  wire _03646_;
  wire _03647_;
  wire _03648_;
  wire _03649_;
  wire _03650_;
  wire _03651_;
  wire _03652_;
  wire _03653_;
  wire _03654_;
  wire _03655_;
  wire _03656_;
  wire _03657_;
  wire _03658_;
  wire _03659_;
  wire _03660_;
  wire _03661_;
  wire _03662_;
  wire _03663_;
  wire _03664_;
  wire _03665_;
  wire _03666_;
  wire _03667_;
  wire _03668_;
  wire _03669_;
  wire _03670_;
  wire _03671_;
  wire _03672_;
  wire _03673_;
  wire _03674_;
  wire _03675_;
  wire _03676_;
  wire _03677_;
  wire _03678_;
  wire _03679_;
  wire _03680_;
  wire _03681_;
  wire _03682_;
  wire _03683_;
  wire _03684_;
  wire _03685_;
  wire _03686_;
  wire _03687_;
  wire _03688_;
  wire _03689_;
  wire _03690_;
  wire _03691_;
  wire _03692_;
  wire _03693_;
  wire _03694_;
  wire _03695_;
  wire _03696_;
  wire _03697_;
  wire _03698_;
  wire _03699_;
  wire _03700_;
  wire _03701_;
  wire _03702_;
  wire _03703_;
  wire _03704_;
  wire _03705_;
  wire _03706_;
  wire _03707_;
  wire _03708_;
  wire _03709_;
  wire _03710_;
  wire _03711_;
  wire _03712_;
  wire _03713_;
  wire _03714_;
  wire _03715_;
  wire _03716_;
  wire _03717_;
  wire _03718_;
  wire _03719_;
  wire _03720_;
  wire _03721_;
  wire _03722_;
  wire _03723_;
  wire _03724_;
  wire _03725_;
  wire _03726_;
  wire _03727_;
  wire _03728_;
  wire _03729_;
  wire _03730_;
  wire _03731_;
  wire _03732_;
  wire _03733_;
  wire _03734_;
  wire _03735_;
  wire _03736_;
  wire _03737_;
  wire _03738_;
  wire _03739_;
  wire _03740_;
  wire _03741_;
  wire _03742_;
  wire _03743_;
  wire _03744_;
  wire _03745_;
  wire _03746_;
  wire _03747_;
  wire _03748_;
  wire _03749_;
  wire _03750_;
  wire _03751_;
  wire _03752_;
  wire _03753_;
  wire _03754_;
  wire _03755_;
  wire _03756_;
  wire _03757_;
  wire _03758_;
  wire _03759_;
  wire _03760_;
  wire _03761_;
  wire _03762_;
  wire _03763_;
  wire _03764_;
  wire _03765_;
  wire _03766_;
  wire _03767_;
  wire _03768_;
  wire _03769_;
  wire _03770_;
  wire _03771_;
  wire _03772_;
  wire _03773_;
  wire _03774_;
  wire _03775_;
  wire _03776_;
  wire _03777_;
  wire _03778_;
  wire _03779_;
  wire _03780_;
  wire _03781_;
  wire _03782_;
  wire _03783_;
  wire _03784_;
  wire _03785_;
  wire _03786_;
  wire _03787_;
  wire _03788_;
  wire _03789_;
  wire _03790_;
  wire _03791_;
  wire _03792_;
  wire _03793_;
  wire _03794_;
  wire _03795_;
  wire _03796_;
  wire _03797_;
  wire _03798_;
  wire _03799_;
  wire _03800_;
  wire _03801_;
  wire _03802_;
  wire _03803_;
  wire _03804_;
  wire _03805_;
  wire _03806_;
  wire _03807_;
  wire _03808_;
  wire _03809_;
  wire _03810_;
  wire _03811_;
  wire _03812_;
  wire _03813_;
  wire _03814_;
  wire _03815_;
  wire _03816_;
  wire _03817_;
  wire _03818_;
  wire _03819_;
  wire _03820_;
  wire _03821_;
  wire _03822_;
  wire _03823_;
  wire _03824_;
  wire _03825_;
  wire _03826_;
  wire _03827_;
  wire _03828_;
  wire _03829_;
  wire _03830_;
  wire _03831_;
  wire _03832_;
  wire _03833_;
  wire _03834_;
  wire _03835_;
  wire _03836_;
  wire _03837_;
  wire _03838_;
  wire _03839_;
  wire _03840_;
  wire _03841_;
  wire _03842_;
  wire _03843_;
  wire _03844_;
  wire _03845_;
  wire _03846_;
  wire _03847_;
  wire _03848_;
  wire _03849_;
  wire _03850_;
  wire _03851_;
  wire _03852_;
  wire _03853_;
  wire _03854_;
  wire _03855_;
  wire _03856_;
  wire _03857_;
  wire _03858_;
  wire _03859_;
  wire _03860_;
  wire _03861_;
  wire _03862_;
  wire _03863_;
  wire _03864_;
  wire _03865_;
  wire _03866_;
  wire _03867_;
  wire _03868_;
  wire _03869_;
  wire _03870_;
  wire _03871_;
  wire _03872_;
  wire _03873_;
  wire _03874_;
  wire _03875_;
  wire _03876_;
  wire _03877_;
  wire _03878_;
  wire _03879_;
  wire _03880_;
  wire _03881_;
  wire _03882_;
  wire _03883_;
  wire _03884_;
  wire _03885_;
  wire _03886_;
  wire _03887_;
  wire _03888_;
  wire _03889_;
  wire _03890_;
  wire _03891_;
  wire _03892_;
  wire _03893_;
  wire _03894_;
  wire _03895_;
  wire _03896_;
  wire _03897_;
  wire _03898_;
  wire _03899_;
  wire _03900_;
  wire _03901_;
  wire _03902_;
  wire _03903_;
  wire _03904_;
  wire _03905_;
  wire _03906_;
  wire _03907_;
  wire _03908_;
  wire _03909_;
  wire _03910_;
  wire _03911_;
  wire _03912_;
  wire _03913_;
  wire _03914_;
  wire _03915_;
  wire _03916_;
  wire _03917_;
  wire _03918_;
  wire _03919_;
  wire _03920_;
  wire _03921_;
  wire _03922_;
  wire _03923_;
  wire _03924_;
  wire _03925_;
  wire _03926_;
  wire _03927_;
  wire _03928_;
  wire _03929_;
  wire _03930_;
  wire _03931_;
  wire _03932_;
  wire _03933_;
  wire _03934_;
  wire _03935_;
  wire _03936_;
  wire _03937_;
  wire _03938_;
  wire _03939_;
  wire _03940_;
  wire _03941_;
  wire _03942_;
  wire _03943_;
  wire _03944_;
  wire _03945_;
  wire _03946_;
  wire _03947_;
  wire _03948_;
  wire _03949_;
  wire _03950_;
  wire _03951_;
  wire _03952_;
  wire _03953_;
  wire _03954_;
  wire _03955_;
  wire _03956_;
  wire _03957_;
  wire _03958_;
  wire _03959_;
  wire _03960_;
  wire _03961_;
  wire _03962_;
  wire _03963_;
  wire _03964_;
  wire _03965_;
  wire _03966_;
  wire _03967_;
  wire _03968_;
  wire _03969_;
  wire _03970_;
  wire _03971_;
  wire _03972_;
  wire _03973_;
  wire _03974_;
  wire _03975_;
  wire _03976_;
  wire _03977_;
  wire _03978_;
  wire _03979_;
  wire _03980_;
  wire _03981_;
  wire _03982_;
  wire _03983_;
  wire _03984_;
  wire _03985_;
  wire _03986_;
  wire _03987_;
  wire _03988_;
  wire _03989_;
  wire _03990_;
  wire _03991_;
  wire _03992_;
  wire _03993_;
  wire _03994_;
  wire _03995_;
  wire _03996_;
  wire _03997_;
  wire _03998_;
  wire _03999_;
  wire _04000_;
  wire _04001_;
  wire _04002_;
  wire _04003_;
  wire _04004_;
  wire _04005_;
  wire _04006_;
  wire _04007_;
  wire _04008_;
  wire _04009_;
  wire _04010_;
  wire _04011_;
  wire _04012_;
  wire _04013_;
  wire _04014_;
  wire _04015_;
  wire _04016_;
  wire _04017_;
  wire _04018_;
  wire _04019_;
  wire _04020_;
  wire _04021_;
  wire _04022_;
  wire _04023_;
  wire _04024_;
  wire _04025_;
  wire _04026_;
  wire _04027_;
  wire _04028_;
  wire _04029_;
  wire _04030_;
  wire _04031_;
  wire _04032_;
  wire _04033_;
  wire _04034_;
  wire _04035_;
  wire _04036_;
  wire _04037_;
  wire _04038_;
  wire _04039_;
  wire _04040_;
  wire _04041_;
  wire _04042_;
  wire _04043_;
  wire _04044_;
  wire _04045_;
  wire _04046_;
  wire _04047_;
  wire _04048_;
  wire _04049_;
  wire _04050_;
  wire _04051_;
  wire _04052_;
  wire _04053_;
  wire _04054_;
  wire _04055_;
  wire _04056_;
  wire _04057_;
  wire _04058_;
  wire _04059_;
  wire _04060_;
  wire _04061_;
  wire _04062_;
  wire _04063_;
  wire _04064_;
  wire _04065_;
  wire _04066_;
  wire _04067_;
  wire _04068_;
  wire _04069_;
  wire _04070_;
  wire _04071_;
  wire _04072_;
  wire _04073_;
  wire _04074_;
  wire _04075_;
  wire _04076_;
  wire _04077_;
  wire _04078_;
  wire _04079_;
  wire _04080_;
  wire _04081_;
  wire _04082_;
  wire _04083_;
  wire _04084_;
  wire _04085_;
  wire _04086_;
  wire _04087_;
  wire _04088_;
  wire _04089_;
  wire _04090_;
  wire _04091_;
  wire _04092_;
  wire _04093_;
  wire _04094_;
  wire _04095_;
  wire _04096_;
  wire _04097_;
  wire _04098_;
  wire _04099_;
  wire _04100_;
  wire _04101_;
  wire _04102_;
  wire _04103_;
  wire _04104_;
  wire _04105_;
  wire _04106_;
  wire _04107_;
  wire _04108_;
  wire _04109_;
  wire _04110_;
  wire _04111_;
  wire _04112_;
  wire _04113_;
  wire _04114_;
  wire _04115_;
  wire _04116_;
  wire _04117_;
  wire _04118_;
  wire _04119_;
  wire _04120_;
  wire _04121_;
  wire _04122_;
  wire _04123_;
  wire _04124_;
  wire _04125_;
  wire _04126_;
  wire _04127_;
  wire _04128_;
  wire _04129_;
  wire _04130_;
  wire _04131_;
  wire _04132_;
  wire _04133_;
  wire _04134_;
  wire _04135_;
  wire _04136_;
  wire _04137_;
  wire _04138_;
  wire _04139_;
  wire _04140_;
  wire _04141_;
  wire _04142_;
  wire _04143_;
  wire _04144_;
  wire _04145_;
  wire _04146_;
  wire _04147_;
  wire _04148_;
  wire _04149_;
  wire _04150_;
  wire _04151_;
  wire _04152_;
  wire _04153_;
  wire _04154_;
  wire _04155_;
  wire _04156_;
  wire _04157_;
  wire _04158_;
  wire _04159_;
  wire _04160_;
  wire _04161_;
  wire _04162_;
  wire _04163_;
  wire _04164_;
  wire _04165_;
  wire _04166_;
  wire _04167_;
  wire _04168_;
  wire _04169_;
  wire _04170_;
  wire _04171_;
  wire _04172_;
  wire _04173_;
  wire _04174_;
  wire _04175_;
  wire _04176_;
  wire _04177_;
  wire _04178_;
  wire _04179_;
  wire _04180_;
  wire _04181_;
  wire _04182_;
  wire _04183_;
  wire _04184_;
  wire _04185_;
  wire _04186_;
  wire _04187_;
  wire _04188_;
  wire _04189_;
  wire _04190_;
  wire _04191_;
  wire _04192_;
  wire _04193_;
  wire _04194_;
  wire _04195_;
  wire _04196_;
  wire _04197_;
  wire _04198_;
  wire _04199_;
  wire _04200_;
  wire _04201_;
  wire _04202_;
  wire _04203_;
  wire _04204_;
  wire _04205_;
  wire _04206_;
  wire _04207_;
  wire _04208_;
  wire _04209_;
  wire _04210_;
  wire _04211_;
  wire _04212_;
  wire _04213_;
  wire _04214_;
  wire _04215_;
  wire _04216_;
  wire _04217_;
  wire _04218_;
  wire _04219_;
  wire _04220_;
  wire _04221_;
  wire _04222_;
  wire _04223_;
  wire _04224_;
  wire _04225_;
  wire _04226_;
  wire _04227_;
  wire _04228_;
  wire _04229_;
  wire _04230_;
  wire _04231_;
  wire _04232_;
  wire _04233_;
  wire _04234_;
  wire _04235_;
  wire _04236_;
  wire _04237_;
  wire _04238_;
  wire _04239_;
  wire _04240_;
  wire _04241_;
  wire _04242_;
  wire _04243_;
  wire _04244_;
  wire _04245_;
  wire _04246_;
  wire _04247_;
  wire _04248_;
  wire _04249_;
  wire _04250_;
  wire _04251_;
  wire _04252_;
  wire _04253_;
  wire _04254_;
  wire _04255_;
  wire _04256_;
  wire _04257_;
  wire _04258_;
  wire _04259_;
  wire _04260_;
  wire _04261_;
  wire _04262_;
  wire _04263_;
  wire _04264_;
  wire _04265_;
  wire _04266_;
  wire _04267_;
  wire _04268_;
  wire _04269_;
  wire _04270_;
  wire _04271_;
  wire _04272_;
  wire _04273_;
  wire _04274_;
  wire _04275_;
  wire _04276_;
  wire _04277_;
  wire _04278_;
  wire _04279_;
  wire _04280_;
  wire _04281_;
  wire _04282_;
  wire _04283_;
  wire _04284_;
  wire _04285_;
  wire _04286_;
  wire _04287_;
  wire _04288_;
  wire _04289_;
  wire _04290_;
  wire _04291_;
  wire _04292_;
  wire _04293_;
  wire _04294_;
  wire _04295_;
  wire _04296_;
  wire _04297_;
  wire _04298_;
  wire _04299_;
  wire _04300_;
  wire _04301_;
  wire _04302_;
  wire _04303_;
  wire _04304_;
  wire _04305_;
  wire _04306_;
  wire _04307_;
  wire _04308_;
  wire _04309_;
  wire _04310_;
  wire _04311_;
  wire _04312_;
  wire _04313_;
  wire _04314_;
  wire _04315_;
  wire _04316_;
  wire _04317_;
  wire _04318_;
  wire _04319_;
  wire _04320_;
  wire _04321_;
  wire _04322_;
  wire _04323_;
  wire _04324_;
  wire _04325_;
  wire _04326_;
  wire _04327_;
  wire _04328_;
  wire _04329_;
  wire _04330_;
  wire _04331_;
  wire _04332_;
  wire _04333_;
  wire _04334_;
  wire _04335_;
  wire _04336_;
  wire _04337_;
  wire _04338_;
  wire _04339_;
  wire _04340_;
  wire _04341_;
  wire _04342_;
  wire _04343_;
  wire _04344_;
  wire _04345_;
  wire _04346_;
  wire _04347_;
  wire _04348_;
  wire _04349_;
  wire _04350_;
  wire _04351_;
  wire _04352_;
  wire _04353_;
  wire _04354_;
  wire _04355_;
  wire _04356_;
  wire _04357_;
  wire _04358_;
  wire _04359_;
  wire _04360_;
  wire _04361_;
  wire _04362_;
  wire _04363_;
  wire _04364_;
  wire _04365_;
  wire _04366_;
  wire _04367_;
  wire _04368_;
  wire _04369_;
  wire _04370_;
  wire _04371_;
  wire _04372_;
  wire _04373_;
  wire _04374_;
  wire _04375_;
  wire _04376_;
  wire _04377_;
  wire _04378_;
  wire _04379_;
  wire _04380_;
  wire _04381_;
  wire _04382_;
  wire _04383_;
  wire _04384_;
  wire _04385_;
  wire _04386_;
  wire _04387_;
  wire _04388_;
  wire _04389_;
  wire _04390_;
  wire _04391_;
  wire _04392_;
  wire _04393_;
  wire _04394_;
  wire _04395_;
  wire _04396_;
  wire _04397_;
  wire _04398_;
  wire _04399_;
  wire _04400_;
  wire _04401_;
  wire _04402_;
  wire _04403_;
  wire _04404_;
  wire _04405_;
  wire _04406_;
  wire _04407_;
  wire _04408_;
  wire _04409_;
  wire _04410_;
  wire _04411_;
  wire _04412_;
  wire _04413_;
  wire _04414_;
  wire _04415_;
  wire _04416_;
  wire _04417_;
  wire _04418_;
  wire _04419_;
  wire _04420_;
  wire _04421_;
  wire _04422_;
  wire _04423_;
  wire _04424_;
  wire _04425_;
  wire _04426_;
  wire _04427_;
  wire _04428_;
  wire _04429_;
  wire _04430_;
  wire _04431_;
  wire _04432_;
  wire _04433_;
  wire _04434_;
  wire _04435_;
  wire _04436_;
  wire _04437_;
  wire _04438_;
  wire _04439_;
  wire _04440_;
  wire _04441_;
  wire _04442_;
  wire _04443_;
  wire _04444_;
  wire _04445_;
  wire _04446_;
  wire _04447_;
  wire _04448_;
  wire _04449_;
  wire _04450_;
  wire _04451_;
  wire _04452_;
  wire _04453_;
  wire _04454_;
  wire _04455_;
  wire _04456_;
  wire _04457_;
  wire _04458_;
  wire _04459_;
  wire _04460_;
  wire _04461_;
  wire _04462_;
  wire _04463_;
  wire _04464_;
  wire _04465_;
  wire _04466_;
  wire _04467_;
  wire _04468_;
  wire _04469_;
  wire _04470_;
  wire _04471_;
  wire _04472_;
  wire _04473_;
  wire _04474_;
  wire _04475_;
  wire _04476_;
  wire _04477_;
  wire _04478_;
  wire _04479_;
  wire _04480_;
  wire _04481_;
  wire _04482_;
  wire _04483_;
  wire _04484_;
  wire _04485_;
  wire _04486_;
  wire _04487_;
  wire _04488_;
  wire _04489_;
  wire _04490_;
  wire _04491_;
  wire _04492_;
  wire _04493_;
  wire _04494_;
  wire _04495_;
  wire _04496_;
  wire _04497_;
  wire _04498_;
  wire _04499_;
  wire _04500_;
  wire _04501_;
  wire _04502_;
  wire _04503_;
  wire _04504_;
  wire _04505_;
  wire _04506_;
  wire _04507_;
  wire _04508_;
  wire _04509_;
  wire _04510_;
  wire _04511_;
  wire _04512_;
  wire _04513_;
  wire _04514_;
  wire _04515_;
  wire _04516_;
  wire _04517_;
  wire _04518_;
  wire _04519_;
  wire _04520_;
  wire _04521_;
  wire _04522_;
  wire _04523_;
  wire _04524_;
  wire _04525_;
  wire _04526_;
  wire _04527_;
  wire _04528_;
  wire _04529_;
  wire _04530_;
  wire _04531_;
  wire _04532_;
  wire _04533_;
  wire _04534_;
  wire _04535_;
  wire _04536_;
  wire _04537_;
  wire _04538_;
  wire _04539_;
  wire _04540_;
  wire _04541_;
  wire _04542_;
  wire _04543_;
  wire _04544_;
  wire _04545_;
  wire _04546_;
  wire _04547_;
  wire _04548_;
  wire _04549_;
  wire _04550_;
  wire _04551_;
  wire _04552_;
  wire _04553_;
  wire _04554_;
  wire _04555_;
  wire _04556_;
  wire _04557_;
  wire _04558_;
  wire _04559_;
  wire _04560_;
  wire _04561_;
  wire _04562_;
  wire _04563_;
  wire _04564_;
  wire _04565_;
  wire _04566_;
  wire _04567_;
  wire _04568_;
  wire _04569_;
  wire _04570_;
  wire _04571_;
  wire _04572_;
  wire _04573_;
  wire _04574_;
  wire _04575_;
  wire _04576_;
  wire _04577_;
  wire _04578_;
  wire _04579_;
  wire _04580_;
  wire _04581_;
  wire _04582_;
  wire _04583_;
  wire _04584_;
  wire _04585_;
  wire _04586_;
  wire _04587_;
  wire _04588_;
  wire _04589_;
  wire _04590_;
  wire _04591_;
  wire _04592_;
  wire _04593_;
  wire _04594_;
  wire _04595_;
  wire _04596_;
  wire _04597_;
  wire _04598_;
  wire _04599_;
  wire _04600_;
  wire _04601_;
  wire _04602_;
  wire _04603_;
  wire _04604_;
  wire _04605_;
  wire _04606_;
  wire _04607_;
  wire _04608_;
  wire _04609_;
  wire _04610_;
  wire _04611_;
  wire _04612_;
  wire _04613_;
  wire _04614_;
  wire _04615_;
  wire _04616_;
  wire _04617_;
  wire _04618_;
  wire _04619_;
  wire _04620_;
  wire _04621_;
  wire _04622_;
  wire _04623_;
  wire _04624_;
  wire _04625_;
  wire _04626_;
  wire _04627_;
  wire _04628_;
  wire _04629_;
  wire _04630_;
  wire _04631_;
  wire _04632_;
  wire _04633_;
  wire _04634_;
  wire _04635_;
  wire _04636_;
  wire _04637_;
  wire _04638_;
  wire _04639_;
  wire _04640_;
  wire _04641_;
  wire _04642_;
  wire _04643_;
  wire _04644_;
  wire _04645_;
  wire _04646_;
  wire _04647_;
  wire _04648_;
  wire _04649_;
  wire _04650_;
  wire _04651_;
  wire _04652_;
  wire _04653_;
  wire _04654_;
  wire _04655_;
  wire _04656_;
  wire _04657_;
  wire _04658_;
  wire _04659_;
  wire _04660_;
  wire _04661_;
  wire _04662_;
  wire _04663_;
  wire _04664_;
  wire _04665_;
  wire _04666_;
  wire _04667_;
  wire _04668_;
  wire _04669_;
  wire _04670_;
  wire _04671_;
  wire _04672_;
  wire _04673_;
  wire _04674_;
  wire _04675_;
  ppmrx_lane \u_core.u_lane2  (
    .cfg_freeze(\u_core.u_regfile.cfg_freeze[2] ),
    .cfg_slip_req(\u_core.u_regfile.cfg_slip_req[2] ),
    .clk(_00722_),
    .dec_erased(_00059_),
    .dec_ready(\u_core.u_demapper.dec_ready[2] ),
    .dec_valid(_00019_),
    .diag_ack(_00062_),
    .diag_req(\u_core.u_regfile.diag_req[2] ),
    .rst_n(_00735_),
    .scan_en(_00720_),
    .scan_in(_00723_),
    .scan_out(_00157_),
    .stat_dec_lost(_00097_),
    .stat_frozen(_00100_),
    .stat_nco_load(_00096_),
    .stat_slip_done(_00098_),
    .stat_slip_pending(_00099_),
    .stat_window_done(_00095_),
    .test_mode(_00734_),
    .cfg_k({ _00736_, \u_core.u_regfile.cfg_k[1] , \u_core.u_regfile.cfg_k[0]  }),
    .cfg_ki({ \u_core.u_regfile.cfg_ki[3] , _00741_, _00740_, \u_core.u_regfile.cfg_ki[0]  }),
    .cfg_kp({ _00739_, \u_core.u_regfile.cfg_kp[2] , _00738_, _00737_ }),
    .cfg_slip({ \u_core.u_regfile.cfg_slip[5] , \u_core.u_regfile.cfg_slip[4] , \u_core.u_regfile.cfg_slip[3] , \u_core.u_regfile.cfg_slip[2] , \u_core.u_regfile.cfg_slip[1] , \u_core.u_regfile.cfg_slip[0]  }),
    .dec_k({ _00058_, _00057_, _00056_ }),
    .dec_seq({ _00061_, _00060_ }),
    .dec_slots({ _00055_, _00054_, _00053_, _00052_, _00051_, _00050_, _00049_, _00048_, _00047_, _00046_, _00045_, _00044_, _00043_, _00042_, _00041_, _00040_, _00039_, _00038_, _00037_, _00036_, _00035_, _00034_, _00033_, _00032_, _00031_, _00030_, _00029_, _00028_, _00027_, _00026_, _00025_, _00024_, _00023_, _00022_, _00021_, _00020_ }),
    .diag_addr({ \u_core.u_regfile.diag_addr[8] , \u_core.u_regfile.diag_addr[7] , \u_core.u_regfile.diag_addr[6] , \u_core.u_regfile.diag_addr[5] , \u_core.u_regfile.diag_addr[4] , \u_core.u_regfile.diag_addr[3] , \u_core.u_regfile.diag_addr[2] , \u_core.u_regfile.diag_addr[1] , \u_core.u_regfile.diag_addr[0]  }),
    .diag_data({ _00094_, _00093_, _00092_, _00091_, _00090_, _00089_, _00088_, _00087_, _00086_, _00085_, _00084_, _00083_, _00082_, _00081_, _00080_, _00079_, _00078_, _00077_, _00076_, _00075_, _00074_, _00073_, _00072_, _00071_, _00070_, _00069_, _00068_, _00067_, _00066_, _00065_, _00064_, _00063_ }),
    .hit_fine({ \u_core.u_hit_capture.hit_fine[35] , \u_core.u_hit_capture.hit_fine[34] , \u_core.u_hit_capture.hit_fine[33] , \u_core.u_hit_capture.hit_fine[32] , \u_core.u_hit_capture.hit_fine[31] , \u_core.u_hit_capture.hit_fine[30] , \u_core.u_hit_capture.hit_fine[29] , \u_core.u_hit_capture.hit_fine[28] , \u_core.u_hit_capture.hit_fine[27] , \u_core.u_hit_capture.hit_fine[26] , \u_core.u_hit_capture.hit_fine[25] , \u_core.u_hit_capture.hit_fine[24]  }),
    .hit_flag({ \u_core.u_hit_capture.hit_flag[11] , \u_core.u_hit_capture.hit_flag[10] , \u_core.u_hit_capture.hit_flag[9] , \u_core.u_hit_capture.hit_flag[8]  }),
    .stat_freeze_symbol({ _00116_, _00115_, _00114_, _00113_, _00112_, _00111_, _00110_, _00109_, _00108_, _00107_, _00106_, _00105_, _00104_, _00103_, _00102_, _00101_ }),
    .stat_freq({ _00156_, _00155_, _00154_, _00153_, _00152_, _00151_, _00150_, _00149_, _00148_, _00147_, _00146_, _00145_, _00144_, _00143_, _00142_, _00141_, _00140_, _00139_, _00138_, _00137_, _00136_, _00135_, _00134_, _00133_ }),
    .stat_symbol({ _00132_, _00131_, _00130_, _00129_, _00128_, _00127_, _00126_, _00125_, _00124_, _00123_, _00122_, _00121_, _00120_, _00119_, _00118_, _00117_ })
  );
  photon_fe u_fe (
    .clk(_00722_),
    .hit_flag({ _00173_, _00172_, _00171_, _00170_, _00169_, _00168_, _00167_, _00166_, _00165_, _00164_, _00163_, _00162_, _00161_, _00160_, _00159_, _00158_ }),
    .hit_fine({ _00221_, _00220_, _00219_, _00218_, _00217_, _00216_, _00215_, _00214_, _00213_, _00212_, _00211_, _00210_, _00209_, _00208_, _00207_, _00206_, _00205_, _00204_, _00203_, _00202_, _00201_, _00200_, _00199_, _00198_, _00197_, _00196_, _00195_, _00194_, _00193_, _00192_, _00191_, _00190_, _00189_, _00188_, _00187_, _00186_, _00185_, _00184_, _00183_, _00182_, _00181_, _00180_, _00179_, _00178_, _00177_, _00176_, _00175_, _00174_ }),
    .cfg_data({ \u_core.u_fe_config_writer.fe_cfg_data[15] , \u_core.u_fe_config_writer.fe_cfg_data[14] , \u_core.u_fe_config_writer.fe_cfg_data[13] , \u_core.u_fe_config_writer.fe_cfg_data[12] , \u_core.u_fe_config_writer.fe_cfg_data[11] , \u_core.u_fe_config_writer.fe_cfg_data[10] , \u_core.u_fe_config_writer.fe_cfg_data[9] , \u_core.u_fe_config_writer.fe_cfg_data[8] , \u_core.u_fe_config_writer.fe_cfg_data[7] , \u_core.u_fe_config_writer.fe_cfg_data[6] , \u_core.u_fe_config_writer.fe_cfg_data[5] , \u_core.u_fe_config_writer.fe_cfg_data[4] , \u_core.u_fe_config_writer.fe_cfg_data[3] , \u_core.u_fe_config_writer.fe_cfg_data[2] , \u_core.u_fe_config_writer.fe_cfg_data[1] , \u_core.u_fe_config_writer.fe_cfg_data[0]  }),
    .cfg_we(_00742_),
    .lock(_00222_),
    .det({ _00719_, _00718_, _00717_, _00716_, _00715_, _00714_, _00713_, _00712_, _00711_, _00710_, _00709_, _00708_, _00707_, _00706_, _00705_, _00704_ })
  );
  ppmrx_lane \u_core.u_lane3  (
    .cfg_freeze(\u_core.u_regfile.cfg_freeze[3] ),
    .cfg_slip_req(\u_core.u_regfile.cfg_slip_req[3] ),
    .clk(_00722_),
    .dec_erased(_00263_),
    .dec_ready(\u_core.u_demapper.dec_ready[3] ),
    .dec_valid(_00223_),
    .diag_ack(_00266_),
    .diag_req(\u_core.u_regfile.diag_req[3] ),
    .rst_n(_00735_),
    .scan_en(_00720_),
    .scan_in(_00726_),
    .scan_out(_00361_),
    .stat_dec_lost(_00301_),
    .stat_frozen(_00304_),
    .stat_nco_load(_00300_),
    .stat_slip_done(_00302_),
    .stat_slip_pending(_00303_),
    .stat_window_done(_00299_),
    .test_mode(_00734_),
    .cfg_k({ _00736_, \u_core.u_regfile.cfg_k[1] , \u_core.u_regfile.cfg_k[0]  }),
    .cfg_ki({ \u_core.u_regfile.cfg_ki[3] , _00741_, _00740_, \u_core.u_regfile.cfg_ki[0]  }),
    .cfg_kp({ _00739_, \u_core.u_regfile.cfg_kp[2] , _00738_, _00737_ }),
    .cfg_slip({ \u_core.u_regfile.cfg_slip[5] , \u_core.u_regfile.cfg_slip[4] , \u_core.u_regfile.cfg_slip[3] , \u_core.u_regfile.cfg_slip[2] , \u_core.u_regfile.cfg_slip[1] , \u_core.u_regfile.cfg_slip[0]  }),
    .dec_k({ _00262_, _00261_, _00260_ }),
    .dec_seq({ _00265_, _00264_ }),
    .dec_slots({ _00259_, _00258_, _00257_, _00256_, _00255_, _00254_, _00253_, _00252_, _00251_, _00250_, _00249_, _00248_, _00247_, _00246_, _00245_, _00244_, _00243_, _00242_, _00241_, _00240_, _00239_, _00238_, _00237_, _00236_, _00235_, _00234_, _00233_, _00232_, _00231_, _00230_, _00229_, _00228_, _00227_, _00226_, _00225_, _00224_ }),
    .diag_addr({ \u_core.u_regfile.diag_addr[8] , \u_core.u_regfile.diag_addr[7] , \u_core.u_regfile.diag_addr[6] , \u_core.u_regfile.diag_addr[5] , \u_core.u_regfile.diag_addr[4] , \u_core.u_regfile.diag_addr[3] , \u_core.u_regfile.diag_addr[2] , \u_core.u_regfile.diag_addr[1] , \u_core.u_regfile.diag_addr[0]  }),
    .diag_data({ _00298_, _00297_, _00296_, _00295_, _00294_, _00293_, _00292_, _00291_, _00290_, _00289_, _00288_, _00287_, _00286_, _00285_, _00284_, _00283_, _00282_, _00281_, _00280_, _00279_, _00278_, _00277_, _00276_, _00275_, _00274_, _00273_, _00272_, _00271_, _00270_, _00269_, _00268_, _00267_ }),
    .hit_fine({ \u_core.u_hit_capture.hit_fine[47] , \u_core.u_hit_capture.hit_fine[46] , \u_core.u_hit_capture.hit_fine[45] , \u_core.u_hit_capture.hit_fine[44] , \u_core.u_hit_capture.hit_fine[43] , \u_core.u_hit_capture.hit_fine[42] , \u_core.u_hit_capture.hit_fine[41] , \u_core.u_hit_capture.hit_fine[40] , \u_core.u_hit_capture.hit_fine[39] , \u_core.u_hit_capture.hit_fine[38] , \u_core.u_hit_capture.hit_fine[37] , \u_core.u_hit_capture.hit_fine[36]  }),
    .hit_flag({ \u_core.u_hit_capture.hit_flag[15] , \u_core.u_hit_capture.hit_flag[14] , \u_core.u_hit_capture.hit_flag[13] , \u_core.u_hit_capture.hit_flag[12]  }),
    .stat_freeze_symbol({ _00320_, _00319_, _00318_, _00317_, _00316_, _00315_, _00314_, _00313_, _00312_, _00311_, _00310_, _00309_, _00308_, _00307_, _00306_, _00305_ }),
    .stat_freq({ _00360_, _00359_, _00358_, _00357_, _00356_, _00355_, _00354_, _00353_, _00352_, _00351_, _00350_, _00349_, _00348_, _00347_, _00346_, _00345_, _00344_, _00343_, _00342_, _00341_, _00340_, _00339_, _00338_, _00337_ }),
    .stat_symbol({ _00336_, _00335_, _00334_, _00333_, _00332_, _00331_, _00330_, _00329_, _00328_, _00327_, _00326_, _00325_, _00324_, _00323_, _00322_, _00321_ })
  );
  ppmrx_lane \u_core.u_lane0  (
    .cfg_freeze(\u_core.u_regfile.cfg_freeze[0] ),
    .cfg_slip_req(\u_core.u_regfile.cfg_slip_req[0] ),
    .clk(_00722_),
    .dec_erased(_00402_),
    .dec_ready(\u_core.u_demapper.dec_ready[0] ),
    .dec_valid(_00362_),
    .diag_ack(_00405_),
    .diag_req(\u_core.u_regfile.diag_req[0] ),
    .rst_n(_00735_),
    .scan_en(_00720_),
    .scan_in(_00727_),
    .scan_out(_00500_),
    .stat_dec_lost(_00440_),
    .stat_frozen(_00443_),
    .stat_nco_load(_00439_),
    .stat_slip_done(_00441_),
    .stat_slip_pending(_00442_),
    .stat_window_done(_00438_),
    .test_mode(_00734_),
    .cfg_k({ _00736_, \u_core.u_regfile.cfg_k[1] , \u_core.u_regfile.cfg_k[0]  }),
    .cfg_ki({ \u_core.u_regfile.cfg_ki[3] , _00741_, _00740_, \u_core.u_regfile.cfg_ki[0]  }),
    .cfg_kp({ _00739_, \u_core.u_regfile.cfg_kp[2] , _00738_, _00737_ }),
    .cfg_slip({ \u_core.u_regfile.cfg_slip[5] , \u_core.u_regfile.cfg_slip[4] , \u_core.u_regfile.cfg_slip[3] , \u_core.u_regfile.cfg_slip[2] , \u_core.u_regfile.cfg_slip[1] , \u_core.u_regfile.cfg_slip[0]  }),
    .dec_k({ _00401_, _00400_, _00399_ }),
    .dec_seq({ _00404_, _00403_ }),
    .dec_slots({ _00398_, _00397_, _00396_, _00395_, _00394_, _00393_, _00392_, _00391_, _00390_, _00389_, _00388_, _00387_, _00386_, _00385_, _00384_, _00383_, _00382_, _00381_, _00380_, _00379_, _00378_, _00377_, _00376_, _00375_, _00374_, _00373_, _00372_, _00371_, _00370_, _00369_, _00368_, _00367_, _00366_, _00365_, _00364_, _00363_ }),
    .diag_addr({ \u_core.u_regfile.diag_addr[8] , \u_core.u_regfile.diag_addr[7] , \u_core.u_regfile.diag_addr[6] , \u_core.u_regfile.diag_addr[5] , \u_core.u_regfile.diag_addr[4] , \u_core.u_regfile.diag_addr[3] , \u_core.u_regfile.diag_addr[2] , \u_core.u_regfile.diag_addr[1] , \u_core.u_regfile.diag_addr[0]  }),
    .diag_data({ _00437_, _00436_, _00435_, _00434_, _00433_, _00432_, _00431_, _00430_, _00429_, _00428_, _00427_, _00426_, _00425_, _00424_, _00423_, _00422_, _00421_, _00420_, _00419_, _00418_, _00417_, _00416_, _00415_, _00414_, _00413_, _00412_, _00411_, _00410_, _00409_, _00408_, _00407_, _00406_ }),
    .hit_fine({ \u_core.u_hit_capture.hit_fine[11] , \u_core.u_hit_capture.hit_fine[10] , \u_core.u_hit_capture.hit_fine[9] , \u_core.u_hit_capture.hit_fine[8] , \u_core.u_hit_capture.hit_fine[7] , \u_core.u_hit_capture.hit_fine[6] , \u_core.u_hit_capture.hit_fine[5] , \u_core.u_hit_capture.hit_fine[4] , \u_core.u_hit_capture.hit_fine[3] , \u_core.u_hit_capture.hit_fine[2] , \u_core.u_hit_capture.hit_fine[1] , \u_core.u_hit_capture.hit_fine[0]  }),
    .hit_flag({ \u_core.u_hit_capture.hit_flag[3] , \u_core.u_hit_capture.hit_flag[2] , \u_core.u_hit_capture.hit_flag[1] , \u_core.u_hit_capture.hit_flag[0]  }),
    .stat_freeze_symbol({ _00459_, _00458_, _00457_, _00456_, _00455_, _00454_, _00453_, _00452_, _00451_, _00450_, _00449_, _00448_, _00447_, _00446_, _00445_, _00444_ }),
    .stat_freq({ _00499_, _00498_, _00497_, _00496_, _00495_, _00494_, _00493_, _00492_, _00491_, _00490_, _00489_, _00488_, _00487_, _00486_, _00485_, _00484_, _00483_, _00482_, _00481_, _00480_, _00479_, _00478_, _00477_, _00476_ }),
    .stat_symbol({ _00475_, _00474_, _00473_, _00472_, _00471_, _00470_, _00469_, _00468_, _00467_, _00466_, _00465_, _00464_, _00463_, _00462_, _00461_, _00460_ })
  );
  ppmrx_lane \u_core.u_lane1  (
    .cfg_freeze(\u_core.u_regfile.cfg_freeze[1] ),
    .cfg_slip_req(\u_core.u_regfile.cfg_slip_req[1] ),
    .clk(_00722_),
    .dec_erased(_00541_),
    .dec_ready(\u_core.u_demapper.dec_ready[1] ),
    .dec_valid(_00501_),
    .diag_ack(_00544_),
    .diag_req(\u_core.u_regfile.diag_req[1] ),
    .rst_n(_00735_),
    .scan_en(_00720_),
    .scan_in(_00728_),
    .scan_out(_00639_),
    .stat_dec_lost(_00579_),
    .stat_frozen(_00582_),
    .stat_nco_load(_00578_),
    .stat_slip_done(_00580_),
    .stat_slip_pending(_00581_),
    .stat_window_done(_00577_),
    .test_mode(_00734_),
    .cfg_k({ _00736_, \u_core.u_regfile.cfg_k[1] , \u_core.u_regfile.cfg_k[0]  }),
    .cfg_ki({ \u_core.u_regfile.cfg_ki[3] , _00741_, _00740_, \u_core.u_regfile.cfg_ki[0]  }),
    .cfg_kp({ _00739_, \u_core.u_regfile.cfg_kp[2] , _00738_, _00737_ }),
    .cfg_slip({ \u_core.u_regfile.cfg_slip[5] , \u_core.u_regfile.cfg_slip[4] , \u_core.u_regfile.cfg_slip[3] , \u_core.u_regfile.cfg_slip[2] , \u_core.u_regfile.cfg_slip[1] , \u_core.u_regfile.cfg_slip[0]  }),
    .dec_k({ _00540_, _00539_, _00538_ }),
    .dec_seq({ _00543_, _00542_ }),
    .dec_slots({ _00537_, _00536_, _00535_, _00534_, _00533_, _00532_, _00531_, _00530_, _00529_, _00528_, _00527_, _00526_, _00525_, _00524_, _00523_, _00522_, _00521_, _00520_, _00519_, _00518_, _00517_, _00516_, _00515_, _00514_, _00513_, _00512_, _00511_, _00510_, _00509_, _00508_, _00507_, _00506_, _00505_, _00504_, _00503_, _00502_ }),
    .diag_addr({ \u_core.u_regfile.diag_addr[8] , \u_core.u_regfile.diag_addr[7] , \u_core.u_regfile.diag_addr[6] , \u_core.u_regfile.diag_addr[5] , \u_core.u_regfile.diag_addr[4] , \u_core.u_regfile.diag_addr[3] , \u_core.u_regfile.diag_addr[2] , \u_core.u_regfile.diag_addr[1] , \u_core.u_regfile.diag_addr[0]  }),
    .diag_data({ _00576_, _00575_, _00574_, _00573_, _00572_, _00571_, _00570_, _00569_, _00568_, _00567_, _00566_, _00565_, _00564_, _00563_, _00562_, _00561_, _00560_, _00559_, _00558_, _00557_, _00556_, _00555_, _00554_, _00553_, _00552_, _00551_, _00550_, _00549_, _00548_, _00547_, _00546_, _00545_ }),
    .hit_fine({ \u_core.u_hit_capture.hit_fine[23] , \u_core.u_hit_capture.hit_fine[22] , \u_core.u_hit_capture.hit_fine[21] , \u_core.u_hit_capture.hit_fine[20] , \u_core.u_hit_capture.hit_fine[19] , \u_core.u_hit_capture.hit_fine[18] , \u_core.u_hit_capture.hit_fine[17] , \u_core.u_hit_capture.hit_fine[16] , \u_core.u_hit_capture.hit_fine[15] , \u_core.u_hit_capture.hit_fine[14] , \u_core.u_hit_capture.hit_fine[13] , \u_core.u_hit_capture.hit_fine[12]  }),
    .hit_flag({ \u_core.u_hit_capture.hit_flag[7] , \u_core.u_hit_capture.hit_flag[6] , \u_core.u_hit_capture.hit_flag[5] , \u_core.u_hit_capture.hit_flag[4]  }),
    .stat_freeze_symbol({ _00598_, _00597_, _00596_, _00595_, _00594_, _00593_, _00592_, _00591_, _00590_, _00589_, _00588_, _00587_, _00586_, _00585_, _00584_, _00583_ }),
    .stat_freq({ _00638_, _00637_, _00636_, _00635_, _00634_, _00633_, _00632_, _00631_, _00630_, _00629_, _00628_, _00627_, _00626_, _00625_, _00624_, _00623_, _00622_, _00621_, _00620_, _00619_, _00618_, _00617_, _00616_, _00615_ }),
    .stat_symbol({ _00614_, _00613_, _00612_, _00611_, _00610_, _00609_, _00608_, _00607_, _00606_, _00605_, _00604_, _00603_, _00602_, _00601_, _00600_, _00599_ })
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.u_record_fifo.u_sram.u_macro  (
    .A_DLY(_04675_),
    .A_ADDR({ \u_core.u_record_fifo.write_ptr[7] , \u_core.u_record_fifo.write_ptr[6] , \u_core.u_record_fifo.write_ptr[5] , \u_core.u_record_fifo.write_ptr[4] , \u_core.u_record_fifo.write_ptr[3] , \u_core.u_record_fifo.write_ptr[2] , \u_core.u_record_fifo.write_ptr[1] , \u_core.u_record_fifo.write_ptr[0]  }),
    .A_WEN(_00800_),
    .A_REN(_04674_),
    .A_MEN(_00800_),
    .A_BM({ _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_, _04675_ }),
    .A_CLK(_00722_),
    .A_DIN({ \u_core.u_demapper.record[31] , \u_core.u_demapper.record[30] , \u_core.u_demapper.record[29] , \u_core.u_demapper.record[28] , \u_core.u_demapper.record[27] , \u_core.u_demapper.record[26] , \u_core.u_demapper.record[25] , \u_core.u_demapper.record[24] , \u_core.u_demapper.record[23] , \u_core.u_demapper.record[22] , \u_core.u_demapper.record[21] , \u_core.u_demapper.record[20] , \u_core.u_demapper.record[19] , \u_core.u_demapper.record[18] , \u_core.u_demapper.record[17] , \u_core.u_demapper.record[16] , \u_core.u_demapper.record[15] , \u_core.u_demapper.record[14] , \u_core.u_demapper.record[13] , \u_core.u_demapper.record[12] , \u_core.u_demapper.record[11] , \u_core.u_demapper.record[10] , \u_core.u_demapper.record[9] , \u_core.u_demapper.record[8] , \u_core.u_demapper.record[7] , \u_core.u_demapper.record[6] , \u_core.u_demapper.record[5] , \u_core.u_demapper.record[4] , \u_core.u_demapper.record[3] , \u_core.u_demapper.record[2] , \u_core.u_demapper.record[1] , \u_core.u_demapper.record[0]  }),
    .A_BIST_EN(_04674_),
    .A_BIST_ADDR({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .A_BIST_WEN(_04674_),
    .A_BIST_REN(_04674_),
    .A_BIST_MEN(_04674_),
    .A_BIST_BM({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .A_BIST_CLK(_04674_),
    .A_BIST_DIN({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .A_DOUT({ _00671_, _00670_, _00669_, _00668_, _00667_, _00666_, _00665_, _00664_, _00663_, _00662_, _00661_, _00660_, _00659_, _00658_, _00657_, _00656_, _00655_, _00654_, _00653_, _00652_, _00651_, _00650_, _00649_, _00648_, _00647_, _00646_, _00645_, _00644_, _00643_, _00642_, _00641_, _00640_ }),
    .B_DLY(_04675_),
    .B_ADDR({ \u_core.u_record_fifo.fetch_ptr[7] , \u_core.u_record_fifo.fetch_ptr[6] , \u_core.u_record_fifo.fetch_ptr[5] , \u_core.u_record_fifo.fetch_ptr[4] , \u_core.u_record_fifo.fetch_ptr[3] , \u_core.u_record_fifo.fetch_ptr[2] , \u_core.u_record_fifo.fetch_ptr[1] , \u_core.u_record_fifo.fetch_ptr[0]  }),
    .B_WEN(_04674_),
    .B_REN(_00797_),
    .B_MEN(_00797_),
    .B_BM({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .B_CLK(_00804_),
    .B_DIN({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .B_BIST_EN(_04674_),
    .B_BIST_ADDR({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .B_BIST_WEN(_04674_),
    .B_BIST_REN(_04674_),
    .B_BIST_MEN(_04674_),
    .B_BIST_BM({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .B_BIST_CLK(_04674_),
    .B_BIST_DIN({ _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_, _04674_ }),
    .B_DOUT({ _00703_, _00702_, _00701_, _00700_, _00699_, _00698_, _00697_, _00696_, _00695_, _00694_, _00693_, _00692_, _00691_, _00690_, _00689_, _00688_, _00687_, _00686_, _00685_, _00684_, _00683_, _00682_, _00681_, _00680_, _00679_, _00678_, _00677_, _00676_, _00675_, _00674_, _00673_, _00672_ })
  );
  wire _20999_;
  wire _21000_;
  wire _21001_;
  wire _21002_;
  sg13g2_IOPadAnalog \g_pad_det[0].u_pad.u_cell  (
    .iovdd(_20999_),
    .iovss(_21000_),
    .vdd(_21001_),
    .vss(_21002_),
    .pad(det[0]),
    .padres(_00704_)
  );
  wire _21003_;
  wire _21004_;
  wire _21005_;
  wire _21006_;
  sg13g2_IOPadAnalog \g_pad_det[1].u_pad.u_cell  (
    .iovdd(_21003_),
    .iovss(_21004_),
    .vdd(_21005_),
    .vss(_21006_),
    .pad(det[1]),
    .padres(_00705_)
  );
  wire _21007_;
  wire _21008_;
  wire _21009_;
  wire _21010_;
  sg13g2_IOPadAnalog \g_pad_det[2].u_pad.u_cell  (
    .iovdd(_21007_),
    .iovss(_21008_),
    .vdd(_21009_),
    .vss(_21010_),
    .pad(det[2]),
    .padres(_00706_)
  );
  wire _21011_;
  wire _21012_;
  wire _21013_;
  wire _21014_;
  sg13g2_IOPadAnalog \g_pad_det[3].u_pad.u_cell  (
    .iovdd(_21011_),
    .iovss(_21012_),
    .vdd(_21013_),
    .vss(_21014_),
    .pad(det[3]),
    .padres(_00707_)
  );
  wire _21015_;
  wire _21016_;
  wire _21017_;
  wire _21018_;
  sg13g2_IOPadAnalog \g_pad_det[4].u_pad.u_cell  (
    .iovdd(_21015_),
    .iovss(_21016_),
    .vdd(_21017_),
    .vss(_21018_),
    .pad(det[4]),
    .padres(_00708_)
  );
  wire _21019_;
  wire _21020_;
  wire _21021_;
  wire _21022_;
  sg13g2_IOPadAnalog \g_pad_det[5].u_pad.u_cell  (
    .iovdd(_21019_),
    .iovss(_21020_),
    .vdd(_21021_),
    .vss(_21022_),
    .pad(det[5]),
    .padres(_00709_)
  );
  wire _21023_;
  wire _21024_;
  wire _21025_;
  wire _21026_;
  sg13g2_IOPadAnalog \g_pad_det[6].u_pad.u_cell  (
    .iovdd(_21023_),
    .iovss(_21024_),
    .vdd(_21025_),
    .vss(_21026_),
    .pad(det[6]),
    .padres(_00710_)
  );
  wire _21027_;
  wire _21028_;
  wire _21029_;
  wire _21030_;
  sg13g2_IOPadAnalog \g_pad_det[7].u_pad.u_cell  (
    .iovdd(_21027_),
    .iovss(_21028_),
    .vdd(_21029_),
    .vss(_21030_),
    .pad(det[7]),
    .padres(_00711_)
  );
  wire _21031_;
  wire _21032_;
  wire _21033_;
  wire _21034_;
  sg13g2_IOPadAnalog \g_pad_det[8].u_pad.u_cell  (
    .iovdd(_21031_),
    .iovss(_21032_),
    .vdd(_21033_),
    .vss(_21034_),
    .pad(det[8]),
    .padres(_00712_)
  );
  wire _21035_;
  wire _21036_;
  wire _21037_;
  wire _21038_;
  sg13g2_IOPadAnalog \g_pad_det[9].u_pad.u_cell  (
    .iovdd(_21035_),
    .iovss(_21036_),
    .vdd(_21037_),
    .vss(_21038_),
    .pad(det[9]),
    .padres(_00713_)
  );
  wire _21039_;
  wire _21040_;
  wire _21041_;
  wire _21042_;
  sg13g2_IOPadAnalog \g_pad_det[10].u_pad.u_cell  (
    .iovdd(_21039_),
    .iovss(_21040_),
    .vdd(_21041_),
    .vss(_21042_),
    .pad(det[10]),
    .padres(_00714_)
  );
  wire _21043_;
  wire _21044_;
  wire _21045_;
  wire _21046_;
  sg13g2_IOPadAnalog \g_pad_det[11].u_pad.u_cell  (
    .iovdd(_21043_),
    .iovss(_21044_),
    .vdd(_21045_),
    .vss(_21046_),
    .pad(det[11]),
    .padres(_00715_)
  );
  wire _21047_;
  wire _21048_;
  wire _21049_;
  wire _21050_;
  sg13g2_IOPadAnalog \g_pad_det[12].u_pad.u_cell  (
    .iovdd(_21047_),
    .iovss(_21048_),
    .vdd(_21049_),
    .vss(_21050_),
    .pad(det[12]),
    .padres(_00716_)
  );
  wire _21051_;
  wire _21052_;
  wire _21053_;
  wire _21054_;
  sg13g2_IOPadAnalog \g_pad_det[13].u_pad.u_cell  (
    .iovdd(_21051_),
    .iovss(_21052_),
    .vdd(_21053_),
    .vss(_21054_),
    .pad(det[13]),
    .padres(_00717_)
  );
  wire _21055_;
  wire _21056_;
  wire _21057_;
  wire _21058_;
  sg13g2_IOPadAnalog \g_pad_det[14].u_pad.u_cell  (
    .iovdd(_21055_),
    .iovss(_21056_),
    .vdd(_21057_),
    .vss(_21058_),
    .pad(det[14]),
    .padres(_00718_)
  );
  wire _21059_;
  wire _21060_;
  wire _21061_;
  wire _21062_;
  sg13g2_IOPadAnalog \g_pad_det[15].u_pad.u_cell  (
    .iovdd(_21059_),
    .iovss(_21060_),
    .vdd(_21061_),
    .vss(_21062_),
    .pad(det[15]),
    .padres(_00719_)
  );
  wire _21063_;
  wire _21064_;
  wire _21065_;
  wire _21066_;
  sg13g2_IOPadOut16mA \g_pad_out_data[0].u_pad.u_cell  (
    .iovdd(_21063_),
    .iovss(_21064_),
    .vdd(_21065_),
    .vss(_21066_),
    .pad(out_data[0]),
    .c2p(\u_core.u_serializer.out_data[0] )
  );
  wire _21067_;
  wire _21068_;
  wire _21069_;
  wire _21070_;
  sg13g2_IOPadOut16mA \g_pad_out_data[1].u_pad.u_cell  (
    .iovdd(_21067_),
    .iovss(_21068_),
    .vdd(_21069_),
    .vss(_21070_),
    .pad(out_data[1]),
    .c2p(\u_core.u_serializer.out_data[1] )
  );
  wire _21071_;
  wire _21072_;
  wire _21073_;
  wire _21074_;
  sg13g2_IOPadOut16mA \g_pad_out_data[2].u_pad.u_cell  (
    .iovdd(_21071_),
    .iovss(_21072_),
    .vdd(_21073_),
    .vss(_21074_),
    .pad(out_data[2]),
    .c2p(\u_core.u_serializer.out_data[2] )
  );
  wire _21075_;
  wire _21076_;
  wire _21077_;
  wire _21078_;
  sg13g2_IOPadOut16mA \g_pad_out_data[3].u_pad.u_cell  (
    .iovdd(_21075_),
    .iovss(_21076_),
    .vdd(_21077_),
    .vss(_21078_),
    .pad(out_data[3]),
    .c2p(\u_core.u_serializer.out_data[3] )
  );
  wire _21079_;
  wire _21080_;
  wire _21081_;
  wire _21082_;
  sg13g2_IOPadOut16mA \g_pad_out_data[4].u_pad.u_cell  (
    .iovdd(_21079_),
    .iovss(_21080_),
    .vdd(_21081_),
    .vss(_21082_),
    .pad(out_data[4]),
    .c2p(\u_core.u_serializer.out_data[4] )
  );
  wire _21083_;
  wire _21084_;
  wire _21085_;
  wire _21086_;
  sg13g2_IOPadOut16mA \g_pad_out_data[5].u_pad.u_cell  (
    .iovdd(_21083_),
    .iovss(_21084_),
    .vdd(_21085_),
    .vss(_21086_),
    .pad(out_data[5]),
    .c2p(\u_core.u_serializer.out_data[5] )
  );
  wire _21087_;
  wire _21088_;
  wire _21089_;
  wire _21090_;
  sg13g2_IOPadOut16mA \g_pad_out_data[6].u_pad.u_cell  (
    .iovdd(_21087_),
    .iovss(_21088_),
    .vdd(_21089_),
    .vss(_21090_),
    .pad(out_data[6]),
    .c2p(\u_core.u_serializer.out_data[6] )
  );
  wire _21091_;
  wire _21092_;
  wire _21093_;
  wire _21094_;
  sg13g2_IOPadOut16mA \g_pad_out_data[7].u_pad.u_cell  (
    .iovdd(_21091_),
    .iovss(_21092_),
    .vdd(_21093_),
    .vss(_21094_),
    .pad(out_data[7]),
    .c2p(\u_core.u_serializer.out_data[7] )
  );
  wire _21095_;
  wire _21096_;
  wire _21097_;
  wire _21098_;
  sg13g2_IOPadOut16mA \g_pad_status[0].u_pad.u_cell  (
    .iovdd(_21095_),
    .iovss(_21096_),
    .vdd(_21097_),
    .vss(_21098_),
    .pad(status[0]),
    .c2p(\u_core.u_regfile.u_lock_sync.q )
  );
  wire _21099_;
  wire _21100_;
  wire _21101_;
  wire _21102_;
  sg13g2_IOPadOut16mA \g_pad_status[1].u_pad.u_cell  (
    .iovdd(_21099_),
    .iovss(_21100_),
    .vdd(_21101_),
    .vss(_21102_),
    .pad(status[1]),
    .c2p(\u_core.u_regfile.ready )
  );
  wire _21103_;
  wire _21104_;
  wire _21105_;
  wire _21106_;
  sg13g2_IOPadOut16mA \g_pad_scan[0].u_pad_out.u_cell  (
    .iovdd(_21103_),
    .iovss(_21104_),
    .vdd(_21105_),
    .vss(_21106_),
    .pad(scan_out[0]),
    .c2p(_00500_)
  );
  wire _21107_;
  wire _21108_;
  wire _21109_;
  wire _21110_;
  sg13g2_IOPadOut16mA \g_pad_scan[1].u_pad_out.u_cell  (
    .iovdd(_21107_),
    .iovss(_21108_),
    .vdd(_21109_),
    .vss(_21110_),
    .pad(scan_out[1]),
    .c2p(_00639_)
  );
  wire _21111_;
  wire _21112_;
  wire _21113_;
  wire _21114_;
  sg13g2_IOPadOut16mA \g_pad_scan[2].u_pad_out.u_cell  (
    .iovdd(_21111_),
    .iovss(_21112_),
    .vdd(_21113_),
    .vss(_21114_),
    .pad(scan_out[2]),
    .c2p(_00157_)
  );
  wire _21115_;
  wire _21116_;
  wire _21117_;
  wire _21118_;
  sg13g2_IOPadOut16mA \g_pad_scan[3].u_pad_out.u_cell  (
    .iovdd(_21115_),
    .iovss(_21116_),
    .vdd(_21117_),
    .vss(_21118_),
    .pad(scan_out[3]),
    .c2p(_00361_)
  );
  wire _21119_;
  wire _21120_;
  wire _21121_;
  wire _21122_;
  sg13g2_IOPadIn \u_pad_scan_en.u_cell  (
    .iovdd(_21119_),
    .iovss(_21120_),
    .vdd(_21121_),
    .vss(_21122_),
    .pad(scan_en),
    .p2c(_00720_)
  );
  wire _21123_;
  wire _21124_;
  wire _21125_;
  wire _21126_;
  sg13g2_IOPadIn \u_pad_test_mode.u_cell  (
    .iovdd(_21123_),
    .iovss(_21124_),
    .vdd(_21125_),
    .vss(_21126_),
    .pad(test_mode),
    .p2c(_00721_)
  );
  wire _21127_;
  wire _21128_;
  wire _21129_;
  wire _21130_;
  sg13g2_IOPadIn \u_pad_core_clk.u_cell  (
    .iovdd(_21127_),
    .iovss(_21128_),
    .vdd(_21129_),
    .vss(_21130_),
    .pad(core_clk),
    .p2c(_00722_)
  );
  wire _21131_;
  wire _21132_;
  wire _21133_;
  wire _21134_;
  sg13g2_IOPadIn \g_pad_scan[2].u_pad_in.u_cell  (
    .iovdd(_21131_),
    .iovss(_21132_),
    .vdd(_21133_),
    .vss(_21134_),
    .pad(scan_in[2]),
    .p2c(_00723_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_datapath_reset_mux.u_cell  (
    .X(_00735_),
    .A0(\u_core.u_reset_control.datapath_q ),
    .A1(_00725_),
    .S(_00734_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_core_reset_mux.u_cell  (
    .X(_00921_),
    .A0(\u_core.u_reset_control.u_core_reset_sync.rst_sync_n ),
    .A1(_00725_),
    .S(_00721_)
  );
  sg13g2_mux2_2 \u_core.u_test_control.u_spi_clock_mux.u_cell  (
    .X(_01192_),
    .A0(_00729_),
    .A1(_00722_),
    .S(_00734_)
  );
  wire _21135_;
  wire _21136_;
  wire _21137_;
  wire _21138_;
  sg13g2_IOPadIn \u_pad_spi_mosi.u_cell  (
    .iovdd(_21135_),
    .iovss(_21136_),
    .vdd(_21137_),
    .vss(_21138_),
    .pad(spi_mosi),
    .p2c(_00724_)
  );
  wire _21139_;
  wire _21140_;
  wire _21141_;
  wire _21142_;
  sg13g2_IOPadIn \u_pad_rst_n.u_cell  (
    .iovdd(_21139_),
    .iovss(_21140_),
    .vdd(_21141_),
    .vss(_21142_),
    .pad(rst_n),
    .p2c(_00725_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_spi_frame_reset_mux.u_cell  (
    .X(_01366_),
    .A0(_01365_),
    .A1(_00725_),
    .S(_00721_)
  );
  wire _21143_;
  wire _21144_;
  wire _21145_;
  wire _21146_;
  sg13g2_IOPadIn \g_pad_scan[3].u_pad_in.u_cell  (
    .iovdd(_21143_),
    .iovss(_21144_),
    .vdd(_21145_),
    .vss(_21146_),
    .pad(scan_in[3]),
    .p2c(_00726_)
  );
  wire _21147_;
  wire _21148_;
  wire _21149_;
  wire _21150_;
  sg13g2_IOPadIn \g_pad_scan[0].u_pad_in.u_cell  (
    .iovdd(_21147_),
    .iovss(_21148_),
    .vdd(_21149_),
    .vss(_21150_),
    .pad(scan_in[0]),
    .p2c(_00727_)
  );
  wire _21151_;
  wire _21152_;
  wire _21153_;
  wire _21154_;
  sg13g2_IOPadIn \g_pad_scan[1].u_pad_in.u_cell  (
    .iovdd(_21151_),
    .iovss(_21152_),
    .vdd(_21153_),
    .vss(_21154_),
    .pad(scan_in[1]),
    .p2c(_00728_)
  );
  sg13g2_mux2_2 \u_core.u_test_control.u_out_clock_mux.u_cell  (
    .X(_00804_),
    .A0(_00731_),
    .A1(_00722_),
    .S(_00721_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_out_reset_mux.u_cell  (
    .X(_01584_),
    .A0(\u_core.u_reset_control.u_out_reset_sync.rst_sync_n ),
    .A1(_00725_),
    .S(_00721_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_fifo_read_reset_mux.u_cell  (
    .X(_01619_),
    .A0(\u_core.u_reset_control.u_fifo_read_reset_sync.rst_sync_n ),
    .A1(_00725_),
    .S(_00721_)
  );
  sg13g2_mux2_2 \u_core.u_reset_control.u_fifo_write_reset_mux.u_cell  (
    .X(_01811_),
    .A0(\u_core.u_reset_control.u_fifo_write_reset_sync.rst_sync_n ),
    .A1(_00725_),
    .S(_00734_)
  );
  wire _21155_;
  wire _21156_;
  wire _21157_;
  wire _21158_;
  sg13g2_IOPadIn \u_pad_spi_sck.u_cell  (
    .iovdd(_21155_),
    .iovss(_21156_),
    .vdd(_21157_),
    .vss(_21158_),
    .pad(spi_sck),
    .p2c(_00729_)
  );
  wire _21159_;
  wire _21160_;
  wire _21161_;
  wire _21162_;
  sg13g2_IOPadIn \u_pad_spi_cs_n.u_cell  (
    .iovdd(_21159_),
    .iovss(_21160_),
    .vdd(_21161_),
    .vss(_21162_),
    .pad(spi_cs_n),
    .p2c(_00730_)
  );
  wire _21163_;
  wire _21164_;
  wire _21165_;
  wire _21166_;
  sg13g2_IOPadIn \u_pad_out_clk.u_cell  (
    .iovdd(_21163_),
    .iovss(_21164_),
    .vdd(_21165_),
    .vss(_21166_),
    .pad(out_clk),
    .p2c(_00731_)
  );
  wire _21167_;
  wire _21168_;
  wire _21169_;
  wire _21170_;
  sg13g2_IOPadIn \u_pad_out_ready.u_cell  (
    .iovdd(_21167_),
    .iovss(_21168_),
    .vdd(_21169_),
    .vss(_21170_),
    .pad(out_ready),
    .p2c(_00732_)
  );
  wire _21171_;
  wire _21172_;
  wire _21173_;
  wire _21174_;
  sg13g2_IOPadOut16mA \u_pad_out_valid.u_cell  (
    .iovdd(_21171_),
    .iovss(_21172_),
    .vdd(_21173_),
    .vss(_21174_),
    .pad(out_valid),
    .c2p(\u_core.u_serializer.out_valid )
  );
  wire _21175_;
  wire _21176_;
  wire _21177_;
  wire _21178_;
  sg13g2_IOPadOut16mA \u_pad_out_last.u_cell  (
    .iovdd(_21175_),
    .iovss(_21176_),
    .vdd(_21177_),
    .vss(_21178_),
    .pad(out_last),
    .c2p(\u_core.u_serializer.out_last )
  );
  wire _21179_;
  wire _21180_;
  wire _21181_;
  wire _21182_;
  sg13g2_IOPadOut16mA \u_pad_spi_irq.u_cell  (
    .iovdd(_21179_),
    .iovss(_21180_),
    .vdd(_21181_),
    .vss(_21182_),
    .pad(spi_irq),
    .c2p(\u_core.u_regfile.spi_irq )
  );
  wire _21183_;
  wire _21184_;
  wire _21185_;
  wire _21186_;
  sg13g2_IOPadOut16mA \u_pad_out_clk_fwd.u_cell  (
    .iovdd(_21183_),
    .iovss(_21184_),
    .vdd(_21185_),
    .vss(_21186_),
    .pad(out_clk_fwd),
    .c2p(_00809_)
  );
  sg13g2_dlygate4sd3_1 \u_core.u_serializer.u_clock_delay.u_stage3  (
    .X(_00809_),
    .A(_00808_)
  );
  sg13g2_dlygate4sd3_1 \u_core.u_serializer.u_clock_delay.u_stage2  (
    .X(_00808_),
    .A(_00807_)
  );
  sg13g2_dlygate4sd3_1 \u_core.u_serializer.u_clock_delay.u_stage1  (
    .X(_00807_),
    .A(_00806_)
  );
  sg13g2_dlygate4sd3_1 \u_core.u_serializer.u_clock_delay.u_stage0  (
    .X(_00806_),
    .A(_00805_)
  );
  sg13g2_inv_4 \u_core.u_serializer.u_clock_forward.u_cell  (
    .Y(_00805_),
    .A(_00804_)
  );
  wire _21187_;
  wire _21188_;
  wire _21189_;
  wire _21190_;
  sg13g2_IOPadOut16mA \u_pad_spi_miso.u_cell  (
    .iovdd(_21187_),
    .iovss(_21188_),
    .vdd(_21189_),
    .vss(_21190_),
    .pad(spi_miso),
    .c2p(\u_core.u_spi_slave.shift_out[39] )
  );
  wire _21191_;
  wire _21192_;
  wire _21193_;
  wire _21194_;
  sg13g2_IOPadVdd u_pad_vdd2 (
    .iovdd(_21191_),
    .iovss(_21192_),
    .vdd(_21193_),
    .vss(_21194_)
  );
  wire _21195_;
  wire _21196_;
  wire _21197_;
  wire _21198_;
  sg13g2_IOPadVdd u_pad_vdd3 (
    .iovdd(_21195_),
    .iovss(_21196_),
    .vdd(_21197_),
    .vss(_21198_)
  );
  wire _21199_;
  wire _21200_;
  wire _21201_;
  wire _21202_;
  sg13g2_IOPadVdd u_pad_vdd1 (
    .iovdd(_21199_),
    .iovss(_21200_),
    .vdd(_21201_),
    .vss(_21202_)
  );
  wire _21203_;
  wire _21204_;
  wire _21205_;
  wire _21206_;
  sg13g2_IOPadVdd u_pad_vdd0 (
    .iovdd(_21203_),
    .iovss(_21204_),
    .vdd(_21205_),
    .vss(_21206_)
  );
  wire _21207_;
  wire _21208_;
  wire _21209_;
  wire _21210_;
  sg13g2_IOPadIOVss u_pad_iovss0 (
    .iovdd(_21207_),
    .iovss(_21208_),
    .vdd(_21209_),
    .vss(_21210_)
  );
  wire _21211_;
  wire _21212_;
  wire _21213_;
  wire _21214_;
  sg13g2_IOPadIOVss u_pad_iovss2 (
    .iovdd(_21211_),
    .iovss(_21212_),
    .vdd(_21213_),
    .vss(_21214_)
  );
  wire _21215_;
  wire _21216_;
  wire _21217_;
  wire _21218_;
  sg13g2_IOPadIOVss u_pad_iovss1 (
    .iovdd(_21215_),
    .iovss(_21216_),
    .vdd(_21217_),
    .vss(_21218_)
  );
  wire _21219_;
  wire _21220_;
  wire _21221_;
  wire _21222_;
  sg13g2_IOPadIOVdd u_pad_iovdd1 (
    .iovdd(_21219_),
    .iovss(_21220_),
    .vdd(_21221_),
    .vss(_21222_)
  );
  wire _21223_;
  wire _21224_;
  wire _21225_;
  wire _21226_;
  sg13g2_IOPadIOVdd u_pad_iovdd0 (
    .iovdd(_21223_),
    .iovss(_21224_),
    .vdd(_21225_),
    .vss(_21226_)
  );
  wire _21227_;
  wire _21228_;
  wire _21229_;
  wire _21230_;
  sg13g2_IOPadIOVdd u_pad_iovdd2 (
    .iovdd(_21227_),
    .iovss(_21228_),
    .vdd(_21229_),
    .vss(_21230_)
  );
  wire _21231_;
  wire _21232_;
  wire _21233_;
  wire _21234_;
  sg13g2_IOPadVss u_pad_vss3 (
    .iovdd(_21231_),
    .iovss(_21232_),
    .vdd(_21233_),
    .vss(_21234_)
  );
  wire _21235_;
  wire _21236_;
  wire _21237_;
  wire _21238_;
  sg13g2_IOPadVss u_pad_vss1 (
    .iovdd(_21235_),
    .iovss(_21236_),
    .vdd(_21237_),
    .vss(_21238_)
  );
  wire _21239_;
  wire _21240_;
  wire _21241_;
  wire _21242_;
  sg13g2_IOPadVss u_pad_vss0 (
    .iovdd(_21239_),
    .iovss(_21240_),
    .vdd(_21241_),
    .vss(_21242_)
  );
  wire _21243_;
  wire _21244_;
  wire _21245_;
  wire _21246_;
  sg13g2_IOPadVss u_pad_vss2 (
    .iovdd(_21243_),
    .iovss(_21244_),
    .vdd(_21245_),
    .vss(_21246_)
  );
  wire _21247_;
  wire _21248_;
  wire _21249_;
  wire _21250_;
  sg13g2_IOPadAnalog u_pad_vdda0 (
    .iovdd(_21247_),
    .iovss(_21248_),
    .vdd(_21249_),
    .vss(_21250_)
  );
  wire _21251_;
  wire _21252_;
  wire _21253_;
  wire _21254_;
  sg13g2_IOPadAnalog u_pad_vdda1 (
    .iovdd(_21251_),
    .iovss(_21252_),
    .vdd(_21253_),
    .vss(_21254_)
  );
  wire _21255_;
  wire _21256_;
  wire _21257_;
  wire _21258_;
  sg13g2_IOPadAnalog u_pad_vssa1 (
    .iovdd(_21255_),
    .iovss(_21256_),
    .vdd(_21257_),
    .vss(_21258_)
  );
  wire _21259_;
  wire _21260_;
  wire _21261_;
  wire _21262_;
  sg13g2_IOPadAnalog u_pad_vssa0 (
    .iovdd(_21259_),
    .iovss(_21260_),
    .vdd(_21261_),
    .vss(_21262_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_ki[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_ki[0] ),
    .CLK(_00722_),
    .D(_00920_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_ki[1]$_DFFE_PN1P_  (
    .Q(_00001_),
    .CLK(_00722_),
    .D(_00922_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_ki[2]$_DFFE_PN1P_  (
    .Q(_00002_),
    .CLK(_00722_),
    .D(_00923_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_ki[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_ki[3] ),
    .CLK(_00722_),
    .D(_00925_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[0] ),
    .CLK(_00722_),
    .D(_00931_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[1] ),
    .CLK(_00722_),
    .D(_00933_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[2] ),
    .CLK(_00722_),
    .D(_00935_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[3] ),
    .CLK(_00722_),
    .D(_00937_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[4] ),
    .CLK(_00722_),
    .D(_00942_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[5] ),
    .CLK(_00722_),
    .D(_00944_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[6] ),
    .CLK(_00722_),
    .D(_00946_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[7] ),
    .CLK(_00722_),
    .D(_00948_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_addr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.diag_addr[8] ),
    .CLK(_00722_),
    .D(_00950_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[0]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[0] ),
    .CLK(_00722_),
    .D(_00158_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[1]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[1] ),
    .CLK(_00722_),
    .D(_00159_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[2]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[2] ),
    .CLK(_00722_),
    .D(_00160_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[3]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[3] ),
    .CLK(_00722_),
    .D(_00161_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[4]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[4] ),
    .CLK(_00722_),
    .D(_00162_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[5]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[5] ),
    .CLK(_00722_),
    .D(_00163_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[6]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[6] ),
    .CLK(_00722_),
    .D(_00164_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[7]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[7] ),
    .CLK(_00722_),
    .D(_00165_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[8]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[8] ),
    .CLK(_00722_),
    .D(_00166_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[9]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[9] ),
    .CLK(_00722_),
    .D(_00167_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[10]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[10] ),
    .CLK(_00722_),
    .D(_00168_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[11]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[11] ),
    .CLK(_00722_),
    .D(_00169_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[12]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[12] ),
    .CLK(_00722_),
    .D(_00170_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[13]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[13] ),
    .CLK(_00722_),
    .D(_00171_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[14]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[14] ),
    .CLK(_00722_),
    .D(_00172_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_flag[15]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_flag[15] ),
    .CLK(_00722_),
    .D(_00173_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[0] ),
    .CLK(_00722_),
    .D(_00954_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[1] ),
    .CLK(_00722_),
    .D(_00956_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[2] ),
    .CLK(_00722_),
    .D(_00958_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[3] ),
    .CLK(_00722_),
    .D(_00960_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[4] ),
    .CLK(_00722_),
    .D(_00962_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_slip[5] ),
    .CLK(_00722_),
    .D(_00965_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.dec_ready[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.dec_ready[0] ),
    .CLK(_00722_),
    .D(_01022_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.dec_ready[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.dec_ready[1] ),
    .CLK(_00722_),
    .D(_01025_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.dec_ready[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.dec_ready[2] ),
    .CLK(_00722_),
    .D(_03572_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.dec_ready[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.dec_ready[3] ),
    .CLK(_00722_),
    .D(_01541_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_kp[0]$_DFFE_PN1P_  (
    .Q(_00003_),
    .CLK(_00722_),
    .D(_01032_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_kp[1]$_DFFE_PN1P_  (
    .Q(_00004_),
    .CLK(_00722_),
    .D(_01033_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_kp[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_kp[2] ),
    .CLK(_00722_),
    .D(_01035_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_kp[3]$_DFFE_PN1P_  (
    .Q(_00005_),
    .CLK(_00722_),
    .D(_01036_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_k[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_k[0] ),
    .CLK(_00722_),
    .D(_01040_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_k[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_k[1] ),
    .CLK(_00722_),
    .D(_01042_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_k[2]$_DFFE_PN1P_  (
    .Q(_00006_),
    .CLK(_00722_),
    .D(_01043_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_req[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.diag_req[0] ),
    .CLK(_00722_),
    .D(_01044_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_req[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.diag_req[1] ),
    .CLK(_00722_),
    .D(_01046_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_req[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.diag_req[2] ),
    .CLK(_00722_),
    .D(_01048_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.diag_req[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.diag_req[3] ),
    .CLK(_00722_),
    .D(_01049_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_freeze[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_freeze[0] ),
    .CLK(_00722_),
    .D(_01055_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_freeze[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_freeze[1] ),
    .CLK(_00722_),
    .D(_01057_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_freeze[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_freeze[2] ),
    .CLK(_00722_),
    .D(_01059_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_freeze[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.cfg_freeze[3] ),
    .CLK(_00722_),
    .D(_01061_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[0]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[0] ),
    .CLK(_00722_),
    .D(_00174_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[1]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[1] ),
    .CLK(_00722_),
    .D(_00175_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[2]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[2] ),
    .CLK(_00722_),
    .D(_00176_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[3]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[3] ),
    .CLK(_00722_),
    .D(_00177_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[4]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[4] ),
    .CLK(_00722_),
    .D(_00178_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[5]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[5] ),
    .CLK(_00722_),
    .D(_00179_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[6]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[6] ),
    .CLK(_00722_),
    .D(_00180_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[7]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[7] ),
    .CLK(_00722_),
    .D(_00181_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[8]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[8] ),
    .CLK(_00722_),
    .D(_00182_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[9]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[9] ),
    .CLK(_00722_),
    .D(_00183_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[10]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[10] ),
    .CLK(_00722_),
    .D(_00184_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[11]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[11] ),
    .CLK(_00722_),
    .D(_00185_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[12]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[12] ),
    .CLK(_00722_),
    .D(_00186_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[13]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[13] ),
    .CLK(_00722_),
    .D(_00187_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[14]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[14] ),
    .CLK(_00722_),
    .D(_00188_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[15]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[15] ),
    .CLK(_00722_),
    .D(_00189_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[16]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[16] ),
    .CLK(_00722_),
    .D(_00190_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[17]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[17] ),
    .CLK(_00722_),
    .D(_00191_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[18]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[18] ),
    .CLK(_00722_),
    .D(_00192_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[19]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[19] ),
    .CLK(_00722_),
    .D(_00193_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[20]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[20] ),
    .CLK(_00722_),
    .D(_00194_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[21]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[21] ),
    .CLK(_00722_),
    .D(_00195_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[22]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[22] ),
    .CLK(_00722_),
    .D(_00196_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[23]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[23] ),
    .CLK(_00722_),
    .D(_00197_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[24]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[24] ),
    .CLK(_00722_),
    .D(_00198_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[25]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[25] ),
    .CLK(_00722_),
    .D(_00199_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[26]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[26] ),
    .CLK(_00722_),
    .D(_00200_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[27]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[27] ),
    .CLK(_00722_),
    .D(_00201_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[28]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[28] ),
    .CLK(_00722_),
    .D(_00202_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[29]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[29] ),
    .CLK(_00722_),
    .D(_00203_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[30]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[30] ),
    .CLK(_00722_),
    .D(_00204_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[31]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[31] ),
    .CLK(_00722_),
    .D(_00205_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[32]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[32] ),
    .CLK(_00722_),
    .D(_00206_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[33]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[33] ),
    .CLK(_00722_),
    .D(_00207_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[34]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[34] ),
    .CLK(_00722_),
    .D(_00208_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[35]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[35] ),
    .CLK(_00722_),
    .D(_00209_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[36]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[36] ),
    .CLK(_00722_),
    .D(_00210_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[37]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[37] ),
    .CLK(_00722_),
    .D(_00211_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[38]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[38] ),
    .CLK(_00722_),
    .D(_00212_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[39]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[39] ),
    .CLK(_00722_),
    .D(_00213_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[40]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[40] ),
    .CLK(_00722_),
    .D(_00214_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[41]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[41] ),
    .CLK(_00722_),
    .D(_00215_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[42]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[42] ),
    .CLK(_00722_),
    .D(_00216_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[43]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[43] ),
    .CLK(_00722_),
    .D(_00217_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[44]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[44] ),
    .CLK(_00722_),
    .D(_00218_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[45]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[45] ),
    .CLK(_00722_),
    .D(_00219_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[46]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[46] ),
    .CLK(_00722_),
    .D(_00220_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_hit_capture.hit_fine[47]$_DFF_PN0_  (
    .Q(\u_core.u_hit_capture.hit_fine[47] ),
    .CLK(_00722_),
    .D(_00221_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip_req[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.cfg_slip_req[0] ),
    .CLK(_00722_),
    .D(_01062_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip_req[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.cfg_slip_req[1] ),
    .CLK(_00722_),
    .D(_01063_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip_req[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.cfg_slip_req[2] ),
    .CLK(_00722_),
    .D(_01064_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.cfg_slip_req[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.cfg_slip_req[3] ),
    .CLK(_00722_),
    .D(_01065_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[0] ),
    .CLK(_00722_),
    .D(_01076_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[1] ),
    .CLK(_00722_),
    .D(_01080_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[2] ),
    .CLK(_00722_),
    .D(_01082_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[3] ),
    .CLK(_00722_),
    .D(_01084_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[4] ),
    .CLK(_00722_),
    .D(_01088_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[5] ),
    .CLK(_00722_),
    .D(_01092_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[6] ),
    .CLK(_00722_),
    .D(_01096_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[7] ),
    .CLK(_00722_),
    .D(_01098_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[8] ),
    .CLK(_00722_),
    .D(_01100_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[9] ),
    .CLK(_00722_),
    .D(_01104_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[10] ),
    .CLK(_00722_),
    .D(_01106_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[11] ),
    .CLK(_00722_),
    .D(_01108_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[12] ),
    .CLK(_00722_),
    .D(_01110_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[13] ),
    .CLK(_00722_),
    .D(_01112_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[14] ),
    .CLK(_00722_),
    .D(_01114_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[15] ),
    .CLK(_00722_),
    .D(_01116_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[16] ),
    .CLK(_00722_),
    .D(_01118_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[17] ),
    .CLK(_00722_),
    .D(_01120_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[18] ),
    .CLK(_00722_),
    .D(_01122_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[19] ),
    .CLK(_00722_),
    .D(_01124_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[20] ),
    .CLK(_00722_),
    .D(_01126_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[21] ),
    .CLK(_00722_),
    .D(_01128_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[22] ),
    .CLK(_00722_),
    .D(_01130_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[23] ),
    .CLK(_00722_),
    .D(_01134_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[24] ),
    .CLK(_00722_),
    .D(_01136_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[25] ),
    .CLK(_00722_),
    .D(_01138_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[26] ),
    .CLK(_00722_),
    .D(_01140_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[27] ),
    .CLK(_00722_),
    .D(_01142_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[28] ),
    .CLK(_00722_),
    .D(_01144_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[29] ),
    .CLK(_00722_),
    .D(_01146_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[30] ),
    .CLK(_00722_),
    .D(_01148_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_wdata[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_wdata[31] ),
    .CLK(_00722_),
    .D(_01150_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[0] ),
    .CLK(_00722_),
    .D(_01152_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[1] ),
    .CLK(_00722_),
    .D(_01154_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[2] ),
    .CLK(_00722_),
    .D(_01156_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[3] ),
    .CLK(_00722_),
    .D(_01158_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[4] ),
    .CLK(_00722_),
    .D(_01160_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[5] ),
    .CLK(_00722_),
    .D(_01162_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[6] ),
    .CLK(_00722_),
    .D(_01164_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[7] ),
    .CLK(_00722_),
    .D(_01166_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[8] ),
    .CLK(_00722_),
    .D(_01168_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[9] ),
    .CLK(_00722_),
    .D(_01170_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[10] ),
    .CLK(_00722_),
    .D(_01172_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[11] ),
    .CLK(_00722_),
    .D(_01174_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[12] ),
    .CLK(_00722_),
    .D(_01176_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[13] ),
    .CLK(_00722_),
    .D(_01178_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_addr[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_addr[14] ),
    .CLK(_00722_),
    .D(_01180_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[0] ),
    .CLK(_01192_),
    .D(_01191_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[1] ),
    .CLK(_01192_),
    .D(_01195_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[2] ),
    .CLK(_01192_),
    .D(_01197_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[3] ),
    .CLK(_01192_),
    .D(_01202_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[4] ),
    .CLK(_01192_),
    .D(_01204_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[5] ),
    .CLK(_01192_),
    .D(_01208_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[6] ),
    .CLK(_01192_),
    .D(_01210_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[7] ),
    .CLK(_01192_),
    .D(_01212_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[8] ),
    .CLK(_01192_),
    .D(_01214_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[9] ),
    .CLK(_01192_),
    .D(_01216_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[10] ),
    .CLK(_01192_),
    .D(_01218_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[11] ),
    .CLK(_01192_),
    .D(_01220_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[12] ),
    .CLK(_01192_),
    .D(_01222_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[13] ),
    .CLK(_01192_),
    .D(_01224_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[14] ),
    .CLK(_01192_),
    .D(_01226_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[15] ),
    .CLK(_01192_),
    .D(_01228_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[16] ),
    .CLK(_01192_),
    .D(_01230_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[17] ),
    .CLK(_01192_),
    .D(_01232_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[18] ),
    .CLK(_01192_),
    .D(_01234_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[19] ),
    .CLK(_01192_),
    .D(_01236_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[20] ),
    .CLK(_01192_),
    .D(_01238_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[21] ),
    .CLK(_01192_),
    .D(_01240_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[22] ),
    .CLK(_01192_),
    .D(_01244_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[23] ),
    .CLK(_01192_),
    .D(_01246_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[24] ),
    .CLK(_01192_),
    .D(_01248_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[25] ),
    .CLK(_01192_),
    .D(_01250_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[26] ),
    .CLK(_01192_),
    .D(_01252_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[27] ),
    .CLK(_01192_),
    .D(_01254_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[28] ),
    .CLK(_01192_),
    .D(_01256_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[29] ),
    .CLK(_01192_),
    .D(_01258_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[30] ),
    .CLK(_01192_),
    .D(_01260_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_wdata[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_wdata[31] ),
    .CLK(_01192_),
    .D(_01262_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[0] ),
    .CLK(_01192_),
    .D(_01275_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[1] ),
    .CLK(_01192_),
    .D(_01278_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[2] ),
    .CLK(_01192_),
    .D(_01281_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[3] ),
    .CLK(_01192_),
    .D(_01284_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[4] ),
    .CLK(_01192_),
    .D(_01291_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[5] ),
    .CLK(_01192_),
    .D(_01295_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[6] ),
    .CLK(_01192_),
    .D(_01298_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[7] ),
    .CLK(_01192_),
    .D(_01301_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[8] ),
    .CLK(_01192_),
    .D(_01304_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[9] ),
    .CLK(_01192_),
    .D(_01307_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[10] ),
    .CLK(_01192_),
    .D(_01310_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[11] ),
    .CLK(_01192_),
    .D(_01313_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[12] ),
    .CLK(_01192_),
    .D(_01316_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[13] ),
    .CLK(_01192_),
    .D(_01319_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_addr[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_addr[14] ),
    .CLK(_01192_),
    .D(_01322_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[0] ),
    .CLK(_00722_),
    .D(_01327_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[1] ),
    .CLK(_00722_),
    .D(_01329_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[2] ),
    .CLK(_00722_),
    .D(_01332_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[3] ),
    .CLK(_00722_),
    .D(_01334_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[4] ),
    .CLK(_00722_),
    .D(_01337_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[5] ),
    .CLK(_00722_),
    .D(_01342_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[6] ),
    .CLK(_00722_),
    .D(_01345_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[7] ),
    .CLK(_00722_),
    .D(_01348_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[8] ),
    .CLK(_00722_),
    .D(_01350_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[9] ),
    .CLK(_00722_),
    .D(_01352_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[10] ),
    .CLK(_00722_),
    .D(_01354_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[11] ),
    .CLK(_00722_),
    .D(_01356_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[12] ),
    .CLK(_00722_),
    .D(_01358_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[13] ),
    .CLK(_00722_),
    .D(_01360_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[14] ),
    .CLK(_00722_),
    .D(_01362_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.fe_cfg_data[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.fe_cfg_data[15] ),
    .CLK(_00722_),
    .D(_01364_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[0]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[0] ),
    .CLK(_01192_),
    .D(_00724_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[1]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[1] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[0] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[2]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[2] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[1] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[3]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[3] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[2] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[4]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[4] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[3] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[5]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[5] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[4] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[6]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[6] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[5] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[7]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[7] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[6] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[8]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[8] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[7] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[9]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[9] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[8] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[10]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[10] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[9] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[11]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[11] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[10] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[12]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[12] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[11] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[13]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[13] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[12] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[14]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[14] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[13] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[15]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[15] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[14] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[16]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[16] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[15] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[17]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[17] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[16] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[18]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[18] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[17] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[19]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[19] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[18] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[20]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[20] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[19] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[21]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[21] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[20] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[22]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[22] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[21] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[23]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[23] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[22] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[24]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[24] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[23] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[25]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[25] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[24] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[26]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[26] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[25] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[27]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[27] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[26] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[28]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[28] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[27] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[29]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[29] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[28] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_in[30]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_in[30] ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.shift_in[29] ),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[0] ),
    .CLK(_01192_),
    .D(_01370_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[1] ),
    .CLK(_01192_),
    .D(_01372_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[2] ),
    .CLK(_01192_),
    .D(_01374_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[3] ),
    .CLK(_01192_),
    .D(_01376_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[4] ),
    .CLK(_01192_),
    .D(_01379_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[5] ),
    .CLK(_01192_),
    .D(_01381_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[6] ),
    .CLK(_01192_),
    .D(_01383_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[7] ),
    .CLK(_01192_),
    .D(_01385_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[8] ),
    .CLK(_01192_),
    .D(_01387_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[9] ),
    .CLK(_01192_),
    .D(_01389_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[10] ),
    .CLK(_01192_),
    .D(_01391_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[11] ),
    .CLK(_01192_),
    .D(_01393_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[12] ),
    .CLK(_01192_),
    .D(_01395_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[13] ),
    .CLK(_01192_),
    .D(_01397_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_addr[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_addr[14] ),
    .CLK(_01192_),
    .D(_01399_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[0] ),
    .CLK(_00722_),
    .D(_01404_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[1] ),
    .CLK(_00722_),
    .D(_01406_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[2] ),
    .CLK(_00722_),
    .D(_01408_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[3] ),
    .CLK(_00722_),
    .D(_01410_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[4]$_DFFE_PN1P_  (
    .Q(_00007_),
    .CLK(_00722_),
    .D(_01411_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[5]$_DFFE_PN1P_  (
    .Q(_00008_),
    .CLK(_00722_),
    .D(_01413_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[6]$_DFFE_PN1P_  (
    .Q(_00009_),
    .CLK(_00722_),
    .D(_01416_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[7]$_DFFE_PN1P_  (
    .Q(_00010_),
    .CLK(_00722_),
    .D(_01417_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[8] ),
    .CLK(_00722_),
    .D(_01419_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[9] ),
    .CLK(_00722_),
    .D(_01421_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[10] ),
    .CLK(_00722_),
    .D(_01423_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[11] ),
    .CLK(_00722_),
    .D(_01425_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[12] ),
    .CLK(_00722_),
    .D(_01427_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[13] ),
    .CLK(_00722_),
    .D(_01429_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[14] ),
    .CLK(_00722_),
    .D(_01431_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.fe_config[15] ),
    .CLK(_00722_),
    .D(_01433_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_status[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_status[0] ),
    .CLK(_00722_),
    .D(_01457_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_status[1]$_DFFE_PN1P_  (
    .Q(_00011_),
    .CLK(_00722_),
    .D(_01461_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_status[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_status[2] ),
    .CLK(_00722_),
    .D(_01466_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_entry[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_entry[0] ),
    .CLK(_00722_),
    .D(_01473_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_entry[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_entry[1] ),
    .CLK(_00722_),
    .D(_01479_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_entry[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_entry[2] ),
    .CLK(_00722_),
    .D(_01488_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[0] ),
    .CLK(_00722_),
    .D(_01489_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[1] ),
    .CLK(_00722_),
    .D(_01490_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[2] ),
    .CLK(_00722_),
    .D(_01493_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[3] ),
    .CLK(_00722_),
    .D(_01494_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[4] ),
    .CLK(_00722_),
    .D(_01495_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[5] ),
    .CLK(_00722_),
    .D(_01497_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[9] ),
    .CLK(_00722_),
    .D(_01498_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[10] ),
    .CLK(_00722_),
    .D(_01499_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[11] ),
    .CLK(_00722_),
    .D(_01502_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[6] ),
    .CLK(_00722_),
    .D(_01503_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[7] ),
    .CLK(_00722_),
    .D(_01504_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.hold[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.hold[8] ),
    .CLK(_00722_),
    .D(_01507_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_k[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_k[0] ),
    .CLK(_00722_),
    .D(_01512_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_k[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_k[1] ),
    .CLK(_00722_),
    .D(_01518_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_k[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_k[2] ),
    .CLK(_00722_),
    .D(_01524_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_k[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_k[0] ),
    .CLK(_00722_),
    .D(_01537_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_k[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_k[1] ),
    .CLK(_00722_),
    .D(_01543_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_k[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_k[2] ),
    .CLK(_00722_),
    .D(_01556_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[0] ),
    .CLK(_00722_),
    .D(_00399_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[1] ),
    .CLK(_00722_),
    .D(_00400_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[2] ),
    .CLK(_00722_),
    .D(_00401_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[3] ),
    .CLK(_00722_),
    .D(_00538_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[4]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[4] ),
    .CLK(_00722_),
    .D(_00539_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[5]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[5] ),
    .CLK(_00722_),
    .D(_00540_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[6]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[6] ),
    .CLK(_00722_),
    .D(_00056_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[7]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[7] ),
    .CLK(_00722_),
    .D(_00057_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[8]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[8] ),
    .CLK(_00722_),
    .D(_00058_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[9]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[9] ),
    .CLK(_00722_),
    .D(_00260_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[10]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[10] ),
    .CLK(_00722_),
    .D(_00261_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_k[11]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_k[11] ),
    .CLK(_00722_),
    .D(_00262_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.last_lane[0]$_DFFE_PN1P_  (
    .Q(_00012_),
    .CLK(_00722_),
    .D(_01558_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.last_lane[1]$_DFFE_PN1P_  (
    .Q(_00013_),
    .CLK(_00722_),
    .D(_01574_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[0] ),
    .CLK(_00804_),
    .D(_01583_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[1] ),
    .CLK(_00804_),
    .D(_01595_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[2] ),
    .CLK(_00804_),
    .D(_01598_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[3] ),
    .CLK(_00804_),
    .D(_01601_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[4] ),
    .CLK(_00804_),
    .D(_01604_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[5] ),
    .CLK(_00804_),
    .D(_01607_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[6] ),
    .CLK(_00804_),
    .D(_01610_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_data[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.out_data[7] ),
    .CLK(_00804_),
    .D(_01613_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[0] ),
    .CLK(_00804_),
    .D(_01618_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[1] ),
    .CLK(_00804_),
    .D(_01621_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[2] ),
    .CLK(_00804_),
    .D(_01626_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[3] ),
    .CLK(_00804_),
    .D(_01628_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[4] ),
    .CLK(_00804_),
    .D(_01630_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[5] ),
    .CLK(_00804_),
    .D(_01632_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[6] ),
    .CLK(_00804_),
    .D(_01634_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[7] ),
    .CLK(_00804_),
    .D(_01636_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[8] ),
    .CLK(_00804_),
    .D(_01640_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[9] ),
    .CLK(_00804_),
    .D(_01642_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[10] ),
    .CLK(_00804_),
    .D(_01644_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[11] ),
    .CLK(_00804_),
    .D(_01646_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[12] ),
    .CLK(_00804_),
    .D(_01648_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[13] ),
    .CLK(_00804_),
    .D(_01650_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[14] ),
    .CLK(_00804_),
    .D(_01652_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[15] ),
    .CLK(_00804_),
    .D(_01654_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[16] ),
    .CLK(_00804_),
    .D(_01656_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[17] ),
    .CLK(_00804_),
    .D(_01658_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[18] ),
    .CLK(_00804_),
    .D(_01660_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[19] ),
    .CLK(_00804_),
    .D(_01662_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[20] ),
    .CLK(_00804_),
    .D(_01664_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[21] ),
    .CLK(_00804_),
    .D(_01666_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[22] ),
    .CLK(_00804_),
    .D(_01668_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[23] ),
    .CLK(_00804_),
    .D(_01670_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[24] ),
    .CLK(_00804_),
    .D(_01673_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[25] ),
    .CLK(_00804_),
    .D(_01675_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[26] ),
    .CLK(_00804_),
    .D(_01677_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[27] ),
    .CLK(_00804_),
    .D(_01679_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[28] ),
    .CLK(_00804_),
    .D(_01681_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[29] ),
    .CLK(_00804_),
    .D(_01683_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[30] ),
    .CLK(_00804_),
    .D(_01685_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_data[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_data[31] ),
    .CLK(_00804_),
    .D(_01687_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[0] ),
    .CLK(_00804_),
    .D(_01689_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[1] ),
    .CLK(_00804_),
    .D(_01694_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[2] ),
    .CLK(_00804_),
    .D(_01697_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[3] ),
    .CLK(_00804_),
    .D(_01699_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[4] ),
    .CLK(_00804_),
    .D(_01701_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[5] ),
    .CLK(_00804_),
    .D(_01703_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[6] ),
    .CLK(_00804_),
    .D(_01705_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[7] ),
    .CLK(_00804_),
    .D(_01707_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[8] ),
    .CLK(_00804_),
    .D(_01711_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[9] ),
    .CLK(_00804_),
    .D(_01714_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[10] ),
    .CLK(_00804_),
    .D(_01717_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[11] ),
    .CLK(_00804_),
    .D(_01720_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[12] ),
    .CLK(_00804_),
    .D(_01723_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[13] ),
    .CLK(_00804_),
    .D(_01726_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[14] ),
    .CLK(_00804_),
    .D(_01729_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[15] ),
    .CLK(_00804_),
    .D(_01732_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[16] ),
    .CLK(_00804_),
    .D(_01735_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[17] ),
    .CLK(_00804_),
    .D(_01738_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[18] ),
    .CLK(_00804_),
    .D(_01741_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[19] ),
    .CLK(_00804_),
    .D(_01744_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[20] ),
    .CLK(_00804_),
    .D(_01747_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[21] ),
    .CLK(_00804_),
    .D(_01750_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[22] ),
    .CLK(_00804_),
    .D(_01753_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.remainder[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.remainder[23] ),
    .CLK(_00804_),
    .D(_01756_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[0] ),
    .CLK(_00804_),
    .D(_01760_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[1] ),
    .CLK(_00804_),
    .D(_01786_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[2] ),
    .CLK(_00804_),
    .D(_01789_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[3] ),
    .CLK(_00804_),
    .D(_01792_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[4] ),
    .CLK(_00804_),
    .D(_01795_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[5] ),
    .CLK(_00804_),
    .D(_01799_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[6] ),
    .CLK(_00804_),
    .D(_01801_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[7] ),
    .CLK(_00804_),
    .D(_01804_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_ptr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_ptr[8] ),
    .CLK(_00804_),
    .D(_01808_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[0] ),
    .CLK(_00722_),
    .D(_01810_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[1] ),
    .CLK(_00722_),
    .D(_01837_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[2] ),
    .CLK(_00722_),
    .D(_01840_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[3] ),
    .CLK(_00722_),
    .D(_01844_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[4] ),
    .CLK(_00722_),
    .D(_01848_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[5] ),
    .CLK(_00722_),
    .D(_01854_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[6] ),
    .CLK(_00722_),
    .D(_01856_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[7] ),
    .CLK(_00722_),
    .D(_01859_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_ptr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_ptr[8] ),
    .CLK(_00722_),
    .D(_01862_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[0] ),
    .CLK(_00722_),
    .D(_01880_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[1] ),
    .CLK(_00722_),
    .D(_01891_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[2] ),
    .CLK(_00722_),
    .D(_01901_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[3] ),
    .CLK(_00722_),
    .D(_01908_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[4] ),
    .CLK(_00722_),
    .D(_01919_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[5] ),
    .CLK(_00722_),
    .D(_01927_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[6] ),
    .CLK(_00722_),
    .D(_01934_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[7] ),
    .CLK(_00722_),
    .D(_01944_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[8] ),
    .CLK(_00722_),
    .D(_01951_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[9] ),
    .CLK(_00722_),
    .D(_01959_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[10] ),
    .CLK(_00722_),
    .D(_01967_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[11] ),
    .CLK(_00722_),
    .D(_01976_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[12] ),
    .CLK(_00722_),
    .D(_01984_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[13] ),
    .CLK(_00722_),
    .D(_01993_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[14] ),
    .CLK(_00722_),
    .D(_02002_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[15] ),
    .CLK(_00722_),
    .D(_02010_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[16] ),
    .CLK(_00722_),
    .D(_02018_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[17] ),
    .CLK(_00722_),
    .D(_02026_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[18] ),
    .CLK(_00722_),
    .D(_02031_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[19] ),
    .CLK(_00722_),
    .D(_02040_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[20] ),
    .CLK(_00722_),
    .D(_02048_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[21] ),
    .CLK(_00722_),
    .D(_02056_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[22] ),
    .CLK(_00722_),
    .D(_02064_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[23] ),
    .CLK(_00722_),
    .D(_02072_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[24] ),
    .CLK(_00722_),
    .D(_02078_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[25] ),
    .CLK(_00722_),
    .D(_02088_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[26] ),
    .CLK(_00722_),
    .D(_02093_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[27] ),
    .CLK(_00722_),
    .D(_02095_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[28] ),
    .CLK(_00722_),
    .D(_02097_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[29] ),
    .CLK(_00722_),
    .D(_02099_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[30] ),
    .CLK(_00722_),
    .D(_02101_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.record[31] ),
    .CLK(_00722_),
    .D(_02103_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[0] ),
    .CLK(_00722_),
    .D(_02104_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[1] ),
    .CLK(_00722_),
    .D(_02105_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[2] ),
    .CLK(_00722_),
    .D(_02107_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[3] ),
    .CLK(_00722_),
    .D(_02110_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[4] ),
    .CLK(_00722_),
    .D(_02113_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[5] ),
    .CLK(_00722_),
    .D(_02115_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[6] ),
    .CLK(_00722_),
    .D(_02117_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[7] ),
    .CLK(_00722_),
    .D(_02119_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[8] ),
    .CLK(_00722_),
    .D(_02123_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[9] ),
    .CLK(_00722_),
    .D(_02125_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[10] ),
    .CLK(_00722_),
    .D(_02128_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[11] ),
    .CLK(_00722_),
    .D(_02130_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[12] ),
    .CLK(_00722_),
    .D(_02132_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[13] ),
    .CLK(_00722_),
    .D(_02134_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[14] ),
    .CLK(_00722_),
    .D(_02136_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[15] ),
    .CLK(_00722_),
    .D(_02138_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[16] ),
    .CLK(_00722_),
    .D(_02140_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[17] ),
    .CLK(_00722_),
    .D(_02142_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[18] ),
    .CLK(_00722_),
    .D(_02144_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[19] ),
    .CLK(_00722_),
    .D(_02146_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[20] ),
    .CLK(_00722_),
    .D(_02148_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[21] ),
    .CLK(_00722_),
    .D(_02150_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[22] ),
    .CLK(_00722_),
    .D(_02152_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[23] ),
    .CLK(_00722_),
    .D(_02154_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[24] ),
    .CLK(_00722_),
    .D(_02156_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[25] ),
    .CLK(_00722_),
    .D(_02158_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.sum[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.sum[26] ),
    .CLK(_00722_),
    .D(_02160_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[0] ),
    .CLK(_00722_),
    .D(_02493_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[1] ),
    .CLK(_00722_),
    .D(_02509_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[2] ),
    .CLK(_00722_),
    .D(_02551_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[3] ),
    .CLK(_00722_),
    .D(_02633_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[4]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[4] ),
    .CLK(_00722_),
    .D(_02705_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[5]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[5] ),
    .CLK(_00722_),
    .D(_02802_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[6]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[6] ),
    .CLK(_00722_),
    .D(_02853_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[7]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[7] ),
    .CLK(_00722_),
    .D(_02898_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[8]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[8] ),
    .CLK(_00722_),
    .D(_02916_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[9]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[9] ),
    .CLK(_00722_),
    .D(_02946_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[10]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[10] ),
    .CLK(_00722_),
    .D(_02980_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[11]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[11] ),
    .CLK(_00722_),
    .D(_03009_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[12]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[12] ),
    .CLK(_00722_),
    .D(_03037_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[13]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[13] ),
    .CLK(_00722_),
    .D(_03060_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[14]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[14] ),
    .CLK(_00722_),
    .D(_03078_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[15]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[15] ),
    .CLK(_00722_),
    .D(_03096_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[16]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[16] ),
    .CLK(_00722_),
    .D(_03110_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[17]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[17] ),
    .CLK(_00722_),
    .D(_03124_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[18]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[18] ),
    .CLK(_00722_),
    .D(_03131_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[19]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[19] ),
    .CLK(_00722_),
    .D(_03139_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[20]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[20] ),
    .CLK(_00722_),
    .D(_03146_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[21]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[21] ),
    .CLK(_00722_),
    .D(_03152_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[22]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[22] ),
    .CLK(_00722_),
    .D(_03155_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[23]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[23] ),
    .CLK(_00722_),
    .D(_03158_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[24]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[24] ),
    .CLK(_00722_),
    .D(_03161_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[25]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[25] ),
    .CLK(_00722_),
    .D(_03162_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term[26]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term[26] ),
    .CLK(_00722_),
    .D(_03163_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_seq[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_seq[0] ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_seq[0] ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_seq[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_seq[1] ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_seq[1] ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_lane[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_lane[0] ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_lane[0] ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_lane[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_lane[1] ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_lane[1] ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[0] ),
    .CLK(_00722_),
    .D(_03166_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[1] ),
    .CLK(_00722_),
    .D(_03168_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[2] ),
    .CLK(_00722_),
    .D(_03170_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[3] ),
    .CLK(_00722_),
    .D(_03173_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[4] ),
    .CLK(_00722_),
    .D(_03176_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[5] ),
    .CLK(_00722_),
    .D(_03178_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[6] ),
    .CLK(_00722_),
    .D(_03180_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[7] ),
    .CLK(_00722_),
    .D(_03182_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[8] ),
    .CLK(_00722_),
    .D(_03184_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[9] ),
    .CLK(_00722_),
    .D(_03186_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[10] ),
    .CLK(_00722_),
    .D(_03188_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[11] ),
    .CLK(_00722_),
    .D(_03192_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[12] ),
    .CLK(_00722_),
    .D(_03196_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[13] ),
    .CLK(_00722_),
    .D(_03198_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[14] ),
    .CLK(_00722_),
    .D(_03200_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[15] ),
    .CLK(_00722_),
    .D(_03202_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[16] ),
    .CLK(_00722_),
    .D(_03204_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[17] ),
    .CLK(_00722_),
    .D(_03206_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[18] ),
    .CLK(_00722_),
    .D(_03208_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[19] ),
    .CLK(_00722_),
    .D(_03210_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[20] ),
    .CLK(_00722_),
    .D(_03212_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[21] ),
    .CLK(_00722_),
    .D(_03214_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[22] ),
    .CLK(_00722_),
    .D(_03216_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[23] ),
    .CLK(_00722_),
    .D(_03218_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[24] ),
    .CLK(_00722_),
    .D(_03220_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[25] ),
    .CLK(_00722_),
    .D(_03222_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[26] ),
    .CLK(_00722_),
    .D(_03224_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[27] ),
    .CLK(_00722_),
    .D(_03226_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[28] ),
    .CLK(_00722_),
    .D(_03228_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[29] ),
    .CLK(_00722_),
    .D(_03230_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[30] ),
    .CLK(_00722_),
    .D(_03232_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[31] ),
    .CLK(_00722_),
    .D(_03234_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[32]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[32] ),
    .CLK(_00722_),
    .D(_03236_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[33]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[33] ),
    .CLK(_00722_),
    .D(_03238_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[34]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[34] ),
    .CLK(_00722_),
    .D(_03240_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_slots[35]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_slots[35] ),
    .CLK(_00722_),
    .D(_03242_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[0] ),
    .CLK(_00722_),
    .D(_03327_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[1] ),
    .CLK(_00722_),
    .D(_03332_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[2] ),
    .CLK(_00722_),
    .D(_03335_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[3] ),
    .CLK(_00722_),
    .D(_03391_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[4] ),
    .CLK(_00722_),
    .D(_03397_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[5] ),
    .CLK(_00722_),
    .D(_03400_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[6] ),
    .CLK(_00722_),
    .D(_03448_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[7] ),
    .CLK(_00722_),
    .D(_03452_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[8] ),
    .CLK(_00722_),
    .D(_03455_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[9] ),
    .CLK(_00722_),
    .D(_03485_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[10] ),
    .CLK(_00722_),
    .D(_03490_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[11] ),
    .CLK(_00722_),
    .D(_03493_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[12] ),
    .CLK(_00722_),
    .D(_03517_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[13] ),
    .CLK(_00722_),
    .D(_03523_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[14] ),
    .CLK(_00722_),
    .D(_03526_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[15] ),
    .CLK(_00722_),
    .D(_03548_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[16] ),
    .CLK(_00722_),
    .D(_03553_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_rank[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_rank[17] ),
    .CLK(_00722_),
    .D(_03556_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_seq[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_seq[0] ),
    .CLK(_00722_),
    .D(_03558_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_seq[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_seq[1] ),
    .CLK(_00722_),
    .D(_03560_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_lane[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_lane[0] ),
    .CLK(_00722_),
    .D(_03562_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_lane[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_lane[1] ),
    .CLK(_00722_),
    .D(_03564_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[0] ),
    .CLK(_00722_),
    .D(_03570_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[1] ),
    .CLK(_00722_),
    .D(_03576_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[2] ),
    .CLK(_00722_),
    .D(_03580_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[3] ),
    .CLK(_00722_),
    .D(_03584_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[4] ),
    .CLK(_00722_),
    .D(_03588_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[5] ),
    .CLK(_00722_),
    .D(_03592_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[6] ),
    .CLK(_00722_),
    .D(_03596_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[7] ),
    .CLK(_00722_),
    .D(_03600_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[8] ),
    .CLK(_00722_),
    .D(_03604_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[9] ),
    .CLK(_00722_),
    .D(_03608_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[10] ),
    .CLK(_00722_),
    .D(_03612_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[11] ),
    .CLK(_00722_),
    .D(_03616_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[12] ),
    .CLK(_00722_),
    .D(_03620_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[13] ),
    .CLK(_00722_),
    .D(_03624_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[14] ),
    .CLK(_00722_),
    .D(_03628_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[15] ),
    .CLK(_00722_),
    .D(_03632_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[16] ),
    .CLK(_00722_),
    .D(_03636_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[17] ),
    .CLK(_00722_),
    .D(_03640_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[18] ),
    .CLK(_00722_),
    .D(_03644_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[19] ),
    .CLK(_00722_),
    .D(_03648_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[20] ),
    .CLK(_00722_),
    .D(_03652_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[21] ),
    .CLK(_00722_),
    .D(_03656_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[22] ),
    .CLK(_00722_),
    .D(_03660_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[23] ),
    .CLK(_00722_),
    .D(_03664_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[24] ),
    .CLK(_00722_),
    .D(_03668_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[25] ),
    .CLK(_00722_),
    .D(_03671_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[26] ),
    .CLK(_00722_),
    .D(_03675_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[27] ),
    .CLK(_00722_),
    .D(_03679_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[28] ),
    .CLK(_00722_),
    .D(_03683_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[29] ),
    .CLK(_00722_),
    .D(_03687_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[30] ),
    .CLK(_00722_),
    .D(_03691_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[31] ),
    .CLK(_00722_),
    .D(_03695_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[32]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[32] ),
    .CLK(_00722_),
    .D(_03699_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[33]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[33] ),
    .CLK(_00722_),
    .D(_03703_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[34]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[34] ),
    .CLK(_00722_),
    .D(_03707_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_slots[35]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_slots[35] ),
    .CLK(_00722_),
    .D(_03711_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_seq[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_seq[0] ),
    .CLK(_00722_),
    .D(_03715_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_seq[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_seq[1] ),
    .CLK(_00722_),
    .D(_03719_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_lane[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_lane[0] ),
    .CLK(_00722_),
    .D(_03720_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_lane[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_lane[1] ),
    .CLK(_00722_),
    .D(_03722_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[0] ),
    .CLK(_00722_),
    .D(_00363_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[1] ),
    .CLK(_00722_),
    .D(_00364_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[2] ),
    .CLK(_00722_),
    .D(_00365_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[3] ),
    .CLK(_00722_),
    .D(_00366_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[4]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[4] ),
    .CLK(_00722_),
    .D(_00367_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[5]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[5] ),
    .CLK(_00722_),
    .D(_00368_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[6]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[6] ),
    .CLK(_00722_),
    .D(_00369_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[7]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[7] ),
    .CLK(_00722_),
    .D(_00370_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[8]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[8] ),
    .CLK(_00722_),
    .D(_00371_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[9]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[9] ),
    .CLK(_00722_),
    .D(_00372_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[10]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[10] ),
    .CLK(_00722_),
    .D(_00373_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[11]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[11] ),
    .CLK(_00722_),
    .D(_00374_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[12]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[12] ),
    .CLK(_00722_),
    .D(_00375_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[13]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[13] ),
    .CLK(_00722_),
    .D(_00376_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[14]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[14] ),
    .CLK(_00722_),
    .D(_00377_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[15]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[15] ),
    .CLK(_00722_),
    .D(_00378_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[16]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[16] ),
    .CLK(_00722_),
    .D(_00379_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[17]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[17] ),
    .CLK(_00722_),
    .D(_00380_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[18]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[18] ),
    .CLK(_00722_),
    .D(_00381_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[19]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[19] ),
    .CLK(_00722_),
    .D(_00382_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[20]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[20] ),
    .CLK(_00722_),
    .D(_00383_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[21]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[21] ),
    .CLK(_00722_),
    .D(_00384_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[22]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[22] ),
    .CLK(_00722_),
    .D(_00385_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[23]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[23] ),
    .CLK(_00722_),
    .D(_00386_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[24]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[24] ),
    .CLK(_00722_),
    .D(_00387_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[25]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[25] ),
    .CLK(_00722_),
    .D(_00388_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[26]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[26] ),
    .CLK(_00722_),
    .D(_00389_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[27]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[27] ),
    .CLK(_00722_),
    .D(_00390_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[28]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[28] ),
    .CLK(_00722_),
    .D(_00391_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[29]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[29] ),
    .CLK(_00722_),
    .D(_00392_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[30]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[30] ),
    .CLK(_00722_),
    .D(_00393_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[31]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[31] ),
    .CLK(_00722_),
    .D(_00394_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[32]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[32] ),
    .CLK(_00722_),
    .D(_00395_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[33]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[33] ),
    .CLK(_00722_),
    .D(_00396_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[34]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[34] ),
    .CLK(_00722_),
    .D(_00397_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[35]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[35] ),
    .CLK(_00722_),
    .D(_00398_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[36]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[36] ),
    .CLK(_00722_),
    .D(_00502_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[37]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[37] ),
    .CLK(_00722_),
    .D(_00503_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[38]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[38] ),
    .CLK(_00722_),
    .D(_00504_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[39]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[39] ),
    .CLK(_00722_),
    .D(_00505_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[40]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[40] ),
    .CLK(_00722_),
    .D(_00506_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[41]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[41] ),
    .CLK(_00722_),
    .D(_00507_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[42]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[42] ),
    .CLK(_00722_),
    .D(_00508_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[43]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[43] ),
    .CLK(_00722_),
    .D(_00509_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[44]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[44] ),
    .CLK(_00722_),
    .D(_00510_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[45]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[45] ),
    .CLK(_00722_),
    .D(_00511_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[46]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[46] ),
    .CLK(_00722_),
    .D(_00512_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[47]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[47] ),
    .CLK(_00722_),
    .D(_00513_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[48]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[48] ),
    .CLK(_00722_),
    .D(_00514_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[49]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[49] ),
    .CLK(_00722_),
    .D(_00515_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[50]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[50] ),
    .CLK(_00722_),
    .D(_00516_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[51]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[51] ),
    .CLK(_00722_),
    .D(_00517_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[52]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[52] ),
    .CLK(_00722_),
    .D(_00518_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[53]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[53] ),
    .CLK(_00722_),
    .D(_00519_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[54]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[54] ),
    .CLK(_00722_),
    .D(_00520_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[55]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[55] ),
    .CLK(_00722_),
    .D(_00521_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[56]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[56] ),
    .CLK(_00722_),
    .D(_00522_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[57]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[57] ),
    .CLK(_00722_),
    .D(_00523_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[58]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[58] ),
    .CLK(_00722_),
    .D(_00524_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[59]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[59] ),
    .CLK(_00722_),
    .D(_00525_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[60]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[60] ),
    .CLK(_00722_),
    .D(_00526_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[61]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[61] ),
    .CLK(_00722_),
    .D(_00527_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[62]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[62] ),
    .CLK(_00722_),
    .D(_00528_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[63]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[63] ),
    .CLK(_00722_),
    .D(_00529_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[64]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[64] ),
    .CLK(_00722_),
    .D(_00530_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[65]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[65] ),
    .CLK(_00722_),
    .D(_00531_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[66]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[66] ),
    .CLK(_00722_),
    .D(_00532_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[67]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[67] ),
    .CLK(_00722_),
    .D(_00533_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[68]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[68] ),
    .CLK(_00722_),
    .D(_00534_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[69]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[69] ),
    .CLK(_00722_),
    .D(_00535_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[70]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[70] ),
    .CLK(_00722_),
    .D(_00536_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[71]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[71] ),
    .CLK(_00722_),
    .D(_00537_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[72]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[72] ),
    .CLK(_00722_),
    .D(_00020_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[73]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[73] ),
    .CLK(_00722_),
    .D(_00021_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[74]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[74] ),
    .CLK(_00722_),
    .D(_00022_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[75]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[75] ),
    .CLK(_00722_),
    .D(_00023_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[76]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[76] ),
    .CLK(_00722_),
    .D(_00024_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[77]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[77] ),
    .CLK(_00722_),
    .D(_00025_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[78]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[78] ),
    .CLK(_00722_),
    .D(_00026_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[79]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[79] ),
    .CLK(_00722_),
    .D(_00027_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[80]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[80] ),
    .CLK(_00722_),
    .D(_00028_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[81]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[81] ),
    .CLK(_00722_),
    .D(_00029_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[82]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[82] ),
    .CLK(_00722_),
    .D(_00030_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[83]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[83] ),
    .CLK(_00722_),
    .D(_00031_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[84]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[84] ),
    .CLK(_00722_),
    .D(_00032_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[85]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[85] ),
    .CLK(_00722_),
    .D(_00033_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[86]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[86] ),
    .CLK(_00722_),
    .D(_00034_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[87]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[87] ),
    .CLK(_00722_),
    .D(_00035_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[88]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[88] ),
    .CLK(_00722_),
    .D(_00036_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[89]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[89] ),
    .CLK(_00722_),
    .D(_00037_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[90]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[90] ),
    .CLK(_00722_),
    .D(_00038_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[91]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[91] ),
    .CLK(_00722_),
    .D(_00039_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[92]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[92] ),
    .CLK(_00722_),
    .D(_00040_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[93]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[93] ),
    .CLK(_00722_),
    .D(_00041_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[94]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[94] ),
    .CLK(_00722_),
    .D(_00042_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[95]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[95] ),
    .CLK(_00722_),
    .D(_00043_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[96]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[96] ),
    .CLK(_00722_),
    .D(_00044_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[97]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[97] ),
    .CLK(_00722_),
    .D(_00045_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[98]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[98] ),
    .CLK(_00722_),
    .D(_00046_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[99]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[99] ),
    .CLK(_00722_),
    .D(_00047_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[100]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[100] ),
    .CLK(_00722_),
    .D(_00048_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[101]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[101] ),
    .CLK(_00722_),
    .D(_00049_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[102]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[102] ),
    .CLK(_00722_),
    .D(_00050_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[103]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[103] ),
    .CLK(_00722_),
    .D(_00051_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[104]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[104] ),
    .CLK(_00722_),
    .D(_00052_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[105]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[105] ),
    .CLK(_00722_),
    .D(_00053_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[106]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[106] ),
    .CLK(_00722_),
    .D(_00054_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[107]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[107] ),
    .CLK(_00722_),
    .D(_00055_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[108]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[108] ),
    .CLK(_00722_),
    .D(_00224_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[109]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[109] ),
    .CLK(_00722_),
    .D(_00225_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[110]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[110] ),
    .CLK(_00722_),
    .D(_00226_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[111]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[111] ),
    .CLK(_00722_),
    .D(_00227_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[112]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[112] ),
    .CLK(_00722_),
    .D(_00228_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[113]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[113] ),
    .CLK(_00722_),
    .D(_00229_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[114]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[114] ),
    .CLK(_00722_),
    .D(_00230_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[115]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[115] ),
    .CLK(_00722_),
    .D(_00231_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[116]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[116] ),
    .CLK(_00722_),
    .D(_00232_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[117]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[117] ),
    .CLK(_00722_),
    .D(_00233_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[118]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[118] ),
    .CLK(_00722_),
    .D(_00234_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[119]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[119] ),
    .CLK(_00722_),
    .D(_00235_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[120]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[120] ),
    .CLK(_00722_),
    .D(_00236_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[121]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[121] ),
    .CLK(_00722_),
    .D(_00237_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[122]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[122] ),
    .CLK(_00722_),
    .D(_00238_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[123]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[123] ),
    .CLK(_00722_),
    .D(_00239_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[124]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[124] ),
    .CLK(_00722_),
    .D(_00240_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[125]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[125] ),
    .CLK(_00722_),
    .D(_00241_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[126]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[126] ),
    .CLK(_00722_),
    .D(_00242_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[127]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[127] ),
    .CLK(_00722_),
    .D(_00243_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[128]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[128] ),
    .CLK(_00722_),
    .D(_00244_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[129]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[129] ),
    .CLK(_00722_),
    .D(_00245_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[130]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[130] ),
    .CLK(_00722_),
    .D(_00246_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[131]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[131] ),
    .CLK(_00722_),
    .D(_00247_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[132]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[132] ),
    .CLK(_00722_),
    .D(_00248_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[133]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[133] ),
    .CLK(_00722_),
    .D(_00249_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[134]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[134] ),
    .CLK(_00722_),
    .D(_00250_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[135]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[135] ),
    .CLK(_00722_),
    .D(_00251_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[136]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[136] ),
    .CLK(_00722_),
    .D(_00252_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[137]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[137] ),
    .CLK(_00722_),
    .D(_00253_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[138]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[138] ),
    .CLK(_00722_),
    .D(_00254_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[139]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[139] ),
    .CLK(_00722_),
    .D(_00255_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[140]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[140] ),
    .CLK(_00722_),
    .D(_00256_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[141]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[141] ),
    .CLK(_00722_),
    .D(_00257_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[142]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[142] ),
    .CLK(_00722_),
    .D(_00258_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_slots[143]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_slots[143] ),
    .CLK(_00722_),
    .D(_00259_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[0] ),
    .CLK(_00722_),
    .D(_00403_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[1] ),
    .CLK(_00722_),
    .D(_00404_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[2] ),
    .CLK(_00722_),
    .D(_00542_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[3] ),
    .CLK(_00722_),
    .D(_00543_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[4]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[4] ),
    .CLK(_00722_),
    .D(_00060_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[5]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[5] ),
    .CLK(_00722_),
    .D(_00061_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[6]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[6] ),
    .CLK(_00722_),
    .D(_00264_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_seq[7]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_seq[7] ),
    .CLK(_00722_),
    .D(_00265_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[0] ),
    .CLK(_00722_),
    .D(_03735_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[1] ),
    .CLK(_00722_),
    .D(_03737_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[2] ),
    .CLK(_00722_),
    .D(_03741_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[3] ),
    .CLK(_00722_),
    .D(_03743_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[4] ),
    .CLK(_00722_),
    .D(_03746_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[5] ),
    .CLK(_00722_),
    .D(_03749_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_done_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.window_done_q[0] ),
    .CLK(_00722_),
    .D(_00438_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_done_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.window_done_q[1] ),
    .CLK(_00722_),
    .D(_00577_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_done_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.window_done_q[2] ),
    .CLK(_00722_),
    .D(_00095_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_done_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.window_done_q[3] ),
    .CLK(_00722_),
    .D(_00299_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[12] ),
    .CLK(_00722_),
    .D(_03760_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[13] ),
    .CLK(_00722_),
    .D(_03763_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[14] ),
    .CLK(_00722_),
    .D(_03770_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[15] ),
    .CLK(_00722_),
    .D(_03773_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[16] ),
    .CLK(_00722_),
    .D(_03776_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[17] ),
    .CLK(_00722_),
    .D(_03779_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[18] ),
    .CLK(_00722_),
    .D(_03793_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[19] ),
    .CLK(_00722_),
    .D(_03795_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[20] ),
    .CLK(_00722_),
    .D(_03798_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[21] ),
    .CLK(_00722_),
    .D(_03800_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[22] ),
    .CLK(_00722_),
    .D(_03803_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[23] ),
    .CLK(_00722_),
    .D(_03806_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[6] ),
    .CLK(_00722_),
    .D(_03817_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[7] ),
    .CLK(_00722_),
    .D(_03821_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[8] ),
    .CLK(_00722_),
    .D(_03827_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[9] ),
    .CLK(_00722_),
    .D(_03830_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[10] ),
    .CLK(_00722_),
    .D(_03833_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_count[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_count[11] ),
    .CLK(_00722_),
    .D(_03836_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[18] ),
    .CLK(_00722_),
    .D(_03840_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[19] ),
    .CLK(_00722_),
    .D(_03842_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[20] ),
    .CLK(_00722_),
    .D(_03844_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[21] ),
    .CLK(_00722_),
    .D(_03846_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[22] ),
    .CLK(_00722_),
    .D(_03849_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[23] ),
    .CLK(_00722_),
    .D(_03851_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[0] ),
    .CLK(_00722_),
    .D(_03854_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[1] ),
    .CLK(_00722_),
    .D(_03856_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[2] ),
    .CLK(_00722_),
    .D(_03858_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[3] ),
    .CLK(_00722_),
    .D(_03860_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[4] ),
    .CLK(_00722_),
    .D(_03861_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[5] ),
    .CLK(_00722_),
    .D(_03863_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[6] ),
    .CLK(_00722_),
    .D(_03866_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[7] ),
    .CLK(_00722_),
    .D(_03868_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[8] ),
    .CLK(_00722_),
    .D(_03870_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[9] ),
    .CLK(_00722_),
    .D(_03872_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[10] ),
    .CLK(_00722_),
    .D(_03873_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[11] ),
    .CLK(_00722_),
    .D(_03875_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[12] ),
    .CLK(_00722_),
    .D(_03878_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[13] ),
    .CLK(_00722_),
    .D(_03880_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[14] ),
    .CLK(_00722_),
    .D(_03882_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[15] ),
    .CLK(_00722_),
    .D(_03884_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[16] ),
    .CLK(_00722_),
    .D(_03885_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_latency[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_latency[17] ),
    .CLK(_00722_),
    .D(_03887_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.frozen_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.frozen_q[0] ),
    .CLK(_00722_),
    .D(_00443_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.frozen_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.frozen_q[1] ),
    .CLK(_00722_),
    .D(_00582_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.frozen_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.frozen_q[2] ),
    .CLK(_00722_),
    .D(_00100_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.frozen_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.frozen_q[3] ),
    .CLK(_00722_),
    .D(_00304_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_pending_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_pending_q[0] ),
    .CLK(_00722_),
    .D(_00442_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_pending_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_pending_q[1] ),
    .CLK(_00722_),
    .D(_00581_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_pending_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_pending_q[2] ),
    .CLK(_00722_),
    .D(_00099_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_pending_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_pending_q[3] ),
    .CLK(_00722_),
    .D(_00303_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_done_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_done_q[0] ),
    .CLK(_00722_),
    .D(_00441_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_done_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_done_q[1] ),
    .CLK(_00722_),
    .D(_00580_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_done_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_done_q[2] ),
    .CLK(_00722_),
    .D(_00098_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_done_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.slip_done_q[3] ),
    .CLK(_00722_),
    .D(_00302_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.nco_load_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.nco_load_q[0] ),
    .CLK(_00722_),
    .D(_00439_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.nco_load_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.nco_load_q[1] ),
    .CLK(_00722_),
    .D(_00578_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.nco_load_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.nco_load_q[2] ),
    .CLK(_00722_),
    .D(_00096_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.nco_load_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.nco_load_q[3] ),
    .CLK(_00722_),
    .D(_00300_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_erased[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_erased[0] ),
    .CLK(_00722_),
    .D(_00402_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_erased[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_erased[1] ),
    .CLK(_00722_),
    .D(_00541_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_erased[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_erased[2] ),
    .CLK(_00722_),
    .D(_00059_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_erased[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_erased[3] ),
    .CLK(_00722_),
    .D(_00263_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_valid[0]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_valid[0] ),
    .CLK(_00722_),
    .D(_00362_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_valid[1]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_valid[1] ),
    .CLK(_00722_),
    .D(_00501_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_valid[2]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_valid[2] ),
    .CLK(_00722_),
    .D(_00019_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.lane_valid[3]$_DFF_PN0_  (
    .Q(\u_core.u_demapper.lane_valid[3] ),
    .CLK(_00722_),
    .D(_00223_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.dec_lost_q[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.dec_lost_q[0] ),
    .CLK(_00722_),
    .D(_00440_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.dec_lost_q[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.dec_lost_q[1] ),
    .CLK(_00722_),
    .D(_00579_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.dec_lost_q[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.dec_lost_q[2] ),
    .CLK(_00722_),
    .D(_00097_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.dec_lost_q[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.dec_lost_q[3] ),
    .CLK(_00722_),
    .D(_00301_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.irq_enable[0]$_DFFE_PN1P_  (
    .Q(_00014_),
    .CLK(_00722_),
    .D(_03892_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.irq_enable[1]$_DFFE_PN1P_  (
    .Q(_00015_),
    .CLK(_00722_),
    .D(_03894_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.irq_enable[2]$_DFFE_PN1P_  (
    .Q(_00016_),
    .CLK(_00722_),
    .D(_03896_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.irq_enable[3]$_DFFE_PN1P_  (
    .Q(_00017_),
    .CLK(_00722_),
    .D(_03898_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.irq_enable[4]$_DFFE_PN1P_  (
    .Q(_00018_),
    .CLK(_00722_),
    .D(_03900_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.events[0]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.events[0] ),
    .CLK(_00722_),
    .D(_03904_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.events[1]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.events[1] ),
    .CLK(_00722_),
    .D(_03906_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.events[2]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.events[2] ),
    .CLK(_00722_),
    .D(_03908_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.events[3]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.events[3] ),
    .CLK(_00722_),
    .D(_03910_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.events[4]$_DFF_PN0_  (
    .Q(\u_core.u_regfile.events[4] ),
    .CLK(_00722_),
    .D(_03912_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.warmup[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.warmup[0] ),
    .CLK(_00722_),
    .D(_03914_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.warmup[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.warmup[1] ),
    .CLK(_00722_),
    .D(_03915_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.byte_count[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.byte_count[0] ),
    .CLK(_00804_),
    .D(_03916_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.byte_count[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_serializer.byte_count[1] ),
    .CLK(_00804_),
    .D(_03920_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.step[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.step[0] ),
    .CLK(_00722_),
    .D(_03921_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.step[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.step[1] ),
    .CLK(_00722_),
    .D(\u_core.u_fe_config_writer.step[0] ),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.state[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.state[0] ),
    .CLK(_00722_),
    .D(_01093_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.state[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.state[1] ),
    .CLK(_00722_),
    .D(_03922_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_lane[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.window_lane[0] ),
    .CLK(_00722_),
    .D(_03923_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.window_lane[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.window_lane[1] ),
    .CLK(_00722_),
    .D(_03924_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[0] ),
    .CLK(_00722_),
    .D(_03999_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[1] ),
    .CLK(_00722_),
    .D(_04026_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[2] ),
    .CLK(_00722_),
    .D(_04052_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[3] ),
    .CLK(_00722_),
    .D(_04072_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[4] ),
    .CLK(_00722_),
    .D(_04090_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[5] ),
    .CLK(_00722_),
    .D(_04106_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[6] ),
    .CLK(_00722_),
    .D(_04141_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[7] ),
    .CLK(_00722_),
    .D(_04169_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[8] ),
    .CLK(_00722_),
    .D(_04191_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[9]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[9] ),
    .CLK(_00722_),
    .D(_04210_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[10]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[10] ),
    .CLK(_00722_),
    .D(_04228_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[11]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[11] ),
    .CLK(_00722_),
    .D(_04247_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[12]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[12] ),
    .CLK(_00722_),
    .D(_04265_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[13]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[13] ),
    .CLK(_00722_),
    .D(_04281_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[14]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[14] ),
    .CLK(_00722_),
    .D(_04295_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[15]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[15] ),
    .CLK(_00722_),
    .D(_04306_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[16]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[16] ),
    .CLK(_00722_),
    .D(_04319_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[17]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[17] ),
    .CLK(_00722_),
    .D(_04327_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[18]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[18] ),
    .CLK(_00722_),
    .D(_04335_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[19]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[19] ),
    .CLK(_00722_),
    .D(_04343_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[20]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[20] ),
    .CLK(_00722_),
    .D(_04347_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[21]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[21] ),
    .CLK(_00722_),
    .D(_04355_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[22]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[22] ),
    .CLK(_00722_),
    .D(_04357_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[23]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[23] ),
    .CLK(_00722_),
    .D(_04366_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[24]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[24] ),
    .CLK(_00722_),
    .D(_04370_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[25]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[25] ),
    .CLK(_00722_),
    .D(_04374_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[26]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[26] ),
    .CLK(_00722_),
    .D(_04378_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[27]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[27] ),
    .CLK(_00722_),
    .D(_04382_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[28]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[28] ),
    .CLK(_00722_),
    .D(_04387_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[29]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[29] ),
    .CLK(_00722_),
    .D(_04391_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[30]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[30] ),
    .CLK(_00722_),
    .D(_04395_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.response_data[31]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.response_data[31] ),
    .CLK(_00722_),
    .D(_04398_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[0]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[0] ),
    .CLK(_00722_),
    .D(_04400_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[1]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[1] ),
    .CLK(_00722_),
    .D(_04403_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[2]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[2] ),
    .CLK(_00722_),
    .D(_04408_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[3]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[3] ),
    .CLK(_00722_),
    .D(_04412_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[4]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[4] ),
    .CLK(_00722_),
    .D(_04416_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[5]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[5] ),
    .CLK(_00722_),
    .D(_04420_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[6]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[6] ),
    .CLK(_00722_),
    .D(_04423_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[7]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[7] ),
    .CLK(_00722_),
    .D(_04428_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.level[8]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.level[8] ),
    .CLK(_00722_),
    .D(_04430_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[0]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[0] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[0] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[1]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[1] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[1] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[2]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[2] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[2] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[3]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[3] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[3] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[4]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[4] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[4] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[5]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[5] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[5] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[6]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[6] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[6] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[7]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[7] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[7] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.q[8]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.q[8] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.u_read_pointer_sync.stage1[8] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[0]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[0] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[0] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[1]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[1] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[1] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[2]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[2] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[2] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[3]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[3] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[3] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[4]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[4] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[4] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[5]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[5] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[5] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[6]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[6] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[6] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[7]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[7] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[7] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_read_pointer_sync.stage1[8]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_read_pointer_sync.stage1[8] ),
    .CLK(_00722_),
    .D(\u_core.u_record_fifo.read_gray[8] ),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[0] ),
    .CLK(_00804_),
    .D(_04432_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[1] ),
    .CLK(_00804_),
    .D(_04438_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[2] ),
    .CLK(_00804_),
    .D(_04444_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[3] ),
    .CLK(_00804_),
    .D(_04448_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[4] ),
    .CLK(_00804_),
    .D(_04452_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[5] ),
    .CLK(_00804_),
    .D(_04456_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[6] ),
    .CLK(_00804_),
    .D(_04459_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[7] ),
    .CLK(_00804_),
    .D(_04463_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_gray[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_gray[8] ),
    .CLK(_00804_),
    .D(_04468_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[0] ),
    .CLK(_00804_),
    .D(_04469_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[1] ),
    .CLK(_00804_),
    .D(_04471_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[2] ),
    .CLK(_00804_),
    .D(_04472_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[3] ),
    .CLK(_00804_),
    .D(_04473_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[4] ),
    .CLK(_00804_),
    .D(_04476_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[5] ),
    .CLK(_00804_),
    .D(_04477_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[6] ),
    .CLK(_00804_),
    .D(_04478_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[7] ),
    .CLK(_00804_),
    .D(_04479_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.read_ptr[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.read_ptr[8] ),
    .CLK(_00804_),
    .D(_04481_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[0] ),
    .CLK(_00722_),
    .D(_04482_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[1] ),
    .CLK(_00722_),
    .D(_04485_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[2] ),
    .CLK(_00722_),
    .D(_04488_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[3] ),
    .CLK(_00722_),
    .D(_04491_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[4] ),
    .CLK(_00722_),
    .D(_04492_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[5] ),
    .CLK(_00722_),
    .D(_04495_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[6] ),
    .CLK(_00722_),
    .D(_04498_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[7] ),
    .CLK(_00722_),
    .D(_04501_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.write_gray[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.write_gray[8] ),
    .CLK(_00722_),
    .D(_04503_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[0]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[0] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[0] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[1]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[1] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[1] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[2]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[2] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[2] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[3]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[3] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[3] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[4]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[4] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[4] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[5]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[5] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[5] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[6]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[6] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[6] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[7]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[7] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[7] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.stage1[8]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.stage1[8] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.write_gray[8] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[0]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[0] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[0] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[1]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[1] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[1] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[2]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[2] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[2] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[3]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[3] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[3] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[4]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[4] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[4] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[5]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[5] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[5] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[6]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[6] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[6] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[7]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[7] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[7] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.u_write_pointer_sync.q[8]$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.u_write_pointer_sync.q[8] ),
    .CLK(_00804_),
    .D(\u_core.u_record_fifo.u_write_pointer_sync.stage1[8] ),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[0] ),
    .CLK(_00804_),
    .D(_04504_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[1] ),
    .CLK(_00804_),
    .D(_04507_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[2] ),
    .CLK(_00804_),
    .D(_04510_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[3] ),
    .CLK(_00804_),
    .D(_04513_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[4] ),
    .CLK(_00804_),
    .D(_04516_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[5] ),
    .CLK(_00804_),
    .D(_04519_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[6] ),
    .CLK(_00804_),
    .D(_04522_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[7]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[7] ),
    .CLK(_00804_),
    .D(_04525_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_gray[8]$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.fetch_gray[8] ),
    .CLK(_00804_),
    .D(_04527_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[0]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[0] ),
    .CLK(_01192_),
    .D(_04529_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[1]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[1] ),
    .CLK(_01192_),
    .D(_04531_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[2]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[2] ),
    .CLK(_01192_),
    .D(_04534_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[3]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[3] ),
    .CLK(_01192_),
    .D(_04537_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[4]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[4] ),
    .CLK(_01192_),
    .D(_04539_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[5]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[5] ),
    .CLK(_01192_),
    .D(_04542_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[6]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[6] ),
    .CLK(_01192_),
    .D(_04544_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[7]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[7] ),
    .CLK(_01192_),
    .D(_04546_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[8]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[8] ),
    .CLK(_01192_),
    .D(_04549_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[9]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[9] ),
    .CLK(_01192_),
    .D(_04551_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[10]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[10] ),
    .CLK(_01192_),
    .D(_04553_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[11]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[11] ),
    .CLK(_01192_),
    .D(_04555_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[12]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[12] ),
    .CLK(_01192_),
    .D(_04557_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[13]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[13] ),
    .CLK(_01192_),
    .D(_04559_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[14]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[14] ),
    .CLK(_01192_),
    .D(_04563_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[15]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[15] ),
    .CLK(_01192_),
    .D(_04565_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[16]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[16] ),
    .CLK(_01192_),
    .D(_04567_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[17]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[17] ),
    .CLK(_01192_),
    .D(_04569_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[18]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[18] ),
    .CLK(_01192_),
    .D(_04571_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[19]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[19] ),
    .CLK(_01192_),
    .D(_04573_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[20]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[20] ),
    .CLK(_01192_),
    .D(_04575_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[21]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[21] ),
    .CLK(_01192_),
    .D(_04577_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[22]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[22] ),
    .CLK(_01192_),
    .D(_04579_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[23]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[23] ),
    .CLK(_01192_),
    .D(_04581_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[24]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[24] ),
    .CLK(_01192_),
    .D(_04583_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[25]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[25] ),
    .CLK(_01192_),
    .D(_04585_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[26]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[26] ),
    .CLK(_01192_),
    .D(_04587_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[27]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[27] ),
    .CLK(_01192_),
    .D(_04588_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[28]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[28] ),
    .CLK(_01192_),
    .D(_04590_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[29]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[29] ),
    .CLK(_01192_),
    .D(_04591_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[30]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[30] ),
    .CLK(_01192_),
    .D(_04593_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[31]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[31] ),
    .CLK(_01192_),
    .D(_04594_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[32]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[32] ),
    .CLK(_01192_),
    .D(_04596_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[33]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[33] ),
    .CLK(_01192_),
    .D(_04598_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[34]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[34] ),
    .CLK(_01192_),
    .D(_04599_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[35]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[35] ),
    .CLK(_01192_),
    .D(_04600_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[36]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[36] ),
    .CLK(_01192_),
    .D(_04601_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[37]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[37] ),
    .CLK(_01192_),
    .D(_04602_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[38]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[38] ),
    .CLK(_01192_),
    .D(_04603_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.shift_out[39]$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.shift_out[39] ),
    .CLK(_01192_),
    .D(_04604_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[0] ),
    .CLK(_01192_),
    .D(_04606_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[1] ),
    .CLK(_01192_),
    .D(_04607_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[2] ),
    .CLK(_01192_),
    .D(_04608_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[3] ),
    .CLK(_01192_),
    .D(_04609_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[4]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[4] ),
    .CLK(_01192_),
    .D(_04610_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[5]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[5] ),
    .CLK(_01192_),
    .D(_04613_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.bit_count[6]$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.bit_count[6] ),
    .CLK(_01192_),
    .D(_04614_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.reset_done$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.reset_done ),
    .CLK(_00722_),
    .D(_04617_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.core_soft_reset$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.core_soft_reset ),
    .CLK(_00722_),
    .D(_04620_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.access_write$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.access_write ),
    .CLK(_00722_),
    .D(_04622_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_sent[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.slip_sent[0] ),
    .CLK(_00722_),
    .D(_04625_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_sent[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.slip_sent[1] ),
    .CLK(_00722_),
    .D(_04628_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_sent[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.slip_sent[2] ),
    .CLK(_00722_),
    .D(_04631_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.slip_sent[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.slip_sent[3] ),
    .CLK(_00722_),
    .D(_04633_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.fe_config_start$_DFF_PN0_  (
    .Q(\u_core.u_regfile.fe_config_start ),
    .CLK(_00722_),
    .D(_01401_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_valid$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_valid ),
    .CLK(_00722_),
    .D(_04634_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_valid$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_valid ),
    .CLK(_00722_),
    .D(_01481_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.u_request_sync.q$_DFF_PN0_  (
    .Q(\u_core.u_regfile.u_request_sync.q ),
    .CLK(_00722_),
    .D(\u_core.u_regfile.u_request_sync.stage1 ),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.request_ref$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.request_ref ),
    .CLK(_00722_),
    .D(_04637_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_fe_config_writer.write_q$_DFFE_PN0P_  (
    .Q(\u_core.u_fe_config_writer.write_q ),
    .CLK(_00722_),
    .D(_04639_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_toggle$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_toggle ),
    .CLK(_01192_),
    .D(_04640_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.u_ack_sync.q$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.u_ack_sync.q ),
    .CLK(_01192_),
    .D(\u_core.u_spi_slave.u_ack_sync.stage1 ),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_read$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_read ),
    .CLK(_01192_),
    .D(_04641_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.u_ready_sync.q$_DFF_PN0_  (
    .Q(\u_core.u_serializer.u_ready_sync.q ),
    .CLK(_00804_),
    .D(\u_core.u_serializer.u_ready_sync.stage1 ),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.head_valid$_DFFE_PN0P_  (
    .Q(\u_core.u_record_fifo.head_valid ),
    .CLK(_00804_),
    .D(_00796_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.fetch_pending$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.fetch_pending ),
    .CLK(_00804_),
    .D(_00797_),
    .RESET_B(_01619_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.record_valid$_DFF_PN0_  (
    .Q(\u_core.u_demapper.record_valid ),
    .CLK(_00722_),
    .D(_01982_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_last$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_last ),
    .CLK(_00722_),
    .D(_04642_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_valid$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_valid ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_valid ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_first$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_first ),
    .CLK(_00722_),
    .D(_02170_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.term_erased$_DFF_PN0_  (
    .Q(\u_core.u_demapper.term_erased ),
    .CLK(_00722_),
    .D(\u_core.u_demapper.look_erased ),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.look_erased$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.look_erased ),
    .CLK(_00722_),
    .D(_04644_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_running[0]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_running[0] ),
    .CLK(_00722_),
    .D(_04645_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_running[2]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_running[2] ),
    .CLK(_00722_),
    .D(_04646_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_running[3]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_running[3] ),
    .CLK(_00722_),
    .D(_04647_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.loop_running[1]$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.loop_running[1] ),
    .CLK(_00722_),
    .D(_04648_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_record_fifo.overflow$_DFF_PN0_  (
    .Q(\u_core.u_record_fifo.overflow ),
    .CLK(_00722_),
    .D(_04649_),
    .RESET_B(_01811_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.output_soft_reset$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.output_soft_reset ),
    .CLK(_00722_),
    .D(_04651_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.u_lock_sync.q$_DFF_PN0_  (
    .Q(\u_core.u_regfile.u_lock_sync.q ),
    .CLK(_00722_),
    .D(\u_core.u_regfile.u_lock_sync.stage1 ),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.frame_sent$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.frame_sent ),
    .CLK(_01192_),
    .D(_04652_),
    .RESET_B(_01366_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.ready$_DFF_PN0_  (
    .Q(\u_core.u_regfile.ready ),
    .CLK(_00722_),
    .D(_04653_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.datapath_q$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.datapath_q ),
    .CLK(_00722_),
    .D(_00810_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.request_write$_DFFE_PN0P_  (
    .Q(\u_core.u_spi_slave.request_write ),
    .CLK(_01192_),
    .D(_04654_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_core_reset_sync.rst_sync_n$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_core_reset_sync.rst_sync_n ),
    .CLK(_00722_),
    .D(\u_core.u_reset_control.u_core_reset_sync.stage1 ),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.u_request_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_regfile.u_request_sync.stage1 ),
    .CLK(_00722_),
    .D(\u_core.u_spi_slave.request_toggle ),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_spi_slave.u_ack_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_spi_slave.u_ack_sync.stage1 ),
    .CLK(_01192_),
    .D(\u_core.u_regfile.ack_toggle ),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.u_ready_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_serializer.u_ready_sync.stage1 ),
    .CLK(_00804_),
    .D(_00732_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_out_reset_sync.rst_sync_n$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_out_reset_sync.rst_sync_n ),
    .CLK(_00804_),
    .D(\u_core.u_reset_control.u_out_reset_sync.stage1 ),
    .RESET_B(_04656_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_fifo_read_reset_sync.rst_sync_n$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_fifo_read_reset_sync.rst_sync_n ),
    .CLK(_00804_),
    .D(\u_core.u_reset_control.u_fifo_read_reset_sync.stage1 ),
    .RESET_B(_04657_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_fifo_write_reset_sync.rst_sync_n$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_fifo_write_reset_sync.rst_sync_n ),
    .CLK(_00722_),
    .D(\u_core.u_reset_control.u_fifo_write_reset_sync.stage1 ),
    .RESET_B(_04657_)
  );
  sg13g2_dfrbpq_1 \u_core.u_demapper.job_erased$_DFFE_PN0P_  (
    .Q(\u_core.u_demapper.job_erased ),
    .CLK(_00722_),
    .D(_04660_),
    .RESET_B(_00735_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.u_lock_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_regfile.u_lock_sync.stage1 ),
    .CLK(_00722_),
    .D(_00222_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_core_reset_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_core_reset_sync.stage1 ),
    .CLK(_00722_),
    .D(_04675_),
    .RESET_B(_00725_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.ack_toggle$_DFFE_PN0P_  (
    .Q(\u_core.u_regfile.ack_toggle ),
    .CLK(_00722_),
    .D(_04669_),
    .RESET_B(_00921_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_out_reset_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_out_reset_sync.stage1 ),
    .CLK(_00804_),
    .D(_04675_),
    .RESET_B(_04656_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_fifo_read_reset_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_fifo_read_reset_sync.stage1 ),
    .CLK(_00804_),
    .D(_04675_),
    .RESET_B(_04657_)
  );
  sg13g2_dfrbpq_1 \u_core.u_reset_control.u_fifo_write_reset_sync.stage1$_DFF_PN0_  (
    .Q(\u_core.u_reset_control.u_fifo_write_reset_sync.stage1 ),
    .CLK(_00722_),
    .D(_04675_),
    .RESET_B(_04657_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_valid$_DFF_PN0_  (
    .Q(\u_core.u_serializer.out_valid ),
    .CLK(_00804_),
    .D(_01594_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_serializer.out_last$_DFF_PN0_  (
    .Q(\u_core.u_serializer.out_last ),
    .CLK(_00804_),
    .D(_03919_),
    .RESET_B(_01584_)
  );
  sg13g2_dfrbpq_1 \u_core.u_regfile.spi_irq$_DFF_PN0_  (
    .Q(\u_core.u_regfile.spi_irq ),
    .CLK(_00722_),
    .D(_04673_),
    .RESET_B(_00921_)
  );
  sg13g2_inv_1 _04676_ (
    .Y(_00733_),
    .A(_00721_)
  );
  sg13g2_inv_1 _04677_ (
    .Y(_00734_),
    .A(_00733_)
  );
  sg13g2_inv_1 _04678_ (
    .Y(_00736_),
    .A(_00006_)
  );
  sg13g2_inv_1 _04679_ (
    .Y(_00737_),
    .A(_00003_)
  );
  sg13g2_inv_1 _04680_ (
    .Y(_00738_),
    .A(_00004_)
  );
  sg13g2_inv_1 _04681_ (
    .Y(_00739_),
    .A(_00005_)
  );
  sg13g2_inv_1 _04682_ (
    .Y(_00740_),
    .A(_00001_)
  );
  sg13g2_inv_1 _04683_ (
    .Y(_00741_),
    .A(_00002_)
  );
  sg13g2_and2_1 _04684_ (
    .X(_00742_),
    .A(\u_core.u_fe_config_writer.write_q ),
    .B(_00733_)
  );
  sg13g2_xor2_1 _04685_ (
    .X(_00743_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[2] ),
    .B(\u_core.u_record_fifo.write_gray[2] )
  );
  sg13g2_xor2_1 _04686_ (
    .X(_00744_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[3] ),
    .B(\u_core.u_record_fifo.write_gray[3] )
  );
  sg13g2_xor2_1 _04687_ (
    .X(_00745_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[4] ),
    .B(\u_core.u_record_fifo.write_gray[4] )
  );
  sg13g2_nand2_1 _04688_ (
    .Y(_00746_),
    .A(\u_core.u_spi_slave.bit_count[0] ),
    .B(\u_core.u_spi_slave.bit_count[1] )
  );
  sg13g2_nor2b_1 _04689_ (
    .Y(_00747_),
    .A(_00746_),
    .B_N(\u_core.u_spi_slave.bit_count[2] )
  );
  sg13g2_inv_1 _04690_ (
    .Y(_00748_),
    .A(\u_core.u_spi_slave.bit_count[6] )
  );
  sg13g2_inv_1 _04691_ (
    .Y(_00749_),
    .A(\u_core.u_spi_slave.bit_count[3] )
  );
  sg13g2_nand4_1 _04692_ (
    .Y(_00750_),
    .A(_00747_),
    .B(_00748_),
    .C(_00749_),
    .D(\u_core.u_spi_slave.bit_count[4] )
  );
  sg13g2_inv_1 _04693_ (
    .Y(_00751_),
    .A(\u_core.u_spi_slave.bit_count[5] )
  );
  sg13g2_inv_1 _04694_ (
    .Y(_00752_),
    .A(\u_core.u_spi_slave.frame_read )
  );
  sg13g2_a22oi_1 _04695_ (
    .Y(_00753_),
    .A1(_00751_),
    .A2(_00752_),
    .B1(\u_core.u_spi_slave.frame_read ),
    .B2(\u_core.u_spi_slave.bit_count[5] )
  );
  sg13g2_nand2b_1 _04696_ (
    .Y(_00754_),
    .A_N(_00750_),
    .B(_00753_)
  );
  sg13g2_inv_1 _04697_ (
    .Y(_00755_),
    .A(_00754_)
  );
  sg13g2_xnor2_1 _04698_ (
    .Y(_00756_),
    .A(\u_core.u_spi_slave.request_toggle ),
    .B(\u_core.u_spi_slave.u_ack_sync.q )
  );
  sg13g2_and3_2 _04699_ (
    .X(_00757_),
    .A(_00755_),
    .B(_00756_),
    .C(\u_core.u_spi_slave.frame_sent )
  );
  sg13g2_a22oi_1 _04700_ (
    .Y(_00758_),
    .A1(\u_core.u_spi_slave.shift_out[33] ),
    .A2(_00754_),
    .B1(\u_core.u_regfile.response_status[2] ),
    .B2(_00757_)
  );
  sg13g2_xor2_1 _04701_ (
    .X(_00759_),
    .A(\u_core.u_record_fifo.write_gray[5] ),
    .B(\u_core.u_record_fifo.u_read_pointer_sync.q[5] )
  );
  sg13g2_nor4_1 _04702_ (
    .Y(_00760_),
    .A(_00743_),
    .B(_00745_),
    .C(_00744_),
    .D(_00759_)
  );
  sg13g2_xnor2_1 _04703_ (
    .Y(_00761_),
    .A(\u_core.u_record_fifo.write_gray[8] ),
    .B(\u_core.u_record_fifo.u_read_pointer_sync.q[8] )
  );
  sg13g2_xnor2_1 _04704_ (
    .Y(_00762_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[7] ),
    .B(\u_core.u_record_fifo.write_gray[7] )
  );
  sg13g2_xor2_1 _04705_ (
    .X(_00763_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[6] ),
    .B(\u_core.u_record_fifo.write_gray[6] )
  );
  sg13g2_nor3_1 _04706_ (
    .Y(_00764_),
    .A(_00761_),
    .B(_00762_),
    .C(_00763_)
  );
  sg13g2_inv_1 _04707_ (
    .Y(_00765_),
    .A(\u_core.u_record_fifo.write_gray[0] )
  );
  sg13g2_inv_1 _04708_ (
    .Y(_00766_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[0] )
  );
  sg13g2_a22oi_1 _04709_ (
    .Y(_00767_),
    .A1(_00765_),
    .A2(\u_core.u_record_fifo.u_read_pointer_sync.q[0] ),
    .B1(\u_core.u_record_fifo.write_gray[0] ),
    .B2(_00766_)
  );
  sg13g2_xnor2_1 _04710_ (
    .Y(_00768_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[1] ),
    .B(\u_core.u_record_fifo.write_gray[1] )
  );
  sg13g2_nand4_1 _04711_ (
    .Y(_00769_),
    .A(_00768_),
    .B(_00767_),
    .C(_00764_),
    .D(_00760_)
  );
  sg13g2_nand2_1 _04712_ (
    .Y(_00770_),
    .A(\u_core.u_demapper.record_valid ),
    .B(_00769_)
  );
  sg13g2_inv_1 _04713_ (
    .Y(_00771_),
    .A(\u_core.u_record_fifo.fetch_ptr[6] )
  );
  sg13g2_inv_1 _04714_ (
    .Y(_00772_),
    .A(\u_core.u_record_fifo.fetch_ptr[5] )
  );
  sg13g2_inv_1 _04715_ (
    .Y(_00773_),
    .A(\u_core.u_record_fifo.fetch_ptr[3] )
  );
  sg13g2_nand3_1 _04716_ (
    .Y(_00774_),
    .A(\u_core.u_record_fifo.fetch_ptr[0] ),
    .B(\u_core.u_record_fifo.fetch_ptr[1] ),
    .C(\u_core.u_record_fifo.fetch_ptr[2] )
  );
  sg13g2_nor2_1 _04717_ (
    .Y(_00775_),
    .A(_00773_),
    .B(_00774_)
  );
  sg13g2_nand2_1 _04718_ (
    .Y(_00776_),
    .A(_00775_),
    .B(\u_core.u_record_fifo.fetch_ptr[4] )
  );
  sg13g2_or2_1 _04719_ (
    .X(_00777_),
    .A(_00772_),
    .B(_00776_)
  );
  sg13g2_nor2_1 _04720_ (
    .Y(_00778_),
    .A(_00771_),
    .B(_00777_)
  );
  sg13g2_xor2_1 _04721_ (
    .X(_00779_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[1] ),
    .B(\u_core.u_record_fifo.fetch_gray[1] )
  );
  sg13g2_inv_1 _04722_ (
    .Y(_00780_),
    .A(\u_core.u_record_fifo.fetch_gray[0] )
  );
  sg13g2_xnor2_1 _04723_ (
    .Y(_00781_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[0] ),
    .B(_00780_)
  );
  sg13g2_xnor2_1 _04724_ (
    .Y(_00782_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[8] ),
    .B(\u_core.u_record_fifo.fetch_gray[8] )
  );
  sg13g2_xnor2_1 _04725_ (
    .Y(_00783_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[6] ),
    .B(\u_core.u_record_fifo.fetch_gray[6] )
  );
  sg13g2_xnor2_1 _04726_ (
    .Y(_00784_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[7] ),
    .B(\u_core.u_record_fifo.fetch_gray[7] )
  );
  sg13g2_nand3_1 _04727_ (
    .Y(_00785_),
    .A(_00782_),
    .B(_00783_),
    .C(_00784_)
  );
  sg13g2_xnor2_1 _04728_ (
    .Y(_00786_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[2] ),
    .B(\u_core.u_record_fifo.fetch_gray[2] )
  );
  sg13g2_xnor2_1 _04729_ (
    .Y(_00787_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[3] ),
    .B(\u_core.u_record_fifo.fetch_gray[3] )
  );
  sg13g2_xnor2_1 _04730_ (
    .Y(_00788_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[4] ),
    .B(\u_core.u_record_fifo.fetch_gray[4] )
  );
  sg13g2_xnor2_1 _04731_ (
    .Y(_00789_),
    .A(\u_core.u_record_fifo.u_write_pointer_sync.q[5] ),
    .B(\u_core.u_record_fifo.fetch_gray[5] )
  );
  sg13g2_nand4_1 _04732_ (
    .Y(_00790_),
    .A(_00786_),
    .B(_00787_),
    .C(_00788_),
    .D(_00789_)
  );
  sg13g2_nor4_1 _04733_ (
    .Y(_00791_),
    .A(_00779_),
    .B(_00781_),
    .C(_00785_),
    .D(_00790_)
  );
  sg13g2_nand2_1 _04734_ (
    .Y(_00792_),
    .A(\u_core.u_serializer.u_ready_sync.q ),
    .B(\u_core.u_record_fifo.head_valid )
  );
  sg13g2_or3_1 _04735_ (
    .X(_00793_),
    .A(\u_core.u_serializer.byte_count[0] ),
    .B(\u_core.u_serializer.byte_count[1] ),
    .C(_00792_)
  );
  sg13g2_buf_2 _04736_ (
    .X(_00794_),
    .A(_00793_)
  );
  sg13g2_buf_2 _04737_ (
    .X(_00795_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_a21o_1 _04738_ (
    .X(_00796_),
    .A1(_00794_),
    .A2(\u_core.u_record_fifo.head_valid ),
    .B1(_00795_)
  );
  sg13g2_nor2_1 _04739_ (
    .Y(_00797_),
    .A(_00791_),
    .B(_00796_)
  );
  sg13g2_buf_2 _04740_ (
    .X(_00798_),
    .A(_00797_)
  );
  sg13g2_nand2_1 _04741_ (
    .Y(_00799_),
    .A(_00778_),
    .B(_00798_)
  );
  sg13g2_inv_1 _04742_ (
    .Y(_00800_),
    .A(_00770_)
  );
  sg13g2_inv_2 _04743_ (
    .Y(_00801_),
    .A(_00793_)
  );
  sg13g2_inv_1 _04744_ (
    .Y(_00802_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_inv_1 _04745_ (
    .Y(_00803_),
    .A(_00797_)
  );
  sg13g2_inv_1 _04746_ (
    .Y(_00810_),
    .A(\u_core.u_regfile.core_soft_reset )
  );
  sg13g2_nor2b_1 _04747_ (
    .Y(_00811_),
    .A(\u_core.u_regfile.access_addr[0] ),
    .B_N(\u_core.u_regfile.access_addr[1] )
  );
  sg13g2_nor2_1 _04748_ (
    .Y(_00812_),
    .A(\u_core.u_regfile.access_addr[3] ),
    .B(\u_core.u_regfile.access_addr[2] )
  );
  sg13g2_nand2_1 _04749_ (
    .Y(_00813_),
    .A(_00811_),
    .B(_00812_)
  );
  sg13g2_nor4_1 _04750_ (
    .Y(_00814_),
    .A(\u_core.u_regfile.access_addr[13] ),
    .B(\u_core.u_regfile.access_addr[14] ),
    .C(\u_core.u_regfile.access_addr[9] ),
    .D(\u_core.u_regfile.access_addr[10] )
  );
  sg13g2_nor3_1 _04751_ (
    .Y(_00815_),
    .A(\u_core.u_regfile.access_addr[8] ),
    .B(\u_core.u_regfile.access_addr[11] ),
    .C(\u_core.u_regfile.access_addr[12] )
  );
  sg13g2_nor2_1 _04752_ (
    .Y(_00816_),
    .A(\u_core.u_regfile.access_addr[5] ),
    .B(\u_core.u_regfile.access_addr[4] )
  );
  sg13g2_inv_1 _04753_ (
    .Y(_00817_),
    .A(_00816_)
  );
  sg13g2_nor2_1 _04754_ (
    .Y(_00818_),
    .A(\u_core.u_regfile.access_addr[6] ),
    .B(_00817_)
  );
  sg13g2_inv_1 _04755_ (
    .Y(_00819_),
    .A(\u_core.u_regfile.window_done_q[2] )
  );
  sg13g2_nand3_1 _04756_ (
    .Y(_00820_),
    .A(_00819_),
    .B(\u_core.u_regfile.nco_load_q[2] ),
    .C(\u_core.u_regfile.loop_running[2] )
  );
  sg13g2_inv_1 _04757_ (
    .Y(_00821_),
    .A(_00820_)
  );
  sg13g2_nor2_1 _04758_ (
    .Y(_00822_),
    .A(\u_core.u_regfile.loop_latency[16] ),
    .B(_00821_)
  );
  sg13g2_nand3_1 _04759_ (
    .Y(_00823_),
    .A(_00818_),
    .B(_00815_),
    .C(_00814_)
  );
  sg13g2_nor2_1 _04760_ (
    .Y(_00824_),
    .A(_00823_),
    .B(\u_core.u_regfile.access_addr[7] )
  );
  sg13g2_nor2b_1 _04761_ (
    .Y(_00825_),
    .A(_00813_),
    .B_N(_00824_)
  );
  sg13g2_nand2_1 _04762_ (
    .Y(_00826_),
    .A(_00825_),
    .B(\u_core.u_regfile.access_write )
  );
  sg13g2_o21ai_1 _04763_ (
    .Y(_00827_),
    .A1(\u_core.u_regfile.core_soft_reset ),
    .A2(_00826_),
    .B1(\u_core.u_fe_config_writer.reset_done )
  );
  sg13g2_nand2_1 _04764_ (
    .Y(_00828_),
    .A(_00824_),
    .B(\u_core.u_regfile.access_addr[3] )
  );
  sg13g2_nor2_1 _04765_ (
    .Y(_00829_),
    .A(_00828_),
    .B(\u_core.u_regfile.access_addr[2] )
  );
  sg13g2_nor2_1 _04766_ (
    .Y(_00830_),
    .A(\u_core.u_regfile.access_addr[0] ),
    .B(\u_core.u_regfile.access_addr[1] )
  );
  sg13g2_nand2_1 _04767_ (
    .Y(_00831_),
    .A(_00829_),
    .B(_00830_)
  );
  sg13g2_inv_1 _04768_ (
    .Y(_00832_),
    .A(_00831_)
  );
  sg13g2_nor2b_1 _04769_ (
    .Y(_00833_),
    .A(\u_core.u_regfile.fe_config_start ),
    .B_N(\u_core.u_fe_config_writer.reset_done )
  );
  sg13g2_nor2_1 _04770_ (
    .Y(_00834_),
    .A(\u_core.u_fe_config_writer.step[1] ),
    .B(\u_core.u_fe_config_writer.step[0] )
  );
  sg13g2_nand2_1 _04771_ (
    .Y(_00835_),
    .A(_00833_),
    .B(_00834_)
  );
  sg13g2_nand3_1 _04772_ (
    .Y(_00836_),
    .A(_00832_),
    .B(_00835_),
    .C(\u_core.u_regfile.access_write )
  );
  sg13g2_inv_1 _04773_ (
    .Y(_00837_),
    .A(\u_core.u_regfile.access_addr[12] )
  );
  sg13g2_nor4_1 _04774_ (
    .Y(_00838_),
    .A(\u_core.u_regfile.access_addr[11] ),
    .B(\u_core.u_regfile.access_addr[14] ),
    .C(\u_core.u_regfile.access_addr[13] ),
    .D(_00837_)
  );
  sg13g2_nor3_1 _04775_ (
    .Y(_00839_),
    .A(\u_core.u_regfile.access_addr[7] ),
    .B(\u_core.u_regfile.access_addr[3] ),
    .C(_00818_)
  );
  sg13g2_inv_1 _04776_ (
    .Y(_00840_),
    .A(_00830_)
  );
  sg13g2_a22oi_1 _04777_ (
    .Y(_00841_),
    .A1(_00840_),
    .A2(\u_core.u_regfile.access_addr[2] ),
    .B1(\u_core.u_regfile.access_addr[6] ),
    .B2(_00817_)
  );
  sg13g2_and4_1 _04778_ (
    .X(_00842_),
    .A(_00839_),
    .B(_00815_),
    .C(_00841_),
    .D(_00814_)
  );
  sg13g2_inv_1 _04779_ (
    .Y(_00843_),
    .A(\u_core.u_demapper.job_slots[29] )
  );
  sg13g2_inv_1 _04780_ (
    .Y(_00844_),
    .A(\u_core.u_demapper.job_slots[35] )
  );
  sg13g2_inv_1 _04781_ (
    .Y(_00845_),
    .A(\u_core.u_demapper.job_slots[31] )
  );
  sg13g2_inv_1 _04782_ (
    .Y(_00846_),
    .A(\u_core.u_demapper.job_slots[30] )
  );
  sg13g2_a22oi_1 _04783_ (
    .Y(_00847_),
    .A1(_00845_),
    .A2(\u_core.u_demapper.job_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[24] ),
    .B2(_00846_)
  );
  sg13g2_inv_1 _04784_ (
    .Y(_00848_),
    .A(\u_core.u_demapper.job_slots[26] )
  );
  sg13g2_inv_1 _04785_ (
    .Y(_00849_),
    .A(\u_core.u_demapper.job_slots[25] )
  );
  sg13g2_a22oi_1 _04786_ (
    .Y(_00850_),
    .A1(_00848_),
    .A2(\u_core.u_demapper.job_slots[32] ),
    .B1(\u_core.u_demapper.job_slots[31] ),
    .B2(_00849_)
  );
  sg13g2_inv_1 _04787_ (
    .Y(_00851_),
    .A(_00850_)
  );
  sg13g2_inv_1 _04788_ (
    .Y(_00852_),
    .A(\u_core.u_demapper.job_slots[33] )
  );
  sg13g2_inv_1 _04789_ (
    .Y(_00853_),
    .A(\u_core.u_demapper.job_slots[32] )
  );
  sg13g2_a22oi_1 _04790_ (
    .Y(_00854_),
    .A1(_00852_),
    .A2(\u_core.u_demapper.job_slots[27] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_00853_)
  );
  sg13g2_o21ai_1 _04791_ (
    .Y(_00855_),
    .A1(_00847_),
    .A2(_00851_),
    .B1(_00854_)
  );
  sg13g2_inv_1 _04792_ (
    .Y(_00856_),
    .A(\u_core.u_demapper.job_slots[28] )
  );
  sg13g2_inv_1 _04793_ (
    .Y(_00857_),
    .A(\u_core.u_demapper.job_slots[27] )
  );
  sg13g2_a22oi_1 _04794_ (
    .Y(_00858_),
    .A1(_00856_),
    .A2(\u_core.u_demapper.job_slots[34] ),
    .B1(\u_core.u_demapper.job_slots[33] ),
    .B2(_00857_)
  );
  sg13g2_inv_1 _04795_ (
    .Y(_00859_),
    .A(\u_core.u_demapper.job_slots[34] )
  );
  sg13g2_nor2b_1 _04796_ (
    .Y(_00860_),
    .A(_00856_),
    .B_N(_00859_)
  );
  sg13g2_a221oi_1 _04797_ (
    .Y(_00861_),
    .A1(_00844_),
    .A2(\u_core.u_demapper.job_slots[29] ),
    .B1(_00855_),
    .B2(_00858_),
    .C1(_00860_)
  );
  sg13g2_inv_1 _04798_ (
    .Y(_00862_),
    .A(\u_core.u_demapper.job_slots[30] )
  );
  sg13g2_o21ai_1 _04799_ (
    .Y(_00863_),
    .A1(\u_core.u_demapper.job_slots[24] ),
    .A2(_00862_),
    .B1(_00858_)
  );
  sg13g2_or2_1 _04800_ (
    .X(_00864_),
    .A(_00851_),
    .B(_00863_)
  );
  sg13g2_a22oi_1 _04801_ (
    .Y(_00865_),
    .A1(_00843_),
    .A2(\u_core.u_demapper.job_slots[35] ),
    .B1(_00861_),
    .B2(_00864_)
  );
  sg13g2_inv_1 _04802_ (
    .Y(_00866_),
    .A(_00842_)
  );
  sg13g2_buf_2 _04803_ (
    .X(_00867_),
    .A(_00842_)
  );
  sg13g2_or2_1 _04804_ (
    .X(_00868_),
    .A(_00838_),
    .B(_00867_)
  );
  sg13g2_nor2b_1 _04805_ (
    .Y(_00869_),
    .A(\u_core.u_regfile.access_addr[5] ),
    .B_N(\u_core.u_regfile.access_addr[4] )
  );
  sg13g2_inv_1 _04806_ (
    .Y(_00870_),
    .A(_00869_)
  );
  sg13g2_or3_1 _04807_ (
    .X(_00871_),
    .A(\u_core.u_regfile.slip_pending_q[0] ),
    .B(\u_core.u_regfile.slip_sent[0] ),
    .C(_00870_)
  );
  sg13g2_nor2b_1 _04808_ (
    .Y(_00872_),
    .A(\u_core.u_regfile.access_addr[4] ),
    .B_N(\u_core.u_regfile.access_addr[5] )
  );
  sg13g2_inv_1 _04809_ (
    .Y(_00873_),
    .A(_00872_)
  );
  sg13g2_or3_1 _04810_ (
    .X(_00874_),
    .A(\u_core.u_regfile.slip_pending_q[1] ),
    .B(\u_core.u_regfile.slip_sent[1] ),
    .C(_00873_)
  );
  sg13g2_or3_1 _04811_ (
    .X(_00875_),
    .A(\u_core.u_regfile.slip_pending_q[3] ),
    .B(\u_core.u_regfile.slip_sent[3] ),
    .C(_00817_)
  );
  sg13g2_nand2_1 _04812_ (
    .Y(_00876_),
    .A(\u_core.u_regfile.access_addr[4] ),
    .B(\u_core.u_regfile.access_addr[5] )
  );
  sg13g2_or3_1 _04813_ (
    .X(_00877_),
    .A(\u_core.u_regfile.slip_pending_q[2] ),
    .B(\u_core.u_regfile.slip_sent[2] ),
    .C(_00876_)
  );
  sg13g2_nand4_1 _04814_ (
    .Y(_00878_),
    .A(_00871_),
    .B(_00874_),
    .C(_00875_),
    .D(_00877_)
  );
  sg13g2_inv_1 _04815_ (
    .Y(_00879_),
    .A(_00878_)
  );
  sg13g2_nor2b_1 _04816_ (
    .Y(_00880_),
    .A(\u_core.u_regfile.access_addr[3] ),
    .B_N(\u_core.u_regfile.access_addr[2] )
  );
  sg13g2_and4_1 _04817_ (
    .X(_00881_),
    .A(_00867_),
    .B(_00880_),
    .C(_00830_),
    .D(\u_core.u_regfile.access_write )
  );
  sg13g2_a22oi_1 _04818_ (
    .Y(_00882_),
    .A1(_00868_),
    .A2(\u_core.u_regfile.core_soft_reset ),
    .B1(_00879_),
    .B2(_00881_)
  );
  sg13g2_nor4_1 _04819_ (
    .Y(_00883_),
    .A(\u_core.u_regfile.access_wdata[8] ),
    .B(\u_core.u_regfile.access_wdata[9] ),
    .C(\u_core.u_regfile.access_wdata[10] ),
    .D(\u_core.u_regfile.access_wdata[11] )
  );
  sg13g2_nor4_1 _04820_ (
    .Y(_00884_),
    .A(\u_core.u_regfile.access_wdata[16] ),
    .B(\u_core.u_regfile.access_wdata[17] ),
    .C(\u_core.u_regfile.access_wdata[18] ),
    .D(\u_core.u_regfile.access_wdata[19] )
  );
  sg13g2_nor4_1 _04821_ (
    .Y(_00885_),
    .A(\u_core.u_regfile.access_wdata[12] ),
    .B(\u_core.u_regfile.access_wdata[13] ),
    .C(\u_core.u_regfile.access_wdata[14] ),
    .D(\u_core.u_regfile.access_wdata[15] )
  );
  sg13g2_nor2_1 _04822_ (
    .Y(_00886_),
    .A(\u_core.u_regfile.access_wdata[6] ),
    .B(\u_core.u_regfile.access_wdata[7] )
  );
  sg13g2_and4_1 _04823_ (
    .X(_00887_),
    .A(_00883_),
    .B(_00884_),
    .C(_00885_),
    .D(_00886_)
  );
  sg13g2_nor4_1 _04824_ (
    .Y(_00888_),
    .A(\u_core.u_regfile.access_wdata[24] ),
    .B(\u_core.u_regfile.access_wdata[25] ),
    .C(\u_core.u_regfile.access_wdata[26] ),
    .D(\u_core.u_regfile.access_wdata[27] )
  );
  sg13g2_nor4_1 _04825_ (
    .Y(_00889_),
    .A(\u_core.u_regfile.access_wdata[20] ),
    .B(\u_core.u_regfile.access_wdata[21] ),
    .C(\u_core.u_regfile.access_wdata[22] ),
    .D(\u_core.u_regfile.access_wdata[23] )
  );
  sg13g2_nor4_1 _04826_ (
    .Y(_00890_),
    .A(\u_core.u_regfile.access_wdata[28] ),
    .B(\u_core.u_regfile.access_wdata[29] ),
    .C(\u_core.u_regfile.access_wdata[30] ),
    .D(\u_core.u_regfile.access_wdata[31] )
  );
  sg13g2_nor3_1 _04827_ (
    .Y(_00891_),
    .A(\u_core.u_regfile.access_wdata[5] ),
    .B(\u_core.u_regfile.access_wdata[4] ),
    .C(\u_core.u_regfile.access_wdata[3] )
  );
  sg13g2_inv_1 _04828_ (
    .Y(_00892_),
    .A(\u_core.u_regfile.access_wdata[1] )
  );
  sg13g2_inv_1 _04829_ (
    .Y(_00893_),
    .A(\u_core.u_regfile.access_wdata[0] )
  );
  sg13g2_inv_1 _04830_ (
    .Y(_00894_),
    .A(\u_core.u_regfile.access_wdata[2] )
  );
  sg13g2_nand4_1 _04831_ (
    .Y(_00895_),
    .A(_00891_),
    .B(_00892_),
    .C(_00893_),
    .D(_00894_)
  );
  sg13g2_inv_1 _04832_ (
    .Y(_00896_),
    .A(_00892_)
  );
  sg13g2_inv_1 _04833_ (
    .Y(_00897_),
    .A(_00893_)
  );
  sg13g2_nand3_1 _04834_ (
    .Y(_00898_),
    .A(_00896_),
    .B(\u_core.u_regfile.access_wdata[2] ),
    .C(_00897_)
  );
  sg13g2_and2_1 _04835_ (
    .X(_00899_),
    .A(_00889_),
    .B(_00888_)
  );
  sg13g2_nand4_1 _04836_ (
    .Y(_00900_),
    .A(_00890_),
    .B(_00887_),
    .C(_00895_),
    .D(_00899_)
  );
  sg13g2_nand3b_1 _04837_ (
    .Y(_00901_),
    .A_N(_00900_),
    .B(_00898_),
    .C(_00891_)
  );
  sg13g2_nand2b_1 _04838_ (
    .Y(_00902_),
    .A_N(_00826_),
    .B(_00901_)
  );
  sg13g2_nand3_1 _04839_ (
    .Y(_00903_),
    .A(_00836_),
    .B(_00882_),
    .C(_00902_)
  );
  sg13g2_nor2_1 _04840_ (
    .Y(_00904_),
    .A(_00827_),
    .B(_00903_)
  );
  sg13g2_o21ai_1 _04841_ (
    .Y(_00905_),
    .A1(\u_core.u_regfile.access_addr[1] ),
    .A2(\u_core.u_regfile.access_addr[2] ),
    .B1(\u_core.u_regfile.access_addr[3] )
  );
  sg13g2_a21oi_1 _04842_ (
    .Y(_00906_),
    .A1(_00824_),
    .A2(_00905_),
    .B1(_00868_)
  );
  sg13g2_a21oi_1 _04843_ (
    .Y(_00907_),
    .A1(_00881_),
    .A2(_00900_),
    .B1(_00906_)
  );
  sg13g2_nand2_1 _04844_ (
    .Y(_00908_),
    .A(_00904_),
    .B(_00907_)
  );
  sg13g2_inv_1 _04845_ (
    .Y(_00909_),
    .A(\u_core.u_regfile.state[0] )
  );
  sg13g2_or2_1 _04846_ (
    .X(_00910_),
    .A(\u_core.u_regfile.state[1] ),
    .B(_00909_)
  );
  sg13g2_nor2_1 _04847_ (
    .Y(_00911_),
    .A(_00908_),
    .B(_00910_)
  );
  sg13g2_nand2_1 _04848_ (
    .Y(_00912_),
    .A(_00911_),
    .B(\u_core.u_regfile.access_write )
  );
  sg13g2_nand3_1 _04849_ (
    .Y(_00913_),
    .A(_00812_),
    .B(\u_core.u_regfile.access_addr[0] ),
    .C(\u_core.u_regfile.access_addr[1] )
  );
  sg13g2_nor2b_1 _04850_ (
    .Y(_00914_),
    .A(_00913_),
    .B_N(_00824_)
  );
  sg13g2_nor2b_1 _04851_ (
    .Y(_00915_),
    .A(_00912_),
    .B_N(_00914_)
  );
  sg13g2_inv_1 _04852_ (
    .Y(_00916_),
    .A(_00915_)
  );
  sg13g2_buf_1 _04853_ (
    .X(_00917_),
    .A(_00916_)
  );
  sg13g2_buf_1 _04854_ (
    .X(_00918_),
    .A(_00915_)
  );
  sg13g2_a22oi_1 _04855_ (
    .Y(_00919_),
    .A1(_00916_),
    .A2(\u_core.u_regfile.cfg_ki[0] ),
    .B1(\u_core.u_regfile.access_wdata[8] ),
    .B2(_00918_)
  );
  sg13g2_inv_1 _04856_ (
    .Y(_00920_),
    .A(_00919_)
  );
  sg13g2_a22oi_1 _04857_ (
    .Y(_00922_),
    .A1(_00916_),
    .A2(_00740_),
    .B1(\u_core.u_regfile.access_wdata[9] ),
    .B2(_00918_)
  );
  sg13g2_a22oi_1 _04858_ (
    .Y(_00923_),
    .A1(_00916_),
    .A2(_00741_),
    .B1(\u_core.u_regfile.access_wdata[10] ),
    .B2(_00918_)
  );
  sg13g2_a22oi_1 _04859_ (
    .Y(_00924_),
    .A1(_00916_),
    .A2(\u_core.u_regfile.cfg_ki[3] ),
    .B1(\u_core.u_regfile.access_wdata[11] ),
    .B2(_00918_)
  );
  sg13g2_inv_1 _04860_ (
    .Y(_00925_),
    .A(_00924_)
  );
  sg13g2_nor2_1 _04861_ (
    .Y(_00926_),
    .A(\u_core.u_regfile.access_write ),
    .B(_00908_)
  );
  sg13g2_nand2_1 _04862_ (
    .Y(_00927_),
    .A(_00911_),
    .B(_00926_)
  );
  sg13g2_nor2b_1 _04863_ (
    .Y(_00928_),
    .A(_00927_),
    .B_N(_00838_)
  );
  sg13g2_inv_1 _04864_ (
    .Y(_00929_),
    .A(_00928_)
  );
  sg13g2_a22oi_1 _04865_ (
    .Y(_00930_),
    .A1(_00929_),
    .A2(\u_core.u_regfile.diag_addr[0] ),
    .B1(\u_core.u_regfile.access_addr[0] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04866_ (
    .Y(_00931_),
    .A(_00930_)
  );
  sg13g2_a22oi_1 _04867_ (
    .Y(_00932_),
    .A1(_00929_),
    .A2(\u_core.u_regfile.diag_addr[1] ),
    .B1(\u_core.u_regfile.access_addr[1] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04868_ (
    .Y(_00933_),
    .A(_00932_)
  );
  sg13g2_a22oi_1 _04869_ (
    .Y(_00934_),
    .A1(_00929_),
    .A2(\u_core.u_regfile.diag_addr[2] ),
    .B1(\u_core.u_regfile.access_addr[2] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04870_ (
    .Y(_00935_),
    .A(_00934_)
  );
  sg13g2_a22oi_1 _04871_ (
    .Y(_00936_),
    .A1(_00929_),
    .A2(\u_core.u_regfile.diag_addr[3] ),
    .B1(\u_core.u_regfile.access_addr[3] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04872_ (
    .Y(_00937_),
    .A(_00936_)
  );
  sg13g2_buf_1 _04873_ (
    .X(_00938_),
    .A(_00928_)
  );
  sg13g2_buf_2 _04874_ (
    .X(_00939_),
    .A(_00938_)
  );
  sg13g2_buf_2 _04875_ (
    .X(_00940_),
    .A(_00929_)
  );
  sg13g2_a22oi_1 _04876_ (
    .Y(_00941_),
    .A1(_00940_),
    .A2(\u_core.u_regfile.diag_addr[4] ),
    .B1(\u_core.u_regfile.access_addr[4] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04877_ (
    .Y(_00942_),
    .A(_00941_)
  );
  sg13g2_a22oi_1 _04878_ (
    .Y(_00943_),
    .A1(_00940_),
    .A2(\u_core.u_regfile.diag_addr[5] ),
    .B1(\u_core.u_regfile.access_addr[5] ),
    .B2(_00939_)
  );
  sg13g2_inv_1 _04879_ (
    .Y(_00944_),
    .A(_00943_)
  );
  sg13g2_a22oi_1 _04880_ (
    .Y(_00945_),
    .A1(_00929_),
    .A2(\u_core.u_regfile.diag_addr[6] ),
    .B1(\u_core.u_regfile.access_addr[6] ),
    .B2(_00939_)
  );
  sg13g2_inv_1 _04881_ (
    .Y(_00946_),
    .A(_00945_)
  );
  sg13g2_a22oi_1 _04882_ (
    .Y(_00947_),
    .A1(_00940_),
    .A2(\u_core.u_regfile.diag_addr[7] ),
    .B1(\u_core.u_regfile.access_addr[7] ),
    .B2(_00939_)
  );
  sg13g2_inv_1 _04883_ (
    .Y(_00948_),
    .A(_00947_)
  );
  sg13g2_a22oi_1 _04884_ (
    .Y(_00949_),
    .A1(_00940_),
    .A2(\u_core.u_regfile.diag_addr[8] ),
    .B1(\u_core.u_regfile.access_addr[8] ),
    .B2(_00928_)
  );
  sg13g2_inv_1 _04885_ (
    .Y(_00950_),
    .A(_00949_)
  );
  sg13g2_and2_1 _04886_ (
    .X(_00951_),
    .A(_00881_),
    .B(_00911_)
  );
  sg13g2_inv_1 _04887_ (
    .Y(_00952_),
    .A(_00951_)
  );
  sg13g2_a22oi_1 _04888_ (
    .Y(_00953_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[0] ),
    .B1(_00897_),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04889_ (
    .Y(_00954_),
    .A(_00953_)
  );
  sg13g2_a22oi_1 _04890_ (
    .Y(_00955_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[1] ),
    .B1(_00896_),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04891_ (
    .Y(_00956_),
    .A(_00955_)
  );
  sg13g2_a22oi_1 _04892_ (
    .Y(_00957_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[2] ),
    .B1(\u_core.u_regfile.access_wdata[2] ),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04893_ (
    .Y(_00958_),
    .A(_00957_)
  );
  sg13g2_a22oi_1 _04894_ (
    .Y(_00959_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[3] ),
    .B1(\u_core.u_regfile.access_wdata[3] ),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04895_ (
    .Y(_00960_),
    .A(_00959_)
  );
  sg13g2_a22oi_1 _04896_ (
    .Y(_00961_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[4] ),
    .B1(\u_core.u_regfile.access_wdata[4] ),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04897_ (
    .Y(_00962_),
    .A(_00961_)
  );
  sg13g2_buf_1 _04898_ (
    .X(_00963_),
    .A(_00952_)
  );
  sg13g2_a22oi_1 _04899_ (
    .Y(_00964_),
    .A1(_00952_),
    .A2(\u_core.u_regfile.cfg_slip[5] ),
    .B1(\u_core.u_regfile.access_wdata[5] ),
    .B2(_00951_)
  );
  sg13g2_inv_1 _04900_ (
    .Y(_00965_),
    .A(_00964_)
  );
  sg13g2_or2_1 _04901_ (
    .X(_00966_),
    .A(\u_core.u_demapper.hold[9] ),
    .B(\u_core.u_demapper.hold[10] )
  );
  sg13g2_nor2_1 _04902_ (
    .Y(_00967_),
    .A(\u_core.u_demapper.hold[11] ),
    .B(_00966_)
  );
  sg13g2_and2_1 _04903_ (
    .X(_00968_),
    .A(_00967_),
    .B(\u_core.u_demapper.lane_valid[3] )
  );
  sg13g2_inv_1 _04904_ (
    .Y(_00969_),
    .A(_00012_)
  );
  sg13g2_or2_1 _04905_ (
    .X(_00970_),
    .A(\u_core.u_demapper.hold[0] ),
    .B(\u_core.u_demapper.hold[1] )
  );
  sg13g2_nor2_1 _04906_ (
    .Y(_00971_),
    .A(\u_core.u_demapper.hold[2] ),
    .B(_00970_)
  );
  sg13g2_and2_1 _04907_ (
    .X(_00972_),
    .A(_00971_),
    .B(\u_core.u_demapper.lane_valid[0] )
  );
  sg13g2_a22oi_1 _04908_ (
    .Y(_00973_),
    .A1(_00968_),
    .A2(_00012_),
    .B1(_00969_),
    .B2(_00972_)
  );
  sg13g2_inv_1 _04909_ (
    .Y(_00974_),
    .A(_00973_)
  );
  sg13g2_inv_1 _04910_ (
    .Y(_00975_),
    .A(_00013_)
  );
  sg13g2_or2_1 _04911_ (
    .X(_00976_),
    .A(\u_core.u_demapper.hold[6] ),
    .B(\u_core.u_demapper.hold[7] )
  );
  sg13g2_nor2_1 _04912_ (
    .Y(_00977_),
    .A(\u_core.u_demapper.hold[8] ),
    .B(_00976_)
  );
  sg13g2_and2_1 _04913_ (
    .X(_00978_),
    .A(_00977_),
    .B(\u_core.u_demapper.lane_valid[2] )
  );
  sg13g2_or2_1 _04914_ (
    .X(_00979_),
    .A(\u_core.u_demapper.hold[3] ),
    .B(\u_core.u_demapper.hold[4] )
  );
  sg13g2_nor2_1 _04915_ (
    .Y(_00980_),
    .A(\u_core.u_demapper.hold[5] ),
    .B(_00979_)
  );
  sg13g2_and2_1 _04916_ (
    .X(_00981_),
    .A(_00980_),
    .B(\u_core.u_demapper.lane_valid[1] )
  );
  sg13g2_a22oi_1 _04917_ (
    .Y(_00982_),
    .A1(_00978_),
    .A2(_00969_),
    .B1(_00012_),
    .B2(_00981_)
  );
  sg13g2_inv_1 _04918_ (
    .Y(_00983_),
    .A(_00982_)
  );
  sg13g2_a22oi_1 _04919_ (
    .Y(_00984_),
    .A1(_00974_),
    .A2(_00975_),
    .B1(_00013_),
    .B2(_00983_)
  );
  sg13g2_a22oi_1 _04920_ (
    .Y(_00985_),
    .A1(_00968_),
    .A2(_00969_),
    .B1(_00012_),
    .B2(_00978_)
  );
  sg13g2_a22oi_1 _04921_ (
    .Y(_00986_),
    .A1(_00972_),
    .A2(_00012_),
    .B1(_00969_),
    .B2(_00981_)
  );
  sg13g2_o21ai_1 _04922_ (
    .Y(_00987_),
    .A1(_00986_),
    .A2(_00013_),
    .B1(_00984_)
  );
  sg13g2_inv_1 _04923_ (
    .Y(_00988_),
    .A(_00987_)
  );
  sg13g2_a22oi_1 _04924_ (
    .Y(_00989_),
    .A1(_00974_),
    .A2(_00013_),
    .B1(_00975_),
    .B2(_00983_)
  );
  sg13g2_o21ai_1 _04925_ (
    .Y(_00990_),
    .A1(_00975_),
    .A2(_00985_),
    .B1(_00988_)
  );
  sg13g2_nor2b_1 _04926_ (
    .Y(_00991_),
    .A(_00990_),
    .B_N(_00989_)
  );
  sg13g2_nor2_1 _04927_ (
    .Y(_00992_),
    .A(_00990_),
    .B(_00989_)
  );
  sg13g2_a22oi_1 _04928_ (
    .Y(_00993_),
    .A1(_00975_),
    .A2(_00012_),
    .B1(_00013_),
    .B2(_00969_)
  );
  sg13g2_or3_1 _04929_ (
    .X(_00994_),
    .A(_00975_),
    .B(_00985_),
    .C(_00983_)
  );
  sg13g2_o21ai_1 _04930_ (
    .Y(_00995_),
    .A1(_00993_),
    .A2(_00984_),
    .B1(_00994_)
  );
  sg13g2_a221oi_1 _04931_ (
    .Y(_00996_),
    .A1(_00991_),
    .A2(_00975_),
    .B1(_00992_),
    .B2(_00993_),
    .C1(_00995_)
  );
  sg13g2_inv_1 _04932_ (
    .Y(_00997_),
    .A(_00996_)
  );
  sg13g2_nor2b_1 _04933_ (
    .Y(_00998_),
    .A(_00992_),
    .B_N(_00984_)
  );
  sg13g2_xnor2_1 _04934_ (
    .Y(_00999_),
    .A(_00012_),
    .B(_00998_)
  );
  sg13g2_nand3_1 _04935_ (
    .Y(_01000_),
    .A(_00986_),
    .B(_00985_),
    .C(_00991_)
  );
  sg13g2_nor2_1 _04936_ (
    .Y(_01001_),
    .A(\u_core.u_demapper.look_k[0] ),
    .B(\u_core.u_demapper.look_k[1] )
  );
  sg13g2_xnor2_1 _04937_ (
    .Y(_01002_),
    .A(\u_core.u_demapper.look_k[2] ),
    .B(\u_core.u_demapper.look_entry[2] )
  );
  sg13g2_xor2_1 _04938_ (
    .X(_01003_),
    .A(_01001_),
    .B(_01002_)
  );
  sg13g2_inv_1 _04939_ (
    .Y(_01004_),
    .A(\u_core.u_demapper.look_entry[0] )
  );
  sg13g2_xnor2_1 _04940_ (
    .Y(_01005_),
    .A(\u_core.u_demapper.look_k[1] ),
    .B(\u_core.u_demapper.look_entry[1] )
  );
  sg13g2_nor3_1 _04941_ (
    .Y(_01006_),
    .A(\u_core.u_demapper.look_k[0] ),
    .B(_01004_),
    .C(_01005_)
  );
  sg13g2_nand3_1 _04942_ (
    .Y(_01007_),
    .A(_01005_),
    .B(_01004_),
    .C(\u_core.u_demapper.look_k[0] )
  );
  sg13g2_nand2b_1 _04943_ (
    .Y(_01008_),
    .A_N(_01006_),
    .B(_01007_)
  );
  sg13g2_inv_1 _04944_ (
    .Y(_01009_),
    .A(\u_core.u_demapper.look_entry[1] )
  );
  sg13g2_nand3_1 _04945_ (
    .Y(_01010_),
    .A(_01009_),
    .B(\u_core.u_demapper.look_entry[2] ),
    .C(\u_core.u_demapper.look_entry[0] )
  );
  sg13g2_inv_1 _04946_ (
    .Y(_01011_),
    .A(_01010_)
  );
  sg13g2_a21oi_1 _04947_ (
    .Y(_01012_),
    .A1(_01003_),
    .A2(_01008_),
    .B1(_01011_)
  );
  sg13g2_nand2_1 _04948_ (
    .Y(_01013_),
    .A(_01012_),
    .B(\u_core.u_demapper.look_valid )
  );
  sg13g2_inv_1 _04949_ (
    .Y(_01014_),
    .A(_01013_)
  );
  sg13g2_nand2_1 _04950_ (
    .Y(_01015_),
    .A(_01014_),
    .B(\u_core.u_demapper.job_valid )
  );
  sg13g2_and2_1 _04951_ (
    .X(_01016_),
    .A(_01000_),
    .B(_01015_)
  );
  sg13g2_inv_1 _04952_ (
    .Y(_01017_),
    .A(_01016_)
  );
  sg13g2_buf_2 _04953_ (
    .X(_01018_),
    .A(_01016_)
  );
  sg13g2_nand2_1 _04954_ (
    .Y(_01019_),
    .A(_00999_),
    .B(_01018_)
  );
  sg13g2_nor2_1 _04955_ (
    .Y(_01020_),
    .A(_01019_),
    .B(_00997_)
  );
  sg13g2_buf_2 _04956_ (
    .X(_01021_),
    .A(_01020_)
  );
  sg13g2_buf_2 _04957_ (
    .X(_01022_),
    .A(_01021_)
  );
  sg13g2_nor2_1 _04958_ (
    .Y(_01023_),
    .A(_01017_),
    .B(_00999_)
  );
  sg13g2_nand2_1 _04959_ (
    .Y(_01024_),
    .A(_01023_),
    .B(_00996_)
  );
  sg13g2_inv_1 _04960_ (
    .Y(_01025_),
    .A(_01024_)
  );
  sg13g2_nand2_1 _04961_ (
    .Y(_01026_),
    .A(_00997_),
    .B(_01018_)
  );
  sg13g2_nor2_1 _04962_ (
    .Y(_01027_),
    .A(_01019_),
    .B(_01026_)
  );
  sg13g2_buf_2 _04963_ (
    .X(_01028_),
    .A(_01027_)
  );
  sg13g2_buf_2 _04964_ (
    .X(_01029_),
    .A(_01028_)
  );
  sg13g2_nand2_1 _04965_ (
    .Y(_01030_),
    .A(_01023_),
    .B(_00997_)
  );
  sg13g2_inv_1 _04966_ (
    .Y(_01031_),
    .A(_01030_)
  );
  sg13g2_a22oi_1 _04967_ (
    .Y(_01032_),
    .A1(_00916_),
    .A2(_00737_),
    .B1(_00897_),
    .B2(_00918_)
  );
  sg13g2_a22oi_1 _04968_ (
    .Y(_01033_),
    .A1(_00916_),
    .A2(_00738_),
    .B1(_00896_),
    .B2(_00915_)
  );
  sg13g2_nand2_1 _04969_ (
    .Y(_01034_),
    .A(\u_core.u_regfile.cfg_kp[2] ),
    .B(_00917_)
  );
  sg13g2_o21ai_1 _04970_ (
    .Y(_01035_),
    .A1(_00894_),
    .A2(_00917_),
    .B1(_01034_)
  );
  sg13g2_a22oi_1 _04971_ (
    .Y(_01036_),
    .A1(_00917_),
    .A2(_00739_),
    .B1(\u_core.u_regfile.access_wdata[3] ),
    .B2(_00915_)
  );
  sg13g2_nand2b_1 _04972_ (
    .Y(_01037_),
    .A_N(_00912_),
    .B(_00825_)
  );
  sg13g2_inv_1 _04973_ (
    .Y(_01038_),
    .A(_01037_)
  );
  sg13g2_a22oi_1 _04974_ (
    .Y(_01039_),
    .A1(_01037_),
    .A2(\u_core.u_regfile.cfg_k[0] ),
    .B1(\u_core.u_regfile.access_wdata[0] ),
    .B2(_01038_)
  );
  sg13g2_inv_1 _04975_ (
    .Y(_01040_),
    .A(_01039_)
  );
  sg13g2_a22oi_1 _04976_ (
    .Y(_01041_),
    .A1(_01037_),
    .A2(\u_core.u_regfile.cfg_k[1] ),
    .B1(\u_core.u_regfile.access_wdata[1] ),
    .B2(_01038_)
  );
  sg13g2_inv_1 _04977_ (
    .Y(_01042_),
    .A(_01041_)
  );
  sg13g2_a22oi_1 _04978_ (
    .Y(_01043_),
    .A1(_01037_),
    .A2(_00736_),
    .B1(\u_core.u_regfile.access_wdata[2] ),
    .B2(_01038_)
  );
  sg13g2_nor3_1 _04979_ (
    .Y(_01044_),
    .A(\u_core.u_regfile.access_addr[9] ),
    .B(\u_core.u_regfile.access_addr[10] ),
    .C(_00940_)
  );
  sg13g2_nand2_1 _04980_ (
    .Y(_01045_),
    .A(_00939_),
    .B(\u_core.u_regfile.access_addr[9] )
  );
  sg13g2_nor2_1 _04981_ (
    .Y(_01046_),
    .A(\u_core.u_regfile.access_addr[10] ),
    .B(_01045_)
  );
  sg13g2_nand2_1 _04982_ (
    .Y(_01047_),
    .A(_00939_),
    .B(\u_core.u_regfile.access_addr[10] )
  );
  sg13g2_nor2_1 _04983_ (
    .Y(_01048_),
    .A(\u_core.u_regfile.access_addr[9] ),
    .B(_01047_)
  );
  sg13g2_nor2b_1 _04984_ (
    .Y(_01049_),
    .A(_01045_),
    .B_N(\u_core.u_regfile.access_addr[10] )
  );
  sg13g2_and2_1 _04985_ (
    .X(_01050_),
    .A(_00824_),
    .B(_00880_)
  );
  sg13g2_and2_1 _04986_ (
    .X(_01051_),
    .A(_01050_),
    .B(_00830_)
  );
  sg13g2_nand2b_1 _04987_ (
    .Y(_01052_),
    .A_N(_00912_),
    .B(_01051_)
  );
  sg13g2_inv_1 _04988_ (
    .Y(_01053_),
    .A(_01052_)
  );
  sg13g2_a22oi_1 _04989_ (
    .Y(_01054_),
    .A1(_01052_),
    .A2(\u_core.u_regfile.cfg_freeze[0] ),
    .B1(\u_core.u_regfile.access_wdata[0] ),
    .B2(_01053_)
  );
  sg13g2_inv_1 _04990_ (
    .Y(_01055_),
    .A(_01054_)
  );
  sg13g2_a22oi_1 _04991_ (
    .Y(_01056_),
    .A1(_01052_),
    .A2(\u_core.u_regfile.cfg_freeze[1] ),
    .B1(\u_core.u_regfile.access_wdata[1] ),
    .B2(_01053_)
  );
  sg13g2_inv_1 _04992_ (
    .Y(_01057_),
    .A(_01056_)
  );
  sg13g2_a22oi_1 _04993_ (
    .Y(_01058_),
    .A1(_01052_),
    .A2(\u_core.u_regfile.cfg_freeze[2] ),
    .B1(\u_core.u_regfile.access_wdata[2] ),
    .B2(_01053_)
  );
  sg13g2_inv_1 _04994_ (
    .Y(_01059_),
    .A(_01058_)
  );
  sg13g2_a22oi_1 _04995_ (
    .Y(_01060_),
    .A1(_01052_),
    .A2(\u_core.u_regfile.cfg_freeze[3] ),
    .B1(\u_core.u_regfile.access_wdata[3] ),
    .B2(_01053_)
  );
  sg13g2_inv_1 _04996_ (
    .Y(_01061_),
    .A(_01060_)
  );
  sg13g2_nor2_1 _04997_ (
    .Y(_01062_),
    .A(_00870_),
    .B(_00963_)
  );
  sg13g2_nor2_1 _04998_ (
    .Y(_01063_),
    .A(_00873_),
    .B(_00963_)
  );
  sg13g2_nor2_1 _04999_ (
    .Y(_01064_),
    .A(_00876_),
    .B(_00963_)
  );
  sg13g2_nor2_1 _05000_ (
    .Y(_01065_),
    .A(_00817_),
    .B(_00963_)
  );
  sg13g2_inv_1 _05001_ (
    .Y(_01066_),
    .A(\u_core.u_regfile.u_request_sync.q )
  );
  sg13g2_xnor2_1 _05002_ (
    .Y(_01067_),
    .A(\u_core.u_regfile.request_ref ),
    .B(_01066_)
  );
  sg13g2_nor2_1 _05003_ (
    .Y(_01068_),
    .A(\u_core.u_regfile.state[0] ),
    .B(\u_core.u_regfile.state[1] )
  );
  sg13g2_nand2_1 _05004_ (
    .Y(_01069_),
    .A(_00757_),
    .B(\u_core.u_spi_slave.frame_read )
  );
  sg13g2_inv_1 _05005_ (
    .Y(_01070_),
    .A(_01069_)
  );
  sg13g2_a22oi_1 _05006_ (
    .Y(_01071_),
    .A1(_00754_),
    .A2(\u_core.u_spi_slave.shift_out[30] ),
    .B1(\u_core.u_regfile.response_data[31] ),
    .B2(_01070_)
  );
  sg13g2_and4_1 _05007_ (
    .X(_01072_),
    .A(\u_core.u_regfile.warmup[1] ),
    .B(\u_core.u_regfile.warmup[0] ),
    .C(_01068_),
    .D(_01067_)
  );
  sg13g2_inv_1 _05008_ (
    .Y(_01073_),
    .A(_01072_)
  );
  sg13g2_buf_2 _05009_ (
    .X(_01074_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05010_ (
    .Y(_01075_),
    .A1(_01073_),
    .A2(\u_core.u_regfile.access_wdata[0] ),
    .B1(\u_core.u_spi_slave.request_wdata[0] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05011_ (
    .Y(_01076_),
    .A(_01075_)
  );
  sg13g2_buf_2 _05012_ (
    .X(_01077_),
    .A(_01072_)
  );
  sg13g2_buf_2 _05013_ (
    .X(_01078_),
    .A(_01077_)
  );
  sg13g2_a22oi_1 _05014_ (
    .Y(_01079_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_wdata[1] ),
    .B1(\u_core.u_spi_slave.request_wdata[1] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05015_ (
    .Y(_01080_),
    .A(_01079_)
  );
  sg13g2_a22oi_1 _05016_ (
    .Y(_01081_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_wdata[2] ),
    .B1(\u_core.u_spi_slave.request_wdata[2] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05017_ (
    .Y(_01082_),
    .A(_01081_)
  );
  sg13g2_a22oi_1 _05018_ (
    .Y(_01083_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_wdata[3] ),
    .B1(\u_core.u_spi_slave.request_wdata[3] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05019_ (
    .Y(_01084_),
    .A(_01083_)
  );
  sg13g2_buf_2 _05020_ (
    .X(_01085_),
    .A(_01077_)
  );
  sg13g2_buf_2 _05021_ (
    .X(_01086_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05022_ (
    .Y(_01087_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_wdata[4] ),
    .B1(\u_core.u_spi_slave.request_wdata[4] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05023_ (
    .Y(_01088_),
    .A(_01087_)
  );
  sg13g2_buf_2 _05024_ (
    .X(_01089_),
    .A(_01077_)
  );
  sg13g2_buf_2 _05025_ (
    .X(_01090_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05026_ (
    .Y(_01091_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_wdata[5] ),
    .B1(\u_core.u_spi_slave.request_wdata[5] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05027_ (
    .Y(_01092_),
    .A(_01091_)
  );
  sg13g2_buf_2 _05028_ (
    .X(_01093_),
    .A(_01077_)
  );
  sg13g2_buf_2 _05029_ (
    .X(_01094_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05030_ (
    .Y(_01095_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[6] ),
    .B1(\u_core.u_spi_slave.request_wdata[6] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05031_ (
    .Y(_01096_),
    .A(_01095_)
  );
  sg13g2_a22oi_1 _05032_ (
    .Y(_01097_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[7] ),
    .B1(\u_core.u_spi_slave.request_wdata[7] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05033_ (
    .Y(_01098_),
    .A(_01097_)
  );
  sg13g2_a22oi_1 _05034_ (
    .Y(_01099_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[8] ),
    .B1(\u_core.u_spi_slave.request_wdata[8] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05035_ (
    .Y(_01100_),
    .A(_01099_)
  );
  sg13g2_buf_2 _05036_ (
    .X(_01101_),
    .A(_01077_)
  );
  sg13g2_buf_2 _05037_ (
    .X(_01102_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05038_ (
    .Y(_01103_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[9] ),
    .B1(\u_core.u_spi_slave.request_wdata[9] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05039_ (
    .Y(_01104_),
    .A(_01103_)
  );
  sg13g2_a22oi_1 _05040_ (
    .Y(_01105_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_wdata[10] ),
    .B1(\u_core.u_spi_slave.request_wdata[10] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05041_ (
    .Y(_01106_),
    .A(_01105_)
  );
  sg13g2_a22oi_1 _05042_ (
    .Y(_01107_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[11] ),
    .B1(\u_core.u_spi_slave.request_wdata[11] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05043_ (
    .Y(_01108_),
    .A(_01107_)
  );
  sg13g2_a22oi_1 _05044_ (
    .Y(_01109_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_wdata[12] ),
    .B1(\u_core.u_spi_slave.request_wdata[12] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05045_ (
    .Y(_01110_),
    .A(_01109_)
  );
  sg13g2_a22oi_1 _05046_ (
    .Y(_01111_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_wdata[13] ),
    .B1(\u_core.u_spi_slave.request_wdata[13] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05047_ (
    .Y(_01112_),
    .A(_01111_)
  );
  sg13g2_a22oi_1 _05048_ (
    .Y(_01113_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_wdata[14] ),
    .B1(\u_core.u_spi_slave.request_wdata[14] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05049_ (
    .Y(_01114_),
    .A(_01113_)
  );
  sg13g2_a22oi_1 _05050_ (
    .Y(_01115_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[15] ),
    .B1(\u_core.u_spi_slave.request_wdata[15] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05051_ (
    .Y(_01116_),
    .A(_01115_)
  );
  sg13g2_a22oi_1 _05052_ (
    .Y(_01117_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[16] ),
    .B1(\u_core.u_spi_slave.request_wdata[16] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05053_ (
    .Y(_01118_),
    .A(_01117_)
  );
  sg13g2_a22oi_1 _05054_ (
    .Y(_01119_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_wdata[17] ),
    .B1(\u_core.u_spi_slave.request_wdata[17] ),
    .B2(_01093_)
  );
  sg13g2_inv_1 _05055_ (
    .Y(_01120_),
    .A(_01119_)
  );
  sg13g2_a22oi_1 _05056_ (
    .Y(_01121_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_wdata[18] ),
    .B1(\u_core.u_spi_slave.request_wdata[18] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05057_ (
    .Y(_01122_),
    .A(_01121_)
  );
  sg13g2_a22oi_1 _05058_ (
    .Y(_01123_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[19] ),
    .B1(\u_core.u_spi_slave.request_wdata[19] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05059_ (
    .Y(_01124_),
    .A(_01123_)
  );
  sg13g2_a22oi_1 _05060_ (
    .Y(_01125_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[20] ),
    .B1(\u_core.u_spi_slave.request_wdata[20] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05061_ (
    .Y(_01126_),
    .A(_01125_)
  );
  sg13g2_a22oi_1 _05062_ (
    .Y(_01127_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[21] ),
    .B1(\u_core.u_spi_slave.request_wdata[21] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05063_ (
    .Y(_01128_),
    .A(_01127_)
  );
  sg13g2_a22oi_1 _05064_ (
    .Y(_01129_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[22] ),
    .B1(\u_core.u_spi_slave.request_wdata[22] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05065_ (
    .Y(_01130_),
    .A(_01129_)
  );
  sg13g2_buf_2 _05066_ (
    .X(_01131_),
    .A(_01077_)
  );
  sg13g2_buf_2 _05067_ (
    .X(_01132_),
    .A(_01073_)
  );
  sg13g2_a22oi_1 _05068_ (
    .Y(_01133_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[23] ),
    .B1(\u_core.u_spi_slave.request_wdata[23] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05069_ (
    .Y(_01134_),
    .A(_01133_)
  );
  sg13g2_a22oi_1 _05070_ (
    .Y(_01135_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[24] ),
    .B1(\u_core.u_spi_slave.request_wdata[24] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05071_ (
    .Y(_01136_),
    .A(_01135_)
  );
  sg13g2_a22oi_1 _05072_ (
    .Y(_01137_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[25] ),
    .B1(\u_core.u_spi_slave.request_wdata[25] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05073_ (
    .Y(_01138_),
    .A(_01137_)
  );
  sg13g2_a22oi_1 _05074_ (
    .Y(_01139_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_wdata[26] ),
    .B1(\u_core.u_spi_slave.request_wdata[26] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05075_ (
    .Y(_01140_),
    .A(_01139_)
  );
  sg13g2_a22oi_1 _05076_ (
    .Y(_01141_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[27] ),
    .B1(\u_core.u_spi_slave.request_wdata[27] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05077_ (
    .Y(_01142_),
    .A(_01141_)
  );
  sg13g2_a22oi_1 _05078_ (
    .Y(_01143_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[28] ),
    .B1(\u_core.u_spi_slave.request_wdata[28] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05079_ (
    .Y(_01144_),
    .A(_01143_)
  );
  sg13g2_a22oi_1 _05080_ (
    .Y(_01145_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[29] ),
    .B1(\u_core.u_spi_slave.request_wdata[29] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05081_ (
    .Y(_01146_),
    .A(_01145_)
  );
  sg13g2_a22oi_1 _05082_ (
    .Y(_01147_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[30] ),
    .B1(\u_core.u_spi_slave.request_wdata[30] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05083_ (
    .Y(_01148_),
    .A(_01147_)
  );
  sg13g2_a22oi_1 _05084_ (
    .Y(_01149_),
    .A1(_01132_),
    .A2(\u_core.u_regfile.access_wdata[31] ),
    .B1(\u_core.u_spi_slave.request_wdata[31] ),
    .B2(_01131_)
  );
  sg13g2_inv_1 _05085_ (
    .Y(_01150_),
    .A(_01149_)
  );
  sg13g2_a22oi_1 _05086_ (
    .Y(_01151_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_addr[0] ),
    .B1(\u_core.u_spi_slave.request_addr[0] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05087_ (
    .Y(_01152_),
    .A(_01151_)
  );
  sg13g2_a22oi_1 _05088_ (
    .Y(_01153_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_addr[1] ),
    .B1(\u_core.u_spi_slave.request_addr[1] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05089_ (
    .Y(_01154_),
    .A(_01153_)
  );
  sg13g2_a22oi_1 _05090_ (
    .Y(_01155_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_addr[2] ),
    .B1(\u_core.u_spi_slave.request_addr[2] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05091_ (
    .Y(_01156_),
    .A(_01155_)
  );
  sg13g2_a22oi_1 _05092_ (
    .Y(_01157_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_addr[3] ),
    .B1(\u_core.u_spi_slave.request_addr[3] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05093_ (
    .Y(_01158_),
    .A(_01157_)
  );
  sg13g2_a22oi_1 _05094_ (
    .Y(_01159_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_addr[4] ),
    .B1(\u_core.u_spi_slave.request_addr[4] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05095_ (
    .Y(_01160_),
    .A(_01159_)
  );
  sg13g2_a22oi_1 _05096_ (
    .Y(_01161_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_addr[5] ),
    .B1(\u_core.u_spi_slave.request_addr[5] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05097_ (
    .Y(_01162_),
    .A(_01161_)
  );
  sg13g2_a22oi_1 _05098_ (
    .Y(_01163_),
    .A1(_01094_),
    .A2(\u_core.u_regfile.access_addr[6] ),
    .B1(\u_core.u_spi_slave.request_addr[6] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05099_ (
    .Y(_01164_),
    .A(_01163_)
  );
  sg13g2_a22oi_1 _05100_ (
    .Y(_01165_),
    .A1(_01090_),
    .A2(\u_core.u_regfile.access_addr[7] ),
    .B1(\u_core.u_spi_slave.request_addr[7] ),
    .B2(_01089_)
  );
  sg13g2_inv_1 _05101_ (
    .Y(_01166_),
    .A(_01165_)
  );
  sg13g2_a22oi_1 _05102_ (
    .Y(_01167_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_addr[8] ),
    .B1(\u_core.u_spi_slave.request_addr[8] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05103_ (
    .Y(_01168_),
    .A(_01167_)
  );
  sg13g2_a22oi_1 _05104_ (
    .Y(_01169_),
    .A1(_01102_),
    .A2(\u_core.u_regfile.access_addr[9] ),
    .B1(\u_core.u_spi_slave.request_addr[9] ),
    .B2(_01101_)
  );
  sg13g2_inv_1 _05105_ (
    .Y(_01170_),
    .A(_01169_)
  );
  sg13g2_a22oi_1 _05106_ (
    .Y(_01171_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_addr[10] ),
    .B1(\u_core.u_spi_slave.request_addr[10] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05107_ (
    .Y(_01172_),
    .A(_01171_)
  );
  sg13g2_a22oi_1 _05108_ (
    .Y(_01173_),
    .A1(_01074_),
    .A2(\u_core.u_regfile.access_addr[11] ),
    .B1(\u_core.u_spi_slave.request_addr[11] ),
    .B2(_01072_)
  );
  sg13g2_inv_1 _05109_ (
    .Y(_01174_),
    .A(_01173_)
  );
  sg13g2_a22oi_1 _05110_ (
    .Y(_01175_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_addr[12] ),
    .B1(\u_core.u_spi_slave.request_addr[12] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05111_ (
    .Y(_01176_),
    .A(_01175_)
  );
  sg13g2_a22oi_1 _05112_ (
    .Y(_01177_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_addr[13] ),
    .B1(\u_core.u_spi_slave.request_addr[13] ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _05113_ (
    .Y(_01178_),
    .A(_01177_)
  );
  sg13g2_a22oi_1 _05114_ (
    .Y(_01179_),
    .A1(_01073_),
    .A2(\u_core.u_regfile.access_addr[14] ),
    .B1(\u_core.u_spi_slave.request_addr[14] ),
    .B2(_01078_)
  );
  sg13g2_inv_1 _05115_ (
    .Y(_01180_),
    .A(_01179_)
  );
  sg13g2_and2_1 _05116_ (
    .X(_01181_),
    .A(_00747_),
    .B(\u_core.u_spi_slave.bit_count[3] )
  );
  sg13g2_nor4_1 _05117_ (
    .Y(_01182_),
    .A(\u_core.u_spi_slave.frame_read ),
    .B(\u_core.u_spi_slave.bit_count[6] ),
    .C(\u_core.u_spi_slave.bit_count[4] ),
    .D(_00751_)
  );
  sg13g2_nand3_1 _05118_ (
    .Y(_01183_),
    .A(_01181_),
    .B(_01182_),
    .C(_00756_)
  );
  sg13g2_inv_1 _05119_ (
    .Y(_01184_),
    .A(_01183_)
  );
  sg13g2_buf_2 _05120_ (
    .X(_01185_),
    .A(_01183_)
  );
  sg13g2_buf_2 _05121_ (
    .X(_01186_),
    .A(_01185_)
  );
  sg13g2_buf_2 _05122_ (
    .X(_01187_),
    .A(_01184_)
  );
  sg13g2_buf_2 _05123_ (
    .X(_01188_),
    .A(_01187_)
  );
  sg13g2_buf_2 _05124_ (
    .X(_01189_),
    .A(_01185_)
  );
  sg13g2_a22oi_1 _05125_ (
    .Y(_01190_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[0] ),
    .B1(_00724_),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05126_ (
    .Y(_01191_),
    .A(_01190_)
  );
  sg13g2_buf_2 _05127_ (
    .X(_01193_),
    .A(_01187_)
  );
  sg13g2_a22oi_1 _05128_ (
    .Y(_01194_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[1] ),
    .B1(\u_core.u_spi_slave.shift_in[0] ),
    .B2(_01193_)
  );
  sg13g2_inv_1 _05129_ (
    .Y(_01195_),
    .A(_01194_)
  );
  sg13g2_a22oi_1 _05130_ (
    .Y(_01196_),
    .A1(_01186_),
    .A2(\u_core.u_spi_slave.request_wdata[2] ),
    .B1(\u_core.u_spi_slave.shift_in[1] ),
    .B2(_01193_)
  );
  sg13g2_inv_1 _05131_ (
    .Y(_01197_),
    .A(_01196_)
  );
  sg13g2_buf_2 _05132_ (
    .X(_01198_),
    .A(_01187_)
  );
  sg13g2_buf_2 _05133_ (
    .X(_01199_),
    .A(_01185_)
  );
  sg13g2_buf_2 _05134_ (
    .X(_01200_),
    .A(_01187_)
  );
  sg13g2_a22oi_1 _05135_ (
    .Y(_01201_),
    .A1(_01199_),
    .A2(\u_core.u_spi_slave.request_wdata[3] ),
    .B1(\u_core.u_spi_slave.shift_in[2] ),
    .B2(_01200_)
  );
  sg13g2_inv_1 _05136_ (
    .Y(_01202_),
    .A(_01201_)
  );
  sg13g2_a22oi_1 _05137_ (
    .Y(_01203_),
    .A1(_01183_),
    .A2(\u_core.u_spi_slave.request_wdata[4] ),
    .B1(\u_core.u_spi_slave.shift_in[3] ),
    .B2(_01198_)
  );
  sg13g2_inv_1 _05138_ (
    .Y(_01204_),
    .A(_01203_)
  );
  sg13g2_buf_2 _05139_ (
    .X(_01205_),
    .A(_01185_)
  );
  sg13g2_buf_2 _05140_ (
    .X(_01206_),
    .A(_01187_)
  );
  sg13g2_a22oi_1 _05141_ (
    .Y(_01207_),
    .A1(_01199_),
    .A2(\u_core.u_spi_slave.request_wdata[5] ),
    .B1(\u_core.u_spi_slave.shift_in[4] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05142_ (
    .Y(_01208_),
    .A(_01207_)
  );
  sg13g2_a22oi_1 _05143_ (
    .Y(_01209_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[6] ),
    .B1(\u_core.u_spi_slave.shift_in[5] ),
    .B2(_01184_)
  );
  sg13g2_inv_1 _05144_ (
    .Y(_01210_),
    .A(_01209_)
  );
  sg13g2_a22oi_1 _05145_ (
    .Y(_01211_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[7] ),
    .B1(\u_core.u_spi_slave.shift_in[6] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05146_ (
    .Y(_01212_),
    .A(_01211_)
  );
  sg13g2_a22oi_1 _05147_ (
    .Y(_01213_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[8] ),
    .B1(\u_core.u_spi_slave.shift_in[7] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05148_ (
    .Y(_01214_),
    .A(_01213_)
  );
  sg13g2_a22oi_1 _05149_ (
    .Y(_01215_),
    .A1(_01183_),
    .A2(\u_core.u_spi_slave.request_wdata[9] ),
    .B1(\u_core.u_spi_slave.shift_in[8] ),
    .B2(_01193_)
  );
  sg13g2_inv_1 _05150_ (
    .Y(_01216_),
    .A(_01215_)
  );
  sg13g2_a22oi_1 _05151_ (
    .Y(_01217_),
    .A1(_01199_),
    .A2(\u_core.u_spi_slave.request_wdata[10] ),
    .B1(\u_core.u_spi_slave.shift_in[9] ),
    .B2(_01198_)
  );
  sg13g2_inv_1 _05152_ (
    .Y(_01218_),
    .A(_01217_)
  );
  sg13g2_a22oi_1 _05153_ (
    .Y(_01219_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[11] ),
    .B1(\u_core.u_spi_slave.shift_in[10] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05154_ (
    .Y(_01220_),
    .A(_01219_)
  );
  sg13g2_a22oi_1 _05155_ (
    .Y(_01221_),
    .A1(_01186_),
    .A2(\u_core.u_spi_slave.request_wdata[12] ),
    .B1(\u_core.u_spi_slave.shift_in[11] ),
    .B2(_01184_)
  );
  sg13g2_inv_1 _05156_ (
    .Y(_01222_),
    .A(_01221_)
  );
  sg13g2_a22oi_1 _05157_ (
    .Y(_01223_),
    .A1(_01186_),
    .A2(\u_core.u_spi_slave.request_wdata[13] ),
    .B1(\u_core.u_spi_slave.shift_in[12] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05158_ (
    .Y(_01224_),
    .A(_01223_)
  );
  sg13g2_a22oi_1 _05159_ (
    .Y(_01225_),
    .A1(_01199_),
    .A2(\u_core.u_spi_slave.request_wdata[14] ),
    .B1(\u_core.u_spi_slave.shift_in[13] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05160_ (
    .Y(_01226_),
    .A(_01225_)
  );
  sg13g2_a22oi_1 _05161_ (
    .Y(_01227_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[15] ),
    .B1(\u_core.u_spi_slave.shift_in[14] ),
    .B2(_01184_)
  );
  sg13g2_inv_1 _05162_ (
    .Y(_01228_),
    .A(_01227_)
  );
  sg13g2_a22oi_1 _05163_ (
    .Y(_01229_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[16] ),
    .B1(\u_core.u_spi_slave.shift_in[15] ),
    .B2(_01184_)
  );
  sg13g2_inv_1 _05164_ (
    .Y(_01230_),
    .A(_01229_)
  );
  sg13g2_a22oi_1 _05165_ (
    .Y(_01231_),
    .A1(_01205_),
    .A2(\u_core.u_spi_slave.request_wdata[17] ),
    .B1(\u_core.u_spi_slave.shift_in[16] ),
    .B2(_01184_)
  );
  sg13g2_inv_1 _05166_ (
    .Y(_01232_),
    .A(_01231_)
  );
  sg13g2_a22oi_1 _05167_ (
    .Y(_01233_),
    .A1(_01199_),
    .A2(\u_core.u_spi_slave.request_wdata[18] ),
    .B1(\u_core.u_spi_slave.shift_in[17] ),
    .B2(_01206_)
  );
  sg13g2_inv_1 _05168_ (
    .Y(_01234_),
    .A(_01233_)
  );
  sg13g2_a22oi_1 _05169_ (
    .Y(_01235_),
    .A1(_01183_),
    .A2(\u_core.u_spi_slave.request_wdata[19] ),
    .B1(\u_core.u_spi_slave.shift_in[18] ),
    .B2(_01193_)
  );
  sg13g2_inv_1 _05170_ (
    .Y(_01236_),
    .A(_01235_)
  );
  sg13g2_a22oi_1 _05171_ (
    .Y(_01237_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[20] ),
    .B1(\u_core.u_spi_slave.shift_in[19] ),
    .B2(_01193_)
  );
  sg13g2_inv_1 _05172_ (
    .Y(_01238_),
    .A(_01237_)
  );
  sg13g2_a22oi_1 _05173_ (
    .Y(_01239_),
    .A1(_01186_),
    .A2(\u_core.u_spi_slave.request_wdata[21] ),
    .B1(\u_core.u_spi_slave.shift_in[20] ),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05174_ (
    .Y(_01240_),
    .A(_01239_)
  );
  sg13g2_buf_2 _05175_ (
    .X(_01241_),
    .A(_01187_)
  );
  sg13g2_buf_2 _05176_ (
    .X(_01242_),
    .A(_01185_)
  );
  sg13g2_a22oi_1 _05177_ (
    .Y(_01243_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[22] ),
    .B1(\u_core.u_spi_slave.shift_in[21] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05178_ (
    .Y(_01244_),
    .A(_01243_)
  );
  sg13g2_a22oi_1 _05179_ (
    .Y(_01245_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[23] ),
    .B1(\u_core.u_spi_slave.shift_in[22] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05180_ (
    .Y(_01246_),
    .A(_01245_)
  );
  sg13g2_a22oi_1 _05181_ (
    .Y(_01247_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[24] ),
    .B1(\u_core.u_spi_slave.shift_in[23] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05182_ (
    .Y(_01248_),
    .A(_01247_)
  );
  sg13g2_a22oi_1 _05183_ (
    .Y(_01249_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[25] ),
    .B1(\u_core.u_spi_slave.shift_in[24] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05184_ (
    .Y(_01250_),
    .A(_01249_)
  );
  sg13g2_a22oi_1 _05185_ (
    .Y(_01251_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[26] ),
    .B1(\u_core.u_spi_slave.shift_in[25] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05186_ (
    .Y(_01252_),
    .A(_01251_)
  );
  sg13g2_a22oi_1 _05187_ (
    .Y(_01253_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[27] ),
    .B1(\u_core.u_spi_slave.shift_in[26] ),
    .B2(_01241_)
  );
  sg13g2_inv_1 _05188_ (
    .Y(_01254_),
    .A(_01253_)
  );
  sg13g2_a22oi_1 _05189_ (
    .Y(_01255_),
    .A1(_01242_),
    .A2(\u_core.u_spi_slave.request_wdata[28] ),
    .B1(\u_core.u_spi_slave.shift_in[27] ),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05190_ (
    .Y(_01256_),
    .A(_01255_)
  );
  sg13g2_a22oi_1 _05191_ (
    .Y(_01257_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[29] ),
    .B1(\u_core.u_spi_slave.shift_in[28] ),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05192_ (
    .Y(_01258_),
    .A(_01257_)
  );
  sg13g2_a22oi_1 _05193_ (
    .Y(_01259_),
    .A1(_01186_),
    .A2(\u_core.u_spi_slave.request_wdata[30] ),
    .B1(\u_core.u_spi_slave.shift_in[29] ),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05194_ (
    .Y(_01260_),
    .A(_01259_)
  );
  sg13g2_a22oi_1 _05195_ (
    .Y(_01261_),
    .A1(_01189_),
    .A2(\u_core.u_spi_slave.request_wdata[31] ),
    .B1(\u_core.u_spi_slave.shift_in[30] ),
    .B2(_01188_)
  );
  sg13g2_inv_1 _05196_ (
    .Y(_01262_),
    .A(_01261_)
  );
  sg13g2_inv_1 _05197_ (
    .Y(_01263_),
    .A(\u_core.u_spi_slave.request_addr[0] )
  );
  sg13g2_nor2_1 _05198_ (
    .Y(_01264_),
    .A(\u_core.u_spi_slave.bit_count[4] ),
    .B(\u_core.u_spi_slave.bit_count[5] )
  );
  sg13g2_nand3_1 _05199_ (
    .Y(_01265_),
    .A(_01181_),
    .B(_01264_),
    .C(_00748_)
  );
  sg13g2_inv_1 _05200_ (
    .Y(_01266_),
    .A(_01265_)
  );
  sg13g2_buf_2 _05201_ (
    .X(_01267_),
    .A(_01266_)
  );
  sg13g2_nand2_1 _05202_ (
    .Y(_01268_),
    .A(_01267_),
    .B(\u_core.u_spi_slave.shift_in[14] )
  );
  sg13g2_nand2b_1 _05203_ (
    .Y(_01269_),
    .A_N(_01268_),
    .B(_00756_)
  );
  sg13g2_inv_1 _05204_ (
    .Y(_01270_),
    .A(_01269_)
  );
  sg13g2_nand2_1 _05205_ (
    .Y(_01271_),
    .A(_01183_),
    .B(_01269_)
  );
  sg13g2_buf_1 _05206_ (
    .X(_01272_),
    .A(_01270_)
  );
  sg13g2_buf_2 _05207_ (
    .X(_01273_),
    .A(_01272_)
  );
  sg13g2_a22oi_1 _05208_ (
    .Y(_01274_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[0] ),
    .B1(_00724_),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05209_ (
    .Y(_01275_),
    .A1(_01263_),
    .A2(_01271_),
    .B1(_01274_)
  );
  sg13g2_inv_1 _05210_ (
    .Y(_01276_),
    .A(\u_core.u_spi_slave.request_addr[1] )
  );
  sg13g2_a22oi_1 _05211_ (
    .Y(_01277_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[1] ),
    .B1(\u_core.u_spi_slave.shift_in[0] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05212_ (
    .Y(_01278_),
    .A1(_01276_),
    .A2(_01271_),
    .B1(_01277_)
  );
  sg13g2_inv_1 _05213_ (
    .Y(_01279_),
    .A(\u_core.u_spi_slave.request_addr[2] )
  );
  sg13g2_a22oi_1 _05214_ (
    .Y(_01280_),
    .A1(_01193_),
    .A2(\u_core.u_spi_slave.frame_addr[2] ),
    .B1(\u_core.u_spi_slave.shift_in[1] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05215_ (
    .Y(_01281_),
    .A1(_01279_),
    .A2(_01271_),
    .B1(_01280_)
  );
  sg13g2_inv_1 _05216_ (
    .Y(_01282_),
    .A(\u_core.u_spi_slave.request_addr[3] )
  );
  sg13g2_a22oi_1 _05217_ (
    .Y(_01283_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[3] ),
    .B1(\u_core.u_spi_slave.shift_in[2] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05218_ (
    .Y(_01284_),
    .A1(_01282_),
    .A2(_01271_),
    .B1(_01283_)
  );
  sg13g2_inv_1 _05219_ (
    .Y(_01285_),
    .A(\u_core.u_spi_slave.request_addr[4] )
  );
  sg13g2_buf_2 _05220_ (
    .X(_01286_),
    .A(_01031_)
  );
  sg13g2_buf_2 _05221_ (
    .X(_01287_),
    .A(_01286_)
  );
  sg13g2_nand2_1 _05222_ (
    .Y(_01288_),
    .A(\u_core.u_demapper.lane_erased[3] ),
    .B(_01287_)
  );
  sg13g2_nand2_1 _05223_ (
    .Y(_01289_),
    .A(_01183_),
    .B(_01269_)
  );
  sg13g2_a22oi_1 _05224_ (
    .Y(_01290_),
    .A1(_01198_),
    .A2(\u_core.u_spi_slave.frame_addr[4] ),
    .B1(\u_core.u_spi_slave.shift_in[3] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05225_ (
    .Y(_01291_),
    .A1(_01285_),
    .A2(_01289_),
    .B1(_01290_)
  );
  sg13g2_inv_1 _05226_ (
    .Y(_01292_),
    .A(\u_core.u_spi_slave.request_addr[5] )
  );
  sg13g2_nand2_1 _05227_ (
    .Y(_01293_),
    .A(_01199_),
    .B(_01269_)
  );
  sg13g2_a22oi_1 _05228_ (
    .Y(_01294_),
    .A1(_01184_),
    .A2(\u_core.u_spi_slave.frame_addr[5] ),
    .B1(\u_core.u_spi_slave.shift_in[4] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05229_ (
    .Y(_01295_),
    .A1(_01292_),
    .A2(_01293_),
    .B1(_01294_)
  );
  sg13g2_inv_1 _05230_ (
    .Y(_01296_),
    .A(\u_core.u_spi_slave.request_addr[6] )
  );
  sg13g2_a22oi_1 _05231_ (
    .Y(_01297_),
    .A1(_01198_),
    .A2(\u_core.u_spi_slave.frame_addr[6] ),
    .B1(\u_core.u_spi_slave.shift_in[5] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05232_ (
    .Y(_01298_),
    .A1(_01296_),
    .A2(_01293_),
    .B1(_01297_)
  );
  sg13g2_inv_1 _05233_ (
    .Y(_01299_),
    .A(\u_core.u_spi_slave.request_addr[7] )
  );
  sg13g2_a22oi_1 _05234_ (
    .Y(_01300_),
    .A1(_01198_),
    .A2(\u_core.u_spi_slave.frame_addr[7] ),
    .B1(\u_core.u_spi_slave.shift_in[6] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05235_ (
    .Y(_01301_),
    .A1(_01299_),
    .A2(_01293_),
    .B1(_01300_)
  );
  sg13g2_inv_1 _05236_ (
    .Y(_01302_),
    .A(\u_core.u_spi_slave.request_addr[8] )
  );
  sg13g2_a22oi_1 _05237_ (
    .Y(_01303_),
    .A1(_01193_),
    .A2(\u_core.u_spi_slave.frame_addr[8] ),
    .B1(\u_core.u_spi_slave.shift_in[7] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05238_ (
    .Y(_01304_),
    .A1(_01302_),
    .A2(_01271_),
    .B1(_01303_)
  );
  sg13g2_inv_1 _05239_ (
    .Y(_01305_),
    .A(\u_core.u_spi_slave.request_addr[9] )
  );
  sg13g2_a22oi_1 _05240_ (
    .Y(_01306_),
    .A1(_01241_),
    .A2(\u_core.u_spi_slave.frame_addr[9] ),
    .B1(\u_core.u_spi_slave.shift_in[8] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05241_ (
    .Y(_01307_),
    .A1(_01305_),
    .A2(_01271_),
    .B1(_01306_)
  );
  sg13g2_inv_1 _05242_ (
    .Y(_01308_),
    .A(\u_core.u_spi_slave.request_addr[10] )
  );
  sg13g2_a22oi_1 _05243_ (
    .Y(_01309_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[10] ),
    .B1(\u_core.u_spi_slave.shift_in[9] ),
    .B2(_01273_)
  );
  sg13g2_o21ai_1 _05244_ (
    .Y(_01310_),
    .A1(_01308_),
    .A2(_01289_),
    .B1(_01309_)
  );
  sg13g2_inv_1 _05245_ (
    .Y(_01311_),
    .A(\u_core.u_spi_slave.request_addr[11] )
  );
  sg13g2_a22oi_1 _05246_ (
    .Y(_01312_),
    .A1(_01198_),
    .A2(\u_core.u_spi_slave.frame_addr[11] ),
    .B1(\u_core.u_spi_slave.shift_in[10] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05247_ (
    .Y(_01313_),
    .A1(_01311_),
    .A2(_01289_),
    .B1(_01312_)
  );
  sg13g2_inv_1 _05248_ (
    .Y(_01314_),
    .A(\u_core.u_spi_slave.request_addr[12] )
  );
  sg13g2_a22oi_1 _05249_ (
    .Y(_01315_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[12] ),
    .B1(\u_core.u_spi_slave.shift_in[11] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05250_ (
    .Y(_01316_),
    .A1(_01314_),
    .A2(_01289_),
    .B1(_01315_)
  );
  sg13g2_inv_1 _05251_ (
    .Y(_01317_),
    .A(\u_core.u_spi_slave.request_addr[13] )
  );
  sg13g2_a22oi_1 _05252_ (
    .Y(_01318_),
    .A1(_01184_),
    .A2(\u_core.u_spi_slave.frame_addr[13] ),
    .B1(\u_core.u_spi_slave.shift_in[12] ),
    .B2(_01270_)
  );
  sg13g2_o21ai_1 _05253_ (
    .Y(_01319_),
    .A1(_01317_),
    .A2(_01289_),
    .B1(_01318_)
  );
  sg13g2_inv_1 _05254_ (
    .Y(_01320_),
    .A(\u_core.u_spi_slave.request_addr[14] )
  );
  sg13g2_a22oi_1 _05255_ (
    .Y(_01321_),
    .A1(_01200_),
    .A2(\u_core.u_spi_slave.frame_addr[14] ),
    .B1(\u_core.u_spi_slave.shift_in[13] ),
    .B2(_01272_)
  );
  sg13g2_o21ai_1 _05256_ (
    .Y(_01322_),
    .A1(_01320_),
    .A2(_01289_),
    .B1(_01321_)
  );
  sg13g2_nor2b_1 _05257_ (
    .Y(_01323_),
    .A(_00833_),
    .B_N(_00834_)
  );
  sg13g2_inv_1 _05258_ (
    .Y(_01324_),
    .A(_01323_)
  );
  sg13g2_buf_2 _05259_ (
    .X(_01325_),
    .A(_01323_)
  );
  sg13g2_a22oi_1 _05260_ (
    .Y(_01326_),
    .A1(_01324_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[0] ),
    .B1(\u_core.u_regfile.fe_config[0] ),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05261_ (
    .Y(_01327_),
    .A(_01326_)
  );
  sg13g2_a22oi_1 _05262_ (
    .Y(_01328_),
    .A1(_01324_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[1] ),
    .B1(\u_core.u_regfile.fe_config[1] ),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05263_ (
    .Y(_01329_),
    .A(_01328_)
  );
  sg13g2_buf_2 _05264_ (
    .X(_01330_),
    .A(_01324_)
  );
  sg13g2_a22oi_1 _05265_ (
    .Y(_01331_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[2] ),
    .B1(\u_core.u_regfile.fe_config[2] ),
    .B2(_01323_)
  );
  sg13g2_inv_1 _05266_ (
    .Y(_01332_),
    .A(_01331_)
  );
  sg13g2_a22oi_1 _05267_ (
    .Y(_01333_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[3] ),
    .B1(\u_core.u_regfile.fe_config[3] ),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05268_ (
    .Y(_01334_),
    .A(_01333_)
  );
  sg13g2_inv_1 _05269_ (
    .Y(_01335_),
    .A(_00007_)
  );
  sg13g2_a22oi_1 _05270_ (
    .Y(_01336_),
    .A1(_01324_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[4] ),
    .B1(_01335_),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05271_ (
    .Y(_01337_),
    .A(_01336_)
  );
  sg13g2_inv_1 _05272_ (
    .Y(_01338_),
    .A(_00008_)
  );
  sg13g2_buf_2 _05273_ (
    .X(_01339_),
    .A(_01324_)
  );
  sg13g2_buf_2 _05274_ (
    .X(_01340_),
    .A(_01323_)
  );
  sg13g2_a22oi_1 _05275_ (
    .Y(_01341_),
    .A1(_01324_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[5] ),
    .B1(_01338_),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05276_ (
    .Y(_01342_),
    .A(_01341_)
  );
  sg13g2_inv_1 _05277_ (
    .Y(_01343_),
    .A(_00009_)
  );
  sg13g2_a22oi_1 _05278_ (
    .Y(_01344_),
    .A1(_01339_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[6] ),
    .B1(_01343_),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05279_ (
    .Y(_01345_),
    .A(_01344_)
  );
  sg13g2_inv_1 _05280_ (
    .Y(_01346_),
    .A(_00010_)
  );
  sg13g2_a22oi_1 _05281_ (
    .Y(_01347_),
    .A1(_01324_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[7] ),
    .B1(_01346_),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05282_ (
    .Y(_01348_),
    .A(_01347_)
  );
  sg13g2_a22oi_1 _05283_ (
    .Y(_01349_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[8] ),
    .B1(\u_core.u_regfile.fe_config[8] ),
    .B2(_01323_)
  );
  sg13g2_inv_1 _05284_ (
    .Y(_01350_),
    .A(_01349_)
  );
  sg13g2_a22oi_1 _05285_ (
    .Y(_01351_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[9] ),
    .B1(\u_core.u_regfile.fe_config[9] ),
    .B2(_01323_)
  );
  sg13g2_inv_1 _05286_ (
    .Y(_01352_),
    .A(_01351_)
  );
  sg13g2_a22oi_1 _05287_ (
    .Y(_01353_),
    .A1(_01339_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[10] ),
    .B1(\u_core.u_regfile.fe_config[10] ),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05288_ (
    .Y(_01354_),
    .A(_01353_)
  );
  sg13g2_a22oi_1 _05289_ (
    .Y(_01355_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[11] ),
    .B1(\u_core.u_regfile.fe_config[11] ),
    .B2(_01323_)
  );
  sg13g2_inv_1 _05290_ (
    .Y(_01356_),
    .A(_01355_)
  );
  sg13g2_a22oi_1 _05291_ (
    .Y(_01357_),
    .A1(_01339_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[12] ),
    .B1(\u_core.u_regfile.fe_config[12] ),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05292_ (
    .Y(_01358_),
    .A(_01357_)
  );
  sg13g2_a22oi_1 _05293_ (
    .Y(_01359_),
    .A1(_01339_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[13] ),
    .B1(\u_core.u_regfile.fe_config[13] ),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05294_ (
    .Y(_01360_),
    .A(_01359_)
  );
  sg13g2_a22oi_1 _05295_ (
    .Y(_01361_),
    .A1(_01330_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[14] ),
    .B1(\u_core.u_regfile.fe_config[14] ),
    .B2(_01325_)
  );
  sg13g2_inv_1 _05296_ (
    .Y(_01362_),
    .A(_01361_)
  );
  sg13g2_a22oi_1 _05297_ (
    .Y(_01363_),
    .A1(_01339_),
    .A2(\u_core.u_fe_config_writer.fe_cfg_data[15] ),
    .B1(\u_core.u_regfile.fe_config[15] ),
    .B2(_01340_)
  );
  sg13g2_inv_1 _05298_ (
    .Y(_01364_),
    .A(_01363_)
  );
  sg13g2_inv_1 _05299_ (
    .Y(_01365_),
    .A(_00730_)
  );
  sg13g2_buf_2 _05300_ (
    .X(_01367_),
    .A(_01265_)
  );
  sg13g2_buf_2 _05301_ (
    .X(_01368_),
    .A(_01266_)
  );
  sg13g2_a22oi_1 _05302_ (
    .Y(_01369_),
    .A1(_01367_),
    .A2(\u_core.u_spi_slave.frame_addr[0] ),
    .B1(_00724_),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05303_ (
    .Y(_01370_),
    .A(_01369_)
  );
  sg13g2_a22oi_1 _05304_ (
    .Y(_01371_),
    .A1(_01367_),
    .A2(\u_core.u_spi_slave.frame_addr[1] ),
    .B1(\u_core.u_spi_slave.shift_in[0] ),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05305_ (
    .Y(_01372_),
    .A(_01371_)
  );
  sg13g2_a22oi_1 _05306_ (
    .Y(_01373_),
    .A1(_01367_),
    .A2(\u_core.u_spi_slave.frame_addr[2] ),
    .B1(\u_core.u_spi_slave.shift_in[1] ),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05307_ (
    .Y(_01374_),
    .A(_01373_)
  );
  sg13g2_a22oi_1 _05308_ (
    .Y(_01375_),
    .A1(_01265_),
    .A2(\u_core.u_spi_slave.frame_addr[3] ),
    .B1(\u_core.u_spi_slave.shift_in[2] ),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05309_ (
    .Y(_01376_),
    .A(_01375_)
  );
  sg13g2_buf_1 _05310_ (
    .X(_01377_),
    .A(_01265_)
  );
  sg13g2_a22oi_1 _05311_ (
    .Y(_01378_),
    .A1(_01377_),
    .A2(\u_core.u_spi_slave.frame_addr[4] ),
    .B1(\u_core.u_spi_slave.shift_in[3] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05312_ (
    .Y(_01379_),
    .A(_01378_)
  );
  sg13g2_a22oi_1 _05313_ (
    .Y(_01380_),
    .A1(_01377_),
    .A2(\u_core.u_spi_slave.frame_addr[5] ),
    .B1(\u_core.u_spi_slave.shift_in[4] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05314_ (
    .Y(_01381_),
    .A(_01380_)
  );
  sg13g2_a22oi_1 _05315_ (
    .Y(_01382_),
    .A1(_01377_),
    .A2(\u_core.u_spi_slave.frame_addr[6] ),
    .B1(\u_core.u_spi_slave.shift_in[5] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05316_ (
    .Y(_01383_),
    .A(_01382_)
  );
  sg13g2_a22oi_1 _05317_ (
    .Y(_01384_),
    .A1(_01377_),
    .A2(\u_core.u_spi_slave.frame_addr[7] ),
    .B1(\u_core.u_spi_slave.shift_in[6] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05318_ (
    .Y(_01385_),
    .A(_01384_)
  );
  sg13g2_a22oi_1 _05319_ (
    .Y(_01386_),
    .A1(_01367_),
    .A2(\u_core.u_spi_slave.frame_addr[8] ),
    .B1(\u_core.u_spi_slave.shift_in[7] ),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05320_ (
    .Y(_01387_),
    .A(_01386_)
  );
  sg13g2_a22oi_1 _05321_ (
    .Y(_01388_),
    .A1(_01367_),
    .A2(\u_core.u_spi_slave.frame_addr[9] ),
    .B1(\u_core.u_spi_slave.shift_in[8] ),
    .B2(_01368_)
  );
  sg13g2_inv_1 _05322_ (
    .Y(_01389_),
    .A(_01388_)
  );
  sg13g2_a22oi_1 _05323_ (
    .Y(_01390_),
    .A1(_01265_),
    .A2(\u_core.u_spi_slave.frame_addr[10] ),
    .B1(\u_core.u_spi_slave.shift_in[9] ),
    .B2(_01267_)
  );
  sg13g2_inv_1 _05324_ (
    .Y(_01391_),
    .A(_01390_)
  );
  sg13g2_a22oi_1 _05325_ (
    .Y(_01392_),
    .A1(_01265_),
    .A2(\u_core.u_spi_slave.frame_addr[11] ),
    .B1(\u_core.u_spi_slave.shift_in[10] ),
    .B2(_01267_)
  );
  sg13g2_inv_1 _05326_ (
    .Y(_01393_),
    .A(_01392_)
  );
  sg13g2_a22oi_1 _05327_ (
    .Y(_01394_),
    .A1(_01265_),
    .A2(\u_core.u_spi_slave.frame_addr[12] ),
    .B1(\u_core.u_spi_slave.shift_in[11] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05328_ (
    .Y(_01395_),
    .A(_01394_)
  );
  sg13g2_a22oi_1 _05329_ (
    .Y(_01396_),
    .A1(_01377_),
    .A2(\u_core.u_spi_slave.frame_addr[13] ),
    .B1(\u_core.u_spi_slave.shift_in[12] ),
    .B2(_01266_)
  );
  sg13g2_inv_1 _05330_ (
    .Y(_01397_),
    .A(_01396_)
  );
  sg13g2_a22oi_1 _05331_ (
    .Y(_01398_),
    .A1(_01265_),
    .A2(\u_core.u_spi_slave.frame_addr[14] ),
    .B1(\u_core.u_spi_slave.shift_in[13] ),
    .B2(_01267_)
  );
  sg13g2_inv_1 _05332_ (
    .Y(_01399_),
    .A(_01398_)
  );
  sg13g2_or2_1 _05333_ (
    .X(_01400_),
    .A(_00831_),
    .B(_00912_)
  );
  sg13g2_inv_1 _05334_ (
    .Y(_01401_),
    .A(_01400_)
  );
  sg13g2_buf_2 _05335_ (
    .X(_01402_),
    .A(_01400_)
  );
  sg13g2_a22oi_1 _05336_ (
    .Y(_01403_),
    .A1(_01402_),
    .A2(\u_core.u_regfile.fe_config[0] ),
    .B1(\u_core.u_regfile.access_wdata[0] ),
    .B2(_01401_)
  );
  sg13g2_inv_1 _05337_ (
    .Y(_01404_),
    .A(_01403_)
  );
  sg13g2_a22oi_1 _05338_ (
    .Y(_01405_),
    .A1(_01402_),
    .A2(\u_core.u_regfile.fe_config[1] ),
    .B1(\u_core.u_regfile.access_wdata[1] ),
    .B2(_01401_)
  );
  sg13g2_inv_1 _05339_ (
    .Y(_01406_),
    .A(_01405_)
  );
  sg13g2_a22oi_1 _05340_ (
    .Y(_01407_),
    .A1(_01402_),
    .A2(\u_core.u_regfile.fe_config[2] ),
    .B1(\u_core.u_regfile.access_wdata[2] ),
    .B2(_01401_)
  );
  sg13g2_inv_1 _05341_ (
    .Y(_01408_),
    .A(_01407_)
  );
  sg13g2_a22oi_1 _05342_ (
    .Y(_01409_),
    .A1(_01402_),
    .A2(\u_core.u_regfile.fe_config[3] ),
    .B1(\u_core.u_regfile.access_wdata[3] ),
    .B2(_01401_)
  );
  sg13g2_inv_1 _05343_ (
    .Y(_01410_),
    .A(_01409_)
  );
  sg13g2_a22oi_1 _05344_ (
    .Y(_01411_),
    .A1(_01402_),
    .A2(_01335_),
    .B1(\u_core.u_regfile.access_wdata[4] ),
    .B2(_01401_)
  );
  sg13g2_buf_2 _05345_ (
    .X(_01412_),
    .A(_01401_)
  );
  sg13g2_a22oi_1 _05346_ (
    .Y(_01413_),
    .A1(_01402_),
    .A2(_01338_),
    .B1(\u_core.u_regfile.access_wdata[5] ),
    .B2(_01412_)
  );
  sg13g2_buf_2 _05347_ (
    .X(_01414_),
    .A(_01401_)
  );
  sg13g2_buf_2 _05348_ (
    .X(_01415_),
    .A(_01400_)
  );
  sg13g2_a22oi_1 _05349_ (
    .Y(_01416_),
    .A1(_01415_),
    .A2(_01343_),
    .B1(\u_core.u_regfile.access_wdata[6] ),
    .B2(_01412_)
  );
  sg13g2_a22oi_1 _05350_ (
    .Y(_01417_),
    .A1(_01402_),
    .A2(_01346_),
    .B1(\u_core.u_regfile.access_wdata[7] ),
    .B2(_01412_)
  );
  sg13g2_a22oi_1 _05351_ (
    .Y(_01418_),
    .A1(_01400_),
    .A2(\u_core.u_regfile.fe_config[8] ),
    .B1(\u_core.u_regfile.access_wdata[8] ),
    .B2(_01412_)
  );
  sg13g2_inv_1 _05352_ (
    .Y(_01419_),
    .A(_01418_)
  );
  sg13g2_a22oi_1 _05353_ (
    .Y(_01420_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[9] ),
    .B1(\u_core.u_regfile.access_wdata[9] ),
    .B2(_01412_)
  );
  sg13g2_inv_1 _05354_ (
    .Y(_01421_),
    .A(_01420_)
  );
  sg13g2_a22oi_1 _05355_ (
    .Y(_01422_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[10] ),
    .B1(\u_core.u_regfile.access_wdata[10] ),
    .B2(_01412_)
  );
  sg13g2_inv_1 _05356_ (
    .Y(_01423_),
    .A(_01422_)
  );
  sg13g2_a22oi_1 _05357_ (
    .Y(_01424_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[11] ),
    .B1(\u_core.u_regfile.access_wdata[11] ),
    .B2(_01414_)
  );
  sg13g2_inv_1 _05358_ (
    .Y(_01425_),
    .A(_01424_)
  );
  sg13g2_a22oi_1 _05359_ (
    .Y(_01426_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[12] ),
    .B1(\u_core.u_regfile.access_wdata[12] ),
    .B2(_01414_)
  );
  sg13g2_inv_1 _05360_ (
    .Y(_01427_),
    .A(_01426_)
  );
  sg13g2_a22oi_1 _05361_ (
    .Y(_01428_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[13] ),
    .B1(\u_core.u_regfile.access_wdata[13] ),
    .B2(_01414_)
  );
  sg13g2_inv_1 _05362_ (
    .Y(_01429_),
    .A(_01428_)
  );
  sg13g2_a22oi_1 _05363_ (
    .Y(_01430_),
    .A1(_01415_),
    .A2(\u_core.u_regfile.fe_config[14] ),
    .B1(\u_core.u_regfile.access_wdata[14] ),
    .B2(_01414_)
  );
  sg13g2_inv_1 _05364_ (
    .Y(_01431_),
    .A(_01430_)
  );
  sg13g2_a22oi_1 _05365_ (
    .Y(_01432_),
    .A1(_01400_),
    .A2(\u_core.u_regfile.fe_config[15] ),
    .B1(\u_core.u_regfile.access_wdata[15] ),
    .B2(_01414_)
  );
  sg13g2_inv_1 _05366_ (
    .Y(_01433_),
    .A(_01432_)
  );
  sg13g2_a21oi_1 _05367_ (
    .Y(_01434_),
    .A1(_00926_),
    .A2(_00838_),
    .B1(_00910_)
  );
  sg13g2_inv_1 _05368_ (
    .Y(_01435_),
    .A(\u_core.u_regfile.window_lane[1] )
  );
  sg13g2_nor2_1 _05369_ (
    .Y(_01436_),
    .A(\u_core.u_regfile.window_lane[0] ),
    .B(_01435_)
  );
  sg13g2_inv_1 _05370_ (
    .Y(_01437_),
    .A(\u_core.u_regfile.window_lane[0] )
  );
  sg13g2_nor2_1 _05371_ (
    .Y(_01438_),
    .A(_01437_),
    .B(_01435_)
  );
  sg13g2_buf_1 _05372_ (
    .X(_01439_),
    .A(_00754_)
  );
  sg13g2_buf_2 _05373_ (
    .X(_01440_),
    .A(_01439_)
  );
  sg13g2_buf_1 _05374_ (
    .X(_01441_),
    .A(_01070_)
  );
  sg13g2_buf_1 _05375_ (
    .X(_01442_),
    .A(_01441_)
  );
  sg13g2_buf_2 _05376_ (
    .X(_01443_),
    .A(_01442_)
  );
  sg13g2_a22oi_1 _05377_ (
    .Y(_01444_),
    .A1(\u_core.u_spi_slave.shift_out[26] ),
    .A2(_01440_),
    .B1(\u_core.u_regfile.response_data[27] ),
    .B2(_01443_)
  );
  sg13g2_nor2_1 _05378_ (
    .Y(_01445_),
    .A(\u_core.u_regfile.window_lane[1] ),
    .B(_01437_)
  );
  sg13g2_nor2_1 _05379_ (
    .Y(_01446_),
    .A(\u_core.u_regfile.window_lane[1] ),
    .B(\u_core.u_regfile.window_lane[0] )
  );
  sg13g2_a22oi_1 _05380_ (
    .Y(_01447_),
    .A1(_00544_),
    .A2(_01445_),
    .B1(_01446_),
    .B2(_00405_)
  );
  sg13g2_a22oi_1 _05381_ (
    .Y(_01448_),
    .A1(_00062_),
    .A2(_01436_),
    .B1(_00266_),
    .B2(_01438_)
  );
  sg13g2_nand2_1 _05382_ (
    .Y(_01449_),
    .A(_01448_),
    .B(_01447_)
  );
  sg13g2_nand2_1 _05383_ (
    .Y(_01450_),
    .A(_00909_),
    .B(\u_core.u_regfile.state[1] )
  );
  sg13g2_nand2b_1 _05384_ (
    .Y(_01451_),
    .A_N(_01450_),
    .B(_01449_)
  );
  sg13g2_nand2b_1 _05385_ (
    .Y(_01452_),
    .A_N(_01434_),
    .B(_01451_)
  );
  sg13g2_inv_1 _05386_ (
    .Y(_01453_),
    .A(_01452_)
  );
  sg13g2_buf_1 _05387_ (
    .X(_01454_),
    .A(_01453_)
  );
  sg13g2_buf_2 _05388_ (
    .X(_01455_),
    .A(_01454_)
  );
  sg13g2_inv_1 _05389_ (
    .Y(_01456_),
    .A(\u_core.u_regfile.response_status[0] )
  );
  sg13g2_a22oi_1 _05390_ (
    .Y(_01457_),
    .A1(_00908_),
    .A2(_01434_),
    .B1(_01456_),
    .B2(_01455_)
  );
  sg13g2_inv_1 _05391_ (
    .Y(_01458_),
    .A(_00011_)
  );
  sg13g2_nor2_1 _05392_ (
    .Y(_01459_),
    .A(_00902_),
    .B(_00827_)
  );
  sg13g2_nor3_1 _05393_ (
    .Y(_01460_),
    .A(_00910_),
    .B(_01459_),
    .C(_00904_)
  );
  sg13g2_a21oi_1 _05394_ (
    .Y(_01461_),
    .A1(_01455_),
    .A2(_01458_),
    .B1(_01460_)
  );
  sg13g2_o21ai_1 _05395_ (
    .Y(_01462_),
    .A1(_00907_),
    .A2(_00903_),
    .B1(_00902_)
  );
  sg13g2_nor2_1 _05396_ (
    .Y(_01463_),
    .A(_00910_),
    .B(_00827_)
  );
  sg13g2_buf_2 _05397_ (
    .X(_01464_),
    .A(_01454_)
  );
  sg13g2_a22oi_1 _05398_ (
    .Y(_01465_),
    .A1(\u_core.u_regfile.response_status[2] ),
    .A2(_01464_),
    .B1(_01462_),
    .B2(_01463_)
  );
  sg13g2_inv_1 _05399_ (
    .Y(_01466_),
    .A(_01465_)
  );
  sg13g2_nand2_1 _05400_ (
    .Y(_01467_),
    .A(_01013_),
    .B(\u_core.u_demapper.job_valid )
  );
  sg13g2_inv_1 _05401_ (
    .Y(_01468_),
    .A(_01467_)
  );
  sg13g2_buf_2 _05402_ (
    .X(_01469_),
    .A(_01467_)
  );
  sg13g2_buf_2 _05403_ (
    .X(_01470_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05404_ (
    .X(_01471_),
    .A(_01468_)
  );
  sg13g2_buf_2 _05405_ (
    .X(_01472_),
    .A(_01471_)
  );
  sg13g2_a221oi_1 _05406_ (
    .Y(_01473_),
    .A1(_01013_),
    .A2(_01004_),
    .B1(_01014_),
    .B2(\u_core.u_demapper.look_entry[0] ),
    .C1(_01472_)
  );
  sg13g2_nor2_1 _05407_ (
    .Y(_01474_),
    .A(_01004_),
    .B(_01013_)
  );
  sg13g2_inv_1 _05408_ (
    .Y(_01475_),
    .A(_01474_)
  );
  sg13g2_buf_2 _05409_ (
    .X(_01476_),
    .A(_01471_)
  );
  sg13g2_buf_2 _05410_ (
    .X(_01477_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05411_ (
    .X(_01478_),
    .A(_01471_)
  );
  sg13g2_a221oi_1 _05412_ (
    .Y(_01479_),
    .A1(_01475_),
    .A2(_01009_),
    .B1(_01474_),
    .B2(\u_core.u_demapper.look_entry[1] ),
    .C1(_01472_)
  );
  sg13g2_nor2_1 _05413_ (
    .Y(_01480_),
    .A(\u_core.u_demapper.job_valid ),
    .B(_01014_)
  );
  sg13g2_inv_1 _05414_ (
    .Y(_01481_),
    .A(_01480_)
  );
  sg13g2_nand2_1 _05415_ (
    .Y(_01482_),
    .A(\u_core.u_demapper.look_entry[0] ),
    .B(\u_core.u_demapper.look_entry[1] )
  );
  sg13g2_inv_1 _05416_ (
    .Y(_01483_),
    .A(\u_core.u_demapper.look_entry[2] )
  );
  sg13g2_nor2_1 _05417_ (
    .Y(_01484_),
    .A(_01482_),
    .B(\u_core.u_demapper.look_entry[2] )
  );
  sg13g2_a21oi_1 _05418_ (
    .Y(_01485_),
    .A1(_01482_),
    .A2(\u_core.u_demapper.look_entry[2] ),
    .B1(_01484_)
  );
  sg13g2_buf_2 _05419_ (
    .X(_01486_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05420_ (
    .X(_01487_),
    .A(_01471_)
  );
  sg13g2_a221oi_1 _05421_ (
    .Y(_01488_),
    .A1(_01481_),
    .A2(_01485_),
    .B1(_01480_),
    .B2(_01483_),
    .C1(_01472_)
  );
  sg13g2_nor2_1 _05422_ (
    .Y(_01489_),
    .A(\u_core.u_demapper.hold[0] ),
    .B(_00971_)
  );
  sg13g2_xor2_1 _05423_ (
    .X(_01490_),
    .A(\u_core.u_demapper.hold[1] ),
    .B(_01489_)
  );
  sg13g2_buf_2 _05424_ (
    .X(_01491_),
    .A(_01021_)
  );
  sg13g2_a22oi_1 _05425_ (
    .Y(_01492_),
    .A1(_00970_),
    .A2(\u_core.u_demapper.hold[2] ),
    .B1(_00971_),
    .B2(_01491_)
  );
  sg13g2_inv_1 _05426_ (
    .Y(_01493_),
    .A(_01492_)
  );
  sg13g2_nor2_1 _05427_ (
    .Y(_01494_),
    .A(\u_core.u_demapper.hold[3] ),
    .B(_00980_)
  );
  sg13g2_xor2_1 _05428_ (
    .X(_01495_),
    .A(\u_core.u_demapper.hold[4] ),
    .B(_01494_)
  );
  sg13g2_a22oi_1 _05429_ (
    .Y(_01496_),
    .A1(_00979_),
    .A2(\u_core.u_demapper.hold[5] ),
    .B1(_00980_),
    .B2(_01025_)
  );
  sg13g2_inv_1 _05430_ (
    .Y(_01497_),
    .A(_01496_)
  );
  sg13g2_nor2_1 _05431_ (
    .Y(_01498_),
    .A(\u_core.u_demapper.hold[9] ),
    .B(_00967_)
  );
  sg13g2_xor2_1 _05432_ (
    .X(_01499_),
    .A(\u_core.u_demapper.hold[10] ),
    .B(_01498_)
  );
  sg13g2_buf_2 _05433_ (
    .X(_01500_),
    .A(_01286_)
  );
  sg13g2_a22oi_1 _05434_ (
    .Y(_01501_),
    .A1(_00966_),
    .A2(\u_core.u_demapper.hold[11] ),
    .B1(_00967_),
    .B2(_01500_)
  );
  sg13g2_inv_1 _05435_ (
    .Y(_01502_),
    .A(_01501_)
  );
  sg13g2_nor2_1 _05436_ (
    .Y(_01503_),
    .A(\u_core.u_demapper.hold[6] ),
    .B(_00977_)
  );
  sg13g2_xor2_1 _05437_ (
    .X(_01504_),
    .A(\u_core.u_demapper.hold[7] ),
    .B(_01503_)
  );
  sg13g2_buf_2 _05438_ (
    .X(_01505_),
    .A(_01028_)
  );
  sg13g2_a22oi_1 _05439_ (
    .Y(_01506_),
    .A1(\u_core.u_demapper.hold[8] ),
    .A2(_00976_),
    .B1(_00977_),
    .B2(_01505_)
  );
  sg13g2_inv_1 _05440_ (
    .Y(_01507_),
    .A(_01506_)
  );
  sg13g2_buf_2 _05441_ (
    .X(_01508_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05442_ (
    .X(_01509_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05443_ (
    .X(_01510_),
    .A(_01471_)
  );
  sg13g2_a22oi_1 _05444_ (
    .Y(_01511_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_k[0] ),
    .B1(\u_core.u_demapper.job_k[0] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _05445_ (
    .Y(_01512_),
    .A(_01511_)
  );
  sg13g2_buf_2 _05446_ (
    .X(_01513_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05447_ (
    .X(_01514_),
    .A(_01469_)
  );
  sg13g2_buf_2 _05448_ (
    .X(_01515_),
    .A(_01471_)
  );
  sg13g2_buf_2 _05449_ (
    .X(_01516_),
    .A(_01471_)
  );
  sg13g2_a22oi_1 _05450_ (
    .Y(_01517_),
    .A1(_01470_),
    .A2(\u_core.u_demapper.look_k[1] ),
    .B1(\u_core.u_demapper.job_k[1] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _05451_ (
    .Y(_01518_),
    .A(_01517_)
  );
  sg13g2_buf_1 _05452_ (
    .X(_01519_),
    .A(_01467_)
  );
  sg13g2_buf_2 _05453_ (
    .X(_01520_),
    .A(_01519_)
  );
  sg13g2_buf_1 _05454_ (
    .X(_01521_),
    .A(_01468_)
  );
  sg13g2_buf_2 _05455_ (
    .X(_01522_),
    .A(_01521_)
  );
  sg13g2_a22oi_1 _05456_ (
    .Y(_01523_),
    .A1(_01513_),
    .A2(\u_core.u_demapper.look_k[2] ),
    .B1(\u_core.u_demapper.job_k[2] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _05457_ (
    .Y(_01524_),
    .A(_01523_)
  );
  sg13g2_buf_2 _05458_ (
    .X(_01525_),
    .A(_01017_)
  );
  sg13g2_buf_2 _05459_ (
    .X(_01526_),
    .A(_01525_)
  );
  sg13g2_buf_2 _05460_ (
    .X(_01527_),
    .A(_01021_)
  );
  sg13g2_buf_2 _05461_ (
    .X(_01528_),
    .A(_01525_)
  );
  sg13g2_a22oi_1 _05462_ (
    .Y(_01529_),
    .A1(_01527_),
    .A2(\u_core.u_demapper.lane_k[0] ),
    .B1(\u_core.u_demapper.job_k[0] ),
    .B2(_01528_)
  );
  sg13g2_buf_2 _05463_ (
    .X(_01530_),
    .A(_01028_)
  );
  sg13g2_buf_1 _05464_ (
    .X(_01531_),
    .A(_01025_)
  );
  sg13g2_buf_2 _05465_ (
    .X(_01532_),
    .A(_01531_)
  );
  sg13g2_buf_2 _05466_ (
    .X(_01533_),
    .A(_01532_)
  );
  sg13g2_a22oi_1 _05467_ (
    .Y(_01534_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_k[6] ),
    .B1(\u_core.u_demapper.lane_k[3] ),
    .B2(_01533_)
  );
  sg13g2_buf_2 _05468_ (
    .X(_01535_),
    .A(_01286_)
  );
  sg13g2_nand2_1 _05469_ (
    .Y(_01536_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_k[9] )
  );
  sg13g2_nand3_1 _05470_ (
    .Y(_01537_),
    .A(_01529_),
    .B(_01534_),
    .C(_01536_)
  );
  sg13g2_a22oi_1 _05471_ (
    .Y(_01538_),
    .A1(_01527_),
    .A2(\u_core.u_demapper.lane_k[1] ),
    .B1(\u_core.u_demapper.job_k[1] ),
    .B2(_01528_)
  );
  sg13g2_buf_2 _05472_ (
    .X(_01539_),
    .A(_01532_)
  );
  sg13g2_a22oi_1 _05473_ (
    .Y(_01540_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_k[7] ),
    .B1(\u_core.u_demapper.lane_k[4] ),
    .B2(_01533_)
  );
  sg13g2_buf_2 _05474_ (
    .X(_01541_),
    .A(_01286_)
  );
  sg13g2_nand2_1 _05475_ (
    .Y(_01542_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_k[10] )
  );
  sg13g2_nand3_1 _05476_ (
    .Y(_01543_),
    .A(_01538_),
    .B(_01540_),
    .C(_01542_)
  );
  sg13g2_inv_1 _05477_ (
    .Y(_01544_),
    .A(\u_core.u_demapper.job_k[2] )
  );
  sg13g2_inv_1 _05478_ (
    .Y(_01545_),
    .A(_01544_)
  );
  sg13g2_buf_2 _05479_ (
    .X(_01546_),
    .A(_01525_)
  );
  sg13g2_buf_2 _05480_ (
    .X(_01547_),
    .A(_01021_)
  );
  sg13g2_buf_2 _05481_ (
    .X(_01548_),
    .A(_01525_)
  );
  sg13g2_a22oi_1 _05482_ (
    .Y(_01549_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_k[2] ),
    .B1(\u_core.u_demapper.job_k[2] ),
    .B2(_01548_)
  );
  sg13g2_buf_2 _05483_ (
    .X(_01550_),
    .A(_01028_)
  );
  sg13g2_buf_2 _05484_ (
    .X(_01551_),
    .A(_01532_)
  );
  sg13g2_buf_2 _05485_ (
    .X(_01552_),
    .A(_01532_)
  );
  sg13g2_a22oi_1 _05486_ (
    .Y(_01553_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_k[8] ),
    .B1(\u_core.u_demapper.lane_k[5] ),
    .B2(_01552_)
  );
  sg13g2_buf_2 _05487_ (
    .X(_01554_),
    .A(_01286_)
  );
  sg13g2_nand2_1 _05488_ (
    .Y(_01555_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_k[11] )
  );
  sg13g2_nand3_1 _05489_ (
    .Y(_01556_),
    .A(_01549_),
    .B(_01553_),
    .C(_01555_)
  );
  sg13g2_nand2_1 _05490_ (
    .Y(_01557_),
    .A(\u_core.u_demapper.lane_slots[133] ),
    .B(_01554_)
  );
  sg13g2_o21ai_1 _05491_ (
    .Y(_01558_),
    .A1(_00969_),
    .A2(_01023_),
    .B1(_01019_)
  );
  sg13g2_nand2_1 _05492_ (
    .Y(_01559_),
    .A(_01545_),
    .B(\u_core.u_demapper.job_k[1] )
  );
  sg13g2_a22oi_1 _05493_ (
    .Y(_01560_),
    .A1(_00845_),
    .A2(\u_core.u_demapper.job_slots[19] ),
    .B1(\u_core.u_demapper.job_slots[18] ),
    .B2(_00846_)
  );
  sg13g2_inv_1 _05494_ (
    .Y(_01561_),
    .A(\u_core.u_demapper.job_slots[19] )
  );
  sg13g2_inv_1 _05495_ (
    .Y(_01562_),
    .A(\u_core.u_demapper.job_slots[20] )
  );
  sg13g2_a22oi_1 _05496_ (
    .Y(_01563_),
    .A1(_01561_),
    .A2(\u_core.u_demapper.job_slots[31] ),
    .B1(\u_core.u_demapper.job_slots[32] ),
    .B2(_01562_)
  );
  sg13g2_inv_1 _05497_ (
    .Y(_01564_),
    .A(_01563_)
  );
  sg13g2_a22oi_1 _05498_ (
    .Y(_01565_),
    .A1(_00852_),
    .A2(\u_core.u_demapper.job_slots[21] ),
    .B1(\u_core.u_demapper.job_slots[20] ),
    .B2(_00853_)
  );
  sg13g2_o21ai_1 _05499_ (
    .Y(_01566_),
    .A1(_01560_),
    .A2(_01564_),
    .B1(_01565_)
  );
  sg13g2_inv_1 _05500_ (
    .Y(_01567_),
    .A(\u_core.u_demapper.job_slots[22] )
  );
  sg13g2_inv_1 _05501_ (
    .Y(_01568_),
    .A(\u_core.u_demapper.job_slots[21] )
  );
  sg13g2_a22oi_1 _05502_ (
    .Y(_01569_),
    .A1(_01567_),
    .A2(\u_core.u_demapper.job_slots[34] ),
    .B1(\u_core.u_demapper.job_slots[33] ),
    .B2(_01568_)
  );
  sg13g2_and2_1 _05503_ (
    .X(_01570_),
    .A(_00844_),
    .B(\u_core.u_demapper.job_slots[23] )
  );
  sg13g2_a221oi_1 _05504_ (
    .Y(_01571_),
    .A1(\u_core.u_demapper.job_slots[22] ),
    .A2(_00859_),
    .B1(_01566_),
    .B2(_01569_),
    .C1(_01570_)
  );
  sg13g2_nor2_1 _05505_ (
    .Y(_01572_),
    .A(_01559_),
    .B(_01571_)
  );
  sg13g2_a22oi_1 _05506_ (
    .Y(_01573_),
    .A1(_00013_),
    .A2(_01026_),
    .B1(_00996_),
    .B2(_01018_)
  );
  sg13g2_inv_1 _05507_ (
    .Y(_01574_),
    .A(_01573_)
  );
  sg13g2_inv_1 _05508_ (
    .Y(_01575_),
    .A(\u_core.u_serializer.out_data[0] )
  );
  sg13g2_o21ai_1 _05509_ (
    .Y(_01576_),
    .A1(\u_core.u_serializer.byte_count[0] ),
    .A2(\u_core.u_serializer.byte_count[1] ),
    .B1(\u_core.u_serializer.u_ready_sync.q )
  );
  sg13g2_nand2_1 _05510_ (
    .Y(_01577_),
    .A(_01576_),
    .B(_00792_)
  );
  sg13g2_inv_1 _05511_ (
    .Y(_01578_),
    .A(_01577_)
  );
  sg13g2_inv_1 _05512_ (
    .Y(_01579_),
    .A(_01576_)
  );
  sg13g2_buf_2 _05513_ (
    .X(_01580_),
    .A(_00801_)
  );
  sg13g2_buf_2 _05514_ (
    .X(_01581_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _05515_ (
    .Y(_01582_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[16] ),
    .B1(\u_core.u_record_fifo.head_data[24] ),
    .B2(_01581_)
  );
  sg13g2_o21ai_1 _05516_ (
    .Y(_01583_),
    .A1(_01575_),
    .A2(_01577_),
    .B1(_01582_)
  );
  sg13g2_inv_1 _05517_ (
    .Y(_01585_),
    .A(\u_core.u_serializer.out_data[1] )
  );
  sg13g2_buf_1 _05518_ (
    .X(_01586_),
    .A(_01577_)
  );
  sg13g2_buf_2 _05519_ (
    .X(_01587_),
    .A(_01586_)
  );
  sg13g2_buf_2 _05520_ (
    .X(_01588_),
    .A(_01580_)
  );
  sg13g2_buf_1 _05521_ (
    .X(_01589_),
    .A(_01579_)
  );
  sg13g2_buf_1 _05522_ (
    .X(_01590_),
    .A(_01589_)
  );
  sg13g2_buf_2 _05523_ (
    .X(_01591_),
    .A(_01590_)
  );
  sg13g2_buf_2 _05524_ (
    .X(_01592_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _05525_ (
    .Y(_01593_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[17] ),
    .B1(\u_core.u_record_fifo.head_data[25] ),
    .B2(_01592_)
  );
  sg13g2_buf_2 _05526_ (
    .X(_01594_),
    .A(_01586_)
  );
  sg13g2_o21ai_1 _05527_ (
    .Y(_01595_),
    .A1(_01585_),
    .A2(_01594_),
    .B1(_01593_)
  );
  sg13g2_inv_1 _05528_ (
    .Y(_01596_),
    .A(\u_core.u_serializer.out_data[2] )
  );
  sg13g2_a22oi_1 _05529_ (
    .Y(_01597_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[18] ),
    .B1(\u_core.u_record_fifo.head_data[26] ),
    .B2(_01581_)
  );
  sg13g2_o21ai_1 _05530_ (
    .Y(_01598_),
    .A1(_01596_),
    .A2(_01587_),
    .B1(_01597_)
  );
  sg13g2_inv_1 _05531_ (
    .Y(_01599_),
    .A(\u_core.u_serializer.out_data[3] )
  );
  sg13g2_a22oi_1 _05532_ (
    .Y(_01600_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[19] ),
    .B1(\u_core.u_record_fifo.head_data[27] ),
    .B2(_01581_)
  );
  sg13g2_o21ai_1 _05533_ (
    .Y(_01601_),
    .A1(_01599_),
    .A2(_01577_),
    .B1(_01600_)
  );
  sg13g2_inv_1 _05534_ (
    .Y(_01602_),
    .A(\u_core.u_serializer.out_data[4] )
  );
  sg13g2_a22oi_1 _05535_ (
    .Y(_01603_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[20] ),
    .B1(\u_core.u_record_fifo.head_data[28] ),
    .B2(_01581_)
  );
  sg13g2_o21ai_1 _05536_ (
    .Y(_01604_),
    .A1(_01602_),
    .A2(_01577_),
    .B1(_01603_)
  );
  sg13g2_inv_1 _05537_ (
    .Y(_01605_),
    .A(\u_core.u_serializer.out_data[5] )
  );
  sg13g2_a22oi_1 _05538_ (
    .Y(_01606_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[21] ),
    .B1(\u_core.u_record_fifo.head_data[29] ),
    .B2(_01581_)
  );
  sg13g2_o21ai_1 _05539_ (
    .Y(_01607_),
    .A1(_01605_),
    .A2(_01577_),
    .B1(_01606_)
  );
  sg13g2_a22oi_1 _05540_ (
    .Y(_01608_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[22] ),
    .B1(\u_core.u_record_fifo.head_data[30] ),
    .B2(_01592_)
  );
  sg13g2_nand2_1 _05541_ (
    .Y(_01609_),
    .A(\u_core.u_serializer.out_data[6] ),
    .B(_01578_)
  );
  sg13g2_nand2_1 _05542_ (
    .Y(_01610_),
    .A(_01608_),
    .B(_01609_)
  );
  sg13g2_inv_1 _05543_ (
    .Y(_01611_),
    .A(\u_core.u_serializer.out_data[7] )
  );
  sg13g2_a22oi_1 _05544_ (
    .Y(_01612_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[23] ),
    .B1(\u_core.u_record_fifo.head_data[31] ),
    .B2(_01588_)
  );
  sg13g2_o21ai_1 _05545_ (
    .Y(_01613_),
    .A1(_01611_),
    .A2(_01587_),
    .B1(_01612_)
  );
  sg13g2_buf_1 _05546_ (
    .X(_01614_),
    .A(_00802_)
  );
  sg13g2_buf_2 _05547_ (
    .X(_01615_),
    .A(_01614_)
  );
  sg13g2_buf_1 _05548_ (
    .X(_01616_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_a22oi_1 _05549_ (
    .Y(_01617_),
    .A1(_00672_),
    .A2(_01616_),
    .B1(\u_core.u_record_fifo.head_data[0] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05550_ (
    .Y(_01618_),
    .A(_01617_)
  );
  sg13g2_a22oi_1 _05551_ (
    .Y(_01620_),
    .A1(_00673_),
    .A2(_01616_),
    .B1(\u_core.u_record_fifo.head_data[1] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05552_ (
    .Y(_01621_),
    .A(_01620_)
  );
  sg13g2_buf_2 _05553_ (
    .X(_01622_),
    .A(_01614_)
  );
  sg13g2_buf_2 _05554_ (
    .X(_01623_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_buf_2 _05555_ (
    .X(_01624_),
    .A(_01614_)
  );
  sg13g2_a22oi_1 _05556_ (
    .Y(_01625_),
    .A1(_00674_),
    .A2(\u_core.u_record_fifo.fetch_pending ),
    .B1(\u_core.u_record_fifo.head_data[2] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05557_ (
    .Y(_01626_),
    .A(_01625_)
  );
  sg13g2_a22oi_1 _05558_ (
    .Y(_01627_),
    .A1(_00675_),
    .A2(_01616_),
    .B1(\u_core.u_record_fifo.head_data[3] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05559_ (
    .Y(_01628_),
    .A(_01627_)
  );
  sg13g2_a22oi_1 _05560_ (
    .Y(_01629_),
    .A1(_00676_),
    .A2(_01616_),
    .B1(\u_core.u_record_fifo.head_data[4] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05561_ (
    .Y(_01630_),
    .A(_01629_)
  );
  sg13g2_a22oi_1 _05562_ (
    .Y(_01631_),
    .A1(_00677_),
    .A2(_01616_),
    .B1(\u_core.u_record_fifo.head_data[5] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05563_ (
    .Y(_01632_),
    .A(_01631_)
  );
  sg13g2_a22oi_1 _05564_ (
    .Y(_01633_),
    .A1(_00678_),
    .A2(\u_core.u_record_fifo.fetch_pending ),
    .B1(\u_core.u_record_fifo.head_data[6] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05565_ (
    .Y(_01634_),
    .A(_01633_)
  );
  sg13g2_a22oi_1 _05566_ (
    .Y(_01635_),
    .A1(_00679_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[7] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05567_ (
    .Y(_01636_),
    .A(_01635_)
  );
  sg13g2_buf_2 _05568_ (
    .X(_01637_),
    .A(_01614_)
  );
  sg13g2_buf_1 _05569_ (
    .X(_01638_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_a22oi_1 _05570_ (
    .Y(_01639_),
    .A1(_00680_),
    .A2(_01638_),
    .B1(\u_core.u_record_fifo.head_data[8] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05571_ (
    .Y(_01640_),
    .A(_01639_)
  );
  sg13g2_a22oi_1 _05572_ (
    .Y(_01641_),
    .A1(_00681_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[9] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05573_ (
    .Y(_01642_),
    .A(_01641_)
  );
  sg13g2_a22oi_1 _05574_ (
    .Y(_01643_),
    .A1(_00682_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[10] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05575_ (
    .Y(_01644_),
    .A(_01643_)
  );
  sg13g2_a22oi_1 _05576_ (
    .Y(_01645_),
    .A1(_00683_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[11] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05577_ (
    .Y(_01646_),
    .A(_01645_)
  );
  sg13g2_a22oi_1 _05578_ (
    .Y(_01647_),
    .A1(_00684_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[12] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05579_ (
    .Y(_01648_),
    .A(_01647_)
  );
  sg13g2_a22oi_1 _05580_ (
    .Y(_01649_),
    .A1(_00685_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[13] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05581_ (
    .Y(_01650_),
    .A(_01649_)
  );
  sg13g2_a22oi_1 _05582_ (
    .Y(_01651_),
    .A1(_00686_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[14] ),
    .B2(_01615_)
  );
  sg13g2_inv_1 _05583_ (
    .Y(_01652_),
    .A(_01651_)
  );
  sg13g2_a22oi_1 _05584_ (
    .Y(_01653_),
    .A1(_00687_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[15] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05585_ (
    .Y(_01654_),
    .A(_01653_)
  );
  sg13g2_a22oi_1 _05586_ (
    .Y(_01655_),
    .A1(_00688_),
    .A2(_01638_),
    .B1(\u_core.u_record_fifo.head_data[16] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05587_ (
    .Y(_01656_),
    .A(_01655_)
  );
  sg13g2_a22oi_1 _05588_ (
    .Y(_01657_),
    .A1(_00689_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[17] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05589_ (
    .Y(_01658_),
    .A(_01657_)
  );
  sg13g2_a22oi_1 _05590_ (
    .Y(_01659_),
    .A1(_00690_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[18] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05591_ (
    .Y(_01660_),
    .A(_01659_)
  );
  sg13g2_a22oi_1 _05592_ (
    .Y(_01661_),
    .A1(_00691_),
    .A2(_01638_),
    .B1(\u_core.u_record_fifo.head_data[19] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05593_ (
    .Y(_01662_),
    .A(_01661_)
  );
  sg13g2_a22oi_1 _05594_ (
    .Y(_01663_),
    .A1(_00692_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[20] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05595_ (
    .Y(_01664_),
    .A(_01663_)
  );
  sg13g2_a22oi_1 _05596_ (
    .Y(_01665_),
    .A1(_00693_),
    .A2(_00795_),
    .B1(\u_core.u_record_fifo.head_data[21] ),
    .B2(_00802_)
  );
  sg13g2_inv_1 _05597_ (
    .Y(_01666_),
    .A(_01665_)
  );
  sg13g2_a22oi_1 _05598_ (
    .Y(_01667_),
    .A1(_00694_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[22] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05599_ (
    .Y(_01668_),
    .A(_01667_)
  );
  sg13g2_a22oi_1 _05600_ (
    .Y(_01669_),
    .A1(_00695_),
    .A2(_01623_),
    .B1(\u_core.u_record_fifo.head_data[23] ),
    .B2(_01622_)
  );
  sg13g2_inv_1 _05601_ (
    .Y(_01670_),
    .A(_01669_)
  );
  sg13g2_buf_2 _05602_ (
    .X(_01671_),
    .A(\u_core.u_record_fifo.fetch_pending )
  );
  sg13g2_a22oi_1 _05603_ (
    .Y(_01672_),
    .A1(_00696_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[24] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05604_ (
    .Y(_01673_),
    .A(_01672_)
  );
  sg13g2_a22oi_1 _05605_ (
    .Y(_01674_),
    .A1(_00697_),
    .A2(_01638_),
    .B1(\u_core.u_record_fifo.head_data[25] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05606_ (
    .Y(_01675_),
    .A(_01674_)
  );
  sg13g2_a22oi_1 _05607_ (
    .Y(_01676_),
    .A1(_00698_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[26] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05608_ (
    .Y(_01677_),
    .A(_01676_)
  );
  sg13g2_a22oi_1 _05609_ (
    .Y(_01678_),
    .A1(_00699_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[27] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05610_ (
    .Y(_01679_),
    .A(_01678_)
  );
  sg13g2_a22oi_1 _05611_ (
    .Y(_01680_),
    .A1(_00700_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[28] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05612_ (
    .Y(_01681_),
    .A(_01680_)
  );
  sg13g2_a22oi_1 _05613_ (
    .Y(_01682_),
    .A1(_00701_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[29] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05614_ (
    .Y(_01683_),
    .A(_01682_)
  );
  sg13g2_a22oi_1 _05615_ (
    .Y(_01684_),
    .A1(_00702_),
    .A2(_01671_),
    .B1(\u_core.u_record_fifo.head_data[30] ),
    .B2(_01637_)
  );
  sg13g2_inv_1 _05616_ (
    .Y(_01685_),
    .A(_01684_)
  );
  sg13g2_a22oi_1 _05617_ (
    .Y(_01686_),
    .A1(_00703_),
    .A2(_01638_),
    .B1(\u_core.u_record_fifo.head_data[31] ),
    .B2(_01624_)
  );
  sg13g2_inv_1 _05618_ (
    .Y(_01687_),
    .A(_01686_)
  );
  sg13g2_a22oi_1 _05619_ (
    .Y(_01688_),
    .A1(_01578_),
    .A2(\u_core.u_serializer.remainder[0] ),
    .B1(\u_core.u_record_fifo.head_data[0] ),
    .B2(_00801_)
  );
  sg13g2_inv_1 _05620_ (
    .Y(_01689_),
    .A(_01688_)
  );
  sg13g2_buf_1 _05621_ (
    .X(_01690_),
    .A(_01586_)
  );
  sg13g2_buf_2 _05622_ (
    .X(_01691_),
    .A(_01578_)
  );
  sg13g2_buf_2 _05623_ (
    .X(_01692_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _05624_ (
    .Y(_01693_),
    .A1(_01691_),
    .A2(\u_core.u_serializer.remainder[1] ),
    .B1(\u_core.u_record_fifo.head_data[1] ),
    .B2(_01692_)
  );
  sg13g2_inv_1 _05625_ (
    .Y(_01694_),
    .A(_01693_)
  );
  sg13g2_buf_2 _05626_ (
    .X(_01695_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _05627_ (
    .Y(_01696_),
    .A1(_01578_),
    .A2(\u_core.u_serializer.remainder[2] ),
    .B1(\u_core.u_record_fifo.head_data[2] ),
    .B2(_01695_)
  );
  sg13g2_inv_1 _05628_ (
    .Y(_01697_),
    .A(_01696_)
  );
  sg13g2_a22oi_1 _05629_ (
    .Y(_01698_),
    .A1(_01691_),
    .A2(\u_core.u_serializer.remainder[3] ),
    .B1(\u_core.u_record_fifo.head_data[3] ),
    .B2(_01692_)
  );
  sg13g2_inv_1 _05630_ (
    .Y(_01699_),
    .A(_01698_)
  );
  sg13g2_a22oi_1 _05631_ (
    .Y(_01700_),
    .A1(_01691_),
    .A2(\u_core.u_serializer.remainder[4] ),
    .B1(\u_core.u_record_fifo.head_data[4] ),
    .B2(_01692_)
  );
  sg13g2_inv_1 _05632_ (
    .Y(_01701_),
    .A(_01700_)
  );
  sg13g2_a22oi_1 _05633_ (
    .Y(_01702_),
    .A1(_01691_),
    .A2(\u_core.u_serializer.remainder[5] ),
    .B1(\u_core.u_record_fifo.head_data[5] ),
    .B2(_01692_)
  );
  sg13g2_inv_1 _05634_ (
    .Y(_01703_),
    .A(_01702_)
  );
  sg13g2_a22oi_1 _05635_ (
    .Y(_01704_),
    .A1(\u_core.u_serializer.remainder[6] ),
    .A2(_01691_),
    .B1(\u_core.u_record_fifo.head_data[6] ),
    .B2(_01581_)
  );
  sg13g2_inv_1 _05636_ (
    .Y(_01705_),
    .A(_01704_)
  );
  sg13g2_a22oi_1 _05637_ (
    .Y(_01706_),
    .A1(_01691_),
    .A2(\u_core.u_serializer.remainder[7] ),
    .B1(\u_core.u_record_fifo.head_data[7] ),
    .B2(_01692_)
  );
  sg13g2_inv_1 _05638_ (
    .Y(_01707_),
    .A(_01706_)
  );
  sg13g2_inv_1 _05639_ (
    .Y(_01708_),
    .A(\u_core.u_serializer.remainder[8] )
  );
  sg13g2_buf_2 _05640_ (
    .X(_01709_),
    .A(_01590_)
  );
  sg13g2_a22oi_1 _05641_ (
    .Y(_01710_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[0] ),
    .B1(\u_core.u_record_fifo.head_data[8] ),
    .B2(_01695_)
  );
  sg13g2_o21ai_1 _05642_ (
    .Y(_01711_),
    .A1(_01708_),
    .A2(_01587_),
    .B1(_01710_)
  );
  sg13g2_inv_1 _05643_ (
    .Y(_01712_),
    .A(\u_core.u_serializer.remainder[9] )
  );
  sg13g2_a22oi_1 _05644_ (
    .Y(_01713_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[1] ),
    .B1(\u_core.u_record_fifo.head_data[9] ),
    .B2(_00801_)
  );
  sg13g2_o21ai_1 _05645_ (
    .Y(_01714_),
    .A1(_01712_),
    .A2(_01594_),
    .B1(_01713_)
  );
  sg13g2_inv_1 _05646_ (
    .Y(_01715_),
    .A(\u_core.u_serializer.remainder[10] )
  );
  sg13g2_a22oi_1 _05647_ (
    .Y(_01716_),
    .A1(_01579_),
    .A2(\u_core.u_serializer.remainder[2] ),
    .B1(\u_core.u_record_fifo.head_data[10] ),
    .B2(_01588_)
  );
  sg13g2_o21ai_1 _05648_ (
    .Y(_01717_),
    .A1(_01715_),
    .A2(_01690_),
    .B1(_01716_)
  );
  sg13g2_inv_1 _05649_ (
    .Y(_01718_),
    .A(\u_core.u_serializer.remainder[11] )
  );
  sg13g2_a22oi_1 _05650_ (
    .Y(_01719_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[3] ),
    .B1(\u_core.u_record_fifo.head_data[11] ),
    .B2(_01695_)
  );
  sg13g2_o21ai_1 _05651_ (
    .Y(_01720_),
    .A1(_01718_),
    .A2(_01587_),
    .B1(_01719_)
  );
  sg13g2_inv_1 _05652_ (
    .Y(_01721_),
    .A(\u_core.u_serializer.remainder[12] )
  );
  sg13g2_a22oi_1 _05653_ (
    .Y(_01722_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[4] ),
    .B1(\u_core.u_record_fifo.head_data[12] ),
    .B2(_00801_)
  );
  sg13g2_o21ai_1 _05654_ (
    .Y(_01723_),
    .A1(_01721_),
    .A2(_01690_),
    .B1(_01722_)
  );
  sg13g2_inv_1 _05655_ (
    .Y(_01724_),
    .A(\u_core.u_serializer.remainder[13] )
  );
  sg13g2_a22oi_1 _05656_ (
    .Y(_01725_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[5] ),
    .B1(\u_core.u_record_fifo.head_data[13] ),
    .B2(_00801_)
  );
  sg13g2_o21ai_1 _05657_ (
    .Y(_01726_),
    .A1(_01724_),
    .A2(_01690_),
    .B1(_01725_)
  );
  sg13g2_inv_1 _05658_ (
    .Y(_01727_),
    .A(\u_core.u_serializer.remainder[14] )
  );
  sg13g2_a22oi_1 _05659_ (
    .Y(_01728_),
    .A1(_01589_),
    .A2(\u_core.u_serializer.remainder[6] ),
    .B1(\u_core.u_record_fifo.head_data[14] ),
    .B2(_01588_)
  );
  sg13g2_o21ai_1 _05660_ (
    .Y(_01729_),
    .A1(_01727_),
    .A2(_01587_),
    .B1(_01728_)
  );
  sg13g2_inv_1 _05661_ (
    .Y(_01730_),
    .A(\u_core.u_serializer.remainder[15] )
  );
  sg13g2_a22oi_1 _05662_ (
    .Y(_01731_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[7] ),
    .B1(\u_core.u_record_fifo.head_data[15] ),
    .B2(_01695_)
  );
  sg13g2_o21ai_1 _05663_ (
    .Y(_01732_),
    .A1(_01730_),
    .A2(_01690_),
    .B1(_01731_)
  );
  sg13g2_inv_1 _05664_ (
    .Y(_01733_),
    .A(\u_core.u_serializer.remainder[16] )
  );
  sg13g2_a22oi_1 _05665_ (
    .Y(_01734_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[8] ),
    .B1(\u_core.u_record_fifo.head_data[16] ),
    .B2(_01588_)
  );
  sg13g2_o21ai_1 _05666_ (
    .Y(_01735_),
    .A1(_01733_),
    .A2(_01577_),
    .B1(_01734_)
  );
  sg13g2_inv_1 _05667_ (
    .Y(_01736_),
    .A(\u_core.u_serializer.remainder[17] )
  );
  sg13g2_a22oi_1 _05668_ (
    .Y(_01737_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[9] ),
    .B1(\u_core.u_record_fifo.head_data[17] ),
    .B2(_01592_)
  );
  sg13g2_o21ai_1 _05669_ (
    .Y(_01738_),
    .A1(_01736_),
    .A2(_01594_),
    .B1(_01737_)
  );
  sg13g2_inv_1 _05670_ (
    .Y(_01739_),
    .A(\u_core.u_serializer.remainder[18] )
  );
  sg13g2_a22oi_1 _05671_ (
    .Y(_01740_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[10] ),
    .B1(\u_core.u_record_fifo.head_data[18] ),
    .B2(_01592_)
  );
  sg13g2_o21ai_1 _05672_ (
    .Y(_01741_),
    .A1(_01739_),
    .A2(_01587_),
    .B1(_01740_)
  );
  sg13g2_inv_1 _05673_ (
    .Y(_01742_),
    .A(\u_core.u_serializer.remainder[19] )
  );
  sg13g2_a22oi_1 _05674_ (
    .Y(_01743_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[11] ),
    .B1(\u_core.u_record_fifo.head_data[19] ),
    .B2(_01592_)
  );
  sg13g2_o21ai_1 _05675_ (
    .Y(_01744_),
    .A1(_01742_),
    .A2(_01577_),
    .B1(_01743_)
  );
  sg13g2_inv_1 _05676_ (
    .Y(_01745_),
    .A(\u_core.u_serializer.remainder[20] )
  );
  sg13g2_a22oi_1 _05677_ (
    .Y(_01746_),
    .A1(_01591_),
    .A2(\u_core.u_serializer.remainder[12] ),
    .B1(\u_core.u_record_fifo.head_data[20] ),
    .B2(_01592_)
  );
  sg13g2_o21ai_1 _05678_ (
    .Y(_01747_),
    .A1(_01745_),
    .A2(_01594_),
    .B1(_01746_)
  );
  sg13g2_inv_1 _05679_ (
    .Y(_01748_),
    .A(\u_core.u_serializer.remainder[21] )
  );
  sg13g2_a22oi_1 _05680_ (
    .Y(_01749_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[13] ),
    .B1(\u_core.u_record_fifo.head_data[21] ),
    .B2(_01695_)
  );
  sg13g2_o21ai_1 _05681_ (
    .Y(_01750_),
    .A1(_01748_),
    .A2(_01594_),
    .B1(_01749_)
  );
  sg13g2_a22oi_1 _05682_ (
    .Y(_01751_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[14] ),
    .B1(\u_core.u_record_fifo.head_data[22] ),
    .B2(_01592_)
  );
  sg13g2_nand2_1 _05683_ (
    .Y(_01752_),
    .A(\u_core.u_serializer.remainder[22] ),
    .B(_01578_)
  );
  sg13g2_nand2_1 _05684_ (
    .Y(_01753_),
    .A(_01751_),
    .B(_01752_)
  );
  sg13g2_inv_1 _05685_ (
    .Y(_01754_),
    .A(\u_core.u_serializer.remainder[23] )
  );
  sg13g2_a22oi_1 _05686_ (
    .Y(_01755_),
    .A1(_01709_),
    .A2(\u_core.u_serializer.remainder[15] ),
    .B1(\u_core.u_record_fifo.head_data[23] ),
    .B2(_01695_)
  );
  sg13g2_o21ai_1 _05687_ (
    .Y(_01756_),
    .A1(_01754_),
    .A2(_01587_),
    .B1(_01755_)
  );
  sg13g2_buf_2 _05688_ (
    .X(_01757_),
    .A(_00797_)
  );
  sg13g2_buf_2 _05689_ (
    .X(_01758_),
    .A(_00803_)
  );
  sg13g2_buf_2 _05690_ (
    .X(_01759_),
    .A(_00803_)
  );
  sg13g2_xnor2_1 _05691_ (
    .Y(_01760_),
    .A(\u_core.u_record_fifo.fetch_ptr[0] ),
    .B(_01759_)
  );
  sg13g2_nor2_1 _05692_ (
    .Y(_01761_),
    .A(\u_core.u_record_fifo.fetch_ptr[0] ),
    .B(\u_core.u_record_fifo.fetch_ptr[1] )
  );
  sg13g2_inv_1 _05693_ (
    .Y(_01762_),
    .A(_00876_)
  );
  sg13g2_a22oi_1 _05694_ (
    .Y(_01763_),
    .A1(_00155_),
    .A2(_01762_),
    .B1(_00816_),
    .B2(_00359_)
  );
  sg13g2_a22oi_1 _05695_ (
    .Y(_01764_),
    .A1(_00637_),
    .A2(_00872_),
    .B1(_00869_),
    .B2(_00498_)
  );
  sg13g2_nand2b_1 _05696_ (
    .Y(_01765_),
    .A_N(_00913_),
    .B(_00842_)
  );
  sg13g2_a21oi_1 _05697_ (
    .Y(_01766_),
    .A1(_01763_),
    .A2(_01764_),
    .B1(_01765_)
  );
  sg13g2_nand2_1 _05698_ (
    .Y(_01767_),
    .A(_00812_),
    .B(_00830_)
  );
  sg13g2_nor2_1 _05699_ (
    .Y(_01768_),
    .A(_00817_),
    .B(_01767_)
  );
  sg13g2_nand2_1 _05700_ (
    .Y(_01769_),
    .A(_00824_),
    .B(_01768_)
  );
  sg13g2_nand2b_1 _05701_ (
    .Y(_01770_),
    .A_N(_01766_),
    .B(_01769_)
  );
  sg13g2_nor2b_1 _05702_ (
    .Y(_01771_),
    .A(_00927_),
    .B_N(_01452_)
  );
  sg13g2_a22oi_1 _05703_ (
    .Y(_01772_),
    .A1(\u_core.u_regfile.response_data[22] ),
    .A2(_01453_),
    .B1(_01770_),
    .B2(_01771_)
  );
  sg13g2_inv_1 _05704_ (
    .Y(_01773_),
    .A(\u_core.u_record_fifo.write_ptr[5] )
  );
  sg13g2_inv_1 _05705_ (
    .Y(_01774_),
    .A(\u_core.u_record_fifo.write_ptr[3] )
  );
  sg13g2_inv_1 _05706_ (
    .Y(_01775_),
    .A(\u_core.u_record_fifo.write_ptr[2] )
  );
  sg13g2_nand2_1 _05707_ (
    .Y(_01776_),
    .A(\u_core.u_record_fifo.write_ptr[1] ),
    .B(\u_core.u_record_fifo.write_ptr[0] )
  );
  sg13g2_or2_1 _05708_ (
    .X(_01777_),
    .A(_01775_),
    .B(_01776_)
  );
  sg13g2_nor2_1 _05709_ (
    .Y(_01778_),
    .A(_01774_),
    .B(_01777_)
  );
  sg13g2_nand2_1 _05710_ (
    .Y(_01779_),
    .A(_01778_),
    .B(\u_core.u_record_fifo.write_ptr[4] )
  );
  sg13g2_nor2_1 _05711_ (
    .Y(_01780_),
    .A(_01773_),
    .B(_01779_)
  );
  sg13g2_nand2_1 _05712_ (
    .Y(_01781_),
    .A(_01780_),
    .B(\u_core.u_record_fifo.write_ptr[6] )
  );
  sg13g2_nand2b_1 _05713_ (
    .Y(_01782_),
    .A_N(\u_core.u_record_fifo.write_ptr[7] ),
    .B(_01781_)
  );
  sg13g2_o21ai_1 _05714_ (
    .Y(_01783_),
    .A1(_00800_),
    .A2(\u_core.u_record_fifo.write_ptr[7] ),
    .B1(_01782_)
  );
  sg13g2_buf_2 _05715_ (
    .X(_01784_),
    .A(_00797_)
  );
  sg13g2_nand2_1 _05716_ (
    .Y(_01785_),
    .A(\u_core.u_record_fifo.fetch_ptr[0] ),
    .B(_01784_)
  );
  sg13g2_xnor2_1 _05717_ (
    .Y(_01786_),
    .A(\u_core.u_record_fifo.fetch_ptr[1] ),
    .B(_01785_)
  );
  sg13g2_a21oi_1 _05718_ (
    .Y(_01787_),
    .A1(\u_core.u_record_fifo.fetch_ptr[0] ),
    .A2(\u_core.u_record_fifo.fetch_ptr[1] ),
    .B1(\u_core.u_record_fifo.fetch_ptr[2] )
  );
  sg13g2_a22oi_1 _05719_ (
    .Y(_01788_),
    .A1(\u_core.u_record_fifo.fetch_ptr[2] ),
    .A2(_01758_),
    .B1(_00774_),
    .B2(_01757_)
  );
  sg13g2_nor2_1 _05720_ (
    .Y(_01789_),
    .A(_01788_),
    .B(_01787_)
  );
  sg13g2_nand2_1 _05721_ (
    .Y(_01790_),
    .A(_00774_),
    .B(_00773_)
  );
  sg13g2_a22oi_1 _05722_ (
    .Y(_01791_),
    .A1(_00773_),
    .A2(_01758_),
    .B1(_00775_),
    .B2(_01757_)
  );
  sg13g2_and2_1 _05723_ (
    .X(_01792_),
    .A(_01790_),
    .B(_01791_)
  );
  sg13g2_nor2_1 _05724_ (
    .Y(_01793_),
    .A(\u_core.u_record_fifo.fetch_ptr[4] ),
    .B(_00775_)
  );
  sg13g2_a22oi_1 _05725_ (
    .Y(_01794_),
    .A1(\u_core.u_record_fifo.fetch_ptr[4] ),
    .A2(_00803_),
    .B1(_00776_),
    .B2(_01757_)
  );
  sg13g2_nor2_1 _05726_ (
    .Y(_01795_),
    .A(_01794_),
    .B(_01793_)
  );
  sg13g2_nand2_1 _05727_ (
    .Y(_01796_),
    .A(_00776_),
    .B(_00772_)
  );
  sg13g2_a22oi_1 _05728_ (
    .Y(_01797_),
    .A1(_00771_),
    .A2(_01758_),
    .B1(_00778_),
    .B2(_00798_)
  );
  sg13g2_o21ai_1 _05729_ (
    .Y(_01798_),
    .A1(_01758_),
    .A2(_00777_),
    .B1(_01796_)
  );
  sg13g2_a21oi_1 _05730_ (
    .Y(_01799_),
    .A1(_01758_),
    .A2(_00772_),
    .B1(_01798_)
  );
  sg13g2_nand2_1 _05731_ (
    .Y(_01800_),
    .A(_00777_),
    .B(_00771_)
  );
  sg13g2_and2_1 _05732_ (
    .X(_01801_),
    .A(_01800_),
    .B(_01797_)
  );
  sg13g2_nor2_1 _05733_ (
    .Y(_01802_),
    .A(\u_core.u_record_fifo.fetch_ptr[7] ),
    .B(_00778_)
  );
  sg13g2_nand2_1 _05734_ (
    .Y(_01803_),
    .A(_00778_),
    .B(\u_core.u_record_fifo.fetch_ptr[7] )
  );
  sg13g2_xnor2_1 _05735_ (
    .Y(_01804_),
    .A(\u_core.u_record_fifo.fetch_ptr[7] ),
    .B(_00799_)
  );
  sg13g2_inv_1 _05736_ (
    .Y(_01805_),
    .A(\u_core.u_record_fifo.fetch_ptr[8] )
  );
  sg13g2_xnor2_1 _05737_ (
    .Y(_01806_),
    .A(\u_core.u_record_fifo.fetch_ptr[8] ),
    .B(_01803_)
  );
  sg13g2_nand2_1 _05738_ (
    .Y(_01807_),
    .A(_01806_),
    .B(_00798_)
  );
  sg13g2_o21ai_1 _05739_ (
    .Y(_01808_),
    .A1(_01805_),
    .A2(_00798_),
    .B1(_01807_)
  );
  sg13g2_buf_2 _05740_ (
    .X(_01809_),
    .A(_00800_)
  );
  sg13g2_xor2_1 _05741_ (
    .X(_01810_),
    .A(\u_core.u_record_fifo.write_ptr[0] ),
    .B(_01809_)
  );
  sg13g2_buf_1 _05742_ (
    .X(_01812_),
    .A(_00770_)
  );
  sg13g2_buf_2 _05743_ (
    .X(_01813_),
    .A(_01812_)
  );
  sg13g2_buf_2 _05744_ (
    .X(_01814_),
    .A(_00800_)
  );
  sg13g2_nor2_1 _05745_ (
    .Y(_01815_),
    .A(\u_core.u_record_fifo.write_ptr[0] ),
    .B(\u_core.u_record_fifo.write_ptr[1] )
  );
  sg13g2_inv_1 _05746_ (
    .Y(_01816_),
    .A(\u_core.u_record_fifo.read_ptr[4] )
  );
  sg13g2_inv_1 _05747_ (
    .Y(_01817_),
    .A(\u_core.u_record_fifo.read_ptr[2] )
  );
  sg13g2_nand2_1 _05748_ (
    .Y(_01818_),
    .A(\u_core.u_record_fifo.read_ptr[0] ),
    .B(\u_core.u_record_fifo.read_ptr[1] )
  );
  sg13g2_nor2_1 _05749_ (
    .Y(_01819_),
    .A(_01817_),
    .B(_01818_)
  );
  sg13g2_nand2_1 _05750_ (
    .Y(_01820_),
    .A(_01819_),
    .B(\u_core.u_record_fifo.read_ptr[3] )
  );
  sg13g2_nor2_1 _05751_ (
    .Y(_01821_),
    .A(_01816_),
    .B(_01820_)
  );
  sg13g2_nand2_1 _05752_ (
    .Y(_01822_),
    .A(_01821_),
    .B(\u_core.u_record_fifo.read_ptr[5] )
  );
  sg13g2_inv_1 _05753_ (
    .Y(_01823_),
    .A(\u_core.u_record_fifo.read_ptr[6] )
  );
  sg13g2_nand2_1 _05754_ (
    .Y(_01824_),
    .A(_01822_),
    .B(_01823_)
  );
  sg13g2_nor2_1 _05755_ (
    .Y(_01825_),
    .A(_01823_),
    .B(_01822_)
  );
  sg13g2_nand2_1 _05756_ (
    .Y(_01826_),
    .A(_01825_),
    .B(_01588_)
  );
  sg13g2_nand2_1 _05757_ (
    .Y(_01827_),
    .A(_01824_),
    .B(_01826_)
  );
  sg13g2_xnor2_1 _05758_ (
    .Y(_01828_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[7] ),
    .B(\u_core.u_record_fifo.u_read_pointer_sync.q[8] )
  );
  sg13g2_xor2_1 _05759_ (
    .X(_01829_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[6] ),
    .B(_01828_)
  );
  sg13g2_xor2_1 _05760_ (
    .X(_01830_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[5] ),
    .B(_01829_)
  );
  sg13g2_xnor2_1 _05761_ (
    .Y(_01831_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[4] ),
    .B(_01830_)
  );
  sg13g2_xnor2_1 _05762_ (
    .Y(_01832_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[3] ),
    .B(_01831_)
  );
  sg13g2_xnor2_1 _05763_ (
    .Y(_01833_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[2] ),
    .B(_01832_)
  );
  sg13g2_xnor2_1 _05764_ (
    .Y(_01834_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[1] ),
    .B(_01833_)
  );
  sg13g2_nor3_1 _05765_ (
    .Y(_01835_),
    .A(_01834_),
    .B(\u_core.u_record_fifo.write_ptr[0] ),
    .C(\u_core.u_record_fifo.u_read_pointer_sync.q[0] )
  );
  sg13g2_a22oi_1 _05766_ (
    .Y(_01836_),
    .A1(_01776_),
    .A2(_01809_),
    .B1(\u_core.u_record_fifo.write_ptr[1] ),
    .B2(_01813_)
  );
  sg13g2_nor2_1 _05767_ (
    .Y(_01837_),
    .A(_01815_),
    .B(_01836_)
  );
  sg13g2_nand2_1 _05768_ (
    .Y(_01838_),
    .A(_01776_),
    .B(_01775_)
  );
  sg13g2_nand3_1 _05769_ (
    .Y(_01839_),
    .A(_01809_),
    .B(_01777_),
    .C(_01838_)
  );
  sg13g2_o21ai_1 _05770_ (
    .Y(_01840_),
    .A1(_01775_),
    .A2(_01809_),
    .B1(_01839_)
  );
  sg13g2_nand2_1 _05771_ (
    .Y(_01841_),
    .A(_01777_),
    .B(_01774_)
  );
  sg13g2_nand2_1 _05772_ (
    .Y(_01842_),
    .A(\u_core.u_regfile.response_data[31] ),
    .B(_01455_)
  );
  sg13g2_a22oi_1 _05773_ (
    .Y(_01843_),
    .A1(_01778_),
    .A2(_01809_),
    .B1(_01774_),
    .B2(_01813_)
  );
  sg13g2_and2_1 _05774_ (
    .X(_01844_),
    .A(_01841_),
    .B(_01843_)
  );
  sg13g2_inv_1 _05775_ (
    .Y(_01845_),
    .A(\u_core.u_record_fifo.write_ptr[4] )
  );
  sg13g2_nor2_1 _05776_ (
    .Y(_01846_),
    .A(\u_core.u_record_fifo.write_ptr[4] ),
    .B(_01778_)
  );
  sg13g2_a22oi_1 _05777_ (
    .Y(_01847_),
    .A1(_01779_),
    .A2(_01814_),
    .B1(\u_core.u_record_fifo.write_ptr[4] ),
    .B2(_01813_)
  );
  sg13g2_nor2_1 _05778_ (
    .Y(_01848_),
    .A(_01846_),
    .B(_01847_)
  );
  sg13g2_nand2_1 _05779_ (
    .Y(_01849_),
    .A(_01779_),
    .B(_01773_)
  );
  sg13g2_o21ai_1 _05780_ (
    .Y(_01850_),
    .A1(_01773_),
    .A2(_01846_),
    .B1(_01809_)
  );
  sg13g2_a21oi_1 _05781_ (
    .Y(_01851_),
    .A1(_01773_),
    .A2(_01846_),
    .B1(_01850_)
  );
  sg13g2_o21ai_1 _05782_ (
    .Y(_01852_),
    .A1(\u_core.u_record_fifo.write_ptr[5] ),
    .A2(_01851_),
    .B1(_01849_)
  );
  sg13g2_nand2_1 _05783_ (
    .Y(_01853_),
    .A(_01780_),
    .B(_01814_)
  );
  sg13g2_nor2b_1 _05784_ (
    .Y(_01854_),
    .A(_01852_),
    .B_N(_01853_)
  );
  sg13g2_nor2_1 _05785_ (
    .Y(_01855_),
    .A(\u_core.u_record_fifo.write_ptr[6] ),
    .B(_01780_)
  );
  sg13g2_xnor2_1 _05786_ (
    .Y(_01856_),
    .A(\u_core.u_record_fifo.write_ptr[6] ),
    .B(_01853_)
  );
  sg13g2_nor2b_1 _05787_ (
    .Y(_01857_),
    .A(_01781_),
    .B_N(\u_core.u_record_fifo.write_ptr[7] )
  );
  sg13g2_a21oi_1 _05788_ (
    .Y(_01858_),
    .A1(\u_core.u_record_fifo.write_ptr[8] ),
    .A2(_01857_),
    .B1(_00770_)
  );
  sg13g2_a21oi_1 _05789_ (
    .Y(_01859_),
    .A1(_00800_),
    .A2(_01857_),
    .B1(_01783_)
  );
  sg13g2_inv_1 _05790_ (
    .Y(_01860_),
    .A(\u_core.u_record_fifo.write_ptr[8] )
  );
  sg13g2_o21ai_1 _05791_ (
    .Y(_01861_),
    .A1(\u_core.u_record_fifo.write_ptr[8] ),
    .A2(_01857_),
    .B1(_01858_)
  );
  sg13g2_o21ai_1 _05792_ (
    .Y(_01862_),
    .A1(_01860_),
    .A2(_00800_),
    .B1(_01861_)
  );
  sg13g2_inv_1 _05793_ (
    .Y(_01863_),
    .A(\u_core.u_demapper.term_first )
  );
  sg13g2_buf_1 _05794_ (
    .X(_01864_),
    .A(_01863_)
  );
  sg13g2_buf_2 _05795_ (
    .X(_01865_),
    .A(_01864_)
  );
  sg13g2_a21o_1 _05796_ (
    .X(_01866_),
    .A1(_01865_),
    .A2(\u_core.u_demapper.sum[0] ),
    .B1(\u_core.u_demapper.term[0] )
  );
  sg13g2_nand3_1 _05797_ (
    .Y(_01867_),
    .A(_01865_),
    .B(\u_core.u_demapper.term[0] ),
    .C(\u_core.u_demapper.sum[0] )
  );
  sg13g2_nand2b_1 _05798_ (
    .Y(_01868_),
    .A_N(_01451_),
    .B(_01438_)
  );
  sg13g2_inv_1 _05799_ (
    .Y(_01869_),
    .A(_01868_)
  );
  sg13g2_nand2b_1 _05800_ (
    .Y(_01870_),
    .A_N(_01451_),
    .B(_01445_)
  );
  sg13g2_inv_1 _05801_ (
    .Y(_01871_),
    .A(_01870_)
  );
  sg13g2_a22oi_1 _05802_ (
    .Y(_01872_),
    .A1(_00280_),
    .A2(_01869_),
    .B1(_00558_),
    .B2(_01871_)
  );
  sg13g2_buf_2 _05803_ (
    .X(_01873_),
    .A(\u_core.u_demapper.term_valid )
  );
  sg13g2_nand2_1 _05804_ (
    .Y(_01874_),
    .A(\u_core.u_demapper.term_last ),
    .B(_01873_)
  );
  sg13g2_inv_1 _05805_ (
    .Y(_01875_),
    .A(_01874_)
  );
  sg13g2_buf_1 _05806_ (
    .X(_01876_),
    .A(_01874_)
  );
  sg13g2_buf_2 _05807_ (
    .X(_01877_),
    .A(_01876_)
  );
  sg13g2_and3_2 _05808_ (
    .X(_01878_),
    .A(_01873_),
    .B(_01866_),
    .C(_01867_)
  );
  sg13g2_a22oi_1 _05809_ (
    .Y(_01879_),
    .A1(\u_core.u_demapper.record[0] ),
    .A2(_01877_),
    .B1(\u_core.u_demapper.term_last ),
    .B2(_01878_)
  );
  sg13g2_inv_1 _05810_ (
    .Y(_01880_),
    .A(_01879_)
  );
  sg13g2_a21oi_1 _05811_ (
    .Y(_01881_),
    .A1(_01865_),
    .A2(\u_core.u_demapper.sum[1] ),
    .B1(\u_core.u_demapper.term[1] )
  );
  sg13g2_nand3_1 _05812_ (
    .Y(_01882_),
    .A(_01865_),
    .B(\u_core.u_demapper.term[1] ),
    .C(\u_core.u_demapper.sum[1] )
  );
  sg13g2_nand2b_1 _05813_ (
    .Y(_01883_),
    .A_N(_01881_),
    .B(_01882_)
  );
  sg13g2_a21oi_1 _05814_ (
    .Y(_01884_),
    .A1(_01867_),
    .A2(_01882_),
    .B1(_01881_)
  );
  sg13g2_inv_1 _05815_ (
    .Y(_01885_),
    .A(\u_core.u_demapper.term_valid )
  );
  sg13g2_buf_1 _05816_ (
    .X(_01886_),
    .A(_01885_)
  );
  sg13g2_buf_2 _05817_ (
    .X(_01887_),
    .A(_01886_)
  );
  sg13g2_a221oi_1 _05818_ (
    .Y(_01888_),
    .A1(_01867_),
    .A2(_01883_),
    .B1(_01882_),
    .B2(_01884_),
    .C1(_01887_)
  );
  sg13g2_buf_2 _05819_ (
    .X(_01889_),
    .A(_01876_)
  );
  sg13g2_a22oi_1 _05820_ (
    .Y(_01890_),
    .A1(\u_core.u_demapper.record[1] ),
    .A2(_01889_),
    .B1(\u_core.u_demapper.term_last ),
    .B2(_01888_)
  );
  sg13g2_inv_1 _05821_ (
    .Y(_01891_),
    .A(_01890_)
  );
  sg13g2_buf_2 _05822_ (
    .X(_01892_),
    .A(\u_core.u_demapper.term_first )
  );
  sg13g2_nor2b_1 _05823_ (
    .Y(_01893_),
    .A(_01892_),
    .B_N(\u_core.u_demapper.sum[2] )
  );
  sg13g2_a21o_1 _05824_ (
    .X(_01894_),
    .A1(_01893_),
    .A2(\u_core.u_demapper.term[2] ),
    .B1(_01884_)
  );
  sg13g2_buf_2 _05825_ (
    .X(_01895_),
    .A(_01876_)
  );
  sg13g2_buf_1 _05826_ (
    .X(_01896_),
    .A(_01875_)
  );
  sg13g2_buf_2 _05827_ (
    .X(_01897_),
    .A(_01896_)
  );
  sg13g2_xnor2_1 _05828_ (
    .Y(_01898_),
    .A(\u_core.u_demapper.term[2] ),
    .B(_01893_)
  );
  sg13g2_xnor2_1 _05829_ (
    .Y(_01899_),
    .A(_01884_),
    .B(_01898_)
  );
  sg13g2_a22oi_1 _05830_ (
    .Y(_01900_),
    .A1(_01875_),
    .A2(_01899_),
    .B1(\u_core.u_demapper.record[2] ),
    .B2(_01877_)
  );
  sg13g2_inv_1 _05831_ (
    .Y(_01901_),
    .A(_01900_)
  );
  sg13g2_nor2b_1 _05832_ (
    .Y(_01902_),
    .A(_01892_),
    .B_N(\u_core.u_demapper.sum[3] )
  );
  sg13g2_nand2_1 _05833_ (
    .Y(_01903_),
    .A(_01902_),
    .B(\u_core.u_demapper.term[3] )
  );
  sg13g2_o21ai_1 _05834_ (
    .Y(_01904_),
    .A1(\u_core.u_demapper.term[3] ),
    .A2(_01902_),
    .B1(_01903_)
  );
  sg13g2_o21ai_1 _05835_ (
    .Y(_01905_),
    .A1(\u_core.u_demapper.term[2] ),
    .A2(_01893_),
    .B1(_01894_)
  );
  sg13g2_xnor2_1 _05836_ (
    .Y(_01906_),
    .A(_01904_),
    .B(_01905_)
  );
  sg13g2_nand2b_1 _05837_ (
    .Y(_01907_),
    .A_N(_01875_),
    .B(\u_core.u_demapper.record[3] )
  );
  sg13g2_o21ai_1 _05838_ (
    .Y(_01908_),
    .A1(_01895_),
    .A2(_01906_),
    .B1(_01907_)
  );
  sg13g2_buf_2 _05839_ (
    .X(_01909_),
    .A(_01864_)
  );
  sg13g2_a21oi_1 _05840_ (
    .Y(_01910_),
    .A1(_01909_),
    .A2(\u_core.u_demapper.sum[4] ),
    .B1(\u_core.u_demapper.term[4] )
  );
  sg13g2_nand3_1 _05841_ (
    .Y(_01911_),
    .A(_01909_),
    .B(\u_core.u_demapper.term[4] ),
    .C(\u_core.u_demapper.sum[4] )
  );
  sg13g2_nand2b_1 _05842_ (
    .Y(_01912_),
    .A_N(_01910_),
    .B(_01911_)
  );
  sg13g2_nand2_1 _05843_ (
    .Y(_01913_),
    .A(_01903_),
    .B(_01905_)
  );
  sg13g2_o21ai_1 _05844_ (
    .Y(_01914_),
    .A1(\u_core.u_demapper.term[3] ),
    .A2(_01902_),
    .B1(_01913_)
  );
  sg13g2_xor2_1 _05845_ (
    .X(_01915_),
    .A(_01912_),
    .B(_01914_)
  );
  sg13g2_buf_1 _05846_ (
    .X(_01916_),
    .A(_01896_)
  );
  sg13g2_buf_2 _05847_ (
    .X(_01917_),
    .A(_01876_)
  );
  sg13g2_a22oi_1 _05848_ (
    .Y(_01918_),
    .A1(_01915_),
    .A2(_01875_),
    .B1(\u_core.u_demapper.record[4] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05849_ (
    .Y(_01919_),
    .A(_01918_)
  );
  sg13g2_a21oi_1 _05850_ (
    .Y(_01920_),
    .A1(_01863_),
    .A2(\u_core.u_demapper.sum[5] ),
    .B1(\u_core.u_demapper.term[5] )
  );
  sg13g2_buf_2 _05851_ (
    .X(_01921_),
    .A(_01864_)
  );
  sg13g2_nand3_1 _05852_ (
    .Y(_01922_),
    .A(_01909_),
    .B(\u_core.u_demapper.term[5] ),
    .C(\u_core.u_demapper.sum[5] )
  );
  sg13g2_nand2b_1 _05853_ (
    .Y(_01923_),
    .A_N(_01920_),
    .B(_01922_)
  );
  sg13g2_a21o_1 _05854_ (
    .X(_01924_),
    .A1(_01914_),
    .A2(_01911_),
    .B1(_01910_)
  );
  sg13g2_xnor2_1 _05855_ (
    .Y(_01925_),
    .A(_01923_),
    .B(_01924_)
  );
  sg13g2_nand2_1 _05856_ (
    .Y(_01926_),
    .A(_01895_),
    .B(\u_core.u_demapper.record[5] )
  );
  sg13g2_o21ai_1 _05857_ (
    .Y(_01927_),
    .A1(_01874_),
    .A2(_01925_),
    .B1(_01926_)
  );
  sg13g2_nor2b_1 _05858_ (
    .Y(_01928_),
    .A(\u_core.u_demapper.term_first ),
    .B_N(\u_core.u_demapper.sum[6] )
  );
  sg13g2_nand2_1 _05859_ (
    .Y(_01929_),
    .A(_01928_),
    .B(\u_core.u_demapper.term[6] )
  );
  sg13g2_o21ai_1 _05860_ (
    .Y(_01930_),
    .A1(\u_core.u_demapper.term[6] ),
    .A2(_01928_),
    .B1(_01929_)
  );
  sg13g2_a21oi_1 _05861_ (
    .Y(_01931_),
    .A1(_01924_),
    .A2(_01922_),
    .B1(_01920_)
  );
  sg13g2_xnor2_1 _05862_ (
    .Y(_01932_),
    .A(_01930_),
    .B(_01931_)
  );
  sg13g2_a22oi_1 _05863_ (
    .Y(_01933_),
    .A1(_01932_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[6] ),
    .B2(_01877_)
  );
  sg13g2_inv_1 _05864_ (
    .Y(_01934_),
    .A(_01933_)
  );
  sg13g2_nor2b_1 _05865_ (
    .Y(_01935_),
    .A(\u_core.u_demapper.term_first ),
    .B_N(\u_core.u_demapper.sum[7] )
  );
  sg13g2_nor2_1 _05866_ (
    .Y(_01936_),
    .A(\u_core.u_demapper.term[7] ),
    .B(_01935_)
  );
  sg13g2_nand2_1 _05867_ (
    .Y(_01937_),
    .A(_01935_),
    .B(\u_core.u_demapper.term[7] )
  );
  sg13g2_o21ai_1 _05868_ (
    .Y(_01938_),
    .A1(\u_core.u_demapper.term[7] ),
    .A2(_01935_),
    .B1(_01937_)
  );
  sg13g2_nand2b_1 _05869_ (
    .Y(_01939_),
    .A_N(_01931_),
    .B(_01929_)
  );
  sg13g2_o21ai_1 _05870_ (
    .Y(_01940_),
    .A1(\u_core.u_demapper.term[6] ),
    .A2(_01928_),
    .B1(_01939_)
  );
  sg13g2_a21oi_1 _05871_ (
    .Y(_01941_),
    .A1(_01940_),
    .A2(_01937_),
    .B1(_01936_)
  );
  sg13g2_a22oi_1 _05872_ (
    .Y(_01942_),
    .A1(_01937_),
    .A2(_01941_),
    .B1(_01938_),
    .B2(_01940_)
  );
  sg13g2_a22oi_1 _05873_ (
    .Y(_01943_),
    .A1(_01942_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[7] ),
    .B2(_01889_)
  );
  sg13g2_inv_1 _05874_ (
    .Y(_01944_),
    .A(_01943_)
  );
  sg13g2_nor2b_1 _05875_ (
    .Y(_01945_),
    .A(_01892_),
    .B_N(\u_core.u_demapper.sum[8] )
  );
  sg13g2_buf_2 _05876_ (
    .X(_01946_),
    .A(_01896_)
  );
  sg13g2_nor2_1 _05877_ (
    .Y(_01947_),
    .A(\u_core.u_demapper.term[8] ),
    .B(_01945_)
  );
  sg13g2_a21oi_1 _05878_ (
    .Y(_01948_),
    .A1(\u_core.u_demapper.term[8] ),
    .A2(_01945_),
    .B1(_01947_)
  );
  sg13g2_xor2_1 _05879_ (
    .X(_01949_),
    .A(_01948_),
    .B(_01941_)
  );
  sg13g2_a22oi_1 _05880_ (
    .Y(_01950_),
    .A1(_01946_),
    .A2(_01949_),
    .B1(\u_core.u_demapper.record[8] ),
    .B2(_01874_)
  );
  sg13g2_inv_1 _05881_ (
    .Y(_01951_),
    .A(_01950_)
  );
  sg13g2_nor2b_1 _05882_ (
    .Y(_01952_),
    .A(\u_core.u_demapper.term_first ),
    .B_N(\u_core.u_demapper.sum[9] )
  );
  sg13g2_nor2_1 _05883_ (
    .Y(_01953_),
    .A(\u_core.u_demapper.term[9] ),
    .B(_01952_)
  );
  sg13g2_a21oi_1 _05884_ (
    .Y(_01954_),
    .A1(\u_core.u_demapper.term[9] ),
    .A2(_01952_),
    .B1(_01953_)
  );
  sg13g2_a21oi_1 _05885_ (
    .Y(_01955_),
    .A1(\u_core.u_demapper.term[8] ),
    .A2(_01945_),
    .B1(_01941_)
  );
  sg13g2_nor2_1 _05886_ (
    .Y(_01956_),
    .A(_01947_),
    .B(_01955_)
  );
  sg13g2_xor2_1 _05887_ (
    .X(_01957_),
    .A(_01954_),
    .B(_01956_)
  );
  sg13g2_a22oi_1 _05888_ (
    .Y(_01958_),
    .A1(_01957_),
    .A2(_01946_),
    .B1(\u_core.u_demapper.record[9] ),
    .B2(_01877_)
  );
  sg13g2_inv_1 _05889_ (
    .Y(_01959_),
    .A(_01958_)
  );
  sg13g2_nor2b_1 _05890_ (
    .Y(_01960_),
    .A(\u_core.u_demapper.term_first ),
    .B_N(\u_core.u_demapper.sum[10] )
  );
  sg13g2_nand2_1 _05891_ (
    .Y(_01961_),
    .A(_01960_),
    .B(\u_core.u_demapper.term[10] )
  );
  sg13g2_o21ai_1 _05892_ (
    .Y(_01962_),
    .A1(\u_core.u_demapper.term[10] ),
    .A2(_01960_),
    .B1(_01961_)
  );
  sg13g2_a21oi_1 _05893_ (
    .Y(_01963_),
    .A1(\u_core.u_demapper.term[9] ),
    .A2(_01952_),
    .B1(_01956_)
  );
  sg13g2_nor2_1 _05894_ (
    .Y(_01964_),
    .A(_01953_),
    .B(_01963_)
  );
  sg13g2_xnor2_1 _05895_ (
    .Y(_01965_),
    .A(_01962_),
    .B(_01964_)
  );
  sg13g2_a22oi_1 _05896_ (
    .Y(_01966_),
    .A1(_01965_),
    .A2(_01916_),
    .B1(\u_core.u_demapper.record[10] ),
    .B2(_01895_)
  );
  sg13g2_inv_1 _05897_ (
    .Y(_01967_),
    .A(_01966_)
  );
  sg13g2_and2_1 _05898_ (
    .X(_01968_),
    .A(_01909_),
    .B(\u_core.u_demapper.sum[11] )
  );
  sg13g2_nor2_1 _05899_ (
    .Y(_01969_),
    .A(\u_core.u_demapper.term[11] ),
    .B(_01968_)
  );
  sg13g2_nand2_1 _05900_ (
    .Y(_01970_),
    .A(_01968_),
    .B(\u_core.u_demapper.term[11] )
  );
  sg13g2_nand2b_1 _05901_ (
    .Y(_01971_),
    .A_N(_01964_),
    .B(_01961_)
  );
  sg13g2_o21ai_1 _05902_ (
    .Y(_01972_),
    .A1(\u_core.u_demapper.term[10] ),
    .A2(_01960_),
    .B1(_01971_)
  );
  sg13g2_nor2b_1 _05903_ (
    .Y(_01973_),
    .A(_01969_),
    .B_N(_01970_)
  );
  sg13g2_xnor2_1 _05904_ (
    .Y(_01974_),
    .A(_01972_),
    .B(_01973_)
  );
  sg13g2_a22oi_1 _05905_ (
    .Y(_01975_),
    .A1(_01916_),
    .A2(_01974_),
    .B1(\u_core.u_demapper.record[11] ),
    .B2(_01874_)
  );
  sg13g2_inv_1 _05906_ (
    .Y(_01976_),
    .A(_01975_)
  );
  sg13g2_nor2b_1 _05907_ (
    .Y(_01977_),
    .A(_01892_),
    .B_N(\u_core.u_demapper.sum[12] )
  );
  sg13g2_nand2_1 _05908_ (
    .Y(_01978_),
    .A(_01977_),
    .B(\u_core.u_demapper.term[12] )
  );
  sg13g2_o21ai_1 _05909_ (
    .Y(_01979_),
    .A1(\u_core.u_demapper.term[12] ),
    .A2(_01977_),
    .B1(_01978_)
  );
  sg13g2_a21oi_1 _05910_ (
    .Y(_01980_),
    .A1(_01972_),
    .A2(_01970_),
    .B1(_01969_)
  );
  sg13g2_xnor2_1 _05911_ (
    .Y(_01981_),
    .A(_01979_),
    .B(_01980_)
  );
  sg13g2_buf_4 _05912_ (
    .X(_01982_),
    .A(_01896_)
  );
  sg13g2_a22oi_1 _05913_ (
    .Y(_01983_),
    .A1(_01981_),
    .A2(_01982_),
    .B1(\u_core.u_demapper.record[12] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05914_ (
    .Y(_01984_),
    .A(_01983_)
  );
  sg13g2_and2_1 _05915_ (
    .X(_01985_),
    .A(_01909_),
    .B(\u_core.u_demapper.sum[13] )
  );
  sg13g2_nor2_1 _05916_ (
    .Y(_01986_),
    .A(\u_core.u_demapper.term[13] ),
    .B(_01985_)
  );
  sg13g2_nand2_1 _05917_ (
    .Y(_01987_),
    .A(_01985_),
    .B(\u_core.u_demapper.term[13] )
  );
  sg13g2_nand2b_1 _05918_ (
    .Y(_01988_),
    .A_N(_01980_),
    .B(_01978_)
  );
  sg13g2_o21ai_1 _05919_ (
    .Y(_01989_),
    .A1(\u_core.u_demapper.term[12] ),
    .A2(_01977_),
    .B1(_01988_)
  );
  sg13g2_nor2b_1 _05920_ (
    .Y(_01990_),
    .A(_01986_),
    .B_N(_01987_)
  );
  sg13g2_xnor2_1 _05921_ (
    .Y(_01991_),
    .A(_01989_),
    .B(_01990_)
  );
  sg13g2_a22oi_1 _05922_ (
    .Y(_01992_),
    .A1(_01916_),
    .A2(_01991_),
    .B1(\u_core.u_demapper.record[13] ),
    .B2(_01895_)
  );
  sg13g2_inv_1 _05923_ (
    .Y(_01993_),
    .A(_01992_)
  );
  sg13g2_and2_1 _05924_ (
    .X(_01994_),
    .A(_01921_),
    .B(\u_core.u_demapper.sum[14] )
  );
  sg13g2_nor2_1 _05925_ (
    .Y(_01995_),
    .A(\u_core.u_demapper.term[14] ),
    .B(_01994_)
  );
  sg13g2_nand2_1 _05926_ (
    .Y(_01996_),
    .A(_01994_),
    .B(\u_core.u_demapper.term[14] )
  );
  sg13g2_o21ai_1 _05927_ (
    .Y(_01997_),
    .A1(\u_core.u_demapper.term[14] ),
    .A2(_01994_),
    .B1(_01996_)
  );
  sg13g2_a21o_1 _05928_ (
    .X(_01998_),
    .A1(_01989_),
    .A2(_01987_),
    .B1(_01986_)
  );
  sg13g2_a21oi_1 _05929_ (
    .Y(_01999_),
    .A1(_01998_),
    .A2(_01996_),
    .B1(_01995_)
  );
  sg13g2_a22oi_1 _05930_ (
    .Y(_02000_),
    .A1(_01998_),
    .A2(_01997_),
    .B1(_01996_),
    .B2(_01999_)
  );
  sg13g2_a22oi_1 _05931_ (
    .Y(_02001_),
    .A1(_02000_),
    .A2(_01946_),
    .B1(\u_core.u_demapper.record[14] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05932_ (
    .Y(_02002_),
    .A(_02001_)
  );
  sg13g2_a21oi_1 _05933_ (
    .Y(_02003_),
    .A1(\u_core.u_demapper.sum[15] ),
    .A2(_01921_),
    .B1(\u_core.u_demapper.term[15] )
  );
  sg13g2_nand3_1 _05934_ (
    .Y(_02004_),
    .A(\u_core.u_demapper.term[15] ),
    .B(\u_core.u_demapper.sum[15] ),
    .C(_01921_)
  );
  sg13g2_nand2b_1 _05935_ (
    .Y(_02005_),
    .A_N(_02003_),
    .B(_02004_)
  );
  sg13g2_inv_1 _05936_ (
    .Y(_02006_),
    .A(_01999_)
  );
  sg13g2_a21oi_1 _05937_ (
    .Y(_02007_),
    .A1(_02006_),
    .A2(_02004_),
    .B1(_02003_)
  );
  sg13g2_a22oi_1 _05938_ (
    .Y(_02008_),
    .A1(_02005_),
    .A2(_02006_),
    .B1(_02004_),
    .B2(_02007_)
  );
  sg13g2_a22oi_1 _05939_ (
    .Y(_02009_),
    .A1(_02008_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[15] ),
    .B2(_01889_)
  );
  sg13g2_inv_1 _05940_ (
    .Y(_02010_),
    .A(_02009_)
  );
  sg13g2_a21oi_1 _05941_ (
    .Y(_02011_),
    .A1(\u_core.u_demapper.sum[16] ),
    .A2(_01921_),
    .B1(\u_core.u_demapper.term[16] )
  );
  sg13g2_nand3_1 _05942_ (
    .Y(_02012_),
    .A(\u_core.u_demapper.term[16] ),
    .B(\u_core.u_demapper.sum[16] ),
    .C(_01863_)
  );
  sg13g2_nand2b_1 _05943_ (
    .Y(_02013_),
    .A_N(_02011_),
    .B(_02012_)
  );
  sg13g2_inv_1 _05944_ (
    .Y(_02014_),
    .A(_02007_)
  );
  sg13g2_a21oi_1 _05945_ (
    .Y(_02015_),
    .A1(_02014_),
    .A2(_02012_),
    .B1(_02011_)
  );
  sg13g2_a22oi_1 _05946_ (
    .Y(_02016_),
    .A1(_02014_),
    .A2(_02013_),
    .B1(_02012_),
    .B2(_02015_)
  );
  sg13g2_a22oi_1 _05947_ (
    .Y(_02017_),
    .A1(_02016_),
    .A2(_01982_),
    .B1(\u_core.u_demapper.record[16] ),
    .B2(_01895_)
  );
  sg13g2_inv_1 _05948_ (
    .Y(_02018_),
    .A(_02017_)
  );
  sg13g2_a21oi_1 _05949_ (
    .Y(_02019_),
    .A1(\u_core.u_demapper.sum[17] ),
    .A2(_01863_),
    .B1(\u_core.u_demapper.term[17] )
  );
  sg13g2_nand3_1 _05950_ (
    .Y(_02020_),
    .A(\u_core.u_demapper.term[17] ),
    .B(\u_core.u_demapper.sum[17] ),
    .C(_01921_)
  );
  sg13g2_nand2b_1 _05951_ (
    .Y(_02021_),
    .A_N(_02019_),
    .B(_02020_)
  );
  sg13g2_inv_1 _05952_ (
    .Y(_02022_),
    .A(_02015_)
  );
  sg13g2_a21oi_1 _05953_ (
    .Y(_02023_),
    .A1(_02022_),
    .A2(_02020_),
    .B1(_02019_)
  );
  sg13g2_a22oi_1 _05954_ (
    .Y(_02024_),
    .A1(_02020_),
    .A2(_02023_),
    .B1(_02022_),
    .B2(_02021_)
  );
  sg13g2_a22oi_1 _05955_ (
    .Y(_02025_),
    .A1(_02024_),
    .A2(_01982_),
    .B1(\u_core.u_demapper.record[17] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05956_ (
    .Y(_02026_),
    .A(_02025_)
  );
  sg13g2_and2_1 _05957_ (
    .X(_02027_),
    .A(_01863_),
    .B(\u_core.u_demapper.sum[18] )
  );
  sg13g2_xnor2_1 _05958_ (
    .Y(_02028_),
    .A(\u_core.u_demapper.term[18] ),
    .B(_02027_)
  );
  sg13g2_xnor2_1 _05959_ (
    .Y(_02029_),
    .A(_02028_),
    .B(_02023_)
  );
  sg13g2_a22oi_1 _05960_ (
    .Y(_02030_),
    .A1(_02029_),
    .A2(_01982_),
    .B1(\u_core.u_demapper.record[18] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05961_ (
    .Y(_02031_),
    .A(_02030_)
  );
  sg13g2_a21oi_1 _05962_ (
    .Y(_02032_),
    .A1(\u_core.u_demapper.sum[19] ),
    .A2(_01865_),
    .B1(\u_core.u_demapper.term[19] )
  );
  sg13g2_nand3_1 _05963_ (
    .Y(_02033_),
    .A(\u_core.u_demapper.term[19] ),
    .B(\u_core.u_demapper.sum[19] ),
    .C(_01865_)
  );
  sg13g2_nand2b_1 _05964_ (
    .Y(_02034_),
    .A_N(_02032_),
    .B(_02033_)
  );
  sg13g2_a21o_1 _05965_ (
    .X(_02035_),
    .A1(_02027_),
    .A2(\u_core.u_demapper.term[18] ),
    .B1(_02023_)
  );
  sg13g2_o21ai_1 _05966_ (
    .Y(_02036_),
    .A1(\u_core.u_demapper.term[18] ),
    .A2(_02027_),
    .B1(_02035_)
  );
  sg13g2_a21oi_1 _05967_ (
    .Y(_02037_),
    .A1(_02036_),
    .A2(_02033_),
    .B1(_02032_)
  );
  sg13g2_a22oi_1 _05968_ (
    .Y(_02038_),
    .A1(_02036_),
    .A2(_02034_),
    .B1(_02033_),
    .B2(_02037_)
  );
  sg13g2_a22oi_1 _05969_ (
    .Y(_02039_),
    .A1(_02038_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[19] ),
    .B2(_01889_)
  );
  sg13g2_inv_1 _05970_ (
    .Y(_02040_),
    .A(_02039_)
  );
  sg13g2_a21oi_1 _05971_ (
    .Y(_02041_),
    .A1(\u_core.u_demapper.sum[20] ),
    .A2(_01865_),
    .B1(\u_core.u_demapper.term[20] )
  );
  sg13g2_nand3_1 _05972_ (
    .Y(_02042_),
    .A(\u_core.u_demapper.term[20] ),
    .B(\u_core.u_demapper.sum[20] ),
    .C(_01863_)
  );
  sg13g2_nand2b_1 _05973_ (
    .Y(_02043_),
    .A_N(_02041_),
    .B(_02042_)
  );
  sg13g2_inv_1 _05974_ (
    .Y(_02044_),
    .A(_02037_)
  );
  sg13g2_a21oi_1 _05975_ (
    .Y(_02045_),
    .A1(_02044_),
    .A2(_02042_),
    .B1(_02041_)
  );
  sg13g2_a22oi_1 _05976_ (
    .Y(_02046_),
    .A1(_02044_),
    .A2(_02043_),
    .B1(_02042_),
    .B2(_02045_)
  );
  sg13g2_a22oi_1 _05977_ (
    .Y(_02047_),
    .A1(_02046_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[20] ),
    .B2(_01877_)
  );
  sg13g2_inv_1 _05978_ (
    .Y(_02048_),
    .A(_02047_)
  );
  sg13g2_a21oi_1 _05979_ (
    .Y(_02049_),
    .A1(\u_core.u_demapper.sum[21] ),
    .A2(_01921_),
    .B1(\u_core.u_demapper.term[21] )
  );
  sg13g2_nand3_1 _05980_ (
    .Y(_02050_),
    .A(\u_core.u_demapper.term[21] ),
    .B(\u_core.u_demapper.sum[21] ),
    .C(_01863_)
  );
  sg13g2_nand2b_1 _05981_ (
    .Y(_02051_),
    .A_N(_02049_),
    .B(_02050_)
  );
  sg13g2_inv_1 _05982_ (
    .Y(_02052_),
    .A(_02045_)
  );
  sg13g2_a21oi_1 _05983_ (
    .Y(_02053_),
    .A1(_02052_),
    .A2(_02050_),
    .B1(_02049_)
  );
  sg13g2_a22oi_1 _05984_ (
    .Y(_02054_),
    .A1(_02052_),
    .A2(_02051_),
    .B1(_02050_),
    .B2(_02053_)
  );
  sg13g2_a22oi_1 _05985_ (
    .Y(_02055_),
    .A1(_02054_),
    .A2(_01946_),
    .B1(\u_core.u_demapper.record[21] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05986_ (
    .Y(_02056_),
    .A(_02055_)
  );
  sg13g2_a21oi_1 _05987_ (
    .Y(_02057_),
    .A1(\u_core.u_demapper.sum[22] ),
    .A2(_01909_),
    .B1(\u_core.u_demapper.term[22] )
  );
  sg13g2_nand3_1 _05988_ (
    .Y(_02058_),
    .A(\u_core.u_demapper.term[22] ),
    .B(\u_core.u_demapper.sum[22] ),
    .C(_01909_)
  );
  sg13g2_nand2b_1 _05989_ (
    .Y(_02059_),
    .A_N(_02057_),
    .B(_02058_)
  );
  sg13g2_inv_1 _05990_ (
    .Y(_02060_),
    .A(_02053_)
  );
  sg13g2_a21oi_1 _05991_ (
    .Y(_02061_),
    .A1(_02060_),
    .A2(_02058_),
    .B1(_02057_)
  );
  sg13g2_a22oi_1 _05992_ (
    .Y(_02062_),
    .A1(_02060_),
    .A2(_02059_),
    .B1(_02058_),
    .B2(_02061_)
  );
  sg13g2_a22oi_1 _05993_ (
    .Y(_02063_),
    .A1(_02062_),
    .A2(_01916_),
    .B1(\u_core.u_demapper.record[22] ),
    .B2(_01917_)
  );
  sg13g2_inv_1 _05994_ (
    .Y(_02064_),
    .A(_02063_)
  );
  sg13g2_a21oi_1 _05995_ (
    .Y(_02065_),
    .A1(\u_core.u_demapper.sum[23] ),
    .A2(_01909_),
    .B1(\u_core.u_demapper.term[23] )
  );
  sg13g2_nand3_1 _05996_ (
    .Y(_02066_),
    .A(\u_core.u_demapper.term[23] ),
    .B(\u_core.u_demapper.sum[23] ),
    .C(_01863_)
  );
  sg13g2_nand2b_1 _05997_ (
    .Y(_02067_),
    .A_N(_02065_),
    .B(_02066_)
  );
  sg13g2_inv_1 _05998_ (
    .Y(_02068_),
    .A(_02061_)
  );
  sg13g2_a21oi_1 _05999_ (
    .Y(_02069_),
    .A1(_02068_),
    .A2(_02066_),
    .B1(_02065_)
  );
  sg13g2_a22oi_1 _06000_ (
    .Y(_02070_),
    .A1(_02068_),
    .A2(_02067_),
    .B1(_02066_),
    .B2(_02069_)
  );
  sg13g2_a22oi_1 _06001_ (
    .Y(_02071_),
    .A1(_02070_),
    .A2(_01946_),
    .B1(\u_core.u_demapper.record[23] ),
    .B2(_01895_)
  );
  sg13g2_inv_1 _06002_ (
    .Y(_02072_),
    .A(_02071_)
  );
  sg13g2_and2_1 _06003_ (
    .X(_02073_),
    .A(_01921_),
    .B(\u_core.u_demapper.sum[24] )
  );
  sg13g2_nand2_1 _06004_ (
    .Y(_02074_),
    .A(_02073_),
    .B(\u_core.u_demapper.term[24] )
  );
  sg13g2_o21ai_1 _06005_ (
    .Y(_02075_),
    .A1(\u_core.u_demapper.term[24] ),
    .A2(_02073_),
    .B1(_02074_)
  );
  sg13g2_xnor2_1 _06006_ (
    .Y(_02076_),
    .A(_02075_),
    .B(_02069_)
  );
  sg13g2_a22oi_1 _06007_ (
    .Y(_02077_),
    .A1(_02076_),
    .A2(_01946_),
    .B1(\u_core.u_demapper.record[24] ),
    .B2(_01895_)
  );
  sg13g2_inv_1 _06008_ (
    .Y(_02078_),
    .A(_02077_)
  );
  sg13g2_and2_1 _06009_ (
    .X(_02079_),
    .A(_01921_),
    .B(\u_core.u_demapper.sum[25] )
  );
  sg13g2_nor2_1 _06010_ (
    .Y(_02080_),
    .A(\u_core.u_demapper.term[25] ),
    .B(_02079_)
  );
  sg13g2_nand2_1 _06011_ (
    .Y(_02081_),
    .A(_02079_),
    .B(\u_core.u_demapper.term[25] )
  );
  sg13g2_o21ai_1 _06012_ (
    .Y(_02082_),
    .A1(\u_core.u_demapper.term[25] ),
    .A2(_02079_),
    .B1(_02081_)
  );
  sg13g2_nand2b_1 _06013_ (
    .Y(_02083_),
    .A_N(_02069_),
    .B(_02074_)
  );
  sg13g2_o21ai_1 _06014_ (
    .Y(_02084_),
    .A1(\u_core.u_demapper.term[24] ),
    .A2(_02073_),
    .B1(_02083_)
  );
  sg13g2_o21ai_1 _06015_ (
    .Y(_02085_),
    .A1(_02080_),
    .A2(_02084_),
    .B1(_02081_)
  );
  sg13g2_a22oi_1 _06016_ (
    .Y(_02086_),
    .A1(_02084_),
    .A2(_02082_),
    .B1(_02081_),
    .B2(_02085_)
  );
  sg13g2_a22oi_1 _06017_ (
    .Y(_02087_),
    .A1(_02086_),
    .A2(_01897_),
    .B1(\u_core.u_demapper.record[25] ),
    .B2(_01889_)
  );
  sg13g2_inv_1 _06018_ (
    .Y(_02088_),
    .A(_02087_)
  );
  sg13g2_nand2_1 _06019_ (
    .Y(_02089_),
    .A(\u_core.u_demapper.sum[26] ),
    .B(_01865_)
  );
  sg13g2_xnor2_1 _06020_ (
    .Y(_02090_),
    .A(\u_core.u_demapper.term[26] ),
    .B(_02089_)
  );
  sg13g2_xnor2_1 _06021_ (
    .Y(_02091_),
    .A(_02090_),
    .B(_02085_)
  );
  sg13g2_nand2_1 _06022_ (
    .Y(_02092_),
    .A(_01889_),
    .B(\u_core.u_demapper.record[26] )
  );
  sg13g2_o21ai_1 _06023_ (
    .Y(_02093_),
    .A1(_01889_),
    .A2(_02091_),
    .B1(_02092_)
  );
  sg13g2_a22oi_1 _06024_ (
    .Y(_02094_),
    .A1(_01874_),
    .A2(\u_core.u_demapper.record[27] ),
    .B1(\u_core.u_demapper.term_seq[0] ),
    .B2(_01982_)
  );
  sg13g2_inv_1 _06025_ (
    .Y(_02095_),
    .A(_02094_)
  );
  sg13g2_a22oi_1 _06026_ (
    .Y(_02096_),
    .A1(_01874_),
    .A2(\u_core.u_demapper.record[28] ),
    .B1(\u_core.u_demapper.term_seq[1] ),
    .B2(_01982_)
  );
  sg13g2_inv_1 _06027_ (
    .Y(_02097_),
    .A(_02096_)
  );
  sg13g2_a22oi_1 _06028_ (
    .Y(_02098_),
    .A1(_01917_),
    .A2(\u_core.u_demapper.record[29] ),
    .B1(\u_core.u_demapper.term_erased ),
    .B2(_01875_)
  );
  sg13g2_inv_1 _06029_ (
    .Y(_02099_),
    .A(_02098_)
  );
  sg13g2_a22oi_1 _06030_ (
    .Y(_02100_),
    .A1(_01874_),
    .A2(\u_core.u_demapper.record[30] ),
    .B1(\u_core.u_demapper.term_lane[0] ),
    .B2(_01875_)
  );
  sg13g2_inv_1 _06031_ (
    .Y(_02101_),
    .A(_02100_)
  );
  sg13g2_a22oi_1 _06032_ (
    .Y(_02102_),
    .A1(_01889_),
    .A2(\u_core.u_demapper.record[31] ),
    .B1(\u_core.u_demapper.term_lane[1] ),
    .B2(_01875_)
  );
  sg13g2_inv_1 _06033_ (
    .Y(_02103_),
    .A(_02102_)
  );
  sg13g2_a21o_1 _06034_ (
    .X(_02104_),
    .A1(\u_core.u_demapper.sum[0] ),
    .A2(_01887_),
    .B1(_01878_)
  );
  sg13g2_a21o_1 _06035_ (
    .X(_02105_),
    .A1(_01887_),
    .A2(\u_core.u_demapper.sum[1] ),
    .B1(_01888_)
  );
  sg13g2_a22oi_1 _06036_ (
    .Y(_02106_),
    .A1(_01873_),
    .A2(_01899_),
    .B1(\u_core.u_demapper.sum[2] ),
    .B2(_01885_)
  );
  sg13g2_inv_1 _06037_ (
    .Y(_02107_),
    .A(_02106_)
  );
  sg13g2_buf_2 _06038_ (
    .X(_02108_),
    .A(_01886_)
  );
  sg13g2_nand2_1 _06039_ (
    .Y(_02109_),
    .A(_02108_),
    .B(\u_core.u_demapper.sum[3] )
  );
  sg13g2_o21ai_1 _06040_ (
    .Y(_02110_),
    .A1(_02108_),
    .A2(_01906_),
    .B1(_02109_)
  );
  sg13g2_buf_2 _06041_ (
    .X(_02111_),
    .A(\u_core.u_demapper.term_valid )
  );
  sg13g2_a22oi_1 _06042_ (
    .Y(_02112_),
    .A1(_01915_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[4] ),
    .B2(_02108_)
  );
  sg13g2_inv_1 _06043_ (
    .Y(_02113_),
    .A(_02112_)
  );
  sg13g2_nand2_1 _06044_ (
    .Y(_02114_),
    .A(_02108_),
    .B(\u_core.u_demapper.sum[5] )
  );
  sg13g2_o21ai_1 _06045_ (
    .Y(_02115_),
    .A1(_02108_),
    .A2(_01925_),
    .B1(_02114_)
  );
  sg13g2_a22oi_1 _06046_ (
    .Y(_02116_),
    .A1(_01932_),
    .A2(_01873_),
    .B1(\u_core.u_demapper.sum[6] ),
    .B2(_01887_)
  );
  sg13g2_inv_1 _06047_ (
    .Y(_02117_),
    .A(_02116_)
  );
  sg13g2_a22oi_1 _06048_ (
    .Y(_02118_),
    .A1(_01942_),
    .A2(_01873_),
    .B1(\u_core.u_demapper.sum[7] ),
    .B2(_01885_)
  );
  sg13g2_inv_1 _06049_ (
    .Y(_02119_),
    .A(_02118_)
  );
  sg13g2_buf_2 _06050_ (
    .X(_02120_),
    .A(\u_core.u_demapper.term_valid )
  );
  sg13g2_buf_2 _06051_ (
    .X(_02121_),
    .A(_01886_)
  );
  sg13g2_a22oi_1 _06052_ (
    .Y(_02122_),
    .A1(_02120_),
    .A2(_01949_),
    .B1(\u_core.u_demapper.sum[8] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06053_ (
    .Y(_02123_),
    .A(_02122_)
  );
  sg13g2_a22oi_1 _06054_ (
    .Y(_02124_),
    .A1(_01957_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[9] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06055_ (
    .Y(_02125_),
    .A(_02124_)
  );
  sg13g2_buf_2 _06056_ (
    .X(_02126_),
    .A(_01886_)
  );
  sg13g2_a22oi_1 _06057_ (
    .Y(_02127_),
    .A1(_01965_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[10] ),
    .B2(_02126_)
  );
  sg13g2_inv_1 _06058_ (
    .Y(_02128_),
    .A(_02127_)
  );
  sg13g2_a22oi_1 _06059_ (
    .Y(_02129_),
    .A1(_02111_),
    .A2(_01974_),
    .B1(\u_core.u_demapper.sum[11] ),
    .B2(_02108_)
  );
  sg13g2_inv_1 _06060_ (
    .Y(_02130_),
    .A(_02129_)
  );
  sg13g2_a22oi_1 _06061_ (
    .Y(_02131_),
    .A1(_01981_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[12] ),
    .B2(_02108_)
  );
  sg13g2_inv_1 _06062_ (
    .Y(_02132_),
    .A(_02131_)
  );
  sg13g2_a22oi_1 _06063_ (
    .Y(_02133_),
    .A1(_02111_),
    .A2(_01991_),
    .B1(\u_core.u_demapper.sum[13] ),
    .B2(_02126_)
  );
  sg13g2_inv_1 _06064_ (
    .Y(_02134_),
    .A(_02133_)
  );
  sg13g2_a22oi_1 _06065_ (
    .Y(_02135_),
    .A1(_02000_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[14] ),
    .B2(_01887_)
  );
  sg13g2_inv_1 _06066_ (
    .Y(_02136_),
    .A(_02135_)
  );
  sg13g2_a22oi_1 _06067_ (
    .Y(_02137_),
    .A1(_02008_),
    .A2(_01873_),
    .B1(\u_core.u_demapper.sum[15] ),
    .B2(_01885_)
  );
  sg13g2_inv_1 _06068_ (
    .Y(_02138_),
    .A(_02137_)
  );
  sg13g2_a22oi_1 _06069_ (
    .Y(_02139_),
    .A1(_02016_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[16] ),
    .B2(_02126_)
  );
  sg13g2_inv_1 _06070_ (
    .Y(_02140_),
    .A(_02139_)
  );
  sg13g2_a22oi_1 _06071_ (
    .Y(_02141_),
    .A1(_02024_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[17] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06072_ (
    .Y(_02142_),
    .A(_02141_)
  );
  sg13g2_a22oi_1 _06073_ (
    .Y(_02143_),
    .A1(_02029_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[18] ),
    .B2(_02126_)
  );
  sg13g2_inv_1 _06074_ (
    .Y(_02144_),
    .A(_02143_)
  );
  sg13g2_a22oi_1 _06075_ (
    .Y(_02145_),
    .A1(_02038_),
    .A2(_01873_),
    .B1(\u_core.u_demapper.sum[19] ),
    .B2(_01885_)
  );
  sg13g2_inv_1 _06076_ (
    .Y(_02146_),
    .A(_02145_)
  );
  sg13g2_a22oi_1 _06077_ (
    .Y(_02147_),
    .A1(_02046_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[20] ),
    .B2(_01887_)
  );
  sg13g2_inv_1 _06078_ (
    .Y(_02148_),
    .A(_02147_)
  );
  sg13g2_a22oi_1 _06079_ (
    .Y(_02149_),
    .A1(_02054_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[21] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06080_ (
    .Y(_02150_),
    .A(_02149_)
  );
  sg13g2_a22oi_1 _06081_ (
    .Y(_02151_),
    .A1(_02062_),
    .A2(_02111_),
    .B1(\u_core.u_demapper.sum[22] ),
    .B2(_02126_)
  );
  sg13g2_inv_1 _06082_ (
    .Y(_02152_),
    .A(_02151_)
  );
  sg13g2_a22oi_1 _06083_ (
    .Y(_02153_),
    .A1(_02070_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[23] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06084_ (
    .Y(_02154_),
    .A(_02153_)
  );
  sg13g2_a22oi_1 _06085_ (
    .Y(_02155_),
    .A1(_02076_),
    .A2(_02120_),
    .B1(\u_core.u_demapper.sum[24] ),
    .B2(_02121_)
  );
  sg13g2_inv_1 _06086_ (
    .Y(_02156_),
    .A(_02155_)
  );
  sg13g2_a22oi_1 _06087_ (
    .Y(_02157_),
    .A1(_02086_),
    .A2(_01873_),
    .B1(\u_core.u_demapper.sum[25] ),
    .B2(_01885_)
  );
  sg13g2_inv_1 _06088_ (
    .Y(_02158_),
    .A(_02157_)
  );
  sg13g2_nand2_1 _06089_ (
    .Y(_02159_),
    .A(_01885_),
    .B(\u_core.u_demapper.sum[26] )
  );
  sg13g2_o21ai_1 _06090_ (
    .Y(_02160_),
    .A1(_01887_),
    .A2(_02091_),
    .B1(_02159_)
  );
  sg13g2_nand3_1 _06091_ (
    .Y(_02161_),
    .A(\u_core.u_demapper.look_entry[2] ),
    .B(_01009_),
    .C(_01004_)
  );
  sg13g2_inv_1 _06092_ (
    .Y(_02162_),
    .A(_02161_)
  );
  sg13g2_a22oi_1 _06093_ (
    .Y(_02163_),
    .A1(_01011_),
    .A2(\u_core.u_demapper.look_rank[16] ),
    .B1(\u_core.u_demapper.look_rank[13] ),
    .B2(_02162_)
  );
  sg13g2_nand3_1 _06094_ (
    .Y(_02164_),
    .A(_01483_),
    .B(\u_core.u_demapper.look_entry[1] ),
    .C(_01004_)
  );
  sg13g2_inv_1 _06095_ (
    .Y(_02165_),
    .A(_02164_)
  );
  sg13g2_a22oi_1 _06096_ (
    .Y(_02166_),
    .A1(_01484_),
    .A2(\u_core.u_demapper.look_rank[10] ),
    .B1(\u_core.u_demapper.look_rank[7] ),
    .B2(_02165_)
  );
  sg13g2_nand3_1 _06097_ (
    .Y(_02167_),
    .A(_01483_),
    .B(_01009_),
    .C(\u_core.u_demapper.look_entry[0] )
  );
  sg13g2_nand3_1 _06098_ (
    .Y(_02168_),
    .A(_01483_),
    .B(_01009_),
    .C(_01004_)
  );
  sg13g2_inv_1 _06099_ (
    .Y(_02169_),
    .A(_02168_)
  );
  sg13g2_inv_1 _06100_ (
    .Y(_02170_),
    .A(_02168_)
  );
  sg13g2_inv_1 _06101_ (
    .Y(_02171_),
    .A(_02167_)
  );
  sg13g2_a22oi_1 _06102_ (
    .Y(_02172_),
    .A1(_02171_),
    .A2(\u_core.u_demapper.look_rank[4] ),
    .B1(\u_core.u_demapper.look_rank[1] ),
    .B2(_02170_)
  );
  sg13g2_nand3_1 _06103_ (
    .Y(_02173_),
    .A(_02163_),
    .B(_02166_),
    .C(_02172_)
  );
  sg13g2_inv_1 _06104_ (
    .Y(_02174_),
    .A(_02173_)
  );
  sg13g2_inv_1 _06105_ (
    .Y(_02175_),
    .A(_01010_)
  );
  sg13g2_inv_1 _06106_ (
    .Y(_02176_),
    .A(_02161_)
  );
  sg13g2_a22oi_1 _06107_ (
    .Y(_02177_),
    .A1(_01011_),
    .A2(\u_core.u_demapper.look_rank[15] ),
    .B1(\u_core.u_demapper.look_rank[12] ),
    .B2(_02162_)
  );
  sg13g2_a22oi_1 _06108_ (
    .Y(_02178_),
    .A1(_01484_),
    .A2(\u_core.u_demapper.look_rank[9] ),
    .B1(\u_core.u_demapper.look_rank[6] ),
    .B2(_02165_)
  );
  sg13g2_a22oi_1 _06109_ (
    .Y(_02179_),
    .A1(_02171_),
    .A2(\u_core.u_demapper.look_rank[3] ),
    .B1(\u_core.u_demapper.look_rank[0] ),
    .B2(_02170_)
  );
  sg13g2_nand3_1 _06110_ (
    .Y(_02180_),
    .A(_02179_),
    .B(_02178_),
    .C(_02177_)
  );
  sg13g2_inv_1 _06111_ (
    .Y(_02181_),
    .A(_02180_)
  );
  sg13g2_nand2_1 _06112_ (
    .Y(_02182_),
    .A(_02174_),
    .B(_02180_)
  );
  sg13g2_inv_1 _06113_ (
    .Y(_02183_),
    .A(_02182_)
  );
  sg13g2_a22oi_1 _06114_ (
    .Y(_02184_),
    .A1(_02175_),
    .A2(\u_core.u_demapper.look_slots[31] ),
    .B1(\u_core.u_demapper.look_slots[25] ),
    .B2(_02176_)
  );
  sg13g2_inv_1 _06115_ (
    .Y(_02185_),
    .A(_02164_)
  );
  sg13g2_a22oi_1 _06116_ (
    .Y(_02186_),
    .A1(_01484_),
    .A2(\u_core.u_demapper.look_slots[19] ),
    .B1(\u_core.u_demapper.look_slots[13] ),
    .B2(_02185_)
  );
  sg13g2_inv_1 _06117_ (
    .Y(_02187_),
    .A(_02167_)
  );
  sg13g2_a22oi_1 _06118_ (
    .Y(_02188_),
    .A1(_02187_),
    .A2(\u_core.u_demapper.look_slots[7] ),
    .B1(\u_core.u_demapper.look_slots[1] ),
    .B2(_02169_)
  );
  sg13g2_nand3_1 _06119_ (
    .Y(_02189_),
    .A(_02188_),
    .B(_02186_),
    .C(_02184_)
  );
  sg13g2_inv_1 _06120_ (
    .Y(_02190_),
    .A(_02189_)
  );
  sg13g2_nand2_1 _06121_ (
    .Y(_02191_),
    .A(_02180_),
    .B(_02173_)
  );
  sg13g2_a22oi_1 _06122_ (
    .Y(_02192_),
    .A1(_02175_),
    .A2(\u_core.u_demapper.look_slots[32] ),
    .B1(\u_core.u_demapper.look_slots[26] ),
    .B2(_02176_)
  );
  sg13g2_nor2_1 _06123_ (
    .Y(_02193_),
    .A(_01482_),
    .B(\u_core.u_demapper.look_entry[2] )
  );
  sg13g2_a22oi_1 _06124_ (
    .Y(_02194_),
    .A1(_02193_),
    .A2(\u_core.u_demapper.look_slots[20] ),
    .B1(\u_core.u_demapper.look_slots[14] ),
    .B2(_02185_)
  );
  sg13g2_a22oi_1 _06125_ (
    .Y(_02195_),
    .A1(_02187_),
    .A2(\u_core.u_demapper.look_slots[8] ),
    .B1(\u_core.u_demapper.look_slots[2] ),
    .B2(_02169_)
  );
  sg13g2_nand3_1 _06126_ (
    .Y(_02196_),
    .A(_02192_),
    .B(_02195_),
    .C(_02194_)
  );
  sg13g2_buf_1 _06127_ (
    .X(_02197_),
    .A(_02196_)
  );
  sg13g2_buf_2 _06128_ (
    .X(_02198_),
    .A(_02197_)
  );
  sg13g2_a22oi_1 _06129_ (
    .Y(_02199_),
    .A1(_02175_),
    .A2(\u_core.u_demapper.look_slots[30] ),
    .B1(\u_core.u_demapper.look_slots[24] ),
    .B2(_02176_)
  );
  sg13g2_a22oi_1 _06130_ (
    .Y(_02200_),
    .A1(_02193_),
    .A2(\u_core.u_demapper.look_slots[18] ),
    .B1(\u_core.u_demapper.look_slots[12] ),
    .B2(_02185_)
  );
  sg13g2_a22oi_1 _06131_ (
    .Y(_02201_),
    .A1(_02171_),
    .A2(\u_core.u_demapper.look_slots[6] ),
    .B1(\u_core.u_demapper.look_slots[0] ),
    .B2(_02169_)
  );
  sg13g2_nand3_1 _06132_ (
    .Y(_02202_),
    .A(_02201_),
    .B(_02200_),
    .C(_02199_)
  );
  sg13g2_inv_1 _06133_ (
    .Y(_02203_),
    .A(_02202_)
  );
  sg13g2_nand2_1 _06134_ (
    .Y(_02204_),
    .A(_02189_),
    .B(_02198_)
  );
  sg13g2_inv_1 _06135_ (
    .Y(_02205_),
    .A(_02204_)
  );
  sg13g2_nand2_1 _06136_ (
    .Y(_02206_),
    .A(_02198_),
    .B(_02202_)
  );
  sg13g2_inv_1 _06137_ (
    .Y(_02207_),
    .A(_02206_)
  );
  sg13g2_and2_1 _06138_ (
    .X(_02208_),
    .A(_02207_),
    .B(_02181_)
  );
  sg13g2_a21oi_1 _06139_ (
    .Y(_02209_),
    .A1(_02205_),
    .A2(_02180_),
    .B1(_02208_)
  );
  sg13g2_buf_1 _06140_ (
    .X(_02210_),
    .A(_02202_)
  );
  sg13g2_buf_2 _06141_ (
    .X(_02211_),
    .A(_02210_)
  );
  sg13g2_nand2_1 _06142_ (
    .Y(_02212_),
    .A(_02181_),
    .B(_02211_)
  );
  sg13g2_a21oi_1 _06143_ (
    .Y(_02213_),
    .A1(_02190_),
    .A2(_02173_),
    .B1(_02212_)
  );
  sg13g2_buf_2 _06144_ (
    .X(_02214_),
    .A(_02189_)
  );
  sg13g2_inv_1 _06145_ (
    .Y(_02215_),
    .A(_02191_)
  );
  sg13g2_a221oi_1 _06146_ (
    .Y(_02216_),
    .A1(_02183_),
    .A2(_02214_),
    .B1(_02215_),
    .B2(_02196_),
    .C1(_02213_)
  );
  sg13g2_buf_1 _06147_ (
    .X(_02217_),
    .A(_02190_)
  );
  sg13g2_inv_1 _06148_ (
    .Y(_02218_),
    .A(_02196_)
  );
  sg13g2_buf_2 _06149_ (
    .X(_02219_),
    .A(_02218_)
  );
  sg13g2_nor2_1 _06150_ (
    .Y(_02220_),
    .A(_02189_),
    .B(_02196_)
  );
  sg13g2_inv_1 _06151_ (
    .Y(_02221_),
    .A(_02220_)
  );
  sg13g2_nor2_1 _06152_ (
    .Y(_02222_),
    .A(_02220_),
    .B(_02205_)
  );
  sg13g2_a22oi_1 _06153_ (
    .Y(_02223_),
    .A1(_02175_),
    .A2(\u_core.u_demapper.look_slots[33] ),
    .B1(\u_core.u_demapper.look_slots[27] ),
    .B2(_02176_)
  );
  sg13g2_a22oi_1 _06154_ (
    .Y(_02224_),
    .A1(_02193_),
    .A2(\u_core.u_demapper.look_slots[21] ),
    .B1(\u_core.u_demapper.look_slots[15] ),
    .B2(_02185_)
  );
  sg13g2_a22oi_1 _06155_ (
    .Y(_02225_),
    .A1(_02187_),
    .A2(\u_core.u_demapper.look_slots[9] ),
    .B1(\u_core.u_demapper.look_slots[3] ),
    .B2(_02169_)
  );
  sg13g2_nand3_1 _06156_ (
    .Y(_02226_),
    .A(_02223_),
    .B(_02224_),
    .C(_02225_)
  );
  sg13g2_inv_1 _06157_ (
    .Y(_02227_),
    .A(_02226_)
  );
  sg13g2_buf_2 _06158_ (
    .X(_02228_),
    .A(_02227_)
  );
  sg13g2_buf_2 _06159_ (
    .X(_02229_),
    .A(_02228_)
  );
  sg13g2_buf_2 _06160_ (
    .X(_02230_),
    .A(_02228_)
  );
  sg13g2_nand2_1 _06161_ (
    .Y(_02231_),
    .A(_02222_),
    .B(_02230_)
  );
  sg13g2_buf_1 _06162_ (
    .X(_02232_),
    .A(_02226_)
  );
  sg13g2_buf_2 _06163_ (
    .X(_02233_),
    .A(_02232_)
  );
  sg13g2_buf_2 _06164_ (
    .X(_02234_),
    .A(_02233_)
  );
  sg13g2_buf_2 _06165_ (
    .X(_02235_),
    .A(_02228_)
  );
  sg13g2_buf_2 _06166_ (
    .X(_02236_),
    .A(_02190_)
  );
  sg13g2_buf_2 _06167_ (
    .X(_02237_),
    .A(_02203_)
  );
  sg13g2_nor2_1 _06168_ (
    .Y(_02238_),
    .A(_02236_),
    .B(_02237_)
  );
  sg13g2_inv_1 _06169_ (
    .Y(_02239_),
    .A(_02238_)
  );
  sg13g2_nand2_1 _06170_ (
    .Y(_02240_),
    .A(_02239_),
    .B(_02219_)
  );
  sg13g2_buf_2 _06171_ (
    .X(_02241_),
    .A(_02228_)
  );
  sg13g2_nor2_1 _06172_ (
    .Y(_02242_),
    .A(_02241_),
    .B(_02240_)
  );
  sg13g2_buf_2 _06173_ (
    .X(_02243_),
    .A(_02189_)
  );
  sg13g2_nand2_1 _06174_ (
    .Y(_02244_),
    .A(_02203_),
    .B(_02243_)
  );
  sg13g2_buf_2 _06175_ (
    .X(_02245_),
    .A(_02233_)
  );
  sg13g2_or2_1 _06176_ (
    .X(_02246_),
    .A(_02245_),
    .B(_02219_)
  );
  sg13g2_nor2_1 _06177_ (
    .Y(_02247_),
    .A(_02244_),
    .B(_02246_)
  );
  sg13g2_nor2_1 _06178_ (
    .Y(_02248_),
    .A(_02242_),
    .B(_02247_)
  );
  sg13g2_nand2_1 _06179_ (
    .Y(_02249_),
    .A(_02231_),
    .B(_02248_)
  );
  sg13g2_buf_2 _06180_ (
    .X(_02250_),
    .A(_02228_)
  );
  sg13g2_nand2_1 _06181_ (
    .Y(_02251_),
    .A(_02250_),
    .B(_02218_)
  );
  sg13g2_inv_1 _06182_ (
    .Y(_02252_),
    .A(_02251_)
  );
  sg13g2_nand2_1 _06183_ (
    .Y(_02253_),
    .A(_02252_),
    .B(_02190_)
  );
  sg13g2_a22oi_1 _06184_ (
    .Y(_02254_),
    .A1(_02175_),
    .A2(\u_core.u_demapper.look_slots[34] ),
    .B1(\u_core.u_demapper.look_slots[28] ),
    .B2(_02176_)
  );
  sg13g2_a22oi_1 _06185_ (
    .Y(_02255_),
    .A1(_02193_),
    .A2(\u_core.u_demapper.look_slots[22] ),
    .B1(\u_core.u_demapper.look_slots[16] ),
    .B2(_02185_)
  );
  sg13g2_a22oi_1 _06186_ (
    .Y(_02256_),
    .A1(_02187_),
    .A2(\u_core.u_demapper.look_slots[10] ),
    .B1(\u_core.u_demapper.look_slots[4] ),
    .B2(_02169_)
  );
  sg13g2_nand3_1 _06187_ (
    .Y(_02257_),
    .A(_02256_),
    .B(_02255_),
    .C(_02254_)
  );
  sg13g2_a22oi_1 _06188_ (
    .Y(_02258_),
    .A1(_01011_),
    .A2(\u_core.u_demapper.look_slots[35] ),
    .B1(\u_core.u_demapper.look_slots[29] ),
    .B2(_02162_)
  );
  sg13g2_a22oi_1 _06189_ (
    .Y(_02259_),
    .A1(_02193_),
    .A2(\u_core.u_demapper.look_slots[23] ),
    .B1(\u_core.u_demapper.look_slots[17] ),
    .B2(_02165_)
  );
  sg13g2_a22oi_1 _06190_ (
    .Y(_02260_),
    .A1(_02171_),
    .A2(\u_core.u_demapper.look_slots[11] ),
    .B1(\u_core.u_demapper.look_slots[5] ),
    .B2(_02170_)
  );
  sg13g2_nand3_1 _06191_ (
    .Y(_02261_),
    .A(_02258_),
    .B(_02259_),
    .C(_02260_)
  );
  sg13g2_inv_1 _06192_ (
    .Y(_02262_),
    .A(_02261_)
  );
  sg13g2_buf_2 _06193_ (
    .X(_02263_),
    .A(_02262_)
  );
  sg13g2_buf_2 _06194_ (
    .X(_02264_),
    .A(_02257_)
  );
  sg13g2_nand2_1 _06195_ (
    .Y(_02265_),
    .A(_02263_),
    .B(_02264_)
  );
  sg13g2_inv_1 _06196_ (
    .Y(_02266_),
    .A(_02265_)
  );
  sg13g2_nand2_1 _06197_ (
    .Y(_02267_),
    .A(_02266_),
    .B(_02180_)
  );
  sg13g2_nor2_1 _06198_ (
    .Y(_02268_),
    .A(_02173_),
    .B(_02267_)
  );
  sg13g2_buf_2 _06199_ (
    .X(_02269_),
    .A(_02233_)
  );
  sg13g2_nor2_1 _06200_ (
    .Y(_02270_),
    .A(_02240_),
    .B(_02269_)
  );
  sg13g2_nand2_1 _06201_ (
    .Y(_02271_),
    .A(_02235_),
    .B(_02214_)
  );
  sg13g2_inv_1 _06202_ (
    .Y(_02272_),
    .A(_02271_)
  );
  sg13g2_nand2_1 _06203_ (
    .Y(_02273_),
    .A(_02202_),
    .B(_02219_)
  );
  sg13g2_inv_1 _06204_ (
    .Y(_02274_),
    .A(_02273_)
  );
  sg13g2_nand2_1 _06205_ (
    .Y(_02275_),
    .A(_02217_),
    .B(_02203_)
  );
  sg13g2_nor2_1 _06206_ (
    .Y(_02276_),
    .A(_02275_),
    .B(_02246_)
  );
  sg13g2_a21oi_1 _06207_ (
    .Y(_02277_),
    .A1(_02272_),
    .A2(_02274_),
    .B1(_02276_)
  );
  sg13g2_nand2b_1 _06208_ (
    .Y(_02278_),
    .A_N(_02270_),
    .B(_02277_)
  );
  sg13g2_buf_2 _06209_ (
    .X(_02279_),
    .A(_02233_)
  );
  sg13g2_nor2_1 _06210_ (
    .Y(_02280_),
    .A(_02250_),
    .B(_02219_)
  );
  sg13g2_inv_1 _06211_ (
    .Y(_02281_),
    .A(_02280_)
  );
  sg13g2_nand2_1 _06212_ (
    .Y(_02282_),
    .A(_02280_),
    .B(_02189_)
  );
  sg13g2_inv_1 _06213_ (
    .Y(_02283_),
    .A(_02282_)
  );
  sg13g2_nand2_1 _06214_ (
    .Y(_02284_),
    .A(_02174_),
    .B(_02181_)
  );
  sg13g2_inv_1 _06215_ (
    .Y(_02285_),
    .A(_02284_)
  );
  sg13g2_inv_1 _06216_ (
    .Y(_02286_),
    .A(_02257_)
  );
  sg13g2_buf_1 _06217_ (
    .X(_02287_),
    .A(_02286_)
  );
  sg13g2_buf_2 _06218_ (
    .X(_02288_),
    .A(_02287_)
  );
  sg13g2_nand2_1 _06219_ (
    .Y(_02289_),
    .A(_02288_),
    .B(_02261_)
  );
  sg13g2_nor2_1 _06220_ (
    .Y(_02290_),
    .A(_02284_),
    .B(_02289_)
  );
  sg13g2_buf_2 _06221_ (
    .X(_02291_),
    .A(_02261_)
  );
  sg13g2_nor2_1 _06222_ (
    .Y(_02292_),
    .A(_02262_),
    .B(_02288_)
  );
  sg13g2_inv_1 _06223_ (
    .Y(_02293_),
    .A(_02292_)
  );
  sg13g2_nor2_1 _06224_ (
    .Y(_02294_),
    .A(_02284_),
    .B(_02293_)
  );
  sg13g2_inv_1 _06225_ (
    .Y(_02295_),
    .A(_02253_)
  );
  sg13g2_a22oi_1 _06226_ (
    .Y(_02296_),
    .A1(_02283_),
    .A2(_02290_),
    .B1(_02294_),
    .B2(_02295_)
  );
  sg13g2_buf_1 _06227_ (
    .X(_02297_),
    .A(_02207_)
  );
  sg13g2_nand2_1 _06228_ (
    .Y(_02298_),
    .A(_02297_),
    .B(_02238_)
  );
  sg13g2_inv_1 _06229_ (
    .Y(_02299_),
    .A(_02298_)
  );
  sg13g2_nand3_1 _06230_ (
    .Y(_02300_),
    .A(_02290_),
    .B(_02282_),
    .C(_02298_)
  );
  sg13g2_nand2_1 _06231_ (
    .Y(_02301_),
    .A(_02239_),
    .B(_02198_)
  );
  sg13g2_nand2_1 _06232_ (
    .Y(_02302_),
    .A(_02301_),
    .B(_02230_)
  );
  sg13g2_nor2_1 _06233_ (
    .Y(_02303_),
    .A(_02284_),
    .B(_02265_)
  );
  sg13g2_inv_1 _06234_ (
    .Y(_02304_),
    .A(_02231_)
  );
  sg13g2_a22oi_1 _06235_ (
    .Y(_02305_),
    .A1(_02302_),
    .A2(_02303_),
    .B1(_02294_),
    .B2(_02304_)
  );
  sg13g2_nand2_1 _06236_ (
    .Y(_02306_),
    .A(_02288_),
    .B(_02262_)
  );
  sg13g2_inv_1 _06237_ (
    .Y(_02307_),
    .A(_02306_)
  );
  sg13g2_nand2_1 _06238_ (
    .Y(_02308_),
    .A(_02183_),
    .B(_02307_)
  );
  sg13g2_nor2_1 _06239_ (
    .Y(_02309_),
    .A(_02241_),
    .B(_02220_)
  );
  sg13g2_nand2b_1 _06240_ (
    .Y(_02310_),
    .A_N(_02308_),
    .B(_02309_)
  );
  sg13g2_and4_1 _06241_ (
    .X(_02311_),
    .A(_02296_),
    .B(_02300_),
    .C(_02305_),
    .D(_02310_)
  );
  sg13g2_buf_2 _06242_ (
    .X(_02312_),
    .A(_02233_)
  );
  sg13g2_buf_2 _06243_ (
    .X(_02313_),
    .A(_02228_)
  );
  sg13g2_nor2_1 _06244_ (
    .Y(_02314_),
    .A(_02198_),
    .B(_02313_)
  );
  sg13g2_inv_1 _06245_ (
    .Y(_02315_),
    .A(_02314_)
  );
  sg13g2_or2_1 _06246_ (
    .X(_02316_),
    .A(_02246_),
    .B(_02238_)
  );
  sg13g2_inv_1 _06247_ (
    .Y(_02317_),
    .A(_02275_)
  );
  sg13g2_nor2_1 _06248_ (
    .Y(_02318_),
    .A(_02317_),
    .B(_02316_)
  );
  sg13g2_nor2b_1 _06249_ (
    .Y(_02319_),
    .A(_02318_),
    .B_N(_02277_)
  );
  sg13g2_nand2_1 _06250_ (
    .Y(_02320_),
    .A(_02319_),
    .B(_02315_)
  );
  sg13g2_inv_1 _06251_ (
    .Y(_02321_),
    .A(_02289_)
  );
  sg13g2_buf_1 _06252_ (
    .X(_02322_),
    .A(_02289_)
  );
  sg13g2_nor2_1 _06253_ (
    .Y(_02323_),
    .A(_02189_),
    .B(_02218_)
  );
  sg13g2_nor2_1 _06254_ (
    .Y(_02324_),
    .A(_02210_),
    .B(_02323_)
  );
  sg13g2_inv_1 _06255_ (
    .Y(_02325_),
    .A(_02324_)
  );
  sg13g2_buf_1 _06256_ (
    .X(_02326_),
    .A(_02292_)
  );
  sg13g2_nand2_1 _06257_ (
    .Y(_02327_),
    .A(_02326_),
    .B(_02313_)
  );
  sg13g2_inv_1 _06258_ (
    .Y(_02328_),
    .A(_02327_)
  );
  sg13g2_nor2_1 _06259_ (
    .Y(_02329_),
    .A(_02202_),
    .B(_02219_)
  );
  sg13g2_inv_1 _06260_ (
    .Y(_02330_),
    .A(_02329_)
  );
  sg13g2_inv_1 _06261_ (
    .Y(_02331_),
    .A(_02330_)
  );
  sg13g2_inv_1 _06262_ (
    .Y(_02332_),
    .A(_02331_)
  );
  sg13g2_nand2_1 _06263_ (
    .Y(_02333_),
    .A(_02321_),
    .B(_02250_)
  );
  sg13g2_a21oi_1 _06264_ (
    .Y(_02334_),
    .A1(_02332_),
    .A2(_02221_),
    .B1(_02333_)
  );
  sg13g2_a21oi_1 _06265_ (
    .Y(_02335_),
    .A1(_02325_),
    .A2(_02328_),
    .B1(_02334_)
  );
  sg13g2_buf_1 _06266_ (
    .X(_02336_),
    .A(_02182_)
  );
  sg13g2_nor2_1 _06267_ (
    .Y(_02337_),
    .A(_02322_),
    .B(_02336_)
  );
  sg13g2_nand2_1 _06268_ (
    .Y(_02338_),
    .A(_02320_),
    .B(_02337_)
  );
  sg13g2_buf_2 _06269_ (
    .X(_02339_),
    .A(_02233_)
  );
  sg13g2_nand2_1 _06270_ (
    .Y(_02340_),
    .A(_02299_),
    .B(_02339_)
  );
  sg13g2_nand2_1 _06271_ (
    .Y(_02341_),
    .A(_02240_),
    .B(_02279_)
  );
  sg13g2_inv_1 _06272_ (
    .Y(_02342_),
    .A(_02341_)
  );
  sg13g2_a22oi_1 _06273_ (
    .Y(_02343_),
    .A1(_02270_),
    .A2(_02337_),
    .B1(_02342_),
    .B2(_02268_)
  );
  sg13g2_a22oi_1 _06274_ (
    .Y(_02344_),
    .A1(_01011_),
    .A2(\u_core.u_demapper.look_rank[17] ),
    .B1(\u_core.u_demapper.look_rank[14] ),
    .B2(_02162_)
  );
  sg13g2_a22oi_1 _06275_ (
    .Y(_02345_),
    .A1(_01484_),
    .A2(\u_core.u_demapper.look_rank[11] ),
    .B1(\u_core.u_demapper.look_rank[8] ),
    .B2(_02165_)
  );
  sg13g2_a22oi_1 _06276_ (
    .Y(_02346_),
    .A1(_02171_),
    .A2(\u_core.u_demapper.look_rank[5] ),
    .B1(\u_core.u_demapper.look_rank[2] ),
    .B2(_02170_)
  );
  sg13g2_nand3_1 _06277_ (
    .Y(_02347_),
    .A(_02344_),
    .B(_02345_),
    .C(_02346_)
  );
  sg13g2_inv_1 _06278_ (
    .Y(_02348_),
    .A(_02347_)
  );
  sg13g2_o21ai_1 _06279_ (
    .Y(_02349_),
    .A1(_02249_),
    .A2(_02295_),
    .B1(_02268_)
  );
  sg13g2_nand4_1 _06280_ (
    .Y(_02350_),
    .A(_02343_),
    .B(_02349_),
    .C(_02338_),
    .D(_02311_)
  );
  sg13g2_and2_1 _06281_ (
    .X(_02351_),
    .A(_02348_),
    .B(_02350_)
  );
  sg13g2_nor2_1 _06282_ (
    .Y(_02352_),
    .A(_02244_),
    .B(_02251_)
  );
  sg13g2_o21ai_1 _06283_ (
    .Y(_02353_),
    .A1(_02352_),
    .A2(_02320_),
    .B1(_02294_)
  );
  sg13g2_nand2_1 _06284_ (
    .Y(_02354_),
    .A(_02298_),
    .B(_02240_)
  );
  sg13g2_inv_1 _06285_ (
    .Y(_02355_),
    .A(_02354_)
  );
  sg13g2_o21ai_1 _06286_ (
    .Y(_02356_),
    .A1(_02355_),
    .A2(_02249_),
    .B1(_02290_)
  );
  sg13g2_nand3_1 _06287_ (
    .Y(_02357_),
    .A(_02353_),
    .B(_02356_),
    .C(_02296_)
  );
  sg13g2_buf_2 _06288_ (
    .X(_02358_),
    .A(_02348_)
  );
  sg13g2_buf_2 _06289_ (
    .X(_02359_),
    .A(_02180_)
  );
  sg13g2_nand2_1 _06290_ (
    .Y(_02360_),
    .A(_02292_),
    .B(_02359_)
  );
  sg13g2_nor2_1 _06291_ (
    .Y(_02361_),
    .A(_02360_),
    .B(_02336_)
  );
  sg13g2_buf_1 _06292_ (
    .X(_02362_),
    .A(_02321_)
  );
  sg13g2_buf_2 _06293_ (
    .X(_02363_),
    .A(_02362_)
  );
  sg13g2_inv_1 _06294_ (
    .Y(_02364_),
    .A(_02319_)
  );
  sg13g2_buf_2 _06295_ (
    .X(_02365_),
    .A(_02228_)
  );
  sg13g2_nand2_1 _06296_ (
    .Y(_02366_),
    .A(_02319_),
    .B(_02365_)
  );
  sg13g2_a22oi_1 _06297_ (
    .Y(_02367_),
    .A1(_02361_),
    .A2(_02252_),
    .B1(_02363_),
    .B2(_02366_)
  );
  sg13g2_nor2_1 _06298_ (
    .Y(_02368_),
    .A(_02182_),
    .B(_02348_)
  );
  sg13g2_inv_1 _06299_ (
    .Y(_02369_),
    .A(_02368_)
  );
  sg13g2_nor2_1 _06300_ (
    .Y(_02370_),
    .A(_02359_),
    .B(_02174_)
  );
  sg13g2_inv_1 _06301_ (
    .Y(_02371_),
    .A(_02370_)
  );
  sg13g2_nor2_1 _06302_ (
    .Y(_02372_),
    .A(_02371_),
    .B(_02306_)
  );
  sg13g2_and2_1 _06303_ (
    .X(_02373_),
    .A(_02285_),
    .B(_02196_)
  );
  sg13g2_nand2_1 _06304_ (
    .Y(_02374_),
    .A(_02272_),
    .B(_02207_)
  );
  sg13g2_inv_1 _06305_ (
    .Y(_02375_),
    .A(_02374_)
  );
  sg13g2_o21ai_1 _06306_ (
    .Y(_02376_),
    .A1(_02268_),
    .A2(_02285_),
    .B1(_02375_)
  );
  sg13g2_a22oi_1 _06307_ (
    .Y(_02377_),
    .A1(_02283_),
    .A2(_02337_),
    .B1(_02361_),
    .B2(_02270_)
  );
  sg13g2_nand3_1 _06308_ (
    .Y(_02378_),
    .A(_02215_),
    .B(_02342_),
    .C(_02291_)
  );
  sg13g2_nand3_1 _06309_ (
    .Y(_02379_),
    .A(_02376_),
    .B(_02377_),
    .C(_02378_)
  );
  sg13g2_a21oi_1 _06310_ (
    .Y(_02380_),
    .A1(_02364_),
    .A2(_02372_),
    .B1(_02379_)
  );
  sg13g2_nor2_1 _06311_ (
    .Y(_02381_),
    .A(_02191_),
    .B(_02265_)
  );
  sg13g2_nand3_1 _06312_ (
    .Y(_02382_),
    .A(_02215_),
    .B(_02291_),
    .C(_02348_)
  );
  sg13g2_buf_2 _06313_ (
    .X(_02383_),
    .A(_02347_)
  );
  sg13g2_buf_2 _06314_ (
    .X(_02384_),
    .A(_02347_)
  );
  sg13g2_a21oi_1 _06315_ (
    .Y(_02385_),
    .A1(_02319_),
    .A2(_02251_),
    .B1(_02384_)
  );
  sg13g2_inv_1 _06316_ (
    .Y(_02386_),
    .A(_02385_)
  );
  sg13g2_o21ai_1 _06317_ (
    .Y(_02387_),
    .A1(_02375_),
    .A2(_02242_),
    .B1(_02358_)
  );
  sg13g2_nand2_1 _06318_ (
    .Y(_02388_),
    .A(_02386_),
    .B(_02387_)
  );
  sg13g2_inv_1 _06319_ (
    .Y(_02389_),
    .A(_02382_)
  );
  sg13g2_o21ai_1 _06320_ (
    .Y(_02390_),
    .A1(_02381_),
    .A2(_02389_),
    .B1(_02388_)
  );
  sg13g2_nand2_1 _06321_ (
    .Y(_02391_),
    .A(_02380_),
    .B(_02390_)
  );
  sg13g2_a22oi_1 _06322_ (
    .Y(_02392_),
    .A1(_02348_),
    .A2(_02391_),
    .B1(_02383_),
    .B2(_02357_)
  );
  sg13g2_o21ai_1 _06323_ (
    .Y(_02393_),
    .A1(_02369_),
    .A2(_02367_),
    .B1(_02392_)
  );
  sg13g2_nor2_1 _06324_ (
    .Y(_02394_),
    .A(_02384_),
    .B(_02341_)
  );
  sg13g2_o21ai_1 _06325_ (
    .Y(_02395_),
    .A1(_02375_),
    .A2(_02312_),
    .B1(_02358_)
  );
  sg13g2_nand2_1 _06326_ (
    .Y(_02396_),
    .A(_02363_),
    .B(_02370_)
  );
  sg13g2_a21oi_1 _06327_ (
    .Y(_02397_),
    .A1(_02395_),
    .A2(_02386_),
    .B1(_02396_)
  );
  sg13g2_or2_1 _06328_ (
    .X(_02398_),
    .A(_02347_),
    .B(_02316_)
  );
  sg13g2_nand2_1 _06329_ (
    .Y(_02399_),
    .A(_02307_),
    .B(_02215_)
  );
  sg13g2_a21oi_1 _06330_ (
    .Y(_02400_),
    .A1(_02395_),
    .A2(_02398_),
    .B1(_02399_)
  );
  sg13g2_buf_2 _06331_ (
    .X(_02401_),
    .A(_02317_)
  );
  sg13g2_nor2_1 _06332_ (
    .Y(_02402_),
    .A(_02401_),
    .B(_02246_)
  );
  sg13g2_nor2_1 _06333_ (
    .Y(_02403_),
    .A(_02314_),
    .B(_02402_)
  );
  sg13g2_nor2_1 _06334_ (
    .Y(_02404_),
    .A(_02214_),
    .B(_02313_)
  );
  sg13g2_inv_1 _06335_ (
    .Y(_02405_),
    .A(_02404_)
  );
  sg13g2_nor2_1 _06336_ (
    .Y(_02406_),
    .A(_02405_),
    .B(_02281_)
  );
  sg13g2_nand2_1 _06337_ (
    .Y(_02407_),
    .A(_02203_),
    .B(_02406_)
  );
  sg13g2_o21ai_1 _06338_ (
    .Y(_02408_),
    .A1(_02190_),
    .A2(_02315_),
    .B1(_02407_)
  );
  sg13g2_nor4_1 _06339_ (
    .Y(_02409_),
    .A(_02267_),
    .B(_02403_),
    .C(_02173_),
    .D(_02238_)
  );
  sg13g2_a21oi_1 _06340_ (
    .Y(_02410_),
    .A1(_02408_),
    .A2(_02361_),
    .B1(_02409_)
  );
  sg13g2_a21oi_1 _06341_ (
    .Y(_02411_),
    .A1(_02410_),
    .A2(_02343_),
    .B1(_02358_)
  );
  sg13g2_nand2_1 _06342_ (
    .Y(_02412_),
    .A(_02404_),
    .B(_02219_)
  );
  sg13g2_nand2_1 _06343_ (
    .Y(_02413_),
    .A(_02319_),
    .B(_02412_)
  );
  sg13g2_nor3_1 _06344_ (
    .Y(_02414_),
    .A(_02384_),
    .B(_02306_),
    .C(_02336_)
  );
  sg13g2_nand3_1 _06345_ (
    .Y(_02415_),
    .A(_02366_),
    .B(_02361_),
    .C(_02358_)
  );
  sg13g2_nand3_1 _06346_ (
    .Y(_02416_),
    .A(_02406_),
    .B(_02337_),
    .C(_02348_)
  );
  sg13g2_nand2_1 _06347_ (
    .Y(_02417_),
    .A(_02414_),
    .B(_02352_)
  );
  sg13g2_nand3_1 _06348_ (
    .Y(_02418_),
    .A(_02290_),
    .B(_02295_),
    .C(_02383_)
  );
  sg13g2_nand4_1 _06349_ (
    .Y(_02419_),
    .A(_02415_),
    .B(_02416_),
    .C(_02417_),
    .D(_02418_)
  );
  sg13g2_a21o_1 _06350_ (
    .X(_02420_),
    .A1(_02413_),
    .A2(_02414_),
    .B1(_02419_)
  );
  sg13g2_or4_1 _06351_ (
    .X(_02421_),
    .A(_02397_),
    .B(_02400_),
    .C(_02411_),
    .D(_02420_)
  );
  sg13g2_nand2_1 _06352_ (
    .Y(_02422_),
    .A(_02275_),
    .B(_02239_)
  );
  sg13g2_inv_1 _06353_ (
    .Y(_02423_),
    .A(_02422_)
  );
  sg13g2_nand2_1 _06354_ (
    .Y(_02424_),
    .A(_02198_),
    .B(_02423_)
  );
  sg13g2_inv_1 _06355_ (
    .Y(_02425_),
    .A(_02424_)
  );
  sg13g2_nor2_1 _06356_ (
    .Y(_02426_),
    .A(_02269_),
    .B(_02425_)
  );
  sg13g2_nand2_1 _06357_ (
    .Y(_02427_),
    .A(_02285_),
    .B(_02347_)
  );
  sg13g2_nor3_1 _06358_ (
    .Y(_02428_),
    .A(_02427_),
    .B(_02306_),
    .C(_02426_)
  );
  sg13g2_nor3_1 _06359_ (
    .Y(_02429_),
    .A(_02306_),
    .B(_02284_),
    .C(_02384_)
  );
  sg13g2_o21ai_1 _06360_ (
    .Y(_02430_),
    .A1(_02320_),
    .A2(_02352_),
    .B1(_02429_)
  );
  sg13g2_inv_1 _06361_ (
    .Y(_02431_),
    .A(_02430_)
  );
  sg13g2_inv_1 _06362_ (
    .Y(_02432_),
    .A(_02413_)
  );
  sg13g2_nand2_1 _06363_ (
    .Y(_02433_),
    .A(_02423_),
    .B(_02313_)
  );
  sg13g2_nand2_1 _06364_ (
    .Y(_02434_),
    .A(_02303_),
    .B(_02384_)
  );
  sg13g2_a21oi_1 _06365_ (
    .Y(_02435_),
    .A1(_02432_),
    .A2(_02433_),
    .B1(_02434_)
  );
  sg13g2_nor3_1 _06366_ (
    .Y(_02436_),
    .A(_02428_),
    .B(_02431_),
    .C(_02435_)
  );
  sg13g2_nor2_1 _06367_ (
    .Y(_02437_),
    .A(_02306_),
    .B(_02341_)
  );
  sg13g2_nand2_1 _06368_ (
    .Y(_02438_),
    .A(_02361_),
    .B(_02383_)
  );
  sg13g2_a21oi_1 _06369_ (
    .Y(_02439_),
    .A1(_02424_),
    .A2(_02412_),
    .B1(_02438_)
  );
  sg13g2_inv_1 _06370_ (
    .Y(_02440_),
    .A(_02267_)
  );
  sg13g2_and3_2 _06371_ (
    .X(_02441_),
    .A(_02268_),
    .B(_02278_),
    .C(_02383_)
  );
  sg13g2_or2_1 _06372_ (
    .X(_02442_),
    .A(_02439_),
    .B(_02441_)
  );
  sg13g2_a221oi_1 _06373_ (
    .Y(_02443_),
    .A1(_02437_),
    .A2(_02368_),
    .B1(_02394_),
    .B2(_02381_),
    .C1(_02442_)
  );
  sg13g2_buf_2 _06374_ (
    .X(_02444_),
    .A(_02257_)
  );
  sg13g2_nand2_1 _06375_ (
    .Y(_02445_),
    .A(_02229_),
    .B(_02444_)
  );
  sg13g2_inv_1 _06376_ (
    .Y(_02446_),
    .A(_02445_)
  );
  sg13g2_nand2_1 _06377_ (
    .Y(_02447_),
    .A(_02190_),
    .B(_02202_)
  );
  sg13g2_nand2_1 _06378_ (
    .Y(_02448_),
    .A(_02196_),
    .B(_02447_)
  );
  sg13g2_inv_1 _06379_ (
    .Y(_02449_),
    .A(_02448_)
  );
  sg13g2_nand2_1 _06380_ (
    .Y(_02450_),
    .A(_02449_),
    .B(_02422_)
  );
  sg13g2_nand2_1 _06381_ (
    .Y(_02451_),
    .A(_02274_),
    .B(_02217_)
  );
  sg13g2_nand2_1 _06382_ (
    .Y(_02452_),
    .A(_02450_),
    .B(_02451_)
  );
  sg13g2_nor2_1 _06383_ (
    .Y(_02453_),
    .A(_02211_),
    .B(_02220_)
  );
  sg13g2_nor2_1 _06384_ (
    .Y(_02454_),
    .A(_02236_),
    .B(_02250_)
  );
  sg13g2_a21oi_1 _06385_ (
    .Y(_02455_),
    .A1(_02453_),
    .A2(_02227_),
    .B1(_02454_)
  );
  sg13g2_buf_2 _06386_ (
    .X(_02456_),
    .A(_02257_)
  );
  sg13g2_a21oi_1 _06387_ (
    .Y(_02457_),
    .A1(_02455_),
    .A2(_02231_),
    .B1(_02456_)
  );
  sg13g2_a21oi_1 _06388_ (
    .Y(_02458_),
    .A1(_02446_),
    .A2(_02452_),
    .B1(_02457_)
  );
  sg13g2_inv_1 _06389_ (
    .Y(_02459_),
    .A(_02252_)
  );
  sg13g2_o21ai_1 _06390_ (
    .Y(_02460_),
    .A1(_02459_),
    .A2(_02447_),
    .B1(_02281_)
  );
  sg13g2_inv_1 _06391_ (
    .Y(_02461_),
    .A(_02438_)
  );
  sg13g2_a21oi_1 _06392_ (
    .Y(_02462_),
    .A1(_02252_),
    .A2(_02317_),
    .B1(_02309_)
  );
  sg13g2_or2_1 _06393_ (
    .X(_02463_),
    .A(_02312_),
    .B(_02247_)
  );
  sg13g2_nand3_1 _06394_ (
    .Y(_02464_),
    .A(_02463_),
    .B(_02294_),
    .C(_02358_)
  );
  sg13g2_o21ai_1 _06395_ (
    .Y(_02465_),
    .A1(_02434_),
    .A2(_02462_),
    .B1(_02464_)
  );
  sg13g2_a221oi_1 _06396_ (
    .Y(_02466_),
    .A1(_02460_),
    .A2(_02429_),
    .B1(_02461_),
    .B2(_02276_),
    .C1(_02465_)
  );
  sg13g2_or2_1 _06397_ (
    .X(_02467_),
    .A(_02438_),
    .B(_02340_)
  );
  sg13g2_nor2_1 _06398_ (
    .Y(_02468_),
    .A(_02383_),
    .B(_02251_)
  );
  sg13g2_buf_1 _06399_ (
    .X(_02469_),
    .A(_02266_)
  );
  sg13g2_buf_2 _06400_ (
    .X(_02470_),
    .A(_02469_)
  );
  sg13g2_nor2_1 _06401_ (
    .Y(_02471_),
    .A(_02266_),
    .B(_02182_)
  );
  sg13g2_a22oi_1 _06402_ (
    .Y(_02472_),
    .A1(_02468_),
    .A2(_02303_),
    .B1(_02471_),
    .B2(_02375_)
  );
  sg13g2_nand3_1 _06403_ (
    .Y(_02473_),
    .A(_02294_),
    .B(_02280_),
    .C(_02384_)
  );
  sg13g2_and3_2 _06404_ (
    .X(_02474_),
    .A(_02467_),
    .B(_02472_),
    .C(_02473_)
  );
  sg13g2_nand4_1 _06405_ (
    .Y(_02475_),
    .A(_02436_),
    .B(_02443_),
    .C(_02466_),
    .D(_02474_)
  );
  sg13g2_o21ai_1 _06406_ (
    .Y(_02476_),
    .A1(_02308_),
    .A2(_02248_),
    .B1(_02376_)
  );
  sg13g2_buf_2 _06407_ (
    .X(_02477_),
    .A(_02287_)
  );
  sg13g2_nor2_1 _06408_ (
    .Y(_02478_),
    .A(_02477_),
    .B(_02371_)
  );
  sg13g2_nor2_1 _06409_ (
    .Y(_02479_),
    .A(_02478_),
    .B(_02372_)
  );
  sg13g2_nor2_1 _06410_ (
    .Y(_02480_),
    .A(_02479_),
    .B(_02395_)
  );
  sg13g2_a221oi_1 _06411_ (
    .Y(_02481_),
    .A1(_02476_),
    .A2(_02383_),
    .B1(_02385_),
    .B2(_02478_),
    .C1(_02480_)
  );
  sg13g2_nand2_1 _06412_ (
    .Y(_02482_),
    .A(_02243_),
    .B(_02219_)
  );
  sg13g2_nand2_1 _06413_ (
    .Y(_02483_),
    .A(_02482_),
    .B(_02245_)
  );
  sg13g2_nor3_1 _06414_ (
    .Y(_02484_),
    .A(_02483_),
    .B(_02289_),
    .C(_02237_)
  );
  sg13g2_nand2b_1 _06415_ (
    .Y(_02485_),
    .A_N(_02475_),
    .B(_02481_)
  );
  sg13g2_nor4_1 _06416_ (
    .Y(_02486_),
    .A(_02351_),
    .B(_02393_),
    .C(_02421_),
    .D(_02485_)
  );
  sg13g2_nor2_1 _06417_ (
    .Y(_02487_),
    .A(\u_core.u_demapper.look_erased ),
    .B(_02486_)
  );
  sg13g2_nand2_1 _06418_ (
    .Y(_02488_),
    .A(_02487_),
    .B(_02348_)
  );
  sg13g2_buf_2 _06419_ (
    .X(_02489_),
    .A(_02181_)
  );
  sg13g2_nand3_1 _06420_ (
    .Y(_02490_),
    .A(_02487_),
    .B(_02347_),
    .C(_02174_)
  );
  sg13g2_inv_1 _06421_ (
    .Y(_02491_),
    .A(_02490_)
  );
  sg13g2_nand2b_1 _06422_ (
    .Y(_02492_),
    .A_N(_02209_),
    .B(_02491_)
  );
  sg13g2_o21ai_1 _06423_ (
    .Y(_02493_),
    .A1(_02216_),
    .A2(_02488_),
    .B1(_02492_)
  );
  sg13g2_buf_1 _06424_ (
    .X(_02494_),
    .A(_02206_)
  );
  sg13g2_a21oi_1 _06425_ (
    .Y(_02495_),
    .A1(_02494_),
    .A2(_02454_),
    .B1(_02375_)
  );
  sg13g2_nand2_1 _06426_ (
    .Y(_02496_),
    .A(_02204_),
    .B(_02203_)
  );
  sg13g2_nand2_1 _06427_ (
    .Y(_02497_),
    .A(_02292_),
    .B(_02339_)
  );
  sg13g2_a21oi_1 _06428_ (
    .Y(_02498_),
    .A1(_02497_),
    .A2(_02340_),
    .B1(_02288_)
  );
  sg13g2_buf_2 _06429_ (
    .X(_02499_),
    .A(_02233_)
  );
  sg13g2_a21oi_1 _06430_ (
    .Y(_02500_),
    .A1(_02499_),
    .A2(_02496_),
    .B1(_02247_)
  );
  sg13g2_nand2b_1 _06431_ (
    .Y(_02501_),
    .A_N(_02500_),
    .B(_02489_)
  );
  sg13g2_o21ai_1 _06432_ (
    .Y(_02502_),
    .A1(_02495_),
    .A2(_02489_),
    .B1(_02501_)
  );
  sg13g2_nand2_1 _06433_ (
    .Y(_02503_),
    .A(_02204_),
    .B(_02235_)
  );
  sg13g2_inv_1 _06434_ (
    .Y(_02504_),
    .A(_02503_)
  );
  sg13g2_nor3_1 _06435_ (
    .Y(_02505_),
    .A(_02181_),
    .B(_02504_),
    .C(_02283_)
  );
  sg13g2_o21ai_1 _06436_ (
    .Y(_02506_),
    .A1(_02208_),
    .A2(_02505_),
    .B1(_02173_)
  );
  sg13g2_a22oi_1 _06437_ (
    .Y(_02507_),
    .A1(_02355_),
    .A2(_02183_),
    .B1(_02189_),
    .B2(_02285_)
  );
  sg13g2_a21oi_1 _06438_ (
    .Y(_02508_),
    .A1(_02506_),
    .A2(_02507_),
    .B1(_02488_)
  );
  sg13g2_a21o_1 _06439_ (
    .X(_02509_),
    .A1(_02491_),
    .A2(_02502_),
    .B1(_02508_)
  );
  sg13g2_nand2_1 _06440_ (
    .Y(_02510_),
    .A(_02331_),
    .B(_02230_)
  );
  sg13g2_nor2_1 _06441_ (
    .Y(_02511_),
    .A(_02198_),
    .B(_02202_)
  );
  sg13g2_inv_1 _06442_ (
    .Y(_02512_),
    .A(_02511_)
  );
  sg13g2_nand2_1 _06443_ (
    .Y(_02513_),
    .A(_02512_),
    .B(_02245_)
  );
  sg13g2_a21oi_1 _06444_ (
    .Y(_02514_),
    .A1(_02510_),
    .A2(_02513_),
    .B1(_02371_)
  );
  sg13g2_nor2_1 _06445_ (
    .Y(_02515_),
    .A(_02331_),
    .B(_02503_)
  );
  sg13g2_inv_1 _06446_ (
    .Y(_02516_),
    .A(_02447_)
  );
  sg13g2_nor2_1 _06447_ (
    .Y(_02517_),
    .A(_02313_),
    .B(_02448_)
  );
  sg13g2_nor3_1 _06448_ (
    .Y(_02518_),
    .A(_02182_),
    .B(_02515_),
    .C(_02517_)
  );
  sg13g2_nand2_1 _06449_ (
    .Y(_02519_),
    .A(_02424_),
    .B(_02482_)
  );
  sg13g2_nor2_1 _06450_ (
    .Y(_02520_),
    .A(_02444_),
    .B(_02227_)
  );
  sg13g2_inv_1 _06451_ (
    .Y(_02521_),
    .A(_02520_)
  );
  sg13g2_a21oi_1 _06452_ (
    .Y(_02522_),
    .A1(_02450_),
    .A2(_02221_),
    .B1(_02521_)
  );
  sg13g2_buf_2 _06453_ (
    .X(_02523_),
    .A(_02287_)
  );
  sg13g2_a21oi_1 _06454_ (
    .Y(_02524_),
    .A1(_02318_),
    .A2(_02523_),
    .B1(_02522_)
  );
  sg13g2_nor2_1 _06455_ (
    .Y(_02525_),
    .A(_02288_),
    .B(_02318_)
  );
  sg13g2_o21ai_1 _06456_ (
    .Y(_02526_),
    .A1(_02519_),
    .A2(_02426_),
    .B1(_02525_)
  );
  sg13g2_a21oi_1 _06457_ (
    .Y(_02527_),
    .A1(_02524_),
    .A2(_02526_),
    .B1(_02191_)
  );
  sg13g2_nor4_1 _06458_ (
    .Y(_02528_),
    .A(_02373_),
    .B(_02514_),
    .C(_02518_),
    .D(_02527_)
  );
  sg13g2_nor2_1 _06459_ (
    .Y(_02529_),
    .A(_02236_),
    .B(_02512_)
  );
  sg13g2_nor2_1 _06460_ (
    .Y(_02530_),
    .A(_02529_),
    .B(_02299_)
  );
  sg13g2_inv_1 _06461_ (
    .Y(_02531_),
    .A(_02530_)
  );
  sg13g2_a22oi_1 _06462_ (
    .Y(_02532_),
    .A1(_02499_),
    .A2(_02496_),
    .B1(_02244_),
    .B2(_02504_)
  );
  sg13g2_nand2_1 _06463_ (
    .Y(_02533_),
    .A(_02496_),
    .B(_02235_)
  );
  sg13g2_nand2b_1 _06464_ (
    .Y(_02534_),
    .A_N(_02533_),
    .B(_02298_)
  );
  sg13g2_nand2_1 _06465_ (
    .Y(_02535_),
    .A(_02273_),
    .B(_02482_)
  );
  sg13g2_nor2_1 _06466_ (
    .Y(_02536_),
    .A(_02516_),
    .B(_02535_)
  );
  sg13g2_a21oi_1 _06467_ (
    .Y(_02537_),
    .A1(_02536_),
    .A2(_02271_),
    .B1(_02504_)
  );
  sg13g2_o21ai_1 _06468_ (
    .Y(_02538_),
    .A1(_02229_),
    .A2(_02530_),
    .B1(_02534_)
  );
  sg13g2_a22oi_1 _06469_ (
    .Y(_02539_),
    .A1(_02264_),
    .A2(_02538_),
    .B1(_02286_),
    .B2(_02537_)
  );
  sg13g2_nand2_1 _06470_ (
    .Y(_02540_),
    .A(_02272_),
    .B(_02206_)
  );
  sg13g2_nor2_1 _06471_ (
    .Y(_02541_),
    .A(_02229_),
    .B(_02238_)
  );
  sg13g2_inv_1 _06472_ (
    .Y(_02542_),
    .A(_02541_)
  );
  sg13g2_inv_1 _06473_ (
    .Y(_02543_),
    .A(_02244_)
  );
  sg13g2_nor2_1 _06474_ (
    .Y(_02544_),
    .A(_02235_),
    .B(_02543_)
  );
  sg13g2_inv_1 _06475_ (
    .Y(_02545_),
    .A(_02544_)
  );
  sg13g2_a21oi_1 _06476_ (
    .Y(_02546_),
    .A1(_02374_),
    .A2(_02545_),
    .B1(_02264_)
  );
  sg13g2_a21oi_1 _06477_ (
    .Y(_02547_),
    .A1(_02542_),
    .A2(_02540_),
    .B1(_02286_)
  );
  sg13g2_o21ai_1 _06478_ (
    .Y(_02548_),
    .A1(_02547_),
    .A2(_02546_),
    .B1(_02359_)
  );
  sg13g2_o21ai_1 _06479_ (
    .Y(_02549_),
    .A1(_02359_),
    .A2(_02539_),
    .B1(_02548_)
  );
  sg13g2_nand2_1 _06480_ (
    .Y(_02550_),
    .A(_02491_),
    .B(_02549_)
  );
  sg13g2_o21ai_1 _06481_ (
    .Y(_02551_),
    .A1(_02528_),
    .A2(_02488_),
    .B1(_02550_)
  );
  sg13g2_nand2_1 _06482_ (
    .Y(_02552_),
    .A(_02274_),
    .B(_02243_)
  );
  sg13g2_nor2_1 _06483_ (
    .Y(_02553_),
    .A(_02516_),
    .B(_02511_)
  );
  sg13g2_nor2_1 _06484_ (
    .Y(_02554_),
    .A(_02553_),
    .B(_02401_)
  );
  sg13g2_and2_1 _06485_ (
    .X(_02555_),
    .A(_02554_),
    .B(_02269_)
  );
  sg13g2_a21oi_1 _06486_ (
    .Y(_02556_),
    .A1(_02552_),
    .A2(_02365_),
    .B1(_02555_)
  );
  sg13g2_inv_1 _06487_ (
    .Y(_02557_),
    .A(_02360_)
  );
  sg13g2_nand2_1 _06488_ (
    .Y(_02558_),
    .A(_02491_),
    .B(_02557_)
  );
  sg13g2_nor2_1 _06489_ (
    .Y(_02559_),
    .A(_02556_),
    .B(_02558_)
  );
  sg13g2_nand2_1 _06490_ (
    .Y(_02560_),
    .A(_02363_),
    .B(_02180_)
  );
  sg13g2_nor2_1 _06491_ (
    .Y(_02561_),
    .A(_02560_),
    .B(_02490_)
  );
  sg13g2_or2_1 _06492_ (
    .X(_02562_),
    .A(_02235_),
    .B(_02496_)
  );
  sg13g2_nand2_1 _06493_ (
    .Y(_02563_),
    .A(_02562_),
    .B(_02271_)
  );
  sg13g2_buf_2 _06494_ (
    .X(_02564_),
    .A(_02287_)
  );
  sg13g2_or2_1 _06495_ (
    .X(_02565_),
    .A(_02521_),
    .B(_02554_)
  );
  sg13g2_o21ai_1 _06496_ (
    .Y(_02566_),
    .A1(_02564_),
    .A2(_02532_),
    .B1(_02565_)
  );
  sg13g2_buf_2 _06497_ (
    .X(_02567_),
    .A(_02261_)
  );
  sg13g2_nand2_1 _06498_ (
    .Y(_02568_),
    .A(_02263_),
    .B(_02359_)
  );
  sg13g2_nor2_1 _06499_ (
    .Y(_02569_),
    .A(_02568_),
    .B(_02490_)
  );
  sg13g2_a22oi_1 _06500_ (
    .Y(_02570_),
    .A1(_02561_),
    .A2(_02563_),
    .B1(_02566_),
    .B2(_02569_)
  );
  sg13g2_inv_1 _06501_ (
    .Y(_02571_),
    .A(_02426_)
  );
  sg13g2_inv_1 _06502_ (
    .Y(_02572_),
    .A(_02330_)
  );
  sg13g2_nand2_1 _06503_ (
    .Y(_02573_),
    .A(_02572_),
    .B(_02217_)
  );
  sg13g2_inv_1 _06504_ (
    .Y(_02574_),
    .A(_02274_)
  );
  sg13g2_nand3_1 _06505_ (
    .Y(_02575_),
    .A(_02571_),
    .B(_02573_),
    .C(_02574_)
  );
  sg13g2_a22oi_1 _06506_ (
    .Y(_02576_),
    .A1(_02273_),
    .A2(_02541_),
    .B1(_02198_),
    .B2(_02516_)
  );
  sg13g2_nor2_1 _06507_ (
    .Y(_02577_),
    .A(_02214_),
    .B(_02494_)
  );
  sg13g2_nor2_1 _06508_ (
    .Y(_02578_),
    .A(_02286_),
    .B(_02577_)
  );
  sg13g2_nand2_1 _06509_ (
    .Y(_02579_),
    .A(_02574_),
    .B(_02313_)
  );
  sg13g2_inv_1 _06510_ (
    .Y(_02580_),
    .A(_02579_)
  );
  sg13g2_nand2_1 _06511_ (
    .Y(_02581_),
    .A(_02580_),
    .B(_02239_)
  );
  sg13g2_nand2_1 _06512_ (
    .Y(_02582_),
    .A(_02578_),
    .B(_02581_)
  );
  sg13g2_o21ai_1 _06513_ (
    .Y(_02583_),
    .A1(_02456_),
    .A2(_02576_),
    .B1(_02582_)
  );
  sg13g2_nor2_1 _06514_ (
    .Y(_02584_),
    .A(_02191_),
    .B(_02293_)
  );
  sg13g2_inv_1 _06515_ (
    .Y(_02585_),
    .A(_02584_)
  );
  sg13g2_nand2_1 _06516_ (
    .Y(_02586_),
    .A(_02448_),
    .B(_02574_)
  );
  sg13g2_inv_1 _06517_ (
    .Y(_02587_),
    .A(_02586_)
  );
  sg13g2_nor2_1 _06518_ (
    .Y(_02588_),
    .A(_02297_),
    .B(_02243_)
  );
  sg13g2_nor2_1 _06519_ (
    .Y(_02589_),
    .A(_02339_),
    .B(_02588_)
  );
  sg13g2_a21oi_1 _06520_ (
    .Y(_02590_),
    .A1(_02587_),
    .A2(_02339_),
    .B1(_02589_)
  );
  sg13g2_nand2_1 _06521_ (
    .Y(_02591_),
    .A(_02331_),
    .B(_02214_)
  );
  sg13g2_inv_1 _06522_ (
    .Y(_02592_),
    .A(_02591_)
  );
  sg13g2_nor2_1 _06523_ (
    .Y(_02593_),
    .A(_02513_),
    .B(_02299_)
  );
  sg13g2_nor2_1 _06524_ (
    .Y(_02594_),
    .A(_02592_),
    .B(_02593_)
  );
  sg13g2_nor2_1 _06525_ (
    .Y(_02595_),
    .A(_02174_),
    .B(_02560_)
  );
  sg13g2_a22oi_1 _06526_ (
    .Y(_02596_),
    .A1(_02234_),
    .A2(_02285_),
    .B1(_02594_),
    .B2(_02595_)
  );
  sg13g2_o21ai_1 _06527_ (
    .Y(_02597_),
    .A1(_02585_),
    .A2(_02590_),
    .B1(_02596_)
  );
  sg13g2_xor2_1 _06528_ (
    .X(_02598_),
    .A(_02477_),
    .B(_02575_)
  );
  sg13g2_a221oi_1 _06529_ (
    .Y(_02599_),
    .A1(_02183_),
    .A2(_02598_),
    .B1(_02370_),
    .B2(_02583_),
    .C1(_02597_)
  );
  sg13g2_nand2_1 _06530_ (
    .Y(_02600_),
    .A(_02250_),
    .B(_02588_)
  );
  sg13g2_nand2_1 _06531_ (
    .Y(_02601_),
    .A(_02586_),
    .B(_02234_)
  );
  sg13g2_a21oi_1 _06532_ (
    .Y(_02602_),
    .A1(_02600_),
    .A2(_02601_),
    .B1(_02523_)
  );
  sg13g2_o21ai_1 _06533_ (
    .Y(_02603_),
    .A1(_02247_),
    .A2(_02593_),
    .B1(_02523_)
  );
  sg13g2_inv_1 _06534_ (
    .Y(_02604_),
    .A(_02603_)
  );
  sg13g2_nand2_1 _06535_ (
    .Y(_02605_),
    .A(_02215_),
    .B(_02262_)
  );
  sg13g2_inv_1 _06536_ (
    .Y(_02606_),
    .A(_02605_)
  );
  sg13g2_o21ai_1 _06537_ (
    .Y(_02607_),
    .A1(_02602_),
    .A2(_02604_),
    .B1(_02606_)
  );
  sg13g2_a21o_1 _06538_ (
    .X(_02608_),
    .A1(_02599_),
    .A2(_02607_),
    .B1(_02488_)
  );
  sg13g2_inv_1 _06539_ (
    .Y(_02609_),
    .A(_02427_)
  );
  sg13g2_inv_1 _06540_ (
    .Y(_02610_),
    .A(_02487_)
  );
  sg13g2_nor2_1 _06541_ (
    .Y(_02611_),
    .A(_02427_),
    .B(_02610_)
  );
  sg13g2_nor2_1 _06542_ (
    .Y(_02612_),
    .A(_02196_),
    .B(_02545_)
  );
  sg13g2_nand2_1 _06543_ (
    .Y(_02613_),
    .A(_02280_),
    .B(_02237_)
  );
  sg13g2_inv_1 _06544_ (
    .Y(_02614_),
    .A(_02613_)
  );
  sg13g2_or2_1 _06545_ (
    .X(_02615_),
    .A(_02299_),
    .B(_02401_)
  );
  sg13g2_nor2_1 _06546_ (
    .Y(_02616_),
    .A(_02245_),
    .B(_02615_)
  );
  sg13g2_or3_1 _06547_ (
    .X(_02617_),
    .A(_02612_),
    .B(_02614_),
    .C(_02616_)
  );
  sg13g2_a22oi_1 _06548_ (
    .Y(_02618_),
    .A1(_02617_),
    .A2(_02444_),
    .B1(_02520_),
    .B2(_02424_)
  );
  sg13g2_inv_1 _06549_ (
    .Y(_02619_),
    .A(_02333_)
  );
  sg13g2_inv_1 _06550_ (
    .Y(_02620_),
    .A(_02323_)
  );
  sg13g2_nand2_1 _06551_ (
    .Y(_02621_),
    .A(_02620_),
    .B(_02512_)
  );
  sg13g2_inv_1 _06552_ (
    .Y(_02622_),
    .A(_02521_)
  );
  sg13g2_nand2_1 _06553_ (
    .Y(_02623_),
    .A(_02622_),
    .B(_02567_)
  );
  sg13g2_inv_1 _06554_ (
    .Y(_02624_),
    .A(_02623_)
  );
  sg13g2_inv_1 _06555_ (
    .Y(_02625_),
    .A(_02535_)
  );
  sg13g2_nand2_1 _06556_ (
    .Y(_02626_),
    .A(_02625_),
    .B(_02226_)
  );
  sg13g2_buf_1 _06557_ (
    .X(_02627_),
    .A(_02293_)
  );
  sg13g2_a221oi_1 _06558_ (
    .Y(_02628_),
    .A1(_02626_),
    .A2(_02271_),
    .B1(_02211_),
    .B2(_02535_),
    .C1(_02293_)
  );
  sg13g2_buf_1 _06559_ (
    .X(_02629_),
    .A(_02624_)
  );
  sg13g2_a221oi_1 _06560_ (
    .Y(_02630_),
    .A1(_02619_),
    .A2(_02211_),
    .B1(_02621_),
    .B2(_02629_),
    .C1(_02628_)
  );
  sg13g2_o21ai_1 _06561_ (
    .Y(_02631_),
    .A1(_02567_),
    .A2(_02618_),
    .B1(_02630_)
  );
  sg13g2_a21oi_1 _06562_ (
    .Y(_02632_),
    .A1(_02611_),
    .A2(_02631_),
    .B1(_02559_)
  );
  sg13g2_nand3_1 _06563_ (
    .Y(_02633_),
    .A(_02632_),
    .B(_02570_),
    .C(_02608_)
  );
  sg13g2_inv_1 _06564_ (
    .Y(_02634_),
    .A(_02488_)
  );
  sg13g2_inv_1 _06565_ (
    .Y(_02635_),
    .A(_02482_)
  );
  sg13g2_nor2_1 _06566_ (
    .Y(_02636_),
    .A(_02211_),
    .B(_02635_)
  );
  sg13g2_inv_1 _06567_ (
    .Y(_02637_),
    .A(_02636_)
  );
  sg13g2_nand2_1 _06568_ (
    .Y(_02638_),
    .A(_02552_),
    .B(_02637_)
  );
  sg13g2_nand3_1 _06569_ (
    .Y(_02639_),
    .A(_02638_),
    .B(_02620_),
    .C(_02226_)
  );
  sg13g2_nand2_1 _06570_ (
    .Y(_02640_),
    .A(_02639_),
    .B(_02374_)
  );
  sg13g2_inv_1 _06571_ (
    .Y(_02641_),
    .A(_02640_)
  );
  sg13g2_a21oi_1 _06572_ (
    .Y(_02642_),
    .A1(_02591_),
    .A2(_02574_),
    .B1(_02312_)
  );
  sg13g2_a21oi_1 _06573_ (
    .Y(_02643_),
    .A1(_02423_),
    .A2(_02314_),
    .B1(_02642_)
  );
  sg13g2_nor2_1 _06574_ (
    .Y(_02644_),
    .A(_02579_),
    .B(_02592_)
  );
  sg13g2_or2_1 _06575_ (
    .X(_02645_),
    .A(_02240_),
    .B(_02317_)
  );
  sg13g2_and2_1 _06576_ (
    .X(_02646_),
    .A(_02645_),
    .B(_02245_)
  );
  sg13g2_o21ai_1 _06577_ (
    .Y(_02647_),
    .A1(_02644_),
    .A2(_02646_),
    .B1(_02470_)
  );
  sg13g2_o21ai_1 _06578_ (
    .Y(_02648_),
    .A1(_02627_),
    .A2(_02643_),
    .B1(_02647_)
  );
  sg13g2_a221oi_1 _06579_ (
    .Y(_02649_),
    .A1(_02640_),
    .A2(_02307_),
    .B1(_02641_),
    .B2(_02363_),
    .C1(_02648_)
  );
  sg13g2_nor2_1 _06580_ (
    .Y(_02650_),
    .A(_02635_),
    .B(_02511_)
  );
  sg13g2_inv_1 _06581_ (
    .Y(_02651_),
    .A(_02650_)
  );
  sg13g2_nor3_1 _06582_ (
    .Y(_02652_),
    .A(_02323_),
    .B(_02297_),
    .C(_02651_)
  );
  sg13g2_nor2_1 _06583_ (
    .Y(_02653_),
    .A(_02477_),
    .B(_02365_)
  );
  sg13g2_inv_1 _06584_ (
    .Y(_02654_),
    .A(_02653_)
  );
  sg13g2_a21oi_1 _06585_ (
    .Y(_02655_),
    .A1(_02248_),
    .A2(_02405_),
    .B1(_02456_)
  );
  sg13g2_a221oi_1 _06586_ (
    .Y(_02656_),
    .A1(_02652_),
    .A2(_02653_),
    .B1(_02621_),
    .B2(_02446_),
    .C1(_02655_)
  );
  sg13g2_nand3_1 _06587_ (
    .Y(_02657_),
    .A(_02591_),
    .B(_02447_),
    .C(_02312_)
  );
  sg13g2_a21oi_1 _06588_ (
    .Y(_02658_),
    .A1(_02657_),
    .A2(_02533_),
    .B1(_02289_)
  );
  sg13g2_nand2_1 _06589_ (
    .Y(_02659_),
    .A(_02496_),
    .B(_02221_)
  );
  sg13g2_nor2_1 _06590_ (
    .Y(_02660_),
    .A(_02497_),
    .B(_02659_)
  );
  sg13g2_nor2_1 _06591_ (
    .Y(_02661_),
    .A(_02293_),
    .B(_02571_)
  );
  sg13g2_nor3_1 _06592_ (
    .Y(_02662_),
    .A(_02658_),
    .B(_02660_),
    .C(_02661_)
  );
  sg13g2_o21ai_1 _06593_ (
    .Y(_02663_),
    .A1(_02567_),
    .A2(_02656_),
    .B1(_02662_)
  );
  sg13g2_nand2_1 _06594_ (
    .Y(_02664_),
    .A(_02530_),
    .B(_02451_)
  );
  sg13g2_nand2_1 _06595_ (
    .Y(_02665_),
    .A(_02620_),
    .B(_02273_)
  );
  sg13g2_o21ai_1 _06596_ (
    .Y(_02666_),
    .A1(_02234_),
    .A2(_02665_),
    .B1(_02407_)
  );
  sg13g2_a22oi_1 _06597_ (
    .Y(_02667_),
    .A1(_02664_),
    .A2(_02622_),
    .B1(_02456_),
    .B2(_02666_)
  );
  sg13g2_inv_1 _06598_ (
    .Y(_02668_),
    .A(_02667_)
  );
  sg13g2_a21oi_1 _06599_ (
    .Y(_02669_),
    .A1(_02580_),
    .A2(_02573_),
    .B1(_02646_)
  );
  sg13g2_a21oi_1 _06600_ (
    .Y(_02670_),
    .A1(_02272_),
    .A2(_02332_),
    .B1(_02406_)
  );
  sg13g2_a22oi_1 _06601_ (
    .Y(_02671_),
    .A1(_02595_),
    .A2(_02670_),
    .B1(_02456_),
    .B2(_02285_)
  );
  sg13g2_o21ai_1 _06602_ (
    .Y(_02672_),
    .A1(_02585_),
    .A2(_02669_),
    .B1(_02671_)
  );
  sg13g2_a221oi_1 _06603_ (
    .Y(_02673_),
    .A1(_02663_),
    .A2(_02370_),
    .B1(_02668_),
    .B2(_02606_),
    .C1(_02672_)
  );
  sg13g2_o21ai_1 _06604_ (
    .Y(_02674_),
    .A1(_02336_),
    .A2(_02649_),
    .B1(_02673_)
  );
  sg13g2_buf_1 _06605_ (
    .X(_02675_),
    .A(_02328_)
  );
  sg13g2_buf_2 _06606_ (
    .X(_02676_),
    .A(_02675_)
  );
  sg13g2_o21ai_1 _06607_ (
    .Y(_02677_),
    .A1(_02530_),
    .A2(_02230_),
    .B1(_02533_)
  );
  sg13g2_buf_2 _06608_ (
    .X(_02678_),
    .A(_02469_)
  );
  sg13g2_inv_1 _06609_ (
    .Y(_02679_),
    .A(_02543_)
  );
  sg13g2_inv_1 _06610_ (
    .Y(_02680_),
    .A(_02552_)
  );
  sg13g2_nor2_1 _06611_ (
    .Y(_02681_),
    .A(_02680_),
    .B(_02497_)
  );
  sg13g2_a21oi_1 _06612_ (
    .Y(_02682_),
    .A1(_02619_),
    .A2(_02679_),
    .B1(_02681_)
  );
  sg13g2_buf_2 _06613_ (
    .X(_02683_),
    .A(_02307_)
  );
  sg13g2_a22oi_1 _06614_ (
    .Y(_02684_),
    .A1(_02541_),
    .A2(_02683_),
    .B1(_02529_),
    .B2(_02624_)
  );
  sg13g2_nand2_1 _06615_ (
    .Y(_02685_),
    .A(_02682_),
    .B(_02684_)
  );
  sg13g2_a221oi_1 _06616_ (
    .Y(_02686_),
    .A1(_02638_),
    .A2(_02676_),
    .B1(_02677_),
    .B2(_02266_),
    .C1(_02685_)
  );
  sg13g2_nand2_1 _06617_ (
    .Y(_02687_),
    .A(_02222_),
    .B(_02202_)
  );
  sg13g2_nand2_1 _06618_ (
    .Y(_02688_),
    .A(_02687_),
    .B(_02591_)
  );
  sg13g2_inv_1 _06619_ (
    .Y(_02689_),
    .A(_02497_)
  );
  sg13g2_buf_2 _06620_ (
    .X(_02690_),
    .A(_02362_)
  );
  sg13g2_buf_1 _06621_ (
    .X(_02691_),
    .A(_02265_)
  );
  sg13g2_a21oi_1 _06622_ (
    .Y(_02692_),
    .A1(_02332_),
    .A2(_02454_),
    .B1(_02580_)
  );
  sg13g2_nor2_1 _06623_ (
    .Y(_02693_),
    .A(_02236_),
    .B(_02297_)
  );
  sg13g2_inv_1 _06624_ (
    .Y(_02694_),
    .A(_02693_)
  );
  sg13g2_nand2_1 _06625_ (
    .Y(_02695_),
    .A(_02273_),
    .B(_02236_)
  );
  sg13g2_inv_1 _06626_ (
    .Y(_02696_),
    .A(_02695_)
  );
  sg13g2_a22oi_1 _06627_ (
    .Y(_02697_),
    .A1(_02624_),
    .A2(_02694_),
    .B1(_02696_),
    .B2(_02328_)
  );
  sg13g2_o21ai_1 _06628_ (
    .Y(_02698_),
    .A1(_02691_),
    .A2(_02692_),
    .B1(_02697_)
  );
  sg13g2_a221oi_1 _06629_ (
    .Y(_02699_),
    .A1(_02688_),
    .A2(_02689_),
    .B1(_02616_),
    .B2(_02690_),
    .C1(_02698_)
  );
  sg13g2_and2_1 _06630_ (
    .X(_02700_),
    .A(_02687_),
    .B(_02312_)
  );
  sg13g2_o21ai_1 _06631_ (
    .Y(_02701_),
    .A1(_02375_),
    .A2(_02700_),
    .B1(_02307_)
  );
  sg13g2_a21o_1 _06632_ (
    .X(_02702_),
    .A1(_02699_),
    .A2(_02701_),
    .B1(_02359_)
  );
  sg13g2_o21ai_1 _06633_ (
    .Y(_02703_),
    .A1(_02489_),
    .A2(_02686_),
    .B1(_02702_)
  );
  sg13g2_a22oi_1 _06634_ (
    .Y(_02704_),
    .A1(_02634_),
    .A2(_02674_),
    .B1(_02703_),
    .B2(_02491_)
  );
  sg13g2_inv_1 _06635_ (
    .Y(_02705_),
    .A(_02704_)
  );
  sg13g2_or2_1 _06636_ (
    .X(_02706_),
    .A(_02513_),
    .B(_02693_)
  );
  sg13g2_nand3_1 _06637_ (
    .Y(_02707_),
    .A(_02240_),
    .B(_02679_),
    .C(_02365_)
  );
  sg13g2_a21oi_1 _06638_ (
    .Y(_02708_),
    .A1(_02706_),
    .A2(_02707_),
    .B1(_02558_)
  );
  sg13g2_nand2_1 _06639_ (
    .Y(_02709_),
    .A(_02534_),
    .B(_02626_)
  );
  sg13g2_nand2_1 _06640_ (
    .Y(_02710_),
    .A(_02355_),
    .B(_02230_)
  );
  sg13g2_a21oi_1 _06641_ (
    .Y(_02711_),
    .A1(_02710_),
    .A2(_02613_),
    .B1(_02523_)
  );
  sg13g2_a21o_1 _06642_ (
    .X(_02712_),
    .A1(_02425_),
    .A2(_02520_),
    .B1(_02711_)
  );
  sg13g2_a22oi_1 _06643_ (
    .Y(_02713_),
    .A1(_02561_),
    .A2(_02709_),
    .B1(_02712_),
    .B2(_02569_)
  );
  sg13g2_nor2_1 _06644_ (
    .Y(_02714_),
    .A(_02331_),
    .B(_02680_)
  );
  sg13g2_inv_1 _06645_ (
    .Y(_02715_),
    .A(_02451_)
  );
  sg13g2_buf_2 _06646_ (
    .X(_02716_),
    .A(_02675_)
  );
  sg13g2_o21ai_1 _06647_ (
    .Y(_02717_),
    .A1(_02205_),
    .A2(_02715_),
    .B1(_02676_)
  );
  sg13g2_o21ai_1 _06648_ (
    .Y(_02718_),
    .A1(_02497_),
    .A2(_02714_),
    .B1(_02717_)
  );
  sg13g2_a21oi_1 _06649_ (
    .Y(_02719_),
    .A1(_02494_),
    .A2(_02620_),
    .B1(_02339_)
  );
  sg13g2_nand3b_1 _06650_ (
    .Y(_02720_),
    .A_N(_02719_),
    .B(_02240_),
    .C(_02315_)
  );
  sg13g2_nand2_1 _06651_ (
    .Y(_02721_),
    .A(_02511_),
    .B(_02499_)
  );
  sg13g2_nand2_1 _06652_ (
    .Y(_02722_),
    .A(_02495_),
    .B(_02721_)
  );
  sg13g2_a22oi_1 _06653_ (
    .Y(_02723_),
    .A1(_02720_),
    .A2(_02678_),
    .B1(_02683_),
    .B2(_02722_)
  );
  sg13g2_buf_2 _06654_ (
    .X(_02724_),
    .A(_02624_)
  );
  sg13g2_nand2_1 _06655_ (
    .Y(_02725_),
    .A(_02580_),
    .B(_02447_)
  );
  sg13g2_nor2_1 _06656_ (
    .Y(_02726_),
    .A(_02289_),
    .B(_02725_)
  );
  sg13g2_a21oi_1 _06657_ (
    .Y(_02727_),
    .A1(_02724_),
    .A2(_02665_),
    .B1(_02726_)
  );
  sg13g2_nand3b_1 _06658_ (
    .Y(_02728_),
    .A_N(_02718_),
    .B(_02723_),
    .C(_02727_)
  );
  sg13g2_nand2_1 _06659_ (
    .Y(_02729_),
    .A(_02574_),
    .B(_02499_)
  );
  sg13g2_nor2_1 _06660_ (
    .Y(_02730_),
    .A(_02323_),
    .B(_02729_)
  );
  sg13g2_nand2_1 _06661_ (
    .Y(_02731_),
    .A(_02580_),
    .B(_02448_)
  );
  sg13g2_nand2b_1 _06662_ (
    .Y(_02732_),
    .A_N(_02730_),
    .B(_02731_)
  );
  sg13g2_o21ai_1 _06663_ (
    .Y(_02733_),
    .A1(_02614_),
    .A2(_02715_),
    .B1(_02234_)
  );
  sg13g2_a21oi_1 _06664_ (
    .Y(_02734_),
    .A1(_02733_),
    .A2(_02374_),
    .B1(_02399_)
  );
  sg13g2_a221oi_1 _06665_ (
    .Y(_02735_),
    .A1(_02285_),
    .A2(_02261_),
    .B1(_02732_),
    .B2(_02595_),
    .C1(_02734_)
  );
  sg13g2_a21oi_1 _06666_ (
    .Y(_02736_),
    .A1(_02450_),
    .A2(_02645_),
    .B1(_02241_)
  );
  sg13g2_o21ai_1 _06667_ (
    .Y(_02737_),
    .A1(_02304_),
    .A2(_02736_),
    .B1(_02381_)
  );
  sg13g2_nand2_1 _06668_ (
    .Y(_02738_),
    .A(_02459_),
    .B(_02271_)
  );
  sg13g2_nor3_1 _06669_ (
    .Y(_02739_),
    .A(_02323_),
    .B(_02516_),
    .C(_02529_)
  );
  sg13g2_nor2_1 _06670_ (
    .Y(_02740_),
    .A(_02218_),
    .B(_02521_)
  );
  sg13g2_a22oi_1 _06671_ (
    .Y(_02741_),
    .A1(_02739_),
    .A2(_02653_),
    .B1(_02275_),
    .B2(_02740_)
  );
  sg13g2_nor2_1 _06672_ (
    .Y(_02742_),
    .A(_02635_),
    .B(_02577_)
  );
  sg13g2_or2_1 _06673_ (
    .X(_02743_),
    .A(_02445_),
    .B(_02742_)
  );
  sg13g2_nand2_1 _06674_ (
    .Y(_02744_),
    .A(_02741_),
    .B(_02743_)
  );
  sg13g2_inv_1 _06675_ (
    .Y(_02745_),
    .A(_02453_)
  );
  sg13g2_nand2_1 _06676_ (
    .Y(_02746_),
    .A(_02745_),
    .B(_02204_)
  );
  sg13g2_buf_2 _06677_ (
    .X(_02747_),
    .A(_02689_)
  );
  sg13g2_a22oi_1 _06678_ (
    .Y(_02748_),
    .A1(_02724_),
    .A2(_02650_),
    .B1(_02449_),
    .B2(_02747_)
  );
  sg13g2_o21ai_1 _06679_ (
    .Y(_02749_),
    .A1(_02746_),
    .A2(_02327_),
    .B1(_02748_)
  );
  sg13g2_a221oi_1 _06680_ (
    .Y(_02750_),
    .A1(_02426_),
    .A2(_02690_),
    .B1(_02744_),
    .B2(_02262_),
    .C1(_02749_)
  );
  sg13g2_nand2_1 _06681_ (
    .Y(_02751_),
    .A(_02637_),
    .B(_02365_)
  );
  sg13g2_o21ai_1 _06682_ (
    .Y(_02752_),
    .A1(_02543_),
    .A2(_02715_),
    .B1(_02234_)
  );
  sg13g2_o21ai_1 _06683_ (
    .Y(_02753_),
    .A1(_02751_),
    .A2(_02680_),
    .B1(_02752_)
  );
  sg13g2_inv_1 _06684_ (
    .Y(_02754_),
    .A(_02412_)
  );
  sg13g2_nor3_1 _06685_ (
    .Y(_02755_),
    .A(_02515_),
    .B(_02614_),
    .C(_02754_)
  );
  sg13g2_nand2_1 _06686_ (
    .Y(_02756_),
    .A(_02553_),
    .B(_02520_)
  );
  sg13g2_o21ai_1 _06687_ (
    .Y(_02757_),
    .A1(_02523_),
    .A2(_02755_),
    .B1(_02756_)
  );
  sg13g2_nand2_1 _06688_ (
    .Y(_02758_),
    .A(_02405_),
    .B(_02315_)
  );
  sg13g2_inv_1 _06689_ (
    .Y(_02759_),
    .A(_02758_)
  );
  sg13g2_nand2_1 _06690_ (
    .Y(_02760_),
    .A(_02401_),
    .B(_02218_)
  );
  sg13g2_nand2_1 _06691_ (
    .Y(_02761_),
    .A(_02759_),
    .B(_02760_)
  );
  sg13g2_nand2_1 _06692_ (
    .Y(_02762_),
    .A(_02404_),
    .B(_02237_)
  );
  sg13g2_nor2_1 _06693_ (
    .Y(_02763_),
    .A(_02218_),
    .B(_02293_)
  );
  sg13g2_nand2_1 _06694_ (
    .Y(_02764_),
    .A(_02678_),
    .B(_02339_)
  );
  sg13g2_inv_1 _06695_ (
    .Y(_02765_),
    .A(_02764_)
  );
  sg13g2_a221oi_1 _06696_ (
    .Y(_02766_),
    .A1(_02761_),
    .A2(_02690_),
    .B1(_02762_),
    .B2(_02763_),
    .C1(_02765_)
  );
  sg13g2_nand2_1 _06697_ (
    .Y(_02767_),
    .A(_02511_),
    .B(_02236_)
  );
  sg13g2_nand2_1 _06698_ (
    .Y(_02768_),
    .A(_02767_),
    .B(_02229_)
  );
  sg13g2_nor2_1 _06699_ (
    .Y(_02769_),
    .A(_02238_),
    .B(_02768_)
  );
  sg13g2_nand2_1 _06700_ (
    .Y(_02770_),
    .A(_02679_),
    .B(_02625_)
  );
  sg13g2_nor2b_1 _06701_ (
    .Y(_02771_),
    .A(_02241_),
    .B_N(_02770_)
  );
  sg13g2_o21ai_1 _06702_ (
    .Y(_02772_),
    .A1(_02769_),
    .A2(_02771_),
    .B1(_02584_)
  );
  sg13g2_o21ai_1 _06703_ (
    .Y(_02773_),
    .A1(_02182_),
    .A2(_02766_),
    .B1(_02772_)
  );
  sg13g2_a221oi_1 _06704_ (
    .Y(_02774_),
    .A1(_02753_),
    .A2(_02595_),
    .B1(_02757_),
    .B2(_02606_),
    .C1(_02773_)
  );
  sg13g2_o21ai_1 _06705_ (
    .Y(_02775_),
    .A1(_02371_),
    .A2(_02750_),
    .B1(_02774_)
  );
  sg13g2_nand2_1 _06706_ (
    .Y(_02776_),
    .A(_02775_),
    .B(_02634_)
  );
  sg13g2_and2_1 _06707_ (
    .X(_02777_),
    .A(_02738_),
    .B(_02211_)
  );
  sg13g2_nor3_1 _06708_ (
    .Y(_02778_),
    .A(_02572_),
    .B(_02729_),
    .C(_02405_)
  );
  sg13g2_o21ai_1 _06709_ (
    .Y(_02779_),
    .A1(_02777_),
    .A2(_02778_),
    .B1(_02584_)
  );
  sg13g2_nand3_1 _06710_ (
    .Y(_02780_),
    .A(_02735_),
    .B(_02737_),
    .C(_02779_)
  );
  sg13g2_a21oi_1 _06711_ (
    .Y(_02781_),
    .A1(_02728_),
    .A2(_02370_),
    .B1(_02780_)
  );
  sg13g2_o21ai_1 _06712_ (
    .Y(_02782_),
    .A1(_02499_),
    .A2(_02554_),
    .B1(_02733_)
  );
  sg13g2_nand3_1 _06713_ (
    .Y(_02783_),
    .A(_02332_),
    .B(_02695_),
    .C(_02279_)
  );
  sg13g2_nor2_1 _06714_ (
    .Y(_02784_),
    .A(_02696_),
    .B(_02680_)
  );
  sg13g2_inv_1 _06715_ (
    .Y(_02785_),
    .A(_02784_)
  );
  sg13g2_nand2_1 _06716_ (
    .Y(_02786_),
    .A(_02785_),
    .B(_02716_)
  );
  sg13g2_o21ai_1 _06717_ (
    .Y(_02787_),
    .A1(_02306_),
    .A2(_02783_),
    .B1(_02786_)
  );
  sg13g2_a21oi_1 _06718_ (
    .Y(_02788_),
    .A1(_02747_),
    .A2(_02767_),
    .B1(_02726_)
  );
  sg13g2_nand2b_1 _06719_ (
    .Y(_02789_),
    .A_N(_02787_),
    .B(_02788_)
  );
  sg13g2_a221oi_1 _06720_ (
    .Y(_02790_),
    .A1(_02782_),
    .A2(_02470_),
    .B1(_02452_),
    .B2(_02624_),
    .C1(_02789_)
  );
  sg13g2_or2_1 _06721_ (
    .X(_02791_),
    .A(_02336_),
    .B(_02790_)
  );
  sg13g2_a21oi_1 _06722_ (
    .Y(_02792_),
    .A1(_02781_),
    .A2(_02791_),
    .B1(_02488_)
  );
  sg13g2_nand2b_1 _06723_ (
    .Y(_02793_),
    .A_N(_02729_),
    .B(_02221_)
  );
  sg13g2_a21oi_1 _06724_ (
    .Y(_02794_),
    .A1(_02793_),
    .A2(_02751_),
    .B1(_02564_)
  );
  sg13g2_a21oi_1 _06725_ (
    .Y(_02795_),
    .A1(_02354_),
    .A2(_02622_),
    .B1(_02794_)
  );
  sg13g2_a21o_1 _06726_ (
    .X(_02796_),
    .A1(_02301_),
    .A2(_02279_),
    .B1(_02644_)
  );
  sg13g2_nand3_1 _06727_ (
    .Y(_02797_),
    .A(_02591_),
    .B(_02221_),
    .C(_02269_)
  );
  sg13g2_a21oi_1 _06728_ (
    .Y(_02798_),
    .A1(_02581_),
    .A2(_02797_),
    .B1(_02322_)
  );
  sg13g2_a21oi_1 _06729_ (
    .Y(_02799_),
    .A1(_02796_),
    .A2(_02326_),
    .B1(_02798_)
  );
  sg13g2_o21ai_1 _06730_ (
    .Y(_02800_),
    .A1(_02291_),
    .A2(_02795_),
    .B1(_02799_)
  );
  sg13g2_a21oi_1 _06731_ (
    .Y(_02801_),
    .A1(_02800_),
    .A2(_02611_),
    .B1(_02792_)
  );
  sg13g2_nand3b_1 _06732_ (
    .Y(_02802_),
    .A_N(_02708_),
    .B(_02801_),
    .C(_02713_)
  );
  sg13g2_nand2_1 _06733_ (
    .Y(_02803_),
    .A(_02573_),
    .B(_02239_)
  );
  sg13g2_nand2_1 _06734_ (
    .Y(_02804_),
    .A(_02803_),
    .B(_02250_)
  );
  sg13g2_inv_1 _06735_ (
    .Y(_02805_),
    .A(_02764_)
  );
  sg13g2_nor2_1 _06736_ (
    .Y(_02806_),
    .A(_02238_),
    .B(_02333_)
  );
  sg13g2_a21oi_1 _06737_ (
    .Y(_02807_),
    .A1(_02530_),
    .A2(_02765_),
    .B1(_02806_)
  );
  sg13g2_o21ai_1 _06738_ (
    .Y(_02808_),
    .A1(_02691_),
    .A2(_02804_),
    .B1(_02807_)
  );
  sg13g2_nor3_1 _06739_ (
    .Y(_02809_),
    .A(_02623_),
    .B(_02588_),
    .C(_02274_)
  );
  sg13g2_a221oi_1 _06740_ (
    .Y(_02810_),
    .A1(_02586_),
    .A2(_02716_),
    .B1(_02612_),
    .B2(_02326_),
    .C1(_02809_)
  );
  sg13g2_nor2b_1 _06741_ (
    .Y(_02811_),
    .A(_02808_),
    .B_N(_02810_)
  );
  sg13g2_nand2_1 _06742_ (
    .Y(_02812_),
    .A(_02573_),
    .B(_02482_)
  );
  sg13g2_inv_1 _06743_ (
    .Y(_02813_),
    .A(_02812_)
  );
  sg13g2_a221oi_1 _06744_ (
    .Y(_02814_),
    .A1(_02227_),
    .A2(_02812_),
    .B1(_02211_),
    .B2(_02312_),
    .C1(_02635_)
  );
  sg13g2_inv_1 _06745_ (
    .Y(_02815_),
    .A(_02767_)
  );
  sg13g2_nor2b_1 _06746_ (
    .Y(_02816_),
    .A(_02815_),
    .B_N(_02372_)
  );
  sg13g2_nand2_1 _06747_ (
    .Y(_02817_),
    .A(_02318_),
    .B(_02326_)
  );
  sg13g2_a21oi_1 _06748_ (
    .Y(_02818_),
    .A1(_02797_),
    .A2(_02817_),
    .B1(_02585_)
  );
  sg13g2_a221oi_1 _06749_ (
    .Y(_02819_),
    .A1(_02814_),
    .A2(_02595_),
    .B1(_02700_),
    .B2(_02816_),
    .C1(_02818_)
  );
  sg13g2_o21ai_1 _06750_ (
    .Y(_02820_),
    .A1(_02371_),
    .A2(_02811_),
    .B1(_02819_)
  );
  sg13g2_a22oi_1 _06751_ (
    .Y(_02821_),
    .A1(_02619_),
    .A2(_02422_),
    .B1(_02683_),
    .B2(_02280_)
  );
  sg13g2_o21ai_1 _06752_ (
    .Y(_02822_),
    .A1(_02745_),
    .A2(_02497_),
    .B1(_02821_)
  );
  sg13g2_nor2_1 _06753_ (
    .Y(_02823_),
    .A(_02529_),
    .B(_02577_)
  );
  sg13g2_nor2_1 _06754_ (
    .Y(_02824_),
    .A(_02572_),
    .B(_02715_)
  );
  sg13g2_nand2_1 _06755_ (
    .Y(_02825_),
    .A(_02676_),
    .B(_02824_)
  );
  sg13g2_o21ai_1 _06756_ (
    .Y(_02826_),
    .A1(_02623_),
    .A2(_02823_),
    .B1(_02825_)
  );
  sg13g2_o21ai_1 _06757_ (
    .Y(_02827_),
    .A1(_02822_),
    .A2(_02826_),
    .B1(_02183_)
  );
  sg13g2_or2_1 _06758_ (
    .X(_02828_),
    .A(_02516_),
    .B(_02797_)
  );
  sg13g2_o21ai_1 _06759_ (
    .Y(_02829_),
    .A1(_02579_),
    .A2(_02812_),
    .B1(_02828_)
  );
  sg13g2_a21oi_1 _06760_ (
    .Y(_02830_),
    .A1(_02638_),
    .A2(_02620_),
    .B1(_02230_)
  );
  sg13g2_o21ai_1 _06761_ (
    .Y(_02831_),
    .A1(_02445_),
    .A2(_02739_),
    .B1(_02521_)
  );
  sg13g2_o21ai_1 _06762_ (
    .Y(_02832_),
    .A1(_02830_),
    .A2(_02831_),
    .B1(_02606_)
  );
  sg13g2_a21oi_1 _06763_ (
    .Y(_02833_),
    .A1(_02829_),
    .A2(_02268_),
    .B1(_02820_)
  );
  sg13g2_nand3_1 _06764_ (
    .Y(_02834_),
    .A(_02833_),
    .B(_02832_),
    .C(_02827_)
  );
  sg13g2_and2_1 _06765_ (
    .X(_02835_),
    .A(_02222_),
    .B(_02805_)
  );
  sg13g2_a221oi_1 _06766_ (
    .Y(_02836_),
    .A1(_02352_),
    .A2(_02321_),
    .B1(_02589_),
    .B2(_02678_),
    .C1(_02835_)
  );
  sg13g2_a22oi_1 _06767_ (
    .Y(_02837_),
    .A1(_02681_),
    .A2(_02275_),
    .B1(_02724_),
    .B2(_02714_)
  );
  sg13g2_a22oi_1 _06768_ (
    .Y(_02838_),
    .A1(_02683_),
    .A2(_02771_),
    .B1(_02328_),
    .B2(_02664_)
  );
  sg13g2_nand3_1 _06769_ (
    .Y(_02839_),
    .A(_02836_),
    .B(_02837_),
    .C(_02838_)
  );
  sg13g2_or2_1 _06770_ (
    .X(_02840_),
    .A(_02271_),
    .B(_02332_)
  );
  sg13g2_nand2_1 _06771_ (
    .Y(_02841_),
    .A(_02812_),
    .B(_02226_)
  );
  sg13g2_nand2_1 _06772_ (
    .Y(_02842_),
    .A(_02252_),
    .B(_02244_)
  );
  sg13g2_nand3_1 _06773_ (
    .Y(_02843_),
    .A(_02840_),
    .B(_02841_),
    .C(_02842_)
  );
  sg13g2_inv_1 _06774_ (
    .Y(_02844_),
    .A(_02560_)
  );
  sg13g2_nor2_1 _06775_ (
    .Y(_02845_),
    .A(_02352_),
    .B(_02267_)
  );
  sg13g2_o21ai_1 _06776_ (
    .Y(_02846_),
    .A1(_02543_),
    .A2(_02281_),
    .B1(_02845_)
  );
  sg13g2_nand3_1 _06777_ (
    .Y(_02847_),
    .A(_02340_),
    .B(_02731_),
    .C(_02557_)
  );
  sg13g2_inv_1 _06778_ (
    .Y(_02848_),
    .A(_02568_)
  );
  sg13g2_nand3_1 _06779_ (
    .Y(_02849_),
    .A(_02520_),
    .B(_02535_),
    .C(_02848_)
  );
  sg13g2_nand3_1 _06780_ (
    .Y(_02850_),
    .A(_02846_),
    .B(_02847_),
    .C(_02849_)
  );
  sg13g2_a221oi_1 _06781_ (
    .Y(_02851_),
    .A1(_02839_),
    .A2(_02489_),
    .B1(_02843_),
    .B2(_02844_),
    .C1(_02850_)
  );
  sg13g2_nand2_1 _06782_ (
    .Y(_02852_),
    .A(_02834_),
    .B(_02634_)
  );
  sg13g2_o21ai_1 _06783_ (
    .Y(_02853_),
    .A1(_02851_),
    .A2(_02490_),
    .B1(_02852_)
  );
  sg13g2_nor2_1 _06784_ (
    .Y(_02854_),
    .A(_02207_),
    .B(_02815_)
  );
  sg13g2_mux2_1 _06785_ (
    .X(_02855_),
    .A0(_02854_),
    .A1(_02299_),
    .S(_02226_)
  );
  sg13g2_nand2_1 _06786_ (
    .Y(_02856_),
    .A(_02552_),
    .B(_02620_)
  );
  sg13g2_nand2_1 _06787_ (
    .Y(_02857_),
    .A(_02856_),
    .B(_02226_)
  );
  sg13g2_o21ai_1 _06788_ (
    .Y(_02858_),
    .A1(_02579_),
    .A2(_02812_),
    .B1(_02857_)
  );
  sg13g2_a221oi_1 _06789_ (
    .Y(_02859_),
    .A1(_02317_),
    .A2(_02246_),
    .B1(_02219_),
    .B2(_02226_),
    .C1(_02265_)
  );
  sg13g2_a21oi_1 _06790_ (
    .Y(_02860_),
    .A1(_02858_),
    .A2(_02321_),
    .B1(_02859_)
  );
  sg13g2_o21ai_1 _06791_ (
    .Y(_02861_),
    .A1(_02696_),
    .A2(_02327_),
    .B1(_02860_)
  );
  sg13g2_a22oi_1 _06792_ (
    .Y(_02862_),
    .A1(_02777_),
    .A2(_02470_),
    .B1(_02765_),
    .B2(_02742_)
  );
  sg13g2_nand2_1 _06793_ (
    .Y(_02863_),
    .A(_02803_),
    .B(_02312_)
  );
  sg13g2_inv_1 _06794_ (
    .Y(_02864_),
    .A(_02863_)
  );
  sg13g2_nand2_1 _06795_ (
    .Y(_02865_),
    .A(_02864_),
    .B(_02307_)
  );
  sg13g2_inv_1 _06796_ (
    .Y(_02866_),
    .A(_02803_)
  );
  sg13g2_a22oi_1 _06797_ (
    .Y(_02867_),
    .A1(_02659_),
    .A2(_02629_),
    .B1(_02716_),
    .B2(_02866_)
  );
  sg13g2_nor2_1 _06798_ (
    .Y(_02868_),
    .A(_02511_),
    .B(_02333_)
  );
  sg13g2_nor2_1 _06799_ (
    .Y(_02869_),
    .A(_02220_),
    .B(_02299_)
  );
  sg13g2_a22oi_1 _06800_ (
    .Y(_02870_),
    .A1(_02868_),
    .A2(_02447_),
    .B1(_02747_),
    .B2(_02869_)
  );
  sg13g2_nand4_1 _06801_ (
    .Y(_02871_),
    .A(_02862_),
    .B(_02865_),
    .C(_02867_),
    .D(_02870_)
  );
  sg13g2_nand2b_1 _06802_ (
    .Y(_02872_),
    .A_N(_02529_),
    .B(_02301_)
  );
  sg13g2_nor3_1 _06803_ (
    .Y(_02873_),
    .A(_02654_),
    .B(_02543_),
    .C(_02715_)
  );
  sg13g2_a221oi_1 _06804_ (
    .Y(_02874_),
    .A1(_02872_),
    .A2(_02622_),
    .B1(_02746_),
    .B2(_02446_),
    .C1(_02873_)
  );
  sg13g2_inv_1 _06805_ (
    .Y(_02875_),
    .A(_02739_)
  );
  sg13g2_a22oi_1 _06806_ (
    .Y(_02876_),
    .A1(_02544_),
    .A2(_02447_),
    .B1(_02365_),
    .B2(_02875_)
  );
  sg13g2_inv_1 _06807_ (
    .Y(_02877_),
    .A(_02876_)
  );
  sg13g2_nand2_1 _06808_ (
    .Y(_02878_),
    .A(_02309_),
    .B(_02204_)
  );
  sg13g2_and4_1 _06809_ (
    .X(_02879_),
    .A(_02595_),
    .B(_02878_),
    .C(_02725_),
    .D(_02745_)
  );
  sg13g2_a221oi_1 _06810_ (
    .Y(_02880_),
    .A1(_02877_),
    .A2(_02584_),
    .B1(_02864_),
    .B2(_02361_),
    .C1(_02879_)
  );
  sg13g2_o21ai_1 _06811_ (
    .Y(_02881_),
    .A1(_02605_),
    .A2(_02874_),
    .B1(_02880_)
  );
  sg13g2_a221oi_1 _06812_ (
    .Y(_02882_),
    .A1(_02861_),
    .A2(_02183_),
    .B1(_02871_),
    .B2(_02370_),
    .C1(_02881_)
  );
  sg13g2_a21oi_1 _06813_ (
    .Y(_02883_),
    .A1(_02813_),
    .A2(_02241_),
    .B1(_02555_)
  );
  sg13g2_nor3_1 _06814_ (
    .Y(_02884_),
    .A(_02251_),
    .B(_02444_),
    .C(_02422_)
  );
  sg13g2_o21ai_1 _06815_ (
    .Y(_02885_),
    .A1(_02217_),
    .A2(_02729_),
    .B1(_02581_)
  );
  sg13g2_nand2_1 _06816_ (
    .Y(_02886_),
    .A(_02651_),
    .B(_02244_)
  );
  sg13g2_nand2_1 _06817_ (
    .Y(_02887_),
    .A(_02454_),
    .B(_02683_)
  );
  sg13g2_o21ai_1 _06818_ (
    .Y(_02888_),
    .A1(_02265_),
    .A2(_02510_),
    .B1(_02887_)
  );
  sg13g2_a221oi_1 _06819_ (
    .Y(_02889_),
    .A1(_02885_),
    .A2(_02321_),
    .B1(_02886_),
    .B2(_02765_),
    .C1(_02888_)
  );
  sg13g2_o21ai_1 _06820_ (
    .Y(_02890_),
    .A1(_02627_),
    .A2(_02883_),
    .B1(_02889_)
  );
  sg13g2_o21ai_1 _06821_ (
    .Y(_02891_),
    .A1(_02365_),
    .A2(_02854_),
    .B1(_02725_)
  );
  sg13g2_nor2_1 _06822_ (
    .Y(_02892_),
    .A(_02214_),
    .B(_02654_)
  );
  sg13g2_a21oi_1 _06823_ (
    .Y(_02893_),
    .A1(_02520_),
    .A2(_02221_),
    .B1(_02892_)
  );
  sg13g2_nand2_1 _06824_ (
    .Y(_02894_),
    .A(_02743_),
    .B(_02893_)
  );
  sg13g2_a22oi_1 _06825_ (
    .Y(_02895_),
    .A1(_02561_),
    .A2(_02891_),
    .B1(_02894_),
    .B2(_02569_)
  );
  sg13g2_o21ai_1 _06826_ (
    .Y(_02896_),
    .A1(_02855_),
    .A2(_02558_),
    .B1(_02895_)
  );
  sg13g2_a21oi_1 _06827_ (
    .Y(_02897_),
    .A1(_02611_),
    .A2(_02890_),
    .B1(_02896_)
  );
  sg13g2_o21ai_1 _06828_ (
    .Y(_02898_),
    .A1(_02882_),
    .A2(_02488_),
    .B1(_02897_)
  );
  sg13g2_nand2_1 _06829_ (
    .Y(_02899_),
    .A(_02824_),
    .B(_02313_)
  );
  sg13g2_o21ai_1 _06830_ (
    .Y(_02900_),
    .A1(_02764_),
    .A2(_02324_),
    .B1(_02899_)
  );
  sg13g2_a21oi_1 _06831_ (
    .Y(_02901_),
    .A1(_02470_),
    .A2(_02900_),
    .B1(_02437_)
  );
  sg13g2_nand2_1 _06832_ (
    .Y(_02902_),
    .A(_02451_),
    .B(_02298_)
  );
  sg13g2_nand2_1 _06833_ (
    .Y(_02903_),
    .A(_02902_),
    .B(_02363_)
  );
  sg13g2_o21ai_1 _06834_ (
    .Y(_02904_),
    .A1(_02220_),
    .A2(_02592_),
    .B1(_02689_)
  );
  sg13g2_nand4_1 _06835_ (
    .Y(_02905_),
    .A(_02901_),
    .B(_02903_),
    .C(_02817_),
    .D(_02904_)
  );
  sg13g2_or2_1 _06836_ (
    .X(_02906_),
    .A(_02445_),
    .B(_02664_)
  );
  sg13g2_nand2_1 _06837_ (
    .Y(_02907_),
    .A(_02541_),
    .B(_02444_)
  );
  sg13g2_nand3_1 _06838_ (
    .Y(_02908_),
    .A(_02906_),
    .B(_02756_),
    .C(_02907_)
  );
  sg13g2_a21oi_1 _06839_ (
    .Y(_02909_),
    .A1(_02424_),
    .A2(_02512_),
    .B1(_02245_)
  );
  sg13g2_o21ai_1 _06840_ (
    .Y(_02910_),
    .A1(_02730_),
    .A2(_02909_),
    .B1(_02288_)
  );
  sg13g2_nand2_1 _06841_ (
    .Y(_02911_),
    .A(_02291_),
    .B(_02180_)
  );
  sg13g2_nor2_1 _06842_ (
    .Y(_02912_),
    .A(_02564_),
    .B(_02902_)
  );
  sg13g2_o21ai_1 _06843_ (
    .Y(_02913_),
    .A1(_02190_),
    .A2(_02729_),
    .B1(_02912_)
  );
  sg13g2_a21oi_1 _06844_ (
    .Y(_02914_),
    .A1(_02910_),
    .A2(_02913_),
    .B1(_02911_)
  );
  sg13g2_a221oi_1 _06845_ (
    .Y(_02915_),
    .A1(_02905_),
    .A2(_02181_),
    .B1(_02908_),
    .B2(_02848_),
    .C1(_02914_)
  );
  sg13g2_o21ai_1 _06846_ (
    .Y(_02916_),
    .A1(_02915_),
    .A2(_02490_),
    .B1(_02776_)
  );
  sg13g2_a22oi_1 _06847_ (
    .Y(_02917_),
    .A1(_02738_),
    .A2(_02636_),
    .B1(_02275_),
    .B2(_02541_)
  );
  sg13g2_or2_1 _06848_ (
    .X(_02918_),
    .A(_02917_),
    .B(_02558_)
  );
  sg13g2_nand3_1 _06849_ (
    .Y(_02919_),
    .A(_02840_),
    .B(_02828_),
    .C(_02253_)
  );
  sg13g2_a21oi_1 _06850_ (
    .Y(_02920_),
    .A1(_02625_),
    .A2(_02446_),
    .B1(_02740_)
  );
  sg13g2_o21ai_1 _06851_ (
    .Y(_02921_),
    .A1(_02815_),
    .A2(_02907_),
    .B1(_02920_)
  );
  sg13g2_a22oi_1 _06852_ (
    .Y(_02922_),
    .A1(_02561_),
    .A2(_02919_),
    .B1(_02921_),
    .B2(_02569_)
  );
  sg13g2_inv_1 _06853_ (
    .Y(_02923_),
    .A(_02644_)
  );
  sg13g2_a21oi_1 _06854_ (
    .Y(_02924_),
    .A1(_02626_),
    .A2(_02923_),
    .B1(_02322_)
  );
  sg13g2_nor2_1 _06855_ (
    .Y(_02925_),
    .A(_02497_),
    .B(_02621_)
  );
  sg13g2_a221oi_1 _06856_ (
    .Y(_02926_),
    .A1(_02738_),
    .A2(_02678_),
    .B1(_02328_),
    .B2(_02694_),
    .C1(_02925_)
  );
  sg13g2_o21ai_1 _06857_ (
    .Y(_02927_),
    .A1(_02764_),
    .A2(_02452_),
    .B1(_02926_)
  );
  sg13g2_o21ai_1 _06858_ (
    .Y(_02928_),
    .A1(_02924_),
    .A2(_02927_),
    .B1(_02370_)
  );
  sg13g2_inv_1 _06859_ (
    .Y(_02929_),
    .A(_02928_)
  );
  sg13g2_nor2_1 _06860_ (
    .Y(_02930_),
    .A(_02445_),
    .B(_02652_)
  );
  sg13g2_a221oi_1 _06861_ (
    .Y(_02931_),
    .A1(_02425_),
    .A2(_02622_),
    .B1(_02746_),
    .B2(_02653_),
    .C1(_02930_)
  );
  sg13g2_nor2b_1 _06862_ (
    .Y(_02932_),
    .A(_02589_),
    .B_N(_02665_)
  );
  sg13g2_o21ai_1 _06863_ (
    .Y(_02933_),
    .A1(_02313_),
    .A2(_02812_),
    .B1(_02433_)
  );
  sg13g2_a21o_1 _06864_ (
    .X(_02934_),
    .A1(_02768_),
    .A2(_02759_),
    .B1(_02456_)
  );
  sg13g2_nand2_1 _06865_ (
    .Y(_02935_),
    .A(_02183_),
    .B(_02261_)
  );
  sg13g2_a21oi_1 _06866_ (
    .Y(_02936_),
    .A1(_02934_),
    .A2(_02654_),
    .B1(_02935_)
  );
  sg13g2_a221oi_1 _06867_ (
    .Y(_02937_),
    .A1(_02932_),
    .A2(_02595_),
    .B1(_02933_),
    .B2(_02584_),
    .C1(_02936_)
  );
  sg13g2_o21ai_1 _06868_ (
    .Y(_02938_),
    .A1(_02605_),
    .A2(_02931_),
    .B1(_02937_)
  );
  sg13g2_o21ai_1 _06869_ (
    .Y(_02939_),
    .A1(_02929_),
    .A2(_02938_),
    .B1(_02634_)
  );
  sg13g2_a22oi_1 _06870_ (
    .Y(_02940_),
    .A1(_02687_),
    .A2(_02629_),
    .B1(_02689_),
    .B2(_02875_)
  );
  sg13g2_nor2_1 _06871_ (
    .Y(_02941_),
    .A(_02553_),
    .B(_02333_)
  );
  sg13g2_a21oi_1 _06872_ (
    .Y(_02942_),
    .A1(_02683_),
    .A2(_02517_),
    .B1(_02941_)
  );
  sg13g2_o21ai_1 _06873_ (
    .Y(_02943_),
    .A1(_02544_),
    .A2(_02402_),
    .B1(_02266_)
  );
  sg13g2_nand3_1 _06874_ (
    .Y(_02944_),
    .A(_02940_),
    .B(_02942_),
    .C(_02943_)
  );
  sg13g2_nand2_1 _06875_ (
    .Y(_02945_),
    .A(_02611_),
    .B(_02944_)
  );
  sg13g2_nand4_1 _06876_ (
    .Y(_02946_),
    .A(_02918_),
    .B(_02922_),
    .C(_02939_),
    .D(_02945_)
  );
  sg13g2_nand2_1 _06877_ (
    .Y(_02947_),
    .A(_02554_),
    .B(_02235_)
  );
  sg13g2_o21ai_1 _06878_ (
    .Y(_02948_),
    .A1(_02572_),
    .A2(_02729_),
    .B1(_02947_)
  );
  sg13g2_a22oi_1 _06879_ (
    .Y(_02949_),
    .A1(_02661_),
    .A2(_02886_),
    .B1(_02690_),
    .B2(_02948_)
  );
  sg13g2_o21ai_1 _06880_ (
    .Y(_02950_),
    .A1(_02542_),
    .A2(_02626_),
    .B1(_02246_)
  );
  sg13g2_a22oi_1 _06881_ (
    .Y(_02951_),
    .A1(_02950_),
    .A2(_02678_),
    .B1(_02747_),
    .B2(_02785_)
  );
  sg13g2_a21o_1 _06882_ (
    .X(_02952_),
    .A1(_02949_),
    .A2(_02951_),
    .B1(_02371_)
  );
  sg13g2_nor3_1 _06883_ (
    .Y(_02953_),
    .A(_02444_),
    .B(_02203_),
    .C(_02282_)
  );
  sg13g2_nand3_1 _06884_ (
    .Y(_02954_),
    .A(_02241_),
    .B(_02450_),
    .C(_02645_)
  );
  sg13g2_a21oi_1 _06885_ (
    .Y(_02955_),
    .A1(_02954_),
    .A2(_02857_),
    .B1(_02523_)
  );
  sg13g2_o21ai_1 _06886_ (
    .Y(_02956_),
    .A1(_02953_),
    .A2(_02955_),
    .B1(_02606_)
  );
  sg13g2_nor2_1 _06887_ (
    .Y(_02957_),
    .A(_02422_),
    .B(_02281_)
  );
  sg13g2_nand2_1 _06888_ (
    .Y(_02958_),
    .A(_02504_),
    .B(_02206_)
  );
  sg13g2_nand3b_1 _06889_ (
    .Y(_02959_),
    .A_N(_02957_),
    .B(_02958_),
    .C(_02721_)
  );
  sg13g2_a21oi_1 _06890_ (
    .Y(_02960_),
    .A1(_02483_),
    .A2(_02218_),
    .B1(_02203_)
  );
  sg13g2_a21oi_1 _06891_ (
    .Y(_02961_),
    .A1(_02282_),
    .A2(_02564_),
    .B1(_02935_)
  );
  sg13g2_a221oi_1 _06892_ (
    .Y(_02962_),
    .A1(_02959_),
    .A2(_02595_),
    .B1(_02960_),
    .B2(_02584_),
    .C1(_02961_)
  );
  sg13g2_nand3_1 _06893_ (
    .Y(_02963_),
    .A(_02952_),
    .B(_02956_),
    .C(_02962_)
  );
  sg13g2_a21oi_1 _06894_ (
    .Y(_02964_),
    .A1(_02710_),
    .A2(_02483_),
    .B1(_02691_)
  );
  sg13g2_a21oi_1 _06895_ (
    .Y(_02965_),
    .A1(_02355_),
    .A2(_02747_),
    .B1(_02484_)
  );
  sg13g2_o21ai_1 _06896_ (
    .Y(_02966_),
    .A1(_02333_),
    .A2(_02536_),
    .B1(_02965_)
  );
  sg13g2_a221oi_1 _06897_ (
    .Y(_02967_),
    .A1(_02531_),
    .A2(_02716_),
    .B1(_02957_),
    .B2(_02263_),
    .C1(_02966_)
  );
  sg13g2_nand2b_1 _06898_ (
    .Y(_02968_),
    .A_N(_02964_),
    .B(_02967_)
  );
  sg13g2_a21oi_1 _06899_ (
    .Y(_02969_),
    .A1(_02341_),
    .A2(_02275_),
    .B1(_02477_)
  );
  sg13g2_a21oi_1 _06900_ (
    .Y(_02970_),
    .A1(_02207_),
    .A2(_02404_),
    .B1(_02969_)
  );
  sg13g2_nand2_1 _06901_ (
    .Y(_02971_),
    .A(_02770_),
    .B(_02229_)
  );
  sg13g2_nand2_1 _06902_ (
    .Y(_02972_),
    .A(_02886_),
    .B(_02301_)
  );
  sg13g2_nand2_1 _06903_ (
    .Y(_02973_),
    .A(_02222_),
    .B(_02237_)
  );
  sg13g2_a22oi_1 _06904_ (
    .Y(_02974_),
    .A1(_02972_),
    .A2(_02446_),
    .B1(_02653_),
    .B2(_02973_)
  );
  sg13g2_a21o_1 _06905_ (
    .X(_02975_),
    .A1(_02601_),
    .A2(_02971_),
    .B1(_02264_)
  );
  sg13g2_a21oi_1 _06906_ (
    .Y(_02976_),
    .A1(_02974_),
    .A2(_02975_),
    .B1(_02911_)
  );
  sg13g2_a21oi_1 _06907_ (
    .Y(_02977_),
    .A1(_02968_),
    .A2(_02489_),
    .B1(_02976_)
  );
  sg13g2_o21ai_1 _06908_ (
    .Y(_02978_),
    .A1(_02970_),
    .A2(_02568_),
    .B1(_02977_)
  );
  sg13g2_a22oi_1 _06909_ (
    .Y(_02979_),
    .A1(_02634_),
    .A2(_02963_),
    .B1(_02978_),
    .B2(_02491_)
  );
  sg13g2_inv_1 _06910_ (
    .Y(_02980_),
    .A(_02979_)
  );
  sg13g2_a21oi_1 _06911_ (
    .Y(_02981_),
    .A1(_02650_),
    .A2(_02239_),
    .B1(_02445_)
  );
  sg13g2_o21ai_1 _06912_ (
    .Y(_02982_),
    .A1(_02401_),
    .A2(_02542_),
    .B1(_02246_)
  );
  sg13g2_inv_1 _06913_ (
    .Y(_02983_),
    .A(_02626_)
  );
  sg13g2_a22oi_1 _06914_ (
    .Y(_02984_),
    .A1(_02982_),
    .A2(_02363_),
    .B1(_02266_),
    .B2(_02983_)
  );
  sg13g2_a21oi_1 _06915_ (
    .Y(_02985_),
    .A1(_02234_),
    .A2(_02592_),
    .B1(_02981_)
  );
  sg13g2_o21ai_1 _06916_ (
    .Y(_02986_),
    .A1(_02291_),
    .A2(_02985_),
    .B1(_02984_)
  );
  sg13g2_or2_1 _06917_ (
    .X(_02987_),
    .A(_02665_),
    .B(_02593_)
  );
  sg13g2_a22oi_1 _06918_ (
    .Y(_02988_),
    .A1(_02953_),
    .A2(_02263_),
    .B1(_02678_),
    .B2(_02987_)
  );
  sg13g2_a21oi_1 _06919_ (
    .Y(_02989_),
    .A1(_02240_),
    .A2(_02679_),
    .B1(_02623_)
  );
  sg13g2_a221oi_1 _06920_ (
    .Y(_02990_),
    .A1(_02328_),
    .A2(_02665_),
    .B1(_02747_),
    .B2(_02324_),
    .C1(_02989_)
  );
  sg13g2_nand2_1 _06921_ (
    .Y(_02991_),
    .A(_02784_),
    .B(_02619_)
  );
  sg13g2_nand3_1 _06922_ (
    .Y(_02992_),
    .A(_02988_),
    .B(_02990_),
    .C(_02991_)
  );
  sg13g2_nor2b_1 _06923_ (
    .Y(_02993_),
    .A(_02406_),
    .B_N(_02721_)
  );
  sg13g2_a21oi_1 _06924_ (
    .Y(_02994_),
    .A1(_02993_),
    .A2(_02899_),
    .B1(_02438_)
  );
  sg13g2_a221oi_1 _06925_ (
    .Y(_02995_),
    .A1(_02986_),
    .A2(_02368_),
    .B1(_02992_),
    .B2(_02609_),
    .C1(_02994_)
  );
  sg13g2_nand2_1 _06926_ (
    .Y(_02996_),
    .A(_02824_),
    .B(_02499_)
  );
  sg13g2_a21oi_1 _06927_ (
    .Y(_02997_),
    .A1(_02823_),
    .A2(_02996_),
    .B1(_02293_)
  );
  sg13g2_nand3_1 _06928_ (
    .Y(_02998_),
    .A(_02767_),
    .B(_02298_),
    .C(_02653_)
  );
  sg13g2_a22oi_1 _06929_ (
    .Y(_02999_),
    .A1(_02619_),
    .A2(_02856_),
    .B1(_02724_),
    .B2(_02784_)
  );
  sg13g2_o21ai_1 _06930_ (
    .Y(_03000_),
    .A1(_02291_),
    .A2(_02998_),
    .B1(_02999_)
  );
  sg13g2_o21ai_1 _06931_ (
    .Y(_03001_),
    .A1(_02997_),
    .A2(_03000_),
    .B1(_02489_)
  );
  sg13g2_nand2_1 _06932_ (
    .Y(_03002_),
    .A(_02253_),
    .B(_02721_)
  );
  sg13g2_nand3_1 _06933_ (
    .Y(_03003_),
    .A(_02282_),
    .B(_02842_),
    .C(_02451_)
  );
  sg13g2_a21oi_1 _06934_ (
    .Y(_03004_),
    .A1(_02971_),
    .A2(_02729_),
    .B1(_02267_)
  );
  sg13g2_a221oi_1 _06935_ (
    .Y(_03005_),
    .A1(_03002_),
    .A2(_02557_),
    .B1(_03003_),
    .B2(_02844_),
    .C1(_03004_)
  );
  sg13g2_nor2_1 _06936_ (
    .Y(_03006_),
    .A(_02347_),
    .B(_02174_)
  );
  sg13g2_inv_1 _06937_ (
    .Y(_03007_),
    .A(_03006_)
  );
  sg13g2_a21o_1 _06938_ (
    .X(_03008_),
    .A1(_03001_),
    .A2(_03005_),
    .B1(_03007_)
  );
  sg13g2_a21oi_1 _06939_ (
    .Y(_03009_),
    .A1(_02995_),
    .A2(_03008_),
    .B1(_02610_)
  );
  sg13g2_o21ai_1 _06940_ (
    .Y(_03010_),
    .A1(_02243_),
    .A2(_02445_),
    .B1(_02340_)
  );
  sg13g2_o21ai_1 _06941_ (
    .Y(_03011_),
    .A1(_02511_),
    .A2(_02205_),
    .B1(_02676_)
  );
  sg13g2_nor2_1 _06942_ (
    .Y(_03012_),
    .A(_02706_),
    .B(_02691_)
  );
  sg13g2_nand2b_1 _06943_ (
    .Y(_03013_),
    .A_N(_03012_),
    .B(_03011_)
  );
  sg13g2_a221oi_1 _06944_ (
    .Y(_03014_),
    .A1(_03010_),
    .A2(_02263_),
    .B1(_02806_),
    .B2(_02625_),
    .C1(_03013_)
  );
  sg13g2_a21oi_1 _06945_ (
    .Y(_03015_),
    .A1(_02841_),
    .A2(_02459_),
    .B1(_02264_)
  );
  sg13g2_nor2_1 _06946_ (
    .Y(_03016_),
    .A(_02696_),
    .B(_02751_)
  );
  sg13g2_inv_1 _06947_ (
    .Y(_03017_),
    .A(_03016_)
  );
  sg13g2_a21oi_1 _06948_ (
    .Y(_03018_),
    .A1(_03017_),
    .A2(_02613_),
    .B1(_02564_)
  );
  sg13g2_nor2_1 _06949_ (
    .Y(_03019_),
    .A(_02263_),
    .B(_02427_)
  );
  sg13g2_o21ai_1 _06950_ (
    .Y(_03020_),
    .A1(_03015_),
    .A2(_03018_),
    .B1(_03019_)
  );
  sg13g2_o21ai_1 _06951_ (
    .Y(_03021_),
    .A1(_02369_),
    .A2(_03014_),
    .B1(_03020_)
  );
  sg13g2_inv_1 _06952_ (
    .Y(_03022_),
    .A(_02652_)
  );
  sg13g2_a21o_1 _06953_ (
    .X(_03023_),
    .A1(_02746_),
    .A2(_02622_),
    .B1(_02884_)
  );
  sg13g2_a221oi_1 _06954_ (
    .Y(_03024_),
    .A1(_03022_),
    .A2(_02653_),
    .B1(_02973_),
    .B2(_02446_),
    .C1(_03023_)
  );
  sg13g2_nor2_1 _06955_ (
    .Y(_03025_),
    .A(_02348_),
    .B(_02935_)
  );
  sg13g2_a21oi_1 _06956_ (
    .Y(_03026_),
    .A1(_02863_),
    .A2(_02600_),
    .B1(_02434_)
  );
  sg13g2_a221oi_1 _06957_ (
    .Y(_03027_),
    .A1(_02522_),
    .A2(_03025_),
    .B1(_02461_),
    .B2(_02555_),
    .C1(_03026_)
  );
  sg13g2_o21ai_1 _06958_ (
    .Y(_03028_),
    .A1(_02382_),
    .A2(_03024_),
    .B1(_03027_)
  );
  sg13g2_o21ai_1 _06959_ (
    .Y(_03029_),
    .A1(_02229_),
    .A2(_02638_),
    .B1(_02316_)
  );
  sg13g2_a22oi_1 _06960_ (
    .Y(_03030_),
    .A1(_02695_),
    .A2(_02498_),
    .B1(_02856_),
    .B2(_02716_)
  );
  sg13g2_o21ai_1 _06961_ (
    .Y(_03031_),
    .A1(_02504_),
    .A2(_02342_),
    .B1(_02321_)
  );
  sg13g2_nand2_1 _06962_ (
    .Y(_03032_),
    .A(_03031_),
    .B(_03030_)
  );
  sg13g2_a22oi_1 _06963_ (
    .Y(_03033_),
    .A1(_03029_),
    .A2(_02440_),
    .B1(_02489_),
    .B2(_03032_)
  );
  sg13g2_nor2_1 _06964_ (
    .Y(_03034_),
    .A(_03007_),
    .B(_03033_)
  );
  sg13g2_nor3_1 _06965_ (
    .Y(_03035_),
    .A(_03021_),
    .B(_03028_),
    .C(_03034_)
  );
  sg13g2_inv_1 _06966_ (
    .Y(_03036_),
    .A(_02487_)
  );
  sg13g2_nor2_1 _06967_ (
    .Y(_03037_),
    .A(_03035_),
    .B(_03036_)
  );
  sg13g2_nor2_1 _06968_ (
    .Y(_03038_),
    .A(_02317_),
    .B(_02623_)
  );
  sg13g2_a221oi_1 _06969_ (
    .Y(_03039_),
    .A1(_02716_),
    .A2(_02401_),
    .B1(_02770_),
    .B2(_02689_),
    .C1(_03038_)
  );
  sg13g2_and2_1 _06970_ (
    .X(_03040_),
    .A(_02638_),
    .B(_02269_)
  );
  sg13g2_a21oi_1 _06971_ (
    .Y(_03041_),
    .A1(_02332_),
    .A2(_02482_),
    .B1(_02269_)
  );
  sg13g2_o21ai_1 _06972_ (
    .Y(_03042_),
    .A1(_03040_),
    .A2(_03041_),
    .B1(_02266_)
  );
  sg13g2_nand2_1 _06973_ (
    .Y(_03043_),
    .A(_02321_),
    .B(_02519_)
  );
  sg13g2_nand3_1 _06974_ (
    .Y(_03044_),
    .A(_03039_),
    .B(_03043_),
    .C(_03042_)
  );
  sg13g2_a21oi_1 _06975_ (
    .Y(_03045_),
    .A1(_02455_),
    .A2(_02721_),
    .B1(_02560_)
  );
  sg13g2_o21ai_1 _06976_ (
    .Y(_03046_),
    .A1(_02245_),
    .A2(_02693_),
    .B1(_02878_)
  );
  sg13g2_o21ai_1 _06977_ (
    .Y(_03047_),
    .A1(_02250_),
    .A2(_02856_),
    .B1(_02298_)
  );
  sg13g2_nor2_1 _06978_ (
    .Y(_03048_),
    .A(_02564_),
    .B(_02272_)
  );
  sg13g2_and2_1 _06979_ (
    .X(_03049_),
    .A(_02181_),
    .B(_02291_)
  );
  sg13g2_nand2_1 _06980_ (
    .Y(_03050_),
    .A(_02503_),
    .B(_03049_)
  );
  sg13g2_a21oi_1 _06981_ (
    .Y(_03051_),
    .A1(_03048_),
    .A2(_02315_),
    .B1(_03050_)
  );
  sg13g2_a221oi_1 _06982_ (
    .Y(_03052_),
    .A1(_03046_),
    .A2(_02557_),
    .B1(_03047_),
    .B2(_02440_),
    .C1(_03051_)
  );
  sg13g2_nand2b_1 _06983_ (
    .Y(_03053_),
    .A_N(_03045_),
    .B(_03052_)
  );
  sg13g2_a221oi_1 _06984_ (
    .Y(_03054_),
    .A1(_02892_),
    .A2(_02567_),
    .B1(_02659_),
    .B2(_02676_),
    .C1(_03012_)
  );
  sg13g2_o21ai_1 _06985_ (
    .Y(_03055_),
    .A1(_02323_),
    .A2(_02516_),
    .B1(_02230_)
  );
  sg13g2_nand2_1 _06986_ (
    .Y(_03056_),
    .A(_02613_),
    .B(_03055_)
  );
  sg13g2_a22oi_1 _06987_ (
    .Y(_03057_),
    .A1(_03056_),
    .A2(_02690_),
    .B1(_02266_),
    .B2(_02642_)
  );
  sg13g2_a21oi_1 _06988_ (
    .Y(_03058_),
    .A1(_03054_),
    .A2(_03057_),
    .B1(_02369_)
  );
  sg13g2_a221oi_1 _06989_ (
    .Y(_03059_),
    .A1(_03044_),
    .A2(_02609_),
    .B1(_03053_),
    .B2(_03006_),
    .C1(_03058_)
  );
  sg13g2_nor2_1 _06990_ (
    .Y(_03060_),
    .A(_03059_),
    .B(_03036_)
  );
  sg13g2_nor2b_1 _06991_ (
    .Y(_03061_),
    .A(_02286_),
    .B_N(_03049_)
  );
  sg13g2_a21oi_1 _06992_ (
    .Y(_03062_),
    .A1(_02954_),
    .A2(_02878_),
    .B1(_02360_)
  );
  sg13g2_a221oi_1 _06993_ (
    .Y(_03063_),
    .A1(_02440_),
    .A2(_02342_),
    .B1(_03061_),
    .B2(_02281_),
    .C1(_03062_)
  );
  sg13g2_a22oi_1 _06994_ (
    .Y(_03064_),
    .A1(_02615_),
    .A2(_02689_),
    .B1(_03038_),
    .B2(_02196_)
  );
  sg13g2_nand3_1 _06995_ (
    .Y(_03065_),
    .A(_02619_),
    .B(_02332_),
    .C(_02679_)
  );
  sg13g2_nand2_1 _06996_ (
    .Y(_03066_),
    .A(_02676_),
    .B(_02637_)
  );
  sg13g2_nand4_1 _06997_ (
    .Y(_03067_),
    .A(_02743_),
    .B(_03064_),
    .C(_03065_),
    .D(_03066_)
  );
  sg13g2_nand2_1 _06998_ (
    .Y(_03068_),
    .A(_02519_),
    .B(_02676_)
  );
  sg13g2_a22oi_1 _06999_ (
    .Y(_03069_),
    .A1(_02619_),
    .A2(_02803_),
    .B1(_02444_),
    .B2(_02318_)
  );
  sg13g2_nand2_1 _07000_ (
    .Y(_03070_),
    .A(_02784_),
    .B(_02624_)
  );
  sg13g2_a22oi_1 _07001_ (
    .Y(_03071_),
    .A1(_02892_),
    .A2(_02512_),
    .B1(_02591_),
    .B2(_02689_)
  );
  sg13g2_nand4_1 _07002_ (
    .Y(_03072_),
    .A(_03068_),
    .B(_03069_),
    .C(_03070_),
    .D(_03071_)
  );
  sg13g2_nand2_1 _07003_ (
    .Y(_03073_),
    .A(_02646_),
    .B(_02450_)
  );
  sg13g2_nand2_1 _07004_ (
    .Y(_03074_),
    .A(_02389_),
    .B(_02477_)
  );
  sg13g2_a21oi_1 _07005_ (
    .Y(_03075_),
    .A1(_03073_),
    .A2(_02804_),
    .B1(_03074_)
  );
  sg13g2_a221oi_1 _07006_ (
    .Y(_03076_),
    .A1(_03067_),
    .A2(_02368_),
    .B1(_03072_),
    .B2(_02609_),
    .C1(_03075_)
  );
  sg13g2_o21ai_1 _07007_ (
    .Y(_03077_),
    .A1(_03007_),
    .A2(_03063_),
    .B1(_03076_)
  );
  sg13g2_and2_1 _07008_ (
    .X(_03078_),
    .A(_02487_),
    .B(_03077_)
  );
  sg13g2_a22oi_1 _07009_ (
    .Y(_03079_),
    .A1(_02869_),
    .A2(_02724_),
    .B1(_02328_),
    .B2(_02856_)
  );
  sg13g2_a21oi_1 _07010_ (
    .Y(_03080_),
    .A1(_02747_),
    .A2(_02423_),
    .B1(_02868_)
  );
  sg13g2_nand2_1 _07011_ (
    .Y(_03081_),
    .A(_02494_),
    .B(_02221_)
  );
  sg13g2_a22oi_1 _07012_ (
    .Y(_03082_),
    .A1(_03081_),
    .A2(_02805_),
    .B1(_02678_),
    .B2(_02299_)
  );
  sg13g2_nand3_1 _07013_ (
    .Y(_03083_),
    .A(_03079_),
    .B(_03080_),
    .C(_03082_)
  );
  sg13g2_nor2_1 _07014_ (
    .Y(_03084_),
    .A(_03007_),
    .B(_02281_)
  );
  sg13g2_nor2_1 _07015_ (
    .Y(_03085_),
    .A(_02322_),
    .B(_02571_)
  );
  sg13g2_a221oi_1 _07016_ (
    .Y(_03086_),
    .A1(_02719_),
    .A2(_02470_),
    .B1(_02742_),
    .B2(_02624_),
    .C1(_03085_)
  );
  sg13g2_nand2_1 _07017_ (
    .Y(_03087_),
    .A(_02813_),
    .B(_02273_)
  );
  sg13g2_nand3_1 _07018_ (
    .Y(_03088_),
    .A(_02783_),
    .B(_02552_),
    .C(_02573_)
  );
  sg13g2_a22oi_1 _07019_ (
    .Y(_03089_),
    .A1(_03087_),
    .A2(_02765_),
    .B1(_02292_),
    .B2(_03088_)
  );
  sg13g2_a21oi_1 _07020_ (
    .Y(_03090_),
    .A1(_03086_),
    .A2(_03089_),
    .B1(_02369_)
  );
  sg13g2_a221oi_1 _07021_ (
    .Y(_03091_),
    .A1(_03083_),
    .A2(_02609_),
    .B1(_03084_),
    .B2(_03061_),
    .C1(_03090_)
  );
  sg13g2_a21oi_1 _07022_ (
    .Y(_03092_),
    .A1(_02783_),
    .A2(_02958_),
    .B1(_02444_)
  );
  sg13g2_a22oi_1 _07023_ (
    .Y(_03093_),
    .A1(_02272_),
    .A2(_02206_),
    .B1(_02235_),
    .B2(_02511_)
  );
  sg13g2_a21oi_1 _07024_ (
    .Y(_03094_),
    .A1(_03073_),
    .A2(_03093_),
    .B1(_02477_)
  );
  sg13g2_o21ai_1 _07025_ (
    .Y(_03095_),
    .A1(_03092_),
    .A2(_03094_),
    .B1(_02389_)
  );
  sg13g2_a21oi_1 _07026_ (
    .Y(_03096_),
    .A1(_03091_),
    .A2(_03095_),
    .B1(_02610_)
  );
  sg13g2_nor2_1 _07027_ (
    .Y(_03097_),
    .A(_02545_),
    .B(_02535_)
  );
  sg13g2_o21ai_1 _07028_ (
    .Y(_03098_),
    .A1(_03097_),
    .A2(_03016_),
    .B1(_02264_)
  );
  sg13g2_o21ai_1 _07029_ (
    .Y(_03099_),
    .A1(_02264_),
    .A2(_02403_),
    .B1(_03098_)
  );
  sg13g2_nand2b_1 _07030_ (
    .Y(_03100_),
    .A_N(_02835_),
    .B(_02335_)
  );
  sg13g2_a221oi_1 _07031_ (
    .Y(_03101_),
    .A1(_02902_),
    .A2(_02724_),
    .B1(_02736_),
    .B2(_02326_),
    .C1(_03100_)
  );
  sg13g2_a21oi_1 _07032_ (
    .Y(_03102_),
    .A1(_02793_),
    .A2(_02204_),
    .B1(_02265_)
  );
  sg13g2_o21ai_1 _07033_ (
    .Y(_03103_),
    .A1(_02197_),
    .A2(_02272_),
    .B1(_02227_)
  );
  sg13g2_nor2_1 _07034_ (
    .Y(_03104_),
    .A(_02627_),
    .B(_02205_)
  );
  sg13g2_a22oi_1 _07035_ (
    .Y(_03105_),
    .A1(_03103_),
    .A2(_03104_),
    .B1(_02624_),
    .B2(_02803_)
  );
  sg13g2_o21ai_1 _07036_ (
    .Y(_03106_),
    .A1(_02333_),
    .A2(_02770_),
    .B1(_03105_)
  );
  sg13g2_o21ai_1 _07037_ (
    .Y(_03107_),
    .A1(_03102_),
    .A2(_03106_),
    .B1(_02368_)
  );
  sg13g2_o21ai_1 _07038_ (
    .Y(_03108_),
    .A1(_02427_),
    .A2(_03101_),
    .B1(_03107_)
  );
  sg13g2_a21oi_1 _07039_ (
    .Y(_03109_),
    .A1(_03099_),
    .A2(_02389_),
    .B1(_03108_)
  );
  sg13g2_nor2_1 _07040_ (
    .Y(_03110_),
    .A(_03109_),
    .B(_03036_)
  );
  sg13g2_a22oi_1 _07041_ (
    .Y(_03111_),
    .A1(_02714_),
    .A2(_02805_),
    .B1(_02328_),
    .B2(_02451_)
  );
  sg13g2_nand3_1 _07042_ (
    .Y(_03112_),
    .A(_02318_),
    .B(_02288_),
    .C(_02567_)
  );
  sg13g2_a22oi_1 _07043_ (
    .Y(_03113_),
    .A1(_02292_),
    .A2(_02972_),
    .B1(_02536_),
    .B2(_02629_)
  );
  sg13g2_nand3_1 _07044_ (
    .Y(_03114_),
    .A(_03111_),
    .B(_03112_),
    .C(_03113_)
  );
  sg13g2_nand3_1 _07045_ (
    .Y(_03115_),
    .A(_03103_),
    .B(_02745_),
    .C(_02321_)
  );
  sg13g2_nor2_1 _07046_ (
    .Y(_03116_),
    .A(_02654_),
    .B(_02204_)
  );
  sg13g2_a21oi_1 _07047_ (
    .Y(_03117_),
    .A1(_02689_),
    .A2(_02482_),
    .B1(_03116_)
  );
  sg13g2_nand4_1 _07048_ (
    .Y(_03118_),
    .A(_03112_),
    .B(_03115_),
    .C(_02786_),
    .D(_03117_)
  );
  sg13g2_nor2_1 _07049_ (
    .Y(_03119_),
    .A(_02815_),
    .B(_02759_)
  );
  sg13g2_o21ai_1 _07050_ (
    .Y(_03120_),
    .A1(_02252_),
    .A2(_03119_),
    .B1(_02456_)
  );
  sg13g2_inv_1 _07051_ (
    .Y(_03121_),
    .A(_02740_)
  );
  sg13g2_a21oi_1 _07052_ (
    .Y(_03122_),
    .A1(_03120_),
    .A2(_03121_),
    .B1(_02382_)
  );
  sg13g2_a221oi_1 _07053_ (
    .Y(_03123_),
    .A1(_03114_),
    .A2(_02368_),
    .B1(_03118_),
    .B2(_02609_),
    .C1(_03122_)
  );
  sg13g2_nor2_1 _07054_ (
    .Y(_03124_),
    .A(_03123_),
    .B(_02610_)
  );
  sg13g2_o21ai_1 _07055_ (
    .Y(_03125_),
    .A1(_02543_),
    .A2(_02996_),
    .B1(_03055_)
  );
  sg13g2_o21ai_1 _07056_ (
    .Y(_03126_),
    .A1(_02654_),
    .A2(_02625_),
    .B1(_02458_)
  );
  sg13g2_nand4_1 _07057_ (
    .Y(_03127_),
    .A(_02844_),
    .B(_02562_),
    .C(_02533_),
    .D(_02298_)
  );
  sg13g2_o21ai_1 _07058_ (
    .Y(_03128_),
    .A1(_02267_),
    .A2(_02857_),
    .B1(_03127_)
  );
  sg13g2_a221oi_1 _07059_ (
    .Y(_03129_),
    .A1(_03125_),
    .A2(_02557_),
    .B1(_03126_),
    .B2(_03049_),
    .C1(_03128_)
  );
  sg13g2_nand4_1 _07060_ (
    .Y(_03130_),
    .A(_02634_),
    .B(_02282_),
    .C(_02584_),
    .D(_02251_)
  );
  sg13g2_o21ai_1 _07061_ (
    .Y(_03131_),
    .A1(_03129_),
    .A2(_02490_),
    .B1(_03130_)
  );
  sg13g2_a21oi_1 _07062_ (
    .Y(_03132_),
    .A1(_02315_),
    .A2(_02374_),
    .B1(_02456_)
  );
  sg13g2_a21o_1 _07063_ (
    .X(_03133_),
    .A1(_02745_),
    .A2(_03048_),
    .B1(_03132_)
  );
  sg13g2_nand2_1 _07064_ (
    .Y(_03134_),
    .A(_02854_),
    .B(_02504_)
  );
  sg13g2_a221oi_1 _07065_ (
    .Y(_03135_),
    .A1(_02638_),
    .A2(_02690_),
    .B1(_03134_),
    .B2(_02292_),
    .C1(_03116_)
  );
  sg13g2_nand2_1 _07066_ (
    .Y(_03136_),
    .A(_02972_),
    .B(_02629_)
  );
  sg13g2_a21oi_1 _07067_ (
    .Y(_03137_),
    .A1(_03135_),
    .A2(_03136_),
    .B1(_02369_)
  );
  sg13g2_a221oi_1 _07068_ (
    .Y(_03138_),
    .A1(_02389_),
    .A2(_03116_),
    .B1(_03133_),
    .B2(_03019_),
    .C1(_03137_)
  );
  sg13g2_nor2_1 _07069_ (
    .Y(_03139_),
    .A(_03138_),
    .B(_03036_)
  );
  sg13g2_a22oi_1 _07070_ (
    .Y(_03140_),
    .A1(_02426_),
    .A2(_02760_),
    .B1(_02824_),
    .B2(_02758_)
  );
  sg13g2_or2_1 _07071_ (
    .X(_03141_),
    .A(_02560_),
    .B(_03140_)
  );
  sg13g2_a22oi_1 _07072_ (
    .Y(_03142_),
    .A1(_02246_),
    .A2(_02217_),
    .B1(_02229_),
    .B2(_02205_)
  );
  sg13g2_o21ai_1 _07073_ (
    .Y(_03143_),
    .A1(_02564_),
    .A2(_03142_),
    .B1(_03121_)
  );
  sg13g2_o21ai_1 _07074_ (
    .Y(_03144_),
    .A1(_02232_),
    .A2(_02592_),
    .B1(_02573_)
  );
  sg13g2_a22oi_1 _07075_ (
    .Y(_03145_),
    .A1(_03143_),
    .A2(_03049_),
    .B1(_02557_),
    .B2(_03144_)
  );
  sg13g2_a21oi_1 _07076_ (
    .Y(_03146_),
    .A1(_03141_),
    .A2(_03145_),
    .B1(_02490_)
  );
  sg13g2_a21oi_1 _07077_ (
    .Y(_03147_),
    .A1(_02207_),
    .A2(_02234_),
    .B1(_02911_)
  );
  sg13g2_nand3_1 _07078_ (
    .Y(_03148_),
    .A(_02534_),
    .B(_02578_),
    .C(_03147_)
  );
  sg13g2_o21ai_1 _07079_ (
    .Y(_03149_),
    .A1(_02402_),
    .A2(_03097_),
    .B1(_02844_)
  );
  sg13g2_nand3_1 _07080_ (
    .Y(_03150_),
    .A(_02253_),
    .B(_02878_),
    .C(_03061_)
  );
  sg13g2_nand3_1 _07081_ (
    .Y(_03151_),
    .A(_03148_),
    .B(_03149_),
    .C(_03150_)
  );
  sg13g2_and2_1 _07082_ (
    .X(_03152_),
    .A(_02491_),
    .B(_03151_)
  );
  sg13g2_a21oi_1 _07083_ (
    .Y(_03153_),
    .A1(_02947_),
    .A2(_02993_),
    .B1(_02360_)
  );
  sg13g2_a221oi_1 _07084_ (
    .Y(_03154_),
    .A1(_03119_),
    .A2(_02844_),
    .B1(_03061_),
    .B2(_02309_),
    .C1(_03153_)
  );
  sg13g2_nor2_1 _07085_ (
    .Y(_03155_),
    .A(_03154_),
    .B(_02490_)
  );
  sg13g2_a21o_1 _07086_ (
    .X(_03156_),
    .A1(_02552_),
    .A2(_02738_),
    .B1(_03040_)
  );
  sg13g2_a22oi_1 _07087_ (
    .Y(_03157_),
    .A1(_03156_),
    .A2(_02264_),
    .B1(_02286_),
    .B2(_02283_)
  );
  sg13g2_nor4_1 _07088_ (
    .Y(_03158_),
    .A(_02935_),
    .B(_03036_),
    .C(_02369_),
    .D(_03157_)
  );
  sg13g2_inv_1 _07089_ (
    .Y(_03159_),
    .A(_03103_)
  );
  sg13g2_a221oi_1 _07090_ (
    .Y(_03160_),
    .A1(_03159_),
    .A2(_02512_),
    .B1(_02754_),
    .B2(_02237_),
    .C1(_02957_)
  );
  sg13g2_nor2_1 _07091_ (
    .Y(_03161_),
    .A(_02558_),
    .B(_03160_)
  );
  sg13g2_nor4_1 _07092_ (
    .Y(_03162_),
    .A(_02935_),
    .B(_03036_),
    .C(_02369_),
    .D(_02998_)
  );
  sg13g2_nor2_1 _07093_ (
    .Y(_03163_),
    .A(_02467_),
    .B(_02610_)
  );
  sg13g2_buf_2 _07094_ (
    .X(_03164_),
    .A(_01519_)
  );
  sg13g2_a22oi_1 _07095_ (
    .Y(_03165_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[0] ),
    .B1(\u_core.u_demapper.job_slots[0] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _07096_ (
    .Y(_03166_),
    .A(_03165_)
  );
  sg13g2_a22oi_1 _07097_ (
    .Y(_03167_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[1] ),
    .B1(\u_core.u_demapper.job_slots[1] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07098_ (
    .Y(_03168_),
    .A(_03167_)
  );
  sg13g2_a22oi_1 _07099_ (
    .Y(_03169_),
    .A1(_01520_),
    .A2(\u_core.u_demapper.look_slots[2] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07100_ (
    .Y(_03170_),
    .A(_03169_)
  );
  sg13g2_buf_2 _07101_ (
    .X(_03171_),
    .A(_01469_)
  );
  sg13g2_a22oi_1 _07102_ (
    .Y(_03172_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[3] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07103_ (
    .Y(_03173_),
    .A(_03172_)
  );
  sg13g2_buf_2 _07104_ (
    .X(_03174_),
    .A(_01471_)
  );
  sg13g2_a22oi_1 _07105_ (
    .Y(_03175_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[4] ),
    .B1(\u_core.u_demapper.job_slots[4] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07106_ (
    .Y(_03176_),
    .A(_03175_)
  );
  sg13g2_a22oi_1 _07107_ (
    .Y(_03177_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[5] ),
    .B1(\u_core.u_demapper.job_slots[5] ),
    .B2(_01487_)
  );
  sg13g2_inv_1 _07108_ (
    .Y(_03178_),
    .A(_03177_)
  );
  sg13g2_a22oi_1 _07109_ (
    .Y(_03179_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[6] ),
    .B1(\u_core.u_demapper.job_slots[6] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _07110_ (
    .Y(_03180_),
    .A(_03179_)
  );
  sg13g2_a22oi_1 _07111_ (
    .Y(_03181_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[7] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07112_ (
    .Y(_03182_),
    .A(_03181_)
  );
  sg13g2_a22oi_1 _07113_ (
    .Y(_03183_),
    .A1(_01520_),
    .A2(\u_core.u_demapper.look_slots[8] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07114_ (
    .Y(_03184_),
    .A(_03183_)
  );
  sg13g2_a22oi_1 _07115_ (
    .Y(_03185_),
    .A1(_01514_),
    .A2(\u_core.u_demapper.look_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[9] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _07116_ (
    .Y(_03186_),
    .A(_03185_)
  );
  sg13g2_a22oi_1 _07117_ (
    .Y(_03187_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[10] ),
    .B1(\u_core.u_demapper.job_slots[10] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07118_ (
    .Y(_03188_),
    .A(_03187_)
  );
  sg13g2_inv_1 _07119_ (
    .Y(_03189_),
    .A(\u_core.u_demapper.job_slots[11] )
  );
  sg13g2_inv_1 _07120_ (
    .Y(_03190_),
    .A(_03189_)
  );
  sg13g2_a22oi_1 _07121_ (
    .Y(_03191_),
    .A1(_01477_),
    .A2(\u_core.u_demapper.look_slots[11] ),
    .B1(\u_core.u_demapper.job_slots[11] ),
    .B2(_01468_)
  );
  sg13g2_inv_1 _07122_ (
    .Y(_03192_),
    .A(_03191_)
  );
  sg13g2_inv_1 _07123_ (
    .Y(_03193_),
    .A(\u_core.u_demapper.job_slots[12] )
  );
  sg13g2_inv_1 _07124_ (
    .Y(_03194_),
    .A(_03193_)
  );
  sg13g2_a22oi_1 _07125_ (
    .Y(_03195_),
    .A1(_01486_),
    .A2(\u_core.u_demapper.look_slots[12] ),
    .B1(_03194_),
    .B2(_01487_)
  );
  sg13g2_inv_1 _07126_ (
    .Y(_03196_),
    .A(_03195_)
  );
  sg13g2_a22oi_1 _07127_ (
    .Y(_03197_),
    .A1(_01486_),
    .A2(\u_core.u_demapper.look_slots[13] ),
    .B1(\u_core.u_demapper.job_slots[13] ),
    .B2(_01476_)
  );
  sg13g2_inv_1 _07128_ (
    .Y(_03198_),
    .A(_03197_)
  );
  sg13g2_a22oi_1 _07129_ (
    .Y(_03199_),
    .A1(_01520_),
    .A2(\u_core.u_demapper.look_slots[14] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07130_ (
    .Y(_03200_),
    .A(_03199_)
  );
  sg13g2_a22oi_1 _07131_ (
    .Y(_03201_),
    .A1(_01486_),
    .A2(\u_core.u_demapper.look_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[15] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07132_ (
    .Y(_03202_),
    .A(_03201_)
  );
  sg13g2_a22oi_1 _07133_ (
    .Y(_03203_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[16] ),
    .B1(\u_core.u_demapper.job_slots[16] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07134_ (
    .Y(_03204_),
    .A(_03203_)
  );
  sg13g2_a22oi_1 _07135_ (
    .Y(_03205_),
    .A1(_01477_),
    .A2(\u_core.u_demapper.look_slots[17] ),
    .B1(\u_core.u_demapper.job_slots[17] ),
    .B2(_01487_)
  );
  sg13g2_inv_1 _07136_ (
    .Y(_03206_),
    .A(_03205_)
  );
  sg13g2_a22oi_1 _07137_ (
    .Y(_03207_),
    .A1(_01486_),
    .A2(\u_core.u_demapper.look_slots[18] ),
    .B1(\u_core.u_demapper.job_slots[18] ),
    .B2(_01476_)
  );
  sg13g2_inv_1 _07138_ (
    .Y(_03208_),
    .A(_03207_)
  );
  sg13g2_a22oi_1 _07139_ (
    .Y(_03209_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[19] ),
    .B1(\u_core.u_demapper.job_slots[19] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _07140_ (
    .Y(_03210_),
    .A(_03209_)
  );
  sg13g2_a22oi_1 _07141_ (
    .Y(_03211_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[20] ),
    .B1(\u_core.u_demapper.job_slots[20] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07142_ (
    .Y(_03212_),
    .A(_03211_)
  );
  sg13g2_a22oi_1 _07143_ (
    .Y(_03213_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[21] ),
    .B1(\u_core.u_demapper.job_slots[21] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _07144_ (
    .Y(_03214_),
    .A(_03213_)
  );
  sg13g2_a22oi_1 _07145_ (
    .Y(_03215_),
    .A1(_01520_),
    .A2(\u_core.u_demapper.look_slots[22] ),
    .B1(\u_core.u_demapper.job_slots[22] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07146_ (
    .Y(_03216_),
    .A(_03215_)
  );
  sg13g2_a22oi_1 _07147_ (
    .Y(_03217_),
    .A1(_01477_),
    .A2(\u_core.u_demapper.look_slots[23] ),
    .B1(\u_core.u_demapper.job_slots[23] ),
    .B2(_01478_)
  );
  sg13g2_inv_1 _07148_ (
    .Y(_03218_),
    .A(_03217_)
  );
  sg13g2_a22oi_1 _07149_ (
    .Y(_03219_),
    .A1(_01486_),
    .A2(\u_core.u_demapper.look_slots[24] ),
    .B1(\u_core.u_demapper.job_slots[24] ),
    .B2(_01487_)
  );
  sg13g2_inv_1 _07150_ (
    .Y(_03220_),
    .A(_03219_)
  );
  sg13g2_a22oi_1 _07151_ (
    .Y(_03221_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[25] ),
    .B2(_01515_)
  );
  sg13g2_inv_1 _07152_ (
    .Y(_03222_),
    .A(_03221_)
  );
  sg13g2_a22oi_1 _07153_ (
    .Y(_03223_),
    .A1(_01520_),
    .A2(\u_core.u_demapper.look_slots[26] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07154_ (
    .Y(_03224_),
    .A(_03223_)
  );
  sg13g2_a22oi_1 _07155_ (
    .Y(_03225_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[27] ),
    .B1(\u_core.u_demapper.job_slots[27] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _07156_ (
    .Y(_03226_),
    .A(_03225_)
  );
  sg13g2_a22oi_1 _07157_ (
    .Y(_03227_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[28] ),
    .B1(\u_core.u_demapper.job_slots[28] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07158_ (
    .Y(_03228_),
    .A(_03227_)
  );
  sg13g2_a22oi_1 _07159_ (
    .Y(_03229_),
    .A1(_01477_),
    .A2(\u_core.u_demapper.look_slots[29] ),
    .B1(\u_core.u_demapper.job_slots[29] ),
    .B2(_01516_)
  );
  sg13g2_inv_1 _07160_ (
    .Y(_03230_),
    .A(_03229_)
  );
  sg13g2_a22oi_1 _07161_ (
    .Y(_03231_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_slots[30] ),
    .B1(\u_core.u_demapper.job_slots[30] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07162_ (
    .Y(_03232_),
    .A(_03231_)
  );
  sg13g2_a22oi_1 _07163_ (
    .Y(_03233_),
    .A1(_01509_),
    .A2(\u_core.u_demapper.look_slots[31] ),
    .B1(\u_core.u_demapper.job_slots[31] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _07164_ (
    .Y(_03234_),
    .A(_03233_)
  );
  sg13g2_a22oi_1 _07165_ (
    .Y(_03235_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_slots[32] ),
    .B1(\u_core.u_demapper.job_slots[32] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07166_ (
    .Y(_03236_),
    .A(_03235_)
  );
  sg13g2_a22oi_1 _07167_ (
    .Y(_03237_),
    .A1(_03171_),
    .A2(\u_core.u_demapper.look_slots[33] ),
    .B1(\u_core.u_demapper.job_slots[33] ),
    .B2(_01510_)
  );
  sg13g2_inv_1 _07168_ (
    .Y(_03238_),
    .A(_03237_)
  );
  sg13g2_a22oi_1 _07169_ (
    .Y(_03239_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_slots[34] ),
    .B1(\u_core.u_demapper.job_slots[34] ),
    .B2(_03174_)
  );
  sg13g2_inv_1 _07170_ (
    .Y(_03240_),
    .A(_03239_)
  );
  sg13g2_a22oi_1 _07171_ (
    .Y(_03241_),
    .A1(_01467_),
    .A2(\u_core.u_demapper.look_slots[35] ),
    .B1(\u_core.u_demapper.job_slots[35] ),
    .B2(_01476_)
  );
  sg13g2_inv_1 _07172_ (
    .Y(_03242_),
    .A(_03241_)
  );
  sg13g2_inv_1 _07173_ (
    .Y(_03243_),
    .A(\u_core.u_demapper.job_slots[5] )
  );
  sg13g2_inv_1 _07174_ (
    .Y(_03244_),
    .A(_03243_)
  );
  sg13g2_inv_1 _07175_ (
    .Y(_03245_),
    .A(\u_core.u_demapper.job_slots[0] )
  );
  sg13g2_inv_1 _07176_ (
    .Y(_03246_),
    .A(_03245_)
  );
  sg13g2_a22oi_1 _07177_ (
    .Y(_03247_),
    .A1(_00845_),
    .A2(\u_core.u_demapper.job_slots[1] ),
    .B1(_03246_),
    .B2(_00846_)
  );
  sg13g2_inv_1 _07178_ (
    .Y(_03248_),
    .A(\u_core.u_demapper.job_slots[2] )
  );
  sg13g2_inv_1 _07179_ (
    .Y(_03249_),
    .A(\u_core.u_demapper.job_slots[1] )
  );
  sg13g2_a22oi_1 _07180_ (
    .Y(_03250_),
    .A1(_03248_),
    .A2(\u_core.u_demapper.job_slots[32] ),
    .B1(\u_core.u_demapper.job_slots[31] ),
    .B2(_03249_)
  );
  sg13g2_inv_1 _07181_ (
    .Y(_03251_),
    .A(_03250_)
  );
  sg13g2_a22oi_1 _07182_ (
    .Y(_03252_),
    .A1(_00852_),
    .A2(\u_core.u_demapper.job_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_00853_)
  );
  sg13g2_o21ai_1 _07183_ (
    .Y(_03253_),
    .A1(_03247_),
    .A2(_03251_),
    .B1(_03252_)
  );
  sg13g2_inv_1 _07184_ (
    .Y(_03254_),
    .A(\u_core.u_demapper.job_slots[3] )
  );
  sg13g2_inv_1 _07185_ (
    .Y(_03255_),
    .A(\u_core.u_demapper.job_slots[4] )
  );
  sg13g2_a22oi_1 _07186_ (
    .Y(_03256_),
    .A1(_03254_),
    .A2(\u_core.u_demapper.job_slots[33] ),
    .B1(\u_core.u_demapper.job_slots[34] ),
    .B2(_03255_)
  );
  sg13g2_and2_1 _07187_ (
    .X(_03257_),
    .A(_03253_),
    .B(_03256_)
  );
  sg13g2_a221oi_1 _07188_ (
    .Y(_03258_),
    .A1(_00844_),
    .A2(_03244_),
    .B1(_00859_),
    .B2(\u_core.u_demapper.job_slots[4] ),
    .C1(_03257_)
  );
  sg13g2_nor2_1 _07189_ (
    .Y(_03259_),
    .A(_01559_),
    .B(_03258_)
  );
  sg13g2_nand2_1 _07190_ (
    .Y(_03260_),
    .A(_03243_),
    .B(\u_core.u_demapper.job_slots[35] )
  );
  sg13g2_nand2_1 _07191_ (
    .Y(_03261_),
    .A(_03259_),
    .B(_03260_)
  );
  sg13g2_o21ai_1 _07192_ (
    .Y(_03262_),
    .A1(\u_core.u_demapper.job_k[0] ),
    .A2(\u_core.u_demapper.job_k[1] ),
    .B1(\u_core.u_demapper.job_k[2] )
  );
  sg13g2_nor2_1 _07193_ (
    .Y(_03263_),
    .A(\u_core.u_demapper.job_slots[5] ),
    .B(_00843_)
  );
  sg13g2_inv_1 _07194_ (
    .Y(_03264_),
    .A(\u_core.u_demapper.job_slots[24] )
  );
  sg13g2_a22oi_1 _07195_ (
    .Y(_03265_),
    .A1(_00849_),
    .A2(\u_core.u_demapper.job_slots[1] ),
    .B1(_03246_),
    .B2(_03264_)
  );
  sg13g2_a22oi_1 _07196_ (
    .Y(_03266_),
    .A1(_03249_),
    .A2(\u_core.u_demapper.job_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_03248_)
  );
  sg13g2_inv_1 _07197_ (
    .Y(_03267_),
    .A(_03266_)
  );
  sg13g2_a22oi_1 _07198_ (
    .Y(_03268_),
    .A1(_00848_),
    .A2(\u_core.u_demapper.job_slots[2] ),
    .B1(\u_core.u_demapper.job_slots[3] ),
    .B2(_00857_)
  );
  sg13g2_o21ai_1 _07199_ (
    .Y(_03269_),
    .A1(_03265_),
    .A2(_03267_),
    .B1(_03268_)
  );
  sg13g2_a22oi_1 _07200_ (
    .Y(_03270_),
    .A1(_03254_),
    .A2(\u_core.u_demapper.job_slots[27] ),
    .B1(\u_core.u_demapper.job_slots[28] ),
    .B2(_03255_)
  );
  sg13g2_nor2_1 _07201_ (
    .Y(_03271_),
    .A(_03243_),
    .B(\u_core.u_demapper.job_slots[29] )
  );
  sg13g2_a221oi_1 _07202_ (
    .Y(_03272_),
    .A1(\u_core.u_demapper.job_slots[4] ),
    .A2(_00856_),
    .B1(_03269_),
    .B2(_03270_),
    .C1(_03271_)
  );
  sg13g2_nor3_1 _07203_ (
    .Y(_03273_),
    .A(_03262_),
    .B(_03263_),
    .C(_03272_)
  );
  sg13g2_inv_1 _07204_ (
    .Y(_03274_),
    .A(\u_core.u_demapper.job_slots[23] )
  );
  sg13g2_nor2_1 _07205_ (
    .Y(_03275_),
    .A(_03244_),
    .B(_03274_)
  );
  sg13g2_inv_1 _07206_ (
    .Y(_03276_),
    .A(\u_core.u_demapper.job_slots[18] )
  );
  sg13g2_a22oi_1 _07207_ (
    .Y(_03277_),
    .A1(_01561_),
    .A2(\u_core.u_demapper.job_slots[1] ),
    .B1(\u_core.u_demapper.job_slots[0] ),
    .B2(_03276_)
  );
  sg13g2_a22oi_1 _07208_ (
    .Y(_03278_),
    .A1(_03248_),
    .A2(\u_core.u_demapper.job_slots[20] ),
    .B1(\u_core.u_demapper.job_slots[19] ),
    .B2(_03249_)
  );
  sg13g2_inv_1 _07209_ (
    .Y(_03279_),
    .A(_03278_)
  );
  sg13g2_a22oi_1 _07210_ (
    .Y(_03280_),
    .A1(_01568_),
    .A2(\u_core.u_demapper.job_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_01562_)
  );
  sg13g2_o21ai_1 _07211_ (
    .Y(_03281_),
    .A1(_03277_),
    .A2(_03279_),
    .B1(_03280_)
  );
  sg13g2_a22oi_1 _07212_ (
    .Y(_03282_),
    .A1(_03254_),
    .A2(\u_core.u_demapper.job_slots[21] ),
    .B1(\u_core.u_demapper.job_slots[22] ),
    .B2(_03255_)
  );
  sg13g2_nor2_1 _07213_ (
    .Y(_03283_),
    .A(_03255_),
    .B(\u_core.u_demapper.job_slots[22] )
  );
  sg13g2_a221oi_1 _07214_ (
    .Y(_03284_),
    .A1(_03281_),
    .A2(_03282_),
    .B1(_03274_),
    .B2(_03244_),
    .C1(_03283_)
  );
  sg13g2_nor3_1 _07215_ (
    .Y(_03285_),
    .A(_01544_),
    .B(_03275_),
    .C(_03284_)
  );
  sg13g2_nor2_1 _07216_ (
    .Y(_03286_),
    .A(\u_core.u_demapper.job_k[1] ),
    .B(\u_core.u_demapper.job_k[2] )
  );
  sg13g2_nor2_1 _07217_ (
    .Y(_03287_),
    .A(\u_core.u_demapper.job_slots[5] ),
    .B(_03189_)
  );
  sg13g2_inv_1 _07218_ (
    .Y(_03288_),
    .A(\u_core.u_demapper.job_slots[10] )
  );
  sg13g2_inv_1 _07219_ (
    .Y(_03289_),
    .A(\u_core.u_demapper.job_slots[7] )
  );
  sg13g2_inv_1 _07220_ (
    .Y(_03290_),
    .A(\u_core.u_demapper.job_slots[6] )
  );
  sg13g2_a22oi_1 _07221_ (
    .Y(_03291_),
    .A1(_03289_),
    .A2(\u_core.u_demapper.job_slots[1] ),
    .B1(\u_core.u_demapper.job_slots[0] ),
    .B2(_03290_)
  );
  sg13g2_a22oi_1 _07222_ (
    .Y(_03292_),
    .A1(_03249_),
    .A2(\u_core.u_demapper.job_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_03248_)
  );
  sg13g2_inv_1 _07223_ (
    .Y(_03293_),
    .A(_03292_)
  );
  sg13g2_inv_1 _07224_ (
    .Y(_03294_),
    .A(\u_core.u_demapper.job_slots[9] )
  );
  sg13g2_inv_1 _07225_ (
    .Y(_03295_),
    .A(\u_core.u_demapper.job_slots[8] )
  );
  sg13g2_a22oi_1 _07226_ (
    .Y(_03296_),
    .A1(_03294_),
    .A2(\u_core.u_demapper.job_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_03295_)
  );
  sg13g2_o21ai_1 _07227_ (
    .Y(_03297_),
    .A1(_03291_),
    .A2(_03293_),
    .B1(_03296_)
  );
  sg13g2_a22oi_1 _07228_ (
    .Y(_03298_),
    .A1(_03254_),
    .A2(\u_core.u_demapper.job_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[10] ),
    .B2(_03255_)
  );
  sg13g2_nor2_1 _07229_ (
    .Y(_03299_),
    .A(_03243_),
    .B(_03190_)
  );
  sg13g2_a221oi_1 _07230_ (
    .Y(_03300_),
    .A1(_03288_),
    .A2(\u_core.u_demapper.job_slots[4] ),
    .B1(_03297_),
    .B2(_03298_),
    .C1(_03299_)
  );
  sg13g2_nor3_1 _07231_ (
    .Y(_03301_),
    .A(_03286_),
    .B(_03287_),
    .C(_03300_)
  );
  sg13g2_a21oi_1 _07232_ (
    .Y(_03302_),
    .A1(\u_core.u_demapper.job_k[1] ),
    .A2(\u_core.u_demapper.job_k[0] ),
    .B1(_01545_)
  );
  sg13g2_inv_1 _07233_ (
    .Y(_03303_),
    .A(\u_core.u_demapper.job_slots[17] )
  );
  sg13g2_nor2_1 _07234_ (
    .Y(_03304_),
    .A(\u_core.u_demapper.job_slots[5] ),
    .B(_03303_)
  );
  sg13g2_inv_1 _07235_ (
    .Y(_03305_),
    .A(\u_core.u_demapper.job_slots[16] )
  );
  sg13g2_inv_1 _07236_ (
    .Y(_03306_),
    .A(\u_core.u_demapper.job_slots[13] )
  );
  sg13g2_a22oi_1 _07237_ (
    .Y(_03307_),
    .A1(_03306_),
    .A2(\u_core.u_demapper.job_slots[1] ),
    .B1(\u_core.u_demapper.job_slots[0] ),
    .B2(_03193_)
  );
  sg13g2_a22oi_1 _07238_ (
    .Y(_03308_),
    .A1(_03249_),
    .A2(\u_core.u_demapper.job_slots[13] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_03248_)
  );
  sg13g2_inv_1 _07239_ (
    .Y(_03309_),
    .A(_03308_)
  );
  sg13g2_inv_1 _07240_ (
    .Y(_03310_),
    .A(\u_core.u_demapper.job_slots[15] )
  );
  sg13g2_inv_1 _07241_ (
    .Y(_03311_),
    .A(\u_core.u_demapper.job_slots[14] )
  );
  sg13g2_a22oi_1 _07242_ (
    .Y(_03312_),
    .A1(_03310_),
    .A2(\u_core.u_demapper.job_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_03311_)
  );
  sg13g2_o21ai_1 _07243_ (
    .Y(_03313_),
    .A1(_03307_),
    .A2(_03309_),
    .B1(_03312_)
  );
  sg13g2_a22oi_1 _07244_ (
    .Y(_03314_),
    .A1(_03254_),
    .A2(\u_core.u_demapper.job_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[16] ),
    .B2(_03255_)
  );
  sg13g2_and2_1 _07245_ (
    .X(_03315_),
    .A(\u_core.u_demapper.job_slots[16] ),
    .B(_01567_)
  );
  sg13g2_nor2_1 _07246_ (
    .Y(_03316_),
    .A(_03243_),
    .B(\u_core.u_demapper.job_slots[17] )
  );
  sg13g2_a221oi_1 _07247_ (
    .Y(_03317_),
    .A1(_03313_),
    .A2(_03314_),
    .B1(\u_core.u_demapper.job_slots[4] ),
    .B2(_03305_),
    .C1(_03316_)
  );
  sg13g2_nor3_1 _07248_ (
    .Y(_03318_),
    .A(_03302_),
    .B(_03304_),
    .C(_03317_)
  );
  sg13g2_or2_1 _07249_ (
    .X(_03319_),
    .A(_03301_),
    .B(_03318_)
  );
  sg13g2_and2_1 _07250_ (
    .X(_03320_),
    .A(_03301_),
    .B(_03318_)
  );
  sg13g2_nand2b_1 _07251_ (
    .Y(_03321_),
    .A_N(_03320_),
    .B(_03319_)
  );
  sg13g2_xnor2_1 _07252_ (
    .Y(_03322_),
    .A(_03285_),
    .B(_03321_)
  );
  sg13g2_nand2_1 _07253_ (
    .Y(_03323_),
    .A(_03322_),
    .B(_03273_)
  );
  sg13g2_o21ai_1 _07254_ (
    .Y(_03324_),
    .A1(_03273_),
    .A2(_03322_),
    .B1(_03323_)
  );
  sg13g2_xnor2_1 _07255_ (
    .Y(_03325_),
    .A(_03261_),
    .B(_03324_)
  );
  sg13g2_inv_1 _07256_ (
    .Y(_03326_),
    .A(\u_core.u_demapper.look_rank[0] )
  );
  sg13g2_a22oi_1 _07257_ (
    .Y(_03327_),
    .A1(_03325_),
    .A2(_01478_),
    .B1(_03326_),
    .B2(_01467_)
  );
  sg13g2_o21ai_1 _07258_ (
    .Y(_03328_),
    .A1(_03285_),
    .A2(_03320_),
    .B1(_03319_)
  );
  sg13g2_o21ai_1 _07259_ (
    .Y(_03329_),
    .A1(_03261_),
    .A2(_03324_),
    .B1(_03323_)
  );
  sg13g2_xnor2_1 _07260_ (
    .Y(_03330_),
    .A(_03328_),
    .B(_03329_)
  );
  sg13g2_a22oi_1 _07261_ (
    .Y(_03331_),
    .A1(_03330_),
    .A2(_01468_),
    .B1(\u_core.u_demapper.look_rank[1] ),
    .B2(_01467_)
  );
  sg13g2_inv_1 _07262_ (
    .Y(_03332_),
    .A(_03331_)
  );
  sg13g2_nor2_1 _07263_ (
    .Y(_03333_),
    .A(_01513_),
    .B(_03328_)
  );
  sg13g2_a22oi_1 _07264_ (
    .Y(_03334_),
    .A1(_03329_),
    .A2(_03333_),
    .B1(\u_core.u_demapper.look_rank[2] ),
    .B2(_01513_)
  );
  sg13g2_inv_1 _07265_ (
    .Y(_03335_),
    .A(_03334_)
  );
  sg13g2_nand2_1 _07266_ (
    .Y(_03336_),
    .A(_03189_),
    .B(\u_core.u_demapper.job_slots[35] )
  );
  sg13g2_inv_1 _07267_ (
    .Y(_03337_),
    .A(_03336_)
  );
  sg13g2_inv_1 _07268_ (
    .Y(_03338_),
    .A(_03290_)
  );
  sg13g2_a22oi_1 _07269_ (
    .Y(_03339_),
    .A1(_00845_),
    .A2(\u_core.u_demapper.job_slots[7] ),
    .B1(_03338_),
    .B2(_00846_)
  );
  sg13g2_a22oi_1 _07270_ (
    .Y(_03340_),
    .A1(_03289_),
    .A2(\u_core.u_demapper.job_slots[31] ),
    .B1(\u_core.u_demapper.job_slots[32] ),
    .B2(_03295_)
  );
  sg13g2_inv_1 _07271_ (
    .Y(_03341_),
    .A(_03340_)
  );
  sg13g2_a22oi_1 _07272_ (
    .Y(_03342_),
    .A1(_00852_),
    .A2(\u_core.u_demapper.job_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_00853_)
  );
  sg13g2_o21ai_1 _07273_ (
    .Y(_03343_),
    .A1(_03339_),
    .A2(_03341_),
    .B1(_03342_)
  );
  sg13g2_a22oi_1 _07274_ (
    .Y(_03344_),
    .A1(_03288_),
    .A2(\u_core.u_demapper.job_slots[34] ),
    .B1(\u_core.u_demapper.job_slots[33] ),
    .B2(_03294_)
  );
  sg13g2_and2_1 _07275_ (
    .X(_03345_),
    .A(_03343_),
    .B(_03344_)
  );
  sg13g2_a221oi_1 _07276_ (
    .Y(_03346_),
    .A1(_00844_),
    .A2(_03190_),
    .B1(_00859_),
    .B2(\u_core.u_demapper.job_slots[10] ),
    .C1(_03345_)
  );
  sg13g2_nor2_1 _07277_ (
    .Y(_03347_),
    .A(_03190_),
    .B(_00843_)
  );
  sg13g2_a22oi_1 _07278_ (
    .Y(_03348_),
    .A1(_00849_),
    .A2(\u_core.u_demapper.job_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[6] ),
    .B2(_03264_)
  );
  sg13g2_a22oi_1 _07279_ (
    .Y(_03349_),
    .A1(_03289_),
    .A2(\u_core.u_demapper.job_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_03295_)
  );
  sg13g2_inv_1 _07280_ (
    .Y(_03350_),
    .A(_03349_)
  );
  sg13g2_a22oi_1 _07281_ (
    .Y(_03351_),
    .A1(_00857_),
    .A2(\u_core.u_demapper.job_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_00848_)
  );
  sg13g2_o21ai_1 _07282_ (
    .Y(_03352_),
    .A1(_03348_),
    .A2(_03350_),
    .B1(_03351_)
  );
  sg13g2_a22oi_1 _07283_ (
    .Y(_03353_),
    .A1(_03288_),
    .A2(\u_core.u_demapper.job_slots[28] ),
    .B1(\u_core.u_demapper.job_slots[27] ),
    .B2(_03294_)
  );
  sg13g2_nor2_1 _07284_ (
    .Y(_03354_),
    .A(_03288_),
    .B(\u_core.u_demapper.job_slots[28] )
  );
  sg13g2_a221oi_1 _07285_ (
    .Y(_03355_),
    .A1(_03352_),
    .A2(_03353_),
    .B1(_00843_),
    .B2(_03190_),
    .C1(_03354_)
  );
  sg13g2_nor3_1 _07286_ (
    .Y(_03356_),
    .A(_03262_),
    .B(_03347_),
    .C(_03355_)
  );
  sg13g2_a22oi_1 _07287_ (
    .Y(_03357_),
    .A1(_01561_),
    .A2(\u_core.u_demapper.job_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[6] ),
    .B2(_03276_)
  );
  sg13g2_a22oi_1 _07288_ (
    .Y(_03358_),
    .A1(_03295_),
    .A2(\u_core.u_demapper.job_slots[20] ),
    .B1(\u_core.u_demapper.job_slots[19] ),
    .B2(_03289_)
  );
  sg13g2_inv_1 _07289_ (
    .Y(_03359_),
    .A(_03358_)
  );
  sg13g2_a22oi_1 _07290_ (
    .Y(_03360_),
    .A1(_01568_),
    .A2(\u_core.u_demapper.job_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_01562_)
  );
  sg13g2_o21ai_1 _07291_ (
    .Y(_03361_),
    .A1(_03357_),
    .A2(_03359_),
    .B1(_03360_)
  );
  sg13g2_a22oi_1 _07292_ (
    .Y(_03362_),
    .A1(_03288_),
    .A2(\u_core.u_demapper.job_slots[22] ),
    .B1(\u_core.u_demapper.job_slots[21] ),
    .B2(_03294_)
  );
  sg13g2_nor2b_1 _07293_ (
    .Y(_03363_),
    .A(_03288_),
    .B_N(_01567_)
  );
  sg13g2_a221oi_1 _07294_ (
    .Y(_03364_),
    .A1(_03190_),
    .A2(_03274_),
    .B1(_03361_),
    .B2(_03362_),
    .C1(_03363_)
  );
  sg13g2_nand2_1 _07295_ (
    .Y(_03365_),
    .A(_03189_),
    .B(\u_core.u_demapper.job_slots[23] )
  );
  sg13g2_nand3b_1 _07296_ (
    .Y(_03366_),
    .A_N(_03364_),
    .B(_03365_),
    .C(\u_core.u_demapper.job_k[2] )
  );
  sg13g2_nor2_1 _07297_ (
    .Y(_03367_),
    .A(_03190_),
    .B(_03303_)
  );
  sg13g2_a22oi_1 _07298_ (
    .Y(_03368_),
    .A1(_03306_),
    .A2(\u_core.u_demapper.job_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[6] ),
    .B2(_03193_)
  );
  sg13g2_a22oi_1 _07299_ (
    .Y(_03369_),
    .A1(_03289_),
    .A2(\u_core.u_demapper.job_slots[13] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_03295_)
  );
  sg13g2_inv_1 _07300_ (
    .Y(_03370_),
    .A(_03369_)
  );
  sg13g2_a22oi_1 _07301_ (
    .Y(_03371_),
    .A1(_03310_),
    .A2(\u_core.u_demapper.job_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_03311_)
  );
  sg13g2_o21ai_1 _07302_ (
    .Y(_03372_),
    .A1(_03368_),
    .A2(_03370_),
    .B1(_03371_)
  );
  sg13g2_a22oi_1 _07303_ (
    .Y(_03373_),
    .A1(_03294_),
    .A2(\u_core.u_demapper.job_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[16] ),
    .B2(_03288_)
  );
  sg13g2_nor2_1 _07304_ (
    .Y(_03374_),
    .A(\u_core.u_demapper.job_slots[16] ),
    .B(_03288_)
  );
  sg13g2_a221oi_1 _07305_ (
    .Y(_03375_),
    .A1(_03372_),
    .A2(_03373_),
    .B1(_03303_),
    .B2(_03190_),
    .C1(_03374_)
  );
  sg13g2_nor3_1 _07306_ (
    .Y(_03376_),
    .A(_03302_),
    .B(_03367_),
    .C(_03375_)
  );
  sg13g2_nand2_1 _07307_ (
    .Y(_03377_),
    .A(_03338_),
    .B(_03245_)
  );
  sg13g2_nand3_1 _07308_ (
    .Y(_03378_),
    .A(_03292_),
    .B(_03298_),
    .C(_03377_)
  );
  sg13g2_a21oi_1 _07309_ (
    .Y(_03379_),
    .A1(_03300_),
    .A2(_03378_),
    .B1(_03287_)
  );
  sg13g2_nor2b_1 _07310_ (
    .Y(_03380_),
    .A(\u_core.u_demapper.job_k[0] ),
    .B_N(_03286_)
  );
  sg13g2_nor2_1 _07311_ (
    .Y(_03381_),
    .A(_03379_),
    .B(_03380_)
  );
  sg13g2_nor2_1 _07312_ (
    .Y(_03382_),
    .A(_03376_),
    .B(_03381_)
  );
  sg13g2_nand2_1 _07313_ (
    .Y(_03383_),
    .A(_03381_),
    .B(_03376_)
  );
  sg13g2_nand2b_1 _07314_ (
    .Y(_03384_),
    .A_N(_03382_),
    .B(_03383_)
  );
  sg13g2_inv_1 _07315_ (
    .Y(_03385_),
    .A(\u_core.u_demapper.look_rank[3] )
  );
  sg13g2_nor3_1 _07316_ (
    .Y(_03386_),
    .A(_01559_),
    .B(_03346_),
    .C(_03337_)
  );
  sg13g2_nor2_1 _07317_ (
    .Y(_03387_),
    .A(_03386_),
    .B(_03356_)
  );
  sg13g2_a21oi_1 _07318_ (
    .Y(_03388_),
    .A1(_03386_),
    .A2(_03356_),
    .B1(_03387_)
  );
  sg13g2_xor2_1 _07319_ (
    .X(_03389_),
    .A(_03366_),
    .B(_03384_)
  );
  sg13g2_xnor2_1 _07320_ (
    .Y(_03390_),
    .A(_03388_),
    .B(_03389_)
  );
  sg13g2_a22oi_1 _07321_ (
    .Y(_03391_),
    .A1(_03390_),
    .A2(_01476_),
    .B1(_03385_),
    .B2(_01486_)
  );
  sg13g2_a21oi_1 _07322_ (
    .Y(_03392_),
    .A1(_03383_),
    .A2(_03366_),
    .B1(_03382_)
  );
  sg13g2_a21oi_1 _07323_ (
    .Y(_03393_),
    .A1(_03386_),
    .A2(_03356_),
    .B1(_03389_)
  );
  sg13g2_nor2_1 _07324_ (
    .Y(_03394_),
    .A(_03387_),
    .B(_03393_)
  );
  sg13g2_xor2_1 _07325_ (
    .X(_03395_),
    .A(_03392_),
    .B(_03394_)
  );
  sg13g2_a22oi_1 _07326_ (
    .Y(_03396_),
    .A1(_03395_),
    .A2(_01468_),
    .B1(\u_core.u_demapper.look_rank[4] ),
    .B2(_01470_)
  );
  sg13g2_inv_1 _07327_ (
    .Y(_03397_),
    .A(_03396_)
  );
  sg13g2_inv_1 _07328_ (
    .Y(_03398_),
    .A(\u_core.u_demapper.look_rank[5] )
  );
  sg13g2_nand3_1 _07329_ (
    .Y(_03399_),
    .A(_03394_),
    .B(_03392_),
    .C(_01516_)
  );
  sg13g2_o21ai_1 _07330_ (
    .Y(_03400_),
    .A1(_03398_),
    .A2(_01478_),
    .B1(_03399_)
  );
  sg13g2_nand2_1 _07331_ (
    .Y(_03401_),
    .A(_03303_),
    .B(\u_core.u_demapper.job_slots[35] )
  );
  sg13g2_inv_1 _07332_ (
    .Y(_03402_),
    .A(_03401_)
  );
  sg13g2_a22oi_1 _07333_ (
    .Y(_03403_),
    .A1(_00845_),
    .A2(\u_core.u_demapper.job_slots[13] ),
    .B1(_03194_),
    .B2(_00862_)
  );
  sg13g2_a22oi_1 _07334_ (
    .Y(_03404_),
    .A1(_03306_),
    .A2(\u_core.u_demapper.job_slots[31] ),
    .B1(\u_core.u_demapper.job_slots[32] ),
    .B2(_03311_)
  );
  sg13g2_inv_1 _07335_ (
    .Y(_03405_),
    .A(_03404_)
  );
  sg13g2_a22oi_1 _07336_ (
    .Y(_03406_),
    .A1(_00852_),
    .A2(\u_core.u_demapper.job_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_00853_)
  );
  sg13g2_o21ai_1 _07337_ (
    .Y(_03407_),
    .A1(_03403_),
    .A2(_03405_),
    .B1(_03406_)
  );
  sg13g2_a22oi_1 _07338_ (
    .Y(_03408_),
    .A1(_03310_),
    .A2(\u_core.u_demapper.job_slots[33] ),
    .B1(\u_core.u_demapper.job_slots[34] ),
    .B2(_03305_)
  );
  sg13g2_and2_1 _07339_ (
    .X(_03409_),
    .A(_03407_),
    .B(_03408_)
  );
  sg13g2_a221oi_1 _07340_ (
    .Y(_03410_),
    .A1(_00844_),
    .A2(\u_core.u_demapper.job_slots[17] ),
    .B1(_00859_),
    .B2(\u_core.u_demapper.job_slots[16] ),
    .C1(_03409_)
  );
  sg13g2_nor3_1 _07341_ (
    .Y(_03411_),
    .A(_01559_),
    .B(_03402_),
    .C(_03410_)
  );
  sg13g2_nand2_1 _07342_ (
    .Y(_03412_),
    .A(_03303_),
    .B(\u_core.u_demapper.job_slots[29] )
  );
  sg13g2_inv_1 _07343_ (
    .Y(_03413_),
    .A(_03412_)
  );
  sg13g2_a22oi_1 _07344_ (
    .Y(_03414_),
    .A1(_00849_),
    .A2(\u_core.u_demapper.job_slots[13] ),
    .B1(_03194_),
    .B2(_03264_)
  );
  sg13g2_a22oi_1 _07345_ (
    .Y(_03415_),
    .A1(_03306_),
    .A2(\u_core.u_demapper.job_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_03311_)
  );
  sg13g2_inv_1 _07346_ (
    .Y(_03416_),
    .A(_03415_)
  );
  sg13g2_a22oi_1 _07347_ (
    .Y(_03417_),
    .A1(_00857_),
    .A2(\u_core.u_demapper.job_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_00848_)
  );
  sg13g2_o21ai_1 _07348_ (
    .Y(_03418_),
    .A1(_03414_),
    .A2(_03416_),
    .B1(_03417_)
  );
  sg13g2_a22oi_1 _07349_ (
    .Y(_03419_),
    .A1(_03305_),
    .A2(\u_core.u_demapper.job_slots[28] ),
    .B1(\u_core.u_demapper.job_slots[27] ),
    .B2(_03310_)
  );
  sg13g2_nor2b_1 _07350_ (
    .Y(_03420_),
    .A(_03305_),
    .B_N(_00856_)
  );
  sg13g2_a221oi_1 _07351_ (
    .Y(_03421_),
    .A1(\u_core.u_demapper.job_slots[17] ),
    .A2(_00843_),
    .B1(_03418_),
    .B2(_03419_),
    .C1(_03420_)
  );
  sg13g2_nor3_1 _07352_ (
    .Y(_03422_),
    .A(_03262_),
    .B(_03413_),
    .C(_03421_)
  );
  sg13g2_a22oi_1 _07353_ (
    .Y(_03423_),
    .A1(_01561_),
    .A2(\u_core.u_demapper.job_slots[13] ),
    .B1(_03194_),
    .B2(_03276_)
  );
  sg13g2_a22oi_1 _07354_ (
    .Y(_03424_),
    .A1(_03306_),
    .A2(\u_core.u_demapper.job_slots[19] ),
    .B1(\u_core.u_demapper.job_slots[20] ),
    .B2(_03311_)
  );
  sg13g2_inv_1 _07355_ (
    .Y(_03425_),
    .A(_03424_)
  );
  sg13g2_a22oi_1 _07356_ (
    .Y(_03426_),
    .A1(_01568_),
    .A2(\u_core.u_demapper.job_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[14] ),
    .B2(_01562_)
  );
  sg13g2_o21ai_1 _07357_ (
    .Y(_03427_),
    .A1(_03423_),
    .A2(_03425_),
    .B1(_03426_)
  );
  sg13g2_a22oi_1 _07358_ (
    .Y(_03428_),
    .A1(_03305_),
    .A2(\u_core.u_demapper.job_slots[22] ),
    .B1(\u_core.u_demapper.job_slots[21] ),
    .B2(_03310_)
  );
  sg13g2_a221oi_1 _07359_ (
    .Y(_03429_),
    .A1(\u_core.u_demapper.job_slots[17] ),
    .A2(_03274_),
    .B1(_03427_),
    .B2(_03428_),
    .C1(_03315_)
  );
  sg13g2_nand2_1 _07360_ (
    .Y(_03430_),
    .A(_03303_),
    .B(\u_core.u_demapper.job_slots[23] )
  );
  sg13g2_nand3b_1 _07361_ (
    .Y(_03431_),
    .A_N(_03429_),
    .B(_03430_),
    .C(_01545_)
  );
  sg13g2_or2_1 _07362_ (
    .X(_03432_),
    .A(_03246_),
    .B(_03193_)
  );
  sg13g2_nand3_1 _07363_ (
    .Y(_03433_),
    .A(_03314_),
    .B(_03308_),
    .C(_03432_)
  );
  sg13g2_a21oi_1 _07364_ (
    .Y(_03434_),
    .A1(_03317_),
    .A2(_03433_),
    .B1(_03304_)
  );
  sg13g2_nor2_1 _07365_ (
    .Y(_03435_),
    .A(_03380_),
    .B(_03434_)
  );
  sg13g2_o21ai_1 _07366_ (
    .Y(_03436_),
    .A1(_03338_),
    .A2(_03193_),
    .B1(_03373_)
  );
  sg13g2_o21ai_1 _07367_ (
    .Y(_03437_),
    .A1(_03370_),
    .A2(_03436_),
    .B1(_03375_)
  );
  sg13g2_inv_1 _07368_ (
    .Y(_03438_),
    .A(_03367_)
  );
  sg13g2_a21oi_1 _07369_ (
    .Y(_03439_),
    .A1(_03437_),
    .A2(_03438_),
    .B1(_03286_)
  );
  sg13g2_nor2_1 _07370_ (
    .Y(_03440_),
    .A(_03435_),
    .B(_03439_)
  );
  sg13g2_nand2_1 _07371_ (
    .Y(_03441_),
    .A(_03439_),
    .B(_03435_)
  );
  sg13g2_nand2b_1 _07372_ (
    .Y(_03442_),
    .A_N(_03440_),
    .B(_03441_)
  );
  sg13g2_a21oi_1 _07373_ (
    .Y(_03443_),
    .A1(_03441_),
    .A2(_03431_),
    .B1(_03440_)
  );
  sg13g2_a22oi_1 _07374_ (
    .Y(_03444_),
    .A1(_03431_),
    .A2(_03442_),
    .B1(_03441_),
    .B2(_03443_)
  );
  sg13g2_xor2_1 _07375_ (
    .X(_03445_),
    .A(_03444_),
    .B(_03422_)
  );
  sg13g2_xnor2_1 _07376_ (
    .Y(_03446_),
    .A(_03411_),
    .B(_03445_)
  );
  sg13g2_inv_1 _07377_ (
    .Y(_03447_),
    .A(\u_core.u_demapper.look_rank[6] )
  );
  sg13g2_a22oi_1 _07378_ (
    .Y(_03448_),
    .A1(_03446_),
    .A2(_01468_),
    .B1(_03447_),
    .B2(_01477_)
  );
  sg13g2_a22oi_1 _07379_ (
    .Y(_03449_),
    .A1(_03444_),
    .A2(_03422_),
    .B1(_03411_),
    .B2(_03445_)
  );
  sg13g2_xnor2_1 _07380_ (
    .Y(_03450_),
    .A(_03443_),
    .B(_03449_)
  );
  sg13g2_a22oi_1 _07381_ (
    .Y(_03451_),
    .A1(_03450_),
    .A2(_01478_),
    .B1(\u_core.u_demapper.look_rank[7] ),
    .B2(_01470_)
  );
  sg13g2_inv_1 _07382_ (
    .Y(_03452_),
    .A(_03451_)
  );
  sg13g2_nand2_1 _07383_ (
    .Y(_03453_),
    .A(_03443_),
    .B(_01478_)
  );
  sg13g2_nand2_1 _07384_ (
    .Y(_03454_),
    .A(_01508_),
    .B(\u_core.u_demapper.look_rank[8] )
  );
  sg13g2_o21ai_1 _07385_ (
    .Y(_03455_),
    .A1(_03453_),
    .A2(_03449_),
    .B1(_03454_)
  );
  sg13g2_nand2_1 _07386_ (
    .Y(_03456_),
    .A(_03274_),
    .B(\u_core.u_demapper.job_slots[35] )
  );
  sg13g2_nand2_1 _07387_ (
    .Y(_03457_),
    .A(_01572_),
    .B(_03456_)
  );
  sg13g2_a22oi_1 _07388_ (
    .Y(_03458_),
    .A1(_00849_),
    .A2(\u_core.u_demapper.job_slots[19] ),
    .B1(\u_core.u_demapper.job_slots[18] ),
    .B2(_03264_)
  );
  sg13g2_a22oi_1 _07389_ (
    .Y(_03459_),
    .A1(_01561_),
    .A2(\u_core.u_demapper.job_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_01562_)
  );
  sg13g2_inv_1 _07390_ (
    .Y(_03460_),
    .A(_03459_)
  );
  sg13g2_a22oi_1 _07391_ (
    .Y(_03461_),
    .A1(_00857_),
    .A2(\u_core.u_demapper.job_slots[21] ),
    .B1(\u_core.u_demapper.job_slots[20] ),
    .B2(_00848_)
  );
  sg13g2_o21ai_1 _07392_ (
    .Y(_03462_),
    .A1(_03458_),
    .A2(_03460_),
    .B1(_03461_)
  );
  sg13g2_a22oi_1 _07393_ (
    .Y(_03463_),
    .A1(_01567_),
    .A2(\u_core.u_demapper.job_slots[28] ),
    .B1(\u_core.u_demapper.job_slots[27] ),
    .B2(_01568_)
  );
  sg13g2_nor2b_1 _07394_ (
    .Y(_03464_),
    .A(_01567_),
    .B_N(_00856_)
  );
  sg13g2_a221oi_1 _07395_ (
    .Y(_03465_),
    .A1(\u_core.u_demapper.job_slots[23] ),
    .A2(_00843_),
    .B1(_03462_),
    .B2(_03463_),
    .C1(_03464_)
  );
  sg13g2_nor2b_1 _07396_ (
    .Y(_03466_),
    .A(_00843_),
    .B_N(_03274_)
  );
  sg13g2_nor3_1 _07397_ (
    .Y(_03467_),
    .A(_03262_),
    .B(_03466_),
    .C(_03465_)
  );
  sg13g2_o21ai_1 _07398_ (
    .Y(_03468_),
    .A1(_03194_),
    .A2(_03276_),
    .B1(_03428_)
  );
  sg13g2_o21ai_1 _07399_ (
    .Y(_03469_),
    .A1(_03425_),
    .A2(_03468_),
    .B1(_03429_)
  );
  sg13g2_a21oi_1 _07400_ (
    .Y(_03470_),
    .A1(_03469_),
    .A2(_03430_),
    .B1(_03302_)
  );
  sg13g2_o21ai_1 _07401_ (
    .Y(_03471_),
    .A1(\u_core.u_demapper.job_slots[6] ),
    .A2(_03276_),
    .B1(_03362_)
  );
  sg13g2_o21ai_1 _07402_ (
    .Y(_03472_),
    .A1(_03359_),
    .A2(_03471_),
    .B1(_03364_)
  );
  sg13g2_a21oi_1 _07403_ (
    .Y(_03473_),
    .A1(_03472_),
    .A2(_03365_),
    .B1(_03286_)
  );
  sg13g2_or2_1 _07404_ (
    .X(_03474_),
    .A(\u_core.u_demapper.job_slots[0] ),
    .B(_03276_)
  );
  sg13g2_nand3_1 _07405_ (
    .Y(_03475_),
    .A(_03282_),
    .B(_03278_),
    .C(_03474_)
  );
  sg13g2_a21oi_1 _07406_ (
    .Y(_03476_),
    .A1(_03284_),
    .A2(_03475_),
    .B1(_03275_)
  );
  sg13g2_nor2_1 _07407_ (
    .Y(_03477_),
    .A(_03380_),
    .B(_03476_)
  );
  sg13g2_or2_1 _07408_ (
    .X(_03478_),
    .A(_03473_),
    .B(_03477_)
  );
  sg13g2_xnor2_1 _07409_ (
    .Y(_03479_),
    .A(_03477_),
    .B(_03473_)
  );
  sg13g2_xnor2_1 _07410_ (
    .Y(_03480_),
    .A(_03470_),
    .B(_03479_)
  );
  sg13g2_nand2_1 _07411_ (
    .Y(_03481_),
    .A(_03480_),
    .B(_03467_)
  );
  sg13g2_o21ai_1 _07412_ (
    .Y(_03482_),
    .A1(_03467_),
    .A2(_03480_),
    .B1(_03481_)
  );
  sg13g2_xnor2_1 _07413_ (
    .Y(_03483_),
    .A(_03457_),
    .B(_03482_)
  );
  sg13g2_inv_1 _07414_ (
    .Y(_03484_),
    .A(\u_core.u_demapper.look_rank[9] )
  );
  sg13g2_a22oi_1 _07415_ (
    .Y(_03485_),
    .A1(_03483_),
    .A2(_01478_),
    .B1(_03484_),
    .B2(_01477_)
  );
  sg13g2_a22oi_1 _07416_ (
    .Y(_03486_),
    .A1(_03470_),
    .A2(_03478_),
    .B1(_03477_),
    .B2(_03473_)
  );
  sg13g2_o21ai_1 _07417_ (
    .Y(_03487_),
    .A1(_03482_),
    .A2(_03457_),
    .B1(_03481_)
  );
  sg13g2_xnor2_1 _07418_ (
    .Y(_03488_),
    .A(_03486_),
    .B(_03487_)
  );
  sg13g2_a22oi_1 _07419_ (
    .Y(_03489_),
    .A1(_03488_),
    .A2(_01478_),
    .B1(\u_core.u_demapper.look_rank[10] ),
    .B2(_01508_)
  );
  sg13g2_inv_1 _07420_ (
    .Y(_03490_),
    .A(_03489_)
  );
  sg13g2_nor2_1 _07421_ (
    .Y(_03491_),
    .A(_01513_),
    .B(_03486_)
  );
  sg13g2_a22oi_1 _07422_ (
    .Y(_03492_),
    .A1(\u_core.u_demapper.look_rank[11] ),
    .A2(_01470_),
    .B1(_03487_),
    .B2(_03491_)
  );
  sg13g2_inv_1 _07423_ (
    .Y(_03493_),
    .A(_03492_)
  );
  sg13g2_inv_1 _07424_ (
    .Y(_03494_),
    .A(_03466_)
  );
  sg13g2_nor2_1 _07425_ (
    .Y(_03495_),
    .A(_01559_),
    .B(_00861_)
  );
  sg13g2_o21ai_1 _07426_ (
    .Y(_03496_),
    .A1(\u_core.u_demapper.job_slots[29] ),
    .A2(_00844_),
    .B1(_03495_)
  );
  sg13g2_o21ai_1 _07427_ (
    .Y(_03497_),
    .A1(\u_core.u_demapper.job_slots[18] ),
    .A2(_03264_),
    .B1(_03463_)
  );
  sg13g2_o21ai_1 _07428_ (
    .Y(_03498_),
    .A1(_03460_),
    .A2(_03497_),
    .B1(_03465_)
  );
  sg13g2_a21oi_1 _07429_ (
    .Y(_03499_),
    .A1(_03498_),
    .A2(_03494_),
    .B1(_01544_)
  );
  sg13g2_o21ai_1 _07430_ (
    .Y(_03500_),
    .A1(_03194_),
    .A2(_03264_),
    .B1(_03419_)
  );
  sg13g2_o21ai_1 _07431_ (
    .Y(_03501_),
    .A1(_03416_),
    .A2(_03500_),
    .B1(_03421_)
  );
  sg13g2_a21oi_1 _07432_ (
    .Y(_03502_),
    .A1(_03501_),
    .A2(_03412_),
    .B1(_03302_)
  );
  sg13g2_o21ai_1 _07433_ (
    .Y(_03503_),
    .A1(_03246_),
    .A2(_03264_),
    .B1(_03270_)
  );
  sg13g2_o21ai_1 _07434_ (
    .Y(_03504_),
    .A1(_03267_),
    .A2(_03503_),
    .B1(_03272_)
  );
  sg13g2_inv_1 _07435_ (
    .Y(_03505_),
    .A(_03263_)
  );
  sg13g2_a21oi_1 _07436_ (
    .Y(_03506_),
    .A1(_03504_),
    .A2(_03505_),
    .B1(_03380_)
  );
  sg13g2_nand2_1 _07437_ (
    .Y(_03507_),
    .A(_03290_),
    .B(\u_core.u_demapper.job_slots[24] )
  );
  sg13g2_nand3_1 _07438_ (
    .Y(_03508_),
    .A(_03353_),
    .B(_03349_),
    .C(_03507_)
  );
  sg13g2_a21oi_1 _07439_ (
    .Y(_03509_),
    .A1(_03355_),
    .A2(_03508_),
    .B1(_03347_)
  );
  sg13g2_nor2_1 _07440_ (
    .Y(_03510_),
    .A(_03286_),
    .B(_03509_)
  );
  sg13g2_xnor2_1 _07441_ (
    .Y(_03511_),
    .A(_03506_),
    .B(_03510_)
  );
  sg13g2_xnor2_1 _07442_ (
    .Y(_03512_),
    .A(_03502_),
    .B(_03511_)
  );
  sg13g2_nand2_1 _07443_ (
    .Y(_03513_),
    .A(_03512_),
    .B(_03499_)
  );
  sg13g2_o21ai_1 _07444_ (
    .Y(_03514_),
    .A1(_03499_),
    .A2(_03512_),
    .B1(_03513_)
  );
  sg13g2_xnor2_1 _07445_ (
    .Y(_03515_),
    .A(_03496_),
    .B(_03514_)
  );
  sg13g2_inv_1 _07446_ (
    .Y(_03516_),
    .A(\u_core.u_demapper.look_rank[12] )
  );
  sg13g2_a22oi_1 _07447_ (
    .Y(_03517_),
    .A1(_03515_),
    .A2(_01478_),
    .B1(_03516_),
    .B2(_01477_)
  );
  sg13g2_a21o_1 _07448_ (
    .X(_03518_),
    .A1(_03510_),
    .A2(_03506_),
    .B1(_03502_)
  );
  sg13g2_o21ai_1 _07449_ (
    .Y(_03519_),
    .A1(_03506_),
    .A2(_03510_),
    .B1(_03518_)
  );
  sg13g2_o21ai_1 _07450_ (
    .Y(_03520_),
    .A1(_03496_),
    .A2(_03514_),
    .B1(_03513_)
  );
  sg13g2_xnor2_1 _07451_ (
    .Y(_03521_),
    .A(_03519_),
    .B(_03520_)
  );
  sg13g2_a22oi_1 _07452_ (
    .Y(_03522_),
    .A1(_03521_),
    .A2(_01472_),
    .B1(\u_core.u_demapper.look_rank[13] ),
    .B2(_01508_)
  );
  sg13g2_inv_1 _07453_ (
    .Y(_03523_),
    .A(_03522_)
  );
  sg13g2_nor2_1 _07454_ (
    .Y(_03524_),
    .A(_01513_),
    .B(_03519_)
  );
  sg13g2_a22oi_1 _07455_ (
    .Y(_03525_),
    .A1(_03520_),
    .A2(_03524_),
    .B1(\u_core.u_demapper.look_rank[14] ),
    .B2(_01470_)
  );
  sg13g2_inv_1 _07456_ (
    .Y(_03526_),
    .A(_03525_)
  );
  sg13g2_or2_1 _07457_ (
    .X(_03527_),
    .A(_03262_),
    .B(_00865_)
  );
  sg13g2_o21ai_1 _07458_ (
    .Y(_03528_),
    .A1(\u_core.u_demapper.job_slots[18] ),
    .A2(_00862_),
    .B1(_01569_)
  );
  sg13g2_o21ai_1 _07459_ (
    .Y(_03529_),
    .A1(_01564_),
    .A2(_03528_),
    .B1(_01571_)
  );
  sg13g2_a21oi_1 _07460_ (
    .Y(_03530_),
    .A1(_03529_),
    .A2(_03456_),
    .B1(_01544_)
  );
  sg13g2_o21ai_1 _07461_ (
    .Y(_03531_),
    .A1(_03194_),
    .A2(_00862_),
    .B1(_03408_)
  );
  sg13g2_o21ai_1 _07462_ (
    .Y(_03532_),
    .A1(_03405_),
    .A2(_03531_),
    .B1(_03410_)
  );
  sg13g2_a21oi_1 _07463_ (
    .Y(_03533_),
    .A1(_03532_),
    .A2(_03401_),
    .B1(_03302_)
  );
  sg13g2_o21ai_1 _07464_ (
    .Y(_03534_),
    .A1(_03338_),
    .A2(_00862_),
    .B1(_03344_)
  );
  sg13g2_o21ai_1 _07465_ (
    .Y(_03535_),
    .A1(_03341_),
    .A2(_03534_),
    .B1(_03346_)
  );
  sg13g2_a21oi_1 _07466_ (
    .Y(_03536_),
    .A1(_03535_),
    .A2(_03336_),
    .B1(_03286_)
  );
  sg13g2_o21ai_1 _07467_ (
    .Y(_03537_),
    .A1(_03246_),
    .A2(_00846_),
    .B1(_03256_)
  );
  sg13g2_o21ai_1 _07468_ (
    .Y(_03538_),
    .A1(_03251_),
    .A2(_03537_),
    .B1(_03258_)
  );
  sg13g2_a21oi_1 _07469_ (
    .Y(_03539_),
    .A1(_03538_),
    .A2(_03260_),
    .B1(_03380_)
  );
  sg13g2_or2_1 _07470_ (
    .X(_03540_),
    .A(_03536_),
    .B(_03539_)
  );
  sg13g2_and2_1 _07471_ (
    .X(_03541_),
    .A(_03539_),
    .B(_03536_)
  );
  sg13g2_nand2b_1 _07472_ (
    .Y(_03542_),
    .A_N(_03541_),
    .B(_03540_)
  );
  sg13g2_xnor2_1 _07473_ (
    .Y(_03543_),
    .A(_03533_),
    .B(_03542_)
  );
  sg13g2_nand2_1 _07474_ (
    .Y(_03544_),
    .A(_03543_),
    .B(_03530_)
  );
  sg13g2_o21ai_1 _07475_ (
    .Y(_03545_),
    .A1(_03530_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_xnor2_1 _07476_ (
    .Y(_03546_),
    .A(_03527_),
    .B(_03545_)
  );
  sg13g2_inv_1 _07477_ (
    .Y(_03547_),
    .A(\u_core.u_demapper.look_rank[15] )
  );
  sg13g2_a22oi_1 _07478_ (
    .Y(_03548_),
    .A1(_03546_),
    .A2(_01487_),
    .B1(_03547_),
    .B2(_01477_)
  );
  sg13g2_o21ai_1 _07479_ (
    .Y(_03549_),
    .A1(_03533_),
    .A2(_03541_),
    .B1(_03540_)
  );
  sg13g2_o21ai_1 _07480_ (
    .Y(_03550_),
    .A1(_03527_),
    .A2(_03545_),
    .B1(_03544_)
  );
  sg13g2_xnor2_1 _07481_ (
    .Y(_03551_),
    .A(_03549_),
    .B(_03550_)
  );
  sg13g2_a22oi_1 _07482_ (
    .Y(_03552_),
    .A1(_03551_),
    .A2(_01472_),
    .B1(\u_core.u_demapper.look_rank[16] ),
    .B2(_01508_)
  );
  sg13g2_inv_1 _07483_ (
    .Y(_03553_),
    .A(_03552_)
  );
  sg13g2_nor2_1 _07484_ (
    .Y(_03554_),
    .A(_01470_),
    .B(_03549_)
  );
  sg13g2_a22oi_1 _07485_ (
    .Y(_03555_),
    .A1(_03550_),
    .A2(_03554_),
    .B1(\u_core.u_demapper.look_rank[17] ),
    .B2(_01470_)
  );
  sg13g2_inv_1 _07486_ (
    .Y(_03556_),
    .A(_03555_)
  );
  sg13g2_a22oi_1 _07487_ (
    .Y(_03557_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_seq[0] ),
    .B1(\u_core.u_demapper.job_seq[0] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07488_ (
    .Y(_03558_),
    .A(_03557_)
  );
  sg13g2_a22oi_1 _07489_ (
    .Y(_03559_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_seq[1] ),
    .B1(\u_core.u_demapper.job_seq[1] ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _07490_ (
    .Y(_03560_),
    .A(_03559_)
  );
  sg13g2_a22oi_1 _07491_ (
    .Y(_03561_),
    .A1(_01508_),
    .A2(\u_core.u_demapper.look_lane[0] ),
    .B1(\u_core.u_demapper.job_lane[0] ),
    .B2(_01472_)
  );
  sg13g2_inv_1 _07492_ (
    .Y(_03562_),
    .A(_03561_)
  );
  sg13g2_a22oi_1 _07493_ (
    .Y(_03563_),
    .A1(_01508_),
    .A2(\u_core.u_demapper.look_lane[1] ),
    .B1(\u_core.u_demapper.job_lane[1] ),
    .B2(_01472_)
  );
  sg13g2_inv_1 _07494_ (
    .Y(_03564_),
    .A(_03563_)
  );
  sg13g2_buf_2 _07495_ (
    .X(_03565_),
    .A(_01021_)
  );
  sg13g2_buf_2 _07496_ (
    .X(_03566_),
    .A(_01525_)
  );
  sg13g2_a22oi_1 _07497_ (
    .Y(_03567_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[0] ),
    .B1(\u_core.u_demapper.job_slots[0] ),
    .B2(_03566_)
  );
  sg13g2_a22oi_1 _07498_ (
    .Y(_03568_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[72] ),
    .B1(\u_core.u_demapper.lane_slots[36] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07499_ (
    .Y(_03569_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[108] )
  );
  sg13g2_nand3_1 _07500_ (
    .Y(_03570_),
    .A(_03567_),
    .B(_03568_),
    .C(_03569_)
  );
  sg13g2_a22oi_1 _07501_ (
    .Y(_03571_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[1] ),
    .B1(\u_core.u_demapper.job_slots[1] ),
    .B2(_01526_)
  );
  sg13g2_buf_2 _07502_ (
    .X(_03572_),
    .A(_01028_)
  );
  sg13g2_buf_2 _07503_ (
    .X(_03573_),
    .A(_01532_)
  );
  sg13g2_a22oi_1 _07504_ (
    .Y(_03574_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[73] ),
    .B1(\u_core.u_demapper.lane_slots[37] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07505_ (
    .Y(_03575_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[109] )
  );
  sg13g2_nand3_1 _07506_ (
    .Y(_03576_),
    .A(_03571_),
    .B(_03574_),
    .C(_03575_)
  );
  sg13g2_a22oi_1 _07507_ (
    .Y(_03577_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[2] ),
    .B1(\u_core.u_demapper.job_slots[2] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07508_ (
    .Y(_03578_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[74] ),
    .B1(\u_core.u_demapper.lane_slots[38] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07509_ (
    .Y(_03579_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[110] )
  );
  sg13g2_nand3_1 _07510_ (
    .Y(_03580_),
    .A(_03577_),
    .B(_03578_),
    .C(_03579_)
  );
  sg13g2_a22oi_1 _07511_ (
    .Y(_03581_),
    .A1(_01527_),
    .A2(\u_core.u_demapper.lane_slots[3] ),
    .B1(\u_core.u_demapper.job_slots[3] ),
    .B2(_01528_)
  );
  sg13g2_a22oi_1 _07512_ (
    .Y(_03582_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_slots[75] ),
    .B1(\u_core.u_demapper.lane_slots[39] ),
    .B2(_01533_)
  );
  sg13g2_nand2_1 _07513_ (
    .Y(_03583_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_slots[111] )
  );
  sg13g2_nand3_1 _07514_ (
    .Y(_03584_),
    .A(_03581_),
    .B(_03582_),
    .C(_03583_)
  );
  sg13g2_a22oi_1 _07515_ (
    .Y(_03585_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[4] ),
    .B1(\u_core.u_demapper.job_slots[4] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07516_ (
    .Y(_03586_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[76] ),
    .B1(\u_core.u_demapper.lane_slots[40] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07517_ (
    .Y(_03587_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[112] )
  );
  sg13g2_nand3_1 _07518_ (
    .Y(_03588_),
    .A(_03585_),
    .B(_03586_),
    .C(_03587_)
  );
  sg13g2_a22oi_1 _07519_ (
    .Y(_03589_),
    .A1(_01527_),
    .A2(\u_core.u_demapper.lane_slots[5] ),
    .B1(\u_core.u_demapper.job_slots[5] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07520_ (
    .Y(_03590_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_slots[77] ),
    .B1(\u_core.u_demapper.lane_slots[41] ),
    .B2(_01533_)
  );
  sg13g2_nand2_1 _07521_ (
    .Y(_03591_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_slots[113] )
  );
  sg13g2_nand3_1 _07522_ (
    .Y(_03592_),
    .A(_03589_),
    .B(_03590_),
    .C(_03591_)
  );
  sg13g2_a22oi_1 _07523_ (
    .Y(_03593_),
    .A1(_01020_),
    .A2(\u_core.u_demapper.lane_slots[6] ),
    .B1(\u_core.u_demapper.job_slots[6] ),
    .B2(_01017_)
  );
  sg13g2_a22oi_1 _07524_ (
    .Y(_03594_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[78] ),
    .B1(\u_core.u_demapper.lane_slots[42] ),
    .B2(_01025_)
  );
  sg13g2_nand2_1 _07525_ (
    .Y(_03595_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[114] )
  );
  sg13g2_nand3_1 _07526_ (
    .Y(_03596_),
    .A(_03593_),
    .B(_03594_),
    .C(_03595_)
  );
  sg13g2_a22oi_1 _07527_ (
    .Y(_03597_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[7] ),
    .B1(\u_core.u_demapper.job_slots[7] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07528_ (
    .Y(_03598_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[79] ),
    .B1(\u_core.u_demapper.lane_slots[43] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07529_ (
    .Y(_03599_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[115] )
  );
  sg13g2_nand3_1 _07530_ (
    .Y(_03600_),
    .A(_03597_),
    .B(_03598_),
    .C(_03599_)
  );
  sg13g2_a22oi_1 _07531_ (
    .Y(_03601_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[8] ),
    .B1(\u_core.u_demapper.job_slots[8] ),
    .B2(_03566_)
  );
  sg13g2_a22oi_1 _07532_ (
    .Y(_03602_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[80] ),
    .B1(\u_core.u_demapper.lane_slots[44] ),
    .B2(_01552_)
  );
  sg13g2_nand2_1 _07533_ (
    .Y(_03603_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[116] )
  );
  sg13g2_nand3_1 _07534_ (
    .Y(_03604_),
    .A(_03601_),
    .B(_03602_),
    .C(_03603_)
  );
  sg13g2_a22oi_1 _07535_ (
    .Y(_03605_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[9] ),
    .B1(\u_core.u_demapper.job_slots[9] ),
    .B2(_03566_)
  );
  sg13g2_a22oi_1 _07536_ (
    .Y(_03606_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[81] ),
    .B1(\u_core.u_demapper.lane_slots[45] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07537_ (
    .Y(_03607_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[117] )
  );
  sg13g2_nand3_1 _07538_ (
    .Y(_03608_),
    .A(_03605_),
    .B(_03606_),
    .C(_03607_)
  );
  sg13g2_a22oi_1 _07539_ (
    .Y(_03609_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[10] ),
    .B1(\u_core.u_demapper.job_slots[10] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07540_ (
    .Y(_03610_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[82] ),
    .B1(\u_core.u_demapper.lane_slots[46] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07541_ (
    .Y(_03611_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[118] )
  );
  sg13g2_nand3_1 _07542_ (
    .Y(_03612_),
    .A(_03609_),
    .B(_03610_),
    .C(_03611_)
  );
  sg13g2_a22oi_1 _07543_ (
    .Y(_03613_),
    .A1(_01020_),
    .A2(\u_core.u_demapper.lane_slots[11] ),
    .B1(\u_core.u_demapper.job_slots[11] ),
    .B2(_01017_)
  );
  sg13g2_a22oi_1 _07544_ (
    .Y(_03614_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[83] ),
    .B1(\u_core.u_demapper.lane_slots[47] ),
    .B2(_01025_)
  );
  sg13g2_nand2_1 _07545_ (
    .Y(_03615_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[119] )
  );
  sg13g2_nand3_1 _07546_ (
    .Y(_03616_),
    .A(_03613_),
    .B(_03614_),
    .C(_03615_)
  );
  sg13g2_a22oi_1 _07547_ (
    .Y(_03617_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[12] ),
    .B1(\u_core.u_demapper.job_slots[12] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07548_ (
    .Y(_03618_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[84] ),
    .B1(\u_core.u_demapper.lane_slots[48] ),
    .B2(_01552_)
  );
  sg13g2_nand2_1 _07549_ (
    .Y(_03619_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[120] )
  );
  sg13g2_nand3_1 _07550_ (
    .Y(_03620_),
    .A(_03617_),
    .B(_03618_),
    .C(_03619_)
  );
  sg13g2_a22oi_1 _07551_ (
    .Y(_03621_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[13] ),
    .B1(\u_core.u_demapper.job_slots[13] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07552_ (
    .Y(_03622_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[85] ),
    .B1(\u_core.u_demapper.lane_slots[49] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07553_ (
    .Y(_03623_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[121] )
  );
  sg13g2_nand3_1 _07554_ (
    .Y(_03624_),
    .A(_03621_),
    .B(_03622_),
    .C(_03623_)
  );
  sg13g2_a22oi_1 _07555_ (
    .Y(_03625_),
    .A1(\u_core.u_demapper.lane_slots[14] ),
    .A2(_01020_),
    .B1(_03566_),
    .B2(\u_core.u_demapper.job_slots[14] )
  );
  sg13g2_a22oi_1 _07556_ (
    .Y(_03626_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[86] ),
    .B1(\u_core.u_demapper.lane_slots[50] ),
    .B2(_01025_)
  );
  sg13g2_nand2_1 _07557_ (
    .Y(_03627_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[122] )
  );
  sg13g2_nand3_1 _07558_ (
    .Y(_03628_),
    .A(_03625_),
    .B(_03626_),
    .C(_03627_)
  );
  sg13g2_a22oi_1 _07559_ (
    .Y(_03629_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[15] ),
    .B1(\u_core.u_demapper.job_slots[15] ),
    .B2(_01017_)
  );
  sg13g2_a22oi_1 _07560_ (
    .Y(_03630_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[87] ),
    .B1(\u_core.u_demapper.lane_slots[51] ),
    .B2(_01025_)
  );
  sg13g2_nand2_1 _07561_ (
    .Y(_03631_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[123] )
  );
  sg13g2_nand3_1 _07562_ (
    .Y(_03632_),
    .A(_03629_),
    .B(_03630_),
    .C(_03631_)
  );
  sg13g2_a22oi_1 _07563_ (
    .Y(_03633_),
    .A1(_01020_),
    .A2(\u_core.u_demapper.lane_slots[16] ),
    .B1(\u_core.u_demapper.job_slots[16] ),
    .B2(_03566_)
  );
  sg13g2_a22oi_1 _07564_ (
    .Y(_03634_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[88] ),
    .B1(\u_core.u_demapper.lane_slots[52] ),
    .B2(_01025_)
  );
  sg13g2_nand2_1 _07565_ (
    .Y(_03635_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[124] )
  );
  sg13g2_nand3_1 _07566_ (
    .Y(_03636_),
    .A(_03633_),
    .B(_03634_),
    .C(_03635_)
  );
  sg13g2_a22oi_1 _07567_ (
    .Y(_03637_),
    .A1(\u_core.u_demapper.lane_slots[17] ),
    .A2(_03565_),
    .B1(_03566_),
    .B2(\u_core.u_demapper.job_slots[17] )
  );
  sg13g2_a22oi_1 _07568_ (
    .Y(_03638_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[89] ),
    .B1(\u_core.u_demapper.lane_slots[53] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07569_ (
    .Y(_03639_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[125] )
  );
  sg13g2_nand3_1 _07570_ (
    .Y(_03640_),
    .A(_03637_),
    .B(_03638_),
    .C(_03639_)
  );
  sg13g2_a22oi_1 _07571_ (
    .Y(_03641_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[18] ),
    .B1(\u_core.u_demapper.job_slots[18] ),
    .B2(_01526_)
  );
  sg13g2_a22oi_1 _07572_ (
    .Y(_03642_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[90] ),
    .B1(\u_core.u_demapper.lane_slots[54] ),
    .B2(_01552_)
  );
  sg13g2_nand2_1 _07573_ (
    .Y(_03643_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[126] )
  );
  sg13g2_nand3_1 _07574_ (
    .Y(_03644_),
    .A(_03641_),
    .B(_03642_),
    .C(_03643_)
  );
  sg13g2_a22oi_1 _07575_ (
    .Y(_03645_),
    .A1(\u_core.u_demapper.lane_slots[19] ),
    .A2(_01491_),
    .B1(_01017_),
    .B2(\u_core.u_demapper.job_slots[19] )
  );
  sg13g2_a22oi_1 _07576_ (
    .Y(_03646_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[91] ),
    .B1(\u_core.u_demapper.lane_slots[55] ),
    .B2(_01551_)
  );
  sg13g2_nand2_1 _07577_ (
    .Y(_03647_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[127] )
  );
  sg13g2_nand3_1 _07578_ (
    .Y(_03648_),
    .A(_03645_),
    .B(_03646_),
    .C(_03647_)
  );
  sg13g2_a22oi_1 _07579_ (
    .Y(_03649_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[20] ),
    .B1(\u_core.u_demapper.job_slots[20] ),
    .B2(_01548_)
  );
  sg13g2_a22oi_1 _07580_ (
    .Y(_03650_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[92] ),
    .B1(\u_core.u_demapper.lane_slots[56] ),
    .B2(_01552_)
  );
  sg13g2_nand2_1 _07581_ (
    .Y(_03651_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[128] )
  );
  sg13g2_nand3_1 _07582_ (
    .Y(_03652_),
    .A(_03649_),
    .B(_03650_),
    .C(_03651_)
  );
  sg13g2_a22oi_1 _07583_ (
    .Y(_03653_),
    .A1(_01020_),
    .A2(\u_core.u_demapper.lane_slots[21] ),
    .B1(\u_core.u_demapper.job_slots[21] ),
    .B2(_01017_)
  );
  sg13g2_a22oi_1 _07584_ (
    .Y(_03654_),
    .A1(_01027_),
    .A2(\u_core.u_demapper.lane_slots[93] ),
    .B1(\u_core.u_demapper.lane_slots[57] ),
    .B2(_01531_)
  );
  sg13g2_nand2_1 _07585_ (
    .Y(_03655_),
    .A(_01500_),
    .B(\u_core.u_demapper.lane_slots[129] )
  );
  sg13g2_nand3_1 _07586_ (
    .Y(_03656_),
    .A(_03653_),
    .B(_03654_),
    .C(_03655_)
  );
  sg13g2_a22oi_1 _07587_ (
    .Y(_03657_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[22] ),
    .B1(\u_core.u_demapper.job_slots[22] ),
    .B2(_01526_)
  );
  sg13g2_a22oi_1 _07588_ (
    .Y(_03658_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[94] ),
    .B1(\u_core.u_demapper.lane_slots[58] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07589_ (
    .Y(_03659_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[130] )
  );
  sg13g2_nand3_1 _07590_ (
    .Y(_03660_),
    .A(_03657_),
    .B(_03658_),
    .C(_03659_)
  );
  sg13g2_a22oi_1 _07591_ (
    .Y(_03661_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[23] ),
    .B1(\u_core.u_demapper.job_slots[23] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07592_ (
    .Y(_03662_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[95] ),
    .B1(\u_core.u_demapper.lane_slots[59] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07593_ (
    .Y(_03663_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[131] )
  );
  sg13g2_nand3_1 _07594_ (
    .Y(_03664_),
    .A(_03661_),
    .B(_03662_),
    .C(_03663_)
  );
  sg13g2_a22oi_1 _07595_ (
    .Y(_03665_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[96] ),
    .B1(\u_core.u_demapper.lane_slots[60] ),
    .B2(_03573_)
  );
  sg13g2_a22oi_1 _07596_ (
    .Y(_03666_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[24] ),
    .B1(\u_core.u_demapper.job_slots[24] ),
    .B2(_01526_)
  );
  sg13g2_nand2_1 _07597_ (
    .Y(_03667_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[132] )
  );
  sg13g2_nand3_1 _07598_ (
    .Y(_03668_),
    .A(_03665_),
    .B(_03666_),
    .C(_03667_)
  );
  sg13g2_a22oi_1 _07599_ (
    .Y(_03669_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[25] ),
    .B1(\u_core.u_demapper.job_slots[25] ),
    .B2(_01526_)
  );
  sg13g2_a22oi_1 _07600_ (
    .Y(_03670_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[97] ),
    .B1(\u_core.u_demapper.lane_slots[61] ),
    .B2(_01539_)
  );
  sg13g2_nand3_1 _07601_ (
    .Y(_03671_),
    .A(_03669_),
    .B(_03670_),
    .C(_01557_)
  );
  sg13g2_a22oi_1 _07602_ (
    .Y(_03672_),
    .A1(_01547_),
    .A2(\u_core.u_demapper.lane_slots[26] ),
    .B1(\u_core.u_demapper.job_slots[26] ),
    .B2(_01526_)
  );
  sg13g2_a22oi_1 _07603_ (
    .Y(_03673_),
    .A1(_01550_),
    .A2(\u_core.u_demapper.lane_slots[98] ),
    .B1(\u_core.u_demapper.lane_slots[62] ),
    .B2(_01552_)
  );
  sg13g2_nand2_1 _07604_ (
    .Y(_03674_),
    .A(_01535_),
    .B(\u_core.u_demapper.lane_slots[134] )
  );
  sg13g2_nand3_1 _07605_ (
    .Y(_03675_),
    .A(_03672_),
    .B(_03673_),
    .C(_03674_)
  );
  sg13g2_a22oi_1 _07606_ (
    .Y(_03676_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[27] ),
    .B1(\u_core.u_demapper.job_slots[27] ),
    .B2(_03566_)
  );
  sg13g2_a22oi_1 _07607_ (
    .Y(_03677_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[99] ),
    .B1(\u_core.u_demapper.lane_slots[63] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07608_ (
    .Y(_03678_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[135] )
  );
  sg13g2_nand3_1 _07609_ (
    .Y(_03679_),
    .A(_03676_),
    .B(_03677_),
    .C(_03678_)
  );
  sg13g2_a22oi_1 _07610_ (
    .Y(_03680_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[28] ),
    .B1(\u_core.u_demapper.job_slots[28] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07611_ (
    .Y(_03681_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[100] ),
    .B1(\u_core.u_demapper.lane_slots[64] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07612_ (
    .Y(_03682_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[136] )
  );
  sg13g2_nand3_1 _07613_ (
    .Y(_03683_),
    .A(_03680_),
    .B(_03681_),
    .C(_03682_)
  );
  sg13g2_a22oi_1 _07614_ (
    .Y(_03684_),
    .A1(_01505_),
    .A2(\u_core.u_demapper.lane_slots[101] ),
    .B1(\u_core.u_demapper.lane_slots[65] ),
    .B2(_01551_)
  );
  sg13g2_a22oi_1 _07615_ (
    .Y(_03685_),
    .A1(_01491_),
    .A2(\u_core.u_demapper.lane_slots[29] ),
    .B1(\u_core.u_demapper.job_slots[29] ),
    .B2(_03566_)
  );
  sg13g2_nand2_1 _07616_ (
    .Y(_03686_),
    .A(_01031_),
    .B(\u_core.u_demapper.lane_slots[137] )
  );
  sg13g2_nand3_1 _07617_ (
    .Y(_03687_),
    .A(_03684_),
    .B(_03685_),
    .C(_03686_)
  );
  sg13g2_a22oi_1 _07618_ (
    .Y(_03688_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[102] ),
    .B1(\u_core.u_demapper.lane_slots[66] ),
    .B2(_03573_)
  );
  sg13g2_a22oi_1 _07619_ (
    .Y(_03689_),
    .A1(_01526_),
    .A2(\u_core.u_demapper.job_slots[30] ),
    .B1(\u_core.u_demapper.lane_slots[30] ),
    .B2(_01022_)
  );
  sg13g2_nand2_1 _07620_ (
    .Y(_03690_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[138] )
  );
  sg13g2_nand3_1 _07621_ (
    .Y(_03691_),
    .A(_03688_),
    .B(_03689_),
    .C(_03690_)
  );
  sg13g2_a22oi_1 _07622_ (
    .Y(_03692_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[31] ),
    .B1(\u_core.u_demapper.job_slots[31] ),
    .B2(_01526_)
  );
  sg13g2_a22oi_1 _07623_ (
    .Y(_03693_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[103] ),
    .B1(\u_core.u_demapper.lane_slots[67] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07624_ (
    .Y(_03694_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[139] )
  );
  sg13g2_nand3_1 _07625_ (
    .Y(_03695_),
    .A(_03692_),
    .B(_03693_),
    .C(_03694_)
  );
  sg13g2_a22oi_1 _07626_ (
    .Y(_03696_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[32] ),
    .B1(\u_core.u_demapper.job_slots[32] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07627_ (
    .Y(_03697_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[104] ),
    .B1(\u_core.u_demapper.lane_slots[68] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07628_ (
    .Y(_03698_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[140] )
  );
  sg13g2_nand3_1 _07629_ (
    .Y(_03699_),
    .A(_03696_),
    .B(_03697_),
    .C(_03698_)
  );
  sg13g2_a22oi_1 _07630_ (
    .Y(_03700_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[33] ),
    .B1(\u_core.u_demapper.job_slots[33] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07631_ (
    .Y(_03701_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[105] ),
    .B1(\u_core.u_demapper.lane_slots[69] ),
    .B2(_03573_)
  );
  sg13g2_nand2_1 _07632_ (
    .Y(_03702_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[141] )
  );
  sg13g2_nand3_1 _07633_ (
    .Y(_03703_),
    .A(_03700_),
    .B(_03701_),
    .C(_03702_)
  );
  sg13g2_a22oi_1 _07634_ (
    .Y(_03704_),
    .A1(_01022_),
    .A2(\u_core.u_demapper.lane_slots[34] ),
    .B1(\u_core.u_demapper.job_slots[34] ),
    .B2(_01528_)
  );
  sg13g2_a22oi_1 _07635_ (
    .Y(_03705_),
    .A1(_03572_),
    .A2(\u_core.u_demapper.lane_slots[106] ),
    .B1(\u_core.u_demapper.lane_slots[70] ),
    .B2(_01533_)
  );
  sg13g2_nand2_1 _07636_ (
    .Y(_03706_),
    .A(_01541_),
    .B(\u_core.u_demapper.lane_slots[142] )
  );
  sg13g2_nand3_1 _07637_ (
    .Y(_03707_),
    .A(_03704_),
    .B(_03705_),
    .C(_03706_)
  );
  sg13g2_a22oi_1 _07638_ (
    .Y(_03708_),
    .A1(_03565_),
    .A2(\u_core.u_demapper.lane_slots[35] ),
    .B1(\u_core.u_demapper.job_slots[35] ),
    .B2(_01546_)
  );
  sg13g2_a22oi_1 _07639_ (
    .Y(_03709_),
    .A1(_01029_),
    .A2(\u_core.u_demapper.lane_slots[107] ),
    .B1(\u_core.u_demapper.lane_slots[71] ),
    .B2(_01539_)
  );
  sg13g2_nand2_1 _07640_ (
    .Y(_03710_),
    .A(_01554_),
    .B(\u_core.u_demapper.lane_slots[143] )
  );
  sg13g2_nand3_1 _07641_ (
    .Y(_03711_),
    .A(_03708_),
    .B(_03709_),
    .C(_03710_)
  );
  sg13g2_a22oi_1 _07642_ (
    .Y(_03712_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_seq[4] ),
    .B1(\u_core.u_demapper.lane_seq[2] ),
    .B2(_01533_)
  );
  sg13g2_a22oi_1 _07643_ (
    .Y(_03713_),
    .A1(_01528_),
    .A2(\u_core.u_demapper.job_seq[0] ),
    .B1(\u_core.u_demapper.lane_seq[0] ),
    .B2(_01527_)
  );
  sg13g2_nand2_1 _07644_ (
    .Y(_03714_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_seq[6] )
  );
  sg13g2_nand3_1 _07645_ (
    .Y(_03715_),
    .A(_03712_),
    .B(_03713_),
    .C(_03714_)
  );
  sg13g2_a22oi_1 _07646_ (
    .Y(_03716_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_seq[5] ),
    .B1(\u_core.u_demapper.lane_seq[3] ),
    .B2(_01533_)
  );
  sg13g2_a22oi_1 _07647_ (
    .Y(_03717_),
    .A1(_01528_),
    .A2(\u_core.u_demapper.job_seq[1] ),
    .B1(\u_core.u_demapper.lane_seq[1] ),
    .B2(_01527_)
  );
  sg13g2_nand2_1 _07648_ (
    .Y(_03718_),
    .A(_01287_),
    .B(\u_core.u_demapper.lane_seq[7] )
  );
  sg13g2_nand3_1 _07649_ (
    .Y(_03719_),
    .A(_03716_),
    .B(_03717_),
    .C(_03718_)
  );
  sg13g2_a21o_1 _07650_ (
    .X(_03720_),
    .A1(\u_core.u_demapper.job_lane[0] ),
    .A2(_01019_),
    .B1(_01023_)
  );
  sg13g2_inv_1 _07651_ (
    .Y(_03721_),
    .A(\u_core.u_demapper.job_lane[1] )
  );
  sg13g2_o21ai_1 _07652_ (
    .Y(_03722_),
    .A1(_03721_),
    .A2(_01018_),
    .B1(_01026_)
  );
  sg13g2_inv_1 _07653_ (
    .Y(_03723_),
    .A(\u_core.u_regfile.loop_count[3] )
  );
  sg13g2_inv_1 _07654_ (
    .Y(_03724_),
    .A(\u_core.u_regfile.loop_count[0] )
  );
  sg13g2_inv_1 _07655_ (
    .Y(_03725_),
    .A(\u_core.u_regfile.loop_count[1] )
  );
  sg13g2_nor2_1 _07656_ (
    .Y(_03726_),
    .A(_03724_),
    .B(_03725_)
  );
  sg13g2_nand2_1 _07657_ (
    .Y(_03727_),
    .A(_03726_),
    .B(\u_core.u_regfile.loop_count[2] )
  );
  sg13g2_nor2_1 _07658_ (
    .Y(_03728_),
    .A(_03723_),
    .B(_03727_)
  );
  sg13g2_nand2_1 _07659_ (
    .Y(_03729_),
    .A(_03728_),
    .B(\u_core.u_regfile.loop_count[4] )
  );
  sg13g2_inv_1 _07660_ (
    .Y(_03730_),
    .A(_03729_)
  );
  sg13g2_nor2b_1 _07661_ (
    .Y(_03731_),
    .A(\u_core.u_regfile.nco_load_q[0] ),
    .B_N(\u_core.u_regfile.loop_running[0] )
  );
  sg13g2_inv_1 _07662_ (
    .Y(_03732_),
    .A(_03731_)
  );
  sg13g2_a21oi_1 _07663_ (
    .Y(_03733_),
    .A1(_03730_),
    .A2(\u_core.u_regfile.loop_count[5] ),
    .B1(_03732_)
  );
  sg13g2_inv_1 _07664_ (
    .Y(_03734_),
    .A(_03733_)
  );
  sg13g2_a221oi_1 _07665_ (
    .Y(_03735_),
    .A1(_03734_),
    .A2(_03724_),
    .B1(_03733_),
    .B2(\u_core.u_regfile.loop_count[0] ),
    .C1(\u_core.u_regfile.window_done_q[0] )
  );
  sg13g2_a22oi_1 _07666_ (
    .Y(_03736_),
    .A1(_03725_),
    .A2(\u_core.u_regfile.loop_count[0] ),
    .B1(\u_core.u_regfile.loop_count[1] ),
    .B2(_03724_)
  );
  sg13g2_a221oi_1 _07667_ (
    .Y(_03737_),
    .A1(_03733_),
    .A2(_03736_),
    .B1(_03732_),
    .B2(_03725_),
    .C1(\u_core.u_regfile.window_done_q[0] )
  );
  sg13g2_o21ai_1 _07668_ (
    .Y(_03738_),
    .A1(\u_core.u_regfile.loop_count[2] ),
    .A2(_03726_),
    .B1(_03727_)
  );
  sg13g2_inv_1 _07669_ (
    .Y(_03739_),
    .A(\u_core.u_regfile.window_done_q[0] )
  );
  sg13g2_o21ai_1 _07670_ (
    .Y(_03740_),
    .A1(\u_core.u_regfile.loop_count[2] ),
    .A2(_03731_),
    .B1(_03739_)
  );
  sg13g2_a21oi_1 _07671_ (
    .Y(_03741_),
    .A1(_03733_),
    .A2(_03738_),
    .B1(_03740_)
  );
  sg13g2_a21o_1 _07672_ (
    .X(_03742_),
    .A1(_03727_),
    .A2(_03723_),
    .B1(_03728_)
  );
  sg13g2_a221oi_1 _07673_ (
    .Y(_03743_),
    .A1(_03733_),
    .A2(_03742_),
    .B1(_03732_),
    .B2(_03723_),
    .C1(\u_core.u_regfile.window_done_q[0] )
  );
  sg13g2_o21ai_1 _07674_ (
    .Y(_03744_),
    .A1(\u_core.u_regfile.loop_count[4] ),
    .A2(_03728_),
    .B1(_03729_)
  );
  sg13g2_o21ai_1 _07675_ (
    .Y(_03745_),
    .A1(\u_core.u_regfile.loop_count[4] ),
    .A2(_03731_),
    .B1(_03739_)
  );
  sg13g2_a21oi_1 _07676_ (
    .Y(_03746_),
    .A1(_03733_),
    .A2(_03744_),
    .B1(_03745_)
  );
  sg13g2_nor2_1 _07677_ (
    .Y(_03747_),
    .A(\u_core.u_regfile.loop_count[5] ),
    .B(_03731_)
  );
  sg13g2_nor2_1 _07678_ (
    .Y(_03748_),
    .A(\u_core.u_regfile.loop_count[5] ),
    .B(_03730_)
  );
  sg13g2_nor3_1 _07679_ (
    .Y(_03749_),
    .A(\u_core.u_regfile.window_done_q[0] ),
    .B(_03747_),
    .C(_03748_)
  );
  sg13g2_inv_1 _07680_ (
    .Y(_03750_),
    .A(\u_core.u_regfile.window_done_q[2] )
  );
  sg13g2_nor2b_1 _07681_ (
    .Y(_03751_),
    .A(\u_core.u_regfile.nco_load_q[2] ),
    .B_N(\u_core.u_regfile.loop_running[2] )
  );
  sg13g2_nand2_1 _07682_ (
    .Y(_03752_),
    .A(_03751_),
    .B(_03750_)
  );
  sg13g2_nand2_1 _07683_ (
    .Y(_03753_),
    .A(\u_core.u_regfile.loop_count[12] ),
    .B(\u_core.u_regfile.loop_count[13] )
  );
  sg13g2_nand2b_1 _07684_ (
    .Y(_03754_),
    .A_N(_03753_),
    .B(\u_core.u_regfile.loop_count[14] )
  );
  sg13g2_nor2b_1 _07685_ (
    .Y(_03755_),
    .A(_03754_),
    .B_N(\u_core.u_regfile.loop_count[15] )
  );
  sg13g2_nand2_1 _07686_ (
    .Y(_03756_),
    .A(_03755_),
    .B(\u_core.u_regfile.loop_count[16] )
  );
  sg13g2_nand2_1 _07687_ (
    .Y(_03757_),
    .A(_03750_),
    .B(\u_core.u_regfile.loop_count[17] )
  );
  sg13g2_o21ai_1 _07688_ (
    .Y(_03758_),
    .A1(_03756_),
    .A2(_03757_),
    .B1(_03751_)
  );
  sg13g2_nand3_1 _07689_ (
    .Y(_03759_),
    .A(_03758_),
    .B(_00819_),
    .C(\u_core.u_regfile.loop_count[12] )
  );
  sg13g2_o21ai_1 _07690_ (
    .Y(_03760_),
    .A1(\u_core.u_regfile.loop_count[12] ),
    .A2(_03752_),
    .B1(_03759_)
  );
  sg13g2_o21ai_1 _07691_ (
    .Y(_03761_),
    .A1(\u_core.u_regfile.loop_count[13] ),
    .A2(\u_core.u_regfile.loop_count[12] ),
    .B1(_03753_)
  );
  sg13g2_nand3_1 _07692_ (
    .Y(_03762_),
    .A(_03758_),
    .B(_00819_),
    .C(\u_core.u_regfile.loop_count[13] )
  );
  sg13g2_o21ai_1 _07693_ (
    .Y(_03763_),
    .A1(_03761_),
    .A2(_03752_),
    .B1(_03762_)
  );
  sg13g2_inv_1 _07694_ (
    .Y(_03764_),
    .A(\u_core.u_regfile.window_done_q[1] )
  );
  sg13g2_nand3_1 _07695_ (
    .Y(_03765_),
    .A(_03764_),
    .B(\u_core.u_regfile.nco_load_q[1] ),
    .C(\u_core.u_regfile.loop_running[1] )
  );
  sg13g2_inv_1 _07696_ (
    .Y(_03766_),
    .A(_03765_)
  );
  sg13g2_nor2_1 _07697_ (
    .Y(_03767_),
    .A(\u_core.u_regfile.loop_latency[10] ),
    .B(_03766_)
  );
  sg13g2_xor2_1 _07698_ (
    .X(_03768_),
    .A(\u_core.u_regfile.loop_count[14] ),
    .B(_03753_)
  );
  sg13g2_nand3_1 _07699_ (
    .Y(_03769_),
    .A(_03758_),
    .B(_00819_),
    .C(\u_core.u_regfile.loop_count[14] )
  );
  sg13g2_o21ai_1 _07700_ (
    .Y(_03770_),
    .A1(_03752_),
    .A2(_03768_),
    .B1(_03769_)
  );
  sg13g2_xor2_1 _07701_ (
    .X(_03771_),
    .A(_03754_),
    .B(\u_core.u_regfile.loop_count[15] )
  );
  sg13g2_nand3_1 _07702_ (
    .Y(_03772_),
    .A(_03758_),
    .B(_03750_),
    .C(\u_core.u_regfile.loop_count[15] )
  );
  sg13g2_o21ai_1 _07703_ (
    .Y(_03773_),
    .A1(_03752_),
    .A2(_03771_),
    .B1(_03772_)
  );
  sg13g2_o21ai_1 _07704_ (
    .Y(_03774_),
    .A1(\u_core.u_regfile.loop_count[16] ),
    .A2(_03755_),
    .B1(_03756_)
  );
  sg13g2_nand3_1 _07705_ (
    .Y(_03775_),
    .A(_03758_),
    .B(_03750_),
    .C(\u_core.u_regfile.loop_count[16] )
  );
  sg13g2_o21ai_1 _07706_ (
    .Y(_03776_),
    .A1(_03752_),
    .A2(_03774_),
    .B1(_03775_)
  );
  sg13g2_inv_1 _07707_ (
    .Y(_03777_),
    .A(_03756_)
  );
  sg13g2_nor2_1 _07708_ (
    .Y(_03778_),
    .A(\u_core.u_regfile.loop_count[17] ),
    .B(_03777_)
  );
  sg13g2_o21ai_1 _07709_ (
    .Y(_03779_),
    .A1(_03778_),
    .A2(_03752_),
    .B1(_03757_)
  );
  sg13g2_inv_1 _07710_ (
    .Y(_03780_),
    .A(\u_core.u_regfile.loop_count[21] )
  );
  sg13g2_inv_1 _07711_ (
    .Y(_03781_),
    .A(\u_core.u_regfile.loop_count[18] )
  );
  sg13g2_inv_1 _07712_ (
    .Y(_03782_),
    .A(\u_core.u_regfile.loop_count[19] )
  );
  sg13g2_nor2_1 _07713_ (
    .Y(_03783_),
    .A(_03781_),
    .B(_03782_)
  );
  sg13g2_nand2_1 _07714_ (
    .Y(_03784_),
    .A(_03783_),
    .B(\u_core.u_regfile.loop_count[20] )
  );
  sg13g2_nor2_1 _07715_ (
    .Y(_03785_),
    .A(_03780_),
    .B(_03784_)
  );
  sg13g2_nand2_1 _07716_ (
    .Y(_03786_),
    .A(_03785_),
    .B(\u_core.u_regfile.loop_count[22] )
  );
  sg13g2_inv_1 _07717_ (
    .Y(_03787_),
    .A(_03786_)
  );
  sg13g2_nor2b_1 _07718_ (
    .Y(_03788_),
    .A(\u_core.u_regfile.nco_load_q[3] ),
    .B_N(\u_core.u_regfile.loop_running[3] )
  );
  sg13g2_inv_1 _07719_ (
    .Y(_03789_),
    .A(_03788_)
  );
  sg13g2_a21oi_1 _07720_ (
    .Y(_03790_),
    .A1(_03787_),
    .A2(\u_core.u_regfile.loop_count[23] ),
    .B1(_03789_)
  );
  sg13g2_inv_1 _07721_ (
    .Y(_03791_),
    .A(\u_core.u_regfile.window_done_q[3] )
  );
  sg13g2_o21ai_1 _07722_ (
    .Y(_03792_),
    .A1(_03790_),
    .A2(\u_core.u_regfile.loop_count[18] ),
    .B1(_03791_)
  );
  sg13g2_a21oi_1 _07723_ (
    .Y(_03793_),
    .A1(_03790_),
    .A2(\u_core.u_regfile.loop_count[18] ),
    .B1(_03792_)
  );
  sg13g2_a22oi_1 _07724_ (
    .Y(_03794_),
    .A1(_03782_),
    .A2(\u_core.u_regfile.loop_count[18] ),
    .B1(\u_core.u_regfile.loop_count[19] ),
    .B2(_03781_)
  );
  sg13g2_a221oi_1 _07725_ (
    .Y(_03795_),
    .A1(_03790_),
    .A2(_03794_),
    .B1(_03789_),
    .B2(_03782_),
    .C1(\u_core.u_regfile.window_done_q[3] )
  );
  sg13g2_o21ai_1 _07726_ (
    .Y(_03796_),
    .A1(\u_core.u_regfile.loop_count[20] ),
    .A2(_03783_),
    .B1(_03784_)
  );
  sg13g2_o21ai_1 _07727_ (
    .Y(_03797_),
    .A1(\u_core.u_regfile.loop_count[20] ),
    .A2(_03788_),
    .B1(_03791_)
  );
  sg13g2_a21oi_1 _07728_ (
    .Y(_03798_),
    .A1(_03790_),
    .A2(_03796_),
    .B1(_03797_)
  );
  sg13g2_a21o_1 _07729_ (
    .X(_03799_),
    .A1(_03784_),
    .A2(_03780_),
    .B1(_03785_)
  );
  sg13g2_a221oi_1 _07730_ (
    .Y(_03800_),
    .A1(_03790_),
    .A2(_03799_),
    .B1(_03789_),
    .B2(_03780_),
    .C1(\u_core.u_regfile.window_done_q[3] )
  );
  sg13g2_o21ai_1 _07731_ (
    .Y(_03801_),
    .A1(\u_core.u_regfile.loop_count[22] ),
    .A2(_03785_),
    .B1(_03786_)
  );
  sg13g2_o21ai_1 _07732_ (
    .Y(_03802_),
    .A1(\u_core.u_regfile.loop_count[22] ),
    .A2(_03788_),
    .B1(_03791_)
  );
  sg13g2_a21oi_1 _07733_ (
    .Y(_03803_),
    .A1(_03790_),
    .A2(_03801_),
    .B1(_03802_)
  );
  sg13g2_nor2_1 _07734_ (
    .Y(_03804_),
    .A(\u_core.u_regfile.loop_count[23] ),
    .B(_03788_)
  );
  sg13g2_nor2_1 _07735_ (
    .Y(_03805_),
    .A(\u_core.u_regfile.loop_count[23] ),
    .B(_03787_)
  );
  sg13g2_nor3_1 _07736_ (
    .Y(_03806_),
    .A(\u_core.u_regfile.window_done_q[3] ),
    .B(_03804_),
    .C(_03805_)
  );
  sg13g2_nor2b_1 _07737_ (
    .Y(_03807_),
    .A(\u_core.u_regfile.nco_load_q[1] ),
    .B_N(\u_core.u_regfile.loop_running[1] )
  );
  sg13g2_nand2_1 _07738_ (
    .Y(_03808_),
    .A(_03807_),
    .B(_03764_)
  );
  sg13g2_nand2_1 _07739_ (
    .Y(_03809_),
    .A(\u_core.u_regfile.loop_count[6] ),
    .B(\u_core.u_regfile.loop_count[7] )
  );
  sg13g2_nand2b_1 _07740_ (
    .Y(_03810_),
    .A_N(_03809_),
    .B(\u_core.u_regfile.loop_count[8] )
  );
  sg13g2_nor2b_1 _07741_ (
    .Y(_03811_),
    .A(_03810_),
    .B_N(\u_core.u_regfile.loop_count[9] )
  );
  sg13g2_nand2_1 _07742_ (
    .Y(_03812_),
    .A(_03811_),
    .B(\u_core.u_regfile.loop_count[10] )
  );
  sg13g2_nand2_1 _07743_ (
    .Y(_03813_),
    .A(_03807_),
    .B(_03812_)
  );
  sg13g2_nand3_1 _07744_ (
    .Y(_03814_),
    .A(_03764_),
    .B(\u_core.u_regfile.loop_count[11] ),
    .C(_03813_)
  );
  sg13g2_nand2_1 _07745_ (
    .Y(_03815_),
    .A(_03814_),
    .B(_03807_)
  );
  sg13g2_nand3_1 _07746_ (
    .Y(_03816_),
    .A(_03815_),
    .B(_03764_),
    .C(\u_core.u_regfile.loop_count[6] )
  );
  sg13g2_o21ai_1 _07747_ (
    .Y(_03817_),
    .A1(\u_core.u_regfile.loop_count[6] ),
    .A2(_03808_),
    .B1(_03816_)
  );
  sg13g2_o21ai_1 _07748_ (
    .Y(_03818_),
    .A1(\u_core.u_regfile.loop_count[7] ),
    .A2(\u_core.u_regfile.loop_count[6] ),
    .B1(_03809_)
  );
  sg13g2_inv_1 _07749_ (
    .Y(_03819_),
    .A(\u_core.u_regfile.window_done_q[1] )
  );
  sg13g2_nand3_1 _07750_ (
    .Y(_03820_),
    .A(_03815_),
    .B(_03819_),
    .C(\u_core.u_regfile.loop_count[7] )
  );
  sg13g2_o21ai_1 _07751_ (
    .Y(_03821_),
    .A1(_03818_),
    .A2(_03808_),
    .B1(_03820_)
  );
  sg13g2_nand3_1 _07752_ (
    .Y(_03822_),
    .A(_03739_),
    .B(\u_core.u_regfile.nco_load_q[0] ),
    .C(\u_core.u_regfile.loop_running[0] )
  );
  sg13g2_inv_1 _07753_ (
    .Y(_03823_),
    .A(_03822_)
  );
  sg13g2_nor2_1 _07754_ (
    .Y(_03824_),
    .A(\u_core.u_regfile.loop_latency[4] ),
    .B(_03823_)
  );
  sg13g2_xor2_1 _07755_ (
    .X(_03825_),
    .A(\u_core.u_regfile.loop_count[8] ),
    .B(_03809_)
  );
  sg13g2_nand3_1 _07756_ (
    .Y(_03826_),
    .A(_03815_),
    .B(_03819_),
    .C(\u_core.u_regfile.loop_count[8] )
  );
  sg13g2_o21ai_1 _07757_ (
    .Y(_03827_),
    .A1(_03808_),
    .A2(_03825_),
    .B1(_03826_)
  );
  sg13g2_xor2_1 _07758_ (
    .X(_03828_),
    .A(_03810_),
    .B(\u_core.u_regfile.loop_count[9] )
  );
  sg13g2_nand3_1 _07759_ (
    .Y(_03829_),
    .A(_03815_),
    .B(_03819_),
    .C(\u_core.u_regfile.loop_count[9] )
  );
  sg13g2_o21ai_1 _07760_ (
    .Y(_03830_),
    .A1(_03808_),
    .A2(_03828_),
    .B1(_03829_)
  );
  sg13g2_o21ai_1 _07761_ (
    .Y(_03831_),
    .A1(\u_core.u_regfile.loop_count[10] ),
    .A2(_03811_),
    .B1(_03812_)
  );
  sg13g2_nand3_1 _07762_ (
    .Y(_03832_),
    .A(_03815_),
    .B(_03764_),
    .C(\u_core.u_regfile.loop_count[10] )
  );
  sg13g2_o21ai_1 _07763_ (
    .Y(_03833_),
    .A1(_03808_),
    .A2(_03831_),
    .B1(_03832_)
  );
  sg13g2_inv_1 _07764_ (
    .Y(_03834_),
    .A(_03812_)
  );
  sg13g2_nor2_1 _07765_ (
    .Y(_03835_),
    .A(\u_core.u_regfile.loop_count[11] ),
    .B(_03834_)
  );
  sg13g2_o21ai_1 _07766_ (
    .Y(_03836_),
    .A1(_03808_),
    .A2(_03835_),
    .B1(_03814_)
  );
  sg13g2_nand3_1 _07767_ (
    .Y(_03837_),
    .A(_03791_),
    .B(\u_core.u_regfile.nco_load_q[3] ),
    .C(\u_core.u_regfile.loop_running[3] )
  );
  sg13g2_a21oi_1 _07768_ (
    .Y(_03838_),
    .A1(_03787_),
    .A2(\u_core.u_regfile.loop_count[23] ),
    .B1(_03837_)
  );
  sg13g2_inv_1 _07769_ (
    .Y(_03839_),
    .A(\u_core.u_regfile.loop_latency[18] )
  );
  sg13g2_a22oi_1 _07770_ (
    .Y(_03840_),
    .A1(_03838_),
    .A2(\u_core.u_regfile.loop_count[18] ),
    .B1(_03839_),
    .B2(_03837_)
  );
  sg13g2_inv_1 _07771_ (
    .Y(_03841_),
    .A(\u_core.u_regfile.loop_latency[19] )
  );
  sg13g2_a22oi_1 _07772_ (
    .Y(_03842_),
    .A1(_03838_),
    .A2(_03794_),
    .B1(_03841_),
    .B2(_03837_)
  );
  sg13g2_inv_1 _07773_ (
    .Y(_03843_),
    .A(\u_core.u_regfile.loop_latency[20] )
  );
  sg13g2_a22oi_1 _07774_ (
    .Y(_03844_),
    .A1(_03838_),
    .A2(_03796_),
    .B1(_03843_),
    .B2(_03837_)
  );
  sg13g2_inv_1 _07775_ (
    .Y(_03845_),
    .A(\u_core.u_regfile.loop_latency[21] )
  );
  sg13g2_a22oi_1 _07776_ (
    .Y(_03846_),
    .A1(_03838_),
    .A2(_03799_),
    .B1(_03845_),
    .B2(_03837_)
  );
  sg13g2_inv_1 _07777_ (
    .Y(_03847_),
    .A(_03837_)
  );
  sg13g2_nor2_1 _07778_ (
    .Y(_03848_),
    .A(\u_core.u_regfile.loop_latency[22] ),
    .B(_03847_)
  );
  sg13g2_a21oi_1 _07779_ (
    .Y(_03849_),
    .A1(_03801_),
    .A2(_03838_),
    .B1(_03848_)
  );
  sg13g2_inv_1 _07780_ (
    .Y(_03850_),
    .A(\u_core.u_regfile.loop_latency[23] )
  );
  sg13g2_a22oi_1 _07781_ (
    .Y(_03851_),
    .A1(_03837_),
    .A2(_03850_),
    .B1(_03847_),
    .B2(_03805_)
  );
  sg13g2_a21oi_1 _07782_ (
    .Y(_03852_),
    .A1(_03730_),
    .A2(\u_core.u_regfile.loop_count[5] ),
    .B1(_03822_)
  );
  sg13g2_inv_1 _07783_ (
    .Y(_03853_),
    .A(\u_core.u_regfile.loop_latency[0] )
  );
  sg13g2_a22oi_1 _07784_ (
    .Y(_03854_),
    .A1(_03852_),
    .A2(\u_core.u_regfile.loop_count[0] ),
    .B1(_03853_),
    .B2(_03822_)
  );
  sg13g2_inv_1 _07785_ (
    .Y(_03855_),
    .A(\u_core.u_regfile.loop_latency[1] )
  );
  sg13g2_a22oi_1 _07786_ (
    .Y(_03856_),
    .A1(_03852_),
    .A2(_03736_),
    .B1(_03855_),
    .B2(_03822_)
  );
  sg13g2_inv_1 _07787_ (
    .Y(_03857_),
    .A(\u_core.u_regfile.loop_latency[2] )
  );
  sg13g2_a22oi_1 _07788_ (
    .Y(_03858_),
    .A1(_03852_),
    .A2(_03738_),
    .B1(_03857_),
    .B2(_03822_)
  );
  sg13g2_inv_1 _07789_ (
    .Y(_03859_),
    .A(\u_core.u_regfile.loop_latency[3] )
  );
  sg13g2_a22oi_1 _07790_ (
    .Y(_03860_),
    .A1(_03852_),
    .A2(_03742_),
    .B1(_03859_),
    .B2(_03822_)
  );
  sg13g2_a21oi_1 _07791_ (
    .Y(_03861_),
    .A1(_03744_),
    .A2(_03852_),
    .B1(_03824_)
  );
  sg13g2_inv_1 _07792_ (
    .Y(_03862_),
    .A(\u_core.u_regfile.loop_latency[5] )
  );
  sg13g2_a22oi_1 _07793_ (
    .Y(_03863_),
    .A1(_03822_),
    .A2(_03862_),
    .B1(_03823_),
    .B2(_03748_)
  );
  sg13g2_a21oi_1 _07794_ (
    .Y(_03864_),
    .A1(_03834_),
    .A2(\u_core.u_regfile.loop_count[11] ),
    .B1(_03765_)
  );
  sg13g2_inv_1 _07795_ (
    .Y(_03865_),
    .A(\u_core.u_regfile.loop_latency[6] )
  );
  sg13g2_a22oi_1 _07796_ (
    .Y(_03866_),
    .A1(_03864_),
    .A2(\u_core.u_regfile.loop_count[6] ),
    .B1(_03865_),
    .B2(_03765_)
  );
  sg13g2_inv_1 _07797_ (
    .Y(_03867_),
    .A(\u_core.u_regfile.loop_latency[7] )
  );
  sg13g2_a22oi_1 _07798_ (
    .Y(_03868_),
    .A1(_03864_),
    .A2(_03818_),
    .B1(_03867_),
    .B2(_03765_)
  );
  sg13g2_inv_1 _07799_ (
    .Y(_03869_),
    .A(\u_core.u_regfile.loop_latency[8] )
  );
  sg13g2_a22oi_1 _07800_ (
    .Y(_03870_),
    .A1(_03864_),
    .A2(_03825_),
    .B1(_03869_),
    .B2(_03765_)
  );
  sg13g2_inv_1 _07801_ (
    .Y(_03871_),
    .A(\u_core.u_regfile.loop_latency[9] )
  );
  sg13g2_a22oi_1 _07802_ (
    .Y(_03872_),
    .A1(_03864_),
    .A2(_03828_),
    .B1(_03871_),
    .B2(_03765_)
  );
  sg13g2_a21oi_1 _07803_ (
    .Y(_03873_),
    .A1(_03831_),
    .A2(_03864_),
    .B1(_03767_)
  );
  sg13g2_inv_1 _07804_ (
    .Y(_03874_),
    .A(\u_core.u_regfile.loop_latency[11] )
  );
  sg13g2_a22oi_1 _07805_ (
    .Y(_03875_),
    .A1(_03765_),
    .A2(_03874_),
    .B1(_03766_),
    .B2(_03835_)
  );
  sg13g2_a21oi_1 _07806_ (
    .Y(_03876_),
    .A1(_03777_),
    .A2(\u_core.u_regfile.loop_count[17] ),
    .B1(_00820_)
  );
  sg13g2_inv_1 _07807_ (
    .Y(_03877_),
    .A(\u_core.u_regfile.loop_latency[12] )
  );
  sg13g2_a22oi_1 _07808_ (
    .Y(_03878_),
    .A1(_03876_),
    .A2(\u_core.u_regfile.loop_count[12] ),
    .B1(_03877_),
    .B2(_00820_)
  );
  sg13g2_inv_1 _07809_ (
    .Y(_03879_),
    .A(\u_core.u_regfile.loop_latency[13] )
  );
  sg13g2_a22oi_1 _07810_ (
    .Y(_03880_),
    .A1(_03876_),
    .A2(_03761_),
    .B1(_03879_),
    .B2(_00820_)
  );
  sg13g2_inv_1 _07811_ (
    .Y(_03881_),
    .A(\u_core.u_regfile.loop_latency[14] )
  );
  sg13g2_a22oi_1 _07812_ (
    .Y(_03882_),
    .A1(_03876_),
    .A2(_03768_),
    .B1(_03881_),
    .B2(_00820_)
  );
  sg13g2_inv_1 _07813_ (
    .Y(_03883_),
    .A(\u_core.u_regfile.loop_latency[15] )
  );
  sg13g2_a22oi_1 _07814_ (
    .Y(_03884_),
    .A1(_03876_),
    .A2(_03771_),
    .B1(_03883_),
    .B2(_00820_)
  );
  sg13g2_a21oi_1 _07815_ (
    .Y(_03885_),
    .A1(_03774_),
    .A2(_03876_),
    .B1(_00822_)
  );
  sg13g2_inv_1 _07816_ (
    .Y(_03886_),
    .A(\u_core.u_regfile.loop_latency[17] )
  );
  sg13g2_a22oi_1 _07817_ (
    .Y(_03887_),
    .A1(_00820_),
    .A2(_03886_),
    .B1(_00821_),
    .B2(_03778_)
  );
  sg13g2_nand3_1 _07818_ (
    .Y(_03888_),
    .A(_01050_),
    .B(\u_core.u_regfile.access_addr[0] ),
    .C(\u_core.u_regfile.access_addr[1] )
  );
  sg13g2_nor2_1 _07819_ (
    .Y(_03889_),
    .A(_03888_),
    .B(_00912_)
  );
  sg13g2_inv_1 _07820_ (
    .Y(_03890_),
    .A(_03889_)
  );
  sg13g2_inv_1 _07821_ (
    .Y(_03891_),
    .A(_00014_)
  );
  sg13g2_a22oi_1 _07822_ (
    .Y(_03892_),
    .A1(_03890_),
    .A2(_03891_),
    .B1(\u_core.u_regfile.access_wdata[0] ),
    .B2(_03889_)
  );
  sg13g2_inv_1 _07823_ (
    .Y(_03893_),
    .A(_00015_)
  );
  sg13g2_a22oi_1 _07824_ (
    .Y(_03894_),
    .A1(_03890_),
    .A2(_03893_),
    .B1(\u_core.u_regfile.access_wdata[1] ),
    .B2(_03889_)
  );
  sg13g2_inv_1 _07825_ (
    .Y(_03895_),
    .A(_00016_)
  );
  sg13g2_a22oi_1 _07826_ (
    .Y(_03896_),
    .A1(_03890_),
    .A2(_03895_),
    .B1(\u_core.u_regfile.access_wdata[2] ),
    .B2(_03889_)
  );
  sg13g2_inv_1 _07827_ (
    .Y(_03897_),
    .A(_00017_)
  );
  sg13g2_a22oi_1 _07828_ (
    .Y(_03898_),
    .A1(_03890_),
    .A2(_03897_),
    .B1(\u_core.u_regfile.access_wdata[3] ),
    .B2(_03889_)
  );
  sg13g2_inv_1 _07829_ (
    .Y(_03899_),
    .A(_00018_)
  );
  sg13g2_a22oi_1 _07830_ (
    .Y(_03900_),
    .A1(_03890_),
    .A2(_03899_),
    .B1(\u_core.u_regfile.access_wdata[4] ),
    .B2(_03889_)
  );
  sg13g2_and2_1 _07831_ (
    .X(_03901_),
    .A(_01050_),
    .B(_00811_)
  );
  sg13g2_nand2b_1 _07832_ (
    .Y(_03902_),
    .A_N(_00912_),
    .B(_03901_)
  );
  sg13g2_o21ai_1 _07833_ (
    .Y(_03903_),
    .A1(_00893_),
    .A2(_03902_),
    .B1(\u_core.u_regfile.events[0] )
  );
  sg13g2_nand2b_1 _07834_ (
    .Y(_03904_),
    .A_N(\u_core.u_regfile.dec_lost_q[0] ),
    .B(_03903_)
  );
  sg13g2_o21ai_1 _07835_ (
    .Y(_03905_),
    .A1(_00892_),
    .A2(_03902_),
    .B1(\u_core.u_regfile.events[1] )
  );
  sg13g2_nand2b_1 _07836_ (
    .Y(_03906_),
    .A_N(\u_core.u_regfile.dec_lost_q[1] ),
    .B(_03905_)
  );
  sg13g2_o21ai_1 _07837_ (
    .Y(_03907_),
    .A1(_00894_),
    .A2(_03902_),
    .B1(\u_core.u_regfile.events[2] )
  );
  sg13g2_nand2b_1 _07838_ (
    .Y(_03908_),
    .A_N(\u_core.u_regfile.dec_lost_q[2] ),
    .B(_03907_)
  );
  sg13g2_nand2b_1 _07839_ (
    .Y(_03909_),
    .A_N(_03902_),
    .B(\u_core.u_regfile.access_wdata[3] )
  );
  sg13g2_a21o_1 _07840_ (
    .X(_03910_),
    .A1(_03909_),
    .A2(\u_core.u_regfile.events[3] ),
    .B1(\u_core.u_regfile.dec_lost_q[3] )
  );
  sg13g2_nand2b_1 _07841_ (
    .Y(_03911_),
    .A_N(_03902_),
    .B(\u_core.u_regfile.access_wdata[4] )
  );
  sg13g2_a21o_1 _07842_ (
    .X(_03912_),
    .A1(_03911_),
    .A2(\u_core.u_regfile.events[4] ),
    .B1(\u_core.u_record_fifo.overflow )
  );
  sg13g2_nand2_1 _07843_ (
    .Y(_03913_),
    .A(\u_core.u_regfile.warmup[0] ),
    .B(\u_core.u_regfile.warmup[1] )
  );
  sg13g2_nand2_1 _07844_ (
    .Y(_03914_),
    .A(_03913_),
    .B(\u_core.u_regfile.warmup[0] )
  );
  sg13g2_or2_1 _07845_ (
    .X(_03915_),
    .A(\u_core.u_regfile.warmup[0] ),
    .B(\u_core.u_regfile.warmup[1] )
  );
  sg13g2_xor2_1 _07846_ (
    .X(_03916_),
    .A(\u_core.u_serializer.byte_count[0] ),
    .B(_01594_)
  );
  sg13g2_nand2_1 _07847_ (
    .Y(_03917_),
    .A(\u_core.u_regfile.slip_sent[3] ),
    .B(_00810_)
  );
  sg13g2_inv_1 _07848_ (
    .Y(_03918_),
    .A(\u_core.u_serializer.byte_count[1] )
  );
  sg13g2_and3_2 _07849_ (
    .X(_03919_),
    .A(\u_core.u_serializer.byte_count[0] ),
    .B(\u_core.u_serializer.byte_count[1] ),
    .C(\u_core.u_serializer.u_ready_sync.q )
  );
  sg13g2_a21oi_1 _07850_ (
    .Y(_03920_),
    .A1(_03918_),
    .A2(_01576_),
    .B1(_03919_)
  );
  sg13g2_a21o_1 _07851_ (
    .X(_03921_),
    .A1(\u_core.u_fe_config_writer.step[0] ),
    .A2(\u_core.u_fe_config_writer.step[1] ),
    .B1(_01325_)
  );
  sg13g2_o21ai_1 _07852_ (
    .Y(_03922_),
    .A1(_01450_),
    .A2(_01449_),
    .B1(_00929_)
  );
  sg13g2_o21ai_1 _07853_ (
    .Y(_03923_),
    .A1(_01437_),
    .A2(_00939_),
    .B1(_01045_)
  );
  sg13g2_o21ai_1 _07854_ (
    .Y(_03924_),
    .A1(_01435_),
    .A2(_00939_),
    .B1(_01047_)
  );
  sg13g2_buf_2 _07855_ (
    .X(_03925_),
    .A(_01452_)
  );
  sg13g2_nand2_1 _07856_ (
    .Y(_03926_),
    .A(_03925_),
    .B(_00926_)
  );
  sg13g2_nor3_1 _07857_ (
    .Y(_03927_),
    .A(_00910_),
    .B(_00842_),
    .C(_03926_)
  );
  sg13g2_inv_1 _07858_ (
    .Y(_03928_),
    .A(_01769_)
  );
  sg13g2_a221oi_1 _07859_ (
    .Y(_03929_),
    .A1(_00914_),
    .A2(_00737_),
    .B1(_00832_),
    .B2(\u_core.u_regfile.fe_config[0] ),
    .C1(_03928_)
  );
  sg13g2_nor2b_1 _07860_ (
    .Y(_03930_),
    .A(\u_core.u_regfile.access_addr[1] ),
    .B_N(\u_core.u_regfile.access_addr[0] )
  );
  sg13g2_and2_1 _07861_ (
    .X(_03931_),
    .A(_01050_),
    .B(_03930_)
  );
  sg13g2_and2_1 _07862_ (
    .X(_03932_),
    .A(_00829_),
    .B(_03930_)
  );
  sg13g2_a22oi_1 _07863_ (
    .Y(_03933_),
    .A1(_03931_),
    .A2(\u_core.u_regfile.u_lock_sync.q ),
    .B1(\u_core.u_record_fifo.level[0] ),
    .B2(_03932_)
  );
  sg13g2_inv_1 _07864_ (
    .Y(_03934_),
    .A(_03888_)
  );
  sg13g2_a22oi_1 _07865_ (
    .Y(_03935_),
    .A1(_03934_),
    .A2(_03891_),
    .B1(\u_core.u_regfile.events[0] ),
    .B2(_03901_)
  );
  sg13g2_nand2_1 _07866_ (
    .Y(_03936_),
    .A(_03930_),
    .B(_00812_)
  );
  sg13g2_nor2b_1 _07867_ (
    .Y(_03937_),
    .A(_03936_),
    .B_N(_00824_)
  );
  sg13g2_nor2b_1 _07868_ (
    .Y(_03938_),
    .A(_00810_),
    .B_N(_03937_)
  );
  sg13g2_a221oi_1 _07869_ (
    .Y(_03939_),
    .A1(_00825_),
    .A2(\u_core.u_regfile.cfg_k[0] ),
    .B1(_01051_),
    .B2(\u_core.u_regfile.cfg_freeze[0] ),
    .C1(_03938_)
  );
  sg13g2_nand4_1 _07870_ (
    .Y(_03940_),
    .A(_03929_),
    .B(_03933_),
    .C(_03935_),
    .D(_03939_)
  );
  sg13g2_nor2_1 _07871_ (
    .Y(_03941_),
    .A(_00876_),
    .B(_03936_)
  );
  sg13g2_nor2_1 _07872_ (
    .Y(_03942_),
    .A(_00876_),
    .B(_00813_)
  );
  sg13g2_a22oi_1 _07873_ (
    .Y(_03943_),
    .A1(_03941_),
    .A2(_00117_),
    .B1(_00101_),
    .B2(_03942_)
  );
  sg13g2_nor2_1 _07874_ (
    .Y(_03944_),
    .A(_00876_),
    .B(_00913_)
  );
  sg13g2_nor2_1 _07875_ (
    .Y(_03945_),
    .A(_00817_),
    .B(_00813_)
  );
  sg13g2_a22oi_1 _07876_ (
    .Y(_03946_),
    .A1(_03944_),
    .A2(_00133_),
    .B1(_00305_),
    .B2(_03945_)
  );
  sg13g2_nor2_1 _07877_ (
    .Y(_03947_),
    .A(_00873_),
    .B(_01767_)
  );
  sg13g2_nor2_1 _07878_ (
    .Y(_03948_),
    .A(_01767_),
    .B(_00870_)
  );
  sg13g2_a22oi_1 _07879_ (
    .Y(_03949_),
    .A1(_03947_),
    .A2(\u_core.u_regfile.frozen_q[1] ),
    .B1(\u_core.u_regfile.frozen_q[0] ),
    .B2(_03948_)
  );
  sg13g2_nor2_1 _07880_ (
    .Y(_03950_),
    .A(_00876_),
    .B(_01767_)
  );
  sg13g2_a22oi_1 _07881_ (
    .Y(_03951_),
    .A1(_03950_),
    .A2(\u_core.u_regfile.frozen_q[2] ),
    .B1(\u_core.u_regfile.frozen_q[3] ),
    .B2(_01768_)
  );
  sg13g2_nand4_1 _07882_ (
    .Y(_03952_),
    .A(_03943_),
    .B(_03946_),
    .C(_03949_),
    .D(_03951_)
  );
  sg13g2_or2_1 _07883_ (
    .X(_03953_),
    .A(_00870_),
    .B(_00813_)
  );
  sg13g2_inv_1 _07884_ (
    .Y(_03954_),
    .A(_03953_)
  );
  sg13g2_nor2_1 _07885_ (
    .Y(_03955_),
    .A(_00870_),
    .B(_03936_)
  );
  sg13g2_inv_1 _07886_ (
    .Y(_03956_),
    .A(_03955_)
  );
  sg13g2_inv_1 _07887_ (
    .Y(_03957_),
    .A(_03956_)
  );
  sg13g2_a22oi_1 _07888_ (
    .Y(_03958_),
    .A1(_03954_),
    .A2(_00444_),
    .B1(_00460_),
    .B2(_03957_)
  );
  sg13g2_or2_1 _07889_ (
    .X(_03959_),
    .A(_00913_),
    .B(_00873_)
  );
  sg13g2_or2_1 _07890_ (
    .X(_03960_),
    .A(_03936_),
    .B(_00873_)
  );
  sg13g2_inv_1 _07891_ (
    .Y(_03961_),
    .A(_03959_)
  );
  sg13g2_inv_1 _07892_ (
    .Y(_03962_),
    .A(_03960_)
  );
  sg13g2_a22oi_1 _07893_ (
    .Y(_03963_),
    .A1(_03961_),
    .A2(_00615_),
    .B1(_00599_),
    .B2(_03962_)
  );
  sg13g2_nand2b_1 _07894_ (
    .Y(_03964_),
    .A_N(_03936_),
    .B(_00816_)
  );
  sg13g2_inv_1 _07895_ (
    .Y(_03965_),
    .A(_03964_)
  );
  sg13g2_nor2b_1 _07896_ (
    .Y(_03966_),
    .A(_01450_),
    .B_N(_01436_)
  );
  sg13g2_nand2_1 _07897_ (
    .Y(_03967_),
    .A(_03966_),
    .B(_01449_)
  );
  sg13g2_inv_1 _07898_ (
    .Y(_03968_),
    .A(_03967_)
  );
  sg13g2_nor2b_1 _07899_ (
    .Y(_03969_),
    .A(_01450_),
    .B_N(_01446_)
  );
  sg13g2_nand2_1 _07900_ (
    .Y(_03970_),
    .A(_03969_),
    .B(_01449_)
  );
  sg13g2_inv_1 _07901_ (
    .Y(_03971_),
    .A(_03970_)
  );
  sg13g2_a22oi_1 _07902_ (
    .Y(_03972_),
    .A1(_03968_),
    .A2(_00078_),
    .B1(_00421_),
    .B2(_03971_)
  );
  sg13g2_buf_1 _07903_ (
    .X(_03973_),
    .A(_01871_)
  );
  sg13g2_buf_2 _07904_ (
    .X(_03974_),
    .A(_03973_)
  );
  sg13g2_buf_1 _07905_ (
    .X(_03975_),
    .A(_01869_)
  );
  sg13g2_a22oi_1 _07906_ (
    .Y(_03976_),
    .A1(_00560_),
    .A2(_03974_),
    .B1(_00282_),
    .B2(_03975_)
  );
  sg13g2_nand2_1 _07907_ (
    .Y(_03977_),
    .A(_03972_),
    .B(_03976_)
  );
  sg13g2_nor2_1 _07908_ (
    .Y(_03978_),
    .A(_00817_),
    .B(_00913_)
  );
  sg13g2_inv_1 _07909_ (
    .Y(_03979_),
    .A(_03978_)
  );
  sg13g2_a22oi_1 _07910_ (
    .Y(_03980_),
    .A1(_03965_),
    .A2(_00321_),
    .B1(_00337_),
    .B2(_03978_)
  );
  sg13g2_nor2_1 _07911_ (
    .Y(_03981_),
    .A(_00870_),
    .B(_00913_)
  );
  sg13g2_inv_1 _07912_ (
    .Y(_03982_),
    .A(_03981_)
  );
  sg13g2_inv_1 _07913_ (
    .Y(_03983_),
    .A(_03982_)
  );
  sg13g2_or2_1 _07914_ (
    .X(_03984_),
    .A(_00873_),
    .B(_00813_)
  );
  sg13g2_inv_1 _07915_ (
    .Y(_03985_),
    .A(_03984_)
  );
  sg13g2_a22oi_1 _07916_ (
    .Y(_03986_),
    .A1(_03983_),
    .A2(_00476_),
    .B1(_00583_),
    .B2(_03985_)
  );
  sg13g2_nand4_1 _07917_ (
    .Y(_03987_),
    .A(_03958_),
    .B(_03963_),
    .C(_03980_),
    .D(_03986_)
  );
  sg13g2_nor2_1 _07918_ (
    .Y(_03988_),
    .A(_00910_),
    .B(_00866_)
  );
  sg13g2_nand2_1 _07919_ (
    .Y(_03989_),
    .A(_00926_),
    .B(_03988_)
  );
  sg13g2_nor2_1 _07920_ (
    .Y(_03990_),
    .A(_03989_),
    .B(_01464_)
  );
  sg13g2_o21ai_1 _07921_ (
    .Y(_03991_),
    .A1(_03952_),
    .A2(_03987_),
    .B1(_03990_)
  );
  sg13g2_nand2_1 _07922_ (
    .Y(_03992_),
    .A(_01464_),
    .B(\u_core.u_regfile.response_data[0] )
  );
  sg13g2_buf_1 _07923_ (
    .X(_03993_),
    .A(_03975_)
  );
  sg13g2_buf_2 _07924_ (
    .X(_03994_),
    .A(_03993_)
  );
  sg13g2_a22oi_1 _07925_ (
    .Y(_03995_),
    .A1(_00567_),
    .A2(_01871_),
    .B1(_00289_),
    .B2(_03994_)
  );
  sg13g2_a22oi_1 _07926_ (
    .Y(_03996_),
    .A1(_03971_),
    .A2(_00406_),
    .B1(_00063_),
    .B2(_03968_)
  );
  sg13g2_a22oi_1 _07927_ (
    .Y(_03997_),
    .A1(_01869_),
    .A2(_00267_),
    .B1(_00545_),
    .B2(_03974_)
  );
  sg13g2_nand4_1 _07928_ (
    .Y(_03998_),
    .A(_03991_),
    .B(_03992_),
    .C(_03996_),
    .D(_03997_)
  );
  sg13g2_a21o_1 _07929_ (
    .X(_03999_),
    .A1(_03927_),
    .A2(_03940_),
    .B1(_03998_)
  );
  sg13g2_and2_1 _07930_ (
    .X(_04000_),
    .A(_03930_),
    .B(_00829_)
  );
  sg13g2_and2_1 _07931_ (
    .X(_04001_),
    .A(_03931_),
    .B(_00835_)
  );
  sg13g2_a221oi_1 _07932_ (
    .Y(_04002_),
    .A1(_04000_),
    .A2(\u_core.u_record_fifo.level[1] ),
    .B1(_03901_),
    .B2(\u_core.u_regfile.events[1] ),
    .C1(_04001_)
  );
  sg13g2_a22oi_1 _07933_ (
    .Y(_04003_),
    .A1(_03934_),
    .A2(_03893_),
    .B1(\u_core.u_regfile.fe_config[1] ),
    .B2(_00832_)
  );
  sg13g2_a22oi_1 _07934_ (
    .Y(_04004_),
    .A1(_00825_),
    .A2(\u_core.u_regfile.cfg_k[1] ),
    .B1(_00738_),
    .B2(_00914_)
  );
  sg13g2_a22oi_1 _07935_ (
    .Y(_04005_),
    .A1(_03937_),
    .A2(\u_core.u_regfile.output_soft_reset ),
    .B1(\u_core.u_regfile.cfg_freeze[1] ),
    .B2(_01051_)
  );
  sg13g2_nand4_1 _07936_ (
    .Y(_04006_),
    .A(_04002_),
    .B(_04003_),
    .C(_04004_),
    .D(_04005_)
  );
  sg13g2_a22oi_1 _07937_ (
    .Y(_04007_),
    .A1(_03954_),
    .A2(_00445_),
    .B1(_00461_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _07938_ (
    .Y(_04008_),
    .A1(_03961_),
    .A2(_00616_),
    .B1(_00600_),
    .B2(_03962_)
  );
  sg13g2_a22oi_1 _07939_ (
    .Y(_04009_),
    .A1(_03965_),
    .A2(_00322_),
    .B1(_00338_),
    .B2(_03978_)
  );
  sg13g2_a22oi_1 _07940_ (
    .Y(_04010_),
    .A1(_03983_),
    .A2(_00477_),
    .B1(_00584_),
    .B2(_03985_)
  );
  sg13g2_nand4_1 _07941_ (
    .Y(_04011_),
    .A(_04007_),
    .B(_04008_),
    .C(_04009_),
    .D(_04010_)
  );
  sg13g2_inv_1 _07942_ (
    .Y(_04012_),
    .A(_03944_)
  );
  sg13g2_inv_1 _07943_ (
    .Y(_04013_),
    .A(_04012_)
  );
  sg13g2_nor2_1 _07944_ (
    .Y(_04014_),
    .A(_00817_),
    .B(_00813_)
  );
  sg13g2_nor2b_1 _07945_ (
    .Y(_04015_),
    .A(_00813_),
    .B_N(_01762_)
  );
  sg13g2_nor2b_1 _07946_ (
    .Y(_04016_),
    .A(_03936_),
    .B_N(_01762_)
  );
  sg13g2_a22oi_1 _07947_ (
    .Y(_04017_),
    .A1(_04015_),
    .A2(_00102_),
    .B1(_00118_),
    .B2(_04016_)
  );
  sg13g2_inv_1 _07948_ (
    .Y(_04018_),
    .A(_04017_)
  );
  sg13g2_a221oi_1 _07949_ (
    .Y(_04019_),
    .A1(_04013_),
    .A2(_00134_),
    .B1(_04014_),
    .B2(_00306_),
    .C1(_04018_)
  );
  sg13g2_o21ai_1 _07950_ (
    .Y(_04020_),
    .A1(_01767_),
    .A2(_00878_),
    .B1(_04019_)
  );
  sg13g2_o21ai_1 _07951_ (
    .Y(_04021_),
    .A1(_04011_),
    .A2(_04020_),
    .B1(_03990_)
  );
  sg13g2_nand2_1 _07952_ (
    .Y(_04022_),
    .A(_01464_),
    .B(\u_core.u_regfile.response_data[1] )
  );
  sg13g2_a22oi_1 _07953_ (
    .Y(_04023_),
    .A1(_03971_),
    .A2(_00407_),
    .B1(_00064_),
    .B2(_03968_)
  );
  sg13g2_a22oi_1 _07954_ (
    .Y(_04024_),
    .A1(_01869_),
    .A2(_00268_),
    .B1(_00546_),
    .B2(_03974_)
  );
  sg13g2_nand4_1 _07955_ (
    .Y(_04025_),
    .A(_04021_),
    .B(_04022_),
    .C(_04023_),
    .D(_04024_)
  );
  sg13g2_a21o_1 _07956_ (
    .X(_04026_),
    .A1(_03927_),
    .A2(_04006_),
    .B1(_04025_)
  );
  sg13g2_nor2_1 _07957_ (
    .Y(_04027_),
    .A(_00016_),
    .B(_03888_)
  );
  sg13g2_a221oi_1 _07958_ (
    .Y(_04028_),
    .A1(_04000_),
    .A2(\u_core.u_record_fifo.level[2] ),
    .B1(_03901_),
    .B2(\u_core.u_regfile.events[2] ),
    .C1(_04027_)
  );
  sg13g2_a22oi_1 _07959_ (
    .Y(_04029_),
    .A1(_00832_),
    .A2(\u_core.u_regfile.fe_config[2] ),
    .B1(\u_core.u_regfile.core_soft_reset ),
    .B2(_03931_)
  );
  sg13g2_a22oi_1 _07960_ (
    .Y(_04030_),
    .A1(_00825_),
    .A2(_00736_),
    .B1(\u_core.u_regfile.cfg_kp[2] ),
    .B2(_00914_)
  );
  sg13g2_nand2_1 _07961_ (
    .Y(_04031_),
    .A(_01051_),
    .B(\u_core.u_regfile.cfg_freeze[2] )
  );
  sg13g2_nand4_1 _07962_ (
    .Y(_04032_),
    .A(_04028_),
    .B(_04029_),
    .C(_04030_),
    .D(_04031_)
  );
  sg13g2_inv_1 _07963_ (
    .Y(_04033_),
    .A(_03959_)
  );
  sg13g2_inv_1 _07964_ (
    .Y(_04034_),
    .A(_03960_)
  );
  sg13g2_a22oi_1 _07965_ (
    .Y(_04035_),
    .A1(_04033_),
    .A2(_00617_),
    .B1(_00601_),
    .B2(_03962_)
  );
  sg13g2_inv_1 _07966_ (
    .Y(_04036_),
    .A(_03984_)
  );
  sg13g2_a22oi_1 _07967_ (
    .Y(_04037_),
    .A1(_03981_),
    .A2(_00478_),
    .B1(_00585_),
    .B2(_04036_)
  );
  sg13g2_nand2_1 _07968_ (
    .Y(_04038_),
    .A(_04035_),
    .B(_04037_)
  );
  sg13g2_inv_1 _07969_ (
    .Y(_04039_),
    .A(_03953_)
  );
  sg13g2_a22oi_1 _07970_ (
    .Y(_04040_),
    .A1(_03954_),
    .A2(_00446_),
    .B1(_00462_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _07971_ (
    .Y(_04041_),
    .A1(_03941_),
    .A2(_00119_),
    .B1(_00103_),
    .B2(_03942_)
  );
  sg13g2_a22oi_1 _07972_ (
    .Y(_04042_),
    .A1(_03944_),
    .A2(_00135_),
    .B1(_00307_),
    .B2(_03945_)
  );
  sg13g2_inv_1 _07973_ (
    .Y(_04043_),
    .A(_03964_)
  );
  sg13g2_inv_1 _07974_ (
    .Y(_04044_),
    .A(_03979_)
  );
  sg13g2_a22oi_1 _07975_ (
    .Y(_04045_),
    .A1(_04043_),
    .A2(_00323_),
    .B1(_00339_),
    .B2(_04044_)
  );
  sg13g2_nand4_1 _07976_ (
    .Y(_04046_),
    .A(_04040_),
    .B(_04041_),
    .C(_04042_),
    .D(_04045_)
  );
  sg13g2_o21ai_1 _07977_ (
    .Y(_04047_),
    .A1(_04038_),
    .A2(_04046_),
    .B1(_03990_)
  );
  sg13g2_nand2_1 _07978_ (
    .Y(_04048_),
    .A(_01464_),
    .B(\u_core.u_regfile.response_data[2] )
  );
  sg13g2_a22oi_1 _07979_ (
    .Y(_04049_),
    .A1(_03971_),
    .A2(_00408_),
    .B1(_00065_),
    .B2(_03968_)
  );
  sg13g2_a22oi_1 _07980_ (
    .Y(_04050_),
    .A1(_01869_),
    .A2(_00269_),
    .B1(_00547_),
    .B2(_03974_)
  );
  sg13g2_nand4_1 _07981_ (
    .Y(_04051_),
    .A(_04047_),
    .B(_04048_),
    .C(_04049_),
    .D(_04050_)
  );
  sg13g2_a21o_1 _07982_ (
    .X(_04052_),
    .A1(_03927_),
    .A2(_04032_),
    .B1(_04051_)
  );
  sg13g2_a22oi_1 _07983_ (
    .Y(_04053_),
    .A1(_03931_),
    .A2(\u_core.u_regfile.output_soft_reset ),
    .B1(\u_core.u_record_fifo.level[3] ),
    .B2(_04000_)
  );
  sg13g2_a22oi_1 _07984_ (
    .Y(_04054_),
    .A1(_03934_),
    .A2(_03897_),
    .B1(\u_core.u_regfile.events[3] ),
    .B2(_03901_)
  );
  sg13g2_nand2_1 _07985_ (
    .Y(_04055_),
    .A(_00832_),
    .B(\u_core.u_regfile.fe_config[3] )
  );
  sg13g2_nor2b_1 _07986_ (
    .Y(_04056_),
    .A(_00913_),
    .B_N(_00824_)
  );
  sg13g2_a22oi_1 _07987_ (
    .Y(_04057_),
    .A1(_01051_),
    .A2(\u_core.u_regfile.cfg_freeze[3] ),
    .B1(_00739_),
    .B2(_04056_)
  );
  sg13g2_nand4_1 _07988_ (
    .Y(_04058_),
    .A(_04053_),
    .B(_04054_),
    .C(_04055_),
    .D(_04057_)
  );
  sg13g2_a22oi_1 _07989_ (
    .Y(_04059_),
    .A1(_04033_),
    .A2(_00618_),
    .B1(_00602_),
    .B2(_03962_)
  );
  sg13g2_a22oi_1 _07990_ (
    .Y(_04060_),
    .A1(_03983_),
    .A2(_00479_),
    .B1(_00586_),
    .B2(_04036_)
  );
  sg13g2_nand2_1 _07991_ (
    .Y(_04061_),
    .A(_04059_),
    .B(_04060_)
  );
  sg13g2_a22oi_1 _07992_ (
    .Y(_04062_),
    .A1(_04039_),
    .A2(_00447_),
    .B1(_00463_),
    .B2(_03955_)
  );
  sg13g2_a22oi_1 _07993_ (
    .Y(_04063_),
    .A1(_04016_),
    .A2(_00120_),
    .B1(_00104_),
    .B2(_04015_)
  );
  sg13g2_a22oi_1 _07994_ (
    .Y(_04064_),
    .A1(_04013_),
    .A2(_00136_),
    .B1(_00308_),
    .B2(_04014_)
  );
  sg13g2_a22oi_1 _07995_ (
    .Y(_04065_),
    .A1(_04044_),
    .A2(_00340_),
    .B1(_00324_),
    .B2(_04043_)
  );
  sg13g2_nand4_1 _07996_ (
    .Y(_04066_),
    .A(_04062_),
    .B(_04063_),
    .C(_04064_),
    .D(_04065_)
  );
  sg13g2_o21ai_1 _07997_ (
    .Y(_04067_),
    .A1(_04061_),
    .A2(_04066_),
    .B1(_03990_)
  );
  sg13g2_nand2_1 _07998_ (
    .Y(_04068_),
    .A(_01464_),
    .B(\u_core.u_regfile.response_data[3] )
  );
  sg13g2_a22oi_1 _07999_ (
    .Y(_04069_),
    .A1(_03971_),
    .A2(_00409_),
    .B1(_00066_),
    .B2(_03968_)
  );
  sg13g2_a22oi_1 _08000_ (
    .Y(_04070_),
    .A1(_01869_),
    .A2(_00270_),
    .B1(_00548_),
    .B2(_03974_)
  );
  sg13g2_nand4_1 _08001_ (
    .Y(_04071_),
    .A(_04067_),
    .B(_04068_),
    .C(_04069_),
    .D(_04070_)
  );
  sg13g2_a21o_1 _08002_ (
    .X(_04072_),
    .A1(_03927_),
    .A2(_04058_),
    .B1(_04071_)
  );
  sg13g2_a22oi_1 _08003_ (
    .Y(_04073_),
    .A1(_03901_),
    .A2(\u_core.u_regfile.events[4] ),
    .B1(\u_core.u_record_fifo.level[4] ),
    .B2(_04000_)
  );
  sg13g2_a22oi_1 _08004_ (
    .Y(_04074_),
    .A1(_03934_),
    .A2(_03899_),
    .B1(\u_core.u_regfile.frozen_q[0] ),
    .B2(_03931_)
  );
  sg13g2_nand2_1 _08005_ (
    .Y(_04075_),
    .A(_00832_),
    .B(_01335_)
  );
  sg13g2_nand4_1 _08006_ (
    .Y(_04076_),
    .A(_04073_),
    .B(_04074_),
    .C(_04075_),
    .D(_01769_)
  );
  sg13g2_a22oi_1 _08007_ (
    .Y(_04077_),
    .A1(_03961_),
    .A2(_00619_),
    .B1(_00603_),
    .B2(_03962_)
  );
  sg13g2_a22oi_1 _08008_ (
    .Y(_04078_),
    .A1(_03983_),
    .A2(_00480_),
    .B1(_00587_),
    .B2(_03985_)
  );
  sg13g2_nand2_1 _08009_ (
    .Y(_04079_),
    .A(_04077_),
    .B(_04078_)
  );
  sg13g2_a22oi_1 _08010_ (
    .Y(_04080_),
    .A1(_03954_),
    .A2(_00448_),
    .B1(_00464_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _08011_ (
    .Y(_04081_),
    .A1(_03941_),
    .A2(_00121_),
    .B1(_00105_),
    .B2(_03942_)
  );
  sg13g2_a22oi_1 _08012_ (
    .Y(_04082_),
    .A1(_03944_),
    .A2(_00137_),
    .B1(_00309_),
    .B2(_03945_)
  );
  sg13g2_a22oi_1 _08013_ (
    .Y(_04083_),
    .A1(_04044_),
    .A2(_00341_),
    .B1(_00325_),
    .B2(_04043_)
  );
  sg13g2_nand4_1 _08014_ (
    .Y(_04084_),
    .A(_04080_),
    .B(_04081_),
    .C(_04082_),
    .D(_04083_)
  );
  sg13g2_o21ai_1 _08015_ (
    .Y(_04085_),
    .A1(_04079_),
    .A2(_04084_),
    .B1(_03990_)
  );
  sg13g2_nand2_1 _08016_ (
    .Y(_04086_),
    .A(_01464_),
    .B(\u_core.u_regfile.response_data[4] )
  );
  sg13g2_a22oi_1 _08017_ (
    .Y(_04087_),
    .A1(_03971_),
    .A2(_00410_),
    .B1(_00067_),
    .B2(_03968_)
  );
  sg13g2_a22oi_1 _08018_ (
    .Y(_04088_),
    .A1(_01869_),
    .A2(_00271_),
    .B1(_00549_),
    .B2(_03974_)
  );
  sg13g2_nand4_1 _08019_ (
    .Y(_04089_),
    .A(_04085_),
    .B(_04086_),
    .C(_04087_),
    .D(_04088_)
  );
  sg13g2_a21o_1 _08020_ (
    .X(_04090_),
    .A1(_03927_),
    .A2(_04076_),
    .B1(_04089_)
  );
  sg13g2_o21ai_1 _08021_ (
    .Y(_04091_),
    .A1(_00008_),
    .A2(_00831_),
    .B1(_01769_)
  );
  sg13g2_a221oi_1 _08022_ (
    .Y(_04092_),
    .A1(_04000_),
    .A2(\u_core.u_record_fifo.level[5] ),
    .B1(_03931_),
    .B2(\u_core.u_regfile.frozen_q[1] ),
    .C1(_04091_)
  );
  sg13g2_inv_1 _08023_ (
    .Y(_04093_),
    .A(_03927_)
  );
  sg13g2_a22oi_1 _08024_ (
    .Y(_04094_),
    .A1(_03954_),
    .A2(_00449_),
    .B1(_00465_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _08025_ (
    .Y(_04095_),
    .A1(_04016_),
    .A2(_00122_),
    .B1(_00106_),
    .B2(_04015_)
  );
  sg13g2_a22oi_1 _08026_ (
    .Y(_04096_),
    .A1(_04013_),
    .A2(_00138_),
    .B1(_00310_),
    .B2(_04014_)
  );
  sg13g2_a22oi_1 _08027_ (
    .Y(_04097_),
    .A1(_04043_),
    .A2(_00326_),
    .B1(_00342_),
    .B2(_04044_)
  );
  sg13g2_and4_1 _08028_ (
    .X(_04098_),
    .A(_04094_),
    .B(_04095_),
    .C(_04096_),
    .D(_04097_)
  );
  sg13g2_a22oi_1 _08029_ (
    .Y(_04099_),
    .A1(_03961_),
    .A2(_00620_),
    .B1(_00604_),
    .B2(_03962_)
  );
  sg13g2_a22oi_1 _08030_ (
    .Y(_04100_),
    .A1(_00481_),
    .A2(_03981_),
    .B1(_00588_),
    .B2(_03985_)
  );
  sg13g2_nand3_1 _08031_ (
    .Y(_04101_),
    .A(_04099_),
    .B(_04098_),
    .C(_04100_)
  );
  sg13g2_a22oi_1 _08032_ (
    .Y(_04102_),
    .A1(_01869_),
    .A2(_00272_),
    .B1(_00550_),
    .B2(_03974_)
  );
  sg13g2_a22oi_1 _08033_ (
    .Y(_04103_),
    .A1(_00411_),
    .A2(_03971_),
    .B1(_00068_),
    .B2(_03968_)
  );
  sg13g2_nand2_1 _08034_ (
    .Y(_04104_),
    .A(_04103_),
    .B(_04102_)
  );
  sg13g2_a221oi_1 _08035_ (
    .Y(_04105_),
    .A1(_01464_),
    .A2(\u_core.u_regfile.response_data[5] ),
    .B1(_03990_),
    .B2(_04101_),
    .C1(_04104_)
  );
  sg13g2_o21ai_1 _08036_ (
    .Y(_04106_),
    .A1(_04092_),
    .A2(_04093_),
    .B1(_04105_)
  );
  sg13g2_and2_1 _08037_ (
    .X(_04107_),
    .A(_00842_),
    .B(_04033_)
  );
  sg13g2_and2_1 _08038_ (
    .X(_04108_),
    .A(_00867_),
    .B(_04034_)
  );
  sg13g2_a22oi_1 _08039_ (
    .Y(_04109_),
    .A1(_04107_),
    .A2(_00621_),
    .B1(_00605_),
    .B2(_04108_)
  );
  sg13g2_and2_1 _08040_ (
    .X(_04110_),
    .A(_00867_),
    .B(_04043_)
  );
  sg13g2_and2_1 _08041_ (
    .X(_04111_),
    .A(_00842_),
    .B(_04014_)
  );
  sg13g2_a22oi_1 _08042_ (
    .Y(_04112_),
    .A1(_04110_),
    .A2(_00327_),
    .B1(_00311_),
    .B2(_04111_)
  );
  sg13g2_and2_1 _08043_ (
    .X(_04113_),
    .A(_00867_),
    .B(_04039_)
  );
  sg13g2_and2_1 _08044_ (
    .X(_04114_),
    .A(_03978_),
    .B(_00842_)
  );
  sg13g2_a22oi_1 _08045_ (
    .Y(_04115_),
    .A1(_04113_),
    .A2(_00450_),
    .B1(_00343_),
    .B2(_04114_)
  );
  sg13g2_and2_1 _08046_ (
    .X(_04116_),
    .A(_00867_),
    .B(_03985_)
  );
  sg13g2_nor2_1 _08047_ (
    .Y(_04117_),
    .A(_00866_),
    .B(_03956_)
  );
  sg13g2_a22oi_1 _08048_ (
    .Y(_04118_),
    .A1(_04116_),
    .A2(_00589_),
    .B1(_00466_),
    .B2(_04117_)
  );
  sg13g2_nand4_1 _08049_ (
    .Y(_04119_),
    .A(_04109_),
    .B(_04112_),
    .C(_04115_),
    .D(_04118_)
  );
  sg13g2_nor2b_1 _08050_ (
    .Y(_04120_),
    .A(_00866_),
    .B_N(_03942_)
  );
  sg13g2_a22oi_1 _08051_ (
    .Y(_04121_),
    .A1(_04120_),
    .A2(_00107_),
    .B1(\u_core.u_record_fifo.level[6] ),
    .B2(_03932_)
  );
  sg13g2_buf_2 _08052_ (
    .X(_04122_),
    .A(_00832_)
  );
  sg13g2_a22oi_1 _08053_ (
    .Y(_04123_),
    .A1(_03931_),
    .A2(\u_core.u_regfile.frozen_q[2] ),
    .B1(_01343_),
    .B2(_04122_)
  );
  sg13g2_nor2b_1 _08054_ (
    .Y(_04124_),
    .A(_03989_),
    .B_N(_04033_)
  );
  sg13g2_and2_1 _08055_ (
    .X(_04125_),
    .A(_04124_),
    .B(_00636_)
  );
  sg13g2_nor2_1 _08056_ (
    .Y(_04126_),
    .A(_00870_),
    .B(_01765_)
  );
  sg13g2_nand2_1 _08057_ (
    .Y(_04127_),
    .A(_04126_),
    .B(_00482_)
  );
  sg13g2_nor2b_1 _08058_ (
    .Y(_04128_),
    .A(_00866_),
    .B_N(_03941_)
  );
  sg13g2_nor2_1 _08059_ (
    .Y(_04129_),
    .A(_04012_),
    .B(_00866_)
  );
  sg13g2_a22oi_1 _08060_ (
    .Y(_04130_),
    .A1(_04128_),
    .A2(_00123_),
    .B1(_00139_),
    .B2(_04129_)
  );
  sg13g2_nand4_1 _08061_ (
    .Y(_04131_),
    .A(_04121_),
    .B(_04123_),
    .C(_04127_),
    .D(_04130_)
  );
  sg13g2_o21ai_1 _08062_ (
    .Y(_04132_),
    .A1(_04119_),
    .A2(_04131_),
    .B1(_01771_)
  );
  sg13g2_buf_2 _08063_ (
    .X(_04133_),
    .A(_01454_)
  );
  sg13g2_nand2_1 _08064_ (
    .Y(_04134_),
    .A(_04133_),
    .B(\u_core.u_regfile.response_data[6] )
  );
  sg13g2_buf_1 _08065_ (
    .X(_04135_),
    .A(_03968_)
  );
  sg13g2_buf_2 _08066_ (
    .X(_04136_),
    .A(_04135_)
  );
  sg13g2_buf_2 _08067_ (
    .X(_04137_),
    .A(_03973_)
  );
  sg13g2_a22oi_1 _08068_ (
    .Y(_04138_),
    .A1(_00273_),
    .A2(_01438_),
    .B1(_01446_),
    .B2(_00412_)
  );
  sg13g2_nor2_1 _08069_ (
    .Y(_04139_),
    .A(_04138_),
    .B(_01451_)
  );
  sg13g2_a221oi_1 _08070_ (
    .Y(_04140_),
    .A1(_04136_),
    .A2(_00069_),
    .B1(_04137_),
    .B2(_00551_),
    .C1(_04139_)
  );
  sg13g2_nand3_1 _08071_ (
    .Y(_04141_),
    .A(_04132_),
    .B(_04134_),
    .C(_04140_)
  );
  sg13g2_a22oi_1 _08072_ (
    .Y(_04142_),
    .A1(_04107_),
    .A2(_00622_),
    .B1(_00606_),
    .B2(_04108_)
  );
  sg13g2_a22oi_1 _08073_ (
    .Y(_04143_),
    .A1(_04110_),
    .A2(_00328_),
    .B1(_00312_),
    .B2(_04111_)
  );
  sg13g2_a22oi_1 _08074_ (
    .Y(_04144_),
    .A1(_04113_),
    .A2(_00451_),
    .B1(_00344_),
    .B2(_04114_)
  );
  sg13g2_a22oi_1 _08075_ (
    .Y(_04145_),
    .A1(_04116_),
    .A2(_00590_),
    .B1(_00467_),
    .B2(_04117_)
  );
  sg13g2_nand4_1 _08076_ (
    .Y(_04146_),
    .A(_04142_),
    .B(_04143_),
    .C(_04144_),
    .D(_04145_)
  );
  sg13g2_a22oi_1 _08077_ (
    .Y(_04147_),
    .A1(_04120_),
    .A2(_00108_),
    .B1(\u_core.u_record_fifo.level[7] ),
    .B2(_03932_)
  );
  sg13g2_a22oi_1 _08078_ (
    .Y(_04148_),
    .A1(_03931_),
    .A2(\u_core.u_regfile.frozen_q[3] ),
    .B1(_01346_),
    .B2(_04122_)
  );
  sg13g2_nand2_1 _08079_ (
    .Y(_04149_),
    .A(_04126_),
    .B(_00483_)
  );
  sg13g2_a22oi_1 _08080_ (
    .Y(_04150_),
    .A1(_04129_),
    .A2(_00140_),
    .B1(_00124_),
    .B2(_04128_)
  );
  sg13g2_nand4_1 _08081_ (
    .Y(_04151_),
    .A(_04147_),
    .B(_04148_),
    .C(_04149_),
    .D(_04150_)
  );
  sg13g2_buf_2 _08082_ (
    .X(_04152_),
    .A(_01454_)
  );
  sg13g2_nor2_1 _08083_ (
    .Y(_04153_),
    .A(_00927_),
    .B(_04152_)
  );
  sg13g2_a22oi_1 _08084_ (
    .Y(_04154_),
    .A1(_00153_),
    .A2(_01762_),
    .B1(_00816_),
    .B2(_00357_)
  );
  sg13g2_a22oi_1 _08085_ (
    .Y(_04155_),
    .A1(_00635_),
    .A2(_00872_),
    .B1(_00869_),
    .B2(_00496_)
  );
  sg13g2_a21oi_1 _08086_ (
    .Y(_04156_),
    .A1(_04154_),
    .A2(_04155_),
    .B1(_01765_)
  );
  sg13g2_nand2b_1 _08087_ (
    .Y(_04157_),
    .A_N(_04156_),
    .B(_01769_)
  );
  sg13g2_a22oi_1 _08088_ (
    .Y(_04158_),
    .A1(_04153_),
    .A2(_04157_),
    .B1(\u_core.u_regfile.response_data[20] ),
    .B2(_04152_)
  );
  sg13g2_o21ai_1 _08089_ (
    .Y(_04159_),
    .A1(_04146_),
    .A2(_04151_),
    .B1(_04153_)
  );
  sg13g2_nand2_1 _08090_ (
    .Y(_04160_),
    .A(_04152_),
    .B(\u_core.u_regfile.response_data[7] )
  );
  sg13g2_buf_1 _08091_ (
    .X(_04161_),
    .A(_03971_)
  );
  sg13g2_buf_2 _08092_ (
    .X(_04162_),
    .A(_04161_)
  );
  sg13g2_buf_2 _08093_ (
    .X(_04163_),
    .A(_04135_)
  );
  sg13g2_buf_2 _08094_ (
    .X(_04164_),
    .A(_04161_)
  );
  sg13g2_a22oi_1 _08095_ (
    .Y(_04165_),
    .A1(_04164_),
    .A2(_00413_),
    .B1(_00070_),
    .B2(_04163_)
  );
  sg13g2_buf_2 _08096_ (
    .X(_04166_),
    .A(_03973_)
  );
  sg13g2_buf_2 _08097_ (
    .X(_04167_),
    .A(_03993_)
  );
  sg13g2_a22oi_1 _08098_ (
    .Y(_04168_),
    .A1(_04167_),
    .A2(_00274_),
    .B1(_00552_),
    .B2(_04166_)
  );
  sg13g2_nand4_1 _08099_ (
    .Y(_04169_),
    .A(_04159_),
    .B(_04160_),
    .C(_04165_),
    .D(_04168_)
  );
  sg13g2_a221oi_1 _08100_ (
    .Y(_04170_),
    .A1(_04056_),
    .A2(\u_core.u_regfile.cfg_ki[0] ),
    .B1(_04122_),
    .B2(\u_core.u_regfile.fe_config[8] ),
    .C1(_03928_)
  );
  sg13g2_nor2_1 _08101_ (
    .Y(_04171_),
    .A(_01767_),
    .B(_00866_)
  );
  sg13g2_a22oi_1 _08102_ (
    .Y(_04172_),
    .A1(_00869_),
    .A2(\u_core.u_regfile.loop_latency[0] ),
    .B1(\u_core.u_regfile.loop_latency[18] ),
    .B2(_00816_)
  );
  sg13g2_a22oi_1 _08103_ (
    .Y(_04173_),
    .A1(_00872_),
    .A2(\u_core.u_regfile.loop_latency[6] ),
    .B1(\u_core.u_regfile.loop_latency[12] ),
    .B2(_01762_)
  );
  sg13g2_nand2_1 _08104_ (
    .Y(_04174_),
    .A(_04172_),
    .B(_04173_)
  );
  sg13g2_a22oi_1 _08105_ (
    .Y(_04175_),
    .A1(_04171_),
    .A2(_04174_),
    .B1(\u_core.u_record_fifo.level[8] ),
    .B2(_03932_)
  );
  sg13g2_nand2_1 _08106_ (
    .Y(_04176_),
    .A(_04170_),
    .B(_04175_)
  );
  sg13g2_a21oi_1 _08107_ (
    .Y(_04177_),
    .A1(_04126_),
    .A2(_00484_),
    .B1(_04176_)
  );
  sg13g2_a22oi_1 _08108_ (
    .Y(_04178_),
    .A1(_04120_),
    .A2(_00109_),
    .B1(_00125_),
    .B2(_04128_)
  );
  sg13g2_a22oi_1 _08109_ (
    .Y(_04179_),
    .A1(_04129_),
    .A2(_00141_),
    .B1(_00313_),
    .B2(_04111_)
  );
  sg13g2_a22oi_1 _08110_ (
    .Y(_04180_),
    .A1(_04110_),
    .A2(_00329_),
    .B1(_00345_),
    .B2(_04114_)
  );
  sg13g2_and3_2 _08111_ (
    .X(_04181_),
    .A(_00842_),
    .B(_00468_),
    .C(_03957_)
  );
  sg13g2_a21oi_1 _08112_ (
    .Y(_04182_),
    .A1(_00452_),
    .A2(_04113_),
    .B1(_04181_)
  );
  sg13g2_and4_1 _08113_ (
    .X(_04183_),
    .A(_04178_),
    .B(_04179_),
    .C(_04180_),
    .D(_04182_)
  );
  sg13g2_nand2_1 _08114_ (
    .Y(_04184_),
    .A(_04107_),
    .B(_00623_)
  );
  sg13g2_a22oi_1 _08115_ (
    .Y(_04185_),
    .A1(_04108_),
    .A2(_00607_),
    .B1(_00591_),
    .B2(_04116_)
  );
  sg13g2_nand4_1 _08116_ (
    .Y(_04186_),
    .A(_04177_),
    .B(_04183_),
    .C(_04184_),
    .D(_04185_)
  );
  sg13g2_nand2_1 _08117_ (
    .Y(_04187_),
    .A(_04153_),
    .B(_04186_)
  );
  sg13g2_nand2b_1 _08118_ (
    .Y(_04188_),
    .A_N(_01452_),
    .B(\u_core.u_regfile.response_data[8] )
  );
  sg13g2_a22oi_1 _08119_ (
    .Y(_04189_),
    .A1(_04162_),
    .A2(_00414_),
    .B1(_00071_),
    .B2(_04136_)
  );
  sg13g2_a22oi_1 _08120_ (
    .Y(_04190_),
    .A1(_04167_),
    .A2(_00275_),
    .B1(_00553_),
    .B2(_04137_)
  );
  sg13g2_nand4_1 _08121_ (
    .Y(_04191_),
    .A(_04189_),
    .B(_04190_),
    .C(_04187_),
    .D(_04188_)
  );
  sg13g2_a22oi_1 _08122_ (
    .Y(_04192_),
    .A1(_04107_),
    .A2(_00624_),
    .B1(_00608_),
    .B2(_04108_)
  );
  sg13g2_a22oi_1 _08123_ (
    .Y(_04193_),
    .A1(_04110_),
    .A2(_00330_),
    .B1(_00314_),
    .B2(_04111_)
  );
  sg13g2_a22oi_1 _08124_ (
    .Y(_04194_),
    .A1(_04113_),
    .A2(_00453_),
    .B1(_00346_),
    .B2(_04114_)
  );
  sg13g2_a22oi_1 _08125_ (
    .Y(_04195_),
    .A1(_00592_),
    .A2(_04116_),
    .B1(_00469_),
    .B2(_04117_)
  );
  sg13g2_nand4_1 _08126_ (
    .Y(_04196_),
    .A(_04192_),
    .B(_04193_),
    .C(_04194_),
    .D(_04195_)
  );
  sg13g2_a22oi_1 _08127_ (
    .Y(_04197_),
    .A1(_04056_),
    .A2(_00740_),
    .B1(\u_core.u_regfile.fe_config[9] ),
    .B2(_04122_)
  );
  sg13g2_nand2_1 _08128_ (
    .Y(_04198_),
    .A(_04126_),
    .B(_00485_)
  );
  sg13g2_a22oi_1 _08129_ (
    .Y(_04199_),
    .A1(_00869_),
    .A2(\u_core.u_regfile.loop_latency[1] ),
    .B1(\u_core.u_regfile.loop_latency[19] ),
    .B2(_00816_)
  );
  sg13g2_a22oi_1 _08130_ (
    .Y(_04200_),
    .A1(_00872_),
    .A2(\u_core.u_regfile.loop_latency[7] ),
    .B1(\u_core.u_regfile.loop_latency[13] ),
    .B2(_01762_)
  );
  sg13g2_nand2_1 _08131_ (
    .Y(_04201_),
    .A(_04199_),
    .B(_04200_)
  );
  sg13g2_a22oi_1 _08132_ (
    .Y(_04202_),
    .A1(_04171_),
    .A2(_04201_),
    .B1(_00110_),
    .B2(_04120_)
  );
  sg13g2_a22oi_1 _08133_ (
    .Y(_04203_),
    .A1(_04129_),
    .A2(_00142_),
    .B1(_00126_),
    .B2(_04128_)
  );
  sg13g2_nand4_1 _08134_ (
    .Y(_04204_),
    .A(_04197_),
    .B(_04198_),
    .C(_04202_),
    .D(_04203_)
  );
  sg13g2_o21ai_1 _08135_ (
    .Y(_04205_),
    .A1(_04196_),
    .A2(_04204_),
    .B1(_01771_)
  );
  sg13g2_nand2_1 _08136_ (
    .Y(_04206_),
    .A(_04152_),
    .B(\u_core.u_regfile.response_data[9] )
  );
  sg13g2_buf_2 _08137_ (
    .X(_04207_),
    .A(_04135_)
  );
  sg13g2_a22oi_1 _08138_ (
    .Y(_04208_),
    .A1(_04167_),
    .A2(_00276_),
    .B1(_00554_),
    .B2(_04166_)
  );
  sg13g2_a22oi_1 _08139_ (
    .Y(_04209_),
    .A1(_00072_),
    .A2(_04163_),
    .B1(_00415_),
    .B2(_04164_)
  );
  sg13g2_nand4_1 _08140_ (
    .Y(_04210_),
    .A(_04208_),
    .B(_04209_),
    .C(_04205_),
    .D(_04206_)
  );
  sg13g2_a22oi_1 _08141_ (
    .Y(_04211_),
    .A1(_04107_),
    .A2(_00625_),
    .B1(_00609_),
    .B2(_04108_)
  );
  sg13g2_a22oi_1 _08142_ (
    .Y(_04212_),
    .A1(_04110_),
    .A2(_00331_),
    .B1(_00315_),
    .B2(_04111_)
  );
  sg13g2_a22oi_1 _08143_ (
    .Y(_04213_),
    .A1(_04113_),
    .A2(_00454_),
    .B1(_00347_),
    .B2(_04114_)
  );
  sg13g2_a22oi_1 _08144_ (
    .Y(_04214_),
    .A1(_04116_),
    .A2(_00593_),
    .B1(_00470_),
    .B2(_04117_)
  );
  sg13g2_nand4_1 _08145_ (
    .Y(_04215_),
    .A(_04211_),
    .B(_04212_),
    .C(_04213_),
    .D(_04214_)
  );
  sg13g2_a221oi_1 _08146_ (
    .Y(_04216_),
    .A1(_04056_),
    .A2(_00741_),
    .B1(_04122_),
    .B2(\u_core.u_regfile.fe_config[10] ),
    .C1(_03928_)
  );
  sg13g2_nand2_1 _08147_ (
    .Y(_04217_),
    .A(_04126_),
    .B(_00486_)
  );
  sg13g2_a22oi_1 _08148_ (
    .Y(_04218_),
    .A1(_00869_),
    .A2(\u_core.u_regfile.loop_latency[2] ),
    .B1(\u_core.u_regfile.loop_latency[20] ),
    .B2(_00816_)
  );
  sg13g2_a22oi_1 _08149_ (
    .Y(_04219_),
    .A1(_00872_),
    .A2(\u_core.u_regfile.loop_latency[8] ),
    .B1(\u_core.u_regfile.loop_latency[14] ),
    .B2(_01762_)
  );
  sg13g2_nand2_1 _08150_ (
    .Y(_04220_),
    .A(_04218_),
    .B(_04219_)
  );
  sg13g2_a22oi_1 _08151_ (
    .Y(_04221_),
    .A1(_04171_),
    .A2(_04220_),
    .B1(_00111_),
    .B2(_04120_)
  );
  sg13g2_a22oi_1 _08152_ (
    .Y(_04222_),
    .A1(_04129_),
    .A2(_00143_),
    .B1(_00127_),
    .B2(_04128_)
  );
  sg13g2_nand4_1 _08153_ (
    .Y(_04223_),
    .A(_04216_),
    .B(_04217_),
    .C(_04221_),
    .D(_04222_)
  );
  sg13g2_o21ai_1 _08154_ (
    .Y(_04224_),
    .A1(_04215_),
    .A2(_04223_),
    .B1(_01771_)
  );
  sg13g2_a22oi_1 _08155_ (
    .Y(_04225_),
    .A1(_04162_),
    .A2(_00416_),
    .B1(_00073_),
    .B2(_04136_)
  );
  sg13g2_a22oi_1 _08156_ (
    .Y(_04226_),
    .A1(_00277_),
    .A2(_04167_),
    .B1(_00555_),
    .B2(_04166_)
  );
  sg13g2_nand2_1 _08157_ (
    .Y(_04227_),
    .A(\u_core.u_regfile.response_data[10] ),
    .B(_04133_)
  );
  sg13g2_nand4_1 _08158_ (
    .Y(_04228_),
    .A(_04225_),
    .B(_04226_),
    .C(_04224_),
    .D(_04227_)
  );
  sg13g2_a22oi_1 _08159_ (
    .Y(_04229_),
    .A1(_04107_),
    .A2(_00626_),
    .B1(_00610_),
    .B2(_04108_)
  );
  sg13g2_a22oi_1 _08160_ (
    .Y(_04230_),
    .A1(_04110_),
    .A2(_00332_),
    .B1(_00316_),
    .B2(_04111_)
  );
  sg13g2_a22oi_1 _08161_ (
    .Y(_04231_),
    .A1(_04113_),
    .A2(_00455_),
    .B1(_00348_),
    .B2(_04114_)
  );
  sg13g2_a22oi_1 _08162_ (
    .Y(_04232_),
    .A1(_04116_),
    .A2(_00594_),
    .B1(_00471_),
    .B2(_04117_)
  );
  sg13g2_nand4_1 _08163_ (
    .Y(_04233_),
    .A(_04229_),
    .B(_04230_),
    .C(_04231_),
    .D(_04232_)
  );
  sg13g2_a221oi_1 _08164_ (
    .Y(_04234_),
    .A1(_04122_),
    .A2(\u_core.u_regfile.fe_config[11] ),
    .B1(_00914_),
    .B2(\u_core.u_regfile.cfg_ki[3] ),
    .C1(_03928_)
  );
  sg13g2_nand2_1 _08165_ (
    .Y(_04235_),
    .A(_04126_),
    .B(_00487_)
  );
  sg13g2_a22oi_1 _08166_ (
    .Y(_04236_),
    .A1(_00869_),
    .A2(\u_core.u_regfile.loop_latency[3] ),
    .B1(\u_core.u_regfile.loop_latency[21] ),
    .B2(_00816_)
  );
  sg13g2_a22oi_1 _08167_ (
    .Y(_04237_),
    .A1(_01762_),
    .A2(\u_core.u_regfile.loop_latency[15] ),
    .B1(\u_core.u_regfile.loop_latency[9] ),
    .B2(_00872_)
  );
  sg13g2_nand2_1 _08168_ (
    .Y(_04238_),
    .A(_04236_),
    .B(_04237_)
  );
  sg13g2_a22oi_1 _08169_ (
    .Y(_04239_),
    .A1(_04171_),
    .A2(_04238_),
    .B1(_00112_),
    .B2(_04120_)
  );
  sg13g2_a22oi_1 _08170_ (
    .Y(_04240_),
    .A1(_04129_),
    .A2(_00144_),
    .B1(_00128_),
    .B2(_04128_)
  );
  sg13g2_nand4_1 _08171_ (
    .Y(_04241_),
    .A(_04234_),
    .B(_04235_),
    .C(_04239_),
    .D(_04240_)
  );
  sg13g2_o21ai_1 _08172_ (
    .Y(_04242_),
    .A1(_04233_),
    .A2(_04241_),
    .B1(_04153_)
  );
  sg13g2_nand2_1 _08173_ (
    .Y(_04243_),
    .A(_04152_),
    .B(\u_core.u_regfile.response_data[11] )
  );
  sg13g2_a22oi_1 _08174_ (
    .Y(_04244_),
    .A1(_00278_),
    .A2(_01438_),
    .B1(_01446_),
    .B2(_00417_)
  );
  sg13g2_nor2_1 _08175_ (
    .Y(_04245_),
    .A(_04244_),
    .B(_01451_)
  );
  sg13g2_a221oi_1 _08176_ (
    .Y(_04246_),
    .A1(_04207_),
    .A2(_00074_),
    .B1(_04166_),
    .B2(_00556_),
    .C1(_04245_)
  );
  sg13g2_nand3_1 _08177_ (
    .Y(_04247_),
    .A(_04242_),
    .B(_04243_),
    .C(_04246_)
  );
  sg13g2_nor2_1 _08178_ (
    .Y(_04248_),
    .A(_00910_),
    .B(_00831_)
  );
  sg13g2_a22oi_1 _08179_ (
    .Y(_04249_),
    .A1(_03942_),
    .A2(_00113_),
    .B1(_00129_),
    .B2(_03941_)
  );
  sg13g2_a22oi_1 _08180_ (
    .Y(_04250_),
    .A1(_03944_),
    .A2(_00145_),
    .B1(_00317_),
    .B2(_03945_)
  );
  sg13g2_a22oi_1 _08181_ (
    .Y(_04251_),
    .A1(_01768_),
    .A2(\u_core.u_regfile.loop_latency[22] ),
    .B1(\u_core.u_regfile.loop_latency[4] ),
    .B2(_03948_)
  );
  sg13g2_a22oi_1 _08182_ (
    .Y(_04252_),
    .A1(_03950_),
    .A2(\u_core.u_regfile.loop_latency[16] ),
    .B1(\u_core.u_regfile.loop_latency[10] ),
    .B2(_03947_)
  );
  sg13g2_nand4_1 _08183_ (
    .Y(_04253_),
    .A(_04249_),
    .B(_04250_),
    .C(_04251_),
    .D(_04252_)
  );
  sg13g2_a22oi_1 _08184_ (
    .Y(_04254_),
    .A1(_03954_),
    .A2(_00456_),
    .B1(_00472_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _08185_ (
    .Y(_04255_),
    .A1(_03961_),
    .A2(_00627_),
    .B1(_00611_),
    .B2(_04034_)
  );
  sg13g2_a22oi_1 _08186_ (
    .Y(_04256_),
    .A1(_04044_),
    .A2(_00349_),
    .B1(_00333_),
    .B2(_03965_)
  );
  sg13g2_a22oi_1 _08187_ (
    .Y(_04257_),
    .A1(_03983_),
    .A2(_00488_),
    .B1(_00595_),
    .B2(_03985_)
  );
  sg13g2_nand4_1 _08188_ (
    .Y(_04258_),
    .A(_04254_),
    .B(_04255_),
    .C(_04256_),
    .D(_04257_)
  );
  sg13g2_or2_1 _08189_ (
    .X(_04259_),
    .A(_04253_),
    .B(_04258_)
  );
  sg13g2_a22oi_1 _08190_ (
    .Y(_04260_),
    .A1(_04248_),
    .A2(\u_core.u_regfile.fe_config[12] ),
    .B1(_03988_),
    .B2(_04259_)
  );
  sg13g2_a22oi_1 _08191_ (
    .Y(_04261_),
    .A1(_04162_),
    .A2(_00418_),
    .B1(_00075_),
    .B2(_04136_)
  );
  sg13g2_a22oi_1 _08192_ (
    .Y(_04262_),
    .A1(_03994_),
    .A2(_00279_),
    .B1(_00557_),
    .B2(_01871_)
  );
  sg13g2_nand2_1 _08193_ (
    .Y(_04263_),
    .A(_04261_),
    .B(_04262_)
  );
  sg13g2_a21oi_1 _08194_ (
    .Y(_04264_),
    .A1(_01455_),
    .A2(\u_core.u_regfile.response_data[12] ),
    .B1(_04263_)
  );
  sg13g2_o21ai_1 _08195_ (
    .Y(_04265_),
    .A1(_04260_),
    .A2(_03926_),
    .B1(_04264_)
  );
  sg13g2_a22oi_1 _08196_ (
    .Y(_04266_),
    .A1(_04015_),
    .A2(_00114_),
    .B1(_00130_),
    .B2(_04016_)
  );
  sg13g2_a22oi_1 _08197_ (
    .Y(_04267_),
    .A1(_03944_),
    .A2(_00146_),
    .B1(_00318_),
    .B2(_03945_)
  );
  sg13g2_a22oi_1 _08198_ (
    .Y(_04268_),
    .A1(_01768_),
    .A2(\u_core.u_regfile.loop_latency[23] ),
    .B1(\u_core.u_regfile.loop_latency[5] ),
    .B2(_03948_)
  );
  sg13g2_a22oi_1 _08199_ (
    .Y(_04269_),
    .A1(_03950_),
    .A2(\u_core.u_regfile.loop_latency[17] ),
    .B1(\u_core.u_regfile.loop_latency[11] ),
    .B2(_03947_)
  );
  sg13g2_nand4_1 _08200_ (
    .Y(_04270_),
    .A(_04266_),
    .B(_04267_),
    .C(_04268_),
    .D(_04269_)
  );
  sg13g2_a22oi_1 _08201_ (
    .Y(_04271_),
    .A1(_03954_),
    .A2(_00457_),
    .B1(_00473_),
    .B2(_03957_)
  );
  sg13g2_a22oi_1 _08202_ (
    .Y(_04272_),
    .A1(_03961_),
    .A2(_00628_),
    .B1(_00612_),
    .B2(_04034_)
  );
  sg13g2_a22oi_1 _08203_ (
    .Y(_04273_),
    .A1(_04044_),
    .A2(_00350_),
    .B1(_00334_),
    .B2(_03965_)
  );
  sg13g2_a22oi_1 _08204_ (
    .Y(_04274_),
    .A1(_03983_),
    .A2(_00489_),
    .B1(_00596_),
    .B2(_03985_)
  );
  sg13g2_nand4_1 _08205_ (
    .Y(_04275_),
    .A(_04271_),
    .B(_04272_),
    .C(_04273_),
    .D(_04274_)
  );
  sg13g2_or2_1 _08206_ (
    .X(_04276_),
    .A(_04270_),
    .B(_04275_)
  );
  sg13g2_a22oi_1 _08207_ (
    .Y(_04277_),
    .A1(_04248_),
    .A2(\u_core.u_regfile.fe_config[13] ),
    .B1(_03988_),
    .B2(_04276_)
  );
  sg13g2_a22oi_1 _08208_ (
    .Y(_04278_),
    .A1(_00419_),
    .A2(_04162_),
    .B1(_00076_),
    .B2(_04136_)
  );
  sg13g2_nand2_1 _08209_ (
    .Y(_04279_),
    .A(_04278_),
    .B(_01872_)
  );
  sg13g2_a21oi_1 _08210_ (
    .Y(_04280_),
    .A1(_01453_),
    .A2(\u_core.u_regfile.response_data[13] ),
    .B1(_04279_)
  );
  sg13g2_o21ai_1 _08211_ (
    .Y(_04281_),
    .A1(_04277_),
    .A2(_03926_),
    .B1(_04280_)
  );
  sg13g2_nand2_1 _08212_ (
    .Y(_04282_),
    .A(_04107_),
    .B(_00629_)
  );
  sg13g2_a22oi_1 _08213_ (
    .Y(_04283_),
    .A1(_04110_),
    .A2(_00335_),
    .B1(_00351_),
    .B2(_04114_)
  );
  sg13g2_a22oi_1 _08214_ (
    .Y(_04284_),
    .A1(_04113_),
    .A2(_00458_),
    .B1(_00474_),
    .B2(_04117_)
  );
  sg13g2_a22oi_1 _08215_ (
    .Y(_04285_),
    .A1(_04108_),
    .A2(_00613_),
    .B1(_00597_),
    .B2(_04116_)
  );
  sg13g2_nand4_1 _08216_ (
    .Y(_04286_),
    .A(_04282_),
    .B(_04283_),
    .C(_04284_),
    .D(_04285_)
  );
  sg13g2_a221oi_1 _08217_ (
    .Y(_04287_),
    .A1(_00832_),
    .A2(\u_core.u_regfile.fe_config[14] ),
    .B1(_04126_),
    .B2(_00490_),
    .C1(_03928_)
  );
  sg13g2_a22oi_1 _08218_ (
    .Y(_04288_),
    .A1(_04120_),
    .A2(_00115_),
    .B1(_00131_),
    .B2(_04128_)
  );
  sg13g2_a22oi_1 _08219_ (
    .Y(_04289_),
    .A1(_04129_),
    .A2(_00147_),
    .B1(_00319_),
    .B2(_04111_)
  );
  sg13g2_nand3_1 _08220_ (
    .Y(_04290_),
    .A(_04287_),
    .B(_04288_),
    .C(_04289_)
  );
  sg13g2_o21ai_1 _08221_ (
    .Y(_04291_),
    .A1(_04286_),
    .A2(_04290_),
    .B1(_04153_)
  );
  sg13g2_nand2_1 _08222_ (
    .Y(_04292_),
    .A(_04152_),
    .B(\u_core.u_regfile.response_data[14] )
  );
  sg13g2_a22oi_1 _08223_ (
    .Y(_04293_),
    .A1(_04163_),
    .A2(_00077_),
    .B1(_00420_),
    .B2(_04164_)
  );
  sg13g2_a22oi_1 _08224_ (
    .Y(_04294_),
    .A1(_04167_),
    .A2(_00281_),
    .B1(_00559_),
    .B2(_04166_)
  );
  sg13g2_nand4_1 _08225_ (
    .Y(_04295_),
    .A(_04291_),
    .B(_04292_),
    .C(_04293_),
    .D(_04294_)
  );
  sg13g2_a22oi_1 _08226_ (
    .Y(_04296_),
    .A1(_04039_),
    .A2(_00459_),
    .B1(_00475_),
    .B2(_03955_)
  );
  sg13g2_a22oi_1 _08227_ (
    .Y(_04297_),
    .A1(_04015_),
    .A2(_00116_),
    .B1(_00132_),
    .B2(_04016_)
  );
  sg13g2_a22oi_1 _08228_ (
    .Y(_04298_),
    .A1(_04013_),
    .A2(_00148_),
    .B1(_00320_),
    .B2(_04014_)
  );
  sg13g2_a22oi_1 _08229_ (
    .Y(_04299_),
    .A1(_04044_),
    .A2(_00352_),
    .B1(_00336_),
    .B2(_04043_)
  );
  sg13g2_and4_1 _08230_ (
    .X(_04300_),
    .A(_04296_),
    .B(_04297_),
    .C(_04298_),
    .D(_04299_)
  );
  sg13g2_a22oi_1 _08231_ (
    .Y(_04301_),
    .A1(_04033_),
    .A2(_00630_),
    .B1(_00614_),
    .B2(_03962_)
  );
  sg13g2_a22oi_1 _08232_ (
    .Y(_04302_),
    .A1(_03983_),
    .A2(_00491_),
    .B1(_00598_),
    .B2(_04036_)
  );
  sg13g2_nand3_1 _08233_ (
    .Y(_04303_),
    .A(_04300_),
    .B(_04301_),
    .C(_04302_)
  );
  sg13g2_a22oi_1 _08234_ (
    .Y(_04304_),
    .A1(_04248_),
    .A2(\u_core.u_regfile.fe_config[15] ),
    .B1(_03988_),
    .B2(_04303_)
  );
  sg13g2_a21oi_1 _08235_ (
    .Y(_04305_),
    .A1(\u_core.u_regfile.response_data[15] ),
    .A2(_01455_),
    .B1(_03977_)
  );
  sg13g2_o21ai_1 _08236_ (
    .Y(_04306_),
    .A1(_04304_),
    .A2(_03926_),
    .B1(_04305_)
  );
  sg13g2_nor2_1 _08237_ (
    .Y(_04307_),
    .A(_03979_),
    .B(_03989_)
  );
  sg13g2_nor2b_1 _08238_ (
    .Y(_04308_),
    .A(_00927_),
    .B_N(_04126_)
  );
  sg13g2_and2_1 _08239_ (
    .X(_04309_),
    .A(_04124_),
    .B(_00631_)
  );
  sg13g2_a221oi_1 _08240_ (
    .Y(_04310_),
    .A1(_04308_),
    .A2(_00492_),
    .B1(_04307_),
    .B2(_00353_),
    .C1(_04309_)
  );
  sg13g2_nor2_1 _08241_ (
    .Y(_04311_),
    .A(_04012_),
    .B(_03989_)
  );
  sg13g2_nand2_1 _08242_ (
    .Y(_04312_),
    .A(_04311_),
    .B(_00149_)
  );
  sg13g2_nor2b_1 _08243_ (
    .Y(_04313_),
    .A(_01450_),
    .B_N(_01445_)
  );
  sg13g2_a22oi_1 _08244_ (
    .Y(_04314_),
    .A1(_00561_),
    .A2(_04313_),
    .B1(_03969_),
    .B2(_00422_)
  );
  sg13g2_nor2b_1 _08245_ (
    .Y(_04315_),
    .A(_01450_),
    .B_N(_01438_)
  );
  sg13g2_a22oi_1 _08246_ (
    .Y(_04316_),
    .A1(_00283_),
    .A2(_04315_),
    .B1(_03966_),
    .B2(_00079_)
  );
  sg13g2_nand4_1 _08247_ (
    .Y(_04317_),
    .A(_04310_),
    .B(_04312_),
    .C(_04314_),
    .D(_04316_)
  );
  sg13g2_a22oi_1 _08248_ (
    .Y(_04318_),
    .A1(_04317_),
    .A2(_03925_),
    .B1(\u_core.u_regfile.response_data[16] ),
    .B2(_01455_)
  );
  sg13g2_inv_1 _08249_ (
    .Y(_04319_),
    .A(_04318_)
  );
  sg13g2_and2_1 _08250_ (
    .X(_04320_),
    .A(_04124_),
    .B(_00632_)
  );
  sg13g2_a221oi_1 _08251_ (
    .Y(_04321_),
    .A1(_04307_),
    .A2(_00354_),
    .B1(_04308_),
    .B2(_00493_),
    .C1(_04320_)
  );
  sg13g2_nand2_1 _08252_ (
    .Y(_04322_),
    .A(_04311_),
    .B(_00150_)
  );
  sg13g2_a22oi_1 _08253_ (
    .Y(_04323_),
    .A1(_00562_),
    .A2(_04313_),
    .B1(_03969_),
    .B2(_00423_)
  );
  sg13g2_a22oi_1 _08254_ (
    .Y(_04324_),
    .A1(_00284_),
    .A2(_04315_),
    .B1(_03966_),
    .B2(_00080_)
  );
  sg13g2_nand4_1 _08255_ (
    .Y(_04325_),
    .A(_04321_),
    .B(_04322_),
    .C(_04323_),
    .D(_04324_)
  );
  sg13g2_a22oi_1 _08256_ (
    .Y(_04326_),
    .A1(_04325_),
    .A2(_03925_),
    .B1(\u_core.u_regfile.response_data[17] ),
    .B2(_01453_)
  );
  sg13g2_inv_1 _08257_ (
    .Y(_04327_),
    .A(_04326_)
  );
  sg13g2_and2_1 _08258_ (
    .X(_04328_),
    .A(_04308_),
    .B(_00494_)
  );
  sg13g2_a221oi_1 _08259_ (
    .Y(_04329_),
    .A1(_04124_),
    .A2(_00633_),
    .B1(_04307_),
    .B2(_00355_),
    .C1(_04328_)
  );
  sg13g2_nand2_1 _08260_ (
    .Y(_04330_),
    .A(_04311_),
    .B(_00151_)
  );
  sg13g2_a22oi_1 _08261_ (
    .Y(_04331_),
    .A1(_00563_),
    .A2(_04313_),
    .B1(_03969_),
    .B2(_00424_)
  );
  sg13g2_a22oi_1 _08262_ (
    .Y(_04332_),
    .A1(_00285_),
    .A2(_04315_),
    .B1(_03966_),
    .B2(_00081_)
  );
  sg13g2_nand4_1 _08263_ (
    .Y(_04333_),
    .A(_04329_),
    .B(_04330_),
    .C(_04331_),
    .D(_04332_)
  );
  sg13g2_a22oi_1 _08264_ (
    .Y(_04334_),
    .A1(_04333_),
    .A2(_03925_),
    .B1(\u_core.u_regfile.response_data[18] ),
    .B2(_04152_)
  );
  sg13g2_inv_1 _08265_ (
    .Y(_04335_),
    .A(_04334_)
  );
  sg13g2_and2_1 _08266_ (
    .X(_04336_),
    .A(_00634_),
    .B(_04124_)
  );
  sg13g2_a221oi_1 _08267_ (
    .Y(_04337_),
    .A1(_00495_),
    .A2(_04308_),
    .B1(_04307_),
    .B2(_00356_),
    .C1(_04336_)
  );
  sg13g2_nand2_1 _08268_ (
    .Y(_04338_),
    .A(_04311_),
    .B(_00152_)
  );
  sg13g2_a22oi_1 _08269_ (
    .Y(_04339_),
    .A1(_04315_),
    .A2(_00286_),
    .B1(_00082_),
    .B2(_03966_)
  );
  sg13g2_a22oi_1 _08270_ (
    .Y(_04340_),
    .A1(_04313_),
    .A2(_00564_),
    .B1(_00425_),
    .B2(_03969_)
  );
  sg13g2_nand4_1 _08271_ (
    .Y(_04341_),
    .A(_04337_),
    .B(_04338_),
    .C(_04339_),
    .D(_04340_)
  );
  sg13g2_a22oi_1 _08272_ (
    .Y(_04342_),
    .A1(_04341_),
    .A2(_01452_),
    .B1(\u_core.u_regfile.response_data[19] ),
    .B2(_01455_)
  );
  sg13g2_inv_1 _08273_ (
    .Y(_04343_),
    .A(_04342_)
  );
  sg13g2_a22oi_1 _08274_ (
    .Y(_04344_),
    .A1(_00287_),
    .A2(_01438_),
    .B1(_01446_),
    .B2(_00426_)
  );
  sg13g2_nor2_1 _08275_ (
    .Y(_04345_),
    .A(_04344_),
    .B(_01451_)
  );
  sg13g2_a221oi_1 _08276_ (
    .Y(_04346_),
    .A1(_04166_),
    .A2(_00565_),
    .B1(_04136_),
    .B2(_00083_),
    .C1(_04345_)
  );
  sg13g2_nand2_1 _08277_ (
    .Y(_04347_),
    .A(_04158_),
    .B(_04346_)
  );
  sg13g2_a221oi_1 _08278_ (
    .Y(_04348_),
    .A1(_04308_),
    .A2(_00497_),
    .B1(_04307_),
    .B2(_00358_),
    .C1(_04125_)
  );
  sg13g2_nand2_1 _08279_ (
    .Y(_04349_),
    .A(_04311_),
    .B(_00154_)
  );
  sg13g2_a22oi_1 _08280_ (
    .Y(_04350_),
    .A1(_04315_),
    .A2(_00288_),
    .B1(_00084_),
    .B2(_03966_)
  );
  sg13g2_a22oi_1 _08281_ (
    .Y(_04351_),
    .A1(_01446_),
    .A2(_00427_),
    .B1(_00566_),
    .B2(_01445_)
  );
  sg13g2_and3_2 _08282_ (
    .X(_04352_),
    .A(_04348_),
    .B(_04350_),
    .C(_04349_)
  );
  sg13g2_o21ai_1 _08283_ (
    .Y(_04353_),
    .A1(_04351_),
    .A2(_01450_),
    .B1(_04352_)
  );
  sg13g2_a22oi_1 _08284_ (
    .Y(_04354_),
    .A1(_04353_),
    .A2(_01452_),
    .B1(\u_core.u_regfile.response_data[21] ),
    .B2(_04133_)
  );
  sg13g2_inv_1 _08285_ (
    .Y(_04355_),
    .A(_04354_)
  );
  sg13g2_a22oi_1 _08286_ (
    .Y(_04356_),
    .A1(_04162_),
    .A2(_00428_),
    .B1(_00085_),
    .B2(_04207_)
  );
  sg13g2_nand3_1 _08287_ (
    .Y(_04357_),
    .A(_04356_),
    .B(_01772_),
    .C(_03995_)
  );
  sg13g2_and2_1 _08288_ (
    .X(_04358_),
    .A(_04124_),
    .B(_00638_)
  );
  sg13g2_a221oi_1 _08289_ (
    .Y(_04359_),
    .A1(_04307_),
    .A2(_00360_),
    .B1(_04308_),
    .B2(_00499_),
    .C1(_04358_)
  );
  sg13g2_nand2_1 _08290_ (
    .Y(_04360_),
    .A(_04311_),
    .B(_00156_)
  );
  sg13g2_a22oi_1 _08291_ (
    .Y(_04361_),
    .A1(_00568_),
    .A2(_04313_),
    .B1(_03969_),
    .B2(_00429_)
  );
  sg13g2_a22oi_1 _08292_ (
    .Y(_04362_),
    .A1(_01436_),
    .A2(_00086_),
    .B1(_00290_),
    .B2(_01438_)
  );
  sg13g2_or2_1 _08293_ (
    .X(_04363_),
    .A(_01450_),
    .B(_04362_)
  );
  sg13g2_nand4_1 _08294_ (
    .Y(_04364_),
    .A(_04359_),
    .B(_04360_),
    .C(_04361_),
    .D(_04363_)
  );
  sg13g2_a22oi_1 _08295_ (
    .Y(_04365_),
    .A1(_04364_),
    .A2(_01452_),
    .B1(\u_core.u_regfile.response_data[23] ),
    .B2(_04133_)
  );
  sg13g2_inv_1 _08296_ (
    .Y(_04366_),
    .A(_04365_)
  );
  sg13g2_nand2_1 _08297_ (
    .Y(_04367_),
    .A(_04133_),
    .B(\u_core.u_regfile.response_data[24] )
  );
  sg13g2_a22oi_1 _08298_ (
    .Y(_04368_),
    .A1(_04162_),
    .A2(_00430_),
    .B1(_00087_),
    .B2(_04207_)
  );
  sg13g2_a22oi_1 _08299_ (
    .Y(_04369_),
    .A1(_04167_),
    .A2(_00291_),
    .B1(_00569_),
    .B2(_04137_)
  );
  sg13g2_nand3_1 _08300_ (
    .Y(_04370_),
    .A(_04367_),
    .B(_04368_),
    .C(_04369_)
  );
  sg13g2_nand2_1 _08301_ (
    .Y(_04371_),
    .A(_04133_),
    .B(\u_core.u_regfile.response_data[25] )
  );
  sg13g2_a22oi_1 _08302_ (
    .Y(_04372_),
    .A1(_04164_),
    .A2(_00431_),
    .B1(_00088_),
    .B2(_04207_)
  );
  sg13g2_a22oi_1 _08303_ (
    .Y(_04373_),
    .A1(_04167_),
    .A2(_00292_),
    .B1(_00570_),
    .B2(_04137_)
  );
  sg13g2_nand3_1 _08304_ (
    .Y(_04374_),
    .A(_04371_),
    .B(_04372_),
    .C(_04373_)
  );
  sg13g2_nand2_1 _08305_ (
    .Y(_04375_),
    .A(_01453_),
    .B(\u_core.u_regfile.response_data[26] )
  );
  sg13g2_a22oi_1 _08306_ (
    .Y(_04376_),
    .A1(_04207_),
    .A2(_00089_),
    .B1(_00432_),
    .B2(_04164_)
  );
  sg13g2_a22oi_1 _08307_ (
    .Y(_04377_),
    .A1(_03994_),
    .A2(_00293_),
    .B1(_00571_),
    .B2(_04137_)
  );
  sg13g2_nand3_1 _08308_ (
    .Y(_04378_),
    .A(_04375_),
    .B(_04376_),
    .C(_04377_)
  );
  sg13g2_a22oi_1 _08309_ (
    .Y(_04379_),
    .A1(_04164_),
    .A2(_00433_),
    .B1(_00090_),
    .B2(_04207_)
  );
  sg13g2_a22oi_1 _08310_ (
    .Y(_04380_),
    .A1(_03994_),
    .A2(_00294_),
    .B1(_00572_),
    .B2(_04137_)
  );
  sg13g2_nand2_1 _08311_ (
    .Y(_04381_),
    .A(\u_core.u_regfile.response_data[27] ),
    .B(_04133_)
  );
  sg13g2_nand3_1 _08312_ (
    .Y(_04382_),
    .A(_04380_),
    .B(_04379_),
    .C(_04381_)
  );
  sg13g2_nand2_1 _08313_ (
    .Y(_04383_),
    .A(_01453_),
    .B(\u_core.u_regfile.response_data[28] )
  );
  sg13g2_or3_1 _08314_ (
    .X(_04384_),
    .A(_00838_),
    .B(_01769_),
    .C(_00927_)
  );
  sg13g2_a22oi_1 _08315_ (
    .Y(_04385_),
    .A1(_04164_),
    .A2(_00434_),
    .B1(_00091_),
    .B2(_04163_)
  );
  sg13g2_a22oi_1 _08316_ (
    .Y(_04386_),
    .A1(_03994_),
    .A2(_00295_),
    .B1(_00573_),
    .B2(_01871_)
  );
  sg13g2_nand4_1 _08317_ (
    .Y(_04387_),
    .A(_04383_),
    .B(_04384_),
    .C(_04385_),
    .D(_04386_)
  );
  sg13g2_nand2_1 _08318_ (
    .Y(_04388_),
    .A(_01453_),
    .B(\u_core.u_regfile.response_data[29] )
  );
  sg13g2_a22oi_1 _08319_ (
    .Y(_04389_),
    .A1(_04162_),
    .A2(_00435_),
    .B1(_00092_),
    .B2(_04163_)
  );
  sg13g2_a22oi_1 _08320_ (
    .Y(_04390_),
    .A1(_03994_),
    .A2(_00296_),
    .B1(_00574_),
    .B2(_04137_)
  );
  sg13g2_nand3_1 _08321_ (
    .Y(_04391_),
    .A(_04388_),
    .B(_04389_),
    .C(_04390_)
  );
  sg13g2_a22oi_1 _08322_ (
    .Y(_04392_),
    .A1(_04162_),
    .A2(_00436_),
    .B1(_00093_),
    .B2(_04136_)
  );
  sg13g2_a22oi_1 _08323_ (
    .Y(_04393_),
    .A1(_03994_),
    .A2(_00297_),
    .B1(_00575_),
    .B2(_01871_)
  );
  sg13g2_nand2_1 _08324_ (
    .Y(_04394_),
    .A(\u_core.u_regfile.response_data[30] ),
    .B(_01453_)
  );
  sg13g2_nand4_1 _08325_ (
    .Y(_04395_),
    .A(_04393_),
    .B(_04392_),
    .C(_04384_),
    .D(_04394_)
  );
  sg13g2_a22oi_1 _08326_ (
    .Y(_04396_),
    .A1(_04164_),
    .A2(_00437_),
    .B1(_00094_),
    .B2(_04163_)
  );
  sg13g2_a22oi_1 _08327_ (
    .Y(_04397_),
    .A1(_00576_),
    .A2(_01871_),
    .B1(_00298_),
    .B2(_03994_)
  );
  sg13g2_nand3_1 _08328_ (
    .Y(_04398_),
    .A(_01842_),
    .B(_04396_),
    .C(_04397_)
  );
  sg13g2_xnor2_1 _08329_ (
    .Y(_04399_),
    .A(_00766_),
    .B(\u_core.u_record_fifo.write_ptr[0] )
  );
  sg13g2_xnor2_1 _08330_ (
    .Y(_04400_),
    .A(_01834_),
    .B(_04399_)
  );
  sg13g2_o21ai_1 _08331_ (
    .Y(_04401_),
    .A1(\u_core.u_record_fifo.write_ptr[0] ),
    .A2(_00766_),
    .B1(_01834_)
  );
  sg13g2_o21ai_1 _08332_ (
    .Y(_04402_),
    .A1(\u_core.u_record_fifo.u_read_pointer_sync.q[0] ),
    .A2(\u_core.u_record_fifo.write_ptr[0] ),
    .B1(_04401_)
  );
  sg13g2_xnor2_1 _08333_ (
    .Y(_04403_),
    .A(\u_core.u_record_fifo.write_ptr[1] ),
    .B(_04402_)
  );
  sg13g2_inv_1 _08334_ (
    .Y(_04404_),
    .A(_01833_)
  );
  sg13g2_a22oi_1 _08335_ (
    .Y(_04405_),
    .A1(_04404_),
    .A2(\u_core.u_record_fifo.write_ptr[2] ),
    .B1(_01775_),
    .B2(_01833_)
  );
  sg13g2_inv_1 _08336_ (
    .Y(_04406_),
    .A(\u_core.u_record_fifo.write_ptr[1] )
  );
  sg13g2_a21oi_1 _08337_ (
    .Y(_04407_),
    .A1(_04406_),
    .A2(_04401_),
    .B1(_01835_)
  );
  sg13g2_xor2_1 _08338_ (
    .X(_04408_),
    .A(_04405_),
    .B(_04407_)
  );
  sg13g2_nand2_1 _08339_ (
    .Y(_04409_),
    .A(_01832_),
    .B(\u_core.u_record_fifo.write_ptr[3] )
  );
  sg13g2_o21ai_1 _08340_ (
    .Y(_04410_),
    .A1(\u_core.u_record_fifo.write_ptr[3] ),
    .A2(_01832_),
    .B1(_04409_)
  );
  sg13g2_a22oi_1 _08341_ (
    .Y(_04411_),
    .A1(_04407_),
    .A2(_04405_),
    .B1(\u_core.u_record_fifo.write_ptr[2] ),
    .B2(_04404_)
  );
  sg13g2_xor2_1 _08342_ (
    .X(_04412_),
    .A(_04410_),
    .B(_04411_)
  );
  sg13g2_nor2_1 _08343_ (
    .Y(_04413_),
    .A(_01845_),
    .B(_01831_)
  );
  sg13g2_a21oi_1 _08344_ (
    .Y(_04414_),
    .A1(_01831_),
    .A2(_01845_),
    .B1(_04413_)
  );
  sg13g2_o21ai_1 _08345_ (
    .Y(_04415_),
    .A1(_04410_),
    .A2(_04411_),
    .B1(_04409_)
  );
  sg13g2_xor2_1 _08346_ (
    .X(_04416_),
    .A(_04414_),
    .B(_04415_)
  );
  sg13g2_nand2_1 _08347_ (
    .Y(_04417_),
    .A(_01830_),
    .B(\u_core.u_record_fifo.write_ptr[5] )
  );
  sg13g2_o21ai_1 _08348_ (
    .Y(_04418_),
    .A1(\u_core.u_record_fifo.write_ptr[5] ),
    .A2(_01830_),
    .B1(_04417_)
  );
  sg13g2_a21oi_1 _08349_ (
    .Y(_04419_),
    .A1(_04415_),
    .A2(_04414_),
    .B1(_04413_)
  );
  sg13g2_xor2_1 _08350_ (
    .X(_04420_),
    .A(_04418_),
    .B(_04419_)
  );
  sg13g2_xor2_1 _08351_ (
    .X(_04421_),
    .A(\u_core.u_record_fifo.write_ptr[6] ),
    .B(_01829_)
  );
  sg13g2_o21ai_1 _08352_ (
    .Y(_04422_),
    .A1(_04418_),
    .A2(_04419_),
    .B1(_04417_)
  );
  sg13g2_xor2_1 _08353_ (
    .X(_04423_),
    .A(_04421_),
    .B(_04422_)
  );
  sg13g2_nand2_1 _08354_ (
    .Y(_04424_),
    .A(_01828_),
    .B(\u_core.u_record_fifo.write_ptr[7] )
  );
  sg13g2_o21ai_1 _08355_ (
    .Y(_04425_),
    .A1(\u_core.u_record_fifo.write_ptr[7] ),
    .A2(_01828_),
    .B1(_04424_)
  );
  sg13g2_a22oi_1 _08356_ (
    .Y(_04426_),
    .A1(_04422_),
    .A2(_04421_),
    .B1(\u_core.u_record_fifo.write_ptr[6] ),
    .B2(_01829_)
  );
  sg13g2_o21ai_1 _08357_ (
    .Y(_04427_),
    .A1(_04425_),
    .A2(_04426_),
    .B1(_04424_)
  );
  sg13g2_a22oi_1 _08358_ (
    .Y(_04428_),
    .A1(_04426_),
    .A2(_04425_),
    .B1(_04424_),
    .B2(_04427_)
  );
  sg13g2_xnor2_1 _08359_ (
    .Y(_04429_),
    .A(\u_core.u_record_fifo.u_read_pointer_sync.q[8] ),
    .B(\u_core.u_record_fifo.write_ptr[8] )
  );
  sg13g2_xor2_1 _08360_ (
    .X(_04430_),
    .A(_04429_),
    .B(_04427_)
  );
  sg13g2_inv_1 _08361_ (
    .Y(_04431_),
    .A(\u_core.u_record_fifo.read_gray[0] )
  );
  sg13g2_a22oi_1 _08362_ (
    .Y(_04432_),
    .A1(_00794_),
    .A2(_04431_),
    .B1(\u_core.u_record_fifo.read_ptr[1] ),
    .B2(_01692_)
  );
  sg13g2_nor2_1 _08363_ (
    .Y(_04433_),
    .A(\u_core.u_record_fifo.read_ptr[1] ),
    .B(\u_core.u_record_fifo.read_ptr[0] )
  );
  sg13g2_xnor2_1 _08364_ (
    .Y(_04434_),
    .A(\u_core.u_record_fifo.read_ptr[2] ),
    .B(_04433_)
  );
  sg13g2_buf_2 _08365_ (
    .X(_04435_),
    .A(_01580_)
  );
  sg13g2_buf_2 _08366_ (
    .X(_04436_),
    .A(_00793_)
  );
  sg13g2_a22oi_1 _08367_ (
    .Y(_04437_),
    .A1(_01692_),
    .A2(_04434_),
    .B1(\u_core.u_record_fifo.read_gray[1] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08368_ (
    .Y(_04438_),
    .A(_04437_)
  );
  sg13g2_nand2_1 _08369_ (
    .Y(_04439_),
    .A(_01817_),
    .B(_01818_)
  );
  sg13g2_nand2_1 _08370_ (
    .Y(_04440_),
    .A(_00801_),
    .B(_01819_)
  );
  sg13g2_nand2_1 _08371_ (
    .Y(_04441_),
    .A(_04439_),
    .B(_04440_)
  );
  sg13g2_xor2_1 _08372_ (
    .X(_04442_),
    .A(\u_core.u_record_fifo.read_ptr[3] ),
    .B(_04439_)
  );
  sg13g2_a22oi_1 _08373_ (
    .Y(_04443_),
    .A1(_04435_),
    .A2(_04442_),
    .B1(\u_core.u_record_fifo.read_gray[2] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08374_ (
    .Y(_04444_),
    .A(_04443_)
  );
  sg13g2_nor2_1 _08375_ (
    .Y(_04445_),
    .A(\u_core.u_record_fifo.read_ptr[3] ),
    .B(_01819_)
  );
  sg13g2_xnor2_1 _08376_ (
    .Y(_04446_),
    .A(\u_core.u_record_fifo.read_ptr[4] ),
    .B(_04445_)
  );
  sg13g2_a22oi_1 _08377_ (
    .Y(_04447_),
    .A1(_04446_),
    .A2(_04435_),
    .B1(\u_core.u_record_fifo.read_gray[3] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08378_ (
    .Y(_04448_),
    .A(_04447_)
  );
  sg13g2_nand2_1 _08379_ (
    .Y(_04449_),
    .A(_01820_),
    .B(_01816_)
  );
  sg13g2_xor2_1 _08380_ (
    .X(_04450_),
    .A(\u_core.u_record_fifo.read_ptr[5] ),
    .B(_04449_)
  );
  sg13g2_a22oi_1 _08381_ (
    .Y(_04451_),
    .A1(_04450_),
    .A2(_04435_),
    .B1(\u_core.u_record_fifo.read_gray[4] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08382_ (
    .Y(_04452_),
    .A(_04451_)
  );
  sg13g2_nor2_1 _08383_ (
    .Y(_04453_),
    .A(\u_core.u_record_fifo.read_ptr[5] ),
    .B(_01821_)
  );
  sg13g2_xnor2_1 _08384_ (
    .Y(_04454_),
    .A(\u_core.u_record_fifo.read_ptr[6] ),
    .B(_04453_)
  );
  sg13g2_a22oi_1 _08385_ (
    .Y(_04455_),
    .A1(_04454_),
    .A2(_04435_),
    .B1(\u_core.u_record_fifo.read_gray[5] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08386_ (
    .Y(_04456_),
    .A(_04455_)
  );
  sg13g2_xor2_1 _08387_ (
    .X(_04457_),
    .A(\u_core.u_record_fifo.read_ptr[7] ),
    .B(_01824_)
  );
  sg13g2_a22oi_1 _08388_ (
    .Y(_04458_),
    .A1(_04457_),
    .A2(_04435_),
    .B1(\u_core.u_record_fifo.read_gray[6] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08389_ (
    .Y(_04459_),
    .A(_04458_)
  );
  sg13g2_nor2_1 _08390_ (
    .Y(_04460_),
    .A(\u_core.u_record_fifo.read_ptr[7] ),
    .B(_01825_)
  );
  sg13g2_xnor2_1 _08391_ (
    .Y(_04461_),
    .A(\u_core.u_record_fifo.read_ptr[8] ),
    .B(_04460_)
  );
  sg13g2_a22oi_1 _08392_ (
    .Y(_04462_),
    .A1(_04461_),
    .A2(_04435_),
    .B1(\u_core.u_record_fifo.read_gray[7] ),
    .B2(_04436_)
  );
  sg13g2_inv_1 _08393_ (
    .Y(_04463_),
    .A(_04462_)
  );
  sg13g2_inv_1 _08394_ (
    .Y(_04464_),
    .A(\u_core.u_record_fifo.read_gray[8] )
  );
  sg13g2_nand2_1 _08395_ (
    .Y(_04465_),
    .A(_01825_),
    .B(\u_core.u_record_fifo.read_ptr[7] )
  );
  sg13g2_xnor2_1 _08396_ (
    .Y(_04466_),
    .A(\u_core.u_record_fifo.read_ptr[8] ),
    .B(_04465_)
  );
  sg13g2_nand2_1 _08397_ (
    .Y(_04467_),
    .A(_04466_),
    .B(_01588_)
  );
  sg13g2_o21ai_1 _08398_ (
    .Y(_04468_),
    .A1(_04464_),
    .A2(_01695_),
    .B1(_04467_)
  );
  sg13g2_xnor2_1 _08399_ (
    .Y(_04469_),
    .A(\u_core.u_record_fifo.read_ptr[0] ),
    .B(_00794_)
  );
  sg13g2_nand2_1 _08400_ (
    .Y(_04470_),
    .A(_01581_),
    .B(\u_core.u_record_fifo.read_ptr[0] )
  );
  sg13g2_xnor2_1 _08401_ (
    .Y(_04471_),
    .A(\u_core.u_record_fifo.read_ptr[1] ),
    .B(_04470_)
  );
  sg13g2_a21oi_1 _08402_ (
    .Y(_04472_),
    .A1(_00794_),
    .A2(_01817_),
    .B1(_04441_)
  );
  sg13g2_xnor2_1 _08403_ (
    .Y(_04473_),
    .A(\u_core.u_record_fifo.read_ptr[3] ),
    .B(_04440_)
  );
  sg13g2_nand2_1 _08404_ (
    .Y(_04474_),
    .A(_01821_),
    .B(_00801_)
  );
  sg13g2_nand2_1 _08405_ (
    .Y(_04475_),
    .A(_04449_),
    .B(_04474_)
  );
  sg13g2_a21oi_1 _08406_ (
    .Y(_04476_),
    .A1(_00794_),
    .A2(_01816_),
    .B1(_04475_)
  );
  sg13g2_xnor2_1 _08407_ (
    .Y(_04477_),
    .A(\u_core.u_record_fifo.read_ptr[5] ),
    .B(_04474_)
  );
  sg13g2_a21oi_1 _08408_ (
    .Y(_04478_),
    .A1(_01823_),
    .A2(_04474_),
    .B1(_01827_)
  );
  sg13g2_xnor2_1 _08409_ (
    .Y(_04479_),
    .A(\u_core.u_record_fifo.read_ptr[7] ),
    .B(_01826_)
  );
  sg13g2_inv_1 _08410_ (
    .Y(_04480_),
    .A(\u_core.u_record_fifo.read_ptr[8] )
  );
  sg13g2_o21ai_1 _08411_ (
    .Y(_04481_),
    .A1(_04480_),
    .A2(_01588_),
    .B1(_04467_)
  );
  sg13g2_a22oi_1 _08412_ (
    .Y(_04482_),
    .A1(_01814_),
    .A2(\u_core.u_record_fifo.write_ptr[1] ),
    .B1(_00765_),
    .B2(_00770_)
  );
  sg13g2_xnor2_1 _08413_ (
    .Y(_04483_),
    .A(\u_core.u_record_fifo.write_ptr[2] ),
    .B(_01815_)
  );
  sg13g2_a22oi_1 _08414_ (
    .Y(_04484_),
    .A1(_01814_),
    .A2(_04483_),
    .B1(\u_core.u_record_fifo.write_gray[1] ),
    .B2(_01813_)
  );
  sg13g2_inv_1 _08415_ (
    .Y(_04485_),
    .A(_04484_)
  );
  sg13g2_xnor2_1 _08416_ (
    .Y(_04486_),
    .A(_01774_),
    .B(_01838_)
  );
  sg13g2_a22oi_1 _08417_ (
    .Y(_04487_),
    .A1(_01814_),
    .A2(_04486_),
    .B1(\u_core.u_record_fifo.write_gray[2] ),
    .B2(_00770_)
  );
  sg13g2_inv_1 _08418_ (
    .Y(_04488_),
    .A(_04487_)
  );
  sg13g2_xor2_1 _08419_ (
    .X(_04489_),
    .A(\u_core.u_record_fifo.write_ptr[4] ),
    .B(_01841_)
  );
  sg13g2_a22oi_1 _08420_ (
    .Y(_04490_),
    .A1(_01809_),
    .A2(_04489_),
    .B1(\u_core.u_record_fifo.write_gray[3] ),
    .B2(_01813_)
  );
  sg13g2_inv_1 _08421_ (
    .Y(_04491_),
    .A(_04490_)
  );
  sg13g2_a21o_1 _08422_ (
    .X(_04492_),
    .A1(_00770_),
    .A2(\u_core.u_record_fifo.write_gray[4] ),
    .B1(_01851_)
  );
  sg13g2_xor2_1 _08423_ (
    .X(_04493_),
    .A(\u_core.u_record_fifo.write_ptr[6] ),
    .B(_01849_)
  );
  sg13g2_a22oi_1 _08424_ (
    .Y(_04494_),
    .A1(_01814_),
    .A2(_04493_),
    .B1(\u_core.u_record_fifo.write_gray[5] ),
    .B2(_00770_)
  );
  sg13g2_inv_1 _08425_ (
    .Y(_04495_),
    .A(_04494_)
  );
  sg13g2_xnor2_1 _08426_ (
    .Y(_04496_),
    .A(\u_core.u_record_fifo.write_ptr[7] ),
    .B(_01855_)
  );
  sg13g2_a22oi_1 _08427_ (
    .Y(_04497_),
    .A1(_01814_),
    .A2(_04496_),
    .B1(\u_core.u_record_fifo.write_gray[6] ),
    .B2(_00770_)
  );
  sg13g2_inv_1 _08428_ (
    .Y(_04498_),
    .A(_04497_)
  );
  sg13g2_xnor2_1 _08429_ (
    .Y(_04499_),
    .A(_01860_),
    .B(_01782_)
  );
  sg13g2_a22oi_1 _08430_ (
    .Y(_04500_),
    .A1(_04499_),
    .A2(_00800_),
    .B1(\u_core.u_record_fifo.write_gray[7] ),
    .B2(_01812_)
  );
  sg13g2_inv_1 _08431_ (
    .Y(_04501_),
    .A(_04500_)
  );
  sg13g2_inv_1 _08432_ (
    .Y(_04502_),
    .A(\u_core.u_record_fifo.write_gray[8] )
  );
  sg13g2_o21ai_1 _08433_ (
    .Y(_04503_),
    .A1(_04502_),
    .A2(_00800_),
    .B1(_01861_)
  );
  sg13g2_a22oi_1 _08434_ (
    .Y(_04504_),
    .A1(_01759_),
    .A2(_00780_),
    .B1(\u_core.u_record_fifo.fetch_ptr[1] ),
    .B2(_01784_)
  );
  sg13g2_xnor2_1 _08435_ (
    .Y(_04505_),
    .A(\u_core.u_record_fifo.fetch_ptr[2] ),
    .B(_01761_)
  );
  sg13g2_a22oi_1 _08436_ (
    .Y(_04506_),
    .A1(_01784_),
    .A2(_04505_),
    .B1(\u_core.u_record_fifo.fetch_gray[1] ),
    .B2(_01759_)
  );
  sg13g2_inv_1 _08437_ (
    .Y(_04507_),
    .A(_04506_)
  );
  sg13g2_xor2_1 _08438_ (
    .X(_04508_),
    .A(_00773_),
    .B(_01787_)
  );
  sg13g2_a22oi_1 _08439_ (
    .Y(_04509_),
    .A1(_00798_),
    .A2(_04508_),
    .B1(\u_core.u_record_fifo.fetch_gray[2] ),
    .B2(_01759_)
  );
  sg13g2_inv_1 _08440_ (
    .Y(_04510_),
    .A(_04509_)
  );
  sg13g2_xor2_1 _08441_ (
    .X(_04511_),
    .A(\u_core.u_record_fifo.fetch_ptr[4] ),
    .B(_01790_)
  );
  sg13g2_a22oi_1 _08442_ (
    .Y(_04512_),
    .A1(_01757_),
    .A2(_04511_),
    .B1(\u_core.u_record_fifo.fetch_gray[3] ),
    .B2(_01758_)
  );
  sg13g2_inv_1 _08443_ (
    .Y(_04513_),
    .A(_04512_)
  );
  sg13g2_xnor2_1 _08444_ (
    .Y(_04514_),
    .A(\u_core.u_record_fifo.fetch_ptr[5] ),
    .B(_01793_)
  );
  sg13g2_a22oi_1 _08445_ (
    .Y(_04515_),
    .A1(_01757_),
    .A2(_04514_),
    .B1(\u_core.u_record_fifo.fetch_gray[4] ),
    .B2(_01758_)
  );
  sg13g2_inv_1 _08446_ (
    .Y(_04516_),
    .A(_04515_)
  );
  sg13g2_xnor2_1 _08447_ (
    .Y(_04517_),
    .A(_00771_),
    .B(_01796_)
  );
  sg13g2_a22oi_1 _08448_ (
    .Y(_04518_),
    .A1(_01784_),
    .A2(_04517_),
    .B1(\u_core.u_record_fifo.fetch_gray[5] ),
    .B2(_01759_)
  );
  sg13g2_inv_1 _08449_ (
    .Y(_04519_),
    .A(_04518_)
  );
  sg13g2_xor2_1 _08450_ (
    .X(_04520_),
    .A(\u_core.u_record_fifo.fetch_ptr[7] ),
    .B(_01800_)
  );
  sg13g2_a22oi_1 _08451_ (
    .Y(_04521_),
    .A1(_04520_),
    .A2(_01784_),
    .B1(\u_core.u_record_fifo.fetch_gray[6] ),
    .B2(_01759_)
  );
  sg13g2_inv_1 _08452_ (
    .Y(_04522_),
    .A(_04521_)
  );
  sg13g2_xnor2_1 _08453_ (
    .Y(_04523_),
    .A(\u_core.u_record_fifo.fetch_ptr[8] ),
    .B(_01802_)
  );
  sg13g2_a22oi_1 _08454_ (
    .Y(_04524_),
    .A1(_04523_),
    .A2(_00798_),
    .B1(\u_core.u_record_fifo.fetch_gray[7] ),
    .B2(_01759_)
  );
  sg13g2_inv_1 _08455_ (
    .Y(_04525_),
    .A(_04524_)
  );
  sg13g2_inv_1 _08456_ (
    .Y(_04526_),
    .A(\u_core.u_record_fifo.fetch_gray[8] )
  );
  sg13g2_o21ai_1 _08457_ (
    .Y(_04527_),
    .A1(_04526_),
    .A2(_00798_),
    .B1(_01807_)
  );
  sg13g2_buf_2 _08458_ (
    .X(_04528_),
    .A(_00755_)
  );
  sg13g2_nor2b_1 _08459_ (
    .Y(_04529_),
    .A(_01069_),
    .B_N(\u_core.u_regfile.response_data[0] )
  );
  sg13g2_a22oi_1 _08460_ (
    .Y(_04530_),
    .A1(\u_core.u_spi_slave.shift_out[0] ),
    .A2(_00754_),
    .B1(\u_core.u_regfile.response_data[1] ),
    .B2(_01070_)
  );
  sg13g2_inv_1 _08461_ (
    .Y(_04531_),
    .A(_04530_)
  );
  sg13g2_buf_2 _08462_ (
    .X(_04532_),
    .A(_01439_)
  );
  sg13g2_a22oi_1 _08463_ (
    .Y(_04533_),
    .A1(\u_core.u_spi_slave.shift_out[1] ),
    .A2(_04532_),
    .B1(\u_core.u_regfile.response_data[2] ),
    .B2(_01070_)
  );
  sg13g2_inv_1 _08464_ (
    .Y(_04534_),
    .A(_04533_)
  );
  sg13g2_a22oi_1 _08465_ (
    .Y(_04535_),
    .A1(\u_core.u_spi_slave.shift_out[28] ),
    .A2(_00754_),
    .B1(\u_core.u_regfile.response_data[29] ),
    .B2(_01070_)
  );
  sg13g2_a22oi_1 _08466_ (
    .Y(_04536_),
    .A1(\u_core.u_spi_slave.shift_out[2] ),
    .A2(_04532_),
    .B1(\u_core.u_regfile.response_data[3] ),
    .B2(_01070_)
  );
  sg13g2_inv_1 _08467_ (
    .Y(_04537_),
    .A(_04536_)
  );
  sg13g2_a22oi_1 _08468_ (
    .Y(_04538_),
    .A1(\u_core.u_spi_slave.shift_out[3] ),
    .A2(_04532_),
    .B1(\u_core.u_regfile.response_data[4] ),
    .B2(_01070_)
  );
  sg13g2_inv_1 _08469_ (
    .Y(_04539_),
    .A(_04538_)
  );
  sg13g2_buf_2 _08470_ (
    .X(_04540_),
    .A(_01442_)
  );
  sg13g2_a22oi_1 _08471_ (
    .Y(_04541_),
    .A1(_04532_),
    .A2(\u_core.u_spi_slave.shift_out[4] ),
    .B1(\u_core.u_regfile.response_data[5] ),
    .B2(_01443_)
  );
  sg13g2_inv_1 _08472_ (
    .Y(_04542_),
    .A(_04541_)
  );
  sg13g2_a22oi_1 _08473_ (
    .Y(_04543_),
    .A1(\u_core.u_spi_slave.shift_out[5] ),
    .A2(_01440_),
    .B1(\u_core.u_regfile.response_data[6] ),
    .B2(_01443_)
  );
  sg13g2_inv_1 _08474_ (
    .Y(_04544_),
    .A(_04543_)
  );
  sg13g2_a22oi_1 _08475_ (
    .Y(_04545_),
    .A1(_01440_),
    .A2(\u_core.u_spi_slave.shift_out[6] ),
    .B1(\u_core.u_regfile.response_data[7] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08476_ (
    .Y(_04546_),
    .A(_04545_)
  );
  sg13g2_buf_2 _08477_ (
    .X(_04547_),
    .A(_01439_)
  );
  sg13g2_a22oi_1 _08478_ (
    .Y(_04548_),
    .A1(_04547_),
    .A2(\u_core.u_spi_slave.shift_out[7] ),
    .B1(\u_core.u_regfile.response_data[8] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08479_ (
    .Y(_04549_),
    .A(_04548_)
  );
  sg13g2_a22oi_1 _08480_ (
    .Y(_04550_),
    .A1(_04547_),
    .A2(\u_core.u_spi_slave.shift_out[8] ),
    .B1(\u_core.u_regfile.response_data[9] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08481_ (
    .Y(_04551_),
    .A(_04550_)
  );
  sg13g2_a22oi_1 _08482_ (
    .Y(_04552_),
    .A1(\u_core.u_spi_slave.shift_out[9] ),
    .A2(_01440_),
    .B1(\u_core.u_regfile.response_data[10] ),
    .B2(_01443_)
  );
  sg13g2_inv_1 _08483_ (
    .Y(_04553_),
    .A(_04552_)
  );
  sg13g2_a22oi_1 _08484_ (
    .Y(_04554_),
    .A1(_01440_),
    .A2(\u_core.u_spi_slave.shift_out[10] ),
    .B1(\u_core.u_regfile.response_data[11] ),
    .B2(_01443_)
  );
  sg13g2_inv_1 _08485_ (
    .Y(_04555_),
    .A(_04554_)
  );
  sg13g2_a22oi_1 _08486_ (
    .Y(_04556_),
    .A1(\u_core.u_spi_slave.shift_out[11] ),
    .A2(_04532_),
    .B1(\u_core.u_regfile.response_data[12] ),
    .B2(_01443_)
  );
  sg13g2_inv_1 _08487_ (
    .Y(_04557_),
    .A(_04556_)
  );
  sg13g2_a22oi_1 _08488_ (
    .Y(_04558_),
    .A1(\u_core.u_spi_slave.shift_out[12] ),
    .A2(_01440_),
    .B1(_01443_),
    .B2(\u_core.u_regfile.response_data[13] )
  );
  sg13g2_inv_1 _08489_ (
    .Y(_04559_),
    .A(_04558_)
  );
  sg13g2_buf_2 _08490_ (
    .X(_04560_),
    .A(_01439_)
  );
  sg13g2_buf_2 _08491_ (
    .X(_04561_),
    .A(_01442_)
  );
  sg13g2_a22oi_1 _08492_ (
    .Y(_04562_),
    .A1(_04560_),
    .A2(\u_core.u_spi_slave.shift_out[13] ),
    .B1(\u_core.u_regfile.response_data[14] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08493_ (
    .Y(_04563_),
    .A(_04562_)
  );
  sg13g2_a22oi_1 _08494_ (
    .Y(_04564_),
    .A1(\u_core.u_spi_slave.shift_out[14] ),
    .A2(_04547_),
    .B1(\u_core.u_regfile.response_data[15] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08495_ (
    .Y(_04565_),
    .A(_04564_)
  );
  sg13g2_a22oi_1 _08496_ (
    .Y(_04566_),
    .A1(\u_core.u_spi_slave.shift_out[15] ),
    .A2(_04560_),
    .B1(\u_core.u_regfile.response_data[16] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08497_ (
    .Y(_04567_),
    .A(_04566_)
  );
  sg13g2_a22oi_1 _08498_ (
    .Y(_04568_),
    .A1(_04560_),
    .A2(\u_core.u_spi_slave.shift_out[16] ),
    .B1(\u_core.u_regfile.response_data[17] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08499_ (
    .Y(_04569_),
    .A(_04568_)
  );
  sg13g2_a22oi_1 _08500_ (
    .Y(_04570_),
    .A1(_04560_),
    .A2(\u_core.u_spi_slave.shift_out[17] ),
    .B1(\u_core.u_regfile.response_data[18] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08501_ (
    .Y(_04571_),
    .A(_04570_)
  );
  sg13g2_a22oi_1 _08502_ (
    .Y(_04572_),
    .A1(_04560_),
    .A2(\u_core.u_spi_slave.shift_out[18] ),
    .B1(\u_core.u_regfile.response_data[19] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08503_ (
    .Y(_04573_),
    .A(_04572_)
  );
  sg13g2_a22oi_1 _08504_ (
    .Y(_04574_),
    .A1(_04560_),
    .A2(\u_core.u_spi_slave.shift_out[19] ),
    .B1(\u_core.u_regfile.response_data[20] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08505_ (
    .Y(_04575_),
    .A(_04574_)
  );
  sg13g2_a22oi_1 _08506_ (
    .Y(_04576_),
    .A1(\u_core.u_spi_slave.shift_out[20] ),
    .A2(_04560_),
    .B1(\u_core.u_regfile.response_data[21] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08507_ (
    .Y(_04577_),
    .A(_04576_)
  );
  sg13g2_a22oi_1 _08508_ (
    .Y(_04578_),
    .A1(_04547_),
    .A2(\u_core.u_spi_slave.shift_out[21] ),
    .B1(\u_core.u_regfile.response_data[22] ),
    .B2(_04561_)
  );
  sg13g2_inv_1 _08509_ (
    .Y(_04579_),
    .A(_04578_)
  );
  sg13g2_a22oi_1 _08510_ (
    .Y(_04580_),
    .A1(\u_core.u_spi_slave.shift_out[22] ),
    .A2(_04547_),
    .B1(\u_core.u_regfile.response_data[23] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08511_ (
    .Y(_04581_),
    .A(_04580_)
  );
  sg13g2_a22oi_1 _08512_ (
    .Y(_04582_),
    .A1(\u_core.u_spi_slave.shift_out[23] ),
    .A2(_04547_),
    .B1(\u_core.u_regfile.response_data[24] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08513_ (
    .Y(_04583_),
    .A(_04582_)
  );
  sg13g2_a22oi_1 _08514_ (
    .Y(_04584_),
    .A1(\u_core.u_spi_slave.shift_out[24] ),
    .A2(_04547_),
    .B1(\u_core.u_regfile.response_data[25] ),
    .B2(_04540_)
  );
  sg13g2_inv_1 _08515_ (
    .Y(_04585_),
    .A(_04584_)
  );
  sg13g2_a22oi_1 _08516_ (
    .Y(_04586_),
    .A1(\u_core.u_spi_slave.shift_out[25] ),
    .A2(_01440_),
    .B1(_01443_),
    .B2(\u_core.u_regfile.response_data[26] )
  );
  sg13g2_inv_1 _08517_ (
    .Y(_04587_),
    .A(_04586_)
  );
  sg13g2_inv_1 _08518_ (
    .Y(_04588_),
    .A(_01444_)
  );
  sg13g2_a22oi_1 _08519_ (
    .Y(_04589_),
    .A1(\u_core.u_regfile.response_data[28] ),
    .A2(_01070_),
    .B1(\u_core.u_spi_slave.shift_out[27] ),
    .B2(_04532_)
  );
  sg13g2_inv_1 _08520_ (
    .Y(_04590_),
    .A(_04589_)
  );
  sg13g2_inv_1 _08521_ (
    .Y(_04591_),
    .A(_04535_)
  );
  sg13g2_a22oi_1 _08522_ (
    .Y(_04592_),
    .A1(\u_core.u_spi_slave.shift_out[29] ),
    .A2(_04532_),
    .B1(\u_core.u_regfile.response_data[30] ),
    .B2(_01441_)
  );
  sg13g2_inv_1 _08523_ (
    .Y(_04593_),
    .A(_04592_)
  );
  sg13g2_inv_1 _08524_ (
    .Y(_04594_),
    .A(_01071_)
  );
  sg13g2_a22oi_1 _08525_ (
    .Y(_04595_),
    .A1(_00757_),
    .A2(\u_core.u_regfile.response_status[0] ),
    .B1(\u_core.u_spi_slave.shift_out[31] ),
    .B2(_00754_)
  );
  sg13g2_inv_1 _08526_ (
    .Y(_04596_),
    .A(_04595_)
  );
  sg13g2_nor2_1 _08527_ (
    .Y(_04597_),
    .A(\u_core.u_spi_slave.shift_out[32] ),
    .B(_04528_)
  );
  sg13g2_a21oi_1 _08528_ (
    .Y(_04598_),
    .A1(_00011_),
    .A2(_00757_),
    .B1(_04597_)
  );
  sg13g2_inv_1 _08529_ (
    .Y(_04599_),
    .A(_00758_)
  );
  sg13g2_nor2b_1 _08530_ (
    .Y(_04600_),
    .A(_04528_),
    .B_N(\u_core.u_spi_slave.shift_out[34] )
  );
  sg13g2_nor2b_1 _08531_ (
    .Y(_04601_),
    .A(_04528_),
    .B_N(\u_core.u_spi_slave.shift_out[35] )
  );
  sg13g2_or2_1 _08532_ (
    .X(_04602_),
    .A(\u_core.u_spi_slave.shift_out[36] ),
    .B(_04528_)
  );
  sg13g2_nor2b_1 _08533_ (
    .Y(_04603_),
    .A(_04528_),
    .B_N(\u_core.u_spi_slave.shift_out[37] )
  );
  sg13g2_or2_1 _08534_ (
    .X(_04604_),
    .A(\u_core.u_spi_slave.shift_out[38] ),
    .B(_04528_)
  );
  sg13g2_nor4_1 _08535_ (
    .Y(_04605_),
    .A(\u_core.u_spi_slave.bit_count[1] ),
    .B(\u_core.u_spi_slave.bit_count[2] ),
    .C(\u_core.u_spi_slave.bit_count[3] ),
    .D(_00748_)
  );
  sg13g2_a21oi_1 _08536_ (
    .Y(_04606_),
    .A1(_04605_),
    .A2(_01264_),
    .B1(\u_core.u_spi_slave.bit_count[0] )
  );
  sg13g2_xor2_1 _08537_ (
    .X(_04607_),
    .A(\u_core.u_spi_slave.bit_count[0] ),
    .B(\u_core.u_spi_slave.bit_count[1] )
  );
  sg13g2_xnor2_1 _08538_ (
    .Y(_04608_),
    .A(\u_core.u_spi_slave.bit_count[2] ),
    .B(_00746_)
  );
  sg13g2_xnor2_1 _08539_ (
    .Y(_04609_),
    .A(_00749_),
    .B(_00747_)
  );
  sg13g2_xor2_1 _08540_ (
    .X(_04610_),
    .A(\u_core.u_spi_slave.bit_count[4] ),
    .B(_01181_)
  );
  sg13g2_nand2_1 _08541_ (
    .Y(_04611_),
    .A(_01181_),
    .B(\u_core.u_spi_slave.bit_count[4] )
  );
  sg13g2_nor2_1 _08542_ (
    .Y(_04612_),
    .A(_00751_),
    .B(_04611_)
  );
  sg13g2_a21oi_1 _08543_ (
    .Y(_04613_),
    .A1(_04611_),
    .A2(_00751_),
    .B1(_04612_)
  );
  sg13g2_xnor2_1 _08544_ (
    .Y(_04614_),
    .A(_00748_),
    .B(_04612_)
  );
  sg13g2_inv_1 _08545_ (
    .Y(_04615_),
    .A(\u_core.u_fe_config_writer.step[1] )
  );
  sg13g2_or2_1 _08546_ (
    .X(_04616_),
    .A(\u_core.u_fe_config_writer.step[0] ),
    .B(_04615_)
  );
  sg13g2_nand2b_1 _08547_ (
    .Y(_04617_),
    .A_N(\u_core.u_fe_config_writer.reset_done ),
    .B(_04616_)
  );
  sg13g2_nand2b_1 _08548_ (
    .Y(_04618_),
    .A_N(_00912_),
    .B(_03937_)
  );
  sg13g2_nand2_1 _08549_ (
    .Y(_04619_),
    .A(_04618_),
    .B(\u_core.u_regfile.core_soft_reset )
  );
  sg13g2_o21ai_1 _08550_ (
    .Y(_04620_),
    .A1(_00893_),
    .A2(_04618_),
    .B1(_04619_)
  );
  sg13g2_a22oi_1 _08551_ (
    .Y(_04621_),
    .A1(_01086_),
    .A2(\u_core.u_regfile.access_write ),
    .B1(\u_core.u_spi_slave.request_write ),
    .B2(_01085_)
  );
  sg13g2_inv_1 _08552_ (
    .Y(_04622_),
    .A(_04621_)
  );
  sg13g2_inv_1 _08553_ (
    .Y(_04623_),
    .A(\u_core.u_regfile.slip_sent[0] )
  );
  sg13g2_nor4_1 _08554_ (
    .Y(_04624_),
    .A(\u_core.u_regfile.slip_pending_q[0] ),
    .B(\u_core.u_regfile.slip_done_q[0] ),
    .C(\u_core.u_regfile.core_soft_reset ),
    .D(_04623_)
  );
  sg13g2_or2_1 _08555_ (
    .X(_04625_),
    .A(_04624_),
    .B(_01062_)
  );
  sg13g2_inv_1 _08556_ (
    .Y(_04626_),
    .A(\u_core.u_regfile.slip_sent[1] )
  );
  sg13g2_nor4_1 _08557_ (
    .Y(_04627_),
    .A(\u_core.u_regfile.slip_pending_q[1] ),
    .B(\u_core.u_regfile.slip_done_q[1] ),
    .C(\u_core.u_regfile.core_soft_reset ),
    .D(_04626_)
  );
  sg13g2_or2_1 _08558_ (
    .X(_04628_),
    .A(_04627_),
    .B(_01063_)
  );
  sg13g2_inv_1 _08559_ (
    .Y(_04629_),
    .A(\u_core.u_regfile.slip_sent[2] )
  );
  sg13g2_nor4_1 _08560_ (
    .Y(_04630_),
    .A(\u_core.u_regfile.slip_pending_q[2] ),
    .B(\u_core.u_regfile.slip_done_q[2] ),
    .C(\u_core.u_regfile.core_soft_reset ),
    .D(_04629_)
  );
  sg13g2_or2_1 _08561_ (
    .X(_04631_),
    .A(_04630_),
    .B(_01064_)
  );
  sg13g2_nor3_1 _08562_ (
    .Y(_04632_),
    .A(_03917_),
    .B(\u_core.u_regfile.slip_pending_q[3] ),
    .C(\u_core.u_regfile.slip_done_q[3] )
  );
  sg13g2_or2_1 _08563_ (
    .X(_04633_),
    .A(_04632_),
    .B(_01065_)
  );
  sg13g2_nand2b_1 _08564_ (
    .Y(_04634_),
    .A_N(_01000_),
    .B(_01015_)
  );
  sg13g2_a21oi_1 _08565_ (
    .Y(_04635_),
    .A1(_01067_),
    .A2(_01068_),
    .B1(_03913_)
  );
  sg13g2_nand2_1 _08566_ (
    .Y(_04636_),
    .A(_04635_),
    .B(\u_core.u_regfile.request_ref )
  );
  sg13g2_o21ai_1 _08567_ (
    .Y(_04637_),
    .A1(_01066_),
    .A2(_04635_),
    .B1(_04636_)
  );
  sg13g2_a22oi_1 _08568_ (
    .Y(_04638_),
    .A1(_04616_),
    .A2(\u_core.u_fe_config_writer.write_q ),
    .B1(\u_core.u_fe_config_writer.step[0] ),
    .B2(_04615_)
  );
  sg13g2_inv_1 _08569_ (
    .Y(_04639_),
    .A(_04638_)
  );
  sg13g2_xor2_1 _08570_ (
    .X(_04640_),
    .A(\u_core.u_spi_slave.request_toggle ),
    .B(_01293_)
  );
  sg13g2_o21ai_1 _08571_ (
    .Y(_04641_),
    .A1(_00752_),
    .A2(_01267_),
    .B1(_01268_)
  );
  sg13g2_nor2b_1 _08572_ (
    .Y(_04642_),
    .A(_01012_),
    .B_N(\u_core.u_demapper.look_valid )
  );
  sg13g2_a22oi_1 _08573_ (
    .Y(_04643_),
    .A1(_03164_),
    .A2(\u_core.u_demapper.look_erased ),
    .B1(\u_core.u_demapper.job_erased ),
    .B2(_01522_)
  );
  sg13g2_inv_1 _08574_ (
    .Y(_04644_),
    .A(_04643_)
  );
  sg13g2_nand2_1 _08575_ (
    .Y(_04645_),
    .A(_03732_),
    .B(_03739_)
  );
  sg13g2_nand2_1 _08576_ (
    .Y(_04646_),
    .A(_03752_),
    .B(_03750_)
  );
  sg13g2_nand2_1 _08577_ (
    .Y(_04647_),
    .A(_03789_),
    .B(_03791_)
  );
  sg13g2_nand2_1 _08578_ (
    .Y(_04648_),
    .A(_03808_),
    .B(_03819_)
  );
  sg13g2_nor2b_1 _08579_ (
    .Y(_04649_),
    .A(_00769_),
    .B_N(\u_core.u_demapper.record_valid )
  );
  sg13g2_nand2_1 _08580_ (
    .Y(_04650_),
    .A(_04618_),
    .B(\u_core.u_regfile.output_soft_reset )
  );
  sg13g2_o21ai_1 _08581_ (
    .Y(_04651_),
    .A1(_00892_),
    .A2(_04618_),
    .B1(_04650_)
  );
  sg13g2_or2_1 _08582_ (
    .X(_04652_),
    .A(\u_core.u_spi_slave.frame_sent ),
    .B(_01293_)
  );
  sg13g2_and2_1 _08583_ (
    .X(_04653_),
    .A(_00810_),
    .B(\u_core.u_fe_config_writer.reset_done )
  );
  sg13g2_a21o_1 _08584_ (
    .X(_04654_),
    .A1(_01269_),
    .A2(\u_core.u_spi_slave.request_write ),
    .B1(_01193_)
  );
  sg13g2_inv_1 _08585_ (
    .Y(_04655_),
    .A(_00725_)
  );
  sg13g2_a21oi_1 _08586_ (
    .Y(_04656_),
    .A1(\u_core.u_regfile.output_soft_reset ),
    .A2(_00733_),
    .B1(_04655_)
  );
  sg13g2_and2_1 _08587_ (
    .X(_04657_),
    .A(_01584_),
    .B(_00735_)
  );
  sg13g2_a22oi_1 _08588_ (
    .Y(_04658_),
    .A1(_01530_),
    .A2(\u_core.u_demapper.lane_erased[2] ),
    .B1(\u_core.u_demapper.lane_erased[1] ),
    .B2(_01533_)
  );
  sg13g2_a22oi_1 _08589_ (
    .Y(_04659_),
    .A1(_01528_),
    .A2(\u_core.u_demapper.job_erased ),
    .B1(\u_core.u_demapper.lane_erased[0] ),
    .B2(_01527_)
  );
  sg13g2_nand3_1 _08590_ (
    .Y(_04660_),
    .A(_04658_),
    .B(_04659_),
    .C(_01288_)
  );
  sg13g2_nor2_1 _08591_ (
    .Y(_04661_),
    .A(_03913_),
    .B(_03925_)
  );
  sg13g2_o21ai_1 _08592_ (
    .Y(_04662_),
    .A1(_01068_),
    .A2(_00938_),
    .B1(\u_core.u_regfile.u_request_sync.q )
  );
  sg13g2_o21ai_1 _08593_ (
    .Y(_04663_),
    .A1(\u_core.u_regfile.u_request_sync.q ),
    .A2(_01449_),
    .B1(\u_core.u_regfile.request_ref )
  );
  sg13g2_o21ai_1 _08594_ (
    .Y(_04664_),
    .A1(_01066_),
    .A2(_01449_),
    .B1(_04663_)
  );
  sg13g2_a22oi_1 _08595_ (
    .Y(_04665_),
    .A1(_04664_),
    .A2(_00909_),
    .B1(\u_core.u_regfile.state[0] ),
    .B2(\u_core.u_regfile.u_request_sync.q )
  );
  sg13g2_inv_1 _08596_ (
    .Y(_04666_),
    .A(_04665_)
  );
  sg13g2_a22oi_1 _08597_ (
    .Y(_04667_),
    .A1(_04666_),
    .A2(\u_core.u_regfile.state[1] ),
    .B1(\u_core.u_regfile.request_ref ),
    .B2(_01434_)
  );
  sg13g2_a21oi_1 _08598_ (
    .Y(_04668_),
    .A1(_04662_),
    .A2(_04667_),
    .B1(_04661_)
  );
  sg13g2_a21o_1 _08599_ (
    .X(_04669_),
    .A1(_04661_),
    .A2(\u_core.u_regfile.ack_toggle ),
    .B1(_04668_)
  );
  sg13g2_a22oi_1 _08600_ (
    .Y(_04670_),
    .A1(_03891_),
    .A2(\u_core.u_regfile.events[0] ),
    .B1(\u_core.u_regfile.events[1] ),
    .B2(_03893_)
  );
  sg13g2_a22oi_1 _08601_ (
    .Y(_04671_),
    .A1(_03897_),
    .A2(\u_core.u_regfile.events[3] ),
    .B1(\u_core.u_regfile.events[2] ),
    .B2(_03895_)
  );
  sg13g2_nand2_1 _08602_ (
    .Y(_04672_),
    .A(_03899_),
    .B(\u_core.u_regfile.events[4] )
  );
  sg13g2_nand3_1 _08603_ (
    .Y(_04673_),
    .A(_04670_),
    .B(_04671_),
    .C(_04672_)
  );
  sg13g2_tielo _08604_ (
    .L_LO(_04674_)
  );
  sg13g2_tiehi _08605_ (
    .L_HI(_04675_)
  );
endmodule
