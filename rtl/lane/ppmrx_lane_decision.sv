// Decision queue

module ppmrx_lane_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [35:0] push_slots,
  input  logic [2:0]  push_k,
  input  logic        push_erased,
  input  logic [1:0]  push_symbol,
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [35:0] dec_slots,
  output logic [2:0]  dec_k,
  output logic        dec_erased,
  output logic [1:0]  dec_seq,
  output logic        lost
);

  // Acknowledge

  logic take_q;
  logic take_d;
  logic pop;

  // Register an acknowledge only while a decision is shown, and remove the entry two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      take_d <= 1'b0;
    end else begin
      take_q <= dec_ready && dec_valid;
      take_d <= take_q;
    end
  end

  assign pop = take_d && dec_valid;

  // Two entries, the head shown at the ports

  logic [41:0] entry_in;
  logic [41:0] head;
  logic [41:0] tail;
  logic        tail_valid;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign entry_in = {push_symbol, push_erased, push_k, push_slots};
  assign head_load = (push && !dec_valid) || pop;
  assign tail_load = push && dec_valid && (tail_valid == pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      tail_valid <= 1'b0;
      lost <= 1'b0;
    end else begin
      lost <= push && tail_valid && !pop;
      if (pop) begin
        dec_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        dec_valid <= 1'b1;
        tail_valid <= dec_valid;
      end
    end
  end

  ppmrx_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= (pop && tail_valid) ? tail : entry_in;
    end
  end

  ppmrx_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(test_mode),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= entry_in;
    end
  end

  assign dec_slots = head[35:0];
  assign dec_k = head[38:36];
  assign dec_erased = head[39];
  assign dec_seq = head[41:40];

endmodule
