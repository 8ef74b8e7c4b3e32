// Fixed delay element

module ppmrx_delay (
  input  logic d,
  output logic q
);

  logic [3:0] tap;

  // chain four delay gates, about 2 ns at the slow corner
  sg13g2_dlygate4sd3_1 u_stage0 (.A(d), .X(tap[0]));
  sg13g2_dlygate4sd3_1 u_stage1 (.A(tap[0]), .X(tap[1]));
  sg13g2_dlygate4sd3_1 u_stage2 (.A(tap[1]), .X(tap[2]));
  sg13g2_dlygate4sd3_1 u_stage3 (.A(tap[2]), .X(tap[3]));

  assign q = tap[3];

endmodule
