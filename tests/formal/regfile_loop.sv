// Register file loop latency

module regfile_loop (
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

  // Start in reset, then run
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // Hold the other lane strobes low
  always_comb begin
    assume (stat_dec_lost == 4'd0);
    assume (stat_slip_done == 4'd0);
  end

  // Keep the lanes out of the core soft reset
  // The soft reset holds the lanes in reset, where they show no strobes, and the register file drops
  // every open measurement then. The free strobes above would go on through it.
  always_comb begin
    assume (!u_regfile.core_soft_reset);
  end

  // Keep each lane's window dones and the first NCO load
  // Bit n of a history is the window done of n + 1 cycles ago.
  logic [3:0][25:0] window_history = '0;
  logic [3:0]       load_seen = '0;
  logic [3:0]       measured = '0;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      window_history[lane] <= {window_history[lane][24:0], stat_window_done[lane]};
    end
    load_seen <= load_seen | stat_nco_load;
    measured <= load_seen;
  end

  // Follow the lane schedule
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      assume (stat_nco_load[lane] == window_history[lane][25]);
      if (!started || window_history[lane][23:0] != 24'd0) begin
        assume (!stat_window_done[lane]);
      end
    end
  end

  // Check the latency of every lane
  // The register takes a load two cycles after the lane shows it, one for the strobe register and one for the count.
  always_comb begin
    if (started) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (u_regfile.loop_latency[lane] == (measured[lane] ? 6'd26 : 6'd0));
      end
    end
  end

  // Show two window dones 25 cycles apart
  always_comb begin
    if (started) begin
      cover (stat_window_done[0] && window_history[0][24]);
    end
  end

endmodule
