// Analog pad model

// The pad passes an analog level, which no digital model carries. The kit's Liberty gives pad the
// function of itself, and a supply pad with only pad connected then becomes a loop of one net.
// The detector pads pass their pulses from pad to padres alone. The conditional keeps this a
// tristate driver, because a plain assignment between two inout ports passed nothing in Verilator.
module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);

  assign padres = (pad === 1'bz) ? 1'bz : pad;

endmodule
