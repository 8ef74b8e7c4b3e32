// Record FIFO store, 256 x 32, write port A, read port B

module ppmrx_sram_2p (
  input  logic        write_clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read_clk,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata
);

  logic [31:0] unused_a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(write_clk),
    .A_MEN(write),
    .A_WEN(write),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(unused_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(32'h0),
    .A_BIST_BM(32'h0),
    .B_CLK(read_clk),
    .B_MEN(read),
    .B_WEN(1'b0),
    .B_REN(read),
    .B_ADDR(read_addr),
    .B_DIN(32'h0),
    .B_DLY(1'b1),
    .B_DOUT(rdata),
    .B_BM(32'h0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN(32'h0),
    .B_BIST_BM(32'h0)
  );

endmodule
