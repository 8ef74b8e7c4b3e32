// Record FIFO store, write port A, read port B

module ppmrx_sram_2p #(
  parameter int DEPTH = 256
) (
  input  logic                     write_clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [31:0]              wdata,
  input  logic                     read_clk,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [31:0]              rdata
);

  logic [31:0] unused_a_dout;

  // pick the macro for the depth
  if (DEPTH == 256) begin : g_macro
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
  end else if (DEPTH == 1024) begin : g_macro
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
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
      .A_BIST_ADDR(10'h000),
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
      .B_BIST_ADDR(10'h000),
      .B_BIST_DIN(32'h0),
      .B_BIST_BM(32'h0)
    );

    // The datasheet gives this macro a 7.48 ns access and no cycle time, so a write must not
    // follow another on the next core_clk edge. The FIFO's write buffer keeps them apart.
    assert property (@(posedge write_clk) write |=> !write)
      else $error("record FIFO store: write enable high on two consecutive edges");
  end else begin : g_unsupported
    $error("record FIFO depth %0d is not supported, only 256 and 1024", DEPTH);
  end

endmodule
