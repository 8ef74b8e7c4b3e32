// Loop frequency clamp

module loop_freq
  import ppmrx_pkg::*;
#(
  parameter int MARGIN = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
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
    .test_mode(1'b0),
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

  // Check the clamp of the frequency word and of the word that it loads
  always_comb begin
    assert (freq >= FREQ_NOM - 24'(FREQ_SPAN));
    assert (freq <= FREQ_NOM + 24'(FREQ_SPAN - 1 - MARGIN));
    assert (u_loop.freq_next >= FREQ_NOM - 24'(FREQ_SPAN));
    assert (u_loop.freq_next <= FREQ_NOM + 24'(FREQ_SPAN - 1));
  end

endmodule
