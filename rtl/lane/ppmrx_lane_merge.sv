// Ranker list merge

module ppmrx_lane_merge #(
  parameter int DEPTH = 8
) (
  input  logic [16*DEPTH-1:0] list,
  input  logic [63:0]         word,
  output logic [16*DEPTH-1:0] merged
);

  // Compare every list key with every word key.
  // A list entry wins a tie, so equal empty entries keep their order.
  logic [3:0] above [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_compare
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign above[entry][column] = word[16*column+5 +: 11] > list[16*entry+5 +: 11];
    end
  end

  // Pick each new entry from the one list or word entry that lands there
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [15:0] candidate [9];
    logic [8:0]  pick;
    logic [15:0] result;

    for (genvar shift = 0; shift < 5; shift++) begin : g_list
      if (entry >= shift) begin : g_present
        assign candidate[shift] = list[16*(entry-shift) +: 16];
        if (shift == 0) begin : g_stay
          assign pick[shift] = !above[entry][0];
        end else if (shift == 4) begin : g_last
          assign pick[shift] = above[entry-4][3];
        end else begin : g_middle
          assign pick[shift] = above[entry-shift][shift-1] && !above[entry-shift][shift];
        end
      end else begin : g_absent
        assign candidate[shift] = '0;
        assign pick[shift] = 1'b0;
      end
    end

    for (genvar column = 0; column < 4; column++) begin : g_word
      if (entry >= column) begin : g_present
        assign candidate[5+column] = word[16*column +: 16];
        if (entry == column) begin : g_first
          assign pick[5+column] = above[0][column];
        end else begin : g_after
          assign pick[5+column] = !above[entry-column-1][column] && above[entry-column][column];
        end
      end else begin : g_absent
        assign candidate[5+column] = '0;
        assign pick[5+column] = 1'b0;
      end
    end

    always_comb begin
      result = '0;
      for (int source = 0; source < 9; source++) begin
        if (pick[source]) begin
          result = result | candidate[source];
        end
      end
    end

    assign merged[16*entry +: 16] = result;
  end

endmodule
