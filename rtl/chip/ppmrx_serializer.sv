// Output serializer

module ppmrx_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_ready,
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_clk_fwd
);

  logic        ready_sync;
  logic [1:0]  byte_count;
  logic [23:0] remainder;
  logic        launch;
  logic        clk_inverted;

  // synchronize out_ready
  ppmrx_sync u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(out_ready),
    .q(ready_sync)
  );

  // start a record from the head once the last one is sent
  assign launch = ready_sync && ((byte_count != 2'd0) || head_valid);
  assign pop = launch && (byte_count == 2'd0);

  // launch one byte a cycle, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 2'd0;
      remainder <= '0;
      out_data <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= launch;
      out_last <= launch && (byte_count == 2'd3);
      if (pop) begin
        out_data <= head_data[31:24];
        remainder <= head_data[23:0];
        byte_count <= 2'd1;
      end else if (launch) begin
        out_data <= remainder[23:16];
        remainder <= {remainder[15:0], 8'd0};
        byte_count <= byte_count + 2'd1;
      end
    end
  end

  // invert and delay the forwarded clock
  ppmrx_clock_forward u_clock_forward (
    .clk(clk),
    .clk_inverted(clk_inverted)
  );

  ppmrx_delay u_clock_delay (
    .d(clk_inverted),
    .q(out_clk_fwd)
  );

endmodule
