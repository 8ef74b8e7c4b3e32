// Decision queues and demapper

module decision_fabric #(
  parameter int BOUND = 21,
  parameter int GAP = 25,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       push,
  input  logic [3:0][35:0] push_slots,
  input  logic [3:0][2:0]  push_k,
  input  logic [3:0]       push_erased,
  input  logic [3:0][1:0]  push_symbol,
  input  logic [3:0]       lane_enable
);

  logic [3:0]       dec_valid;
  logic [3:0][35:0] dec_slots;
  logic [3:0][2:0]  dec_k;
  logic [3:0]       dec_erased;
  logic [3:0][1:0]  dec_seq;
  logic [3:0]       dec_ready;
  logic [3:0]       lost;
  logic             record_valid;
  logic [31:0]      record;

  // Connect the four queues to the demapper as the core does
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    ppmrx_lane_decision u_decision (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .push(push[lane]),
      .push_slots(push_slots[lane]),
      .push_k(push_k[lane]),
      .push_erased(push_erased[lane]),
      .push_symbol(push_symbol[lane]),
      .dec_ready(dec_ready[lane]),
      .dec_valid(dec_valid[lane]),
      .dec_slots(dec_slots[lane]),
      .dec_k(dec_k[lane]),
      .dec_erased(dec_erased[lane]),
      .dec_seq(dec_seq[lane]),
      .lost(lost[lane])
    );
  end

  ppmrx_demapper u_demapper (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .lane_enable(lane_enable),
    .dec_ready(dec_ready),
    .record_valid(record_valid),
    .record(record)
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       taken;
    logic [2:0] taken_q;
    logic       valid_q;
    logic       acked_q;
    logic [5:0] age_q;
    logic [5:0] since_push;
    logic       removed;
    logic       fresh;
    logic       acked;
    logic [5:0] age;

    // Follow the handshake as in the demapper proof
    assign taken = dec_ready[lane] && dec_valid[lane];
    assign removed = taken_q[2];
    assign fresh = dec_valid[lane] && (!valid_q || removed);
    assign acked = !fresh && acked_q;
    assign age = fresh ? 6'd0 : ((age_q == 6'd63) ? age_q : age_q + 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_q <= '0;
        valid_q <= 1'b0;
        acked_q <= 1'b0;
        age_q <= '0;
        since_push <= 6'd63;
      end else begin
        taken_q <= {taken_q[1:0], taken};
        valid_q <= dec_valid[lane];
        acked_q <= acked || taken;
        age_q <= age;
        if (push[lane]) begin
          since_push <= '0;
        end else if (since_push != 6'd63) begin
          since_push <= since_push + 6'd1;
        end
      end
    end

    // Push at most once in GAP cycles, as the lane proof shows
    always_comb begin
      if (rst_n) begin
        assume (!(push[lane] && since_push < 6'(GAP - 1)));
      end
    end

    // Check that no decision is lost
    always_comb begin
      if (rst_n) begin
        assert (!lost[lane]);
      end
    end

    // Carry the two proofs' results as invariants for the induction
    always_comb begin
      if (rst_n && INVARIANTS) begin
        assert (!(dec_valid[lane] && !acked && age >= 6'(BOUND) && !dec_ready[lane]));
        assert (g_queue[lane].u_decision.take_q == taken_q[0]);
        assert (g_queue[lane].u_decision.take_d == taken_q[1]);
        assert (!g_queue[lane].u_decision.tail_valid);
        assert (!(dec_valid[lane] && acked && (taken_q[1:0] == 2'b00)));
        assert (!(dec_valid[lane] && !acked && (since_push != age)));
        assert (!(dec_valid[lane] && (since_push > 6'(BOUND + 2))));
      end
    end
  end

endmodule
