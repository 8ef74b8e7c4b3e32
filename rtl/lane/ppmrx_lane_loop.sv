// Timing-error detector and loop filter

module ppmrx_lane_loop
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     ranked,
  input  logic [1:0]               ranked_symbol,
  input  logic [16*RANK_DEPTH-1:0] list,
  input  logic [2:0]               k,
  input  logic [3:0]               kp,
  input  logic [3:0]               ki,
  output logic                     decision_valid,
  output logic [35:0]              decision_slots,
  output logic [2:0]               decision_k,
  output logic                     decision_erased,
  output logic [1:0]               decision_symbol,
  output logic                     nco_load,
  output logic [23:0]              freq,
  output logic [26:0]              freq_times3,
  output logic [26:0]              freq_times5,
  output logic [26:0]              freq_times7
);

  // e * 2^(g-1) for g > 0, at most 90 * 2^14 in magnitude
  function automatic logic [21:0] gain(input logic [7:0] error, input logic [3:0] field);
    logic [21:0] extended;
    extended = {{14{error[7]}}, error};
    if (field == 4'd0) begin
      gain = '0;
    end else begin
      gain = extended << (field - 4'd1);
    end
  endfunction

  // Detector, first stage

  logic [6:0]  chosen_diff [6];
  logic [5:0]  chosen_slot [6];
  logic [7:0]  tie_at;
  logic [6:0]  low_sum;
  logic [6:0]  high_sum;
  logic [6:0]  low_sum_q;
  logic [6:0]  high_sum_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic        detect_clk;

  // Take the differences and slots of entries 0 to k-1
  for (genvar entry = 0; entry < 6; entry++) begin : g_chosen
    if (entry < K_MAX) begin : g_usable
      logic [4:0] diff;
      assign diff = list[16*entry +: 5];
      assign chosen_diff[entry] = (k > 3'(entry)) ? {{2{diff[4]}}, diff} : 7'd0;
      assign chosen_slot[entry] = (k > 3'(entry)) ? ~list[16*entry+5 +: 6] : 6'd0;
    end else begin : g_unused
      assign chosen_diff[entry] = '0;
      assign chosen_slot[entry] = '0;
    end
  end

  // Compare the totals of entries k-1 and k for every usable k
  for (genvar value = 0; value < 8; value++) begin : g_tie
    if (value >= 1 && value <= K_MAX) begin : g_usable
      assign tie_at[value] = list[16*(value-1)+11 +: 5] == list[16*value+11 +: 5];
    end else begin : g_unused
      assign tie_at[value] = 1'b0;
    end
  end

  assign low_sum = chosen_diff[0] + chosen_diff[1] + chosen_diff[2];
  assign high_sum = chosen_diff[3] + chosen_diff[4] + chosen_diff[5];

  ppmrx_clock_gate u_detect_gate (
    .clk(clk),
    .enable(ranked),
    .test_enable(test_mode),
    .gated_clk(detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum_q <= '0;
      high_sum_q <= '0;
      kp_q <= '0;
      ki_q <= '0;
      decision_slots <= '0;
      decision_k <= '0;
      decision_erased <= 1'b0;
      decision_symbol <= '0;
    end else begin
      low_sum_q <= low_sum;
      high_sum_q <= high_sum;
      kp_q <= kp;
      ki_q <= ki;
      for (int entry = 0; entry < 6; entry++) begin
        decision_slots[6*entry +: 6] <= chosen_slot[entry];
      end
      decision_k <= k;
      decision_erased <= tie_at[k];
      decision_symbol <= ranked_symbol;
    end
  end

  // Detector, second stage

  logic [7:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (decision_valid) begin
      error <= {low_sum_q[6], low_sum_q} + {high_sum_q[6], high_sum_q};
    end
  end

  // Filter, first stage

  logic [21:0] integral;
  logic [21:0] proportional;
  logic [21:0] integral_gain;
  logic [22:0] integral_sum;
  logic [21:0] integral_next;
  logic        filter_first;
  logic        filter_clk;

  // Clamp the integrator to -2^21 .. 2^21-1
  // The gains are those taken with the decision, since the next symbol's settings can load before
  // the filter runs when symbols are short.
  assign integral_gain = gain(error, ki_q);
  assign integral_sum = {integral[21], integral} + {integral_gain[21], integral_gain};

  always_comb begin
    case (integral_sum[22:21])
      2'b01:   integral_next = 22'h1FFFFF;
      2'b10:   integral_next = 22'h200000;
      default: integral_next = integral_sum[21:0];
    endcase
  end

  ppmrx_clock_gate u_filter_gate (
    .clk(clk),
    .enable(filter_first),
    .test_enable(test_mode),
    .gated_clk(filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
    end else begin
      integral <= integral_next;
      proportional <= gain(error, kp_q);
    end
  end

  // Filter, second stage

  logic [23:0] target;
  logic [23:0] freq_next;
  logic        filter_second;

  // Clamp the frequency word to FREQ_NOM +- FREQ_SPAN
  assign target = FREQ_NOM - {{2{integral[21]}}, integral} - {{2{proportional[21]}}, proportional};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_next <= FREQ_NOM;
    end else if (filter_second) begin
      if (target < FREQ_NOM - 24'(FREQ_SPAN)) begin
        freq_next <= FREQ_NOM - 24'(FREQ_SPAN);
      end else if (target > FREQ_NOM + 24'(FREQ_SPAN - 1)) begin
        freq_next <= FREQ_NOM + 24'(FREQ_SPAN - 1);
      end else begin
        freq_next <= target;
      end
    end
  end

  // Bin multiples, a cycle ahead of the NCO load
  // The low 13 bits of 3, 5 and 7 times the new word are summed in a cycle of their own and kept
  // with their carries, and the high 14 bits finish at the load. freq_next holds still from the
  // filter's second stage to the load, because decisions come at least 25 cycles apart.

  logic [26:0] times3_sum;
  logic [26:0] times5_sum;
  logic [26:0] times7_base;
  logic [13:0] times3_low;
  logic [13:0] times5_low;
  logic [13:0] times7_low;
  logic [26:0] times3_next;
  logic [26:0] times5_next;
  logic [26:0] times7_next;
  logic        multiply;
  logic        multiply_clk;

  assign times3_sum = {2'b00, freq_next, 1'b0};
  assign times5_sum = {1'b0, freq_next, 2'b00};
  assign times7_base = {freq_next, 3'b000};

  ppmrx_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(multiply),
    .test_enable(test_mode),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      times3_low <= '0;
      times5_low <= '0;
      times7_low <= {1'b1, 13'd0};
    end else begin
      times3_low <= {1'b0, times3_sum[12:0]} + {1'b0, freq_next[12:0]};
      times5_low <= {1'b0, times5_sum[12:0]} + {1'b0, freq_next[12:0]};
      times7_low <= {1'b1, times7_base[12:0]} - {1'b0, freq_next[12:0]};
    end
  end

  // Finish the high bits with the low halves' carries
  // The low half of 7 times the word is taken with a borrow bit set, which stays set unless the
  // subtraction borrows.
  assign times3_next = {times3_sum[26:13] + {3'b000, freq_next[23:13]} + 14'(times3_low[13]), times3_low[12:0]};
  assign times5_next = {times5_sum[26:13] + {3'b000, freq_next[23:13]} + 14'(times5_low[13]), times5_low[12:0]};
  assign times7_next = {times7_base[26:13] - {3'b000, freq_next[23:13]} - 14'(!times7_low[13]), times7_low[12:0]};

  // NCO load

  logic load_clk;

  ppmrx_clock_gate u_load_gate (
    .clk(clk),
    .enable(nco_load),
    .test_enable(test_mode),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= FREQ_NOM;
      freq_times3 <= 27'(FREQ_NOM) * 27'd3;
      freq_times5 <= 27'(FREQ_NOM) * 27'd5;
      freq_times7 <= 27'(FREQ_NOM) * 27'd7;
    end else begin
      freq <= freq_next;
      freq_times3 <= times3_next;
      freq_times5 <= times5_next;
      freq_times7 <= times7_next;
    end
  end

  // Stage strobes, one a cycle from the finished list to the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      filter_first <= 1'b0;
      filter_second <= 1'b0;
      multiply <= 1'b0;
      nco_load <= 1'b0;
    end else begin
      decision_valid <= ranked;
      filter_first <= decision_valid;
      filter_second <= filter_first;
      multiply <= filter_second;
      nco_load <= multiply;
    end
  end

endmodule
