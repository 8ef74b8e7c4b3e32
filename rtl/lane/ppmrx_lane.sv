// PPM receiver lane

module ppmrx_lane
  import ppmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hit_flag,
  input  logic [11:0] hit_fine,
  input  logic [2:0]  cfg_k,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic        cfg_freeze,
  input  logic        cfg_slip_req,
  input  logic [5:0]  cfg_slip,
  output logic        dec_valid,
  output logic [35:0] dec_slots,
  output logic [2:0]  dec_k,
  output logic        dec_erased,
  output logic [1:0]  dec_seq,
  input  logic        dec_ready,
  input  logic        diag_req,
  input  logic [8:0]  diag_addr,
  output logic        diag_ack,
  output logic [31:0] diag_data,
  output logic        stat_window_done,
  output logic        stat_nco_load,
  output logic        stat_dec_lost,
  output logic        stat_slip_done,
  output logic        stat_slip_pending,
  output logic        stat_frozen,
  output logic [15:0] stat_freeze_symbol,
  output logic [15:0] stat_symbol,
  output logic [23:0] stat_freq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // Settings

  logic       freeze;
  logic       slip_request;
  logic [5:0] slip_count;
  logic [2:0] k;
  logic [3:0] kp;
  logic [3:0] ki;
  logic       settings_load;

  ppmrx_lane_settings u_settings (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze),
    .cfg_slip_req(cfg_slip_req),
    .cfg_slip(cfg_slip),
    .settings_load(settings_load),
    .freeze(freeze),
    .slip_request(slip_request),
    .slip_count(slip_count),
    .k(k),
    .kp(kp),
    .ki(ki)
  );

  // Slot binner

  logic [23:0] freq;
  logic [26:0] freq_times3;
  logic [26:0] freq_times5;
  logic [26:0] freq_times7;
  logic [2:0]  slot_valid;
  logic [17:0] slot_number;
  logic [23:0] slot_counts;
  logic [1:0]  slot_symbol;
  logic [15:0] closed_symbol;
  logic [15:0] symbol;

  ppmrx_lane_binner u_binner (
    .clk(clk),
    .rst_n(rst_n),
    .hit_flag(hit_flag),
    .hit_fine(hit_fine),
    .freq(freq),
    .freq_times3(freq_times3),
    .freq_times5(freq_times5),
    .freq_times7(freq_times7),
    .slip_request(slip_request),
    .slip_count(slip_count),
    .slot_valid(slot_valid),
    .slot_number(slot_number),
    .slot_counts(slot_counts),
    .slot_symbol(slot_symbol),
    .settings_load(settings_load),
    .closed_symbol(closed_symbol),
    .symbol(symbol),
    .slip_pending(stat_slip_pending),
    .slip_done(stat_slip_done)
  );

  // Window writer

  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_last;
  logic [1:0]  write_symbol;

  ppmrx_lane_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .slot_valid(slot_valid),
    .slot_number(slot_number),
    .slot_counts(slot_counts),
    .slot_symbol(slot_symbol),
    .settings_load(settings_load),
    .closed_symbol(closed_symbol),
    .freeze(freeze),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .write_last(write_last),
    .write_symbol(write_symbol),
    .frozen(stat_frozen),
    .freeze_symbol(stat_freeze_symbol)
  );

  // Count-window banks

  logic        read_valid;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  ppmrx_lane_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data),
    .diag_req(diag_req),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack),
    .diag_data(diag_data)
  );

  // Ranker

  logic                     ranked;
  logic [1:0]               ranked_symbol;
  logic [16*RANK_DEPTH-1:0] list;

  ppmrx_lane_ranker u_ranker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .window_done(write_last),
    .window_bank(write_bank),
    .window_location(write_address[7:4]),
    .window_symbol(write_symbol),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data),
    .ranked(ranked),
    .ranked_symbol(ranked_symbol),
    .list(list)
  );

  // Detector and loop filter

  logic        decision_valid;
  logic [35:0] decision_slots;
  logic [2:0]  decision_k;
  logic        decision_erased;
  logic [1:0]  decision_symbol;
  logic        nco_load;

  ppmrx_lane_loop u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ranked(ranked),
    .ranked_symbol(ranked_symbol),
    .list(list),
    .k(k),
    .kp(kp),
    .ki(ki),
    .decision_valid(decision_valid),
    .decision_slots(decision_slots),
    .decision_k(decision_k),
    .decision_erased(decision_erased),
    .decision_symbol(decision_symbol),
    .nco_load(nco_load),
    .freq(freq),
    .freq_times3(freq_times3),
    .freq_times5(freq_times5),
    .freq_times7(freq_times7)
  );

  // Decision queue

  ppmrx_lane_decision u_decision (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(decision_valid),
    .push_slots(decision_slots),
    .push_k(decision_k),
    .push_erased(decision_erased),
    .push_symbol(decision_symbol),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .lost(stat_dec_lost)
  );

  // Port registers
  // Both loop strobes pass equal registers, so their distance at the ports is the loop latency.
  // The wide status words get their own copies to keep the registers that feed the NCO off the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_window_done <= 1'b0;
      stat_nco_load <= 1'b0;
      stat_freq <= FREQ_NOM;
      stat_symbol <= '0;
    end else begin
      stat_window_done <= write_last;
      stat_nco_load <= nco_load;
      stat_freq <= freq;
      stat_symbol <= symbol;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 1'b0;

endmodule
