// Photon front-end port stub

module photon_fe (
  input  logic        clk,
  output logic [15:0] hit_flag,
  output logic [47:0] hit_fine,
  input  logic [15:0] cfg_data,
  input  logic        cfg_we,
  output logic        lock,
  input  logic [15:0] det
);

endmodule
