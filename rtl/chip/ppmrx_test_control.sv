// Test clock selection

module ppmrx_test_control (
  input  logic core_clk,
  input  logic out_clk,
  input  logic spi_sck,
  input  logic test_mode,
  output logic out_domain_clk,
  output logic spi_domain_clk
);

  // run the output and SPI domains on core_clk during shift
  ppmrx_clock_mux u_out_clock_mux (
    .clk_func(out_clk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(out_domain_clk)
  );

  ppmrx_clock_mux u_spi_clock_mux (
    .clk_func(spi_sck),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(spi_domain_clk)
  );

endmodule
