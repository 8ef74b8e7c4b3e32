// Window reads across lane resets

module window_reset
  import ppmrx_pkg::*;
#(
  parameter bit CHECK_REQUEST = 1,
  parameter bit CHECK_ACK = 1,
  parameter bit SHIFT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                spi_cs_n,
  input  logic                request_toggle,
  input  logic                request_write,
  input  logic [14:0]         request_addr,
  input  logic [31:0]         request_wdata,
  input  logic [3:0]          write_valid,
  input  logic [3:0]          write_bank,
  input  logic [3:0][7:0]     write_address,
  input  logic [3:0][31:0]    write_data,
  input  logic [3:0]          read_valid,
  input  logic [3:0]          read_bank,
  input  logic [3:0][7:0]     read_address,
  input  logic [3:0]          stat_window_done,
  input  logic [3:0]          stat_nco_load,
  input  logic [3:0]          stat_dec_lost,
  input  logic [3:0]          stat_slip_done,
  input  logic [3:0]          stat_slip_pending,
  input  logic [3:0]          stat_frozen,
  input  logic [3:0][15:0]    stat_freeze_symbol,
  input  logic [3:0][15:0]    stat_symbol,
  input  logic [3:0][23:0]    stat_freq,
  input  logic                fifo_overflow,
  input  logic [8:0]          fifo_level,
  input  logic                fe_config_busy,
  input  logic                fe_config_reset_done,
  input  logic                fe_lock
);

  // State code of the register file's wait for a lane
  localparam logic [1:0] WINDOW_WAIT = 2'd2;

  logic             core_rst_n;
  logic             datapath_rst_n;
  logic             fifo_write_rst_n;
  logic             out_rst_n;
  logic             fifo_read_rst_n;
  logic             spi_frame_rst_n;
  logic             ack_toggle;
  logic [2:0]       response_status;
  logic [31:0]      response_data;
  logic             core_soft_reset;
  logic             output_soft_reset;
  logic [2:0]       cfg_k;
  logic [3:0]       cfg_kp;
  logic [3:0]       cfg_ki;
  logic [3:0]       cfg_freeze;
  logic [3:0]       lane_enable;
  logic [3:0]       cfg_slip_req;
  logic [5:0]       cfg_slip;
  logic [3:0]       diag_req;
  logic [8:0]       diag_addr;
  logic [3:0]       diag_ack;
  logic [3:0][31:0] diag_data;
  logic [3:0][31:0] read_data;
  logic [15:0]      fe_config;
  logic             fe_config_start;
  logic             spi_irq;
  logic [1:0]       status;

  ppmrx_reset_control u_reset_control (
    .core_clk(clk),
    .out_clk(clk),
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

  ppmrx_regfile u_regfile (
    .clk(clk),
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

  // Count windows of the four lanes, their bank ports left free
  for (genvar i = 0; i < 4; i++) begin : g_lane
    ppmrx_lane_window u_window (
      .clk(clk),
      .rst_n(datapath_rst_n),
      .test_mode(test_mode),
      .write_valid(write_valid[i]),
      .write_bank(write_bank[i]),
      .write_address(write_address[i]),
      .write_data(write_data[i]),
      .read_valid(read_valid[i]),
      .read_bank(read_bank[i]),
      .read_address(read_address[i]),
      .read_data(read_data[i]),
      .diag_req(diag_req[i]),
      .diag_addr(diag_addr),
      .diag_ack(diag_ack[i]),
      .diag_data(diag_data[i])
    );
  end

  // Model the reset mux cells, which the script cuts to free outputs
  always_comb begin
    assume (core_rst_n == (test_mode ? rst_n : u_reset_control.core_sync_n));
    assume (datapath_rst_n == (test_mode ? rst_n : u_reset_control.datapath_q));
  end

  // Hold test_mode static
  always_comb begin
    assume (test_mode == SHIFT);
  end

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

  // Check where the register file can wait for a lane
  always_comb begin
    if (diag_req != 4'd0) begin
      assert (u_regfile.state == WINDOW_WAIT);
    end
    if (u_regfile.state == WINDOW_WAIT) begin
      assert (!core_soft_reset);
      assert (datapath_rst_n);
    end
  end

  // Check each lane against copies of its two registers without reset, as a lost-reset mutant leaves them.
  // The lane reads both only while it runs, and the register file reads diag_ack only in its wait.
  for (genvar i = 0; i < 4; i++) begin : g_check
    logic request_unreset;
    logic ack_unreset;

    always_ff @(posedge clk) begin
      request_unreset <= diag_req[i];
      ack_unreset <= g_lane[i].u_window.diag_return;
    end

    // compare while the lane runs
    always_comb begin
      if (CHECK_REQUEST && datapath_rst_n) begin
        assert (request_unreset == g_lane[i].u_window.diag_request_q);
      end
      if (CHECK_ACK && datapath_rst_n) begin
        assert (ack_unreset == diag_ack[i]);
      end
    end

    // reach a difference that the lane's reset hides
    always_comb begin
      cover (!datapath_rst_n && request_unreset != g_lane[i].u_window.diag_request_q);
      cover (!datapath_rst_n && ack_unreset != diag_ack[i]);
    end
  end

  // Reach a window read served after a core soft reset
  logic soft_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_soft_reset) begin
      soft_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (soft_reset_seen && u_regfile.state == WINDOW_WAIT && diag_ack[u_regfile.window_lane]);
  end

endmodule
