// Forwarded clock inverter

module ppmrx_clock_forward (
  input  logic clk,
  output logic clk_inverted
);

  sg13g2_inv_4 u_cell (
    .A(clk),
    .Y(clk_inverted)
  );

endmodule
