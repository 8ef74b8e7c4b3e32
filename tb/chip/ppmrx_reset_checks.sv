// Reset checks

module ppmrx_reset_checks (
  input logic out_clk,
  input logic test_mode,
  input logic out_rst_n,
  input logic fifo_read_rst_n
);

  realtime out_edge = -1.0;

  // note the last out_clk edge
  always @(posedge out_clk) begin
    out_edge = $realtime;
  end

  // The serializer loads the read-ahead record without a reset of its own, so the core soft
  // reset may clear the read side only in step with out_clk. rst_n and the output soft reset
  // reset the serializer too, and assert at any time.
  always @(negedge fifo_read_rst_n) begin
    if (!test_mode && out_rst_n && $realtime != out_edge) begin
      $error("FIFO read side: core soft reset asserted %0.3f ns after the last out_clk edge", ($realtime - out_edge) / 1ns);
    end
  end

endmodule

bind ppmrx_reset_control ppmrx_reset_checks u_reset_checks (.*);
