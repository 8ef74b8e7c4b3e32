// Ranker with its fetch flag stuck

module ranker_fetch
  import ppmrx_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1,
  parameter bit EVERY_CYCLE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        window_done,
  input  logic        window_bank,
  input  logic [3:0]  window_location,
  input  logic [1:0]  window_symbol,
  input  logic [31:0] read_data
);

  logic                     design_read_valid;
  logic                     design_read_bank;
  logic [7:0]               design_read_address;
  logic                     design_ranked;
  logic [1:0]               design_ranked_symbol;
  logic [16*RANK_DEPTH-1:0] design_list;

  ppmrx_lane_ranker u_design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .window_done(window_done),
    .window_bank(window_bank),
    .window_location(window_location),
    .window_symbol(window_symbol),
    .read_valid(design_read_valid),
    .read_bank(design_read_bank),
    .read_address(design_read_address),
    .read_data(read_data),
    .ranked(design_ranked),
    .ranked_symbol(design_ranked_symbol),
    .list(design_list)
  );

  logic                     mutant_read_valid;
  logic                     mutant_read_bank;
  logic [7:0]               mutant_read_address;
  logic                     mutant_ranked;
  logic [1:0]               mutant_ranked_symbol;
  logic [16*RANK_DEPTH-1:0] mutant_list;

  ppmrx_lane_ranker u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .window_done(window_done),
    .window_bank(window_bank),
    .window_location(window_location),
    .window_symbol(window_symbol),
    .read_valid(mutant_read_valid),
    .read_bank(mutant_read_bank),
    .read_address(mutant_read_address),
    .read_data(read_data),
    .ranked(mutant_ranked),
    .ranked_symbol(mutant_ranked_symbol),
    .list(mutant_list)
  );

  // Hold the fetch flag of the copy at 1, cut from its register in the script
  always_comb begin
    assume (u_mutant.fetch_valid);
  end

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs, and the list while the detector can take it
  always_comb begin
    assert (mutant_read_valid == design_read_valid);
    assert (mutant_read_bank == design_read_bank);
    assert (mutant_read_address == design_read_address);
    assert (mutant_ranked == design_ranked);
    assert (mutant_ranked_symbol == design_ranked_symbol);
    if (design_ranked || EVERY_CYCLE) begin
      assert (mutant_list == design_list);
    end
  end

  // Tie the copies together for the induction. Every register but the valid flags and the list
  // is equal, a flag of the design implies that of the copy, and a stage without a word of the
  // design holds word 0. A word other than 0 follows its predecessor one stage ahead, and the
  // lists are equal behind it.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (u_mutant.reading == u_design.reading);
      assert (u_mutant.read_word == u_design.read_word);
      assert (u_mutant.read_location == u_design.read_location);
      assert (u_mutant.fetch_word == u_design.fetch_word);
      assert (u_mutant.data_word == u_design.data_word);
      assert (u_mutant.u_presort.pair_q[0] == u_design.u_presort.pair_q[0]);
      assert (u_mutant.u_presort.pair_q[1] == u_design.u_presort.pair_q[1]);
      assert (u_mutant.u_presort.pair_q[2] == u_design.u_presort.pair_q[2]);
      assert (u_mutant.u_presort.pair_q[3] == u_design.u_presort.pair_q[3]);
      assert (u_mutant.u_presort.pair_word == u_design.u_presort.pair_word);
      assert (u_mutant.sorted == u_design.sorted);
      assert (u_mutant.sorted_word == u_design.sorted_word);

      assert (!u_design.data_valid || u_mutant.data_valid);
      assert (!u_design.u_presort.pair_valid || u_mutant.u_presort.pair_valid);
      assert (!u_design.sorted_valid || u_mutant.sorted_valid);

      assert (u_design.reading || u_design.read_word == 4'd0);
      assert (u_design.fetch_valid || u_design.fetch_word == 4'd0);
      assert (u_design.data_valid || u_design.data_word == 4'd0);
      assert (u_design.u_presort.pair_valid || u_design.u_presort.pair_word == 4'd0);
      assert (u_design.sorted_valid || u_design.sorted_word == 4'd0);

      if (u_design.reading && u_design.read_word != 4'd0) begin
        assert (u_design.fetch_valid && u_design.fetch_word == u_design.read_word - 4'd1);
      end
      if (u_design.fetch_valid && u_design.fetch_word != 4'd0) begin
        assert (u_design.data_valid && u_design.data_word == u_design.fetch_word - 4'd1);
      end
      if (u_design.data_valid && u_design.data_word != 4'd0) begin
        assert (u_design.u_presort.pair_valid
                && u_design.u_presort.pair_word == u_design.data_word - 4'd1);
      end
      if (u_design.u_presort.pair_valid && u_design.u_presort.pair_word != 4'd0) begin
        assert (u_design.sorted_valid && u_design.sorted_word == u_design.u_presort.pair_word - 4'd1);
      end
      if (u_design.sorted_valid && u_design.sorted_word != 4'd0) begin
        assert (mutant_list == design_list);
      end
    end
  end

endmodule
