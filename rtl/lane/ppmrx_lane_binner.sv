// Slot binner and NCO

module ppmrx_lane_binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hit_flag,
  input  logic [11:0] hit_fine,
  input  logic [23:0] freq,
  input  logic [26:0] freq_times3,
  input  logic [26:0] freq_times5,
  input  logic [26:0] freq_times7,
  input  logic        slip_request,
  input  logic [5:0]  slip_count,
  output logic [2:0]  slot_valid,
  output logic [17:0] slot_number,
  output logic [23:0] slot_counts,
  output logic [1:0]  slot_symbol,
  output logic        settings_load,
  output logic [15:0] closed_symbol,
  output logic [15:0] symbol,
  output logic        slip_pending,
  output logic        slip_done
);

  logic [3:0]  flag_q;
  logic [11:0] fine_q;

  // Register the hit inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= '0;
      fine_q <= '0;
    end else begin
      flag_q <= hit_flag;
      fine_q <= hit_fine;
    end
  end

  // NCO state

  logic        started;
  logic [23:0] phase;
  logic [7:0]  half;
  logic [5:0]  slip_slots;

  logic [24:0] end_sum;
  logic [2:0]  advance;
  logic [8:0]  reach;
  logic [8:0]  limit;
  logic [7:0]  past_limit;
  logic        symbol_end;
  logic        last_slot_close;
  logic [1:0]  closed;

  // Find the end position of the sample
  assign end_sum = {1'b0, phase} + {1'b0, freq[20:0], 3'b000};
  assign advance = freq[23:21] + {2'b00, end_sum[24]};
  assign reach = {1'b0, half} + {6'b000000, advance};

  // Compare with the symbol length, 128 halves plus two for each slipped slot
  assign limit = slip_pending ? {2'b01, slip_slots, 1'b0} : 9'd128;
  assign symbol_end = reach >= limit;
  assign past_limit = reach[7:0] - limit[7:0];

  // Slot 63 closes when the end position first reaches half 128
  assign last_slot_close = !half[7] && reach[7];

  // Count the slots that close, one to three once running
  assign closed = 2'((advance + {2'b00, half[0]}) >> 1);

  // Hold the NCO for the edge that registers sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= '0;
      half <= '0;
      symbol <= '0;
    end else begin
      started <= 1'b1;
      if (started) begin
        phase <= end_sum[23:0];
        half <= symbol_end ? past_limit : reach[7:0];
        if (symbol_end) begin
          symbol <= symbol + 16'd1;
        end
      end
    end
  end

  // Slip request and its symbol end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
      slip_slots <= '0;
      slip_done <= 1'b0;
    end else begin
      slip_done <= started && symbol_end && slip_pending;
      if (started && symbol_end && slip_pending) begin
        slip_pending <= 1'b0;
      end else if (slip_request && slip_count != 6'd0 && !slip_pending) begin
        slip_pending <= 1'b1;
        slip_slots <= slip_count;
      end
    end
  end

  // Load the next symbol's settings in cycle 0 and in the cycle after each slot 63 close.
  // The closed symbol resets to all ones so that the first settings belong to symbol 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_load <= 1'b0;
      closed_symbol <= 16'hFFFF;
    end else begin
      settings_load <= !started || last_slot_close;
      if (started && last_slot_close) begin
        closed_symbol <= symbol;
      end
    end
  end

  // Bin boundaries

  logic [26:0] multiple [8];
  logic [2:0]  offset [8];
  logic [2:0]  position [4];

  assign multiple[0] = '0;
  assign multiple[1] = {3'b000, freq};
  assign multiple[2] = {2'b00, freq, 1'b0};
  assign multiple[3] = freq_times3;
  assign multiple[4] = {1'b0, freq, 2'b00};
  assign multiple[5] = freq_times5;
  assign multiple[6] = {freq_times3[25:0], 1'b0};
  assign multiple[7] = freq_times7;

  // Find the half slot of each fine bin, relative to the current half.
  // The carry of phase + multiple is taken as phase > ~multiple.
  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic carry;
    assign carry = phase > ~multiple[bin][23:0];
    assign offset[bin] = multiple[bin][26:24] + {2'b00, carry};
  end

  // Offset stage registers
  // The offsets of one sample meet its fine times and the bin stage's other inputs one cycle
  // later, so every hit counts in the same half as without the stage.

  logic [2:0] offset_q [1:7];
  logic [2:0] stage_offset [8];
  logic [3:0] offset_hit;
  logic [11:0] offset_fine;
  logic       offset_odd;
  logic [1:0] offset_closed;
  logic [6:0] offset_base;
  logic [6:0] offset_limit;
  logic [1:0] offset_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bin = 1; bin < 8; bin++) begin
        offset_q[bin] <= 3'(bin / 2);
      end
      offset_hit <= '0;
      offset_fine <= '0;
      offset_odd <= 1'b0;
      offset_closed <= '0;
      offset_base <= '0;
      offset_limit <= 7'd64;
      offset_symbol <= '0;
    end else begin
      for (int bin = 1; bin < 8; bin++) begin
        offset_q[bin] <= offset[bin];
      end
      offset_hit <= flag_q;
      offset_fine <= fine_q;
      offset_odd <= half[0];
      offset_closed <= started ? closed : 2'd0;
      offset_base <= half[7:1];
      offset_limit <= slip_pending ? {1'b1, slip_slots} : 7'd64;
      offset_symbol <= symbol[1:0];
    end
  end

  // Bin 0 starts at the sample's own position, so its offset is always 0
  assign stage_offset[0] = '0;
  for (genvar bin = 1; bin < 8; bin++) begin : g_stage_offset
    assign stage_offset[bin] = offset_q[bin];
  end

  // Place each pixel's hit within the four slots from the current slot on
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    assign position[pixel] = stage_offset[offset_fine[3*pixel +: 3]] + {2'b00, offset_odd};
  end

  // Bin stage registers

  logic [2:0] bin_position [4];
  logic [3:0] bin_hit;
  logic [1:0] bin_closed;
  logic [6:0] bin_base;
  logic [6:0] bin_limit;
  logic [1:0] bin_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        bin_position[pixel] <= '0;
      end
      bin_hit <= '0;
      bin_closed <= '0;
      bin_base <= '0;
      bin_limit <= 7'd64;
      bin_symbol <= '0;
    end else begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        bin_position[pixel] <= position[pixel];
      end
      bin_hit <= offset_hit;
      bin_closed <= offset_closed;
      bin_base <= offset_base;
      bin_limit <= offset_limit;
      bin_symbol <= offset_symbol;
    end
  end

  // Half-slot counts

  logic [3:0] open_count [6];
  logic [2:0] hits [8];
  logic [3:0] level [8];

  // Count the hits that fall in each half
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      hits[index] = '0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (bin_hit[pixel] && bin_position[pixel] == 3'(index)) begin
          hits[index] = hits[index] + 3'd1;
        end
      end
    end
  end

  // Add them to the open counts, saturating at 15
  for (genvar index = 0; index < 8; index++) begin : g_level
    logic [4:0] total;
    if (index < 6) begin : g_open
      assign total = {1'b0, open_count[index]} + {2'b00, hits[index]};
    end else begin : g_new
      assign total = {2'b00, hits[index]};
    end
    assign level[index] = total[4] ? 4'd15 : total[3:0];
  end

  // Keep the halves that stay open, shifted down by the closed slots
  logic [3:0] padded [12];

  for (genvar index = 0; index < 12; index++) begin : g_padded
    if (index < 8) begin : g_level
      assign padded[index] = level[index];
    end else begin : g_empty
      assign padded[index] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        open_count[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        open_count[index] <= padded[index + 2 * int'(bin_closed)];
      end
    end
  end

  // Closed slots

  logic [2:0]  close_valid;
  logic [17:0] close_number;

  // Number the closed slots and drop those that a slip discards
  for (genvar index = 0; index < 3; index++) begin : g_close
    logic [7:0] absolute;
    logic [5:0] following;
    logic       current;
    logic       next;
    assign absolute = {1'b0, bin_base} + 8'(index);
    assign following = absolute[5:0] - bin_limit[5:0];
    assign current = absolute[7:6] == 2'b00;
    assign next = absolute >= {1'b0, bin_limit};
    assign close_valid[index] = (2'(index) < bin_closed) && (current || next);
    assign close_number[6*index +: 6] = current ? absolute[5:0] : following;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_number <= '0;
      slot_counts <= '0;
      slot_symbol <= '0;
    end else begin
      slot_valid <= close_valid;
      slot_number <= close_number;
      for (int index = 0; index < 3; index++) begin
        slot_counts[8*index +: 8] <= {level[2*index], level[2*index+1]};
      end
      slot_symbol <= bin_symbol;
    end
  end

endmodule
