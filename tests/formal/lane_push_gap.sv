// Lane decision spacing

module lane_push_gap #(
  parameter int GAP = 25
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hit_flag,
  input  logic [11:0] hit_fine,
  input  logic [2:0]  cfg_k,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic        cfg_freeze,
  input  logic        cfg_slip_req,
  input  logic [5:0]  cfg_slip,
  input  logic        dec_ready,
  input  logic        diag_req,
  input  logic [8:0]  diag_addr,
  input  logic        scan_in
);

  logic        dec_valid;
  logic [35:0] dec_slots;
  logic [2:0]  dec_k;
  logic        dec_erased;
  logic [1:0]  dec_seq;
  logic        diag_ack;
  logic [31:0] diag_data;
  logic        stat_window_done;
  logic        stat_nco_load;
  logic        stat_dec_lost;
  logic        stat_slip_done;
  logic        stat_slip_pending;
  logic        stat_frozen;
  logic [15:0] stat_freeze_symbol;
  logic [15:0] stat_symbol;
  logic [23:0] stat_freq;
  logic        scan_out;

  ppmrx_lane u_lane (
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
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

  // Keep the frequency word, cut from the loop in the script, inside the loop's clamp
  always_comb begin
    assume (u_lane.freq >= 24'h600000);
    assume (u_lane.freq <= 24'h9FFFFF);
  end

  // Count the cycles since the last two slot 63 closes and since the last push
  logic       close;
  logic [5:0] since_close;
  logic [5:0] since_previous;
  logic [5:0] since_push;

  assign close = u_lane.u_binner.started && u_lane.u_binner.last_slot_close;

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
      if (u_lane.decision_valid) begin
        since_push <= '0;
      end else if (since_push != 6'd63) begin
        since_push <= since_push + 6'd1;
      end
    end
  end

  // Check the spacing of the pushes into the decision queue
  always_comb begin
    if (rst_n) begin
      assert (!(u_lane.decision_valid && since_push < 6'(GAP - 1)));
    end
  end

  // Bound the progress of the slot grid since the last close, five half slots a cycle at most
  logic [7:0] half;
  logic [7:0] progress;

  assign half = u_lane.u_binner.half;
  assign progress = half[7] ? half - 8'd128 : half;

  always_comb begin
    if (rst_n) begin
      assert (9'(half) < u_lane.u_binner.limit);
      assert (10'(progress) <= 10'(since_close) * 10'd5 + 10'd4);
      assert (!(close && since_close < 6'(GAP - 1)));
    end
  end

  // Tie the ranker's read pipeline to the cycles since the close for the induction.
  // A push comes 26 cycles after its close, one cycle after the next close when symbols are
  // 25 cycles long, so it is timed from the close before the last as well.
  logic [5:0] age;

  assign age = since_close;

  always_comb begin
    if (rst_n) begin
      assert (u_lane.write_last == (age == 6'd3));
      assert (u_lane.u_ranker.reading == (age >= 6'd4 && age <= 6'd19));
      assert (!u_lane.u_ranker.reading || (u_lane.u_ranker.read_word == 4'(age - 6'd4)));
      assert (u_lane.u_ranker.fetch_valid == (age >= 6'd5 && age <= 6'd20));
      assert (!u_lane.u_ranker.fetch_valid || (u_lane.u_ranker.fetch_word == 4'(age - 6'd5)));
      assert (u_lane.u_ranker.data_valid == (age >= 6'd6 && age <= 6'd21));
      assert (!u_lane.u_ranker.data_valid || (u_lane.u_ranker.data_word == 4'(age - 6'd6)));
      assert (u_lane.u_ranker.u_presort.pair_valid == (age >= 6'd7 && age <= 6'd22));
      assert (!u_lane.u_ranker.u_presort.pair_valid || (u_lane.u_ranker.u_presort.pair_word == 4'(age - 6'd7)));
      assert (u_lane.u_ranker.sorted_valid == (age >= 6'd8 && age <= 6'd23));
      assert (!u_lane.u_ranker.sorted_valid || (u_lane.u_ranker.sorted_word == 4'(age - 6'd8)));
      assert (u_lane.ranked == (age == 6'd24));
      assert (u_lane.decision_valid == (age == 6'd25 || since_previous == 6'd25));
    end
  end

endmodule
