// Demapper service bound

module demapper_service #(
  parameter int BOUND = 21,
  parameter bit LEGAL_K = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       dec_valid,
  input  logic [3:0][35:0] dec_slots,
  input  logic [3:0][2:0]  dec_k,
  input  logic [3:0]       dec_erased,
  input  logic [3:0][1:0]  dec_seq,
  input  logic [3:0]       lane_enable
);

  logic [3:0]  dec_ready;
  logic        record_valid;
  logic [31:0] record;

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
    logic [2:0] k_q;
    logic       acked_q;
    logic [5:0] age_q;
    logic       removed;
    logic       fresh;
    logic       acked;
    logic [5:0] age;

    // Follow the lane's side of the handshake: a counted pulse in cycle c removes the entry at edge c + 3
    assign taken = dec_ready[lane] && dec_valid[lane];
    assign removed = taken_q[2];
    assign fresh = dec_valid[lane] && (!valid_q || removed);
    assign acked = !fresh && acked_q;
    assign age = fresh ? 6'd0 : ((age_q == 6'd63) ? age_q : age_q + 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_q <= '0;
        valid_q <= 1'b0;
        k_q <= '0;
        acked_q <= 1'b0;
        age_q <= '0;
      end else begin
        taken_q <= {taken_q[1:0], taken};
        valid_q <= dec_valid[lane];
        k_q <= dec_k[lane];
        acked_q <= acked || taken;
        age_q <= age;
      end
    end

    // Restrict the lane to the interface specification
    always_comb begin
      if (!rst_n) begin
        assume (!dec_valid[lane]);
      end
      if (rst_n && valid_q && !removed) begin
        assume (dec_valid[lane]);
      end
    end

    // Hold k at a value that a lane can give while its decision is shown, for the witness traces only
    always_comb begin
      if (LEGAL_K) begin
        assume (dec_k[lane] >= 3'd1 && dec_k[lane] <= 3'd6);
        if (rst_n && valid_q && !removed) begin
          assume (dec_k[lane] == k_q);
        end
      end
    end

    // Check the service bound and the spacing of the pulses
    logic [3:0] ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= '0;
      end else begin
        ready_q <= {ready_q[2:0], dec_ready[lane]};
      end
    end

    always_comb begin
      if (rst_n) begin
        assert (!(dec_valid[lane] && !acked && age >= 6'(BOUND) && !dec_ready[lane]));
        assert (!dec_ready[lane] || dec_valid[lane]);
        assert (!(dec_ready[lane] && (ready_q != 4'd0)));
        cover (dec_valid[lane] && !acked && age == 6'(BOUND) && dec_ready[lane]);
      end
    end
  end

endmodule
