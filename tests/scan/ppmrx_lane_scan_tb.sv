// Lane scan shift simulation

module ppmrx_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF = 20.0ns;

  int          length = 0;
  int          mismatches = 0;
  int          unknowns = 0;
  logic        clk = 1'b0;
  logic        scan_in = 1'b0;
  wire         scan_out;
  wire [35:0]  dec_slots;
  wire [2:0]   dec_k;
  wire [1:0]   dec_seq;
  wire [31:0]  diag_data;
  wire [15:0]  stat_freeze_symbol;
  wire [15:0]  stat_symbol;
  wire [23:0]  stat_freq;
  wire [8:0]   flags;

  ppmrx_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .hit_flag(4'h0),
    .hit_fine(12'h000),
    .cfg_k(3'd4),
    .cfg_kp(4'd11),
    .cfg_ki(4'd6),
    .cfg_freeze(1'b0),
    .cfg_slip_req(1'b0),
    .cfg_slip(6'd0),
    .dec_valid(flags[0]),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(flags[1]),
    .dec_seq(dec_seq),
    .dec_ready(1'b0),
    .diag_req(1'b0),
    .diag_addr(9'd0),
    .diag_ack(flags[2]),
    .diag_data(diag_data),
    .stat_window_done(flags[3]),
    .stat_nco_load(flags[4]),
    .stat_dec_lost(flags[5]),
    .stat_slip_done(flags[6]),
    .stat_slip_pending(flags[7]),
    .stat_frozen(flags[8]),
    .stat_freeze_symbol(stat_freeze_symbol),
    .stat_symbol(stat_symbol),
    .stat_freq(stat_freq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF) clk = ~clk;

  // Compare one bit that left the chain
  task automatic check_bit(int t);
    logic expected;
    expected = scan_pattern_pkg::pattern_bit(t - length);
    if ($isunknown(scan_out)) begin
      unknowns++;
    end
    if (scan_out !== expected) begin
      mismatches++;
      if (mismatches <= scan_pattern_pkg::REPORT_LIMIT) begin
        $error("scan: bit %0d left after %0d shifts as %b, expected %b", t - length, t, scan_out, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("length=%d", length) || length <= 0) begin
      $fatal(1, "scan: give the chain length as +length=N");
    end
    $display("scan: shifting %0d bits through a chain of %0d flops, rst_n high", scan_pattern_pkg::PATTERN_BITS,
             length);

    // Sample and drive at the falling edge, half a period from each shift
    for (int t = 0; t < length + scan_pattern_pkg::PATTERN_BITS; t++) begin
      @(negedge clk);
      if (t >= length) begin
        check_bit(t);
      end
      scan_in = scan_pattern_pkg::pattern_bit(t);
    end

    $display("scan: chain 0, %0d flops, %0d bits checked, %0d mismatches, %0d unknown", length,
             scan_pattern_pkg::PATTERN_BITS, mismatches, unknowns);
    if (mismatches != 0) begin
      $error("scan: FAIL");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
