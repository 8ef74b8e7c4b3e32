// PPM receiver parameters

package ppmrx_pkg;

  // ranker list depth, 5 to 12
  localparam int RANK_DEPTH = 8;

  localparam int K_MAX = (RANK_DEPTH - 1 < 6) ? RANK_DEPTH - 1 : 6;
  localparam int K_RESET = 4;
  localparam int KP_RESET = 11;
  localparam int KI_RESET = 6;

  localparam int LANES = 4;
  localparam int PIXELS = 4;
  localparam int SLOTS = 64;

  // NCO, in half slots per fine bin times 2^24
  localparam logic [23:0] FREQ_NOM = 24'h800000;
  localparam int FREQ_SPAN = 1 << 21;

  localparam logic [31:0] CHIP_ID = 32'h50504D31;
  // major in [15:8], minor in [7:0]
  localparam logic [15:0] REVISION = 16'h0201;
  localparam logic [3:0] LANE_ENABLE_RESET = 4'hF;
  localparam logic [15:0] FE_CONFIG_RESET = 16'h00F0;

endpackage
