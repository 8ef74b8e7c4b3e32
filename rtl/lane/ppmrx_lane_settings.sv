// Lane settings

module ppmrx_lane_settings
  import ppmrx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] cfg_k,
  input  logic [3:0] cfg_kp,
  input  logic [3:0] cfg_ki,
  input  logic       cfg_freeze,
  input  logic       cfg_slip_req,
  input  logic [5:0] cfg_slip,
  input  logic       settings_load,
  output logic       freeze,
  output logic       slip_request,
  output logic [5:0] slip_count,
  output logic [2:0] k,
  output logic [3:0] kp,
  output logic [3:0] ki
);

  logic [2:0] k_q;
  logic [3:0] kp_q;
  logic [3:0] ki_q;

  // Register the configuration inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_q <= '0;
      kp_q <= '0;
      ki_q <= '0;
      freeze <= 1'b0;
      slip_request <= 1'b0;
      slip_count <= '0;
    end else begin
      k_q <= cfg_k;
      kp_q <= cfg_kp;
      ki_q <= cfg_ki;
      freeze <= cfg_freeze;
      slip_request <= cfg_slip_req;
      slip_count <= cfg_slip;
    end
  end

  // Settings of the next symbol and of the symbol being ranked

  logic [2:0] k_next;
  logic [3:0] kp_next;
  logic [3:0] ki_next;
  logic       k_usable;

  assign k_usable = k_q >= 3'd1 && 32'(k_q) <= K_MAX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_next <= 3'(K_RESET);
      kp_next <= 4'(KP_RESET);
      ki_next <= 4'(KI_RESET);
      k <= 3'(K_RESET);
      kp <= 4'(KP_RESET);
      ki <= 4'(KI_RESET);
    end else if (settings_load) begin
      k <= k_next;
      kp <= kp_next;
      ki <= ki_next;
      kp_next <= kp_q;
      ki_next <= ki_q;
      if (k_usable) begin
        k_next <= k_q;
      end
    end
  end

endmodule
