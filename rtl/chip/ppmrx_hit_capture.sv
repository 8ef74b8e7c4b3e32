// Hit capture bank

module ppmrx_hit_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fe_hit_flag,
  input  logic [47:0] fe_hit_fine,
  output logic [15:0] hit_flag,
  output logic [47:0] hit_fine
);

  // The lane input register is the only stage after this one. A second
  // stage here would move every photon one lane sample later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_flag <= '0;
      hit_fine <= '0;
    end else begin
      hit_flag <= fe_hit_flag;
      hit_fine <= fe_hit_fine;
    end
  end

endmodule
