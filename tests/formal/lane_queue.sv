// Lane decision queue

module lane_queue #(
  parameter int BOUND = 21,
  parameter int GAP = 25,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [35:0] push_slots,
  input  logic [2:0]  push_k,
  input  logic        push_erased,
  input  logic [1:0]  push_symbol,
  input  logic        dec_ready
);

  logic        dec_valid;
  logic [35:0] dec_slots;
  logic [2:0]  dec_k;
  logic        dec_erased;
  logic [1:0]  dec_seq;
  logic        lost;

  ppmrx_lane_decision u_decision (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .push(push),
    .push_slots(push_slots),
    .push_k(push_k),
    .push_erased(push_erased),
    .push_symbol(push_symbol),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .lost(lost)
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

  // Follow the handshake as in the demapper proof
  logic       taken;
  logic [2:0] taken_q;
  logic       valid_q;
  logic       acked_q;
  logic [5:0] age_q;
  logic [3:0] ready_q;
  logic [5:0] since_push;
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
      ready_q <= '0;
      since_push <= 6'd63;
    end else begin
      taken_q <= {taken_q[1:0], taken};
      valid_q <= dec_valid;
      acked_q <= acked || taken;
      age_q <= age;
      ready_q <= {ready_q[2:0], dec_ready};
      if (push) begin
        since_push <= '0;
      end else if (since_push != 6'd63) begin
        since_push <= since_push + 6'd1;
      end
    end
  end

  // Restrict the pushes to one in GAP cycles and the acknowledges to the demapper's guarantees
  always_comb begin
    if (rst_n) begin
      assume (!(push && since_push < 6'(GAP - 1)));
      assume (!(dec_valid && !acked && age >= 6'(BOUND) && !dec_ready));
      assume (!dec_ready || dec_valid);
      assume (!(dec_ready && (ready_q != 4'd0)));
    end
  end

  // Check that no decision is lost and that the lane keeps its side of the handshake
  always_comb begin
    assert (!lost);
    if (!rst_n) begin
      assert (!dec_valid);
    end
    if (rst_n && valid_q && !removed) begin
      assert (dec_valid);
    end
  end

  // Check that a push always finds the queue empty, so the second entry is never used
  always_comb begin
    if (rst_n && INVARIANTS) begin
      assert (!(push && dec_valid));
    end
  end

  // Tie the monitor to the queue for the induction
  always_comb begin
    if (rst_n && INVARIANTS) begin
      assert (u_decision.take_q == taken_q[0]);
      assert (u_decision.take_d == taken_q[1]);
      assert (!u_decision.tail_valid);
      assert (!(dec_valid && acked && (taken_q[1:0] == 2'b00)));
      assert (!(dec_valid && !acked && (since_push != age)));
      assert (!(dec_valid && (since_push > 6'(BOUND + 2))));
    end
  end

  // Show that the slowest acknowledge is reached
  always_comb begin
    if (rst_n) begin
      cover (dec_ready && age == 6'(BOUND) && !acked);
    end
  end

endmodule
