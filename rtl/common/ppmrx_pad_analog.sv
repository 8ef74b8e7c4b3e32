// Analog pad

module ppmrx_pad_analog (
  inout wire pad,
  inout wire core
);

  sg13g2_IOPadAnalog u_cell (
    .pad(pad),
    .padres(core)
  );

endmodule
