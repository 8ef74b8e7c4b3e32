// Chip whose front-end clock passes three delay cells
module bad_chip (core_clk, rst_n, d, q);
 input core_clk;
 input rst_n;
 input d;
 output q;
 wire late0;
 wire late1;
 wire late2;

 sg13g2_dfrbpq_1 capture_reg (.CLK(core_clk), .D(d), .RESET_B(rst_n), .Q(q));
 sg13g2_dlygate4sd3_1 delay0 (.A(core_clk), .X(late0));
 sg13g2_dlygate4sd3_1 delay1 (.A(late0), .X(late1));
 sg13g2_dlygate4sd3_1 delay2 (.A(late1), .X(late2));
 photon_fe u_fe (.clk(late2));
endmodule
