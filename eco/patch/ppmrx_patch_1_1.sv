// Release 1.1 patch on the 1.0 chip

module ppmrx_patch_1_1
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  state,
  input  logic        access_write,
  input  logic [14:0] access_addr,
  input  logic [3:0]  access_wdata,
  input  logic        reset_done,
  input  logic [1:0]  term_lane,
  input  logic [15:0] response_data_next,
  input  logic        response_done_next,
  input  logic        response_refused_next,
  input  logic        record_valid_next,
  input  logic [3:0]  dec_lost_next,
  output logic [15:0] response_data_patched,
  output logic        response_done_patched,
  output logic        response_refused_patched,
  output logic        record_valid_patched,
  output logic [3:0]  dec_lost_patched
);

  // The register file's access states, as in its RTL
  localparam logic [1:0] EXECUTE = 2'd1;

  logic [3:0]  lane_enable;
  logic [15:0] revision;
  logic        new_access;
  logic        enable_access;
  logic        revision_access;
  logic        write_enable;

  ppmrx_revision #(.VALUE(REVISION)) u_revision (
    .value(revision)
  );

  // decode the new addresses, which 1.0 refused
  assign enable_access = access_addr == 15'h000A;
  assign revision_access = access_addr == 15'h000B;
  assign new_access = (state == EXECUTE) && reset_done && (enable_access || revision_access);
  assign write_enable = new_access && access_write && enable_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= LANE_ENABLE_RESET;
    end else if (write_enable) begin
      lane_enable <= access_wdata;
    end
  end

  // answer done with the new read data where 1.0 answered refused with 0
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      response_data_patched[i] = response_data_next[i]
        | (new_access && !access_write && revision_access && revision[i])
        | (new_access && !access_write && enable_access && (i < 4) && lane_enable[i % 4]);
    end
  end
  assign response_done_patched = response_done_next || new_access;
  assign response_refused_patched = response_refused_next && !new_access;

  // drop the records and lost-decision events of disabled lanes
  assign record_valid_patched = record_valid_next && lane_enable[term_lane];
  assign dec_lost_patched = dec_lost_next & lane_enable;

endmodule
