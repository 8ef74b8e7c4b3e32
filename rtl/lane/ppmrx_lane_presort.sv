// Ranker word pre-sort

module ppmrx_lane_presort (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_word,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [3:0]  out_word,
  output logic [63:0] out_entries
);

  // An element is {total[4:0], index[1:0], diff[4:0]}. Within one word the
  // slot number is {word, index}, so {total, ~index} orders the keys.
  function automatic logic ahead(input logic [6:0] first, input logic [6:0] second);
    ahead = {first[6:2], ~first[1:0]} > {second[6:2], ~second[1:0]};
  endfunction

  // Form totals and differences

  logic [11:0] element [4];

  for (genvar index = 0; index < 4; index++) begin : g_element
    logic [3:0] early;
    logic [3:0] late;
    logic [4:0] total;
    logic [4:0] diff;
    assign early = in_data[8*index+4 +: 4];
    assign late = in_data[8*index +: 4];
    assign total = {1'b0, early} + {1'b0, late};
    assign diff = {1'b0, late} - {1'b0, early};
    assign element[index] = {total, 2'(index), diff};
  end

  // Sort the pairs (0,1) and (2,3)

  logic [11:0] pair [4];
  logic [11:0] pair_q [4];
  logic [3:0]  pair_word;
  logic        pair_valid;

  always_comb begin
    if (ahead(element[1][11:5], element[0][11:5])) begin
      pair[0] = element[1];
      pair[1] = element[0];
    end else begin
      pair[0] = element[0];
      pair[1] = element[1];
    end
    if (ahead(element[3][11:5], element[2][11:5])) begin
      pair[2] = element[3];
      pair[3] = element[2];
    end else begin
      pair[2] = element[2];
      pair[3] = element[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        pair_q[index] <= '0;
      end
      pair_word <= '0;
      pair_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        pair_q[index] <= pair[index];
      end
      pair_word <= in_word;
      pair_valid <= in_valid;
    end
  end

  // Merge the pairs: (0,2) and (1,3), then (1,2)

  logic [11:0] outer [4];
  logic [11:0] sorted [4];

  always_comb begin
    if (ahead(pair_q[2][11:5], pair_q[0][11:5])) begin
      outer[0] = pair_q[2];
      outer[2] = pair_q[0];
    end else begin
      outer[0] = pair_q[0];
      outer[2] = pair_q[2];
    end
    if (ahead(pair_q[3][11:5], pair_q[1][11:5])) begin
      outer[1] = pair_q[3];
      outer[3] = pair_q[1];
    end else begin
      outer[1] = pair_q[1];
      outer[3] = pair_q[3];
    end
    sorted[0] = outer[0];
    sorted[3] = outer[3];
    if (ahead(outer[2][11:5], outer[1][11:5])) begin
      sorted[1] = outer[2];
      sorted[2] = outer[1];
    end else begin
      sorted[1] = outer[1];
      sorted[2] = outer[2];
    end
  end

  // Build list entries {total, ~slot, diff}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entries <= '0;
      out_word <= '0;
      out_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        out_entries[16*index +: 16] <= {sorted[index][11:7], ~pair_word, ~sorted[index][6:5], sorted[index][4:0]};
      end
      out_word <= pair_word;
      out_valid <= pair_valid;
    end
  end

endmodule
