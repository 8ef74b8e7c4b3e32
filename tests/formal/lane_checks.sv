// Lane loss checks

module lane_checks #(
  parameter int BOUND = 21,
  parameter int GAP = 25
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] freq,
  input  logic        binner_started,
  input  logic        last_slot_close,
  input  logic [7:0]  half,
  input  logic [8:0]  limit,
  input  logic        write_last,
  input  logic        reading,
  input  logic [3:0]  read_word,
  input  logic        fetch_valid,
  input  logic [3:0]  fetch_word,
  input  logic        data_valid,
  input  logic [3:0]  data_word,
  input  logic        pair_valid,
  input  logic [3:0]  pair_word,
  input  logic        sorted_valid,
  input  logic [3:0]  sorted_word,
  input  logic        ranked,
  input  logic        push,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic        take_q,
  input  logic        take_d,
  input  logic        tail_valid,
  input  logic        lost
);

  // Keep the frequency word, cut from the loop in the script, inside the loop's clamp
  always_comb begin
    assume (freq >= 24'h600000);
    assume (freq <= 24'h9FFFFF);
  end

  // Count the cycles since the last two slot 63 closes and since the last push
  logic       close;
  logic [5:0] since_close;
  logic [5:0] since_previous;
  logic [5:0] since_push;

  assign close = binner_started && last_slot_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_close <= 6'd63;
      since_previous <= 6'd63;
      since_push <= 6'd63;
    end else begin
      if (close) begin
        since_close <= '0;
        since_previous <= (since_close == 6'd63) ? since_close : since_close + 6'd1;
      end else begin
        if (since_close != 6'd63) begin
          since_close <= since_close + 6'd1;
        end
        if (since_previous != 6'd63) begin
          since_previous <= since_previous + 6'd1;
        end
      end
      if (push) begin
        since_push <= '0;
      end else if (since_push != 6'd63) begin
        since_push <= since_push + 6'd1;
      end
    end
  end

  // Follow the handshake as in the demapper proof
  logic       taken;
  logic [2:0] taken_q;
  logic       valid_q;
  logic       acked_q;
  logic [5:0] age_q;
  logic       removed;
  logic       fresh;
  logic       acked;
  logic [5:0] age;

  assign taken = dec_ready && dec_valid;
  assign removed = taken_q[2];
  assign fresh = dec_valid && (!valid_q || removed);
  assign acked = !fresh && acked_q;
  assign age = fresh ? 6'd0 : ((age_q == 6'd63) ? age_q : age_q + 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      valid_q <= 1'b0;
      acked_q <= 1'b0;
      age_q <= '0;
    end else begin
      taken_q <= {taken_q[1:0], taken};
      valid_q <= dec_valid;
      acked_q <= acked || taken;
      age_q <= age;
    end
  end

  // Check that no decision is lost
  always_comb begin
    assert (!lost);
  end

  // Check the lane proof's results: the slot grid, the read pipeline and the push spacing.
  // A push comes 26 cycles after its close, one cycle after the next close when symbols are
  // 25 cycles long, so it is timed from the close before the last as well.
  logic [7:0] progress;

  assign progress = half[7] ? half - 8'd128 : half;

  always_comb begin
    if (rst_n) begin
      assert (9'(half) < limit);
      assert (10'(progress) <= 10'(since_close) * 10'd5 + 10'd4);
      assert (!(close && since_close < 6'd24));
      assert (write_last == (since_close == 6'd3));
      assert (reading == (since_close >= 6'd4 && since_close <= 6'd19));
      assert (!reading || (read_word == 4'(since_close - 6'd4)));
      assert (fetch_valid == (since_close >= 6'd5 && since_close <= 6'd20));
      assert (!fetch_valid || (fetch_word == 4'(since_close - 6'd5)));
      assert (data_valid == (since_close >= 6'd6 && since_close <= 6'd21));
      assert (!data_valid || (data_word == 4'(since_close - 6'd6)));
      assert (pair_valid == (since_close >= 6'd7 && since_close <= 6'd22));
      assert (!pair_valid || (pair_word == 4'(since_close - 6'd7)));
      assert (sorted_valid == (since_close >= 6'd8 && since_close <= 6'd23));
      assert (!sorted_valid || (sorted_word == 4'(since_close - 6'd8)));
      assert (ranked == (since_close == 6'd24));
      assert (push == (since_close == 6'd25 || since_previous == 6'd25));
      assert (!(push && since_push < 6'(GAP - 1)));
    end
  end

  // Check the demapper proof's service bound and the queue proof's results
  always_comb begin
    if (rst_n) begin
      assert (!(dec_valid && !acked && age >= 6'(BOUND) && !dec_ready));
      assert (take_q == taken_q[0]);
      assert (take_d == taken_q[1]);
      assert (!tail_valid);
      assert (!(dec_valid && acked && (taken_q[1:0] == 2'b00)));
      assert (!(dec_valid && !acked && (since_push != age)));
      assert (!(dec_valid && (since_push > 6'(BOUND + 2))));
    end
  end

endmodule
