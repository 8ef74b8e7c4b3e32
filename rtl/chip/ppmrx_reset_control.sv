// Reset control

module ppmrx_reset_control (
  input  logic core_clk,
  input  logic out_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic core_soft_reset,
  input  logic output_soft_reset,
  output logic core_rst_n,
  output logic datapath_rst_n,
  output logic fifo_write_rst_n,
  output logic out_rst_n,
  output logic fifo_read_rst_n,
  output logic spi_frame_rst_n
);

  logic core_sync_n;
  logic datapath_q;
  logic out_source_n;
  logic out_sync_n;
  logic fifo_source_n;
  logic datapath_out_n;
  logic datapath_out_reset_n;
  logic fifo_read_source_n;
  logic fifo_write_sync_n;
  logic fifo_read_sync_n;
  logic spi_frame_n;

  // Every internal reset passes a mux cell that selects rst_n while
  // test_mode is high, so shifting through the soft-reset bits or the
  // synchronizers never resets a chain.

  // synchronize the pin reset to core_clk
  ppmrx_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_sync_n(core_sync_n)
  );

  ppmrx_clock_mux u_core_reset_mux (
    .clk_func(core_sync_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(core_rst_n)
  );

  // release the datapath a cycle after the bit clears
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_q <= 1'b0;
    end else begin
      datapath_q <= !core_soft_reset;
    end
  end

  ppmrx_clock_mux u_datapath_reset_mux (
    .clk_func(datapath_q),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(datapath_rst_n)
  );

  // synchronize the output reset to out_clk
  assign out_source_n = rst_n && (test_mode || !output_soft_reset);

  ppmrx_reset_sync u_out_reset_sync (
    .clk(out_clk),
    .rst_n(out_source_n),
    .rst_sync_n(out_sync_n)
  );

  ppmrx_clock_mux u_out_reset_mux (
    .clk_func(out_sync_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(out_rst_n)
  );

  // reset the FIFO write side from either domain
  assign fifo_source_n = datapath_rst_n && out_rst_n;

  ppmrx_reset_sync u_fifo_write_reset_sync (
    .clk(core_clk),
    .rst_n(fifo_source_n),
    .rst_sync_n(fifo_write_sync_n)
  );

  ppmrx_clock_mux u_fifo_write_reset_mux (
    .clk_func(fifo_write_sync_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(fifo_write_rst_n)
  );

  // Bring the core soft reset to the read side at an out_clk edge. Cleared at
  // any phase, the read-ahead record would reach the serializer torn. The write
  // side clears a few gates after datapath_q, so the read side is in reset before
  // the write pointer's jump can leave its synchronizer.
  ppmrx_sync u_datapath_out_sync (
    .clk(out_clk),
    .rst_n(out_rst_n),
    .d(datapath_q),
    .q(datapath_out_n)
  );

  ppmrx_clock_mux u_datapath_out_mux (
    .clk_func(datapath_out_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(datapath_out_reset_n)
  );

  assign fifo_read_source_n = datapath_out_reset_n && out_rst_n;

  ppmrx_reset_sync u_fifo_read_reset_sync (
    .clk(out_clk),
    .rst_n(fifo_read_source_n),
    .rst_sync_n(fifo_read_sync_n)
  );

  ppmrx_clock_mux u_fifo_read_reset_mux (
    .clk_func(fifo_read_sync_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(fifo_read_rst_n)
  );

  // reset the frame logic while spi_cs_n is high
  assign spi_frame_n = !spi_cs_n;

  ppmrx_clock_mux u_spi_frame_reset_mux (
    .clk_func(spi_frame_n),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(spi_frame_rst_n)
  );

endmodule
