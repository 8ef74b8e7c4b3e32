// Chip whose second domain reaches core_clk late through its test mux
module bad_shift (core_clk, other_clk, test_mode, rst_n, d, q, r);
 input core_clk;
 input other_clk;
 input test_mode;
 input rst_n;
 input d;
 output q;
 output r;
 wire late0;
 wire late1;
 wire late2;
 wire muxed;

 sg13g2_dfrbpq_1 core_reg (.CLK(core_clk), .D(d), .RESET_B(rst_n), .Q(q));
 sg13g2_dlygate4sd3_1 delay0 (.A(core_clk), .X(late0));
 sg13g2_dlygate4sd3_1 delay1 (.A(late0), .X(late1));
 sg13g2_dlygate4sd3_1 delay2 (.A(late1), .X(late2));
 sg13g2_mux2_1 test_mux (.A0(other_clk), .A1(late2), .S(test_mode), .X(muxed));
 sg13g2_dfrbpq_1 other_reg (.CLK(muxed), .D(d), .RESET_B(rst_n), .Q(r));
 photon_fe u_fe (.clk(core_clk));
endmodule
