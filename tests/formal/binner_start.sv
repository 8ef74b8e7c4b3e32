// Binner phase at edge 0

module binner_start
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [3:0]               hit_flag,
  input  logic [11:0]              hit_fine,
  input  logic                     slip_request,
  input  logic [5:0]               slip_count,
  input  logic                     ranked,
  input  logic [1:0]               ranked_symbol,
  input  logic [16*RANK_DEPTH-1:0] list,
  input  logic [2:0]               k,
  input  logic [3:0]               kp,
  input  logic [3:0]               ki
);

  logic        decision_valid;
  logic [35:0] decision_slots;
  logic [2:0]  decision_k;
  logic        decision_erased;
  logic [1:0]  decision_symbol;
  logic        nco_load;
  logic [23:0] freq;
  logic [26:0] freq_times3;
  logic [26:0] freq_times5;
  logic [26:0] freq_times7;

  ppmrx_lane_loop u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ranked(ranked),
    .ranked_symbol(ranked_symbol),
    .list(list),
    .k(k),
    .kp(kp),
    .ki(ki),
    .decision_valid(decision_valid),
    .decision_slots(decision_slots),
    .decision_k(decision_k),
    .decision_erased(decision_erased),
    .decision_symbol(decision_symbol),
    .nco_load(nco_load),
    .freq(freq),
    .freq_times3(freq_times3),
    .freq_times5(freq_times5),
    .freq_times7(freq_times7)
  );

  logic [2:0]  slot_valid;
  logic [17:0] slot_number;
  logic [23:0] slot_counts;
  logic [1:0]  slot_symbol;
  logic        settings_load;
  logic [15:0] closed_symbol;
  logic [15:0] symbol;
  logic        slip_pending;
  logic        slip_done;

  ppmrx_lane_binner u_binner (
    .clk(clk),
    .rst_n(rst_n),
    .hit_flag(hit_flag),
    .hit_fine(hit_fine),
    .freq(freq),
    .freq_times3(freq_times3),
    .freq_times5(freq_times5),
    .freq_times7(freq_times7),
    .slip_request(slip_request),
    .slip_count(slip_count),
    .slot_valid(slot_valid),
    .slot_number(slot_number),
    .slot_counts(slot_counts),
    .slot_symbol(slot_symbol),
    .settings_load(settings_load),
    .closed_symbol(closed_symbol),
    .symbol(symbol),
    .slip_pending(slip_pending),
    .slip_done(slip_done)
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

  // Check that the phase update held back at edge 0 would write the phase that it holds
  always_comb begin
    if (rst_n && !u_binner.started) begin
      assert (u_binner.end_sum[23:0] == u_binner.phase);
    end
  end

endmodule
