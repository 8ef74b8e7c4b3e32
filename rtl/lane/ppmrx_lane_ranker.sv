// Ranker

module ppmrx_lane_ranker
  import ppmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     window_done,
  input  logic                     window_bank,
  input  logic [3:0]               window_location,
  input  logic [1:0]               window_symbol,
  output logic                     read_valid,
  output logic                     read_bank,
  output logic [7:0]               read_address,
  input  logic [31:0]              read_data,
  output logic                     ranked,
  output logic [1:0]               ranked_symbol,
  output logic [16*RANK_DEPTH-1:0] list
);

  // Read sequencer

  logic       reading;
  logic [3:0] read_word;
  logic [3:0] read_location;

  // Read the finished symbol's 16 words, one a cycle, from the cycle after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_bank <= 1'b0;
      read_location <= '0;
      ranked_symbol <= '0;
    end else if (window_done) begin
      reading <= 1'b1;
      read_word <= '0;
      read_bank <= window_bank;
      read_location <= window_location;
      ranked_symbol <= window_symbol;
    end else if (reading) begin
      read_word <= read_word + 4'd1;
      if (read_word == 4'd15) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_valid = reading;
  assign read_address = {read_location, read_word};

  // Follow each read through the bank and its DOUT register

  logic       fetch_valid;
  logic [3:0] fetch_word;
  logic       data_valid;
  logic [3:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      data_valid <= 1'b0;
      data_word <= '0;
    end else begin
      fetch_valid <= reading;
      fetch_word <= read_word;
      data_valid <= fetch_valid;
      data_word <= fetch_word;
    end
  end

  // Pre-sort, two stages

  logic        sorted_valid;
  logic [3:0]  sorted_word;
  logic [63:0] sorted;

  ppmrx_lane_presort u_presort (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(data_valid),
    .in_word(data_word),
    .in_data(read_data),
    .out_valid(sorted_valid),
    .out_word(sorted_word),
    .out_entries(sorted)
  );

  // Merge into the list

  logic [16*RANK_DEPTH-1:0] merged;
  logic [16*RANK_DEPTH-1:0] list_next;
  logic                     list_clk;

  ppmrx_lane_merge #(
    .DEPTH(RANK_DEPTH)
  ) u_merge (
    .list(list),
    .word(sorted),
    .merged(merged)
  );

  // Start each symbol's list from its word 0 alone
  assign list_next = (sorted_word == 4'd0) ? {{(16*RANK_DEPTH-64){1'b0}}, sorted} : merged;

  ppmrx_clock_gate u_list_gate (
    .clk(clk),
    .enable(sorted_valid),
    .test_enable(test_mode),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list <= '0;
    end else begin
      list <= list_next;
    end
  end

  // Signal the finished list in the cycle after the last merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ranked <= 1'b0;
    end else begin
      ranked <= sorted_valid && sorted_word == 4'd15;
    end
  end

endmodule
