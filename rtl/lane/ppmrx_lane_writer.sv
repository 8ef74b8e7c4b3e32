// Count-window writer

module ppmrx_lane_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_valid,
  input  logic [17:0] slot_number,
  input  logic [23:0] slot_counts,
  input  logic [1:0]  slot_symbol,
  input  logic        settings_load,
  input  logic [15:0] closed_symbol,
  input  logic        freeze,
  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        write_last,
  output logic [1:0]  write_symbol,
  output logic        frozen,
  output logic [15:0] freeze_symbol
);

  // Freeze and window locations

  logic [3:0]  location [2];
  logic        frozen_parity;
  logic [3:0]  frozen_same;
  logic [3:0]  frozen_other;
  logic [4:0]  next_symbol;
  logic [3:0]  next_location;

  assign next_symbol = closed_symbol[4:0] + 5'd1;

  // Choose the location of the next symbol in its bank.
  // A symbol first seen frozen keeps its own location, which is the frozen one of its parity.
  always_comb begin
    if (freeze && frozen) begin
      next_location = (next_symbol[0] == frozen_parity) ? frozen_same : frozen_other;
    end else begin
      next_location = next_symbol[4:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      location[0] <= '0;
      location[1] <= '0;
      frozen <= 1'b0;
      frozen_parity <= 1'b0;
      frozen_same <= '0;
      frozen_other <= '0;
      freeze_symbol <= '0;
    end else if (settings_load) begin
      location[next_symbol[0]] <= next_location;
      frozen <= freeze;
      if (freeze && !frozen) begin
        frozen_parity <= next_symbol[0];
        frozen_same <= next_symbol[4:1];
        frozen_other <= closed_symbol[4:1] + 4'd1;
        freeze_symbol <= closed_symbol;
      end
    end
  end

  // Word packing

  logic [31:0] buffer;
  logic [31:0] buffer_next;
  logic [31:0] word;
  logic        complete;
  logic [3:0]  word_index;

  // Merge the closed slots into the word, which completes with its slot 4w+3
  always_comb begin
    word = buffer;
    buffer_next = buffer;
    complete = 1'b0;
    word_index = '0;
    for (int index = 0; index < 3; index++) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (slot_valid[index] && slot_number[6*index +: 2] == 2'(byte_lane)) begin
          buffer_next[8*byte_lane +: 8] = slot_counts[8*index +: 8];
          if (!complete) begin
            word[8*byte_lane +: 8] = slot_counts[8*index +: 8];
          end
        end
      end
      if (slot_valid[index] && !complete && slot_number[6*index +: 2] == 2'd3) begin
        complete = 1'b1;
        word_index = slot_number[6*index+2 +: 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= buffer_next;
    end
  end

  // Write request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_bank <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_symbol <= '0;
    end else begin
      write_valid <= complete;
      write_last <= complete && word_index == 4'd15;
      if (complete) begin
        write_bank <= slot_symbol[0];
        write_address <= {location[slot_symbol[0]], word_index};
        write_data <= word;
        write_symbol <= slot_symbol;
      end
    end
  end

endmodule
