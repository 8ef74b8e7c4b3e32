// PPM receiver core

module ppmrx_core #(
  parameter int FIFO_DEPTH = 256
) (
  input  logic        core_clk,
  input  logic        out_clk,
  input  logic        rst_n,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_clk_fwd,
  input  logic        out_ready,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_irq,
  output logic [1:0]  status,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic        fe_clk,
  input  logic [15:0] fe_hit_flag,
  input  logic [47:0] fe_hit_fine,
  output logic [15:0] fe_cfg_data,
  output logic        fe_cfg_we,
  input  logic        fe_lock
);

  logic out_domain_clk;
  logic spi_domain_clk;

  logic core_rst_n;
  logic datapath_rst_n;
  logic fifo_write_rst_n;
  logic out_rst_n;
  logic fifo_read_rst_n;
  logic spi_frame_rst_n;
  logic core_soft_reset;
  logic output_soft_reset;

  logic [15:0] hit_flag;
  logic [47:0] hit_fine;

  logic [2:0]  cfg_k;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [3:0]  cfg_freeze;
  logic [3:0]  lane_enable;
  logic [3:0]  cfg_slip_req;
  logic [5:0]  cfg_slip;
  logic [3:0]  diag_req;
  logic [8:0]  diag_addr;
  logic [3:0]  diag_ack;
  logic [3:0][31:0] diag_data;

  logic [3:0]       dec_valid;
  logic [3:0][35:0] dec_slots;
  logic [3:0][2:0]  dec_k;
  logic [3:0]       dec_erased;
  logic [3:0][1:0]  dec_seq;
  logic [3:0]       dec_ready;

  logic [3:0]       stat_window_done;
  logic [3:0]       stat_nco_load;
  logic [3:0]       stat_dec_lost;
  logic [3:0]       stat_slip_done;
  logic [3:0]       stat_slip_pending;
  logic [3:0]       stat_frozen;
  logic [3:0][15:0] stat_freeze_symbol;
  logic [3:0][15:0] stat_symbol;
  logic [3:0][23:0] stat_freq;

  logic        record_valid;
  logic [31:0] record;
  logic        fifo_overflow;
  logic [$clog2(FIFO_DEPTH):0] fifo_level;
  logic        fifo_pop;
  logic        head_valid;
  logic [31:0] head_data;

  logic        request_toggle;
  logic        request_write;
  logic [14:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  logic [15:0] fe_config;
  logic        fe_config_start;
  logic        fe_config_busy;
  logic        fe_config_reset_done;

  // clock the macro from core_clk
  assign fe_clk = core_clk;

  // select clocks and resets
  ppmrx_test_control u_test_control (
    .core_clk(core_clk),
    .out_clk(out_clk),
    .spi_sck(spi_sck),
    .test_mode(test_mode),
    .out_domain_clk(out_domain_clk),
    .spi_domain_clk(spi_domain_clk)
  );

  ppmrx_reset_control u_reset_control (
    .core_clk(core_clk),
    .out_clk(out_domain_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .core_soft_reset(core_soft_reset),
    .output_soft_reset(output_soft_reset),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .fifo_write_rst_n(fifo_write_rst_n),
    .out_rst_n(out_rst_n),
    .fifo_read_rst_n(fifo_read_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n)
  );

  // capture the macro hits
  ppmrx_hit_capture u_hit_capture (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fe_hit_flag(fe_hit_flag),
    .fe_hit_fine(fe_hit_fine),
    .hit_flag(hit_flag),
    .hit_fine(hit_fine)
  );

  // give each lane four pixels
  ppmrx_lane u_lane0 (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .hit_flag(hit_flag[3:0]),
    .hit_fine(hit_fine[11:0]),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze[0]),
    .cfg_slip_req(cfg_slip_req[0]),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid[0]),
    .dec_slots(dec_slots[0]),
    .dec_k(dec_k[0]),
    .dec_erased(dec_erased[0]),
    .dec_seq(dec_seq[0]),
    .dec_ready(dec_ready[0]),
    .diag_req(diag_req[0]),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack[0]),
    .diag_data(diag_data[0]),
    .stat_window_done(stat_window_done[0]),
    .stat_nco_load(stat_nco_load[0]),
    .stat_dec_lost(stat_dec_lost[0]),
    .stat_slip_done(stat_slip_done[0]),
    .stat_slip_pending(stat_slip_pending[0]),
    .stat_frozen(stat_frozen[0]),
    .stat_freeze_symbol(stat_freeze_symbol[0]),
    .stat_symbol(stat_symbol[0]),
    .stat_freq(stat_freq[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );

  ppmrx_lane u_lane1 (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .hit_flag(hit_flag[7:4]),
    .hit_fine(hit_fine[23:12]),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze[1]),
    .cfg_slip_req(cfg_slip_req[1]),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid[1]),
    .dec_slots(dec_slots[1]),
    .dec_k(dec_k[1]),
    .dec_erased(dec_erased[1]),
    .dec_seq(dec_seq[1]),
    .dec_ready(dec_ready[1]),
    .diag_req(diag_req[1]),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack[1]),
    .diag_data(diag_data[1]),
    .stat_window_done(stat_window_done[1]),
    .stat_nco_load(stat_nco_load[1]),
    .stat_dec_lost(stat_dec_lost[1]),
    .stat_slip_done(stat_slip_done[1]),
    .stat_slip_pending(stat_slip_pending[1]),
    .stat_frozen(stat_frozen[1]),
    .stat_freeze_symbol(stat_freeze_symbol[1]),
    .stat_symbol(stat_symbol[1]),
    .stat_freq(stat_freq[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1])
  );

  ppmrx_lane u_lane2 (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .hit_flag(hit_flag[11:8]),
    .hit_fine(hit_fine[35:24]),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze[2]),
    .cfg_slip_req(cfg_slip_req[2]),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid[2]),
    .dec_slots(dec_slots[2]),
    .dec_k(dec_k[2]),
    .dec_erased(dec_erased[2]),
    .dec_seq(dec_seq[2]),
    .dec_ready(dec_ready[2]),
    .diag_req(diag_req[2]),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack[2]),
    .diag_data(diag_data[2]),
    .stat_window_done(stat_window_done[2]),
    .stat_nco_load(stat_nco_load[2]),
    .stat_dec_lost(stat_dec_lost[2]),
    .stat_slip_done(stat_slip_done[2]),
    .stat_slip_pending(stat_slip_pending[2]),
    .stat_frozen(stat_frozen[2]),
    .stat_freeze_symbol(stat_freeze_symbol[2]),
    .stat_symbol(stat_symbol[2]),
    .stat_freq(stat_freq[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2])
  );

  ppmrx_lane u_lane3 (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .hit_flag(hit_flag[15:12]),
    .hit_fine(hit_fine[47:36]),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze[3]),
    .cfg_slip_req(cfg_slip_req[3]),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid[3]),
    .dec_slots(dec_slots[3]),
    .dec_k(dec_k[3]),
    .dec_erased(dec_erased[3]),
    .dec_seq(dec_seq[3]),
    .dec_ready(dec_ready[3]),
    .diag_req(diag_req[3]),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack[3]),
    .diag_data(diag_data[3]),
    .stat_window_done(stat_window_done[3]),
    .stat_nco_load(stat_nco_load[3]),
    .stat_dec_lost(stat_dec_lost[3]),
    .stat_slip_done(stat_slip_done[3]),
    .stat_slip_pending(stat_slip_pending[3]),
    .stat_frozen(stat_frozen[3]),
    .stat_freeze_symbol(stat_freeze_symbol[3]),
    .stat_symbol(stat_symbol[3]),
    .stat_freq(stat_freq[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3])
  );

  // map decisions into the record FIFO
  ppmrx_demapper u_demapper (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .lane_enable(lane_enable),
    .dec_ready(dec_ready),
    .record_valid(record_valid),
    .record(record)
  );

  ppmrx_record_fifo #(.DEPTH(FIFO_DEPTH)) u_record_fifo (
    .write_clk(core_clk),
    .write_rst_n(fifo_write_rst_n),
    .write(record_valid),
    .write_data(record),
    .overflow(fifo_overflow),
    .level(fifo_level),
    .read_clk(out_domain_clk),
    .read_rst_n(fifo_read_rst_n),
    .pop(fifo_pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  // send records on the output bus
  ppmrx_serializer u_serializer (
    .clk(out_domain_clk),
    .rst_n(out_rst_n),
    .out_ready(out_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(fifo_pop),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_clk_fwd(out_clk_fwd)
  );

  // serve the host
  ppmrx_spi_slave u_spi_slave (
    .spi_clk(spi_domain_clk),
    .frame_rst_n(spi_frame_rst_n),
    .rst_n(rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack_toggle(ack_toggle),
    .response_status(response_status),
    .response_data(response_data)
  );

  ppmrx_regfile #(.FIFO_DEPTH(FIFO_DEPTH)) u_regfile (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack_toggle(ack_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .core_soft_reset(core_soft_reset),
    .output_soft_reset(output_soft_reset),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze),
    .lane_enable(lane_enable),
    .cfg_slip_req(cfg_slip_req),
    .cfg_slip(cfg_slip),
    .diag_req(diag_req),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack),
    .diag_data(diag_data),
    .stat_window_done(stat_window_done),
    .stat_nco_load(stat_nco_load),
    .stat_dec_lost(stat_dec_lost),
    .stat_slip_done(stat_slip_done),
    .stat_slip_pending(stat_slip_pending),
    .stat_frozen(stat_frozen),
    .stat_freeze_symbol(stat_freeze_symbol),
    .stat_symbol(stat_symbol),
    .stat_freq(stat_freq),
    .fifo_overflow(fifo_overflow),
    .fifo_level(fifo_level),
    .fe_config(fe_config),
    .fe_config_start(fe_config_start),
    .fe_config_busy(fe_config_busy),
    .fe_config_reset_done(fe_config_reset_done),
    .fe_lock(fe_lock),
    .spi_irq(spi_irq),
    .status(status)
  );

  // write the macro configuration
  ppmrx_fe_config_writer u_fe_config_writer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .config_word(fe_config),
    .start(fe_config_start),
    .busy(fe_config_busy),
    .reset_done(fe_config_reset_done),
    .fe_cfg_data(fe_cfg_data),
    .fe_cfg_we(fe_cfg_we)
  );

endmodule
