// Lane reset simulation

module ppmrx_lane_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF = 3.75ns;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 5;
  localparam int RUN_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  hit_flag = '0;
  logic [11:0] hit_fine = '0;
  logic [2:0]  cfg_k = 3'd4;
  logic [3:0]  cfg_kp = 4'd11;
  logic [3:0]  cfg_ki = 4'd6;
  logic        cfg_freeze = 1'b0;
  logic        cfg_slip_req = 1'b0;
  logic [5:0]  cfg_slip = '0;
  logic        dec_ready = 1'b0;
  logic        diag_req = 1'b0;
  logic [8:0]  diag_addr = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_in = 1'b0;
  wire         dec_valid;
  wire [35:0]  dec_slots;
  wire [2:0]   dec_k;
  wire         dec_erased;
  wire [1:0]   dec_seq;
  wire         diag_ack;
  wire [31:0]  diag_data;
  wire         stat_window_done;
  wire         stat_nco_load;
  wire         stat_dec_lost;
  wire         stat_slip_done;
  wire         stat_slip_pending;
  wire         stat_frozen;
  wire [15:0]  stat_freeze_symbol;
  wire [15:0]  stat_symbol;
  wire [23:0]  stat_freq;
  wire         scan_out;

  ppmrx_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_flag(hit_flag),
    .hit_fine(hit_fine),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze),
    .cfg_slip_req(cfg_slip_req),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .dec_ready(dec_ready),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF) clk = ~clk;

  initial begin
    $display("reset: rst_n asserted at 0 ns, clock running, design state unknown");
    repeat (SETTLE_CYCLES) @(posedge clk);
    reset_check_pkg::checking = 1'b1;
    $display("reset: checking control outputs from %0.1f ns, in reset", $realtime);

    // Release between clock edges
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(1.1ns);
    rst_n = 1'b1;
    $display("reset: rst_n released at %0.1f ns", $realtime);

    // Read a window word and take a decision
    repeat (RUN_CYCLES / 2) @(posedge clk);
    diag_req <= 1'b1;
    @(posedge clk);
    diag_req <= 1'b0;
    repeat (RUN_CYCLES / 2) @(posedge clk);
    dec_ready <= dec_valid;
    @(posedge clk);
    dec_ready <= 1'b0;
    repeat (40) @(posedge clk);

    $display("reset: %0d samples, %0d with an unknown control output", reset_check_pkg::samples,
             reset_check_pkg::unknowns);
    if (reset_check_pkg::unknowns != 0) begin
      $error("reset: FAIL");
    end else begin
      $display("reset: PASS");
    end
    $finish;
  end

endmodule
