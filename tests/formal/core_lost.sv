// Core lost-decision proof

module core_lost (
  input  logic        core_clk,
  input  logic        out_clk,
  input  logic        rst_n,
  input  logic        out_ready,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic [3:0]  scan_in,
  input  logic [15:0] fe_hit_flag,
  input  logic [47:0] fe_hit_fine,
  input  logic        fe_lock
);

  logic [7:0]  out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_clk_fwd;
  logic        spi_miso;
  logic        spi_irq;
  logic [1:0]  status;
  logic [3:0]  scan_out;
  logic        fe_clk;
  logic [15:0] fe_cfg_data;
  logic        fe_cfg_we;

  ppmrx_core u_core (
    .core_clk(core_clk),
    .out_clk(out_clk),
    .rst_n(rst_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_clk_fwd(out_clk_fwd),
    .out_ready(out_ready),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_irq(spi_irq),
    .status(status),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_clk(fe_clk),
    .fe_hit_flag(fe_hit_flag),
    .fe_hit_fine(fe_hit_fine),
    .fe_cfg_data(fe_cfg_data),
    .fe_cfg_we(fe_cfg_we),
    .fe_lock(fe_lock)
  );

  // Start with the datapath in reset, cut from the reset control in the script
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!u_core.datapath_rst_n);
    end
  end

  // Check every lane
  lane_checks u_checks0 (
    .clk(core_clk),
    .rst_n(u_core.datapath_rst_n),
    .freq(u_core.u_lane0.freq),
    .binner_started(u_core.u_lane0.u_binner.started),
    .last_slot_close(u_core.u_lane0.u_binner.last_slot_close),
    .half(u_core.u_lane0.u_binner.half),
    .limit(u_core.u_lane0.u_binner.limit),
    .write_last(u_core.u_lane0.write_last),
    .reading(u_core.u_lane0.u_ranker.reading),
    .read_word(u_core.u_lane0.u_ranker.read_word),
    .fetch_valid(u_core.u_lane0.u_ranker.fetch_valid),
    .fetch_word(u_core.u_lane0.u_ranker.fetch_word),
    .data_valid(u_core.u_lane0.u_ranker.data_valid),
    .data_word(u_core.u_lane0.u_ranker.data_word),
    .pair_valid(u_core.u_lane0.u_ranker.u_presort.pair_valid),
    .pair_word(u_core.u_lane0.u_ranker.u_presort.pair_word),
    .sorted_valid(u_core.u_lane0.u_ranker.sorted_valid),
    .sorted_word(u_core.u_lane0.u_ranker.sorted_word),
    .ranked(u_core.u_lane0.ranked),
    .push(u_core.u_lane0.decision_valid),
    .dec_valid(u_core.dec_valid[0]),
    .dec_ready(u_core.dec_ready[0]),
    .take_q(u_core.u_lane0.u_decision.take_q),
    .take_d(u_core.u_lane0.u_decision.take_d),
    .tail_valid(u_core.u_lane0.u_decision.tail_valid),
    .lost(u_core.stat_dec_lost[0])
  );

  lane_checks u_checks1 (
    .clk(core_clk),
    .rst_n(u_core.datapath_rst_n),
    .freq(u_core.u_lane1.freq),
    .binner_started(u_core.u_lane1.u_binner.started),
    .last_slot_close(u_core.u_lane1.u_binner.last_slot_close),
    .half(u_core.u_lane1.u_binner.half),
    .limit(u_core.u_lane1.u_binner.limit),
    .write_last(u_core.u_lane1.write_last),
    .reading(u_core.u_lane1.u_ranker.reading),
    .read_word(u_core.u_lane1.u_ranker.read_word),
    .fetch_valid(u_core.u_lane1.u_ranker.fetch_valid),
    .fetch_word(u_core.u_lane1.u_ranker.fetch_word),
    .data_valid(u_core.u_lane1.u_ranker.data_valid),
    .data_word(u_core.u_lane1.u_ranker.data_word),
    .pair_valid(u_core.u_lane1.u_ranker.u_presort.pair_valid),
    .pair_word(u_core.u_lane1.u_ranker.u_presort.pair_word),
    .sorted_valid(u_core.u_lane1.u_ranker.sorted_valid),
    .sorted_word(u_core.u_lane1.u_ranker.sorted_word),
    .ranked(u_core.u_lane1.ranked),
    .push(u_core.u_lane1.decision_valid),
    .dec_valid(u_core.dec_valid[1]),
    .dec_ready(u_core.dec_ready[1]),
    .take_q(u_core.u_lane1.u_decision.take_q),
    .take_d(u_core.u_lane1.u_decision.take_d),
    .tail_valid(u_core.u_lane1.u_decision.tail_valid),
    .lost(u_core.stat_dec_lost[1])
  );

  lane_checks u_checks2 (
    .clk(core_clk),
    .rst_n(u_core.datapath_rst_n),
    .freq(u_core.u_lane2.freq),
    .binner_started(u_core.u_lane2.u_binner.started),
    .last_slot_close(u_core.u_lane2.u_binner.last_slot_close),
    .half(u_core.u_lane2.u_binner.half),
    .limit(u_core.u_lane2.u_binner.limit),
    .write_last(u_core.u_lane2.write_last),
    .reading(u_core.u_lane2.u_ranker.reading),
    .read_word(u_core.u_lane2.u_ranker.read_word),
    .fetch_valid(u_core.u_lane2.u_ranker.fetch_valid),
    .fetch_word(u_core.u_lane2.u_ranker.fetch_word),
    .data_valid(u_core.u_lane2.u_ranker.data_valid),
    .data_word(u_core.u_lane2.u_ranker.data_word),
    .pair_valid(u_core.u_lane2.u_ranker.u_presort.pair_valid),
    .pair_word(u_core.u_lane2.u_ranker.u_presort.pair_word),
    .sorted_valid(u_core.u_lane2.u_ranker.sorted_valid),
    .sorted_word(u_core.u_lane2.u_ranker.sorted_word),
    .ranked(u_core.u_lane2.ranked),
    .push(u_core.u_lane2.decision_valid),
    .dec_valid(u_core.dec_valid[2]),
    .dec_ready(u_core.dec_ready[2]),
    .take_q(u_core.u_lane2.u_decision.take_q),
    .take_d(u_core.u_lane2.u_decision.take_d),
    .tail_valid(u_core.u_lane2.u_decision.tail_valid),
    .lost(u_core.stat_dec_lost[2])
  );

  lane_checks u_checks3 (
    .clk(core_clk),
    .rst_n(u_core.datapath_rst_n),
    .freq(u_core.u_lane3.freq),
    .binner_started(u_core.u_lane3.u_binner.started),
    .last_slot_close(u_core.u_lane3.u_binner.last_slot_close),
    .half(u_core.u_lane3.u_binner.half),
    .limit(u_core.u_lane3.u_binner.limit),
    .write_last(u_core.u_lane3.write_last),
    .reading(u_core.u_lane3.u_ranker.reading),
    .read_word(u_core.u_lane3.u_ranker.read_word),
    .fetch_valid(u_core.u_lane3.u_ranker.fetch_valid),
    .fetch_word(u_core.u_lane3.u_ranker.fetch_word),
    .data_valid(u_core.u_lane3.u_ranker.data_valid),
    .data_word(u_core.u_lane3.u_ranker.data_word),
    .pair_valid(u_core.u_lane3.u_ranker.u_presort.pair_valid),
    .pair_word(u_core.u_lane3.u_ranker.u_presort.pair_word),
    .sorted_valid(u_core.u_lane3.u_ranker.sorted_valid),
    .sorted_word(u_core.u_lane3.u_ranker.sorted_word),
    .ranked(u_core.u_lane3.ranked),
    .push(u_core.u_lane3.decision_valid),
    .dec_valid(u_core.dec_valid[3]),
    .dec_ready(u_core.dec_ready[3]),
    .take_q(u_core.u_lane3.u_decision.take_q),
    .take_d(u_core.u_lane3.u_decision.take_d),
    .tail_valid(u_core.u_lane3.u_decision.tail_valid),
    .lost(u_core.stat_dec_lost[3])
  );

  // Check the register that feeds EVENTS[3:0] once the register file has seen an edge
  always_comb begin
    if (started) begin
      assert (u_core.u_regfile.dec_lost_q == 4'd0);
    end
  end

endmodule
