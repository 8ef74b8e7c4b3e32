// Register file lost-decision event

module regfile_lost (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [14:0]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       diag_ack,
  input  logic [3:0][31:0] diag_data,
  input  logic [3:0]       stat_window_done,
  input  logic [3:0]       stat_nco_load,
  input  logic [3:0]       stat_dec_lost,
  input  logic [3:0]       stat_slip_done,
  input  logic [3:0]       stat_slip_pending,
  input  logic [3:0]       stat_frozen,
  input  logic [3:0][15:0] stat_freeze_symbol,
  input  logic [3:0][15:0] stat_symbol,
  input  logic [3:0][23:0] stat_freq,
  input  logic             fifo_overflow,
  input  logic [8:0]       fifo_level,
  input  logic             fe_config_busy,
  input  logic             fe_config_reset_done,
  input  logic             fe_lock
);

  logic        ack_toggle;
  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic        core_soft_reset;
  logic        output_soft_reset;
  logic [2:0]  cfg_k;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [3:0]  cfg_freeze;
  logic [3:0]  lane_enable;
  logic [3:0]  cfg_slip_req;
  logic [5:0]  cfg_slip;
  logic [3:0]  diag_req;
  logic [8:0]  diag_addr;
  logic [15:0] fe_config;
  logic        fe_config_start;
  logic        spi_irq;
  logic [1:0]  status;

  ppmrx_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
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

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Hold every lane's loss strobe at 0, as the core proof shows
  always_comb begin
    assume (stat_dec_lost == 4'd0);
  end

  // Check the register under the mask and the events it feeds
  always_comb begin
    if (started) begin
      assert (u_regfile.dec_lost_q == 4'd0);
      assert (u_regfile.events[3:0] == 4'd0);
    end
  end

endmodule
