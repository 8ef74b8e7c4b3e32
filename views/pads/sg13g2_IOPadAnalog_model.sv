// Analog pad model

// The pad passes an analog level, which no digital model carries. The kit's Liberty gives pad the
// function of itself, and a supply pad with only pad connected then becomes a loop of one net.
module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);

endmodule
