// Generated file: the synthesized netlist of ppmrx_lane in release 1.0, commit 86f1f35.
// Written by 'make lane-synth' at that commit, without its first line, which names the synthesis tool
// (see tools/README.rst). Regenerate with 'make lane-synth' at that commit. The release-1.0 layouts are built from it.
module ppmrx_lane(clk, rst_n, hit_flag, hit_fine, cfg_k, cfg_kp, cfg_ki, cfg_freeze,
    cfg_slip_req, cfg_slip, dec_valid, dec_slots, dec_k, dec_erased, dec_seq, dec_ready,
    diag_req, diag_addr, diag_ack, diag_data, stat_window_done, stat_nco_load, stat_dec_lost, stat_slip_done,
    stat_slip_pending, stat_frozen, stat_freeze_symbol, stat_symbol, stat_freq, test_mode, scan_en, scan_in,
    scan_out);
  input clk;
  input rst_n;
  input [3:0] hit_flag;
  input [11:0] hit_fine;
  input [2:0] cfg_k;
  input [3:0] cfg_kp;
  input [3:0] cfg_ki;
  input cfg_freeze;
  input cfg_slip_req;
  input [5:0] cfg_slip;
  output dec_valid;
  output [35:0] dec_slots;
  output [2:0] dec_k;
  output dec_erased;
  output [1:0] dec_seq;
  input dec_ready;
  input diag_req;
  input [8:0] diag_addr;
  output diag_ack;
  output [31:0] diag_data;
  output stat_window_done;
  output stat_nco_load;
  output stat_dec_lost;
  output stat_slip_done;
  output stat_slip_pending;
  output stat_frozen;
  output [15:0] stat_freeze_symbol;
  output [15:0] stat_symbol;
  output [23:0] stat_freq;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  wire \u_decision.tail[0] ;
  wire \u_decision.tail[1] ;
  wire \u_decision.tail[2] ;
  wire \u_decision.tail[3] ;
  wire \u_decision.tail[4] ;
  wire \u_decision.tail[5] ;
  wire \u_decision.tail[6] ;
  wire \u_decision.tail[7] ;
  wire \u_decision.tail[8] ;
  wire \u_decision.tail[9] ;
  wire \u_decision.tail[10] ;
  wire \u_decision.tail[11] ;
  wire \u_decision.tail[12] ;
  wire \u_decision.tail[13] ;
  wire \u_decision.tail[14] ;
  wire \u_decision.tail[15] ;
  wire \u_decision.tail[16] ;
  wire \u_decision.tail[17] ;
  wire \u_decision.tail[18] ;
  wire \u_decision.tail[19] ;
  wire \u_decision.tail[20] ;
  wire \u_decision.tail[21] ;
  wire \u_decision.tail[22] ;
  wire \u_decision.tail[23] ;
  wire \u_decision.tail[24] ;
  wire \u_decision.tail[25] ;
  wire \u_decision.tail[26] ;
  wire \u_decision.tail[27] ;
  wire \u_decision.tail[28] ;
  wire \u_decision.tail[29] ;
  wire \u_decision.tail[30] ;
  wire \u_decision.tail[31] ;
  wire \u_decision.tail[32] ;
  wire \u_decision.tail[33] ;
  wire \u_decision.tail[34] ;
  wire \u_decision.tail[35] ;
  wire \u_decision.tail[36] ;
  wire \u_decision.tail[37] ;
  wire \u_decision.tail[38] ;
  wire \u_decision.tail[39] ;
  wire \u_decision.tail[40] ;
  wire \u_decision.tail[41] ;
  wire \u_loop.decision_slots[0] ;
  wire \u_loop.decision_slots[1] ;
  wire \u_loop.decision_slots[2] ;
  wire \u_loop.decision_slots[3] ;
  wire \u_loop.decision_slots[4] ;
  wire \u_loop.decision_slots[5] ;
  wire \u_loop.decision_slots[6] ;
  wire \u_loop.decision_slots[7] ;
  wire \u_loop.decision_slots[8] ;
  wire \u_loop.decision_slots[9] ;
  wire \u_loop.decision_slots[10] ;
  wire \u_loop.decision_slots[11] ;
  wire \u_loop.decision_slots[12] ;
  wire \u_loop.decision_slots[13] ;
  wire \u_loop.decision_slots[14] ;
  wire \u_loop.decision_slots[15] ;
  wire \u_loop.decision_slots[16] ;
  wire \u_loop.decision_slots[17] ;
  wire \u_loop.decision_slots[18] ;
  wire \u_loop.decision_slots[19] ;
  wire \u_loop.decision_slots[20] ;
  wire \u_loop.decision_slots[21] ;
  wire \u_loop.decision_slots[22] ;
  wire \u_loop.decision_slots[23] ;
  wire \u_loop.decision_slots[24] ;
  wire \u_loop.decision_slots[25] ;
  wire \u_loop.decision_slots[26] ;
  wire \u_loop.decision_slots[27] ;
  wire \u_loop.decision_slots[28] ;
  wire \u_loop.decision_slots[29] ;
  wire \u_loop.decision_slots[30] ;
  wire \u_loop.decision_slots[31] ;
  wire \u_loop.decision_slots[32] ;
  wire \u_loop.decision_slots[33] ;
  wire \u_loop.decision_slots[34] ;
  wire \u_loop.decision_slots[35] ;
  wire \u_loop.decision_k[0] ;
  wire \u_loop.decision_k[1] ;
  wire \u_loop.decision_k[2] ;
  wire \u_loop.decision_symbol[0] ;
  wire \u_loop.decision_symbol[1] ;
  wire \u_ranker.list[0] ;
  wire \u_ranker.list[1] ;
  wire \u_ranker.list[2] ;
  wire \u_ranker.list[3] ;
  wire \u_ranker.list[4] ;
  wire \u_ranker.list[5] ;
  wire \u_ranker.list[6] ;
  wire \u_ranker.list[7] ;
  wire \u_ranker.list[8] ;
  wire \u_ranker.list[9] ;
  wire \u_ranker.list[10] ;
  wire \u_ranker.list[11] ;
  wire \u_ranker.list[12] ;
  wire \u_ranker.list[13] ;
  wire \u_ranker.list[14] ;
  wire \u_ranker.list[15] ;
  wire \u_ranker.list[16] ;
  wire \u_ranker.list[17] ;
  wire \u_ranker.list[18] ;
  wire \u_ranker.list[19] ;
  wire \u_ranker.list[20] ;
  wire \u_ranker.list[21] ;
  wire \u_ranker.list[22] ;
  wire \u_ranker.list[23] ;
  wire \u_ranker.list[24] ;
  wire \u_ranker.list[25] ;
  wire \u_ranker.list[26] ;
  wire \u_ranker.list[27] ;
  wire \u_ranker.list[28] ;
  wire \u_ranker.list[29] ;
  wire \u_ranker.list[30] ;
  wire \u_ranker.list[31] ;
  wire \u_ranker.list[32] ;
  wire \u_ranker.list[33] ;
  wire \u_ranker.list[34] ;
  wire \u_ranker.list[35] ;
  wire \u_ranker.list[36] ;
  wire \u_ranker.list[37] ;
  wire \u_ranker.list[38] ;
  wire \u_ranker.list[39] ;
  wire \u_ranker.list[40] ;
  wire \u_ranker.list[41] ;
  wire \u_ranker.list[42] ;
  wire \u_ranker.list[43] ;
  wire \u_ranker.list[44] ;
  wire \u_ranker.list[45] ;
  wire \u_ranker.list[46] ;
  wire \u_ranker.list[47] ;
  wire \u_ranker.list[48] ;
  wire \u_ranker.list[49] ;
  wire \u_ranker.list[50] ;
  wire \u_ranker.list[51] ;
  wire \u_ranker.list[52] ;
  wire \u_ranker.list[53] ;
  wire \u_ranker.list[54] ;
  wire \u_ranker.list[55] ;
  wire \u_ranker.list[56] ;
  wire \u_ranker.list[57] ;
  wire \u_ranker.list[58] ;
  wire \u_ranker.list[59] ;
  wire \u_ranker.list[60] ;
  wire \u_ranker.list[61] ;
  wire \u_ranker.list[62] ;
  wire \u_ranker.list[63] ;
  wire \u_ranker.list[64] ;
  wire \u_ranker.list[65] ;
  wire \u_ranker.list[66] ;
  wire \u_ranker.list[67] ;
  wire \u_ranker.list[68] ;
  wire \u_ranker.list[69] ;
  wire \u_ranker.list[70] ;
  wire \u_ranker.list[71] ;
  wire \u_ranker.list[72] ;
  wire \u_ranker.list[73] ;
  wire \u_ranker.list[74] ;
  wire \u_ranker.list[75] ;
  wire \u_ranker.list[76] ;
  wire \u_ranker.list[77] ;
  wire \u_ranker.list[78] ;
  wire \u_ranker.list[79] ;
  wire \u_ranker.list[80] ;
  wire \u_ranker.list[81] ;
  wire \u_ranker.list[82] ;
  wire \u_ranker.list[83] ;
  wire \u_ranker.list[84] ;
  wire \u_ranker.list[85] ;
  wire \u_ranker.list[86] ;
  wire \u_ranker.list[87] ;
  wire \u_ranker.list[88] ;
  wire \u_ranker.list[89] ;
  wire \u_ranker.list[90] ;
  wire \u_ranker.list[91] ;
  wire \u_ranker.list[92] ;
  wire \u_ranker.list[93] ;
  wire \u_ranker.list[94] ;
  wire \u_ranker.list[95] ;
  wire \u_settings.k[0] ;
  wire \u_settings.k[1] ;
  wire _00001_;
  wire \u_ranker.ranked_symbol[0] ;
  wire \u_ranker.ranked_symbol[1] ;
  wire \u_ranker.u_presort.out_entries[0] ;
  wire \u_ranker.u_presort.out_entries[1] ;
  wire \u_ranker.u_presort.out_entries[2] ;
  wire \u_ranker.u_presort.out_entries[3] ;
  wire \u_ranker.u_presort.out_entries[4] ;
  wire \u_ranker.u_presort.out_entries[5] ;
  wire \u_ranker.u_presort.out_entries[6] ;
  wire \u_ranker.u_presort.out_entries[7] ;
  wire \u_ranker.u_presort.out_entries[8] ;
  wire \u_ranker.u_presort.out_entries[9] ;
  wire \u_ranker.u_presort.out_entries[10] ;
  wire \u_ranker.u_presort.out_entries[11] ;
  wire \u_ranker.u_presort.out_entries[12] ;
  wire \u_ranker.u_presort.out_entries[13] ;
  wire \u_ranker.u_presort.out_entries[14] ;
  wire \u_ranker.u_presort.out_entries[15] ;
  wire \u_ranker.u_presort.out_entries[16] ;
  wire \u_ranker.u_presort.out_entries[17] ;
  wire \u_ranker.u_presort.out_entries[18] ;
  wire \u_ranker.u_presort.out_entries[19] ;
  wire \u_ranker.u_presort.out_entries[20] ;
  wire \u_ranker.u_presort.out_entries[21] ;
  wire \u_ranker.u_presort.out_entries[22] ;
  wire \u_ranker.u_presort.out_entries[23] ;
  wire \u_ranker.u_presort.out_entries[24] ;
  wire \u_ranker.u_presort.out_entries[25] ;
  wire \u_ranker.u_presort.out_entries[26] ;
  wire \u_ranker.u_presort.out_entries[27] ;
  wire \u_ranker.u_presort.out_entries[28] ;
  wire \u_ranker.u_presort.out_entries[29] ;
  wire \u_ranker.u_presort.out_entries[30] ;
  wire \u_ranker.u_presort.out_entries[31] ;
  wire \u_ranker.u_presort.out_entries[32] ;
  wire \u_ranker.u_presort.out_entries[33] ;
  wire \u_ranker.u_presort.out_entries[34] ;
  wire \u_ranker.u_presort.out_entries[35] ;
  wire \u_ranker.u_presort.out_entries[36] ;
  wire \u_ranker.u_presort.out_entries[37] ;
  wire \u_ranker.u_presort.out_entries[38] ;
  wire \u_ranker.u_presort.out_entries[39] ;
  wire \u_ranker.u_presort.out_entries[40] ;
  wire \u_ranker.u_presort.out_entries[41] ;
  wire \u_ranker.u_presort.out_entries[42] ;
  wire \u_ranker.u_presort.out_entries[43] ;
  wire \u_ranker.u_presort.out_entries[44] ;
  wire \u_ranker.u_presort.out_entries[45] ;
  wire \u_ranker.u_presort.out_entries[46] ;
  wire \u_ranker.u_presort.out_entries[47] ;
  wire \u_ranker.u_presort.out_entries[48] ;
  wire \u_ranker.u_presort.out_entries[49] ;
  wire \u_ranker.u_presort.out_entries[50] ;
  wire \u_ranker.u_presort.out_entries[51] ;
  wire \u_ranker.u_presort.out_entries[52] ;
  wire \u_ranker.u_presort.out_entries[53] ;
  wire \u_ranker.u_presort.out_entries[54] ;
  wire \u_ranker.u_presort.out_entries[55] ;
  wire \u_ranker.u_presort.out_entries[56] ;
  wire \u_ranker.u_presort.out_entries[57] ;
  wire \u_ranker.u_presort.out_entries[58] ;
  wire \u_ranker.u_presort.out_entries[59] ;
  wire \u_ranker.u_presort.out_entries[60] ;
  wire \u_ranker.u_presort.out_entries[61] ;
  wire \u_ranker.u_presort.out_entries[62] ;
  wire \u_ranker.u_presort.out_entries[63] ;
  wire \u_settings.k_next[0] ;
  wire \u_settings.k_next[1] ;
  wire _00002_;
  wire \u_writer.write_symbol[0] ;
  wire \u_writer.write_symbol[1] ;
  wire \u_ranker.u_presort.pair_q[2][0] ;
  wire \u_ranker.u_presort.pair_q[2][1] ;
  wire \u_ranker.u_presort.pair_q[2][2] ;
  wire \u_ranker.u_presort.pair_q[2][3] ;
  wire \u_ranker.u_presort.pair_q[2][4] ;
  wire \u_ranker.u_presort.pair_q[2][5] ;
  wire \u_ranker.u_presort.pair_q[2][6] ;
  wire \u_ranker.u_presort.pair_q[2][7] ;
  wire \u_ranker.u_presort.pair_q[2][8] ;
  wire \u_ranker.u_presort.pair_q[2][9] ;
  wire \u_ranker.u_presort.pair_q[2][10] ;
  wire \u_ranker.u_presort.pair_q[2][11] ;
  wire \u_ranker.u_presort.pair_q[0][0] ;
  wire \u_ranker.u_presort.pair_q[0][1] ;
  wire \u_ranker.u_presort.pair_q[0][2] ;
  wire \u_ranker.u_presort.pair_q[0][3] ;
  wire \u_ranker.u_presort.pair_q[0][4] ;
  wire \u_ranker.u_presort.pair_q[0][5] ;
  wire \u_ranker.u_presort.pair_q[0][6] ;
  wire \u_ranker.u_presort.pair_q[0][7] ;
  wire \u_ranker.u_presort.pair_q[0][8] ;
  wire \u_ranker.u_presort.pair_q[0][9] ;
  wire \u_ranker.u_presort.pair_q[0][10] ;
  wire \u_ranker.u_presort.pair_q[0][11] ;
  wire \u_ranker.u_presort.pair_word[0] ;
  wire \u_ranker.u_presort.pair_word[1] ;
  wire \u_ranker.u_presort.pair_word[2] ;
  wire \u_ranker.u_presort.pair_word[3] ;
  wire \u_ranker.u_presort.pair_q[3][0] ;
  wire \u_ranker.u_presort.pair_q[3][1] ;
  wire \u_ranker.u_presort.pair_q[3][2] ;
  wire \u_ranker.u_presort.pair_q[3][3] ;
  wire \u_ranker.u_presort.pair_q[3][4] ;
  wire \u_ranker.u_presort.pair_q[3][5] ;
  wire \u_ranker.u_presort.pair_q[3][6] ;
  wire \u_ranker.u_presort.pair_q[3][7] ;
  wire \u_ranker.u_presort.pair_q[3][8] ;
  wire \u_ranker.u_presort.pair_q[3][9] ;
  wire \u_ranker.u_presort.pair_q[3][10] ;
  wire \u_ranker.u_presort.pair_q[3][11] ;
  wire \u_ranker.u_presort.pair_q[1][0] ;
  wire \u_ranker.u_presort.pair_q[1][1] ;
  wire \u_ranker.u_presort.pair_q[1][2] ;
  wire \u_ranker.u_presort.pair_q[1][3] ;
  wire \u_ranker.u_presort.pair_q[1][4] ;
  wire \u_ranker.u_presort.pair_q[1][5] ;
  wire \u_ranker.u_presort.pair_q[1][6] ;
  wire \u_ranker.u_presort.pair_q[1][7] ;
  wire \u_ranker.u_presort.pair_q[1][8] ;
  wire \u_ranker.u_presort.pair_q[1][9] ;
  wire \u_ranker.u_presort.pair_q[1][10] ;
  wire \u_ranker.u_presort.pair_q[1][11] ;
  wire \u_settings.k_q[0] ;
  wire \u_settings.k_q[1] ;
  wire \u_settings.k_q[2] ;
  wire \u_binner.slot_symbol[0] ;
  wire \u_binner.slot_symbol[1] ;
  wire \u_window.g_bank[0].dout[0] ;
  wire \u_window.g_bank[0].dout[1] ;
  wire \u_window.g_bank[0].dout[2] ;
  wire \u_window.g_bank[0].dout[3] ;
  wire \u_window.g_bank[0].dout[4] ;
  wire \u_window.g_bank[0].dout[5] ;
  wire \u_window.g_bank[0].dout[6] ;
  wire \u_window.g_bank[0].dout[7] ;
  wire \u_window.g_bank[0].dout[8] ;
  wire \u_window.g_bank[0].dout[9] ;
  wire \u_window.g_bank[0].dout[10] ;
  wire \u_window.g_bank[0].dout[11] ;
  wire \u_window.g_bank[0].dout[12] ;
  wire \u_window.g_bank[0].dout[13] ;
  wire \u_window.g_bank[0].dout[14] ;
  wire \u_window.g_bank[0].dout[15] ;
  wire \u_window.g_bank[0].dout[16] ;
  wire \u_window.g_bank[0].dout[17] ;
  wire \u_window.g_bank[0].dout[18] ;
  wire \u_window.g_bank[0].dout[19] ;
  wire \u_window.g_bank[0].dout[20] ;
  wire \u_window.g_bank[0].dout[21] ;
  wire \u_window.g_bank[0].dout[22] ;
  wire \u_window.g_bank[0].dout[23] ;
  wire \u_window.g_bank[0].dout[24] ;
  wire \u_window.g_bank[0].dout[25] ;
  wire \u_window.g_bank[0].dout[26] ;
  wire \u_window.g_bank[0].dout[27] ;
  wire \u_window.g_bank[0].dout[28] ;
  wire \u_window.g_bank[0].dout[29] ;
  wire \u_window.g_bank[0].dout[30] ;
  wire \u_window.g_bank[0].dout[31] ;
  wire \u_window.g_bank[1].dout[0] ;
  wire \u_window.g_bank[1].dout[1] ;
  wire \u_window.g_bank[1].dout[2] ;
  wire \u_window.g_bank[1].dout[3] ;
  wire \u_window.g_bank[1].dout[4] ;
  wire \u_window.g_bank[1].dout[5] ;
  wire \u_window.g_bank[1].dout[6] ;
  wire \u_window.g_bank[1].dout[7] ;
  wire \u_window.g_bank[1].dout[8] ;
  wire \u_window.g_bank[1].dout[9] ;
  wire \u_window.g_bank[1].dout[10] ;
  wire \u_window.g_bank[1].dout[11] ;
  wire \u_window.g_bank[1].dout[12] ;
  wire \u_window.g_bank[1].dout[13] ;
  wire \u_window.g_bank[1].dout[14] ;
  wire \u_window.g_bank[1].dout[15] ;
  wire \u_window.g_bank[1].dout[16] ;
  wire \u_window.g_bank[1].dout[17] ;
  wire \u_window.g_bank[1].dout[18] ;
  wire \u_window.g_bank[1].dout[19] ;
  wire \u_window.g_bank[1].dout[20] ;
  wire \u_window.g_bank[1].dout[21] ;
  wire \u_window.g_bank[1].dout[22] ;
  wire \u_window.g_bank[1].dout[23] ;
  wire \u_window.g_bank[1].dout[24] ;
  wire \u_window.g_bank[1].dout[25] ;
  wire \u_window.g_bank[1].dout[26] ;
  wire \u_window.g_bank[1].dout[27] ;
  wire \u_window.g_bank[1].dout[28] ;
  wire \u_window.g_bank[1].dout[29] ;
  wire \u_window.g_bank[1].dout[30] ;
  wire \u_window.g_bank[1].dout[31] ;
  wire \u_window.read_bank_delay[0] ;
  wire \u_window.read_bank_delay[1] ;
  wire \u_ranker.data_word[0] ;
  wire \u_ranker.data_word[1] ;
  wire \u_ranker.data_word[2] ;
  wire \u_ranker.data_word[3] ;
  wire \u_binner.bin_symbol[0] ;
  wire \u_binner.bin_symbol[1] ;
  wire \u_ranker.fetch_word[0] ;
  wire \u_ranker.fetch_word[1] ;
  wire \u_ranker.fetch_word[2] ;
  wire \u_ranker.fetch_word[3] ;
  wire \u_binner.symbol[0] ;
  wire \u_binner.symbol[1] ;
  wire \u_binner.symbol[2] ;
  wire \u_binner.symbol[3] ;
  wire \u_binner.symbol[4] ;
  wire \u_binner.symbol[5] ;
  wire \u_binner.symbol[6] ;
  wire \u_binner.symbol[7] ;
  wire \u_binner.symbol[8] ;
  wire \u_binner.symbol[9] ;
  wire \u_binner.symbol[10] ;
  wire \u_binner.symbol[11] ;
  wire \u_binner.symbol[12] ;
  wire \u_binner.symbol[13] ;
  wire \u_binner.symbol[14] ;
  wire \u_binner.symbol[15] ;
  wire \u_window.diag_address[0] ;
  wire \u_window.diag_address[1] ;
  wire \u_window.diag_address[2] ;
  wire \u_window.diag_address[3] ;
  wire \u_window.diag_address[4] ;
  wire \u_window.diag_address[5] ;
  wire \u_window.diag_address[6] ;
  wire \u_window.diag_address[7] ;
  wire \u_ranker.read_word[0] ;
  wire \u_ranker.read_word[1] ;
  wire \u_ranker.read_word[2] ;
  wire \u_ranker.read_word[3] ;
  wire \u_ranker.read_location[0] ;
  wire \u_ranker.read_location[1] ;
  wire \u_ranker.read_location[2] ;
  wire \u_ranker.read_location[3] ;
  wire \u_writer.write_address[0] ;
  wire \u_writer.write_address[1] ;
  wire \u_writer.write_address[2] ;
  wire \u_writer.write_address[3] ;
  wire \u_writer.write_address[4] ;
  wire \u_writer.write_address[5] ;
  wire \u_writer.write_address[6] ;
  wire \u_writer.write_address[7] ;
  wire \u_writer.write_data[0] ;
  wire \u_writer.write_data[1] ;
  wire \u_writer.write_data[2] ;
  wire \u_writer.write_data[3] ;
  wire \u_writer.write_data[4] ;
  wire \u_writer.write_data[5] ;
  wire \u_writer.write_data[6] ;
  wire \u_writer.write_data[7] ;
  wire \u_writer.write_data[8] ;
  wire \u_writer.write_data[9] ;
  wire \u_writer.write_data[10] ;
  wire \u_writer.write_data[11] ;
  wire \u_writer.write_data[12] ;
  wire \u_writer.write_data[13] ;
  wire \u_writer.write_data[14] ;
  wire \u_writer.write_data[15] ;
  wire \u_writer.write_data[16] ;
  wire \u_writer.write_data[17] ;
  wire \u_writer.write_data[18] ;
  wire \u_writer.write_data[19] ;
  wire \u_writer.write_data[20] ;
  wire \u_writer.write_data[21] ;
  wire \u_writer.write_data[22] ;
  wire \u_writer.write_data[23] ;
  wire \u_writer.write_data[24] ;
  wire \u_writer.write_data[25] ;
  wire \u_writer.write_data[26] ;
  wire \u_writer.write_data[27] ;
  wire \u_writer.write_data[28] ;
  wire \u_writer.write_data[29] ;
  wire \u_writer.write_data[30] ;
  wire \u_writer.write_data[31] ;
  wire \u_window.diag_address_q[0] ;
  wire \u_window.diag_address_q[1] ;
  wire \u_window.diag_address_q[2] ;
  wire \u_window.diag_address_q[3] ;
  wire \u_window.diag_address_q[4] ;
  wire \u_window.diag_address_q[5] ;
  wire \u_window.diag_address_q[6] ;
  wire \u_window.diag_address_q[7] ;
  wire \u_window.diag_address_q[8] ;
  wire \u_binner.slot_number[0] ;
  wire \u_binner.slot_number[1] ;
  wire \u_binner.slot_number[2] ;
  wire \u_binner.slot_number[3] ;
  wire \u_binner.slot_number[4] ;
  wire \u_binner.slot_number[5] ;
  wire \u_binner.slot_number[6] ;
  wire \u_binner.slot_number[7] ;
  wire \u_binner.slot_number[8] ;
  wire \u_binner.slot_number[9] ;
  wire \u_binner.slot_number[10] ;
  wire \u_binner.slot_number[11] ;
  wire \u_binner.slot_number[12] ;
  wire \u_binner.slot_number[13] ;
  wire \u_binner.slot_number[14] ;
  wire \u_binner.slot_number[15] ;
  wire \u_binner.slot_number[16] ;
  wire \u_binner.slot_number[17] ;
  wire \u_writer.location[0][0] ;
  wire \u_writer.location[0][1] ;
  wire \u_writer.location[0][2] ;
  wire \u_writer.location[0][3] ;
  wire \u_writer.location[1][0] ;
  wire \u_writer.location[1][1] ;
  wire \u_writer.location[1][2] ;
  wire \u_writer.location[1][3] ;
  wire \u_binner.slot_counts[0] ;
  wire \u_binner.slot_counts[1] ;
  wire \u_binner.slot_counts[2] ;
  wire \u_binner.slot_counts[3] ;
  wire \u_binner.slot_counts[4] ;
  wire \u_binner.slot_counts[5] ;
  wire \u_binner.slot_counts[6] ;
  wire \u_binner.slot_counts[7] ;
  wire \u_binner.slot_counts[8] ;
  wire \u_binner.slot_counts[9] ;
  wire \u_binner.slot_counts[10] ;
  wire \u_binner.slot_counts[11] ;
  wire \u_binner.slot_counts[12] ;
  wire \u_binner.slot_counts[13] ;
  wire \u_binner.slot_counts[14] ;
  wire \u_binner.slot_counts[15] ;
  wire \u_binner.slot_counts[16] ;
  wire \u_binner.slot_counts[17] ;
  wire \u_binner.slot_counts[18] ;
  wire \u_binner.slot_counts[19] ;
  wire \u_binner.slot_counts[20] ;
  wire \u_binner.slot_counts[21] ;
  wire \u_binner.slot_counts[22] ;
  wire \u_binner.slot_counts[23] ;
  wire \u_writer.buffer[0] ;
  wire \u_writer.buffer[1] ;
  wire \u_writer.buffer[2] ;
  wire \u_writer.buffer[3] ;
  wire \u_writer.buffer[4] ;
  wire \u_writer.buffer[5] ;
  wire \u_writer.buffer[6] ;
  wire \u_writer.buffer[7] ;
  wire \u_writer.buffer[8] ;
  wire \u_writer.buffer[9] ;
  wire \u_writer.buffer[10] ;
  wire \u_writer.buffer[11] ;
  wire \u_writer.buffer[12] ;
  wire \u_writer.buffer[13] ;
  wire \u_writer.buffer[14] ;
  wire \u_writer.buffer[15] ;
  wire \u_writer.buffer[16] ;
  wire \u_writer.buffer[17] ;
  wire \u_writer.buffer[18] ;
  wire \u_writer.buffer[19] ;
  wire \u_writer.buffer[20] ;
  wire \u_writer.buffer[21] ;
  wire \u_writer.buffer[22] ;
  wire \u_writer.buffer[23] ;
  wire \u_binner.bin_base[0] ;
  wire \u_binner.bin_base[1] ;
  wire \u_binner.bin_base[2] ;
  wire \u_binner.bin_base[3] ;
  wire \u_binner.bin_base[4] ;
  wire \u_binner.bin_base[5] ;
  wire \u_binner.bin_base[6] ;
  wire \u_binner.bin_limit[0] ;
  wire \u_binner.bin_limit[1] ;
  wire \u_binner.bin_limit[2] ;
  wire \u_binner.bin_limit[3] ;
  wire \u_binner.bin_limit[4] ;
  wire \u_binner.bin_limit[5] ;
  wire _00003_;
  wire \u_writer.frozen_other[0] ;
  wire \u_writer.frozen_other[1] ;
  wire \u_writer.frozen_other[2] ;
  wire \u_writer.frozen_other[3] ;
  wire \u_writer.frozen_same[0] ;
  wire \u_writer.frozen_same[1] ;
  wire \u_writer.frozen_same[2] ;
  wire \u_writer.frozen_same[3] ;
  wire _00004_;
  wire _00005_;
  wire _00006_;
  wire _00007_;
  wire _00008_;
  wire _00009_;
  wire _00010_;
  wire _00011_;
  wire _00012_;
  wire _00013_;
  wire _00014_;
  wire _00015_;
  wire _00016_;
  wire _00017_;
  wire _00018_;
  wire _00019_;
  wire \u_binner.open_count[1][0] ;
  wire \u_binner.open_count[1][1] ;
  wire \u_binner.open_count[1][2] ;
  wire \u_binner.open_count[1][3] ;
  wire \u_binner.open_count[0][0] ;
  wire \u_binner.open_count[0][1] ;
  wire \u_binner.open_count[0][2] ;
  wire \u_binner.open_count[0][3] ;
  wire \u_binner.open_count[3][0] ;
  wire \u_binner.open_count[3][1] ;
  wire \u_binner.open_count[3][2] ;
  wire \u_binner.open_count[3][3] ;
  wire \u_binner.open_count[2][0] ;
  wire \u_binner.open_count[2][1] ;
  wire \u_binner.open_count[2][2] ;
  wire \u_binner.open_count[2][3] ;
  wire \u_binner.open_count[5][0] ;
  wire \u_binner.open_count[5][1] ;
  wire \u_binner.open_count[5][2] ;
  wire \u_binner.open_count[5][3] ;
  wire \u_binner.open_count[4][0] ;
  wire \u_binner.open_count[4][1] ;
  wire \u_binner.open_count[4][2] ;
  wire \u_binner.open_count[4][3] ;
  wire \u_binner.half[0] ;
  wire \u_binner.half[1] ;
  wire \u_binner.half[2] ;
  wire \u_binner.half[3] ;
  wire \u_binner.half[4] ;
  wire \u_binner.half[5] ;
  wire \u_binner.half[6] ;
  wire \u_binner.half[7] ;
  wire \u_binner.slip_slots[0] ;
  wire \u_binner.slip_slots[1] ;
  wire \u_binner.slip_slots[2] ;
  wire \u_binner.slip_slots[3] ;
  wire \u_binner.slip_slots[4] ;
  wire \u_binner.slip_slots[5] ;
  wire \u_binner.bin_closed[0] ;
  wire \u_binner.bin_closed[1] ;
  wire \u_loop.freq[0] ;
  wire \u_loop.freq[1] ;
  wire \u_loop.freq[2] ;
  wire \u_loop.freq[3] ;
  wire \u_loop.freq[4] ;
  wire \u_loop.freq[5] ;
  wire \u_loop.freq[6] ;
  wire \u_loop.freq[7] ;
  wire \u_loop.freq[8] ;
  wire \u_loop.freq[9] ;
  wire \u_loop.freq[10] ;
  wire \u_loop.freq[11] ;
  wire \u_loop.freq[12] ;
  wire \u_loop.freq[13] ;
  wire \u_loop.freq[14] ;
  wire \u_loop.freq[15] ;
  wire \u_loop.freq[16] ;
  wire \u_loop.freq[17] ;
  wire \u_loop.freq[18] ;
  wire \u_loop.freq[19] ;
  wire \u_loop.freq[20] ;
  wire \u_loop.freq[21] ;
  wire \u_loop.freq[22] ;
  wire _00020_;
  wire \u_binner.phase[3] ;
  wire \u_binner.phase[4] ;
  wire \u_binner.phase[5] ;
  wire \u_binner.phase[6] ;
  wire \u_binner.phase[7] ;
  wire \u_binner.phase[8] ;
  wire \u_binner.phase[9] ;
  wire \u_binner.phase[10] ;
  wire \u_binner.phase[11] ;
  wire \u_binner.phase[12] ;
  wire \u_binner.phase[13] ;
  wire \u_binner.phase[14] ;
  wire \u_binner.phase[15] ;
  wire \u_binner.phase[16] ;
  wire \u_binner.phase[17] ;
  wire \u_binner.phase[18] ;
  wire \u_binner.phase[19] ;
  wire \u_binner.phase[20] ;
  wire \u_binner.phase[21] ;
  wire \u_binner.phase[22] ;
  wire \u_binner.phase[23] ;
  wire \u_settings.slip_count[0] ;
  wire \u_settings.slip_count[1] ;
  wire \u_settings.slip_count[2] ;
  wire \u_settings.slip_count[3] ;
  wire \u_settings.slip_count[4] ;
  wire \u_settings.slip_count[5] ;
  wire \u_loop.freq_next[0] ;
  wire \u_loop.freq_next[1] ;
  wire \u_loop.freq_next[2] ;
  wire \u_loop.freq_next[3] ;
  wire \u_loop.freq_next[4] ;
  wire \u_loop.freq_next[5] ;
  wire \u_loop.freq_next[6] ;
  wire \u_loop.freq_next[7] ;
  wire \u_loop.freq_next[8] ;
  wire \u_loop.freq_next[9] ;
  wire \u_loop.freq_next[10] ;
  wire \u_loop.freq_next[11] ;
  wire \u_loop.freq_next[12] ;
  wire \u_loop.freq_next[13] ;
  wire \u_loop.freq_next[14] ;
  wire \u_loop.freq_next[15] ;
  wire \u_loop.freq_next[16] ;
  wire \u_loop.freq_next[17] ;
  wire \u_loop.freq_next[18] ;
  wire \u_loop.freq_next[19] ;
  wire \u_loop.freq_next[20] ;
  wire \u_loop.freq_next[21] ;
  wire \u_loop.freq_next[22] ;
  wire _00021_;
  wire \u_loop.integral[0] ;
  wire \u_loop.integral[1] ;
  wire \u_loop.integral[2] ;
  wire \u_loop.integral[3] ;
  wire \u_loop.integral[4] ;
  wire \u_loop.integral[5] ;
  wire \u_loop.integral[6] ;
  wire \u_loop.integral[7] ;
  wire \u_loop.integral[8] ;
  wire \u_loop.integral[9] ;
  wire \u_loop.integral[10] ;
  wire \u_loop.integral[11] ;
  wire \u_loop.integral[12] ;
  wire \u_loop.integral[13] ;
  wire \u_loop.integral[14] ;
  wire \u_loop.integral[15] ;
  wire \u_loop.integral[16] ;
  wire \u_loop.integral[17] ;
  wire \u_loop.integral[18] ;
  wire \u_loop.integral[19] ;
  wire \u_loop.integral[20] ;
  wire \u_loop.integral[21] ;
  wire \u_loop.proportional[0] ;
  wire \u_loop.proportional[1] ;
  wire \u_loop.proportional[2] ;
  wire \u_loop.proportional[3] ;
  wire \u_loop.proportional[4] ;
  wire \u_loop.proportional[5] ;
  wire \u_loop.proportional[6] ;
  wire \u_loop.proportional[7] ;
  wire \u_loop.proportional[8] ;
  wire \u_loop.proportional[9] ;
  wire \u_loop.proportional[10] ;
  wire \u_loop.proportional[11] ;
  wire \u_loop.proportional[12] ;
  wire \u_loop.proportional[13] ;
  wire \u_loop.proportional[14] ;
  wire \u_loop.proportional[15] ;
  wire \u_loop.proportional[16] ;
  wire \u_loop.proportional[17] ;
  wire \u_loop.proportional[18] ;
  wire \u_loop.proportional[19] ;
  wire \u_loop.proportional[20] ;
  wire \u_loop.proportional[21] ;
  wire \u_loop.error[0] ;
  wire \u_loop.error[1] ;
  wire \u_loop.error[2] ;
  wire \u_loop.error[3] ;
  wire \u_loop.error[4] ;
  wire \u_loop.error[5] ;
  wire \u_loop.error[6] ;
  wire \u_loop.error[7] ;
  wire \u_settings.ki[0] ;
  wire _00022_;
  wire _00023_;
  wire \u_settings.ki[3] ;
  wire _00024_;
  wire _00025_;
  wire \u_settings.kp[2] ;
  wire _00026_;
  wire \u_loop.high_sum_q[0] ;
  wire \u_loop.high_sum_q[1] ;
  wire \u_loop.high_sum_q[2] ;
  wire \u_loop.high_sum_q[3] ;
  wire \u_loop.high_sum_q[4] ;
  wire \u_loop.high_sum_q[5] ;
  wire \u_loop.high_sum_q[6] ;
  wire \u_loop.low_sum_q[0] ;
  wire \u_loop.low_sum_q[1] ;
  wire \u_loop.low_sum_q[2] ;
  wire \u_loop.low_sum_q[3] ;
  wire \u_loop.low_sum_q[4] ;
  wire \u_loop.low_sum_q[5] ;
  wire \u_loop.low_sum_q[6] ;
  wire \u_settings.ki_next[0] ;
  wire _00027_;
  wire _00028_;
  wire \u_settings.ki_next[3] ;
  wire _00029_;
  wire _00030_;
  wire \u_settings.kp_next[2] ;
  wire _00031_;
  wire \u_settings.ki_q[0] ;
  wire \u_settings.ki_q[1] ;
  wire \u_settings.ki_q[2] ;
  wire \u_settings.ki_q[3] ;
  wire \u_settings.kp_q[0] ;
  wire \u_settings.kp_q[1] ;
  wire \u_settings.kp_q[2] ;
  wire \u_settings.kp_q[3] ;
  wire _00032_;
  wire \u_binner.bin_position[2][0] ;
  wire \u_binner.bin_position[2][1] ;
  wire \u_binner.bin_position[2][2] ;
  wire \u_loop.freq_times3[0] ;
  wire \u_loop.freq_times3[1] ;
  wire \u_loop.freq_times3[2] ;
  wire \u_loop.freq_times3[3] ;
  wire \u_loop.freq_times3[4] ;
  wire \u_loop.freq_times3[5] ;
  wire \u_loop.freq_times3[6] ;
  wire \u_loop.freq_times3[7] ;
  wire \u_loop.freq_times3[8] ;
  wire \u_loop.freq_times3[9] ;
  wire \u_loop.freq_times3[10] ;
  wire \u_loop.freq_times3[11] ;
  wire \u_loop.freq_times3[12] ;
  wire \u_loop.freq_times3[13] ;
  wire \u_loop.freq_times3[14] ;
  wire \u_loop.freq_times3[15] ;
  wire \u_loop.freq_times3[16] ;
  wire \u_loop.freq_times3[17] ;
  wire \u_loop.freq_times3[18] ;
  wire \u_loop.freq_times3[19] ;
  wire \u_loop.freq_times3[20] ;
  wire \u_loop.freq_times3[21] ;
  wire \u_loop.freq_times3[22] ;
  wire _00033_;
  wire _00034_;
  wire \u_loop.freq_times3[25] ;
  wire \u_loop.freq_times3[26] ;
  wire \u_loop.freq_times5[0] ;
  wire \u_loop.freq_times5[1] ;
  wire \u_loop.freq_times5[2] ;
  wire \u_loop.freq_times5[3] ;
  wire \u_loop.freq_times5[4] ;
  wire \u_loop.freq_times5[5] ;
  wire \u_loop.freq_times5[6] ;
  wire \u_loop.freq_times5[7] ;
  wire \u_loop.freq_times5[8] ;
  wire \u_loop.freq_times5[9] ;
  wire \u_loop.freq_times5[10] ;
  wire \u_loop.freq_times5[11] ;
  wire \u_loop.freq_times5[12] ;
  wire \u_loop.freq_times5[13] ;
  wire \u_loop.freq_times5[14] ;
  wire \u_loop.freq_times5[15] ;
  wire \u_loop.freq_times5[16] ;
  wire \u_loop.freq_times5[17] ;
  wire \u_loop.freq_times5[18] ;
  wire \u_loop.freq_times5[19] ;
  wire \u_loop.freq_times5[20] ;
  wire \u_loop.freq_times5[21] ;
  wire \u_loop.freq_times5[22] ;
  wire _00035_;
  wire \u_loop.freq_times5[24] ;
  wire _00036_;
  wire \u_loop.freq_times5[26] ;
  wire \u_loop.freq_times7[0] ;
  wire \u_loop.freq_times7[1] ;
  wire \u_loop.freq_times7[2] ;
  wire \u_loop.freq_times7[3] ;
  wire \u_loop.freq_times7[4] ;
  wire \u_loop.freq_times7[5] ;
  wire \u_loop.freq_times7[6] ;
  wire \u_loop.freq_times7[7] ;
  wire \u_loop.freq_times7[8] ;
  wire \u_loop.freq_times7[9] ;
  wire \u_loop.freq_times7[10] ;
  wire \u_loop.freq_times7[11] ;
  wire \u_loop.freq_times7[12] ;
  wire \u_loop.freq_times7[13] ;
  wire \u_loop.freq_times7[14] ;
  wire \u_loop.freq_times7[15] ;
  wire \u_loop.freq_times7[16] ;
  wire \u_loop.freq_times7[17] ;
  wire \u_loop.freq_times7[18] ;
  wire \u_loop.freq_times7[19] ;
  wire \u_loop.freq_times7[20] ;
  wire \u_loop.freq_times7[21] ;
  wire \u_loop.freq_times7[22] ;
  wire _00037_;
  wire _00038_;
  wire _00039_;
  wire \u_loop.freq_times7[26] ;
  wire \u_binner.fine_q[0] ;
  wire \u_binner.fine_q[1] ;
  wire \u_binner.fine_q[2] ;
  wire \u_binner.fine_q[3] ;
  wire \u_binner.fine_q[4] ;
  wire \u_binner.fine_q[5] ;
  wire \u_binner.fine_q[6] ;
  wire \u_binner.fine_q[7] ;
  wire \u_binner.fine_q[8] ;
  wire \u_binner.fine_q[9] ;
  wire \u_binner.fine_q[10] ;
  wire \u_binner.fine_q[11] ;
  wire \u_binner.bin_position[1][0] ;
  wire \u_binner.bin_position[1][1] ;
  wire \u_binner.bin_position[1][2] ;
  wire \u_binner.bin_position[0][0] ;
  wire \u_binner.bin_position[0][1] ;
  wire \u_binner.bin_position[0][2] ;
  wire \u_binner.bin_position[3][0] ;
  wire \u_binner.bin_position[3][1] ;
  wire \u_binner.bin_position[3][2] ;
  wire \u_binner.phase[0] ;
  wire \u_binner.phase[1] ;
  wire \u_binner.phase[2] ;
  wire \u_binner.slot_valid[0] ;
  wire \u_binner.slot_valid[1] ;
  wire \u_binner.slot_valid[2] ;
  wire \u_binner.flag_q[0] ;
  wire \u_binner.flag_q[1] ;
  wire \u_binner.flag_q[2] ;
  wire \u_binner.flag_q[3] ;
  wire \u_binner.bin_hit[0] ;
  wire \u_binner.bin_hit[1] ;
  wire \u_binner.bin_hit[2] ;
  wire \u_binner.bin_hit[3] ;
  wire \u_ranker.u_presort.out_word[0] ;
  wire \u_ranker.u_presort.out_word[1] ;
  wire \u_ranker.u_presort.out_word[2] ;
  wire \u_ranker.u_presort.out_word[3] ;
  wire \u_ranker.list[101] ;
  wire \u_ranker.list[102] ;
  wire \u_ranker.list[103] ;
  wire \u_ranker.list[104] ;
  wire \u_ranker.list[105] ;
  wire \u_ranker.list[106] ;
  wire \u_ranker.list[107] ;
  wire \u_ranker.list[108] ;
  wire \u_ranker.list[109] ;
  wire \u_ranker.list[110] ;
  wire \u_ranker.list[111] ;
  wire \u_decision.tail_valid ;
  wire \u_decision.take_d ;
  wire \u_loop.decision_erased ;
  wire \u_binner.settings_load ;
  wire \u_writer.write_last ;
  wire \u_ranker.read_bank ;
  wire \u_writer.write_bank ;
  wire \u_writer.write_valid ;
  wire \u_ranker.reading ;
  wire \u_window.diag_bank ;
  wire \u_window.diag_waiting ;
  wire \u_binner.started ;
  wire \u_window.diag_return ;
  wire \u_window.diag_fetch ;
  wire \u_window.diag_request_q ;
  wire \u_settings.freeze ;
  wire \u_writer.frozen_parity ;
  wire \u_settings.slip_request ;
  wire \u_loop.filter_second ;
  wire \u_loop.decision_valid ;
  wire \u_decision.take_q ;
  wire \u_ranker.ranked ;
  wire \u_ranker.u_presort.out_valid ;
  wire \u_window.bank_read_done[0] ;
  wire \u_window.bank_read_done[1] ;
  wire \u_loop.nco_load ;
  wire \u_loop.filter_first ;
  wire \u_ranker.u_presort.pair_valid ;
  wire \u_ranker.data_valid ;
  wire \u_ranker.fetch_valid ;
  wire _00040_;
  wire _00041_;
  wire _00042_;
  wire _00043_;
  wire _00044_;
  wire _00045_;
  wire _00046_;
  wire _00047_;
  wire _00048_;
  wire _00049_;
  wire _00050_;
  wire _00051_;
  wire _00052_;
  wire _00053_;
  wire _00054_;
  wire _00055_;
  wire _00056_;
  wire _00057_;
  wire _00058_;
  wire _00059_;
  wire _00060_;
  wire _00061_;
  wire _00062_;
  wire _00063_;
  wire _00064_;
  wire _00065_;
  wire _00066_;
  wire _00067_;
  wire _00068_;
  wire _00069_;
  wire _00070_;
  wire _00071_;
  wire _00072_;
  wire _00073_;
  wire _00074_;
  wire _00075_;
  wire _00076_;
  wire _00077_;
  wire _00078_;
  wire _00079_;
  wire _00080_;
  wire _00081_;
  wire _00082_;
  wire _00083_;
  wire _00084_;
  wire _00085_;
  wire _00086_;
  wire _00087_;
  wire _00088_;
  wire _00089_;
  wire _00090_;
  wire _00091_;
  wire _00092_;
  wire _00093_;
  wire _00094_;
  wire _00095_;
  wire _00096_;
  wire _00097_;
  wire _00098_;
  wire _00099_;
  wire _00100_;
  wire _00101_;
  wire _00102_;
  wire _00103_;
  wire _00104_;
  wire _00105_;
  wire _00106_;
  wire _00107_;
  wire _00108_;
  wire _00109_;
  wire _00110_;
  wire _00111_;
  wire _00112_;
  wire _00113_;
  wire _00114_;
  wire _00115_;
  wire _00116_;
  wire _00117_;
  wire _00118_;
  wire _00119_;
  wire _00120_;
  wire _00121_;
  wire _00122_;
  wire _00123_;
  wire _00124_;
  wire _00125_;
  wire _00126_;
  wire _00127_;
  wire _00128_;
  wire _00129_;
  wire _00130_;
  wire _00131_;
  wire _00132_;
  wire _00133_;
  wire _00134_;
  wire _00135_;
  wire _00136_;
  wire _00137_;
  wire _00138_;
  wire _00139_;
  wire _00140_;
  wire _00141_;
  wire _00142_;
  wire _00143_;
  wire _00144_;
  wire _00145_;
  wire _00146_;
  wire _00147_;
  wire _00148_;
  wire _00149_;
  wire _00150_;
  wire _00151_;
  wire _00152_;
  wire _00153_;
  wire _00154_;
  wire _00155_;
  wire _00156_;
  wire _00157_;
  wire _00158_;
  wire _00159_;
  wire _00160_;
  wire _00161_;
  wire _00162_;
  wire _00163_;
  wire _00164_;
  wire _00165_;
  wire _00166_;
  wire _00167_;
  wire _00168_;
  wire _00169_;
  wire _00170_;
  wire _00171_;
  wire _00172_;
  wire _00173_;
  wire _00174_;
  wire _00175_;
  wire _00176_;
  wire _00177_;
  wire _00178_;
  wire _00179_;
  wire _00180_;
  wire _00181_;
  wire _00182_;
  wire _00183_;
  wire _00184_;
  wire _00185_;
  wire _00186_;
  wire _00187_;
  wire _00188_;
  wire _00189_;
  wire _00190_;
  wire _00191_;
  wire _00192_;
  wire _00193_;
  wire _00194_;
  wire _00195_;
  wire _00196_;
  wire _00197_;
  wire _00198_;
  wire _00199_;
  wire _00200_;
  wire _00201_;
  wire _00202_;
  wire _00203_;
  wire _00204_;
  wire _00205_;
  wire _00206_;
  wire _00207_;
  wire _00208_;
  wire _00209_;
  wire _00210_;
  wire _00211_;
  wire _00212_;
  wire _00213_;
  wire _00214_;
  wire _00215_;
  wire _00216_;
  wire _00217_;
  wire _00218_;
  wire _00219_;
  wire _00220_;
  wire _00221_;
  wire _00222_;
  wire _00223_;
  wire _00224_;
  wire _00225_;
  wire _00226_;
  wire _00227_;
  wire _00228_;
  wire _00229_;
  wire _00230_;
  wire _00231_;
  wire _00232_;
  wire _00233_;
  wire _00234_;
  wire _00235_;
  wire _00236_;
  wire _00237_;
  wire _00238_;
  wire _00239_;
  wire _00240_;
  wire _00241_;
  wire _00242_;
  wire _00243_;
  wire _00244_;
  wire _00245_;
  wire _00246_;
  wire _00247_;
  wire _00248_;
  wire _00249_;
  wire _00250_;
  wire _00251_;
  wire _00252_;
  wire _00253_;
  wire _00254_;
  wire _00255_;
  wire _00256_;
  wire _00257_;
  wire _00258_;
  wire _00259_;
  wire _00260_;
  wire _00261_;
  wire _00262_;
  wire _00263_;
  wire _00264_;
  wire _00265_;
  wire _00266_;
  wire _00267_;
  wire _00268_;
  wire _00269_;
  wire _00270_;
  wire _00271_;
  wire _00272_;
  wire _00273_;
  wire _00274_;
  wire _00275_;
  wire _00276_;
  wire _00277_;
  wire _00278_;
  wire _00279_;
  wire _00280_;
  wire _00281_;
  wire _00282_;
  wire _00283_;
  wire _00284_;
  wire _00285_;
  wire _00286_;
  wire _00287_;
  wire _00288_;
  wire _00289_;
  wire _00290_;
  wire _00291_;
  wire _00292_;
  wire _00293_;
  wire _00294_;
  wire _00295_;
  wire _00296_;
  wire _00297_;
  wire _00298_;
  wire _00299_;
  wire _00300_;
  wire _00301_;
  wire _00302_;
  wire _00303_;
  wire _00304_;
  wire _00305_;
  wire _00306_;
  wire _00307_;
  wire _00308_;
  wire _00309_;
  wire _00310_;
  wire _00311_;
  wire _00312_;
  wire _00313_;
  wire _00314_;
  wire _00315_;
  wire _00316_;
  wire _00317_;
  wire _00318_;
  wire _00319_;
  wire _00320_;
  wire _00321_;
  wire _00322_;
  wire _00323_;
  wire _00324_;
  wire _00325_;
  wire _00326_;
  wire _00327_;
  wire _00328_;
  wire _00329_;
  wire _00330_;
  wire _00331_;
  wire _00332_;
  wire _00333_;
  wire _00334_;
  wire _00335_;
  wire _00336_;
  wire _00337_;
  wire _00338_;
  wire _00339_;
  wire _00340_;
  wire _00341_;
  wire _00342_;
  wire _00343_;
  wire _00344_;
  wire _00345_;
  wire _00346_;
  wire _00347_;
  wire _00348_;
  wire _00349_;
  wire _00350_;
  wire _00351_;
  wire _00352_;
  wire _00353_;
  wire _00354_;
  wire _00355_;
  wire _00356_;
  wire _00357_;
  wire _00358_;
  wire _00359_;
  wire _00360_;
  wire _00361_;
  wire _00362_;
  wire _00363_;
  wire _00364_;
  wire _00365_;
  wire _00366_;
  wire _00367_;
  wire _00368_;
  wire _00369_;
  wire _00370_;
  wire _00371_;
  wire _00372_;
  wire _00373_;
  wire _00374_;
  wire _00375_;
  wire _00376_;
  wire _00377_;
  wire _00378_;
  wire _00379_;
  wire _00380_;
  wire _00381_;
  wire _00382_;
  wire _00383_;
  wire _00384_;
  wire _00385_;
  wire _00386_;
  wire _00387_;
  wire _00388_;
  wire _00389_;
  wire _00390_;
  wire _00391_;
  wire _00392_;
  wire _00393_;
  wire _00394_;
  wire _00395_;
  wire _00396_;
  wire _00397_;
  wire _00398_;
  wire _00399_;
  wire _00400_;
  wire _00401_;
  wire _00402_;
  wire _00403_;
  wire _00404_;
  wire _00405_;
  wire _00406_;
  wire _00407_;
  wire _00408_;
  wire _00409_;
  wire _00410_;
  wire _00411_;
  wire _00412_;
  wire _00413_;
  wire _00414_;
  wire _00415_;
  wire _00416_;
  wire _00417_;
  wire _00418_;
  wire _00419_;
  wire _00420_;
  wire _00421_;
  wire _00422_;
  wire _00423_;
  wire _00424_;
  wire _00425_;
  wire _00426_;
  wire _00427_;
  wire _00428_;
  wire _00429_;
  wire _00430_;
  wire _00431_;
  wire _00432_;
  wire _00433_;
  wire _00434_;
  wire _00435_;
  wire _00436_;
  wire _00437_;
  wire _00438_;
  wire _00439_;
  wire _00440_;
  wire _00441_;
  wire _00442_;
  wire _00443_;
  wire _00444_;
  wire _00445_;
  wire _00446_;
  wire _00447_;
  wire _00448_;
  wire _00449_;
  wire _00450_;
  wire _00451_;
  wire _00452_;
  wire _00453_;
  wire _00454_;
  wire _00455_;
  wire _00456_;
  wire _00457_;
  wire _00458_;
  wire _00459_;
  wire _00460_;
  wire _00461_;
  wire _00462_;
  wire _00463_;
  wire _00464_;
  wire _00465_;
  wire _00466_;
  wire _00467_;
  wire _00468_;
  wire _00469_;
  wire _00470_;
  wire _00471_;
  wire _00472_;
  wire _00473_;
  wire _00474_;
  wire _00475_;
  wire _00476_;
  wire _00477_;
  wire _00478_;
  wire _00479_;
  wire _00480_;
  wire _00481_;
  wire _00482_;
  wire _00483_;
  wire _00484_;
  wire _00485_;
  wire _00486_;
  wire _00487_;
  wire _00488_;
  wire _00489_;
  wire _00490_;
  wire _00491_;
  wire _00492_;
  wire _00493_;
  wire _00494_;
  wire _00495_;
  wire _00496_;
  wire _00497_;
  wire _00498_;
  wire _00499_;
  wire _00500_;
  wire _00501_;
  wire _00502_;
  wire _00503_;
  wire _00504_;
  wire _00505_;
  wire _00506_;
  wire _00507_;
  wire _00508_;
  wire _00509_;
  wire _00510_;
  wire _00511_;
  wire _00512_;
  wire _00513_;
  wire _00514_;
  wire _00515_;
  wire _00516_;
  wire _00517_;
  wire _00518_;
  wire _00519_;
  wire _00520_;
  wire _00521_;
  wire _00522_;
  wire _00523_;
  wire _00524_;
  wire _00525_;
  wire _00526_;
  wire _00527_;
  wire _00528_;
  wire _00529_;
  wire _00530_;
  wire _00531_;
  wire _00532_;
  wire _00533_;
  wire _00534_;
  wire _00535_;
  wire _00536_;
  wire _00537_;
  wire _00538_;
  wire _00539_;
  wire _00540_;
  wire _00541_;
  wire _00542_;
  wire _00543_;
  wire _00544_;
  wire _00545_;
  wire _00546_;
  wire _00547_;
  wire _00548_;
  wire _00549_;
  wire _00550_;
  wire _00551_;
  wire _00552_;
  wire _00553_;
  wire _00554_;
  wire _00555_;
  wire _00556_;
  wire _00557_;
  wire _00558_;
  wire _00559_;
  wire _00560_;
  wire _00561_;
  wire _00562_;
  wire _00563_;
  wire _00564_;
  wire _00565_;
  wire _00566_;
  wire _00567_;
  wire _00568_;
  wire _00569_;
  wire _00570_;
  wire _00571_;
  wire _00572_;
  wire _00573_;
  wire _00574_;
  wire _00575_;
  wire _00576_;
  wire _00577_;
  wire _00578_;
  wire _00579_;
  wire _00580_;
  wire _00581_;
  wire _00582_;
  wire _00583_;
  wire _00584_;
  wire _00585_;
  wire _00586_;
  wire _00587_;
  wire _00588_;
  wire _00589_;
  wire _00590_;
  wire _00591_;
  wire _00592_;
  wire _00593_;
  wire _00594_;
  wire _00595_;
  wire _00596_;
  wire _00597_;
  wire _00598_;
  wire _00599_;
  wire _00600_;
  wire _00601_;
  wire _00602_;
  wire _00603_;
  wire _00604_;
  wire _00605_;
  wire _00606_;
  wire _00607_;
  wire _00608_;
  wire _00609_;
  wire _00610_;
  wire _00611_;
  wire _00612_;
  wire _00613_;
  wire _00614_;
  wire _00615_;
  wire _00616_;
  wire _00617_;
  wire _00618_;
  wire _00619_;
  wire _00620_;
  wire _00621_;
  wire _00622_;
  wire _00623_;
  wire _00624_;
  wire _00625_;
  wire _00626_;
  wire _00627_;
  wire _00628_;
  wire _00629_;
  wire _00630_;
  wire _00631_;
  wire _00632_;
  wire _00633_;
  wire _00634_;
  wire _00635_;
  wire _00636_;
  wire _00637_;
  wire _00638_;
  wire _00639_;
  wire _00640_;
  wire _00641_;
  wire _00642_;
  wire _00643_;
  wire _00644_;
  wire _00645_;
  wire _00646_;
  wire _00647_;
  wire _00648_;
  wire _00649_;
  wire _00650_;
  wire _00651_;
  wire _00652_;
  wire _00653_;
  wire _00654_;
  wire _00655_;
  wire _00656_;
  wire _00657_;
  wire _00658_;
  wire _00659_;
  wire _00660_;
  wire _00661_;
  wire _00662_;
  wire _00663_;
  wire _00664_;
  wire _00665_;
  wire _00666_;
  wire _00667_;
  wire _00668_;
  wire _00669_;
  wire _00670_;
  wire _00671_;
  wire _00672_;
  wire _00673_;
  wire _00674_;
  wire _00675_;
  wire _00676_;
  wire _00677_;
  wire _00678_;
  wire _00679_;
  wire _00680_;
  wire _00681_;
  wire _00682_;
  wire _00683_;
  wire _00684_;
  wire _00685_;
  wire _00686_;
  wire _00687_;
  wire _00688_;
  wire _00689_;
  wire _00690_;
  wire _00691_;
  wire _00692_;
  wire _00693_;
  wire _00694_;
  wire _00695_;
  wire _00696_;
  wire _00697_;
  wire _00698_;
  wire _00699_;
  wire _00700_;
  wire _00701_;
  wire _00702_;
  wire _00703_;
  wire _00704_;
  wire _00705_;
  wire _00706_;
  wire _00707_;
  wire _00708_;
  wire _00709_;
  wire _00710_;
  wire _00711_;
  wire _00712_;
  wire _00713_;
  wire _00714_;
  wire _00715_;
  wire _00716_;
  wire _00717_;
  wire _00718_;
  wire _00719_;
  wire _00720_;
  wire _00721_;
  wire _00722_;
  wire _00723_;
  wire _00724_;
  wire _00725_;
  wire _00726_;
  wire _00727_;
  wire _00728_;
  wire _00729_;
  wire _00730_;
  wire _00731_;
  wire _00732_;
  wire _00733_;
  wire _00734_;
  wire _00735_;
  wire _00736_;
  wire _00737_;
  wire _00738_;
  wire _00739_;
  wire _00740_;
  wire _00741_;
  wire _00742_;
  wire _00743_;
  wire _00744_;
  wire _00745_;
  wire _00746_;
  wire _00747_;
  wire _00748_;
  wire _00749_;
  wire _00750_;
  wire _00751_;
  wire _00752_;
  wire _00753_;
  wire _00754_;
  wire _00755_;
  wire _00756_;
  wire _00757_;
  wire _00758_;
  wire _00759_;
  wire _00760_;
  wire _00761_;
  wire _00762_;
  wire _00763_;
  wire _00764_;
  wire _00765_;
  wire _00766_;
  wire _00767_;
  wire _00768_;
  wire _00769_;
  wire _00770_;
  wire _00771_;
  wire _00772_;
  wire _00773_;
  wire _00774_;
  wire _00775_;
  wire _00776_;
  wire _00777_;
  wire _00778_;
  wire _00779_;
  wire _00780_;
  wire _00781_;
  wire _00782_;
  wire _00783_;
  wire _00784_;
  wire _00785_;
  wire _00786_;
  wire _00787_;
  wire _00788_;
  wire _00789_;
  wire _00790_;
  wire _00791_;
  wire _00792_;
  wire _00793_;
  wire _00794_;
  wire _00795_;
  wire _00796_;
  wire _00797_;
  wire _00798_;
  wire _00799_;
  wire _00800_;
  wire _00801_;
  wire _00802_;
  wire _00803_;
  wire _00804_;
  wire _00805_;
  wire _00806_;
  wire _00807_;
  wire _00808_;
  wire _00809_;
  wire _00810_;
  wire _00811_;
  wire _00812_;
  wire _00813_;
  wire _00814_;
  wire _00815_;
  wire _00816_;
  wire _00817_;
  wire _00818_;
  wire _00819_;
  wire _00820_;
  wire _00821_;
  wire _00822_;
  wire _00823_;
  wire _00824_;
  wire _00825_;
  wire _00826_;
  wire _00827_;
  wire _00828_;
  wire _00829_;
  wire _00830_;
  wire _00831_;
  wire _00832_;
  wire _00833_;
  wire _00834_;
  wire _00835_;
  wire _00836_;
  wire _00837_;
  wire _00838_;
  wire _00839_;
  wire _00840_;
  wire _00841_;
  wire _00842_;
  wire _00843_;
  wire _00844_;
  wire _00845_;
  wire _00846_;
  wire _00847_;
  wire _00848_;
  wire _00849_;
  wire _00850_;
  wire _00851_;
  wire _00852_;
  wire _00853_;
  wire _00854_;
  wire _00855_;
  wire _00856_;
  wire _00857_;
  wire _00858_;
  wire _00859_;
  wire _00860_;
  wire _00861_;
  wire _00862_;
  wire _00863_;
  wire _00864_;
  wire _00865_;
  wire _00866_;
  wire _00867_;
  wire _00868_;
  wire _00869_;
  wire _00870_;
  wire _00871_;
  wire _00872_;
  wire _00873_;
  wire _00874_;
  wire _00875_;
  wire _00876_;
  wire _00877_;
  wire _00878_;
  wire _00879_;
  wire _00880_;
  wire _00881_;
  wire _00882_;
  wire _00883_;
  wire _00884_;
  wire _00885_;
  wire _00886_;
  wire _00887_;
  wire _00888_;
  wire _00889_;
  wire _00890_;
  wire _00891_;
  wire _00892_;
  wire _00893_;
  wire _00894_;
  wire _00895_;
  wire _00896_;
  wire _00897_;
  wire _00898_;
  wire _00899_;
  wire _00900_;
  wire _00901_;
  wire _00902_;
  wire _00903_;
  wire _00904_;
  wire _00905_;
  wire _00906_;
  wire _00907_;
  wire _00908_;
  wire _00909_;
  wire _00910_;
  wire _00911_;
  wire _00912_;
  wire _00913_;
  wire _00914_;
  wire _00915_;
  wire _00916_;
  wire _00917_;
  wire _00918_;
  wire _00919_;
  wire _00920_;
  wire _00921_;
  wire _00922_;
  wire _00923_;
  wire _00924_;
  wire _00925_;
  wire _00926_;
  wire _00927_;
  wire _00928_;
  wire _00929_;
  wire _00930_;
  wire _00931_;
  wire _00932_;
  wire _00933_;
  wire _00934_;
  wire _00935_;
  wire _00936_;
  wire _00937_;
  wire _00938_;
  wire _00939_;
  wire _00940_;
  wire _00941_;
  wire _00942_;
  wire _00943_;
  wire _00944_;
  wire _00945_;
  wire _00946_;
  wire _00947_;
  wire _00948_;
  wire _00949_;
  wire _00950_;
  wire _00951_;
  wire _00952_;
  wire _00953_;
  wire _00954_;
  wire _00955_;
  wire _00956_;
  wire _00957_;
  wire _00958_;
  wire _00959_;
  wire _00960_;
  wire _00961_;
  wire _00962_;
  wire _00963_;
  wire _00964_;
  wire _00965_;
  wire _00966_;
  wire _00967_;
  wire _00968_;
  wire _00969_;
  wire _00970_;
  wire _00971_;
  wire _00972_;
  wire _00973_;
  wire _00974_;
  wire _00975_;
  wire _00976_;
  wire _00977_;
  wire _00978_;
  wire _00979_;
  wire _00980_;
  wire _00981_;
  wire _00982_;
  wire _00983_;
  wire _00984_;
  wire _00985_;
  wire _00986_;
  wire _00987_;
  wire _00988_;
  wire _00989_;
  wire _00990_;
  wire _00991_;
  wire _00992_;
  wire _00993_;
  wire _00994_;
  wire _00995_;
  wire _00996_;
  wire _00997_;
  wire _00998_;
  wire _00999_;
  wire _01000_;
  wire _01001_;
  wire _01002_;
  wire _01003_;
  wire _01004_;
  wire _01005_;
  wire _01006_;
  wire _01007_;
  wire _01008_;
  wire _01009_;
  wire _01010_;
  wire _01011_;
  wire _01012_;
  wire _01013_;
  wire _01014_;
  wire _01015_;
  wire _01016_;
  wire _01017_;
  wire _01018_;
  wire _01019_;
  wire _01020_;
  wire _01021_;
  wire _01022_;
  wire _01023_;
  wire _01024_;
  wire _01025_;
  wire _01026_;
  wire _01027_;
  wire _01028_;
  wire _01029_;
  wire _01030_;
  wire _01031_;
  wire _01032_;
  wire _01033_;
  wire _01034_;
  wire _01035_;
  wire _01036_;
  wire _01037_;
  wire _01038_;
  wire _01039_;
  wire _01040_;
  wire _01041_;
  wire _01042_;
  wire _01043_;
  wire _01044_;
  wire _01045_;
  wire _01046_;
  wire _01047_;
  wire _01048_;
  wire _01049_;
  wire _01050_;
  wire _01051_;
  wire _01052_;
  wire _01053_;
  wire _01054_;
  wire _01055_;
  wire _01056_;
  wire _01057_;
  wire _01058_;
  wire _01059_;
  wire _01060_;
  wire _01061_;
  wire _01062_;
  wire _01063_;
  wire _01064_;
  wire _01065_;
  wire _01066_;
  wire _01067_;
  wire _01068_;
  wire _01069_;
  wire _01070_;
  wire _01071_;
  wire _01072_;
  wire _01073_;
  wire _01074_;
  wire _01075_;
  wire _01076_;
  wire _01077_;
  wire _01078_;
  wire _01079_;
  wire _01080_;
  wire _01081_;
  wire _01082_;
  wire _01083_;
  wire _01084_;
  wire _01085_;
  wire _01086_;
  wire _01087_;
  wire _01088_;
  wire _01089_;
  wire _01090_;
  wire _01091_;
  wire _01092_;
  wire _01093_;
  wire _01094_;
  wire _01095_;
  wire _01096_;
  wire _01097_;
  wire _01098_;
  wire _01099_;
  wire _01100_;
  wire _01101_;
  wire _01102_;
  wire _01103_;
  wire _01104_;
  wire _01105_;
  wire _01106_;
  wire _01107_;
  wire _01108_;
  wire _01109_;
  wire _01110_;
  wire _01111_;
  wire _01112_;
  wire _01113_;
  wire _01114_;
  wire _01115_;
  wire _01116_;
  wire _01117_;
  wire _01118_;
  wire _01119_;
  wire _01120_;
  wire _01121_;
  wire _01122_;
  wire _01123_;
  wire _01124_;
  wire _01125_;
  wire _01126_;
  wire _01127_;
  wire _01128_;
  wire _01129_;
  wire _01130_;
  wire _01131_;
  wire _01132_;
  wire _01133_;
  wire _01134_;
  wire _01135_;
  wire _01136_;
  wire _01137_;
  wire _01138_;
  wire _01139_;
  wire _01140_;
  wire _01141_;
  wire _01142_;
  wire _01143_;
  wire _01144_;
  wire _01145_;
  wire _01146_;
  wire _01147_;
  wire _01148_;
  wire _01149_;
  wire _01150_;
  wire _01151_;
  wire _01152_;
  wire _01153_;
  wire _01154_;
  wire _01155_;
  wire _01156_;
  wire _01157_;
  wire _01158_;
  wire _01159_;
  wire _01160_;
  wire _01161_;
  wire _01162_;
  wire _01163_;
  wire _01164_;
  wire _01165_;
  wire _01166_;
  wire _01167_;
  wire _01168_;
  wire _01169_;
  wire _01170_;
  wire _01171_;
  wire _01172_;
  wire _01173_;
  wire _01174_;
  wire _01175_;
  wire _01176_;
  wire _01177_;
  wire _01178_;
  wire _01179_;
  wire _01180_;
  wire _01181_;
  wire _01182_;
  wire _01183_;
  wire _01184_;
  wire _01185_;
  wire _01186_;
  wire _01187_;
  wire _01188_;
  wire _01189_;
  wire _01190_;
  wire _01191_;
  wire _01192_;
  wire _01193_;
  wire _01194_;
  wire _01195_;
  wire _01196_;
  wire _01197_;
  wire _01198_;
  wire _01199_;
  wire _01200_;
  wire _01201_;
  wire _01202_;
  wire _01203_;
  wire _01204_;
  wire _01205_;
  wire _01206_;
  wire _01207_;
  wire _01208_;
  wire _01209_;
  wire _01210_;
  wire _01211_;
  wire _01212_;
  wire _01213_;
  wire _01214_;
  wire _01215_;
  wire _01216_;
  wire _01217_;
  wire _01218_;
  wire _01219_;
  wire _01220_;
  wire _01221_;
  wire _01222_;
  wire _01223_;
  wire _01224_;
  wire _01225_;
  wire _01226_;
  wire _01227_;
  wire _01228_;
  wire _01229_;
  wire _01230_;
  wire _01231_;
  wire _01232_;
  wire _01233_;
  wire _01234_;
  wire _01235_;
  wire _01236_;
  wire _01237_;
  wire _01238_;
  wire _01239_;
  wire _01240_;
  wire _01241_;
  wire _01242_;
  wire _01243_;
  wire _01244_;
  wire _01245_;
  wire _01246_;
  wire _01247_;
  wire _01248_;
  wire _01249_;
  wire _01250_;
  wire _01251_;
  wire _01252_;
  wire _01253_;
  wire _01254_;
  wire _01255_;
  wire _01256_;
  wire _01257_;
  wire _01258_;
  wire _01259_;
  wire _01260_;
  wire _01261_;
  wire _01262_;
  wire _01263_;
  wire _01264_;
  wire _01265_;
  wire _01266_;
  wire _01267_;
  wire _01268_;
  wire _01269_;
  wire _01270_;
  wire _01271_;
  wire _01272_;
  wire _01273_;
  wire _01274_;
  wire _01275_;
  wire _01276_;
  wire _01277_;
  wire _01278_;
  wire _01279_;
  wire _01280_;
  wire _01281_;
  wire _01282_;
  wire _01283_;
  wire _01284_;
  wire _01285_;
  wire _01286_;
  wire _01287_;
  wire _01288_;
  wire _01289_;
  wire _01290_;
  wire _01291_;
  wire _01292_;
  wire _01293_;
  wire _01294_;
  wire _01295_;
  wire _01296_;
  wire _01297_;
  wire _01298_;
  wire _01299_;
  wire _01300_;
  wire _01301_;
  wire _01302_;
  wire _01303_;
  wire _01304_;
  wire _01305_;
  wire _01306_;
  wire _01307_;
  wire _01308_;
  wire _01309_;
  wire _01310_;
  wire _01311_;
  wire _01312_;
  wire _01313_;
  wire _01314_;
  wire _01315_;
  wire _01316_;
  wire _01317_;
  wire _01318_;
  wire _01319_;
  wire _01320_;
  wire _01321_;
  wire _01322_;
  wire _01323_;
  wire _01324_;
  wire _01325_;
  wire _01326_;
  wire _01327_;
  wire _01328_;
  wire _01329_;
  wire _01330_;
  wire _01331_;
  wire _01332_;
  wire _01333_;
  wire _01334_;
  wire _01335_;
  wire _01336_;
  wire _01337_;
  wire _01338_;
  wire _01339_;
  wire _01340_;
  wire _01341_;
  wire _01342_;
  wire _01343_;
  wire _01344_;
  wire _01345_;
  wire _01346_;
  wire _01347_;
  wire _01348_;
  wire _01349_;
  wire _01350_;
  wire _01351_;
  wire _01352_;
  wire _01353_;
  wire _01354_;
  wire _01355_;
  wire _01356_;
  wire _01357_;
  wire _01358_;
  wire _01359_;
  wire _01360_;
  wire _01361_;
  wire _01362_;
  wire _01363_;
  wire _01364_;
  wire _01365_;
  wire _01366_;
  wire _01367_;
  wire _01368_;
  wire _01369_;
  wire _01370_;
  wire _01371_;
  wire _01372_;
  wire _01373_;
  wire _01374_;
  wire _01375_;
  wire _01376_;
  wire _01377_;
  wire _01378_;
  wire _01379_;
  wire _01380_;
  wire _01381_;
  wire _01382_;
  wire _01383_;
  wire _01384_;
  wire _01385_;
  wire _01386_;
  wire _01387_;
  wire _01388_;
  wire _01389_;
  wire _01390_;
  wire _01391_;
  wire _01392_;
  wire _01393_;
  wire _01394_;
  wire _01395_;
  wire _01396_;
  wire _01397_;
  wire _01398_;
  wire _01399_;
  wire _01400_;
  wire _01401_;
  wire _01402_;
  wire _01403_;
  wire _01404_;
  wire _01405_;
  wire _01406_;
  wire _01407_;
  wire _01408_;
  wire _01409_;
  wire _01410_;
  wire _01411_;
  wire _01412_;
  wire _01413_;
  wire _01414_;
  wire _01415_;
  wire _01416_;
  wire _01417_;
  wire _01418_;
  wire _01419_;
  wire _01420_;
  wire _01421_;
  wire _01422_;
  wire _01423_;
  wire _01424_;
  wire _01425_;
  wire _01426_;
  wire _01427_;
  wire _01428_;
  wire _01429_;
  wire _01430_;
  wire _01431_;
  wire _01432_;
  wire _01433_;
  wire _01434_;
  wire _01435_;
  wire _01436_;
  wire _01437_;
  wire _01438_;
  wire _01439_;
  wire _01440_;
  wire _01441_;
  wire _01442_;
  wire _01443_;
  wire _01444_;
  wire _01445_;
  wire _01446_;
  wire _01447_;
  wire _01448_;
  wire _01449_;
  wire _01450_;
  wire _01451_;
  wire _01452_;
  wire _01453_;
  wire _01454_;
  wire _01455_;
  wire _01456_;
  wire _01457_;
  wire _01458_;
  wire _01459_;
  wire _01460_;
  wire _01461_;
  wire _01462_;
  wire _01463_;
  wire _01464_;
  wire _01465_;
  wire _01466_;
  wire _01467_;
  wire _01468_;
  wire _01469_;
  wire _01470_;
  wire _01471_;
  wire _01472_;
  wire _01473_;
  wire _01474_;
  wire _01475_;
  wire _01476_;
  wire _01477_;
  wire _01478_;
  wire _01479_;
  wire _01480_;
  wire _01481_;
  wire _01482_;
  wire _01483_;
  wire _01484_;
  wire _01485_;
  wire _01486_;
  wire _01487_;
  wire _01488_;
  wire _01489_;
  wire _01490_;
  wire _01491_;
  wire _01492_;
  wire _01493_;
  wire _01494_;
  wire _01495_;
  wire _01496_;
  wire _01497_;
  wire _01498_;
  wire _01499_;
  wire _01500_;
  wire _01501_;
  wire _01502_;
  wire _01503_;
  wire _01504_;
  wire _01505_;
  wire _01506_;
  wire _01507_;
  wire _01508_;
  wire _01509_;
  wire _01510_;
  wire _01511_;
  wire _01512_;
  wire _01513_;
  wire _01514_;
  wire _01515_;
  wire _01516_;
  wire _01517_;
  wire _01518_;
  wire _01519_;
  wire _01520_;
  wire _01521_;
  wire _01522_;
  wire _01523_;
  wire _01524_;
  wire _01525_;
  wire _01526_;
  wire _01527_;
  wire _01528_;
  wire _01529_;
  wire _01530_;
  wire _01531_;
  wire _01532_;
  wire _01533_;
  wire _01534_;
  wire _01535_;
  wire _01536_;
  wire _01537_;
  wire _01538_;
  wire _01539_;
  wire _01540_;
  wire _01541_;
  wire _01542_;
  wire _01543_;
  wire _01544_;
  wire _01545_;
  wire _01546_;
  wire _01547_;
  wire _01548_;
  wire _01549_;
  wire _01550_;
  wire _01551_;
  wire _01552_;
  wire _01553_;
  wire _01554_;
  wire _01555_;
  wire _01556_;
  wire _01557_;
  wire _01558_;
  wire _01559_;
  wire _01560_;
  wire _01561_;
  wire _01562_;
  wire _01563_;
  wire _01564_;
  wire _01565_;
  wire _01566_;
  wire _01567_;
  wire _01568_;
  wire _01569_;
  wire _01570_;
  wire _01571_;
  wire _01572_;
  wire _01573_;
  wire _01574_;
  wire _01575_;
  wire _01576_;
  wire _01577_;
  wire _01578_;
  wire _01579_;
  wire _01580_;
  wire _01581_;
  wire _01582_;
  wire _01583_;
  wire _01584_;
  wire _01585_;
  wire _01586_;
  wire _01587_;
  wire _01588_;
  wire _01589_;
  wire _01590_;
  wire _01591_;
  wire _01592_;
  wire _01593_;
  wire _01594_;
  wire _01595_;
  wire _01596_;
  wire _01597_;
  wire _01598_;
  wire _01599_;
  wire _01600_;
  wire _01601_;
  wire _01602_;
  wire _01603_;
  wire _01604_;
  wire _01605_;
  wire _01606_;
  wire _01607_;
  wire _01608_;
  wire _01609_;
  wire _01610_;
  wire _01611_;
  wire _01612_;
  wire _01613_;
  wire _01614_;
  wire _01615_;
  wire _01616_;
  wire _01617_;
  wire _01618_;
  wire _01619_;
  wire _01620_;
  wire _01621_;
  wire _01622_;
  wire _01623_;
  wire _01624_;
  wire _01625_;
  wire _01626_;
  wire _01627_;
  wire _01628_;
  wire _01629_;
  wire _01630_;
  wire _01631_;
  wire _01632_;
  wire _01633_;
  wire _01634_;
  wire _01635_;
  wire _01636_;
  wire _01637_;
  wire _01638_;
  wire _01639_;
  wire _01640_;
  wire _01641_;
  wire _01642_;
  wire _01643_;
  wire _01644_;
  wire _01645_;
  wire _01646_;
  wire _01647_;
  wire _01648_;
  wire _01649_;
  wire _01650_;
  wire _01651_;
  wire _01652_;
  wire _01653_;
  wire _01654_;
  wire _01655_;
  wire _01656_;
  wire _01657_;
  wire _01658_;
  wire _01659_;
  wire _01660_;
  wire _01661_;
  wire _01662_;
  wire _01663_;
  wire _01664_;
  wire _01665_;
  wire _01666_;
  wire _01667_;
  wire _01668_;
  wire _01669_;
  wire _01670_;
  wire _01671_;
  wire _01672_;
  wire _01673_;
  wire _01674_;
  wire _01675_;
  wire _01676_;
  wire _01677_;
  wire _01678_;
  wire _01679_;
  wire _01680_;
  wire _01681_;
  wire _01682_;
  wire _01683_;
  wire _01684_;
  wire _01685_;
  wire _01686_;
  wire _01687_;
  wire _01688_;
  wire _01689_;
  wire _01690_;
  wire _01691_;
  wire _01692_;
  wire _01693_;
  wire _01694_;
  wire _01695_;
  wire _01696_;
  wire _01697_;
  wire _01698_;
  wire _01699_;
  wire _01700_;
  wire _01701_;
  wire _01702_;
  wire _01703_;
  wire _01704_;
  wire _01705_;
  wire _01706_;
  wire _01707_;
  wire _01708_;
  wire _01709_;
  wire _01710_;
  wire _01711_;
  wire _01712_;
  wire _01713_;
  wire _01714_;
  wire _01715_;
  wire _01716_;
  wire _01717_;
  wire _01718_;
  wire _01719_;
  wire _01720_;
  wire _01721_;
  wire _01722_;
  wire _01723_;
  wire _01724_;
  wire _01725_;
  wire _01726_;
  wire _01727_;
  wire _01728_;
  wire _01729_;
  wire _01730_;
  wire _01731_;
  wire _01732_;
  wire _01733_;
  wire _01734_;
  wire _01735_;
  wire _01736_;
  wire _01737_;
  wire _01738_;
  wire _01739_;
  wire _01740_;
  wire _01741_;
  wire _01742_;
  wire _01743_;
  wire _01744_;
  wire _01745_;
  wire _01746_;
  wire _01747_;
  wire _01748_;
  wire _01749_;
  wire _01750_;
  wire _01751_;
  wire _01752_;
  wire _01753_;
  wire _01754_;
  wire _01755_;
  wire _01756_;
  wire _01757_;
  wire _01758_;
  wire _01759_;
  wire _01760_;
  wire _01761_;
  wire _01762_;
  wire _01763_;
  wire _01764_;
  wire _01765_;
  wire _01766_;
  wire _01767_;
  wire _01768_;
  wire _01769_;
  wire _01770_;
  wire _01771_;
  wire _01772_;
  wire _01773_;
  wire _01774_;
  wire _01775_;
  wire _01776_;
  wire _01777_;
  wire _01778_;
  wire _01779_;
  wire _01780_;
  wire _01781_;
  wire _01782_;
  wire _01783_;
  wire _01784_;
  wire _01785_;
  wire _01786_;
  wire _01787_;
  wire _01788_;
  wire _01789_;
  wire _01790_;
  wire _01791_;
  wire _01792_;
  wire _01793_;
  wire _01794_;
  wire _01795_;
  wire _01796_;
  wire _01797_;
  wire _01798_;
  wire _01799_;
  wire _01800_;
  wire _01801_;
  wire _01802_;
  wire _01803_;
  wire _01804_;
  wire _01805_;
  wire _01806_;
  wire _01807_;
  wire _01808_;
  wire _01809_;
  wire _01810_;
  wire _01811_;
  wire _01812_;
  wire _01813_;
  wire _01814_;
  wire _01815_;
  wire _01816_;
  wire _01817_;
  wire _01818_;
  wire _01819_;
  wire _01820_;
  wire _01821_;
  wire _01822_;
  wire _01823_;
  wire _01824_;
  wire _01825_;
  wire _01826_;
  wire _01827_;
  wire _01828_;
  wire _01829_;
  wire _01830_;
  wire _01831_;
  wire _01832_;
  wire _01833_;
  wire _01834_;
  wire _01835_;
  wire _01836_;
  wire _01837_;
  wire _01838_;
  wire _01839_;
  wire _01840_;
  wire _01841_;
  wire _01842_;
  wire _01843_;
  wire _01844_;
  wire _01845_;
  wire _01846_;
  wire _01847_;
  wire _01848_;
  wire _01849_;
  wire _01850_;
  wire _01851_;
  wire _01852_;
  wire _01853_;
  wire _01854_;
  wire _01855_;
  wire _01856_;
  wire _01857_;
  wire _01858_;
  wire _01859_;
  wire _01860_;
  wire _01861_;
  wire _01862_;
  wire _01863_;
  wire _01864_;
  wire _01865_;
  wire _01866_;
  wire _01867_;
  wire _01868_;
  wire _01869_;
  wire _01870_;
  wire _01871_;
  wire _01872_;
  wire _01873_;
  wire _01874_;
  wire _01875_;
  wire _01876_;
  wire _01877_;
  wire _01878_;
  wire _01879_;
  wire _01880_;
  wire _01881_;
  wire _01882_;
  wire _01883_;
  wire _01884_;
  wire _01885_;
  wire _01886_;
  wire _01887_;
  wire _01888_;
  wire _01889_;
  wire _01890_;
  wire _01891_;
  wire _01892_;
  wire _01893_;
  wire _01894_;
  wire _01895_;
  wire _01896_;
  wire _01897_;
  wire _01898_;
  wire _01899_;
  wire _01900_;
  wire _01901_;
  wire _01902_;
  wire _01903_;
  wire _01904_;
  wire _01905_;
  wire _01906_;
  wire _01907_;
  wire _01908_;
  wire _01909_;
  wire _01910_;
  wire _01911_;
  wire _01912_;
  wire _01913_;
  wire _01914_;
  wire _01915_;
  wire _01916_;
  wire _01917_;
  wire _01918_;
  wire _01919_;
  wire _01920_;
  wire _01921_;
  wire _01922_;
  wire _01923_;
  wire _01924_;
  wire _01925_;
  wire _01926_;
  wire _01927_;
  wire _01928_;
  wire _01929_;
  wire _01930_;
  wire _01931_;
  wire _01932_;
  wire _01933_;
  wire _01934_;
  wire _01935_;
  wire _01936_;
  wire _01937_;
  wire _01938_;
  wire _01939_;
  wire _01940_;
  wire _01941_;
  wire _01942_;
  wire _01943_;
  wire _01944_;
  wire _01945_;
  wire _01946_;
  wire _01947_;
  wire _01948_;
  wire _01949_;
  wire _01950_;
  wire _01951_;
  wire _01952_;
  wire _01953_;
  wire _01954_;
  wire _01955_;
  wire _01956_;
  wire _01957_;
  wire _01958_;
  wire _01959_;
  wire _01960_;
  wire _01961_;
  wire _01962_;
  wire _01963_;
  wire _01964_;
  wire _01965_;
  wire _01966_;
  wire _01967_;
  wire _01968_;
  wire _01969_;
  wire _01970_;
  wire _01971_;
  wire _01972_;
  wire _01973_;
  wire _01974_;
  wire _01975_;
  wire _01976_;
  wire _01977_;
  wire _01978_;
  wire _01979_;
  wire _01980_;
  wire _01981_;
  wire _01982_;
  wire _01983_;
  wire _01984_;
  wire _01985_;
  wire _01986_;
  wire _01987_;
  wire _01988_;
  wire _01989_;
  wire _01990_;
  wire _01991_;
  wire _01992_;
  wire _01993_;
  wire _01994_;
  wire _01995_;
  wire _01996_;
  wire _01997_;
  wire _01998_;
  wire _01999_;
  wire _02000_;
  wire _02001_;
  wire _02002_;
  wire _02003_;
  wire _02004_;
  wire _02005_;
  wire _02006_;
  wire _02007_;
  wire _02008_;
  wire _02009_;
  wire _02010_;
  wire _02011_;
  wire _02012_;
  wire _02013_;
  wire _02014_;
  wire _02015_;
  wire _02016_;
  wire _02017_;
  wire _02018_;
  wire _02019_;
  wire _02020_;
  wire _02021_;
  wire _02022_;
  wire _02023_;
  wire _02024_;
  wire _02025_;
  wire _02026_;
  wire _02027_;
  wire _02028_;
  wire _02029_;
  wire _02030_;
  wire _02031_;
  wire _02032_;
  wire _02033_;
  wire _02034_;
  wire _02035_;
  wire _02036_;
  wire _02037_;
  wire _02038_;
  wire _02039_;
  wire _02040_;
  wire _02041_;
  wire _02042_;
  wire _02043_;
  wire _02044_;
  wire _02045_;
  wire _02046_;
  wire _02047_;
  wire _02048_;
  wire _02049_;
  wire _02050_;
  wire _02051_;
  wire _02052_;
  wire _02053_;
  wire _02054_;
  wire _02055_;
  wire _02056_;
  wire _02057_;
  wire _02058_;
  wire _02059_;
  wire _02060_;
  wire _02061_;
  wire _02062_;
  wire _02063_;
  wire _02064_;
  wire _02065_;
  wire _02066_;
  wire _02067_;
  wire _02068_;
  wire _02069_;
  wire _02070_;
  wire _02071_;
  wire _02072_;
  wire _02073_;
  wire _02074_;
  wire _02075_;
  wire _02076_;
  wire _02077_;
  wire _02078_;
  wire _02079_;
  wire _02080_;
  wire _02081_;
  wire _02082_;
  wire _02083_;
  wire _02084_;
  wire _02085_;
  wire _02086_;
  wire _02087_;
  wire _02088_;
  wire _02089_;
  wire _02090_;
  wire _02091_;
  wire _02092_;
  wire _02093_;
  wire _02094_;
  wire _02095_;
  wire _02096_;
  wire _02097_;
  wire _02098_;
  wire _02099_;
  wire _02100_;
  wire _02101_;
  wire _02102_;
  wire _02103_;
  wire _02104_;
  wire _02105_;
  wire _02106_;
  wire _02107_;
  wire _02108_;
  wire _02109_;
  wire _02110_;
  wire _02111_;
  wire _02112_;
  wire _02113_;
  wire _02114_;
  wire _02115_;
  wire _02116_;
  wire _02117_;
  wire _02118_;
  wire _02119_;
  wire _02120_;
  wire _02121_;
  wire _02122_;
  wire _02123_;
  wire _02124_;
  wire _02125_;
  wire _02126_;
  wire _02127_;
  wire _02128_;
  wire _02129_;
  wire _02130_;
  wire _02131_;
  wire _02132_;
  wire _02133_;
  wire _02134_;
  wire _02135_;
  wire _02136_;
  wire _02137_;
  wire _02138_;
  wire _02139_;
  wire _02140_;
  wire _02141_;
  wire _02142_;
  wire _02143_;
  wire _02144_;
  wire _02145_;
  wire _02146_;
  wire _02147_;
  wire _02148_;
  wire _02149_;
  wire _02150_;
  wire _02151_;
  wire _02152_;
  wire _02153_;
  wire _02154_;
  wire _02155_;
  wire _02156_;
  wire _02157_;
  wire _02158_;
  wire _02159_;
  wire _02160_;
  wire _02161_;
  wire _02162_;
  wire _02163_;
  wire _02164_;
  wire _02165_;
  wire _02166_;
  wire _02167_;
  wire _02168_;
  wire _02169_;
  wire _02170_;
  wire _02171_;
  wire _02172_;
  wire _02173_;
  wire _02174_;
  wire _02175_;
  wire _02176_;
  wire _02177_;
  wire _02178_;
  wire _02179_;
  wire _02180_;
  wire _02181_;
  wire _02182_;
  wire _02183_;
  wire _02184_;
  wire _02185_;
  wire _02186_;
  wire _02187_;
  wire _02188_;
  wire _02189_;
  wire _02190_;
  wire _02191_;
  wire _02192_;
  wire _02193_;
  wire _02194_;
  wire _02195_;
  wire _02196_;
  wire _02197_;
  wire _02198_;
  wire _02199_;
  wire _02200_;
  wire _02201_;
  wire _02202_;
  wire _02203_;
  wire _02204_;
  wire _02205_;
  wire _02206_;
  wire _02207_;
  wire _02208_;
  wire _02209_;
  wire _02210_;
  wire _02211_;
  wire _02212_;
  wire _02213_;
  wire _02214_;
  wire _02215_;
  wire _02216_;
  wire _02217_;
  wire _02218_;
  wire _02219_;
  wire _02220_;
  wire _02221_;
  wire _02222_;
  wire _02223_;
  wire _02224_;
  wire _02225_;
  wire _02226_;
  wire _02227_;
  wire _02228_;
  wire _02229_;
  wire _02230_;
  wire _02231_;
  wire _02232_;
  wire _02233_;
  wire _02234_;
  wire _02235_;
  wire _02236_;
  wire _02237_;
  wire _02238_;
  wire _02239_;
  wire _02240_;
  wire _02241_;
  wire _02242_;
  wire _02243_;
  wire _02244_;
  wire _02245_;
  wire _02246_;
  wire _02247_;
  wire _02248_;
  wire _02249_;
  wire _02250_;
  wire _02251_;
  wire _02252_;
  wire _02253_;
  wire _02254_;
  wire _02255_;
  wire _02256_;
  wire _02257_;
  wire _02258_;
  wire _02259_;
  wire _02260_;
  wire _02261_;
  wire _02262_;
  wire _02263_;
  wire _02264_;
  wire _02265_;
  wire _02266_;
  wire _02267_;
  wire _02268_;
  wire _02269_;
  wire _02270_;
  wire _02271_;
  wire _02272_;
  wire _02273_;
  wire _02274_;
  wire _02275_;
  wire _02276_;
  wire _02277_;
  wire _02278_;
  wire _02279_;
  wire _02280_;
  wire _02281_;
  wire _02282_;
  wire _02283_;
  wire _02284_;
  wire _02285_;
  wire _02286_;
  wire _02287_;
  wire _02288_;
  wire _02289_;
  wire _02290_;
  wire _02291_;
  wire _02292_;
  wire _02293_;
  wire _02294_;
  wire _02295_;
  wire _02296_;
  wire _02297_;
  wire _02298_;
  wire _02299_;
  wire _02300_;
  wire _02301_;
  wire _02302_;
  wire _02303_;
  wire _02304_;
  wire _02305_;
  wire _02306_;
  wire _02307_;
  wire _02308_;
  wire _02309_;
  wire _02310_;
  wire _02311_;
  wire _02312_;
  wire _02313_;
  wire _02314_;
  wire _02315_;
  wire _02316_;
  wire _02317_;
  wire _02318_;
  wire _02319_;
  wire _02320_;
  wire _02321_;
  wire _02322_;
  wire _02323_;
  wire _02324_;
  wire _02325_;
  wire _02326_;
  wire _02327_;
  wire _02328_;
  wire _02329_;
  wire _02330_;
  wire _02331_;
  wire _02332_;
  wire _02333_;
  wire _02334_;
  wire _02335_;
  wire _02336_;
  wire _02337_;
  wire _02338_;
  wire _02339_;
  wire _02340_;
  wire _02341_;
  wire _02342_;
  wire _02343_;
  wire _02344_;
  wire _02345_;
  wire _02346_;
  wire _02347_;
  wire _02348_;
  wire _02349_;
  wire _02350_;
  wire _02351_;
  wire _02352_;
  wire _02353_;
  wire _02354_;
  wire _02355_;
  wire _02356_;
  wire _02357_;
  wire _02358_;
  wire _02359_;
  wire _02360_;
  wire _02361_;
  wire _02362_;
  wire _02363_;
  wire _02364_;
  wire _02365_;
  wire _02366_;
  wire _02367_;
  wire _02368_;
  wire _02369_;
  wire _02370_;
  wire _02371_;
  wire _02372_;
  wire _02373_;
  wire _02374_;
  wire _02375_;
  wire _02376_;
  wire _02377_;
  wire _02378_;
  wire _02379_;
  wire _02380_;
  wire _02381_;
  wire _02382_;
  wire _02383_;
  wire _02384_;
  wire _02385_;
  wire _02386_;
  wire _02387_;
  wire _02388_;
  wire _02389_;
  wire _02390_;
  wire _02391_;
  wire _02392_;
  wire _02393_;
  wire _02394_;
  wire _02395_;
  wire _02396_;
  wire _02397_;
  wire _02398_;
  wire _02399_;
  wire _02400_;
  wire _02401_;
  wire _02402_;
  wire _02403_;
  wire _02404_;
  wire _02405_;
  wire _02406_;
  wire _02407_;
  wire _02408_;
  wire _02409_;
  wire _02410_;
  wire _02411_;
  wire _02412_;
  wire _02413_;
  wire _02414_;
  wire _02415_;
  wire _02416_;
  wire _02417_;
  wire _02418_;
  wire _02419_;
  wire _02420_;
  wire _02421_;
  wire _02422_;
  wire _02423_;
  wire _02424_;
  wire _02425_;
  wire _02426_;
  wire _02427_;
  wire _02428_;
  wire _02429_;
  wire _02430_;
  wire _02431_;
  wire _02432_;
  wire _02433_;
  wire _02434_;
  wire _02435_;
  wire _02436_;
  wire _02437_;
  wire _02438_;
  wire _02439_;
  wire _02440_;
  wire _02441_;
  wire _02442_;
  wire _02443_;
  wire _02444_;
  wire _02445_;
  wire _02446_;
  wire _02447_;
  wire _02448_;
  wire _02449_;
  wire _02450_;
  wire _02451_;
  wire _02452_;
  wire _02453_;
  wire _02454_;
  wire _02455_;
  wire _02456_;
  wire _02457_;
  wire _02458_;
  wire _02459_;
  wire _02460_;
  wire _02461_;
  wire _02462_;
  wire _02463_;
  wire _02464_;
  wire _02465_;
  wire _02466_;
  wire _02467_;
  wire _02468_;
  wire _02469_;
  wire _02470_;
  wire _02471_;
  wire _02472_;
  wire _02473_;
  wire _02474_;
  wire _02475_;
  wire _02476_;
  wire _02477_;
  wire _02478_;
  wire _02479_;
  wire _02480_;
  wire _02481_;
  wire _02482_;
  wire _02483_;
  wire _02484_;
  wire _02485_;
  wire _02486_;
  wire _02487_;
  wire _02488_;
  wire _02489_;
  wire _02490_;
  wire _02491_;
  wire _02492_;
  wire _02493_;
  wire _02494_;
  wire _02495_;
  wire _02496_;
  wire _02497_;
  wire _02498_;
  wire _02499_;
  wire _02500_;
  wire _02501_;
  wire _02502_;
  wire _02503_;
  wire _02504_;
  wire _02505_;
  wire _02506_;
  wire _02507_;
  wire _02508_;
  wire _02509_;
  wire _02510_;
  wire _02511_;
  wire _02512_;
  wire _02513_;
  wire _02514_;
  wire _02515_;
  wire _02516_;
  wire _02517_;
  wire _02518_;
  wire _02519_;
  wire _02520_;
  wire _02521_;
  wire _02522_;
  wire _02523_;
  wire _02524_;
  wire _02525_;
  wire _02526_;
  wire _02527_;
  wire _02528_;
  wire _02529_;
  wire _02530_;
  wire _02531_;
  wire _02532_;
  wire _02533_;
  wire _02534_;
  wire _02535_;
  wire _02536_;
  wire _02537_;
  wire _02538_;
  wire _02539_;
  wire _02540_;
  wire _02541_;
  wire _02542_;
  wire _02543_;
  wire _02544_;
  wire _02545_;
  wire _02546_;
  wire _02547_;
  wire _02548_;
  wire _02549_;
  wire _02550_;
  wire _02551_;
  wire _02552_;
  wire _02553_;
  wire _02554_;
  wire _02555_;
  wire _02556_;
  wire _02557_;
  wire _02558_;
  wire _02559_;
  wire _02560_;
  wire _02561_;
  wire _02562_;
  wire _02563_;
  wire _02564_;
  wire _02565_;
  wire _02566_;
  wire _02567_;
  wire _02568_;
  wire _02569_;
  wire _02570_;
  wire _02571_;
  wire _02572_;
  wire _02573_;
  wire _02574_;
  wire _02575_;
  wire _02576_;
  wire _02577_;
  wire _02578_;
  wire _02579_;
  wire _02580_;
  wire _02581_;
  wire _02582_;
  wire _02583_;
  wire _02584_;
  wire _02585_;
  wire _02586_;
  wire _02587_;
  wire _02588_;
  wire _02589_;
  wire _02590_;
  wire _02591_;
  wire _02592_;
  wire _02593_;
  wire _02594_;
  wire _02595_;
  wire _02596_;
  wire _02597_;
  wire _02598_;
  wire _02599_;
  wire _02600_;
  wire _02601_;
  wire _02602_;
  wire _02603_;
  wire _02604_;
  wire _02605_;
  wire _02606_;
  wire _02607_;
  wire _02608_;
  wire _02609_;
  wire _02610_;
  wire _02611_;
  wire _02612_;
  wire _02613_;
  wire _02614_;
  wire _02615_;
  wire _02616_;
  wire _02617_;
  wire _02618_;
  wire _02619_;
  wire _02620_;
  wire _02621_;
  wire _02622_;
  wire _02623_;
  wire _02624_;
  wire _02625_;
  wire _02626_;
  wire _02627_;
  wire _02628_;
  wire _02629_;
  wire _02630_;
  wire _02631_;
  wire _02632_;
  wire _02633_;
  wire _02634_;
  wire _02635_;
  wire _02636_;
  wire _02637_;
  wire _02638_;
  wire _02639_;
  wire _02640_;
  wire _02641_;
  wire _02642_;
  wire _02643_;
  wire _02644_;
  wire _02645_;
  wire _02646_;
  wire _02647_;
  wire _02648_;
  wire _02649_;
  wire _02650_;
  wire _02651_;
  wire _02652_;
  wire _02653_;
  wire _02654_;
  wire _02655_;
  wire _02656_;
  wire _02657_;
  wire _02658_;
  wire _02659_;
  wire _02660_;
  wire _02661_;
  wire _02662_;
  wire _02663_;
  wire _02664_;
  wire _02665_;
  wire _02666_;
  wire _02667_;
  wire _02668_;
  wire _02669_;
  wire _02670_;
  wire _02671_;
  wire _02672_;
  wire _02673_;
  wire _02674_;
  wire _02675_;
  wire _02676_;
  wire _02677_;
  wire _02678_;
  wire _02679_;
  wire _02680_;
  wire _02681_;
  wire _02682_;
  wire _02683_;
  wire _02684_;
  wire _02685_;
  wire _02686_;
  wire _02687_;
  wire _02688_;
  wire _02689_;
  wire _02690_;
  wire _02691_;
  wire _02692_;
  wire _02693_;
  wire _02694_;
  wire _02695_;
  wire _02696_;
  wire _02697_;
  wire _02698_;
  wire _02699_;
  wire _02700_;
  wire _02701_;
  wire _02702_;
  wire _02703_;
  wire _02704_;
  wire _02705_;
  wire _02706_;
  wire _02707_;
  wire _02708_;
  wire _02709_;
  wire _02710_;
  wire _02711_;
  wire _02712_;
  wire _02713_;
  wire _02714_;
  wire _02715_;
  wire _02716_;
  wire _02717_;
  wire _02718_;
  wire _02719_;
  wire _02720_;
  wire _02721_;
  wire _02722_;
  wire _02723_;
  wire _02724_;
  wire _02725_;
  wire _02726_;
  wire _02727_;
  wire _02728_;
  wire _02729_;
  wire _02730_;
  wire _02731_;
  wire _02732_;
  wire _02733_;
  wire _02734_;
  wire _02735_;
  wire _02736_;
  wire _02737_;
  wire _02738_;
  wire _02739_;
  wire _02740_;
  wire _02741_;
  wire _02742_;
  wire _02743_;
  wire _02744_;
  wire _02745_;
  wire _02746_;
  wire _02747_;
  wire _02748_;
  wire _02749_;
  wire _02750_;
  wire _02751_;
  wire _02752_;
  wire _02753_;
  wire _02754_;
  wire _02755_;
  wire _02756_;
  wire _02757_;
  wire _02758_;
  wire _02759_;
  wire _02760_;
  wire _02761_;
  wire _02762_;
  wire _02763_;
  wire _02764_;
  wire _02765_;
  wire _02766_;
  wire _02767_;
  wire _02768_;
  wire _02769_;
  wire _02770_;
  wire _02771_;
  wire _02772_;
  wire _02773_;
  wire _02774_;
  wire _02775_;
  wire _02776_;
  wire _02777_;
  wire _02778_;
  wire _02779_;
  wire _02780_;
  wire _02781_;
  wire _02782_;
  wire _02783_;
  wire _02784_;
  wire _02785_;
  wire _02786_;
  wire _02787_;
  wire _02788_;
  wire _02789_;
  wire _02790_;
  wire _02791_;
  wire _02792_;
  wire _02793_;
  wire _02794_;
  wire _02795_;
  wire _02796_;
  wire _02797_;
  wire _02798_;
  wire _02799_;
  wire _02800_;
  wire _02801_;
  wire _02802_;
  wire _02803_;
  wire _02804_;
  wire _02805_;
  wire _02806_;
  wire _02807_;
  wire _02808_;
  wire _02809_;
  wire _02810_;
  wire _02811_;
  wire _02812_;
  wire _02813_;
  wire _02814_;
  wire _02815_;
  wire _02816_;
  wire _02817_;
  wire _02818_;
  wire _02819_;
  wire _02820_;
  wire _02821_;
  wire _02822_;
  wire _02823_;
  wire _02824_;
  wire _02825_;
  wire _02826_;
  wire _02827_;
  wire _02828_;
  wire _02829_;
  wire _02830_;
  wire _02831_;
  wire _02832_;
  wire _02833_;
  wire _02834_;
  wire _02835_;
  wire _02836_;
  wire _02837_;
  wire _02838_;
  wire _02839_;
  wire _02840_;
  wire _02841_;
  wire _02842_;
  wire _02843_;
  wire _02844_;
  wire _02845_;
  wire _02846_;
  wire _02847_;
  wire _02848_;
  wire _02849_;
  wire _02850_;
  wire _02851_;
  wire _02852_;
  wire _02853_;
  wire _02854_;
  wire _02855_;
  wire _02856_;
  wire _02857_;
  wire _02858_;
  wire _02859_;
  wire _02860_;
  wire _02861_;
  wire _02862_;
  wire _02863_;
  wire _02864_;
  wire _02865_;
  wire _02866_;
  wire _02867_;
  wire _02868_;
  wire _02869_;
  wire _02870_;
  wire _02871_;
  wire _02872_;
  wire _02873_;
  wire _02874_;
  wire _02875_;
  wire _02876_;
  wire _02877_;
  wire _02878_;
  wire _02879_;
  wire _02880_;
  wire _02881_;
  wire _02882_;
  wire _02883_;
  wire _02884_;
  wire _02885_;
  wire _02886_;
  wire _02887_;
  wire _02888_;
  wire _02889_;
  wire _02890_;
  wire _02891_;
  wire _02892_;
  wire _02893_;
  wire _02894_;
  wire _02895_;
  wire _02896_;
  wire _02897_;
  wire _02898_;
  wire _02899_;
  wire _02900_;
  wire _02901_;
  wire _02902_;
  wire _02903_;
  wire _02904_;
  wire _02905_;
  wire _02906_;
  wire _02907_;
  wire _02908_;
  wire _02909_;
  wire _02910_;
  wire _02911_;
  wire _02912_;
  wire _02913_;
  wire _02914_;
  wire _02915_;
  wire _02916_;
  wire _02917_;
  wire _02918_;
  wire _02919_;
  wire _02920_;
  wire _02921_;
  wire _02922_;
  wire _02923_;
  wire _02924_;
  wire _02925_;
  wire _02926_;
  wire _02927_;
  wire _02928_;
  wire _02929_;
  wire _02930_;
  wire _02931_;
  wire _02932_;
  wire _02933_;
  wire _02934_;
  wire _02935_;
  wire _02936_;
  wire _02937_;
  wire _02938_;
  wire _02939_;
  wire _02940_;
  wire _02941_;
  wire _02942_;
  wire _02943_;
  wire _02944_;
  wire _02945_;
  wire _02946_;
  wire _02947_;
  wire _02948_;
  wire _02949_;
  wire _02950_;
  wire _02951_;
  wire _02952_;
  wire _02953_;
  wire _02954_;
  wire _02955_;
  wire _02956_;
  wire _02957_;
  wire _02958_;
  wire _02959_;
  wire _02960_;
  wire _02961_;
  wire _02962_;
  wire _02963_;
  wire _02964_;
  wire _02965_;
  wire _02966_;
  wire _02967_;
  wire _02968_;
  wire _02969_;
  wire _02970_;
  wire _02971_;
  wire _02972_;
  wire _02973_;
  wire _02974_;
  wire _02975_;
  wire _02976_;
  wire _02977_;
  wire _02978_;
  wire _02979_;
  wire _02980_;
  wire _02981_;
  wire _02982_;
  wire _02983_;
  wire _02984_;
  wire _02985_;
  wire _02986_;
  wire _02987_;
  wire _02988_;
  wire _02989_;
  wire _02990_;
  wire _02991_;
  wire _02992_;
  wire _02993_;
  wire _02994_;
  wire _02995_;
  wire _02996_;
  wire _02997_;
  wire _02998_;
  wire _02999_;
  wire _03000_;
  wire _03001_;
  wire _03002_;
  wire _03003_;
  wire _03004_;
  wire _03005_;
  wire _03006_;
  wire _03007_;
  wire _03008_;
  wire _03009_;
  wire _03010_;
  wire _03011_;
  wire _03012_;
  wire _03013_;
  wire _03014_;
  wire _03015_;
  wire _03016_;
  wire _03017_;
  wire _03018_;
  wire _03019_;
  wire _03020_;
  wire _03021_;
  wire _03022_;
  wire _03023_;
  wire _03024_;
  wire _03025_;
  wire _03026_;
  wire _03027_;
  wire _03028_;
  wire _03029_;
  wire _03030_;
  wire _03031_;
  wire _03032_;
  wire _03033_;
  wire _03034_;
  wire _03035_;
  wire _03036_;
  wire _03037_;
  wire _03038_;
  wire _03039_;
  wire _03040_;
  wire _03041_;
  wire _03042_;
  wire _03043_;
  wire _03044_;
  wire _03045_;
  wire _03046_;
  wire _03047_;
  wire _03048_;
  wire _03049_;
  wire _03050_;
  wire _03051_;
  wire _03052_;
  wire _03053_;
  wire _03054_;
  wire _03055_;
  wire _03056_;
  wire _03057_;
  wire _03058_;
  wire _03059_;
  wire _03060_;
  wire _03061_;
  wire _03062_;
  wire _03063_;
  wire _03064_;
  wire _03065_;
  wire _03066_;
  wire _03067_;
  wire _03068_;
  wire _03069_;
  wire _03070_;
  wire _03071_;
  wire _03072_;
  wire _03073_;
  wire _03074_;
  wire _03075_;
  wire _03076_;
  wire _03077_;
  wire _03078_;
  wire _03079_;
  wire _03080_;
  wire _03081_;
  wire _03082_;
  wire _03083_;
  wire _03084_;
  wire _03085_;
  wire _03086_;
  wire _03087_;
  wire _03088_;
  wire _03089_;
  wire _03090_;
  wire _03091_;
  wire _03092_;
  wire _03093_;
  wire _03094_;
  wire _03095_;
  wire _03096_;
  wire _03097_;
  wire _03098_;
  wire _03099_;
  wire _03100_;
  wire _03101_;
  wire _03102_;
  wire _03103_;
  wire _03104_;
  wire _03105_;
  wire _03106_;
  wire _03107_;
  wire _03108_;
  wire _03109_;
  wire _03110_;
  wire _03111_;
  wire _03112_;
  wire _03113_;
  wire _03114_;
  wire _03115_;
  wire _03116_;
  wire _03117_;
  wire _03118_;
  wire _03119_;
  wire _03120_;
  wire _03121_;
  wire _03122_;
  wire _03123_;
  wire _03124_;
  wire _03125_;
  wire _03126_;
  wire _03127_;
  wire _03128_;
  wire _03129_;
  wire _03130_;
  wire _03131_;
  wire _03132_;
  wire _03133_;
  wire _03134_;
  wire _03135_;
  wire _03136_;
  wire _03137_;
  wire _03138_;
  wire _03139_;
  wire _03140_;
  wire _03141_;
  wire _03142_;
  wire _03143_;
  wire _03144_;
  wire _03145_;
  wire _03146_;
  wire _03147_;
  wire _03148_;
  wire _03149_;
  wire _03150_;
  wire _03151_;
  wire _03152_;
  wire _03153_;
  wire _03154_;
  wire _03155_;
  wire _03156_;
  wire _03157_;
  wire _03158_;
  wire _03159_;
  wire _03160_;
  wire _03161_;
  wire _03162_;
  wire _03163_;
  wire _03164_;
  wire _03165_;
  wire _03166_;
  wire _03167_;
  wire _03168_;
  wire _03169_;
  wire _03170_;
  wire _03171_;
  wire _03172_;
  wire _03173_;
  wire _03174_;
  wire _03175_;
  wire _03176_;
  wire _03177_;
  wire _03178_;
  wire _03179_;
  wire _03180_;
  wire _03181_;
  wire _03182_;
  wire _03183_;
  wire _03184_;
  wire _03185_;
  wire _03186_;
  wire _03187_;
  wire _03188_;
  wire _03189_;
  wire _03190_;
  wire _03191_;
  wire _03192_;
  wire _03193_;
  wire _03194_;
  wire _03195_;
  wire _03196_;
  wire _03197_;
  wire _03198_;
  wire _03199_;
  wire _03200_;
  wire _03201_;
  wire _03202_;
  wire _03203_;
  wire _03204_;
  wire _03205_;
  wire _03206_;
  wire _03207_;
  wire _03208_;
  wire _03209_;
  wire _03210_;
  wire _03211_;
  wire _03212_;
  wire _03213_;
  wire _03214_;
  wire _03215_;
  wire _03216_;
  wire _03217_;
  wire _03218_;
  wire _03219_;
  wire _03220_;
  wire _03221_;
  wire _03222_;
  wire _03223_;
  wire _03224_;
  wire _03225_;
  wire _03226_;
  wire _03227_;
  wire _03228_;
  wire _03229_;
  wire _03230_;
  wire _03231_;
  wire _03232_;
  wire _03233_;
  wire _03234_;
  wire _03235_;
  wire _03236_;
  wire _03237_;
  wire _03238_;
  wire _03239_;
  wire _03240_;
  wire _03241_;
  wire _03242_;
  wire _03243_;
  wire _03244_;
  wire _03245_;
  wire _03246_;
  wire _03247_;
  wire _03248_;
  wire _03249_;
  wire _03250_;
  wire _03251_;
  wire _03252_;
  wire _03253_;
  wire _03254_;
  wire _03255_;
  wire _03256_;
  wire _03257_;
  wire _03258_;
  wire _03259_;
  wire _03260_;
  wire _03261_;
  wire _03262_;
  wire _03263_;
  wire _03264_;
  wire _03265_;
  wire _03266_;
  wire _03267_;
  wire _03268_;
  wire _03269_;
  wire _03270_;
  wire _03271_;
  wire _03272_;
  wire _03273_;
  wire _03274_;
  wire _03275_;
  wire _03276_;
  wire _03277_;
  wire _03278_;
  wire _03279_;
  wire _03280_;
  wire _03281_;
  wire _03282_;
  wire _03283_;
  wire _03284_;
  wire _03285_;
  wire _03286_;
  wire _03287_;
  wire _03288_;
  wire _03289_;
  wire _03290_;
  wire _03291_;
  wire _03292_;
  wire _03293_;
  wire _03294_;
  wire _03295_;
  wire _03296_;
  wire _03297_;
  wire _03298_;
  wire _03299_;
  wire _03300_;
  wire _03301_;
  wire _03302_;
  wire _03303_;
  wire _03304_;
  wire _03305_;
  wire _03306_;
  wire _03307_;
  wire _03308_;
  wire _03309_;
  wire _03310_;
  wire _03311_;
  wire _03312_;
  wire _03313_;
  wire _03314_;
  wire _03315_;
  wire _03316_;
  wire _03317_;
  wire _03318_;
  wire _03319_;
  wire _03320_;
  wire _03321_;
  wire _03322_;
  wire _03323_;
  wire _03324_;
  wire _03325_;
  wire _03326_;
  wire _03327_;
  wire _03328_;
  wire _03329_;
  wire _03330_;
  wire _03331_;
  wire _03332_;
  wire _03333_;
  wire _03334_;
  wire _03335_;
  wire _03336_;
  wire _03337_;
  wire _03338_;
  wire _03339_;
  wire _03340_;
  wire _03341_;
  wire _03342_;
  wire _03343_;
  wire _03344_;
  wire _03345_;
  wire _03346_;
  wire _03347_;
  wire _03348_;
  wire _03349_;
  wire _03350_;
  wire _03351_;
  wire _03352_;
  wire _03353_;
  wire _03354_;
  wire _03355_;
  wire _03356_;
  wire _03357_;
  wire _03358_;
  wire _03359_;
  wire _03360_;
  wire _03361_;
  wire _03362_;
  wire _03363_;
  wire _03364_;
  wire _03365_;
  wire _03366_;
  wire _03367_;
  wire _03368_;
  wire _03369_;
  wire _03370_;
  wire _03371_;
  wire _03372_;
  wire _03373_;
  wire _03374_;
  wire _03375_;
  wire _03376_;
  wire _03377_;
  wire _03378_;
  wire _03379_;
  wire _03380_;
  wire _03381_;
  wire _03382_;
  wire _03383_;
  wire _03384_;
  wire _03385_;
  wire _03386_;
  wire _03387_;
  wire _03388_;
  wire _03389_;
  wire _03390_;
  wire _03391_;
  wire _03392_;
  wire _03393_;
  wire _03394_;
  wire _03395_;
  wire _03396_;
  wire _03397_;
  wire _03398_;
  wire _03399_;
  wire _03400_;
  wire _03401_;
  wire _03402_;
  wire _03403_;
  wire _03404_;
  wire _03405_;
  wire _03406_;
  wire _03407_;
  wire _03408_;
  wire _03409_;
  wire _03410_;
  wire _03411_;
  wire _03412_;
  wire _03413_;
  wire _03414_;
  wire _03415_;
  wire _03416_;
  wire _03417_;
  wire _03418_;
  wire _03419_;
  wire _03420_;
  wire _03421_;
  wire _03422_;
  wire _03423_;
  wire _03424_;
  wire _03425_;
  wire _03426_;
  wire _03427_;
  wire _03428_;
  wire _03429_;
  wire _03430_;
  wire _03431_;
  wire _03432_;
  wire _03433_;
  wire _03434_;
  wire _03435_;
  wire _03436_;
  wire _03437_;
  wire _03438_;
  wire _03439_;
  wire _03440_;
  wire _03441_;
  wire _03442_;
  wire _03443_;
  wire _03444_;
  wire _03445_;
  wire _03446_;
  wire _03447_;
  wire _03448_;
  wire _03449_;
  wire _03450_;
  wire _03451_;
  wire _03452_;
  wire _03453_;
  wire _03454_;
  wire _03455_;
  wire _03456_;
  wire _03457_;
  wire _03458_;
  wire _03459_;
  wire _03460_;
  wire _03461_;
  wire _03462_;
  wire _03463_;
  wire _03464_;
  wire _03465_;
  wire _03466_;
  wire _03467_;
  wire _03468_;
  wire _03469_;
  wire _03470_;
  wire _03471_;
  wire _03472_;
  wire _03473_;
  wire _03474_;
  wire _03475_;
  wire _03476_;
  wire _03477_;
  wire _03478_;
  wire _03479_;
  wire _03480_;
  wire _03481_;
  wire _03482_;
  wire _03483_;
  wire _03484_;
  wire _03485_;
  wire _03486_;
  wire _03487_;
  wire _03488_;
  wire _03489_;
  wire _03490_;
  wire _03491_;
  wire _03492_;
  wire _03493_;
  wire _03494_;
  wire _03495_;
  wire _03496_;
  wire _03497_;
  wire _03498_;
  wire _03499_;
  wire _03500_;
  wire _03501_;
  wire _03502_;
  wire _03503_;
  wire _03504_;
  wire _03505_;
  wire _03506_;
  wire _03507_;
  wire _03508_;
  wire _03509_;
  wire _03510_;
  wire _03511_;
  wire _03512_;
  wire _03513_;
  wire _03514_;
  wire _03515_;
  wire _03516_;
  wire _03517_;
  wire _03518_;
  wire _03519_;
  wire _03520_;
  wire _03521_;
  wire _03522_;
  wire _03523_;
  wire _03524_;
  wire _03525_;
  wire _03526_;
  wire _03527_;
  wire _03528_;
  wire _03529_;
  wire _03530_;
  wire _03531_;
  wire _03532_;
  wire _03533_;
  wire _03534_;
  wire _03535_;
  wire _03536_;
  wire _03537_;
  wire _03538_;
  wire _03539_;
  wire _03540_;
  wire _03541_;
  wire _03542_;
  wire _03543_;
  wire _03544_;
  wire _03545_;
  wire _03546_;
  wire _03547_;
  wire _03548_;
  wire _03549_;
  wire _03550_;
  wire _03551_;
  wire _03552_;
  wire _03553_;
  wire _03554_;
  wire _03555_;
  wire _03556_;
  wire _03557_;
  wire _03558_;
  wire _03559_;
  wire _03560_;
  wire _03561_;
  wire _03562_;
  wire _03563_;
  wire _03564_;
  wire _03565_;
  wire _03566_;
  wire _03567_;
  wire _03568_;
  wire _03569_;
  wire _03570_;
  wire _03571_;
  wire _03572_;
  wire _03573_;
  wire _03574_;
  wire _03575_;
  wire _03576_;
  wire _03577_;
  wire _03578_;
  wire _03579_;
  wire _03580_;
  wire _03581_;
  wire _03582_;
  wire _03583_;
  wire _03584_;
  wire _03585_;
  wire _03586_;
  wire _03587_;
  wire _03588_;
  wire _03589_;
  wire _03590_;
  wire _03591_;
  wire _03592_;
  wire _03593_;
  wire _03594_;
  wire _03595_;
  wire _03596_;
  wire _03597_;
  wire _03598_;
  wire _03599_;
  wire _03600_;
  wire _03601_;
  wire _03602_;
  wire _03603_;
  wire _03604_;
  wire _03605_;
  wire _03606_;
  wire _03607_;
  wire _03608_;
  wire _03609_;
  wire _03610_;
  wire _03611_;
  wire _03612_;
  wire _03613_;
  wire _03614_;
  wire _03615_;
  wire _03616_;
  wire _03617_;
  wire _03618_;
  wire _03619_;
  wire _03620_;
  wire _03621_;
  wire _03622_;
  wire _03623_;
  wire _03624_;
  wire _03625_;
  wire _03626_;
  wire _03627_;
  wire _03628_;
  wire _03629_;
  wire _03630_;
  wire _03631_;
  wire _03632_;
  wire _03633_;
  wire _03634_;
  wire _03635_;
  wire _03636_;
  wire _03637_;
  wire _03638_;
  wire _03639_;
  wire _03640_;
  wire _03641_;
  wire _03642_;
  wire _03643_;
  wire _03644_;
  wire _03645_;
  wire _03646_;
  wire _03647_;
  wire _03648_;
  wire _03649_;
  wire _03650_;
  wire _03651_;
  wire _03652_;
  wire _03653_;
  wire _03654_;
  wire _03655_;
  wire _03656_;
  wire _03657_;
  wire _03658_;
  wire _03659_;
  wire _03660_;
  wire _03661_;
  wire _03662_;
  wire _03663_;
  wire _03664_;
  wire _03665_;
  wire _03666_;
  wire _03667_;
  wire _03668_;
  wire _03669_;
  wire _03670_;
  wire _03671_;
  wire _03672_;
  wire _03673_;
  wire _03674_;
  wire _03675_;
  wire _03676_;
  wire _03677_;
  wire _03678_;
  wire _03679_;
  wire _03680_;
  wire _03681_;
  wire _03682_;
  wire _03683_;
  wire _03684_;
  wire _03685_;
  wire _03686_;
  wire _03687_;
  wire _03688_;
  wire _03689_;
  wire _03690_;
  wire _03691_;
  wire _03692_;
  wire _03693_;
  wire _03694_;
  wire _03695_;
  wire _03696_;
  wire _03697_;
  wire _03698_;
  wire _03699_;
  wire _03700_;
  wire _03701_;
  wire _03702_;
  wire _03703_;
  wire _03704_;
  wire _03705_;
  wire _03706_;
  wire _03707_;
  wire _03708_;
  wire _03709_;
  wire _03710_;
  wire _03711_;
  wire _03712_;
  wire _03713_;
  wire _03714_;
  wire _03715_;
  wire _03716_;
  wire _03717_;
  wire _03718_;
  wire _03719_;
  wire _03720_;
  wire _03721_;
  wire _03722_;
  wire _03723_;
  wire _03724_;
  wire _03725_;
  wire _03726_;
  wire _03727_;
  wire _03728_;
  wire _03729_;
  wire _03730_;
  wire _03731_;
  wire _03732_;
  wire _03733_;
  wire _03734_;
  wire _03735_;
  wire _03736_;
  wire _03737_;
  wire _03738_;
  wire _03739_;
  wire _03740_;
  wire _03741_;
  wire _03742_;
  wire _03743_;
  wire _03744_;
  wire _03745_;
  wire _03746_;
  wire _03747_;
  wire _03748_;
  wire _03749_;
  wire _03750_;
  wire _03751_;
  wire _03752_;
  wire _03753_;
  wire _03754_;
  wire _03755_;
  wire _03756_;
  wire _03757_;
  wire _03758_;
  wire _03759_;
  wire _03760_;
  wire _03761_;
  wire _03762_;
  wire _03763_;
  wire _03764_;
  wire _03765_;
  wire _03766_;
  wire _03767_;
  wire _03768_;
  wire _03769_;
  wire _03770_;
  wire _03771_;
  wire _03772_;
  wire _03773_;
  wire _03774_;
  wire _03775_;
  wire _03776_;
  wire _03777_;
  wire _03778_;
  wire _03779_;
  wire _03780_;
  wire _03781_;
  wire _03782_;
  wire _03783_;
  wire _03784_;
  wire _03785_;
  wire _03786_;
  wire _03787_;
  wire _03788_;
  wire _03789_;
  wire _03790_;
  wire _03791_;
  wire _03792_;
  wire _03793_;
  wire _03794_;
  wire _03795_;
  wire _03796_;
  wire _03797_;
  wire _03798_;
  wire _03799_;
  wire _03800_;
  wire _03801_;
  wire _03802_;
  wire _03803_;
  wire _03804_;
  wire _03805_;
  wire _03806_;
  wire _03807_;
  wire _03808_;
  wire _03809_;
  wire _03810_;
  wire _03811_;
  wire _03812_;
  wire _03813_;
  wire _03814_;
  wire _03815_;
  wire _03816_;
  wire _03817_;
  wire _03818_;
  wire _03819_;
  wire _03820_;
  wire _03821_;
  wire _03822_;
  wire _03823_;
  wire _03824_;
  wire _03825_;
  wire _03826_;
  wire _03827_;
  wire _03828_;
  wire _03829_;
  wire _03830_;
  wire _03831_;
  wire _03832_;
  wire _03833_;
  wire _03834_;
  wire _03835_;
  wire _03836_;
  wire _03837_;
  wire _03838_;
  wire _03839_;
  wire _03840_;
  wire _03841_;
  wire _03842_;
  wire _03843_;
  wire _03844_;
  wire _03845_;
  wire _03846_;
  wire _03847_;
  wire _03848_;
  wire _03849_;
  wire _03850_;
  wire _03851_;
  wire _03852_;
  wire _03853_;
  wire _03854_;
  wire _03855_;
  wire _03856_;
  wire _03857_;
  wire _03858_;
  wire _03859_;
  wire _03860_;
  wire _03861_;
  wire _03862_;
  wire _03863_;
  wire _03864_;
  wire _03865_;
  wire _03866_;
  wire _03867_;
  wire _03868_;
  wire _03869_;
  wire _03870_;
  wire _03871_;
  wire _03872_;
  wire _03873_;
  wire _03874_;
  wire _03875_;
  wire _03876_;
  wire _03877_;
  wire _03878_;
  wire _03879_;
  wire _03880_;
  wire _03881_;
  wire _03882_;
  wire _03883_;
  wire _03884_;
  wire _03885_;
  wire _03886_;
  wire _03887_;
  wire _03888_;
  wire _03889_;
  wire _03890_;
  wire _03891_;
  wire _03892_;
  wire _03893_;
  wire _03894_;
  wire _03895_;
  wire _03896_;
  wire _03897_;
  wire _03898_;
  wire _03899_;
  wire _03900_;
  wire _03901_;
  wire _03902_;
  wire _03903_;
  wire _03904_;
  wire _03905_;
  wire _03906_;
  wire _03907_;
  wire _03908_;
  wire _03909_;
  wire _03910_;
  wire _03911_;
  wire _03912_;
  wire _03913_;
  wire _03914_;
  wire _03915_;
  wire _03916_;
  wire _03917_;
  wire _03918_;
  wire _03919_;
  wire _03920_;
  wire _03921_;
  wire _03922_;
  wire _03923_;
  wire _03924_;
  wire _03925_;
  wire _03926_;
  wire _03927_;
  wire _03928_;
  wire _03929_;
  wire _03930_;
  wire _03931_;
  wire _03932_;
  wire _03933_;
  wire _03934_;
  wire _03935_;
  wire _03936_;
  wire _03937_;
  wire _03938_;
  wire _03939_;
  wire _03940_;
  wire _03941_;
  wire _03942_;
  wire _03943_;
  wire _03944_;
  wire _03945_;
  wire _03946_;
  wire _03947_;
  wire _03948_;
  wire _03949_;
  wire _03950_;
  wire _03951_;
  wire _03952_;
  wire _03953_;
  wire _03954_;
  wire _03955_;
  wire _03956_;
  wire _03957_;
  wire _03958_;
  wire _03959_;
  wire _03960_;
  wire _03961_;
  wire _03962_;
  wire _03963_;
  wire _03964_;
  wire _03965_;
  wire _03966_;
  wire _03967_;
  wire _03968_;
  wire _03969_;
  wire _03970_;
  wire _03971_;
  wire _03972_;
  wire _03973_;
  wire _03974_;
  wire _03975_;
  wire _03976_;
  wire _03977_;
  wire _03978_;
  wire _03979_;
  wire _03980_;
  wire _03981_;
  wire _03982_;
  wire _03983_;
  wire _03984_;
  wire _03985_;
  wire _03986_;
  wire _03987_;
  wire _03988_;
  wire _03989_;
  wire _03990_;
  wire _03991_;
  wire _03992_;
  wire _03993_;
  wire _03994_;
  wire _03995_;
  wire _03996_;
  wire _03997_;
  wire _03998_;
  wire _03999_;
  wire _04000_;
  wire _04001_;
  wire _04002_;
  wire _04003_;
  wire _04004_;
  wire _04005_;
  wire _04006_;
  wire _04007_;
  wire _04008_;
  wire _04009_;
  wire _04010_;
  wire _04011_;
  wire _04012_;
  wire _04013_;
  wire _04014_;
  wire _04015_;
  wire _04016_;
  wire _04017_;
  wire _04018_;
  wire _04019_;
  wire _04020_;
  wire _04021_;
  wire _04022_;
  wire _04023_;
  wire _04024_;
  wire _04025_;
  wire _04026_;
  wire _04027_;
  wire _04028_;
  wire _04029_;
  wire _04030_;
  wire _04031_;
  wire _04032_;
  wire _04033_;
  wire _04034_;
  wire _04035_;
  wire _04036_;
  wire _04037_;
  wire _04038_;
  wire _04039_;
  wire _04040_;
  wire _04041_;
  wire _04042_;
  wire _04043_;
  wire _04044_;
  wire _04045_;
  wire _04046_;
  wire _04047_;
  wire _04048_;
  wire _04049_;
  wire _04050_;
  wire _04051_;
  wire _04052_;
  wire _04053_;
  wire _04054_;
  wire _04055_;
  wire _04056_;
  wire _04057_;
  wire _04058_;
  wire _04059_;
  wire _04060_;
  wire _04061_;
  wire _04062_;
  wire _04063_;
  wire _04064_;
  wire _04065_;
  wire _04066_;
  wire _04067_;
  wire _04068_;
  wire _04069_;
  wire _04070_;
  wire _04071_;
  wire _04072_;
  wire _04073_;
  wire _04074_;
  wire _04075_;
  wire _04076_;
  wire _04077_;
  wire _04078_;
  wire _04079_;
  wire _04080_;
  wire _04081_;
  wire _04082_;
  wire _04083_;
  wire _04084_;
  wire _04085_;
  wire _04086_;
  wire _04087_;
  wire _04088_;
  wire _04089_;
  wire _04090_;
  wire _04091_;
  wire _04092_;
  wire _04093_;
  wire _04094_;
  wire _04095_;
  wire _04096_;
  wire _04097_;
  wire _04098_;
  wire _04099_;
  wire _04100_;
  wire _04101_;
  wire _04102_;
  wire _04103_;
  wire _04104_;
  wire _04105_;
  wire _04106_;
  wire _04107_;
  wire _04108_;
  wire _04109_;
  wire _04110_;
  wire _04111_;
  wire _04112_;
  wire _04113_;
  wire _04114_;
  wire _04115_;
  wire _04116_;
  wire _04117_;
  wire _04118_;
  wire _04119_;
  wire _04120_;
  wire _04121_;
  wire _04122_;
  wire _04123_;
  wire _04124_;
  wire _04125_;
  wire _04126_;
  wire _04127_;
  wire _04128_;
  wire _04129_;
  wire _04130_;
  wire _04131_;
  wire _04132_;
  wire _04133_;
  wire _04134_;
  wire _04135_;
  wire _04136_;
  wire _04137_;
  wire _04138_;
  wire _04139_;
  wire _04140_;
  wire _04141_;
  wire _04142_;
  wire _04143_;
  wire _04144_;
  wire _04145_;
  wire _04146_;
  wire _04147_;
  wire _04148_;
  wire _04149_;
  wire _04150_;
  wire _04151_;
  wire _04152_;
  wire _04153_;
  wire _04154_;
  wire _04155_;
  wire _04156_;
  wire _04157_;
  wire _04158_;
  wire _04159_;
  wire _04160_;
  wire _04161_;
  wire _04162_;
  wire _04163_;
  wire _04164_;
  wire _04165_;
  wire _04166_;
  wire _04167_;
  wire _04168_;
  wire _04169_;
  wire _04170_;
  wire _04171_;
  wire _04172_;
  wire _04173_;
  wire _04174_;
  wire _04175_;
  wire _04176_;
  wire _04177_;
  wire _04178_;
  wire _04179_;
  wire _04180_;
  wire _04181_;
  wire _04182_;
  wire _04183_;
  wire _04184_;
  wire _04185_;
  wire _04186_;
  wire _04187_;
  wire _04188_;
  wire _04189_;
  wire _04190_;
  wire _04191_;
  wire _04192_;
  wire _04193_;
  wire _04194_;
  wire _04195_;
  wire _04196_;
  wire _04197_;
  wire _04198_;
  wire _04199_;
  wire _04200_;
  wire _04201_;
  wire _04202_;
  wire _04203_;
  wire _04204_;
  wire _04205_;
  wire _04206_;
  wire _04207_;
  wire _04208_;
  wire _04209_;
  wire _04210_;
  wire _04211_;
  wire _04212_;
  wire _04213_;
  wire _04214_;
  wire _04215_;
  wire _04216_;
  wire _04217_;
  wire _04218_;
  wire _04219_;
  wire _04220_;
  wire _04221_;
  wire _04222_;
  wire _04223_;
  wire _04224_;
  wire _04225_;
  wire _04226_;
  wire _04227_;
  wire _04228_;
  wire _04229_;
  wire _04230_;
  wire _04231_;
  wire _04232_;
  wire _04233_;
  wire _04234_;
  wire _04235_;
  wire _04236_;
  wire _04237_;
  wire _04238_;
  wire _04239_;
  wire _04240_;
  wire _04241_;
  wire _04242_;
  wire _04243_;
  wire _04244_;
  wire _04245_;
  wire _04246_;
  wire _04247_;
  wire _04248_;
  wire _04249_;
  wire _04250_;
  wire _04251_;
  wire _04252_;
  wire _04253_;
  wire _04254_;
  wire _04255_;
  wire _04256_;
  wire _04257_;
  wire _04258_;
  wire _04259_;
  wire _04260_;
  wire _04261_;
  wire _04262_;
  wire _04263_;
  wire _04264_;
  wire _04265_;
  wire _04266_;
  wire _04267_;
  wire _04268_;
  wire _04269_;
  wire _04270_;
  wire _04271_;
  wire _04272_;
  wire _04273_;
  wire _04274_;
  wire _04275_;
  wire _04276_;
  wire _04277_;
  wire _04278_;
  wire _04279_;
  wire _04280_;
  wire _04281_;
  wire _04282_;
  wire _04283_;
  wire _04284_;
  wire _04285_;
  wire _04286_;
  wire _04287_;
  wire _04288_;
  wire _04289_;
  wire _04290_;
  wire _04291_;
  wire _04292_;
  wire _04293_;
  wire _04294_;
  wire _04295_;
  wire _04296_;
  wire _04297_;
  wire _04298_;
  wire _04299_;
  wire _04300_;
  wire _04301_;
  wire _04302_;
  wire _04303_;
  wire _04304_;
  wire _04305_;
  wire _04306_;
  wire _04307_;
  wire _04308_;
  wire _04309_;
  wire _04310_;
  wire _04311_;
  wire _04312_;
  wire _04313_;
  wire _04314_;
  wire _04315_;
  wire _04316_;
  wire _04317_;
  wire _04318_;
  wire _04319_;
  wire _04320_;
  wire _04321_;
  wire _04322_;
  wire _04323_;
  wire _04324_;
  wire _04325_;
  wire _04326_;
  wire _04327_;
  wire _04328_;
  wire _04329_;
  wire _04330_;
  wire _04331_;
  wire _04332_;
  wire _04333_;
  wire _04334_;
  wire _04335_;
  wire _04336_;
  wire _04337_;
  wire _04338_;
  wire _04339_;
  wire _04340_;
  wire _04341_;
  wire _04342_;
  wire _04343_;
  wire _04344_;
  wire _04345_;
  wire _04346_;
  wire _04347_;
  wire _04348_;
  wire _04349_;
  wire _04350_;
  wire _04351_;
  wire _04352_;
  wire _04353_;
  wire _04354_;
  wire _04355_;
  wire _04356_;
  wire _04357_;
  wire _04358_;
  wire _04359_;
  wire _04360_;
  wire _04361_;
  wire _04362_;
  wire _04363_;
  wire _04364_;
  wire _04365_;
  wire _04366_;
  wire _04367_;
  wire _04368_;
  wire _04369_;
  wire _04370_;
  wire _04371_;
  wire _04372_;
  wire _04373_;
  wire _04374_;
  wire _04375_;
  wire _04376_;
  wire _04377_;
  wire _04378_;
  wire _04379_;
  wire _04380_;
  wire _04381_;
  wire _04382_;
  wire _04383_;
  wire _04384_;
  wire _04385_;
  wire _04386_;
  wire _04387_;
  wire _04388_;
  wire _04389_;
  wire _04390_;
  wire _04391_;
  wire _04392_;
  wire _04393_;
  wire _04394_;
  wire _04395_;
  wire _04396_;
  wire _04397_;
  wire _04398_;
  wire _04399_;
  wire _04400_;
  wire _04401_;
  wire _04402_;
  wire _04403_;
  wire _04404_;
  wire _04405_;
  wire _04406_;
  wire _04407_;
  wire _04408_;
  wire _04409_;
  wire _04410_;
  wire _04411_;
  wire _04412_;
  wire _04413_;
  wire _04414_;
  wire _04415_;
  wire _04416_;
  wire _04417_;
  wire _04418_;
  wire _04419_;
  wire _04420_;
  wire _04421_;
  wire _04422_;
  wire _04423_;
  wire _04424_;
  wire _04425_;
  wire _04426_;
  wire _04427_;
  wire _04428_;
  wire _04429_;
  wire _04430_;
  wire _04431_;
  wire _04432_;
  wire _04433_;
  wire _04434_;
  wire _04435_;
  wire _04436_;
  wire _04437_;
  wire _04438_;
  wire _04439_;
  wire _04440_;
  wire _04441_;
  wire _04442_;
  wire _04443_;
  wire _04444_;
  wire _04445_;
  wire _04446_;
  wire _04447_;
  wire _04448_;
  wire _04449_;
  wire _04450_;
  wire _04451_;
  wire _04452_;
  wire _04453_;
  wire _04454_;
  wire _04455_;
  wire _04456_;
  wire _04457_;
  wire _04458_;
  wire _04459_;
  wire _04460_;
  wire _04461_;
  wire _04462_;
  wire _04463_;
  wire _04464_;
  wire _04465_;
  wire _04466_;
  wire _04467_;
  wire _04468_;
  wire _04469_;
  wire _04470_;
  wire _04471_;
  wire _04472_;
  wire _04473_;
  wire _04474_;
  wire _04475_;
  wire _04476_;
  wire _04477_;
  wire _04478_;
  wire _04479_;
  wire _04480_;
  wire _04481_;
  wire _04482_;
  wire _04483_;
  wire _04484_;
  wire _04485_;
  wire _04486_;
  wire _04487_;
  wire _04488_;
  wire _04489_;
  wire _04490_;
  wire _04491_;
  wire _04492_;
  wire _04493_;
  wire _04494_;
  wire _04495_;
  wire _04496_;
  wire _04497_;
  wire _04498_;
  wire _04499_;
  wire _04500_;
  wire _04501_;
  wire _04502_;
  wire _04503_;
  wire _04504_;
  wire _04505_;
  wire _04506_;
  wire _04507_;
  wire _04508_;
  wire _04509_;
  wire _04510_;
  wire _04511_;
  wire _04512_;
  wire _04513_;
  wire _04514_;
  wire _04515_;
  wire _04516_;
  wire _04517_;
  wire _04518_;
  wire _04519_;
  wire _04520_;
  wire _04521_;
  wire _04522_;
  wire _04523_;
  wire _04524_;
  wire _04525_;
  wire _04526_;
  wire _04527_;
  wire _04528_;
  wire _04529_;
  wire _04530_;
  wire _04531_;
  wire _04532_;
  wire _04533_;
  wire _04534_;
  wire _04535_;
  wire _04536_;
  wire _04537_;
  wire _04538_;
  wire _04539_;
  wire _04540_;
  wire _04541_;
  wire _04542_;
  wire _04543_;
  wire _04544_;
  wire _04545_;
  wire _04546_;
  wire _04547_;
  wire _04548_;
  wire _04549_;
  wire _04550_;
  wire _04551_;
  wire _04552_;
  wire _04553_;
  wire _04554_;
  wire _04555_;
  wire _04556_;
  wire _04557_;
  wire _04558_;
  wire _04559_;
  wire _04560_;
  wire _04561_;
  wire _04562_;
  wire _04563_;
  wire _04564_;
  wire _04565_;
  wire _04566_;
  wire _04567_;
  wire _04568_;
  wire _04569_;
  wire _04570_;
  wire _04571_;
  wire _04572_;
  wire _04573_;
  wire _04574_;
  wire _04575_;
  wire _04576_;
  wire _04577_;
  wire _04578_;
  wire _04579_;
  wire _04580_;
  wire _04581_;
  wire _04582_;
  wire _04583_;
  wire _04584_;
  wire _04585_;
  wire _04586_;
  wire _04587_;
  wire _04588_;
  wire _04589_;
  wire _04590_;
  wire _04591_;
  wire _04592_;
  wire _04593_;
  wire _04594_;
  wire _04595_;
  wire _04596_;
  wire _04597_;
  wire _04598_;
  wire _04599_;
  wire _04600_;
  wire _04601_;
  wire _04602_;
  wire _04603_;
  wire _04604_;
  wire _04605_;
  wire _04606_;
  wire _04607_;
  wire _04608_;
  wire _04609_;
  wire _04610_;
  wire _04611_;
  wire _04612_;
  wire _04613_;
  wire _04614_;
  wire _04615_;
  wire _04616_;
  wire _04617_;
  wire _04618_;
  wire _04619_;
  wire _04620_;
  wire _04621_;
  wire _04622_;
  wire _04623_;
  wire _04624_;
  wire _04625_;
  wire _04626_;
  wire _04627_;
  wire _04628_;
  wire _04629_;
  wire _04630_;
  wire _04631_;
  wire _04632_;
  wire _04633_;
  wire _04634_;
  wire _04635_;
  wire _04636_;
  wire _04637_;
  wire _04638_;
  wire _04639_;
  wire _04640_;
  wire _04641_;
  wire _04642_;
  wire _04643_;
  wire _04644_;
  wire _04645_;
  wire _04646_;
  wire _04647_;
  wire _04648_;
  wire _04649_;
  wire _04650_;
  wire _04651_;
  wire _04652_;
  wire _04653_;
  wire _04654_;
  wire _04655_;
  wire _04656_;
  wire _04657_;
  wire _04658_;
  wire _04659_;
  wire _04660_;
  wire _04661_;
  wire _04662_;
  wire _04663_;
  wire _04664_;
  wire _04665_;
  wire _04666_;
  wire _04667_;
  wire _04668_;
  wire _04669_;
  wire _04670_;
  wire _04671_;
  wire _04672_;
  wire _04673_;
  wire _04674_;
  wire _04675_;
  wire _04676_;
  wire _04677_;
  wire _04678_;
  wire _04679_;
  wire _04680_;
  wire _04681_;
  wire _04682_;
  wire _04683_;
  wire _04684_;
  wire _04685_;
  wire _04686_;
  wire _04687_;
  wire _04688_;
  wire _04689_;
  wire _04690_;
  wire _04691_;
  wire _04692_;
  wire _04693_;
  wire _04694_;
  wire _04695_;
  wire _04696_;
  wire _04697_;
  wire _04698_;
  wire _04699_;
  wire _04700_;
  wire _04701_;
  wire _04702_;
  wire _04703_;
  wire _04704_;
  wire _04705_;
  wire _04706_;
  wire _04707_;
  wire _04708_;
  wire _04709_;
  wire _04710_;
  wire _04711_;
  wire _04712_;
  wire _04713_;
  wire _04714_;
  wire _04715_;
  wire _04716_;
  wire _04717_;
  wire _04718_;
  wire _04719_;
  wire _04720_;
  wire _04721_;
  wire _04722_;
  wire _04723_;
  wire _04724_;
  wire _04725_;
  wire _04726_;
  wire _04727_;
  wire _04728_;
  wire _04729_;
  wire _04730_;
  wire _04731_;
  wire _04732_;
  wire _04733_;
  wire _04734_;
  wire _04735_;
  wire _04736_;
  wire _04737_;
  wire _04738_;
  wire _04739_;
  wire _04740_;
  wire _04741_;
  wire _04742_;
  wire _04743_;
  wire _04744_;
  wire _04745_;
  wire _04746_;
  wire _04747_;
  wire _04748_;
  wire _04749_;
  wire _04750_;
  wire _04751_;
  wire _04752_;
  wire _04753_;
  wire _04754_;
  wire _04755_;
  wire _04756_;
  wire _04757_;
  wire _04758_;
  wire _04759_;
  wire _04760_;
  wire _04761_;
  wire _04762_;
  wire _04763_;
  wire _04764_;
  wire _04765_;
  wire _04766_;
  wire _04767_;
  wire _04768_;
  wire _04769_;
  wire _04770_;
  wire _04771_;
  wire _04772_;
  wire _04773_;
  wire _04774_;
  wire _04775_;
  wire _04776_;
  wire _04777_;
  wire _04778_;
  wire _04779_;
  wire _04780_;
  wire _04781_;
  wire _04782_;
  wire _04783_;
  wire _04784_;
  wire _04785_;
  wire _04786_;
  wire _04787_;
  wire _04788_;
  wire _04789_;
  wire _04790_;
  wire _04791_;
  wire _04792_;
  wire _04793_;
  wire _04794_;
  wire _04795_;
  wire _04796_;
  wire _04797_;
  wire _04798_;
  wire _04799_;
  wire _04800_;
  wire _04801_;
  wire _04802_;
  wire _04803_;
  wire _04804_;
  wire _04805_;
  wire _04806_;
  wire _04807_;
  wire _04808_;
  wire _04809_;
  wire _04810_;
  wire _04811_;
  wire _04812_;
  wire _04813_;
  wire _04814_;
  wire _04815_;
  wire _04816_;
  wire _04817_;
  wire _04818_;
  wire _04819_;
  wire _04820_;
  wire _04821_;
  wire _04822_;
  wire _04823_;
  wire _04824_;
  wire _04825_;
  wire _04826_;
  wire _04827_;
  wire _04828_;
  wire _04829_;
  wire _04830_;
  wire _04831_;
  wire _04832_;
  wire _04833_;
  wire _04834_;
  wire _04835_;
  wire _04836_;
  wire _04837_;
  wire _04838_;
  wire _04839_;
  wire _04840_;
  wire _04841_;
  wire _04842_;
  wire _04843_;
  wire _04844_;
  wire _04845_;
  wire _04846_;
  wire _04847_;
  wire _04848_;
  wire _04849_;
  wire _04850_;
  wire _04851_;
  wire _04852_;
  wire _04853_;
  wire _04854_;
  wire _04855_;
  wire _04856_;
  wire _04857_;
  wire _04858_;
  wire _04859_;
  wire _04860_;
  wire _04861_;
  wire _04862_;
  wire _04863_;
  wire _04864_;
  wire _04865_;
  wire _04866_;
  wire _04867_;
  wire _04868_;
  wire _04869_;
  wire _04870_;
  wire _04871_;
  wire _04872_;
  wire _04873_;
  wire _04874_;
  wire _04875_;
  wire _04876_;
  wire _04877_;
  wire _04878_;
  wire _04879_;
  wire _04880_;
  wire _04881_;
  wire _04882_;
  wire _04883_;
  wire _04884_;
  wire _04885_;
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_window.g_bank[0].u_sram.u_macro  (
    .A_DLY(_04885_),
    .A_ADDR({ _00144_, _00141_, _00138_, _00135_, _00131_, _00128_, _00125_, _00121_ }),
    .A_WEN(_00123_),
    .A_REN(_00113_),
    .A_MEN(_00147_),
    .A_BM({ _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_ }),
    .A_CLK(clk),
    .A_DIN({ \u_writer.write_data[31] , \u_writer.write_data[30] , \u_writer.write_data[29] , \u_writer.write_data[28] , \u_writer.write_data[27] , \u_writer.write_data[26] , \u_writer.write_data[25] , \u_writer.write_data[24] , \u_writer.write_data[23] , \u_writer.write_data[22] , \u_writer.write_data[21] , \u_writer.write_data[20] , \u_writer.write_data[19] , \u_writer.write_data[18] , \u_writer.write_data[17] , \u_writer.write_data[16] , \u_writer.write_data[15] , \u_writer.write_data[14] , \u_writer.write_data[13] , \u_writer.write_data[12] , \u_writer.write_data[11] , \u_writer.write_data[10] , \u_writer.write_data[9] , \u_writer.write_data[8] , \u_writer.write_data[7] , \u_writer.write_data[6] , \u_writer.write_data[5] , \u_writer.write_data[4] , \u_writer.write_data[3] , \u_writer.write_data[2] , \u_writer.write_data[1] , \u_writer.write_data[0]  }),
    .A_BIST_EN(_04884_),
    .A_BIST_ADDR({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_BIST_WEN(_04884_),
    .A_BIST_REN(_04884_),
    .A_BIST_MEN(_04884_),
    .A_BIST_BM({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_BIST_CLK(_04884_),
    .A_BIST_DIN({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_DOUT({ _00071_, _00070_, _00069_, _00068_, _00067_, _00066_, _00065_, _00064_, _00063_, _00062_, _00061_, _00060_, _00059_, _00058_, _00057_, _00056_, _00055_, _00054_, _00053_, _00052_, _00051_, _00050_, _00049_, _00048_, _00047_, _00046_, _00045_, _00044_, _00043_, _00042_, _00041_, _00040_ })
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_window.g_bank[1].u_sram.u_macro  (
    .A_DLY(_04885_),
    .A_ADDR({ _00171_, _00169_, _00167_, _00165_, _00163_, _00161_, _00159_, _00155_ }),
    .A_WEN(_00156_),
    .A_REN(_00148_),
    .A_MEN(_00173_),
    .A_BM({ _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_, _04885_ }),
    .A_CLK(clk),
    .A_DIN({ \u_writer.write_data[31] , \u_writer.write_data[30] , \u_writer.write_data[29] , \u_writer.write_data[28] , \u_writer.write_data[27] , \u_writer.write_data[26] , \u_writer.write_data[25] , \u_writer.write_data[24] , \u_writer.write_data[23] , \u_writer.write_data[22] , \u_writer.write_data[21] , \u_writer.write_data[20] , \u_writer.write_data[19] , \u_writer.write_data[18] , \u_writer.write_data[17] , \u_writer.write_data[16] , \u_writer.write_data[15] , \u_writer.write_data[14] , \u_writer.write_data[13] , \u_writer.write_data[12] , \u_writer.write_data[11] , \u_writer.write_data[10] , \u_writer.write_data[9] , \u_writer.write_data[8] , \u_writer.write_data[7] , \u_writer.write_data[6] , \u_writer.write_data[5] , \u_writer.write_data[4] , \u_writer.write_data[3] , \u_writer.write_data[2] , \u_writer.write_data[1] , \u_writer.write_data[0]  }),
    .A_BIST_EN(_04884_),
    .A_BIST_ADDR({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_BIST_WEN(_04884_),
    .A_BIST_REN(_04884_),
    .A_BIST_MEN(_04884_),
    .A_BIST_BM({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_BIST_CLK(_04884_),
    .A_BIST_DIN({ _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_, _04884_ }),
    .A_DOUT({ _00103_, _00102_, _00101_, _00100_, _00099_, _00098_, _00097_, _00096_, _00095_, _00094_, _00093_, _00092_, _00091_, _00090_, _00089_, _00088_, _00087_, _00086_, _00085_, _00084_, _00083_, _00082_, _00081_, _00080_, _00079_, _00078_, _00077_, _00076_, _00075_, _00074_, _00073_, _00072_ })
  );
  sg13g2_slgcp_1 \u_decision.u_head_gate.u_cell  (
    .GCLK(_00104_),
    .CLK(clk),
    .GATE(_00177_),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_decision.u_tail_gate.u_cell  (
    .GCLK(_00105_),
    .CLK(clk),
    .GATE(_00186_),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_loop.u_detect_gate.u_cell  (
    .GCLK(_00106_),
    .CLK(clk),
    .GATE(\u_ranker.ranked ),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_ranker.u_list_gate.u_cell  (
    .GCLK(_00107_),
    .CLK(clk),
    .GATE(\u_ranker.u_presort.out_valid ),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_window.g_bank[0].u_dout_gate.u_cell  (
    .GCLK(_00108_),
    .CLK(clk),
    .GATE(\u_window.bank_read_done[0] ),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_window.g_bank[1].u_dout_gate.u_cell  (
    .GCLK(_00109_),
    .CLK(clk),
    .GATE(\u_window.bank_read_done[1] ),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_loop.u_load_gate.u_cell  (
    .GCLK(_00110_),
    .CLK(clk),
    .GATE(\u_loop.nco_load ),
    .SCE(test_mode)
  );
  sg13g2_slgcp_1 \u_loop.u_filter_gate.u_cell  (
    .GCLK(_00111_),
    .CLK(clk),
    .GATE(\u_loop.filter_first ),
    .SCE(test_mode)
  );
  sg13g2_dfrbpq_1 \u_decision.head[0]$_DFF_PN0_  (
    .Q(dec_slots[0]),
    .CLK(_00104_),
    .D(_00191_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[1]$_DFF_PN0_  (
    .Q(dec_slots[1]),
    .CLK(_00104_),
    .D(_00195_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[2]$_DFF_PN0_  (
    .Q(dec_slots[2]),
    .CLK(_00104_),
    .D(_00197_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[3]$_DFF_PN0_  (
    .Q(dec_slots[3]),
    .CLK(_00104_),
    .D(_00199_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[4]$_DFF_PN0_  (
    .Q(dec_slots[4]),
    .CLK(_00104_),
    .D(_00203_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[5]$_DFF_PN0_  (
    .Q(dec_slots[5]),
    .CLK(_00104_),
    .D(_00205_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[6]$_DFF_PN0_  (
    .Q(dec_slots[6]),
    .CLK(_00104_),
    .D(_00207_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[7]$_DFF_PN0_  (
    .Q(dec_slots[7]),
    .CLK(_00104_),
    .D(_00211_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[8]$_DFF_PN0_  (
    .Q(dec_slots[8]),
    .CLK(_00104_),
    .D(_00213_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[9]$_DFF_PN0_  (
    .Q(dec_slots[9]),
    .CLK(_00104_),
    .D(_00215_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[10]$_DFF_PN0_  (
    .Q(dec_slots[10]),
    .CLK(_00104_),
    .D(_00219_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[11]$_DFF_PN0_  (
    .Q(dec_slots[11]),
    .CLK(_00104_),
    .D(_00221_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[12]$_DFF_PN0_  (
    .Q(dec_slots[12]),
    .CLK(_00104_),
    .D(_00223_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[13]$_DFF_PN0_  (
    .Q(dec_slots[13]),
    .CLK(_00104_),
    .D(_00225_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[14]$_DFF_PN0_  (
    .Q(dec_slots[14]),
    .CLK(_00104_),
    .D(_00227_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[15]$_DFF_PN0_  (
    .Q(dec_slots[15]),
    .CLK(_00104_),
    .D(_00229_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[16]$_DFF_PN0_  (
    .Q(dec_slots[16]),
    .CLK(_00104_),
    .D(_00231_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[17]$_DFF_PN0_  (
    .Q(dec_slots[17]),
    .CLK(_00104_),
    .D(_00233_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[18]$_DFF_PN0_  (
    .Q(dec_slots[18]),
    .CLK(_00104_),
    .D(_00235_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[19]$_DFF_PN0_  (
    .Q(dec_slots[19]),
    .CLK(_00104_),
    .D(_00237_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[20]$_DFF_PN0_  (
    .Q(dec_slots[20]),
    .CLK(_00104_),
    .D(_00239_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[21]$_DFF_PN0_  (
    .Q(dec_slots[21]),
    .CLK(_00104_),
    .D(_00241_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[22]$_DFF_PN0_  (
    .Q(dec_slots[22]),
    .CLK(_00104_),
    .D(_00243_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[23]$_DFF_PN0_  (
    .Q(dec_slots[23]),
    .CLK(_00104_),
    .D(_00245_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[24]$_DFF_PN0_  (
    .Q(dec_slots[24]),
    .CLK(_00104_),
    .D(_00247_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[25]$_DFF_PN0_  (
    .Q(dec_slots[25]),
    .CLK(_00104_),
    .D(_00249_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[26]$_DFF_PN0_  (
    .Q(dec_slots[26]),
    .CLK(_00104_),
    .D(_00251_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[27]$_DFF_PN0_  (
    .Q(dec_slots[27]),
    .CLK(_00104_),
    .D(_00253_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[28]$_DFF_PN0_  (
    .Q(dec_slots[28]),
    .CLK(_00104_),
    .D(_00255_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[29]$_DFF_PN0_  (
    .Q(dec_slots[29]),
    .CLK(_00104_),
    .D(_00257_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[30]$_DFF_PN0_  (
    .Q(dec_slots[30]),
    .CLK(_00104_),
    .D(_00259_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[31]$_DFF_PN0_  (
    .Q(dec_slots[31]),
    .CLK(_00104_),
    .D(_00261_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[32]$_DFF_PN0_  (
    .Q(dec_slots[32]),
    .CLK(_00104_),
    .D(_00263_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[33]$_DFF_PN0_  (
    .Q(dec_slots[33]),
    .CLK(_00104_),
    .D(_00265_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[34]$_DFF_PN0_  (
    .Q(dec_slots[34]),
    .CLK(_00104_),
    .D(_00267_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[35]$_DFF_PN0_  (
    .Q(dec_slots[35]),
    .CLK(_00104_),
    .D(_00269_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[36]$_DFF_PN0_  (
    .Q(dec_k[0]),
    .CLK(_00104_),
    .D(_00271_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[37]$_DFF_PN0_  (
    .Q(dec_k[1]),
    .CLK(_00104_),
    .D(_00273_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[38]$_DFF_PN0_  (
    .Q(dec_k[2]),
    .CLK(_00104_),
    .D(_00275_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[39]$_DFF_PN0_  (
    .Q(dec_erased),
    .CLK(_00104_),
    .D(_00277_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[40]$_DFF_PN0_  (
    .Q(dec_seq[0]),
    .CLK(_00104_),
    .D(_00279_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.head[41]$_DFF_PN0_  (
    .Q(dec_seq[1]),
    .CLK(_00104_),
    .D(_00281_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[0]$_DFF_PN0_  (
    .Q(\u_decision.tail[0] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[1]$_DFF_PN0_  (
    .Q(\u_decision.tail[1] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[2]$_DFF_PN0_  (
    .Q(\u_decision.tail[2] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[3]$_DFF_PN0_  (
    .Q(\u_decision.tail[3] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[4]$_DFF_PN0_  (
    .Q(\u_decision.tail[4] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[4] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[5]$_DFF_PN0_  (
    .Q(\u_decision.tail[5] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[5] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[6]$_DFF_PN0_  (
    .Q(\u_decision.tail[6] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[6] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[7]$_DFF_PN0_  (
    .Q(\u_decision.tail[7] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[7] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[8]$_DFF_PN0_  (
    .Q(\u_decision.tail[8] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[8] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[9]$_DFF_PN0_  (
    .Q(\u_decision.tail[9] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[9] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[10]$_DFF_PN0_  (
    .Q(\u_decision.tail[10] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[10] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[11]$_DFF_PN0_  (
    .Q(\u_decision.tail[11] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[11] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[12]$_DFF_PN0_  (
    .Q(\u_decision.tail[12] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[12] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[13]$_DFF_PN0_  (
    .Q(\u_decision.tail[13] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[13] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[14]$_DFF_PN0_  (
    .Q(\u_decision.tail[14] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[14] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[15]$_DFF_PN0_  (
    .Q(\u_decision.tail[15] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[15] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[16]$_DFF_PN0_  (
    .Q(\u_decision.tail[16] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[16] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[17]$_DFF_PN0_  (
    .Q(\u_decision.tail[17] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[17] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[18]$_DFF_PN0_  (
    .Q(\u_decision.tail[18] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[18] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[19]$_DFF_PN0_  (
    .Q(\u_decision.tail[19] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[19] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[20]$_DFF_PN0_  (
    .Q(\u_decision.tail[20] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[20] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[21]$_DFF_PN0_  (
    .Q(\u_decision.tail[21] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[21] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[22]$_DFF_PN0_  (
    .Q(\u_decision.tail[22] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[22] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[23]$_DFF_PN0_  (
    .Q(\u_decision.tail[23] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[23] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[24]$_DFF_PN0_  (
    .Q(\u_decision.tail[24] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[24] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[25]$_DFF_PN0_  (
    .Q(\u_decision.tail[25] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[25] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[26]$_DFF_PN0_  (
    .Q(\u_decision.tail[26] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[26] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[27]$_DFF_PN0_  (
    .Q(\u_decision.tail[27] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[27] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[28]$_DFF_PN0_  (
    .Q(\u_decision.tail[28] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[28] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[29]$_DFF_PN0_  (
    .Q(\u_decision.tail[29] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[29] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[30]$_DFF_PN0_  (
    .Q(\u_decision.tail[30] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[30] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[31]$_DFF_PN0_  (
    .Q(\u_decision.tail[31] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[31] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[32]$_DFF_PN0_  (
    .Q(\u_decision.tail[32] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[32] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[33]$_DFF_PN0_  (
    .Q(\u_decision.tail[33] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[33] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[34]$_DFF_PN0_  (
    .Q(\u_decision.tail[34] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[34] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[35]$_DFF_PN0_  (
    .Q(\u_decision.tail[35] ),
    .CLK(_00105_),
    .D(\u_loop.decision_slots[35] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[36]$_DFF_PN0_  (
    .Q(\u_decision.tail[36] ),
    .CLK(_00105_),
    .D(\u_loop.decision_k[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[37]$_DFF_PN0_  (
    .Q(\u_decision.tail[37] ),
    .CLK(_00105_),
    .D(\u_loop.decision_k[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[38]$_DFF_PN0_  (
    .Q(\u_decision.tail[38] ),
    .CLK(_00105_),
    .D(\u_loop.decision_k[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[39]$_DFF_PN0_  (
    .Q(\u_decision.tail[39] ),
    .CLK(_00105_),
    .D(\u_loop.decision_erased ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[40]$_DFF_PN0_  (
    .Q(\u_decision.tail[40] ),
    .CLK(_00105_),
    .D(\u_loop.decision_symbol[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail[41]$_DFF_PN0_  (
    .Q(\u_decision.tail[41] ),
    .CLK(_00105_),
    .D(\u_loop.decision_symbol[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[0]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[0] ),
    .CLK(_00106_),
    .D(_00285_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[1]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[1] ),
    .CLK(_00106_),
    .D(_00286_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[2]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[2] ),
    .CLK(_00106_),
    .D(_00287_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[3]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[3] ),
    .CLK(_00106_),
    .D(_00288_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[4]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[4] ),
    .CLK(_00106_),
    .D(_00289_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[5]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[5] ),
    .CLK(_00106_),
    .D(_00290_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[6]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[6] ),
    .CLK(_00106_),
    .D(_00294_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[7]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[7] ),
    .CLK(_00106_),
    .D(_00295_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[8]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[8] ),
    .CLK(_00106_),
    .D(_00296_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[9]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[9] ),
    .CLK(_00106_),
    .D(_00297_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[10]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[10] ),
    .CLK(_00106_),
    .D(_00298_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[11]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[11] ),
    .CLK(_00106_),
    .D(_00299_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[12]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[12] ),
    .CLK(_00106_),
    .D(_00303_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[13]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[13] ),
    .CLK(_00106_),
    .D(_00306_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[14]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[14] ),
    .CLK(_00106_),
    .D(_00307_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[15]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[15] ),
    .CLK(_00106_),
    .D(_00308_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[16]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[16] ),
    .CLK(_00106_),
    .D(_00309_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[17]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[17] ),
    .CLK(_00106_),
    .D(_00310_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[18]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[18] ),
    .CLK(_00106_),
    .D(_00313_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[19]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[19] ),
    .CLK(_00106_),
    .D(_00316_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[20]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[20] ),
    .CLK(_00106_),
    .D(_00319_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[21]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[21] ),
    .CLK(_00106_),
    .D(_00322_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[22]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[22] ),
    .CLK(_00106_),
    .D(_00325_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[23]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[23] ),
    .CLK(_00106_),
    .D(_00328_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[24]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[24] ),
    .CLK(_00106_),
    .D(_00331_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[25]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[25] ),
    .CLK(_00106_),
    .D(_00332_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[26]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[26] ),
    .CLK(_00106_),
    .D(_00333_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[27]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[27] ),
    .CLK(_00106_),
    .D(_00334_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[28]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[28] ),
    .CLK(_00106_),
    .D(_00335_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[29]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[29] ),
    .CLK(_00106_),
    .D(_00336_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[30]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[30] ),
    .CLK(_00106_),
    .D(_00338_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[31]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[31] ),
    .CLK(_00106_),
    .D(_00339_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[32]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[32] ),
    .CLK(_00106_),
    .D(_00340_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[33]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[33] ),
    .CLK(_00106_),
    .D(_00341_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[34]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[34] ),
    .CLK(_00106_),
    .D(_00342_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_slots[35]$_DFF_PN0_  (
    .Q(\u_loop.decision_slots[35] ),
    .CLK(_00106_),
    .D(_00343_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_k[0]$_DFF_PN0_  (
    .Q(\u_loop.decision_k[0] ),
    .CLK(_00106_),
    .D(\u_settings.k[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_k[1]$_DFF_PN0_  (
    .Q(\u_loop.decision_k[1] ),
    .CLK(_00106_),
    .D(\u_settings.k[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_k[2]$_DFF_PN0_  (
    .Q(\u_loop.decision_k[2] ),
    .CLK(_00106_),
    .D(_00344_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_symbol[0]$_DFF_PN0_  (
    .Q(\u_loop.decision_symbol[0] ),
    .CLK(_00106_),
    .D(\u_ranker.ranked_symbol[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_symbol[1]$_DFF_PN0_  (
    .Q(\u_loop.decision_symbol[1] ),
    .CLK(_00106_),
    .D(\u_ranker.ranked_symbol[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[0]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[0] ),
    .CLK(_00107_),
    .D(_00464_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[1]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[1] ),
    .CLK(_00107_),
    .D(_00468_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[2]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[2] ),
    .CLK(_00107_),
    .D(_00470_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[3]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[3] ),
    .CLK(_00107_),
    .D(_00472_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[4]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[4] ),
    .CLK(_00107_),
    .D(_00474_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[5]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[5] ),
    .CLK(_00107_),
    .D(_00477_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[6]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[6] ),
    .CLK(_00107_),
    .D(_00481_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[7]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[7] ),
    .CLK(_00107_),
    .D(_00483_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[8]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[8] ),
    .CLK(_00107_),
    .D(_00485_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[9]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[9] ),
    .CLK(_00107_),
    .D(_00488_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[10]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[10] ),
    .CLK(_00107_),
    .D(_00490_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[11]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[11] ),
    .CLK(_00107_),
    .D(_00492_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[12]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[12] ),
    .CLK(_00107_),
    .D(_00494_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[13]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[13] ),
    .CLK(_00107_),
    .D(_00497_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[14]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[14] ),
    .CLK(_00107_),
    .D(_00499_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[15]$_DFFE_PN0P_  (
    .Q(\u_ranker.list[15] ),
    .CLK(_00107_),
    .D(_00504_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[16]$_DFF_PN0_  (
    .Q(\u_ranker.list[16] ),
    .CLK(_00107_),
    .D(_00576_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[17]$_DFF_PN0_  (
    .Q(\u_ranker.list[17] ),
    .CLK(_00107_),
    .D(_00581_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[18]$_DFF_PN0_  (
    .Q(\u_ranker.list[18] ),
    .CLK(_00107_),
    .D(_00584_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[19]$_DFF_PN0_  (
    .Q(\u_ranker.list[19] ),
    .CLK(_00107_),
    .D(_00587_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[20]$_DFF_PN0_  (
    .Q(\u_ranker.list[20] ),
    .CLK(_00107_),
    .D(_00590_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[21]$_DFF_PN0_  (
    .Q(\u_ranker.list[21] ),
    .CLK(_00107_),
    .D(_00594_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[22]$_DFF_PN0_  (
    .Q(\u_ranker.list[22] ),
    .CLK(_00107_),
    .D(_00597_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[23]$_DFF_PN0_  (
    .Q(\u_ranker.list[23] ),
    .CLK(_00107_),
    .D(_00600_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[24]$_DFF_PN0_  (
    .Q(\u_ranker.list[24] ),
    .CLK(_00107_),
    .D(_00603_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[25]$_DFF_PN0_  (
    .Q(\u_ranker.list[25] ),
    .CLK(_00107_),
    .D(_00608_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[26]$_DFF_PN0_  (
    .Q(\u_ranker.list[26] ),
    .CLK(_00107_),
    .D(_00613_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[27]$_DFF_PN0_  (
    .Q(\u_ranker.list[27] ),
    .CLK(_00107_),
    .D(_00617_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[28]$_DFF_PN0_  (
    .Q(\u_ranker.list[28] ),
    .CLK(_00107_),
    .D(_00622_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[29]$_DFF_PN0_  (
    .Q(\u_ranker.list[29] ),
    .CLK(_00107_),
    .D(_00625_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[30]$_DFF_PN0_  (
    .Q(\u_ranker.list[30] ),
    .CLK(_00107_),
    .D(_00628_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[31]$_DFF_PN0_  (
    .Q(\u_ranker.list[31] ),
    .CLK(_00107_),
    .D(_00632_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[32]$_DFF_PN0_  (
    .Q(\u_ranker.list[32] ),
    .CLK(_00107_),
    .D(_00724_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[33]$_DFF_PN0_  (
    .Q(\u_ranker.list[33] ),
    .CLK(_00107_),
    .D(_00737_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[34]$_DFF_PN0_  (
    .Q(\u_ranker.list[34] ),
    .CLK(_00107_),
    .D(_00744_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[35]$_DFF_PN0_  (
    .Q(\u_ranker.list[35] ),
    .CLK(_00107_),
    .D(_00750_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[36]$_DFF_PN0_  (
    .Q(\u_ranker.list[36] ),
    .CLK(_00107_),
    .D(_00756_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[37]$_DFF_PN0_  (
    .Q(\u_ranker.list[37] ),
    .CLK(_00107_),
    .D(_00766_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[38]$_DFF_PN0_  (
    .Q(\u_ranker.list[38] ),
    .CLK(_00107_),
    .D(_00772_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[39]$_DFF_PN0_  (
    .Q(\u_ranker.list[39] ),
    .CLK(_00107_),
    .D(_00778_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[40]$_DFF_PN0_  (
    .Q(\u_ranker.list[40] ),
    .CLK(_00107_),
    .D(_00784_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[41]$_DFF_PN0_  (
    .Q(\u_ranker.list[41] ),
    .CLK(_00107_),
    .D(_00790_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[42]$_DFF_PN0_  (
    .Q(\u_ranker.list[42] ),
    .CLK(_00107_),
    .D(_00798_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[43]$_DFF_PN0_  (
    .Q(\u_ranker.list[43] ),
    .CLK(_00107_),
    .D(_00807_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[44]$_DFF_PN0_  (
    .Q(\u_ranker.list[44] ),
    .CLK(_00107_),
    .D(_00814_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[45]$_DFF_PN0_  (
    .Q(\u_ranker.list[45] ),
    .CLK(_00107_),
    .D(_00821_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[46]$_DFF_PN0_  (
    .Q(\u_ranker.list[46] ),
    .CLK(_00107_),
    .D(_00827_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[47]$_DFF_PN0_  (
    .Q(\u_ranker.list[47] ),
    .CLK(_00107_),
    .D(_00833_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[48]$_DFF_PN0_  (
    .Q(\u_ranker.list[48] ),
    .CLK(_00107_),
    .D(_00947_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[49]$_DFF_PN0_  (
    .Q(\u_ranker.list[49] ),
    .CLK(_00107_),
    .D(_00956_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[50]$_DFF_PN0_  (
    .Q(\u_ranker.list[50] ),
    .CLK(_00107_),
    .D(_00963_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[51]$_DFF_PN0_  (
    .Q(\u_ranker.list[51] ),
    .CLK(_00107_),
    .D(_00970_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[52]$_DFF_PN0_  (
    .Q(\u_ranker.list[52] ),
    .CLK(_00107_),
    .D(_00977_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[53]$_DFF_PN0_  (
    .Q(\u_ranker.list[53] ),
    .CLK(_00107_),
    .D(_00984_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[54]$_DFF_PN0_  (
    .Q(\u_ranker.list[54] ),
    .CLK(_00107_),
    .D(_00992_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[55]$_DFF_PN0_  (
    .Q(\u_ranker.list[55] ),
    .CLK(_00107_),
    .D(_01000_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[56]$_DFF_PN0_  (
    .Q(\u_ranker.list[56] ),
    .CLK(_00107_),
    .D(_01007_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[57]$_DFF_PN0_  (
    .Q(\u_ranker.list[57] ),
    .CLK(_00107_),
    .D(_01014_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[58]$_DFF_PN0_  (
    .Q(\u_ranker.list[58] ),
    .CLK(_00107_),
    .D(_01021_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[59]$_DFF_PN0_  (
    .Q(\u_ranker.list[59] ),
    .CLK(_00107_),
    .D(_01028_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[60]$_DFF_PN0_  (
    .Q(\u_ranker.list[60] ),
    .CLK(_00107_),
    .D(_01036_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[61]$_DFF_PN0_  (
    .Q(\u_ranker.list[61] ),
    .CLK(_00107_),
    .D(_01043_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[62]$_DFF_PN0_  (
    .Q(\u_ranker.list[62] ),
    .CLK(_00107_),
    .D(_01044_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[63]$_DFF_PN0_  (
    .Q(\u_ranker.list[63] ),
    .CLK(_00107_),
    .D(_01051_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[64]$_DFF_PN0_  (
    .Q(\u_ranker.list[64] ),
    .CLK(_00107_),
    .D(_01128_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[65]$_DFF_PN0_  (
    .Q(\u_ranker.list[65] ),
    .CLK(_00107_),
    .D(_01141_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[66]$_DFF_PN0_  (
    .Q(\u_ranker.list[66] ),
    .CLK(_00107_),
    .D(_01148_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[67]$_DFF_PN0_  (
    .Q(\u_ranker.list[67] ),
    .CLK(_00107_),
    .D(_01155_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[68]$_DFF_PN0_  (
    .Q(\u_ranker.list[68] ),
    .CLK(_00107_),
    .D(_01162_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[69]$_DFF_PN0_  (
    .Q(\u_ranker.list[69] ),
    .CLK(_00107_),
    .D(_01170_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[70]$_DFF_PN0_  (
    .Q(\u_ranker.list[70] ),
    .CLK(_00107_),
    .D(_01177_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[71]$_DFF_PN0_  (
    .Q(\u_ranker.list[71] ),
    .CLK(_00107_),
    .D(_01184_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[72]$_DFF_PN0_  (
    .Q(\u_ranker.list[72] ),
    .CLK(_00107_),
    .D(_01191_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[73]$_DFF_PN0_  (
    .Q(\u_ranker.list[73] ),
    .CLK(_00107_),
    .D(_01198_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[74]$_DFF_PN0_  (
    .Q(\u_ranker.list[74] ),
    .CLK(_00107_),
    .D(_01205_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[75]$_DFF_PN0_  (
    .Q(\u_ranker.list[75] ),
    .CLK(_00107_),
    .D(_01214_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[76]$_DFF_PN0_  (
    .Q(\u_ranker.list[76] ),
    .CLK(_00107_),
    .D(_01221_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[77]$_DFF_PN0_  (
    .Q(\u_ranker.list[77] ),
    .CLK(_00107_),
    .D(_01228_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[78]$_DFF_PN0_  (
    .Q(\u_ranker.list[78] ),
    .CLK(_00107_),
    .D(_01235_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[79]$_DFF_PN0_  (
    .Q(\u_ranker.list[79] ),
    .CLK(_00107_),
    .D(_01242_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[80]$_DFF_PN0_  (
    .Q(\u_ranker.list[80] ),
    .CLK(_00107_),
    .D(_01320_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[81]$_DFF_PN0_  (
    .Q(\u_ranker.list[81] ),
    .CLK(_00107_),
    .D(_01333_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[82]$_DFF_PN0_  (
    .Q(\u_ranker.list[82] ),
    .CLK(_00107_),
    .D(_01340_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[83]$_DFF_PN0_  (
    .Q(\u_ranker.list[83] ),
    .CLK(_00107_),
    .D(_01347_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[84]$_DFF_PN0_  (
    .Q(\u_ranker.list[84] ),
    .CLK(_00107_),
    .D(_01354_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[85]$_DFF_PN0_  (
    .Q(\u_ranker.list[85] ),
    .CLK(_00107_),
    .D(_01363_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[86]$_DFF_PN0_  (
    .Q(\u_ranker.list[86] ),
    .CLK(_00107_),
    .D(_01370_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[87]$_DFF_PN0_  (
    .Q(\u_ranker.list[87] ),
    .CLK(_00107_),
    .D(_01377_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[88]$_DFF_PN0_  (
    .Q(\u_ranker.list[88] ),
    .CLK(_00107_),
    .D(_01385_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[89]$_DFF_PN0_  (
    .Q(\u_ranker.list[89] ),
    .CLK(_00107_),
    .D(_01393_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[90]$_DFF_PN0_  (
    .Q(\u_ranker.list[90] ),
    .CLK(_00107_),
    .D(_01397_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[91]$_DFF_PN0_  (
    .Q(\u_ranker.list[91] ),
    .CLK(_00107_),
    .D(_01405_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[92]$_DFF_PN0_  (
    .Q(\u_ranker.list[92] ),
    .CLK(_00107_),
    .D(_01412_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[93]$_DFF_PN0_  (
    .Q(\u_ranker.list[93] ),
    .CLK(_00107_),
    .D(_01419_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[94]$_DFF_PN0_  (
    .Q(\u_ranker.list[94] ),
    .CLK(_00107_),
    .D(_01429_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[95]$_DFF_PN0_  (
    .Q(\u_ranker.list[95] ),
    .CLK(_00107_),
    .D(_01436_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k[0]$_DFFE_PN0P_  (
    .Q(\u_settings.k[0] ),
    .CLK(clk),
    .D(_01442_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k[1]$_DFFE_PN0P_  (
    .Q(\u_settings.k[1] ),
    .CLK(clk),
    .D(_01444_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k[2]$_DFFE_PN1P_  (
    .Q(_00001_),
    .CLK(clk),
    .D(_01446_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.ranked_symbol[0]$_DFFE_PN0P_  (
    .Q(\u_ranker.ranked_symbol[0] ),
    .CLK(clk),
    .D(_01450_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.ranked_symbol[1]$_DFFE_PN0P_  (
    .Q(\u_ranker.ranked_symbol[1] ),
    .CLK(clk),
    .D(_01452_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[0] ),
    .CLK(clk),
    .D(_01476_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[1] ),
    .CLK(clk),
    .D(_01480_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[2] ),
    .CLK(clk),
    .D(_01482_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[3] ),
    .CLK(clk),
    .D(_01486_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[4]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[4] ),
    .CLK(clk),
    .D(_01488_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[5]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[5] ),
    .CLK(clk),
    .D(_01490_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[6]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[6] ),
    .CLK(clk),
    .D(_01492_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[7]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[7] ),
    .CLK(clk),
    .D(_01493_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[8]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[8] ),
    .CLK(clk),
    .D(_01494_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[9]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[9] ),
    .CLK(clk),
    .D(_01495_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[10]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[10] ),
    .CLK(clk),
    .D(_01496_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[11]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[11] ),
    .CLK(clk),
    .D(_01498_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[12]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[12] ),
    .CLK(clk),
    .D(_01502_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[13]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[13] ),
    .CLK(clk),
    .D(_01504_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[14]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[14] ),
    .CLK(clk),
    .D(_01506_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[15]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[15] ),
    .CLK(clk),
    .D(_01507_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[16]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[16] ),
    .CLK(clk),
    .D(_01578_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[17]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[17] ),
    .CLK(clk),
    .D(_01584_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[18]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[18] ),
    .CLK(clk),
    .D(_01588_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[19]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[19] ),
    .CLK(clk),
    .D(_01594_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[20]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[20] ),
    .CLK(clk),
    .D(_01598_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[21]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[21] ),
    .CLK(clk),
    .D(_01600_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[22]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[22] ),
    .CLK(clk),
    .D(_01602_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[23]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[23] ),
    .CLK(clk),
    .D(_01493_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[24]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[24] ),
    .CLK(clk),
    .D(_01494_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[25]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[25] ),
    .CLK(clk),
    .D(_01495_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[26]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[26] ),
    .CLK(clk),
    .D(_01496_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[27]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[27] ),
    .CLK(clk),
    .D(_01606_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[28]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[28] ),
    .CLK(clk),
    .D(_01608_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[29]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[29] ),
    .CLK(clk),
    .D(_01610_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[30]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[30] ),
    .CLK(clk),
    .D(_01612_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[31]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[31] ),
    .CLK(clk),
    .D(_01613_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[32]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[32] ),
    .CLK(clk),
    .D(_01615_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[33]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[33] ),
    .CLK(clk),
    .D(_01617_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[34]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[34] ),
    .CLK(clk),
    .D(_01619_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[35]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[35] ),
    .CLK(clk),
    .D(_01621_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[36]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[36] ),
    .CLK(clk),
    .D(_01623_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[37]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[37] ),
    .CLK(clk),
    .D(_01625_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[38]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[38] ),
    .CLK(clk),
    .D(_01627_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[39]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[39] ),
    .CLK(clk),
    .D(_01493_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[40]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[40] ),
    .CLK(clk),
    .D(_01494_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[41]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[41] ),
    .CLK(clk),
    .D(_01495_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[42]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[42] ),
    .CLK(clk),
    .D(_01496_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[43]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[43] ),
    .CLK(clk),
    .D(_01629_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[44]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[44] ),
    .CLK(clk),
    .D(_01631_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[45]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[45] ),
    .CLK(clk),
    .D(_01633_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[46]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[46] ),
    .CLK(clk),
    .D(_01635_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[47]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[47] ),
    .CLK(clk),
    .D(_01636_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[48]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[48] ),
    .CLK(clk),
    .D(_01638_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[49]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[49] ),
    .CLK(clk),
    .D(_01640_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[50]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[50] ),
    .CLK(clk),
    .D(_01642_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[51]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[51] ),
    .CLK(clk),
    .D(_01644_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[52]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[52] ),
    .CLK(clk),
    .D(_01646_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[53]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[53] ),
    .CLK(clk),
    .D(_01648_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[54]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[54] ),
    .CLK(clk),
    .D(_01650_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[55]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[55] ),
    .CLK(clk),
    .D(_01493_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[56]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[56] ),
    .CLK(clk),
    .D(_01494_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[57]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[57] ),
    .CLK(clk),
    .D(_01495_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[58]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[58] ),
    .CLK(clk),
    .D(_01496_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[59]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[59] ),
    .CLK(clk),
    .D(_01652_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[60]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[60] ),
    .CLK(clk),
    .D(_01654_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[61]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[61] ),
    .CLK(clk),
    .D(_01656_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[62]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[62] ),
    .CLK(clk),
    .D(_01658_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_entries[63]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_entries[63] ),
    .CLK(clk),
    .D(_01659_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_next[0]$_DFFE_PN0P_  (
    .Q(\u_settings.k_next[0] ),
    .CLK(clk),
    .D(_01665_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_next[1]$_DFFE_PN0P_  (
    .Q(\u_settings.k_next[1] ),
    .CLK(clk),
    .D(_01667_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_next[2]$_DFFE_PN1P_  (
    .Q(_00002_),
    .CLK(clk),
    .D(_01668_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_symbol[0]$_DFFE_PN0P_  (
    .Q(\u_writer.write_symbol[0] ),
    .CLK(clk),
    .D(_01681_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_symbol[1]$_DFFE_PN0P_  (
    .Q(\u_writer.write_symbol[1] ),
    .CLK(clk),
    .D(_01684_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][0] ),
    .CLK(clk),
    .D(_01763_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][1] ),
    .CLK(clk),
    .D(_01770_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][2] ),
    .CLK(clk),
    .D(_01777_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][3] ),
    .CLK(clk),
    .D(_01784_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][4]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][4] ),
    .CLK(clk),
    .D(_01788_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][5]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][5] ),
    .CLK(clk),
    .D(_01760_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][6]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][6] ),
    .CLK(clk),
    .D(_04885_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][7]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][7] ),
    .CLK(clk),
    .D(_01763_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][8]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][8] ),
    .CLK(clk),
    .D(_01791_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][9]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][9] ),
    .CLK(clk),
    .D(_01794_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][10]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][10] ),
    .CLK(clk),
    .D(_01797_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[2][11]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[2][11] ),
    .CLK(clk),
    .D(_01798_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][0] ),
    .CLK(clk),
    .D(_01862_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][1] ),
    .CLK(clk),
    .D(_01869_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][2] ),
    .CLK(clk),
    .D(_01882_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][3] ),
    .CLK(clk),
    .D(_01886_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][4]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][4] ),
    .CLK(clk),
    .D(_01892_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][5]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][5] ),
    .CLK(clk),
    .D(_01863_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][6]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][6] ),
    .CLK(clk),
    .D(_04884_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][7]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][7] ),
    .CLK(clk),
    .D(_01862_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][8]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][8] ),
    .CLK(clk),
    .D(_01894_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][9]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][9] ),
    .CLK(clk),
    .D(_01896_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][10]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][10] ),
    .CLK(clk),
    .D(_01898_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[0][11]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[0][11] ),
    .CLK(clk),
    .D(_01899_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_word[0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_word[0] ),
    .CLK(clk),
    .D(\u_ranker.data_word[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_word[1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_word[1] ),
    .CLK(clk),
    .D(\u_ranker.data_word[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_word[2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_word[2] ),
    .CLK(clk),
    .D(\u_ranker.data_word[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_word[3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_word[3] ),
    .CLK(clk),
    .D(\u_ranker.data_word[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][0] ),
    .CLK(clk),
    .D(_01901_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][1] ),
    .CLK(clk),
    .D(_01903_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][2] ),
    .CLK(clk),
    .D(_01905_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][3] ),
    .CLK(clk),
    .D(_01907_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][4]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][4] ),
    .CLK(clk),
    .D(_01909_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][5]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][5] ),
    .CLK(clk),
    .D(_01761_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][6]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][6] ),
    .CLK(clk),
    .D(_04885_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][7]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][7] ),
    .CLK(clk),
    .D(_01901_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][8]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][8] ),
    .CLK(clk),
    .D(_01911_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][9]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][9] ),
    .CLK(clk),
    .D(_01913_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][10]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][10] ),
    .CLK(clk),
    .D(_01915_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[3][11]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[3][11] ),
    .CLK(clk),
    .D(_01916_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][0] ),
    .CLK(clk),
    .D(_01918_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][1] ),
    .CLK(clk),
    .D(_01920_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][2] ),
    .CLK(clk),
    .D(_01922_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][3] ),
    .CLK(clk),
    .D(_01924_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][4]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][4] ),
    .CLK(clk),
    .D(_01926_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][5]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][5] ),
    .CLK(clk),
    .D(_01864_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][6]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][6] ),
    .CLK(clk),
    .D(_04884_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][7]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][7] ),
    .CLK(clk),
    .D(_01918_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][8]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][8] ),
    .CLK(clk),
    .D(_01928_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][9]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][9] ),
    .CLK(clk),
    .D(_01930_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][10]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][10] ),
    .CLK(clk),
    .D(_01932_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_q[1][11]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_q[1][11] ),
    .CLK(clk),
    .D(_01933_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_q[0]$_DFF_PN0_  (
    .Q(\u_settings.k_q[0] ),
    .CLK(clk),
    .D(cfg_k[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_q[1]$_DFF_PN0_  (
    .Q(\u_settings.k_q[1] ),
    .CLK(clk),
    .D(cfg_k[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.k_q[2]$_DFF_PN0_  (
    .Q(\u_settings.k_q[2] ),
    .CLK(clk),
    .D(cfg_k[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_symbol[0]$_DFF_PN0_  (
    .Q(\u_binner.slot_symbol[0] ),
    .CLK(clk),
    .D(\u_binner.bin_symbol[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_symbol[1]$_DFF_PN0_  (
    .Q(\u_binner.slot_symbol[1] ),
    .CLK(clk),
    .D(\u_binner.bin_symbol[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[0]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[0] ),
    .CLK(_00108_),
    .D(_00040_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[1]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[1] ),
    .CLK(_00108_),
    .D(_00041_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[2]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[2] ),
    .CLK(_00108_),
    .D(_00042_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[3]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[3] ),
    .CLK(_00108_),
    .D(_00043_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[4]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[4] ),
    .CLK(_00108_),
    .D(_00044_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[5]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[5] ),
    .CLK(_00108_),
    .D(_00045_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[6]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[6] ),
    .CLK(_00108_),
    .D(_00046_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[7]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[7] ),
    .CLK(_00108_),
    .D(_00047_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[8]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[8] ),
    .CLK(_00108_),
    .D(_00048_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[9]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[9] ),
    .CLK(_00108_),
    .D(_00049_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[10]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[10] ),
    .CLK(_00108_),
    .D(_00050_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[11]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[11] ),
    .CLK(_00108_),
    .D(_00051_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[12]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[12] ),
    .CLK(_00108_),
    .D(_00052_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[13]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[13] ),
    .CLK(_00108_),
    .D(_00053_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[14]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[14] ),
    .CLK(_00108_),
    .D(_00054_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[15]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[15] ),
    .CLK(_00108_),
    .D(_00055_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[16]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[16] ),
    .CLK(_00108_),
    .D(_00056_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[17]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[17] ),
    .CLK(_00108_),
    .D(_00057_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[18]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[18] ),
    .CLK(_00108_),
    .D(_00058_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[19]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[19] ),
    .CLK(_00108_),
    .D(_00059_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[20]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[20] ),
    .CLK(_00108_),
    .D(_00060_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[21]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[21] ),
    .CLK(_00108_),
    .D(_00061_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[22]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[22] ),
    .CLK(_00108_),
    .D(_00062_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[23]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[23] ),
    .CLK(_00108_),
    .D(_00063_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[24]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[24] ),
    .CLK(_00108_),
    .D(_00064_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[25]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[25] ),
    .CLK(_00108_),
    .D(_00065_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[26]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[26] ),
    .CLK(_00108_),
    .D(_00066_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[27]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[27] ),
    .CLK(_00108_),
    .D(_00067_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[28]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[28] ),
    .CLK(_00108_),
    .D(_00068_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[29]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[29] ),
    .CLK(_00108_),
    .D(_00069_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[30]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[30] ),
    .CLK(_00108_),
    .D(_00070_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[0].dout[31]$_DFF_PN0_  (
    .Q(\u_window.g_bank[0].dout[31] ),
    .CLK(_00108_),
    .D(_00071_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[0]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[0] ),
    .CLK(_00109_),
    .D(_00072_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[1]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[1] ),
    .CLK(_00109_),
    .D(_00073_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[2]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[2] ),
    .CLK(_00109_),
    .D(_00074_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[3]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[3] ),
    .CLK(_00109_),
    .D(_00075_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[4]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[4] ),
    .CLK(_00109_),
    .D(_00076_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[5]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[5] ),
    .CLK(_00109_),
    .D(_00077_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[6]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[6] ),
    .CLK(_00109_),
    .D(_00078_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[7]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[7] ),
    .CLK(_00109_),
    .D(_00079_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[8]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[8] ),
    .CLK(_00109_),
    .D(_00080_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[9]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[9] ),
    .CLK(_00109_),
    .D(_00081_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[10]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[10] ),
    .CLK(_00109_),
    .D(_00082_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[11]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[11] ),
    .CLK(_00109_),
    .D(_00083_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[12]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[12] ),
    .CLK(_00109_),
    .D(_00084_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[13]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[13] ),
    .CLK(_00109_),
    .D(_00085_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[14]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[14] ),
    .CLK(_00109_),
    .D(_00086_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[15]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[15] ),
    .CLK(_00109_),
    .D(_00087_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[16]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[16] ),
    .CLK(_00109_),
    .D(_00088_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[17]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[17] ),
    .CLK(_00109_),
    .D(_00089_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[18]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[18] ),
    .CLK(_00109_),
    .D(_00090_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[19]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[19] ),
    .CLK(_00109_),
    .D(_00091_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[20]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[20] ),
    .CLK(_00109_),
    .D(_00092_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[21]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[21] ),
    .CLK(_00109_),
    .D(_00093_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[22]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[22] ),
    .CLK(_00109_),
    .D(_00094_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[23]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[23] ),
    .CLK(_00109_),
    .D(_00095_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[24]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[24] ),
    .CLK(_00109_),
    .D(_00096_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[25]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[25] ),
    .CLK(_00109_),
    .D(_00097_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[26]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[26] ),
    .CLK(_00109_),
    .D(_00098_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[27]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[27] ),
    .CLK(_00109_),
    .D(_00099_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[28]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[28] ),
    .CLK(_00109_),
    .D(_00100_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[29]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[29] ),
    .CLK(_00109_),
    .D(_00101_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[30]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[30] ),
    .CLK(_00109_),
    .D(_00102_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.g_bank[1].dout[31]$_DFF_PN0_  (
    .Q(\u_window.g_bank[1].dout[31] ),
    .CLK(_00109_),
    .D(_00103_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.read_bank_delay[0]$_DFF_PN0_  (
    .Q(\u_window.read_bank_delay[0] ),
    .CLK(clk),
    .D(\u_ranker.read_bank ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.read_bank_delay[1]$_DFF_PN0_  (
    .Q(\u_window.read_bank_delay[1] ),
    .CLK(clk),
    .D(\u_window.read_bank_delay[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.data_word[0]$_DFF_PN0_  (
    .Q(\u_ranker.data_word[0] ),
    .CLK(clk),
    .D(\u_ranker.fetch_word[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.data_word[1]$_DFF_PN0_  (
    .Q(\u_ranker.data_word[1] ),
    .CLK(clk),
    .D(\u_ranker.fetch_word[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.data_word[2]$_DFF_PN0_  (
    .Q(\u_ranker.data_word[2] ),
    .CLK(clk),
    .D(\u_ranker.fetch_word[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.data_word[3]$_DFF_PN0_  (
    .Q(\u_ranker.data_word[3] ),
    .CLK(clk),
    .D(\u_ranker.fetch_word[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_symbol[0]$_DFF_PN0_  (
    .Q(\u_binner.bin_symbol[0] ),
    .CLK(clk),
    .D(\u_binner.symbol[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_symbol[1]$_DFF_PN0_  (
    .Q(\u_binner.bin_symbol[1] ),
    .CLK(clk),
    .D(\u_binner.symbol[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.fetch_word[0]$_DFF_PN0_  (
    .Q(\u_ranker.fetch_word[0] ),
    .CLK(clk),
    .D(\u_ranker.read_word[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.fetch_word[1]$_DFF_PN0_  (
    .Q(\u_ranker.fetch_word[1] ),
    .CLK(clk),
    .D(\u_ranker.read_word[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.fetch_word[2]$_DFF_PN0_  (
    .Q(\u_ranker.fetch_word[2] ),
    .CLK(clk),
    .D(\u_ranker.read_word[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.fetch_word[3]$_DFF_PN0_  (
    .Q(\u_ranker.fetch_word[3] ),
    .CLK(clk),
    .D(\u_ranker.read_word[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[0]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[0] ),
    .CLK(clk),
    .D(_02153_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[1]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[1] ),
    .CLK(clk),
    .D(_02157_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[2]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[2] ),
    .CLK(clk),
    .D(_02158_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[3]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[3] ),
    .CLK(clk),
    .D(_02162_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[4]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[4] ),
    .CLK(clk),
    .D(_02163_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[5]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[5] ),
    .CLK(clk),
    .D(_02165_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[6]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[6] ),
    .CLK(clk),
    .D(_02167_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[7]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[7] ),
    .CLK(clk),
    .D(_02169_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[8]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[8] ),
    .CLK(clk),
    .D(_02173_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[9]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[9] ),
    .CLK(clk),
    .D(_02174_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[10]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[10] ),
    .CLK(clk),
    .D(_02176_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[11]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[11] ),
    .CLK(clk),
    .D(_02178_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[12]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[12] ),
    .CLK(clk),
    .D(_02180_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[13]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[13] ),
    .CLK(clk),
    .D(_02182_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[14]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[14] ),
    .CLK(clk),
    .D(_02185_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.symbol[15]$_DFFE_PN0P_  (
    .Q(\u_binner.symbol[15] ),
    .CLK(clk),
    .D(_02187_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[0]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[0] ),
    .CLK(clk),
    .D(_02194_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[1]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[1] ),
    .CLK(clk),
    .D(_02196_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[2]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[2] ),
    .CLK(clk),
    .D(_02198_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[3]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[3] ),
    .CLK(clk),
    .D(_02200_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[4]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[4] ),
    .CLK(clk),
    .D(_02204_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[5]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[5] ),
    .CLK(clk),
    .D(_02206_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[6]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[6] ),
    .CLK(clk),
    .D(_02208_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address[7]$_DFFE_PN0P_  (
    .Q(\u_window.diag_address[7] ),
    .CLK(clk),
    .D(_02210_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_word[0]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_word[0] ),
    .CLK(clk),
    .D(_02213_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_word[1]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_word[1] ),
    .CLK(clk),
    .D(_02216_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_word[2]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_word[2] ),
    .CLK(clk),
    .D(_02224_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_word[3]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_word[3] ),
    .CLK(clk),
    .D(_02226_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_location[0]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_location[0] ),
    .CLK(clk),
    .D(_02228_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_location[1]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_location[1] ),
    .CLK(clk),
    .D(_02230_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_location[2]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_location[2] ),
    .CLK(clk),
    .D(_02232_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_location[3]$_DFFE_PN0P_  (
    .Q(\u_ranker.read_location[3] ),
    .CLK(clk),
    .D(_02234_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[0]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[0] ),
    .CLK(clk),
    .D(_02241_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[1]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[1] ),
    .CLK(clk),
    .D(_02245_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[2]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[2] ),
    .CLK(clk),
    .D(_02250_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[3]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[3] ),
    .CLK(clk),
    .D(_02257_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[4]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[4] ),
    .CLK(clk),
    .D(_02260_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[5]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[5] ),
    .CLK(clk),
    .D(_02263_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[6]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[6] ),
    .CLK(clk),
    .D(_02266_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_address[7]$_DFFE_PN0P_  (
    .Q(\u_writer.write_address[7] ),
    .CLK(clk),
    .D(_02269_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[0]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[0] ),
    .CLK(clk),
    .D(_02285_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[1]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[1] ),
    .CLK(clk),
    .D(_02288_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[2]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[2] ),
    .CLK(clk),
    .D(_02291_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[3]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[3] ),
    .CLK(clk),
    .D(_02294_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[4]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[4] ),
    .CLK(clk),
    .D(_02297_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[5]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[5] ),
    .CLK(clk),
    .D(_02300_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[6]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[6] ),
    .CLK(clk),
    .D(_02303_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[7]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[7] ),
    .CLK(clk),
    .D(_02306_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[8]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[8] ),
    .CLK(clk),
    .D(_02316_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[9]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[9] ),
    .CLK(clk),
    .D(_02319_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[10]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[10] ),
    .CLK(clk),
    .D(_02322_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[11]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[11] ),
    .CLK(clk),
    .D(_02325_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[12]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[12] ),
    .CLK(clk),
    .D(_02328_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[13]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[13] ),
    .CLK(clk),
    .D(_02331_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[14]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[14] ),
    .CLK(clk),
    .D(_02334_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[15]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[15] ),
    .CLK(clk),
    .D(_02337_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[16]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[16] ),
    .CLK(clk),
    .D(_02347_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[17]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[17] ),
    .CLK(clk),
    .D(_02350_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[18]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[18] ),
    .CLK(clk),
    .D(_02353_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[19]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[19] ),
    .CLK(clk),
    .D(_02356_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[20]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[20] ),
    .CLK(clk),
    .D(_02359_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[21]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[21] ),
    .CLK(clk),
    .D(_02362_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[22]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[22] ),
    .CLK(clk),
    .D(_02365_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[23]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[23] ),
    .CLK(clk),
    .D(_02368_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[24]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[24] ),
    .CLK(clk),
    .D(_02371_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[25]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[25] ),
    .CLK(clk),
    .D(_02374_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[26]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[26] ),
    .CLK(clk),
    .D(_02377_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[27]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[27] ),
    .CLK(clk),
    .D(_02380_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[28]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[28] ),
    .CLK(clk),
    .D(_02383_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[29]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[29] ),
    .CLK(clk),
    .D(_02386_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[30]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[30] ),
    .CLK(clk),
    .D(_02389_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_data[31]$_DFFE_PN0P_  (
    .Q(\u_writer.write_data[31] ),
    .CLK(clk),
    .D(_02392_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[0]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[0] ),
    .CLK(clk),
    .D(diag_addr[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[1]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[1] ),
    .CLK(clk),
    .D(diag_addr[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[2]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[2] ),
    .CLK(clk),
    .D(diag_addr[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[3]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[3] ),
    .CLK(clk),
    .D(diag_addr[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[4]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[4] ),
    .CLK(clk),
    .D(diag_addr[4]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[5]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[5] ),
    .CLK(clk),
    .D(diag_addr[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[6]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[6] ),
    .CLK(clk),
    .D(diag_addr[6]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[7]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[7] ),
    .CLK(clk),
    .D(diag_addr[7]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_address_q[8]$_DFF_PN0_  (
    .Q(\u_window.diag_address_q[8] ),
    .CLK(clk),
    .D(diag_addr[8]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[0]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[0] ),
    .CLK(clk),
    .D(_02398_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[1]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[1] ),
    .CLK(clk),
    .D(_02404_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[2]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[2] ),
    .CLK(clk),
    .D(_02426_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[3]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[3] ),
    .CLK(clk),
    .D(_02433_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[4]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[4] ),
    .CLK(clk),
    .D(_02441_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[5]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[5] ),
    .CLK(clk),
    .D(_02516_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[6]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[6] ),
    .CLK(clk),
    .D(_02518_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[7]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[7] ),
    .CLK(clk),
    .D(_02520_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[8]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[8] ),
    .CLK(clk),
    .D(_02527_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[9]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[9] ),
    .CLK(clk),
    .D(_02537_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[10]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[10] ),
    .CLK(clk),
    .D(_02544_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[11]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[11] ),
    .CLK(clk),
    .D(_02552_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[12]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[12] ),
    .CLK(clk),
    .D(_02557_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[13]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[13] ),
    .CLK(clk),
    .D(_02559_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[14]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[14] ),
    .CLK(clk),
    .D(_02568_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[15]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[15] ),
    .CLK(clk),
    .D(_02572_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[16]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[16] ),
    .CLK(clk),
    .D(_02580_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_number[17]$_DFF_PN0_  (
    .Q(\u_binner.slot_number[17] ),
    .CLK(clk),
    .D(_02587_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[0][0]$_DFFE_PN0P_  (
    .Q(\u_writer.location[0][0] ),
    .CLK(clk),
    .D(_02605_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[0][1]$_DFFE_PN0P_  (
    .Q(\u_writer.location[0][1] ),
    .CLK(clk),
    .D(_02612_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[0][2]$_DFFE_PN0P_  (
    .Q(\u_writer.location[0][2] ),
    .CLK(clk),
    .D(_02618_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[0][3]$_DFFE_PN0P_  (
    .Q(\u_writer.location[0][3] ),
    .CLK(clk),
    .D(_02624_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[1][0]$_DFFE_PN0P_  (
    .Q(\u_writer.location[1][0] ),
    .CLK(clk),
    .D(_02628_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[1][1]$_DFFE_PN0P_  (
    .Q(\u_writer.location[1][1] ),
    .CLK(clk),
    .D(_02630_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[1][2]$_DFFE_PN0P_  (
    .Q(\u_writer.location[1][2] ),
    .CLK(clk),
    .D(_02632_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.location[1][3]$_DFFE_PN0P_  (
    .Q(\u_writer.location[1][3] ),
    .CLK(clk),
    .D(_02634_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[0]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[0] ),
    .CLK(clk),
    .D(_03044_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[1]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[1] ),
    .CLK(clk),
    .D(_02725_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[2]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[2] ),
    .CLK(clk),
    .D(_02728_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[3]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[3] ),
    .CLK(clk),
    .D(_03071_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[4]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[4] ),
    .CLK(clk),
    .D(_02765_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[5]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[5] ),
    .CLK(clk),
    .D(_02767_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[6]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[6] ),
    .CLK(clk),
    .D(_02770_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[7]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[7] ),
    .CLK(clk),
    .D(_02771_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[8]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[8] ),
    .CLK(clk),
    .D(_02793_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[9]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[9] ),
    .CLK(clk),
    .D(_02795_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[10]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[10] ),
    .CLK(clk),
    .D(_02798_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[11]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[11] ),
    .CLK(clk),
    .D(_02799_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[12]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[12] ),
    .CLK(clk),
    .D(_02819_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[13]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[13] ),
    .CLK(clk),
    .D(_02821_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[14]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[14] ),
    .CLK(clk),
    .D(_02825_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[15]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[15] ),
    .CLK(clk),
    .D(_03100_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[16]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[16] ),
    .CLK(clk),
    .D(_02852_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[17]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[17] ),
    .CLK(clk),
    .D(_02854_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[18]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[18] ),
    .CLK(clk),
    .D(_03066_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[19]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[19] ),
    .CLK(clk),
    .D(_02857_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[20]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[20] ),
    .CLK(clk),
    .D(_02886_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[21]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[21] ),
    .CLK(clk),
    .D(_02888_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[22]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[22] ),
    .CLK(clk),
    .D(_02890_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_counts[23]$_DFF_PN0_  (
    .Q(\u_binner.slot_counts[23] ),
    .CLK(clk),
    .D(_02891_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[0]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[0] ),
    .CLK(clk),
    .D(_02899_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[1]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[1] ),
    .CLK(clk),
    .D(_02902_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[2]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[2] ),
    .CLK(clk),
    .D(_02911_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[3]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[3] ),
    .CLK(clk),
    .D(_02914_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[4]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[4] ),
    .CLK(clk),
    .D(_02917_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[5]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[5] ),
    .CLK(clk),
    .D(_02920_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[6]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[6] ),
    .CLK(clk),
    .D(_02923_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[7]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[7] ),
    .CLK(clk),
    .D(_02926_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[8]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[8] ),
    .CLK(clk),
    .D(_02935_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[9]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[9] ),
    .CLK(clk),
    .D(_02938_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[10]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[10] ),
    .CLK(clk),
    .D(_02941_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[11]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[11] ),
    .CLK(clk),
    .D(_02944_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[12]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[12] ),
    .CLK(clk),
    .D(_02947_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[13]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[13] ),
    .CLK(clk),
    .D(_02950_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[14]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[14] ),
    .CLK(clk),
    .D(_02953_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[15]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[15] ),
    .CLK(clk),
    .D(_02956_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[16]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[16] ),
    .CLK(clk),
    .D(_02961_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[17]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[17] ),
    .CLK(clk),
    .D(_02964_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[18]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[18] ),
    .CLK(clk),
    .D(_02967_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[19]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[19] ),
    .CLK(clk),
    .D(_02970_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[20]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[20] ),
    .CLK(clk),
    .D(_02973_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[21]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[21] ),
    .CLK(clk),
    .D(_02975_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[22]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[22] ),
    .CLK(clk),
    .D(_02978_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.buffer[23]$_DFFE_PN0P_  (
    .Q(\u_writer.buffer[23] ),
    .CLK(clk),
    .D(_02981_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[0]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[0] ),
    .CLK(clk),
    .D(\u_binner.half[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[1]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[1] ),
    .CLK(clk),
    .D(\u_binner.half[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[2]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[2] ),
    .CLK(clk),
    .D(\u_binner.half[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[3]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[3] ),
    .CLK(clk),
    .D(\u_binner.half[4] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[4]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[4] ),
    .CLK(clk),
    .D(\u_binner.half[5] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[5]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[5] ),
    .CLK(clk),
    .D(\u_binner.half[6] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_base[6]$_DFF_PN0_  (
    .Q(\u_binner.bin_base[6] ),
    .CLK(clk),
    .D(\u_binner.half[7] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[0]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[0] ),
    .CLK(clk),
    .D(_02129_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[1]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[1] ),
    .CLK(clk),
    .D(_02126_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[2]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[2] ),
    .CLK(clk),
    .D(_02122_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[3]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[3] ),
    .CLK(clk),
    .D(_02141_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[4]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[4] ),
    .CLK(clk),
    .D(_02982_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[5]$_DFF_PN0_  (
    .Q(\u_binner.bin_limit[5] ),
    .CLK(clk),
    .D(_02116_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_limit[6]$_DFF_PN1_  (
    .Q(_00003_),
    .CLK(clk),
    .D(_04884_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_other[0]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_other[0] ),
    .CLK(clk),
    .D(_02986_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_other[1]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_other[1] ),
    .CLK(clk),
    .D(_02991_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_other[2]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_other[2] ),
    .CLK(clk),
    .D(_02996_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_other[3]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_other[3] ),
    .CLK(clk),
    .D(_02999_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_same[0]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_same[0] ),
    .CLK(clk),
    .D(_03001_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_same[1]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_same[1] ),
    .CLK(clk),
    .D(_03002_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_same[2]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_same[2] ),
    .CLK(clk),
    .D(_03004_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_same[3]$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_same[3] ),
    .CLK(clk),
    .D(_03006_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[0]$_DFFE_PN1P_  (
    .Q(_00004_),
    .CLK(clk),
    .D(_03013_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[1]$_DFFE_PN1P_  (
    .Q(_00005_),
    .CLK(clk),
    .D(_03016_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[2]$_DFFE_PN1P_  (
    .Q(_00006_),
    .CLK(clk),
    .D(_03017_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[3]$_DFFE_PN1P_  (
    .Q(_00007_),
    .CLK(clk),
    .D(_03020_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[4]$_DFFE_PN1P_  (
    .Q(_00008_),
    .CLK(clk),
    .D(_03021_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[5]$_DFFE_PN1P_  (
    .Q(_00009_),
    .CLK(clk),
    .D(_03023_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[6]$_DFFE_PN1P_  (
    .Q(_00010_),
    .CLK(clk),
    .D(_03025_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[7]$_DFFE_PN1P_  (
    .Q(_00011_),
    .CLK(clk),
    .D(_03027_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[8]$_DFFE_PN1P_  (
    .Q(_00012_),
    .CLK(clk),
    .D(_03029_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[9]$_DFFE_PN1P_  (
    .Q(_00013_),
    .CLK(clk),
    .D(_03031_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[10]$_DFFE_PN1P_  (
    .Q(_00014_),
    .CLK(clk),
    .D(_03033_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[11]$_DFFE_PN1P_  (
    .Q(_00015_),
    .CLK(clk),
    .D(_03035_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[12]$_DFFE_PN1P_  (
    .Q(_00016_),
    .CLK(clk),
    .D(_03037_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[13]$_DFFE_PN1P_  (
    .Q(_00017_),
    .CLK(clk),
    .D(_03039_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[14]$_DFFE_PN1P_  (
    .Q(_00018_),
    .CLK(clk),
    .D(_03041_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.closed_symbol[15]$_DFFE_PN1P_  (
    .Q(_00019_),
    .CLK(clk),
    .D(_03043_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[1][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[1][0] ),
    .CLK(clk),
    .D(_03059_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[1][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[1][1] ),
    .CLK(clk),
    .D(_03065_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[1][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[1][2] ),
    .CLK(clk),
    .D(_03070_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[1][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[1][3] ),
    .CLK(clk),
    .D(_03076_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[0][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[0][0] ),
    .CLK(clk),
    .D(_03088_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[0][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[0][1] ),
    .CLK(clk),
    .D(_03095_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[0][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[0][2] ),
    .CLK(clk),
    .D(_03099_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[0][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[0][3] ),
    .CLK(clk),
    .D(_03102_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[3][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[3][0] ),
    .CLK(clk),
    .D(_03103_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[3][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[3][1] ),
    .CLK(clk),
    .D(_03105_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[3][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[3][2] ),
    .CLK(clk),
    .D(_03107_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[3][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[3][3] ),
    .CLK(clk),
    .D(_03109_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[2][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[2][0] ),
    .CLK(clk),
    .D(_03111_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[2][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[2][1] ),
    .CLK(clk),
    .D(_03113_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[2][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[2][2] ),
    .CLK(clk),
    .D(_03116_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[2][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[2][3] ),
    .CLK(clk),
    .D(_03118_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[5][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[5][0] ),
    .CLK(clk),
    .D(_03119_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[5][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[5][1] ),
    .CLK(clk),
    .D(_03120_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[5][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[5][2] ),
    .CLK(clk),
    .D(_03121_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[5][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[5][3] ),
    .CLK(clk),
    .D(_03122_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[4][0]$_DFF_PN0_  (
    .Q(\u_binner.open_count[4][0] ),
    .CLK(clk),
    .D(_03123_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[4][1]$_DFF_PN0_  (
    .Q(\u_binner.open_count[4][1] ),
    .CLK(clk),
    .D(_03124_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[4][2]$_DFF_PN0_  (
    .Q(\u_binner.open_count[4][2] ),
    .CLK(clk),
    .D(_03125_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.open_count[4][3]$_DFF_PN0_  (
    .Q(\u_binner.open_count[4][3] ),
    .CLK(clk),
    .D(_03126_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[0]$_DFFE_PN0P_  (
    .Q(\u_binner.half[0] ),
    .CLK(clk),
    .D(_03128_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[1]$_DFFE_PN0P_  (
    .Q(\u_binner.half[1] ),
    .CLK(clk),
    .D(_03134_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[2]$_DFFE_PN0P_  (
    .Q(\u_binner.half[2] ),
    .CLK(clk),
    .D(_03139_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[3]$_DFFE_PN0P_  (
    .Q(\u_binner.half[3] ),
    .CLK(clk),
    .D(_03143_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[4]$_DFFE_PN0P_  (
    .Q(\u_binner.half[4] ),
    .CLK(clk),
    .D(_03147_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[5]$_DFFE_PN0P_  (
    .Q(\u_binner.half[5] ),
    .CLK(clk),
    .D(_03152_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[6]$_DFFE_PN0P_  (
    .Q(\u_binner.half[6] ),
    .CLK(clk),
    .D(_03153_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.half[7]$_DFFE_PN0P_  (
    .Q(\u_binner.half[7] ),
    .CLK(clk),
    .D(_03155_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[0]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[0] ),
    .CLK(clk),
    .D(_03161_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[1]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[1] ),
    .CLK(clk),
    .D(_03164_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[2]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[2] ),
    .CLK(clk),
    .D(_03167_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[3]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[3] ),
    .CLK(clk),
    .D(_03169_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[4]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[4] ),
    .CLK(clk),
    .D(_03171_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_slots[5]$_DFFE_PN0P_  (
    .Q(\u_binner.slip_slots[5] ),
    .CLK(clk),
    .D(_03173_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_closed[0]$_DFF_PN0_  (
    .Q(\u_binner.bin_closed[0] ),
    .CLK(clk),
    .D(_03174_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_closed[1]$_DFF_PN0_  (
    .Q(\u_binner.bin_closed[1] ),
    .CLK(clk),
    .D(_03176_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[0]$_DFF_PN0_  (
    .Q(\u_loop.freq[0] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[1]$_DFF_PN0_  (
    .Q(\u_loop.freq[1] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[2]$_DFF_PN0_  (
    .Q(\u_loop.freq[2] ),
    .CLK(_00110_),
    .D(_03178_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[3]$_DFF_PN0_  (
    .Q(\u_loop.freq[3] ),
    .CLK(_00110_),
    .D(_03180_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[4]$_DFF_PN0_  (
    .Q(\u_loop.freq[4] ),
    .CLK(_00110_),
    .D(_03182_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[5]$_DFF_PN0_  (
    .Q(\u_loop.freq[5] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[5] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[6]$_DFF_PN0_  (
    .Q(\u_loop.freq[6] ),
    .CLK(_00110_),
    .D(_03184_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[7]$_DFF_PN0_  (
    .Q(\u_loop.freq[7] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[7] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[8]$_DFF_PN0_  (
    .Q(\u_loop.freq[8] ),
    .CLK(_00110_),
    .D(_03186_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[9]$_DFF_PN0_  (
    .Q(\u_loop.freq[9] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[9] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[10]$_DFF_PN0_  (
    .Q(\u_loop.freq[10] ),
    .CLK(_00110_),
    .D(_03188_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[11]$_DFF_PN0_  (
    .Q(\u_loop.freq[11] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[11] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[12]$_DFF_PN0_  (
    .Q(\u_loop.freq[12] ),
    .CLK(_00110_),
    .D(_03190_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[13]$_DFF_PN0_  (
    .Q(\u_loop.freq[13] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[13] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[14]$_DFF_PN0_  (
    .Q(\u_loop.freq[14] ),
    .CLK(_00110_),
    .D(_03192_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[15]$_DFF_PN0_  (
    .Q(\u_loop.freq[15] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[15] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[16]$_DFF_PN0_  (
    .Q(\u_loop.freq[16] ),
    .CLK(_00110_),
    .D(_03194_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[17]$_DFF_PN0_  (
    .Q(\u_loop.freq[17] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[17] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[18]$_DFF_PN0_  (
    .Q(\u_loop.freq[18] ),
    .CLK(_00110_),
    .D(_03196_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[19]$_DFF_PN0_  (
    .Q(\u_loop.freq[19] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[19] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[20]$_DFF_PN0_  (
    .Q(\u_loop.freq[20] ),
    .CLK(_00110_),
    .D(_03198_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[21]$_DFF_PN0_  (
    .Q(\u_loop.freq[21] ),
    .CLK(_00110_),
    .D(_03200_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[22]$_DFF_PN0_  (
    .Q(\u_loop.freq[22] ),
    .CLK(_00110_),
    .D(_03202_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq[23]$_DFF_PN1_  (
    .Q(_00020_),
    .CLK(_00110_),
    .D(_03204_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[3]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[3] ),
    .CLK(clk),
    .D(_03207_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[4]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[4] ),
    .CLK(clk),
    .D(_03210_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[5]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[5] ),
    .CLK(clk),
    .D(_03214_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[6]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[6] ),
    .CLK(clk),
    .D(_03217_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[7]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[7] ),
    .CLK(clk),
    .D(_03221_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[8]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[8] ),
    .CLK(clk),
    .D(_03224_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[9]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[9] ),
    .CLK(clk),
    .D(_03228_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[10]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[10] ),
    .CLK(clk),
    .D(_03230_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[11]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[11] ),
    .CLK(clk),
    .D(_03234_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[12]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[12] ),
    .CLK(clk),
    .D(_03238_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[13]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[13] ),
    .CLK(clk),
    .D(_03241_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[14]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[14] ),
    .CLK(clk),
    .D(_03243_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[15]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[15] ),
    .CLK(clk),
    .D(_03247_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[16]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[16] ),
    .CLK(clk),
    .D(_03251_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[17]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[17] ),
    .CLK(clk),
    .D(_03254_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[18]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[18] ),
    .CLK(clk),
    .D(_03256_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[19]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[19] ),
    .CLK(clk),
    .D(_03257_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[20]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[20] ),
    .CLK(clk),
    .D(_03260_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[21]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[21] ),
    .CLK(clk),
    .D(_03263_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[22]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[22] ),
    .CLK(clk),
    .D(_03266_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[23]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[23] ),
    .CLK(clk),
    .D(_03268_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[0]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[0] ),
    .CLK(clk),
    .D(cfg_slip[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[1]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[1] ),
    .CLK(clk),
    .D(cfg_slip[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[2]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[2] ),
    .CLK(clk),
    .D(cfg_slip[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[3]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[3] ),
    .CLK(clk),
    .D(cfg_slip[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[4]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[4] ),
    .CLK(clk),
    .D(cfg_slip[4]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_count[5]$_DFF_PN0_  (
    .Q(\u_settings.slip_count[5] ),
    .CLK(clk),
    .D(cfg_slip[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[0]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[0] ),
    .CLK(clk),
    .D(_03325_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_2 \u_loop.freq_next[1]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[1] ),
    .CLK(clk),
    .D(_03328_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[2]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[2] ),
    .CLK(clk),
    .D(_03330_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[3]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[3] ),
    .CLK(clk),
    .D(_03333_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[4]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[4] ),
    .CLK(clk),
    .D(_03336_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[5]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[5] ),
    .CLK(clk),
    .D(_03340_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[6]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[6] ),
    .CLK(clk),
    .D(_03342_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[7]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[7] ),
    .CLK(clk),
    .D(_03345_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[8]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[8] ),
    .CLK(clk),
    .D(_03349_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[9]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[9] ),
    .CLK(clk),
    .D(_03353_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[10]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[10] ),
    .CLK(clk),
    .D(_03355_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[11]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[11] ),
    .CLK(clk),
    .D(_03358_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[12]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[12] ),
    .CLK(clk),
    .D(_03360_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[13]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[13] ),
    .CLK(clk),
    .D(_03363_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[14]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[14] ),
    .CLK(clk),
    .D(_03365_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[15]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[15] ),
    .CLK(clk),
    .D(_03368_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[16]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[16] ),
    .CLK(clk),
    .D(_03370_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[17]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[17] ),
    .CLK(clk),
    .D(_03373_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[18]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[18] ),
    .CLK(clk),
    .D(_03375_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[19]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[19] ),
    .CLK(clk),
    .D(_03378_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[20]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[20] ),
    .CLK(clk),
    .D(_03381_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[21]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[21] ),
    .CLK(clk),
    .D(_03382_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[22]$_DFFE_PN0P_  (
    .Q(\u_loop.freq_next[22] ),
    .CLK(clk),
    .D(_03383_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_next[23]$_DFFE_PN1P_  (
    .Q(_00021_),
    .CLK(clk),
    .D(_03384_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[0]$_DFF_PN0_  (
    .Q(\u_loop.integral[0] ),
    .CLK(_00111_),
    .D(_03541_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[1]$_DFF_PN0_  (
    .Q(\u_loop.integral[1] ),
    .CLK(_00111_),
    .D(_03545_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[2]$_DFF_PN0_  (
    .Q(\u_loop.integral[2] ),
    .CLK(_00111_),
    .D(_03549_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[3]$_DFF_PN0_  (
    .Q(\u_loop.integral[3] ),
    .CLK(_00111_),
    .D(_03551_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[4]$_DFF_PN0_  (
    .Q(\u_loop.integral[4] ),
    .CLK(_00111_),
    .D(_03554_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[5]$_DFF_PN0_  (
    .Q(\u_loop.integral[5] ),
    .CLK(_00111_),
    .D(_03556_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[6]$_DFF_PN0_  (
    .Q(\u_loop.integral[6] ),
    .CLK(_00111_),
    .D(_03558_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[7]$_DFF_PN0_  (
    .Q(\u_loop.integral[7] ),
    .CLK(_00111_),
    .D(_03561_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[8]$_DFF_PN0_  (
    .Q(\u_loop.integral[8] ),
    .CLK(_00111_),
    .D(_03563_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[9]$_DFF_PN0_  (
    .Q(\u_loop.integral[9] ),
    .CLK(_00111_),
    .D(_03566_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[10]$_DFF_PN0_  (
    .Q(\u_loop.integral[10] ),
    .CLK(_00111_),
    .D(_03568_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[11]$_DFF_PN0_  (
    .Q(\u_loop.integral[11] ),
    .CLK(_00111_),
    .D(_03571_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[12]$_DFF_PN0_  (
    .Q(\u_loop.integral[12] ),
    .CLK(_00111_),
    .D(_03573_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[13]$_DFF_PN0_  (
    .Q(\u_loop.integral[13] ),
    .CLK(_00111_),
    .D(_03575_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[14]$_DFF_PN0_  (
    .Q(\u_loop.integral[14] ),
    .CLK(_00111_),
    .D(_03578_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[15]$_DFF_PN0_  (
    .Q(\u_loop.integral[15] ),
    .CLK(_00111_),
    .D(_03580_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[16]$_DFF_PN0_  (
    .Q(\u_loop.integral[16] ),
    .CLK(_00111_),
    .D(_03582_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[17]$_DFF_PN0_  (
    .Q(\u_loop.integral[17] ),
    .CLK(_00111_),
    .D(_03584_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[18]$_DFF_PN0_  (
    .Q(\u_loop.integral[18] ),
    .CLK(_00111_),
    .D(_03586_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[19]$_DFF_PN0_  (
    .Q(\u_loop.integral[19] ),
    .CLK(_00111_),
    .D(_03590_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[20]$_DFF_PN0_  (
    .Q(\u_loop.integral[20] ),
    .CLK(_00111_),
    .D(_03592_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.integral[21]$_DFF_PN0_  (
    .Q(\u_loop.integral[21] ),
    .CLK(_00111_),
    .D(_03593_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[0]$_DFF_PN0_  (
    .Q(\u_loop.proportional[0] ),
    .CLK(_00111_),
    .D(_03604_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[1]$_DFF_PN0_  (
    .Q(\u_loop.proportional[1] ),
    .CLK(_00111_),
    .D(_03613_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[2]$_DFF_PN0_  (
    .Q(\u_loop.proportional[2] ),
    .CLK(_00111_),
    .D(_03619_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[3]$_DFF_PN0_  (
    .Q(\u_loop.proportional[3] ),
    .CLK(_00111_),
    .D(_03625_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[4]$_DFF_PN0_  (
    .Q(\u_loop.proportional[4] ),
    .CLK(_00111_),
    .D(_03632_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[5]$_DFF_PN0_  (
    .Q(\u_loop.proportional[5] ),
    .CLK(_00111_),
    .D(_03637_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[6]$_DFF_PN0_  (
    .Q(\u_loop.proportional[6] ),
    .CLK(_00111_),
    .D(_03641_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[7]$_DFF_PN0_  (
    .Q(\u_loop.proportional[7] ),
    .CLK(_00111_),
    .D(_03647_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[8]$_DFF_PN0_  (
    .Q(\u_loop.proportional[8] ),
    .CLK(_00111_),
    .D(_03652_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[9]$_DFF_PN0_  (
    .Q(\u_loop.proportional[9] ),
    .CLK(_00111_),
    .D(_03657_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[10]$_DFF_PN0_  (
    .Q(\u_loop.proportional[10] ),
    .CLK(_00111_),
    .D(_03660_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[11]$_DFF_PN0_  (
    .Q(\u_loop.proportional[11] ),
    .CLK(_00111_),
    .D(_03663_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[12]$_DFF_PN0_  (
    .Q(\u_loop.proportional[12] ),
    .CLK(_00111_),
    .D(_03667_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[13]$_DFF_PN0_  (
    .Q(\u_loop.proportional[13] ),
    .CLK(_00111_),
    .D(_03671_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[14]$_DFF_PN0_  (
    .Q(\u_loop.proportional[14] ),
    .CLK(_00111_),
    .D(_03675_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[15]$_DFF_PN0_  (
    .Q(\u_loop.proportional[15] ),
    .CLK(_00111_),
    .D(_03676_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[16]$_DFF_PN0_  (
    .Q(\u_loop.proportional[16] ),
    .CLK(_00111_),
    .D(_03677_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[17]$_DFF_PN0_  (
    .Q(\u_loop.proportional[17] ),
    .CLK(_00111_),
    .D(_03678_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[18]$_DFF_PN0_  (
    .Q(\u_loop.proportional[18] ),
    .CLK(_00111_),
    .D(_03679_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[19]$_DFF_PN0_  (
    .Q(\u_loop.proportional[19] ),
    .CLK(_00111_),
    .D(_03680_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[20]$_DFF_PN0_  (
    .Q(\u_loop.proportional[20] ),
    .CLK(_00111_),
    .D(_03681_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.proportional[21]$_DFF_PN0_  (
    .Q(\u_loop.proportional[21] ),
    .CLK(_00111_),
    .D(_03673_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[0]$_DFFE_PN0P_  (
    .Q(\u_loop.error[0] ),
    .CLK(clk),
    .D(_03687_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[1]$_DFFE_PN0P_  (
    .Q(\u_loop.error[1] ),
    .CLK(clk),
    .D(_03692_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[2]$_DFFE_PN0P_  (
    .Q(\u_loop.error[2] ),
    .CLK(clk),
    .D(_03698_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[3]$_DFFE_PN0P_  (
    .Q(\u_loop.error[3] ),
    .CLK(clk),
    .D(_03704_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[4]$_DFFE_PN0P_  (
    .Q(\u_loop.error[4] ),
    .CLK(clk),
    .D(_03710_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[5]$_DFFE_PN0P_  (
    .Q(\u_loop.error[5] ),
    .CLK(clk),
    .D(_03716_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[6]$_DFFE_PN0P_  (
    .Q(\u_loop.error[6] ),
    .CLK(clk),
    .D(_03722_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.error[7]$_DFFE_PN0P_  (
    .Q(\u_loop.error[7] ),
    .CLK(clk),
    .D(_03725_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki[0]$_DFFE_PN0P_  (
    .Q(\u_settings.ki[0] ),
    .CLK(clk),
    .D(_03728_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki[1]$_DFFE_PN1P_  (
    .Q(_00022_),
    .CLK(clk),
    .D(_03731_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki[2]$_DFFE_PN1P_  (
    .Q(_00023_),
    .CLK(clk),
    .D(_03733_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki[3]$_DFFE_PN0P_  (
    .Q(\u_settings.ki[3] ),
    .CLK(clk),
    .D(_03735_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp[0]$_DFFE_PN1P_  (
    .Q(_00024_),
    .CLK(clk),
    .D(_03737_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp[1]$_DFFE_PN1P_  (
    .Q(_00025_),
    .CLK(clk),
    .D(_03739_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp[2]$_DFFE_PN0P_  (
    .Q(\u_settings.kp[2] ),
    .CLK(clk),
    .D(_03741_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp[3]$_DFFE_PN1P_  (
    .Q(_00026_),
    .CLK(clk),
    .D(_03744_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[0]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[0] ),
    .CLK(_00106_),
    .D(_03751_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[1]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[1] ),
    .CLK(_00106_),
    .D(_03759_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[2]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[2] ),
    .CLK(_00106_),
    .D(_03771_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[3]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[3] ),
    .CLK(_00106_),
    .D(_03784_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[4]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[4] ),
    .CLK(_00106_),
    .D(_03795_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[5]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[5] ),
    .CLK(_00106_),
    .D(_03800_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.high_sum_q[6]$_DFF_PN0_  (
    .Q(\u_loop.high_sum_q[6] ),
    .CLK(_00106_),
    .D(_03801_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[0]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[0] ),
    .CLK(_00106_),
    .D(_03808_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[1]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[1] ),
    .CLK(_00106_),
    .D(_03816_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[2]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[2] ),
    .CLK(_00106_),
    .D(_03827_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[3]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[3] ),
    .CLK(_00106_),
    .D(_03839_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[4]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[4] ),
    .CLK(_00106_),
    .D(_03851_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[5]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[5] ),
    .CLK(_00106_),
    .D(_03856_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.low_sum_q[6]$_DFF_PN0_  (
    .Q(\u_loop.low_sum_q[6] ),
    .CLK(_00106_),
    .D(_03857_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_next[0]$_DFFE_PN0P_  (
    .Q(\u_settings.ki_next[0] ),
    .CLK(clk),
    .D(_03859_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_next[1]$_DFFE_PN1P_  (
    .Q(_00027_),
    .CLK(clk),
    .D(_03860_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_next[2]$_DFFE_PN1P_  (
    .Q(_00028_),
    .CLK(clk),
    .D(_03861_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_next[3]$_DFFE_PN0P_  (
    .Q(\u_settings.ki_next[3] ),
    .CLK(clk),
    .D(_03863_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_next[0]$_DFFE_PN1P_  (
    .Q(_00029_),
    .CLK(clk),
    .D(_03864_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_next[1]$_DFFE_PN1P_  (
    .Q(_00030_),
    .CLK(clk),
    .D(_03865_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_next[2]$_DFFE_PN0P_  (
    .Q(\u_settings.kp_next[2] ),
    .CLK(clk),
    .D(_03867_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_next[3]$_DFFE_PN1P_  (
    .Q(_00031_),
    .CLK(clk),
    .D(_03868_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_q[0]$_DFF_PN0_  (
    .Q(\u_settings.ki_q[0] ),
    .CLK(clk),
    .D(cfg_ki[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_q[1]$_DFF_PN0_  (
    .Q(\u_settings.ki_q[1] ),
    .CLK(clk),
    .D(cfg_ki[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_q[2]$_DFF_PN0_  (
    .Q(\u_settings.ki_q[2] ),
    .CLK(clk),
    .D(cfg_ki[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.ki_q[3]$_DFF_PN0_  (
    .Q(\u_settings.ki_q[3] ),
    .CLK(clk),
    .D(cfg_ki[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_q[0]$_DFF_PN0_  (
    .Q(\u_settings.kp_q[0] ),
    .CLK(clk),
    .D(cfg_kp[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_q[1]$_DFF_PN0_  (
    .Q(\u_settings.kp_q[1] ),
    .CLK(clk),
    .D(cfg_kp[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_q[2]$_DFF_PN0_  (
    .Q(\u_settings.kp_q[2] ),
    .CLK(clk),
    .D(cfg_kp[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.kp_q[3]$_DFF_PN0_  (
    .Q(\u_settings.kp_q[3] ),
    .CLK(clk),
    .D(cfg_kp[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[0]$_DFFE_PN0P_  (
    .Q(diag_data[0]),
    .CLK(clk),
    .D(_03884_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[1]$_DFFE_PN0P_  (
    .Q(diag_data[1]),
    .CLK(clk),
    .D(_03889_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[2]$_DFFE_PN0P_  (
    .Q(diag_data[2]),
    .CLK(clk),
    .D(_03893_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[3]$_DFFE_PN0P_  (
    .Q(diag_data[3]),
    .CLK(clk),
    .D(_03896_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[4]$_DFFE_PN0P_  (
    .Q(diag_data[4]),
    .CLK(clk),
    .D(_03900_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[5]$_DFFE_PN0P_  (
    .Q(diag_data[5]),
    .CLK(clk),
    .D(_03903_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[6]$_DFFE_PN0P_  (
    .Q(diag_data[6]),
    .CLK(clk),
    .D(_03906_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[7]$_DFFE_PN0P_  (
    .Q(diag_data[7]),
    .CLK(clk),
    .D(_03909_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[8]$_DFFE_PN0P_  (
    .Q(diag_data[8]),
    .CLK(clk),
    .D(_03914_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[9]$_DFFE_PN0P_  (
    .Q(diag_data[9]),
    .CLK(clk),
    .D(_03917_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[10]$_DFFE_PN0P_  (
    .Q(diag_data[10]),
    .CLK(clk),
    .D(_03920_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[11]$_DFFE_PN0P_  (
    .Q(diag_data[11]),
    .CLK(clk),
    .D(_03923_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[12]$_DFFE_PN0P_  (
    .Q(diag_data[12]),
    .CLK(clk),
    .D(_03926_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[13]$_DFFE_PN0P_  (
    .Q(diag_data[13]),
    .CLK(clk),
    .D(_03929_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[14]$_DFFE_PN0P_  (
    .Q(diag_data[14]),
    .CLK(clk),
    .D(_03932_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[15]$_DFFE_PN0P_  (
    .Q(diag_data[15]),
    .CLK(clk),
    .D(_03935_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[16]$_DFFE_PN0P_  (
    .Q(diag_data[16]),
    .CLK(clk),
    .D(_03938_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[17]$_DFFE_PN0P_  (
    .Q(diag_data[17]),
    .CLK(clk),
    .D(_03941_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[18]$_DFFE_PN0P_  (
    .Q(diag_data[18]),
    .CLK(clk),
    .D(_03944_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[19]$_DFFE_PN0P_  (
    .Q(diag_data[19]),
    .CLK(clk),
    .D(_03947_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[20]$_DFFE_PN0P_  (
    .Q(diag_data[20]),
    .CLK(clk),
    .D(_03950_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[21]$_DFFE_PN0P_  (
    .Q(diag_data[21]),
    .CLK(clk),
    .D(_03953_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[22]$_DFFE_PN0P_  (
    .Q(diag_data[22]),
    .CLK(clk),
    .D(_03956_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[23]$_DFFE_PN0P_  (
    .Q(diag_data[23]),
    .CLK(clk),
    .D(_03959_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[24]$_DFFE_PN0P_  (
    .Q(diag_data[24]),
    .CLK(clk),
    .D(_03961_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[25]$_DFFE_PN0P_  (
    .Q(diag_data[25]),
    .CLK(clk),
    .D(_03964_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[26]$_DFFE_PN0P_  (
    .Q(diag_data[26]),
    .CLK(clk),
    .D(_03967_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[27]$_DFFE_PN0P_  (
    .Q(diag_data[27]),
    .CLK(clk),
    .D(_03970_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[28]$_DFFE_PN0P_  (
    .Q(diag_data[28]),
    .CLK(clk),
    .D(_03972_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[29]$_DFFE_PN0P_  (
    .Q(diag_data[29]),
    .CLK(clk),
    .D(_03975_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[30]$_DFFE_PN0P_  (
    .Q(diag_data[30]),
    .CLK(clk),
    .D(_03978_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_data[31]$_DFFE_PN0P_  (
    .Q(diag_data[31]),
    .CLK(clk),
    .D(_03981_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[0]$_DFF_PN0_  (
    .Q(stat_symbol[0]),
    .CLK(clk),
    .D(\u_binner.symbol[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[1]$_DFF_PN0_  (
    .Q(stat_symbol[1]),
    .CLK(clk),
    .D(\u_binner.symbol[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[2]$_DFF_PN0_  (
    .Q(stat_symbol[2]),
    .CLK(clk),
    .D(\u_binner.symbol[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[3]$_DFF_PN0_  (
    .Q(stat_symbol[3]),
    .CLK(clk),
    .D(\u_binner.symbol[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[4]$_DFF_PN0_  (
    .Q(stat_symbol[4]),
    .CLK(clk),
    .D(\u_binner.symbol[4] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[5]$_DFF_PN0_  (
    .Q(stat_symbol[5]),
    .CLK(clk),
    .D(\u_binner.symbol[5] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[6]$_DFF_PN0_  (
    .Q(stat_symbol[6]),
    .CLK(clk),
    .D(\u_binner.symbol[6] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[7]$_DFF_PN0_  (
    .Q(stat_symbol[7]),
    .CLK(clk),
    .D(\u_binner.symbol[7] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[8]$_DFF_PN0_  (
    .Q(stat_symbol[8]),
    .CLK(clk),
    .D(\u_binner.symbol[8] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[9]$_DFF_PN0_  (
    .Q(stat_symbol[9]),
    .CLK(clk),
    .D(\u_binner.symbol[9] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[10]$_DFF_PN0_  (
    .Q(stat_symbol[10]),
    .CLK(clk),
    .D(\u_binner.symbol[10] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[11]$_DFF_PN0_  (
    .Q(stat_symbol[11]),
    .CLK(clk),
    .D(\u_binner.symbol[11] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[12]$_DFF_PN0_  (
    .Q(stat_symbol[12]),
    .CLK(clk),
    .D(\u_binner.symbol[12] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[13]$_DFF_PN0_  (
    .Q(stat_symbol[13]),
    .CLK(clk),
    .D(\u_binner.symbol[13] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[14]$_DFF_PN0_  (
    .Q(stat_symbol[14]),
    .CLK(clk),
    .D(\u_binner.symbol[14] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_symbol[15]$_DFF_PN0_  (
    .Q(stat_symbol[15]),
    .CLK(clk),
    .D(\u_binner.symbol[15] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[0]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[0]),
    .CLK(clk),
    .D(_03985_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[1]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[1]),
    .CLK(clk),
    .D(_03987_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[2]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[2]),
    .CLK(clk),
    .D(_03989_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[3]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[3]),
    .CLK(clk),
    .D(_03993_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[4]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[4]),
    .CLK(clk),
    .D(_03995_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[5]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[5]),
    .CLK(clk),
    .D(_03997_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[6]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[6]),
    .CLK(clk),
    .D(_03999_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[7]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[7]),
    .CLK(clk),
    .D(_04001_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[8]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[8]),
    .CLK(clk),
    .D(_04003_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[9]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[9]),
    .CLK(clk),
    .D(_04005_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[10]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[10]),
    .CLK(clk),
    .D(_04007_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[11]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[11]),
    .CLK(clk),
    .D(_04009_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[12]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[12]),
    .CLK(clk),
    .D(_04011_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[13]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[13]),
    .CLK(clk),
    .D(_04013_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[14]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[14]),
    .CLK(clk),
    .D(_04015_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.freeze_symbol[15]$_DFFE_PN0P_  (
    .Q(stat_freeze_symbol[15]),
    .CLK(clk),
    .D(_04017_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[0]$_DFF_PN0_  (
    .Q(stat_freq[0]),
    .CLK(clk),
    .D(\u_loop.freq[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[1]$_DFF_PN0_  (
    .Q(stat_freq[1]),
    .CLK(clk),
    .D(\u_loop.freq[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[2]$_DFF_PN0_  (
    .Q(stat_freq[2]),
    .CLK(clk),
    .D(\u_loop.freq[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[3]$_DFF_PN0_  (
    .Q(stat_freq[3]),
    .CLK(clk),
    .D(\u_loop.freq[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[4]$_DFF_PN0_  (
    .Q(stat_freq[4]),
    .CLK(clk),
    .D(\u_loop.freq[4] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[5]$_DFF_PN0_  (
    .Q(stat_freq[5]),
    .CLK(clk),
    .D(\u_loop.freq[5] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[6]$_DFF_PN0_  (
    .Q(stat_freq[6]),
    .CLK(clk),
    .D(\u_loop.freq[6] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[7]$_DFF_PN0_  (
    .Q(stat_freq[7]),
    .CLK(clk),
    .D(\u_loop.freq[7] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[8]$_DFF_PN0_  (
    .Q(stat_freq[8]),
    .CLK(clk),
    .D(\u_loop.freq[8] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[9]$_DFF_PN0_  (
    .Q(stat_freq[9]),
    .CLK(clk),
    .D(\u_loop.freq[9] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[10]$_DFF_PN0_  (
    .Q(stat_freq[10]),
    .CLK(clk),
    .D(\u_loop.freq[10] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[11]$_DFF_PN0_  (
    .Q(stat_freq[11]),
    .CLK(clk),
    .D(\u_loop.freq[11] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[12]$_DFF_PN0_  (
    .Q(stat_freq[12]),
    .CLK(clk),
    .D(\u_loop.freq[12] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[13]$_DFF_PN0_  (
    .Q(stat_freq[13]),
    .CLK(clk),
    .D(\u_loop.freq[13] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[14]$_DFF_PN0_  (
    .Q(stat_freq[14]),
    .CLK(clk),
    .D(\u_loop.freq[14] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[15]$_DFF_PN0_  (
    .Q(stat_freq[15]),
    .CLK(clk),
    .D(\u_loop.freq[15] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[16]$_DFF_PN0_  (
    .Q(stat_freq[16]),
    .CLK(clk),
    .D(\u_loop.freq[16] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[17]$_DFF_PN0_  (
    .Q(stat_freq[17]),
    .CLK(clk),
    .D(\u_loop.freq[17] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[18]$_DFF_PN0_  (
    .Q(stat_freq[18]),
    .CLK(clk),
    .D(\u_loop.freq[18] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[19]$_DFF_PN0_  (
    .Q(stat_freq[19]),
    .CLK(clk),
    .D(\u_loop.freq[19] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[20]$_DFF_PN0_  (
    .Q(stat_freq[20]),
    .CLK(clk),
    .D(\u_loop.freq[20] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[21]$_DFF_PN0_  (
    .Q(stat_freq[21]),
    .CLK(clk),
    .D(\u_loop.freq[21] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[22]$_DFF_PN0_  (
    .Q(stat_freq[22]),
    .CLK(clk),
    .D(\u_loop.freq[22] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \stat_freq[23]$_DFF_PN1_  (
    .Q(_00032_),
    .CLK(clk),
    .D(_00020_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[2][0]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[2][0] ),
    .CLK(clk),
    .D(_04232_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[2][1]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[2][1] ),
    .CLK(clk),
    .D(_04250_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[2][2]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[2][2] ),
    .CLK(clk),
    .D(_04265_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[0]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[0] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[1]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[1] ),
    .CLK(_00110_),
    .D(_04267_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[2]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[2] ),
    .CLK(_00110_),
    .D(_04345_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[3]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[3] ),
    .CLK(_00110_),
    .D(_04346_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[4]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[4] ),
    .CLK(_00110_),
    .D(_04348_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[5]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[5] ),
    .CLK(_00110_),
    .D(_04350_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[6]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[6] ),
    .CLK(_00110_),
    .D(_04352_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[7]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[7] ),
    .CLK(_00110_),
    .D(_04354_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[8]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[8] ),
    .CLK(_00110_),
    .D(_04356_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[9]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[9] ),
    .CLK(_00110_),
    .D(_04358_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[10]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[10] ),
    .CLK(_00110_),
    .D(_04360_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[11]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[11] ),
    .CLK(_00110_),
    .D(_04362_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[12]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[12] ),
    .CLK(_00110_),
    .D(_04364_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[13]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[13] ),
    .CLK(_00110_),
    .D(_04366_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[14]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[14] ),
    .CLK(_00110_),
    .D(_04368_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[15]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[15] ),
    .CLK(_00110_),
    .D(_04370_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[16]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[16] ),
    .CLK(_00110_),
    .D(_04372_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[17]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[17] ),
    .CLK(_00110_),
    .D(_04374_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[18]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[18] ),
    .CLK(_00110_),
    .D(_04376_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[19]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[19] ),
    .CLK(_00110_),
    .D(_04378_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[20]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[20] ),
    .CLK(_00110_),
    .D(_04380_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[21]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[21] ),
    .CLK(_00110_),
    .D(_04883_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[22]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[22] ),
    .CLK(_00110_),
    .D(_04383_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[23]$_DFF_PN1_  (
    .Q(_00033_),
    .CLK(_00110_),
    .D(_04384_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[24]$_DFF_PN1_  (
    .Q(_00034_),
    .CLK(_00110_),
    .D(_04386_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[25]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[25] ),
    .CLK(_00110_),
    .D(_04385_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times3[26]$_DFF_PN0_  (
    .Q(\u_loop.freq_times3[26] ),
    .CLK(_00110_),
    .D(_04884_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[0]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[0] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[1]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[1] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[2]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[2] ),
    .CLK(_00110_),
    .D(_04344_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[3]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[3] ),
    .CLK(_00110_),
    .D(_04388_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[4]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[4] ),
    .CLK(_00110_),
    .D(_04393_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[5]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[5] ),
    .CLK(_00110_),
    .D(_04397_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[6]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[6] ),
    .CLK(_00110_),
    .D(_04402_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[7]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[7] ),
    .CLK(_00110_),
    .D(_04408_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[8]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[8] ),
    .CLK(_00110_),
    .D(_04413_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[9]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[9] ),
    .CLK(_00110_),
    .D(_04418_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[10]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[10] ),
    .CLK(_00110_),
    .D(_04423_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[11]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[11] ),
    .CLK(_00110_),
    .D(_04428_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[12]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[12] ),
    .CLK(_00110_),
    .D(_04433_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[13]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[13] ),
    .CLK(_00110_),
    .D(_04438_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[14]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[14] ),
    .CLK(_00110_),
    .D(_04443_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[15]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[15] ),
    .CLK(_00110_),
    .D(_04448_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[16]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[16] ),
    .CLK(_00110_),
    .D(_04453_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[17]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[17] ),
    .CLK(_00110_),
    .D(_04458_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[18]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[18] ),
    .CLK(_00110_),
    .D(_04463_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[19]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[19] ),
    .CLK(_00110_),
    .D(_04468_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[20]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[20] ),
    .CLK(_00110_),
    .D(_04473_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[21]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[21] ),
    .CLK(_00110_),
    .D(_04478_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[22]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[22] ),
    .CLK(_00110_),
    .D(_04482_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[23]$_DFF_PN1_  (
    .Q(_00035_),
    .CLK(_00110_),
    .D(_04485_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[24]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[24] ),
    .CLK(_00110_),
    .D(_04489_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[25]$_DFF_PN1_  (
    .Q(_00036_),
    .CLK(_00110_),
    .D(_04490_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times5[26]$_DFF_PN0_  (
    .Q(\u_loop.freq_times5[26] ),
    .CLK(_00110_),
    .D(_04491_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[0]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[0] ),
    .CLK(_00110_),
    .D(\u_loop.freq_next[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[1]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[1] ),
    .CLK(_00110_),
    .D(_04267_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[2]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[2] ),
    .CLK(_00110_),
    .D(_04492_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[3]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[3] ),
    .CLK(_00110_),
    .D(_04496_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[4]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[4] ),
    .CLK(_00110_),
    .D(_04498_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[5]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[5] ),
    .CLK(_00110_),
    .D(_04502_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[6]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[6] ),
    .CLK(_00110_),
    .D(_04506_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[7]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[7] ),
    .CLK(_00110_),
    .D(_04509_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[8]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[8] ),
    .CLK(_00110_),
    .D(_04512_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[9]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[9] ),
    .CLK(_00110_),
    .D(_04516_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[10]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[10] ),
    .CLK(_00110_),
    .D(_04519_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[11]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[11] ),
    .CLK(_00110_),
    .D(_04523_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[12]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[12] ),
    .CLK(_00110_),
    .D(_04527_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[13]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[13] ),
    .CLK(_00110_),
    .D(_04531_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[14]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[14] ),
    .CLK(_00110_),
    .D(_04534_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[15]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[15] ),
    .CLK(_00110_),
    .D(_04538_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[16]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[16] ),
    .CLK(_00110_),
    .D(_04541_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[17]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[17] ),
    .CLK(_00110_),
    .D(_04545_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[18]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[18] ),
    .CLK(_00110_),
    .D(_04548_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[19]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[19] ),
    .CLK(_00110_),
    .D(_04552_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[20]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[20] ),
    .CLK(_00110_),
    .D(_04555_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[21]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[21] ),
    .CLK(_00110_),
    .D(_04559_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[22]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[22] ),
    .CLK(_00110_),
    .D(_04563_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[23]$_DFF_PN1_  (
    .Q(_00037_),
    .CLK(_00110_),
    .D(_04567_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[24]$_DFF_PN1_  (
    .Q(_00038_),
    .CLK(_00110_),
    .D(_04570_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[25]$_DFF_PN1_  (
    .Q(_00039_),
    .CLK(_00110_),
    .D(_04571_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.freq_times7[26]$_DFF_PN0_  (
    .Q(\u_loop.freq_times7[26] ),
    .CLK(_00110_),
    .D(_04573_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[0]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[0] ),
    .CLK(clk),
    .D(hit_fine[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[1]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[1] ),
    .CLK(clk),
    .D(hit_fine[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[2]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[2] ),
    .CLK(clk),
    .D(hit_fine[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[3]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[3] ),
    .CLK(clk),
    .D(hit_fine[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[4]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[4] ),
    .CLK(clk),
    .D(hit_fine[4]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[5]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[5] ),
    .CLK(clk),
    .D(hit_fine[5]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[6]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[6] ),
    .CLK(clk),
    .D(hit_fine[6]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[7]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[7] ),
    .CLK(clk),
    .D(hit_fine[7]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[8]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[8] ),
    .CLK(clk),
    .D(hit_fine[8]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[9]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[9] ),
    .CLK(clk),
    .D(hit_fine[9]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[10]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[10] ),
    .CLK(clk),
    .D(hit_fine[10]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.fine_q[11]$_DFF_PN0_  (
    .Q(\u_binner.fine_q[11] ),
    .CLK(clk),
    .D(hit_fine[11]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[1][0]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[1][0] ),
    .CLK(clk),
    .D(_04589_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[1][1]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[1][1] ),
    .CLK(clk),
    .D(_04596_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[1][2]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[1][2] ),
    .CLK(clk),
    .D(_04603_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[0][0]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[0][0] ),
    .CLK(clk),
    .D(_04620_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[0][1]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[0][1] ),
    .CLK(clk),
    .D(_04626_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[0][2]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[0][2] ),
    .CLK(clk),
    .D(_04633_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[3][0]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[3][0] ),
    .CLK(clk),
    .D(_04650_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[3][1]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[3][1] ),
    .CLK(clk),
    .D(_04656_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_position[3][2]$_DFF_PN0_  (
    .Q(\u_binner.bin_position[3][2] ),
    .CLK(clk),
    .D(_04663_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[0]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[0] ),
    .CLK(clk),
    .D(\u_binner.phase[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[1]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[1] ),
    .CLK(clk),
    .D(_04033_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.phase[2]$_DFFE_PN0P_  (
    .Q(\u_binner.phase[2] ),
    .CLK(clk),
    .D(_02060_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_valid[0]$_DFF_PN0_  (
    .Q(\u_binner.slot_valid[0] ),
    .CLK(clk),
    .D(_04665_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_valid[1]$_DFF_PN0_  (
    .Q(\u_binner.slot_valid[1] ),
    .CLK(clk),
    .D(_04668_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slot_valid[2]$_DFF_PN0_  (
    .Q(\u_binner.slot_valid[2] ),
    .CLK(clk),
    .D(_04674_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.flag_q[0]$_DFF_PN0_  (
    .Q(\u_binner.flag_q[0] ),
    .CLK(clk),
    .D(hit_flag[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.flag_q[1]$_DFF_PN0_  (
    .Q(\u_binner.flag_q[1] ),
    .CLK(clk),
    .D(hit_flag[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.flag_q[2]$_DFF_PN0_  (
    .Q(\u_binner.flag_q[2] ),
    .CLK(clk),
    .D(hit_flag[2]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.flag_q[3]$_DFF_PN0_  (
    .Q(\u_binner.flag_q[3] ),
    .CLK(clk),
    .D(hit_flag[3]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_hit[0]$_DFF_PN0_  (
    .Q(\u_binner.bin_hit[0] ),
    .CLK(clk),
    .D(\u_binner.flag_q[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_hit[1]$_DFF_PN0_  (
    .Q(\u_binner.bin_hit[1] ),
    .CLK(clk),
    .D(\u_binner.flag_q[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_hit[2]$_DFF_PN0_  (
    .Q(\u_binner.bin_hit[2] ),
    .CLK(clk),
    .D(\u_binner.flag_q[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.bin_hit[3]$_DFF_PN0_  (
    .Q(\u_binner.bin_hit[3] ),
    .CLK(clk),
    .D(\u_binner.flag_q[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_word[0]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_word[0] ),
    .CLK(clk),
    .D(\u_ranker.u_presort.pair_word[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_word[1]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_word[1] ),
    .CLK(clk),
    .D(\u_ranker.u_presort.pair_word[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_word[2]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_word[2] ),
    .CLK(clk),
    .D(\u_ranker.u_presort.pair_word[2] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_word[3]$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_word[3] ),
    .CLK(clk),
    .D(\u_ranker.u_presort.pair_word[3] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[101]$_DFF_PN0_  (
    .Q(\u_ranker.list[101] ),
    .CLK(_00107_),
    .D(_04739_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[102]$_DFF_PN0_  (
    .Q(\u_ranker.list[102] ),
    .CLK(_00107_),
    .D(_04748_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[103]$_DFF_PN0_  (
    .Q(\u_ranker.list[103] ),
    .CLK(_00107_),
    .D(_04757_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[104]$_DFF_PN0_  (
    .Q(\u_ranker.list[104] ),
    .CLK(_00107_),
    .D(_04765_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[105]$_DFF_PN0_  (
    .Q(\u_ranker.list[105] ),
    .CLK(_00107_),
    .D(_04772_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[106]$_DFF_PN0_  (
    .Q(\u_ranker.list[106] ),
    .CLK(_00107_),
    .D(_04779_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[107]$_DFF_PN0_  (
    .Q(\u_ranker.list[107] ),
    .CLK(_00107_),
    .D(_04789_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[108]$_DFF_PN0_  (
    .Q(\u_ranker.list[108] ),
    .CLK(_00107_),
    .D(_04796_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[109]$_DFF_PN0_  (
    .Q(\u_ranker.list[109] ),
    .CLK(_00107_),
    .D(_04803_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[110]$_DFF_PN0_  (
    .Q(\u_ranker.list[110] ),
    .CLK(_00107_),
    .D(_04809_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.list[111]$_DFF_PN0_  (
    .Q(\u_ranker.list[111] ),
    .CLK(_00107_),
    .D(_04814_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.tail_valid$_DFFE_PN0P_  (
    .Q(\u_decision.tail_valid ),
    .CLK(clk),
    .D(_04816_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.take_d$_DFF_PN0_  (
    .Q(\u_decision.take_d ),
    .CLK(clk),
    .D(\u_decision.take_q ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.dec_valid$_DFFE_PN0P_  (
    .Q(dec_valid),
    .CLK(clk),
    .D(_04817_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_erased$_DFF_PN0_  (
    .Q(\u_loop.decision_erased ),
    .CLK(_00106_),
    .D(_04859_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.settings_load$_DFF_PN0_  (
    .Q(\u_binner.settings_load ),
    .CLK(clk),
    .D(_04860_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_last$_DFF_PN0_  (
    .Q(\u_writer.write_last ),
    .CLK(clk),
    .D(_04861_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.read_bank$_DFFE_PN0P_  (
    .Q(\u_ranker.read_bank ),
    .CLK(clk),
    .D(_04863_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_bank$_DFFE_PN0P_  (
    .Q(\u_writer.write_bank ),
    .CLK(clk),
    .D(_04864_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.write_valid$_DFF_PN0_  (
    .Q(\u_writer.write_valid ),
    .CLK(clk),
    .D(_01682_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.reading$_DFFE_PN0P_  (
    .Q(\u_ranker.reading ),
    .CLK(clk),
    .D(_04865_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_bank$_DFFE_PN0P_  (
    .Q(\u_window.diag_bank ),
    .CLK(clk),
    .D(_04867_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_waiting$_DFFE_PN0P_  (
    .Q(\u_window.diag_waiting ),
    .CLK(clk),
    .D(_04869_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_pending$_DFFE_PN0P_  (
    .Q(stat_slip_pending),
    .CLK(clk),
    .D(_04871_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.started$_DFF_PN0_  (
    .Q(\u_binner.started ),
    .CLK(clk),
    .D(_04885_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_ack$_DFF_PN0_  (
    .Q(diag_ack),
    .CLK(clk),
    .D(\u_window.diag_return ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_return$_DFF_PN0_  (
    .Q(\u_window.diag_return ),
    .CLK(clk),
    .D(\u_window.diag_fetch ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_fetch$_DFF_PN0_  (
    .Q(\u_window.diag_fetch ),
    .CLK(clk),
    .D(_04868_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.diag_request_q$_DFF_PN0_  (
    .Q(\u_window.diag_request_q ),
    .CLK(clk),
    .D(diag_req),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.freeze$_DFF_PN0_  (
    .Q(\u_settings.freeze ),
    .CLK(clk),
    .D(cfg_freeze),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen$_DFFE_PN0P_  (
    .Q(stat_frozen),
    .CLK(clk),
    .D(_04873_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_writer.frozen_parity$_DFFE_PN0P_  (
    .Q(\u_writer.frozen_parity ),
    .CLK(clk),
    .D(_04875_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_settings.slip_request$_DFF_PN0_  (
    .Q(\u_settings.slip_request ),
    .CLK(clk),
    .D(cfg_slip_req),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.filter_second$_DFF_PN0_  (
    .Q(\u_loop.filter_second ),
    .CLK(clk),
    .D(\u_loop.filter_first ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.decision_valid$_DFF_PN0_  (
    .Q(\u_loop.decision_valid ),
    .CLK(clk),
    .D(\u_ranker.ranked ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.take_q$_DFF_PN0_  (
    .Q(\u_decision.take_q ),
    .CLK(clk),
    .D(_04876_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.ranked$_DFF_PN0_  (
    .Q(\u_ranker.ranked ),
    .CLK(clk),
    .D(_04878_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.out_valid$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.out_valid ),
    .CLK(clk),
    .D(\u_ranker.u_presort.pair_valid ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.bank_read_done[0]$_DFF_PN0_  (
    .Q(\u_window.bank_read_done[0] ),
    .CLK(clk),
    .D(_04879_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_window.bank_read_done[1]$_DFF_PN0_  (
    .Q(\u_window.bank_read_done[1] ),
    .CLK(clk),
    .D(_04880_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.nco_load$_DFF_PN0_  (
    .Q(\u_loop.nco_load ),
    .CLK(clk),
    .D(\u_loop.filter_second ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_loop.filter_first$_DFF_PN0_  (
    .Q(\u_loop.filter_first ),
    .CLK(clk),
    .D(\u_loop.decision_valid ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.u_presort.pair_valid$_DFF_PN0_  (
    .Q(\u_ranker.u_presort.pair_valid ),
    .CLK(clk),
    .D(\u_ranker.data_valid ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.data_valid$_DFF_PN0_  (
    .Q(\u_ranker.data_valid ),
    .CLK(clk),
    .D(\u_ranker.fetch_valid ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_ranker.fetch_valid$_DFF_PN0_  (
    .Q(\u_ranker.fetch_valid ),
    .CLK(clk),
    .D(\u_ranker.reading ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_binner.slip_done$_DFF_PN0_  (
    .Q(stat_slip_done),
    .CLK(clk),
    .D(_04870_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_decision.lost$_DFF_PN0_  (
    .Q(stat_dec_lost),
    .CLK(clk),
    .D(_04881_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 stat_nco_load$_DFF_PN0_ (
    .Q(stat_nco_load),
    .CLK(clk),
    .D(\u_loop.nco_load ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 stat_window_done$_DFF_PN0_ (
    .Q(stat_window_done),
    .CLK(clk),
    .D(_01447_),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _04886_ (
    .Y(stat_freq[23]),
    .A(_00032_)
  );
  sg13g2_inv_1 _04887_ (
    .Y(_00112_),
    .A(\u_window.diag_address[0] )
  );
  sg13g2_nand2b_1 _04888_ (
    .Y(_00113_),
    .A_N(\u_writer.write_bank ),
    .B(\u_writer.write_valid )
  );
  sg13g2_inv_1 _04889_ (
    .Y(_00114_),
    .A(_00113_)
  );
  sg13g2_nand3b_1 _04890_ (
    .Y(_00115_),
    .A_N(\u_ranker.read_bank ),
    .B(\u_ranker.reading ),
    .C(_00113_)
  );
  sg13g2_inv_1 _04891_ (
    .Y(_00116_),
    .A(_00115_)
  );
  sg13g2_nor2_1 _04892_ (
    .Y(_00117_),
    .A(_00114_),
    .B(_00116_)
  );
  sg13g2_inv_1 _04893_ (
    .Y(_00118_),
    .A(_00117_)
  );
  sg13g2_inv_1 _04894_ (
    .Y(_00119_),
    .A(_00115_)
  );
  sg13g2_a22oi_1 _04895_ (
    .Y(_00120_),
    .A1(_00114_),
    .A2(\u_writer.write_address[0] ),
    .B1(\u_ranker.read_word[0] ),
    .B2(_00119_)
  );
  sg13g2_o21ai_1 _04896_ (
    .Y(_00121_),
    .A1(_00112_),
    .A2(_00118_),
    .B1(_00120_)
  );
  sg13g2_inv_1 _04897_ (
    .Y(_00122_),
    .A(\u_window.diag_address[1] )
  );
  sg13g2_inv_1 _04898_ (
    .Y(_00123_),
    .A(_00113_)
  );
  sg13g2_a22oi_1 _04899_ (
    .Y(_00124_),
    .A1(_00123_),
    .A2(\u_writer.write_address[1] ),
    .B1(\u_ranker.read_word[1] ),
    .B2(_00116_)
  );
  sg13g2_o21ai_1 _04900_ (
    .Y(_00125_),
    .A1(_00122_),
    .A2(_00118_),
    .B1(_00124_)
  );
  sg13g2_inv_1 _04901_ (
    .Y(_00126_),
    .A(\u_window.diag_address[2] )
  );
  sg13g2_a22oi_1 _04902_ (
    .Y(_00127_),
    .A1(_00123_),
    .A2(\u_writer.write_address[2] ),
    .B1(\u_ranker.read_word[2] ),
    .B2(_00116_)
  );
  sg13g2_o21ai_1 _04903_ (
    .Y(_00128_),
    .A1(_00126_),
    .A2(_00118_),
    .B1(_00127_)
  );
  sg13g2_inv_1 _04904_ (
    .Y(_00129_),
    .A(\u_window.diag_address[3] )
  );
  sg13g2_a22oi_1 _04905_ (
    .Y(_00130_),
    .A1(_00123_),
    .A2(\u_writer.write_address[3] ),
    .B1(\u_ranker.read_word[3] ),
    .B2(_00116_)
  );
  sg13g2_o21ai_1 _04906_ (
    .Y(_00131_),
    .A1(_00129_),
    .A2(_00118_),
    .B1(_00130_)
  );
  sg13g2_inv_1 _04907_ (
    .Y(_00132_),
    .A(\u_window.diag_address[4] )
  );
  sg13g2_inv_1 _04908_ (
    .Y(_00133_),
    .A(_00117_)
  );
  sg13g2_a22oi_1 _04909_ (
    .Y(_00134_),
    .A1(_00114_),
    .A2(\u_writer.write_address[4] ),
    .B1(\u_ranker.read_location[0] ),
    .B2(_00116_)
  );
  sg13g2_o21ai_1 _04910_ (
    .Y(_00135_),
    .A1(_00132_),
    .A2(_00133_),
    .B1(_00134_)
  );
  sg13g2_inv_1 _04911_ (
    .Y(_00136_),
    .A(\u_window.diag_address[5] )
  );
  sg13g2_a22oi_1 _04912_ (
    .Y(_00137_),
    .A1(_00114_),
    .A2(\u_writer.write_address[5] ),
    .B1(\u_ranker.read_location[1] ),
    .B2(_00119_)
  );
  sg13g2_o21ai_1 _04913_ (
    .Y(_00138_),
    .A1(_00136_),
    .A2(_00133_),
    .B1(_00137_)
  );
  sg13g2_inv_1 _04914_ (
    .Y(_00139_),
    .A(\u_window.diag_address[6] )
  );
  sg13g2_a22oi_1 _04915_ (
    .Y(_00140_),
    .A1(_00114_),
    .A2(\u_writer.write_address[6] ),
    .B1(\u_ranker.read_location[2] ),
    .B2(_00119_)
  );
  sg13g2_o21ai_1 _04916_ (
    .Y(_00141_),
    .A1(_00139_),
    .A2(_00118_),
    .B1(_00140_)
  );
  sg13g2_inv_1 _04917_ (
    .Y(_00142_),
    .A(\u_window.diag_address[7] )
  );
  sg13g2_a22oi_1 _04918_ (
    .Y(_00143_),
    .A1(_00119_),
    .A2(\u_ranker.read_location[3] ),
    .B1(\u_writer.write_address[7] ),
    .B2(_00114_)
  );
  sg13g2_o21ai_1 _04919_ (
    .Y(_00144_),
    .A1(_00142_),
    .A2(_00133_),
    .B1(_00143_)
  );
  sg13g2_inv_1 _04920_ (
    .Y(_00145_),
    .A(\u_window.diag_bank )
  );
  sg13g2_nand2_1 _04921_ (
    .Y(_00146_),
    .A(_00145_),
    .B(\u_window.diag_waiting )
  );
  sg13g2_nand2_1 _04922_ (
    .Y(_00147_),
    .A(_00117_),
    .B(_00146_)
  );
  sg13g2_nand2_1 _04923_ (
    .Y(_00148_),
    .A(\u_writer.write_bank ),
    .B(\u_writer.write_valid )
  );
  sg13g2_inv_1 _04924_ (
    .Y(_00149_),
    .A(_00148_)
  );
  sg13g2_nand3_1 _04925_ (
    .Y(_00150_),
    .A(\u_ranker.read_bank ),
    .B(\u_ranker.reading ),
    .C(_00148_)
  );
  sg13g2_inv_1 _04926_ (
    .Y(_00151_),
    .A(_00150_)
  );
  sg13g2_nor2_1 _04927_ (
    .Y(_00152_),
    .A(_00149_),
    .B(_00151_)
  );
  sg13g2_inv_1 _04928_ (
    .Y(_00153_),
    .A(_00152_)
  );
  sg13g2_a22oi_1 _04929_ (
    .Y(_00154_),
    .A1(_00149_),
    .A2(\u_writer.write_address[0] ),
    .B1(\u_ranker.read_word[0] ),
    .B2(_00151_)
  );
  sg13g2_o21ai_1 _04930_ (
    .Y(_00155_),
    .A1(_00112_),
    .A2(_00153_),
    .B1(_00154_)
  );
  sg13g2_inv_1 _04931_ (
    .Y(_00156_),
    .A(_00148_)
  );
  sg13g2_inv_1 _04932_ (
    .Y(_00157_),
    .A(_00150_)
  );
  sg13g2_a22oi_1 _04933_ (
    .Y(_00158_),
    .A1(_00156_),
    .A2(\u_writer.write_address[1] ),
    .B1(\u_ranker.read_word[1] ),
    .B2(_00157_)
  );
  sg13g2_o21ai_1 _04934_ (
    .Y(_00159_),
    .A1(_00122_),
    .A2(_00153_),
    .B1(_00158_)
  );
  sg13g2_a22oi_1 _04935_ (
    .Y(_00160_),
    .A1(_00156_),
    .A2(\u_writer.write_address[2] ),
    .B1(\u_ranker.read_word[2] ),
    .B2(_00157_)
  );
  sg13g2_o21ai_1 _04936_ (
    .Y(_00161_),
    .A1(_00126_),
    .A2(_00153_),
    .B1(_00160_)
  );
  sg13g2_a22oi_1 _04937_ (
    .Y(_00162_),
    .A1(_00156_),
    .A2(\u_writer.write_address[3] ),
    .B1(\u_ranker.read_word[3] ),
    .B2(_00157_)
  );
  sg13g2_o21ai_1 _04938_ (
    .Y(_00163_),
    .A1(_00129_),
    .A2(_00153_),
    .B1(_00162_)
  );
  sg13g2_a22oi_1 _04939_ (
    .Y(_00164_),
    .A1(_00149_),
    .A2(\u_writer.write_address[4] ),
    .B1(\u_ranker.read_location[0] ),
    .B2(_00151_)
  );
  sg13g2_o21ai_1 _04940_ (
    .Y(_00165_),
    .A1(_00132_),
    .A2(_00153_),
    .B1(_00164_)
  );
  sg13g2_a22oi_1 _04941_ (
    .Y(_00166_),
    .A1(_00149_),
    .A2(\u_writer.write_address[5] ),
    .B1(\u_ranker.read_location[1] ),
    .B2(_00151_)
  );
  sg13g2_o21ai_1 _04942_ (
    .Y(_00167_),
    .A1(_00136_),
    .A2(_00153_),
    .B1(_00166_)
  );
  sg13g2_a22oi_1 _04943_ (
    .Y(_00168_),
    .A1(_00149_),
    .A2(\u_writer.write_address[6] ),
    .B1(\u_ranker.read_location[2] ),
    .B2(_00151_)
  );
  sg13g2_o21ai_1 _04944_ (
    .Y(_00169_),
    .A1(_00139_),
    .A2(_00153_),
    .B1(_00168_)
  );
  sg13g2_a22oi_1 _04945_ (
    .Y(_00170_),
    .A1(_00149_),
    .A2(\u_writer.write_address[7] ),
    .B1(\u_ranker.read_location[3] ),
    .B2(_00151_)
  );
  sg13g2_o21ai_1 _04946_ (
    .Y(_00171_),
    .A1(_00142_),
    .A2(_00153_),
    .B1(_00170_)
  );
  sg13g2_nand3_1 _04947_ (
    .Y(_00172_),
    .A(_00152_),
    .B(\u_window.diag_bank ),
    .C(\u_window.diag_waiting )
  );
  sg13g2_nand2_1 _04948_ (
    .Y(_00173_),
    .A(_00172_),
    .B(_00152_)
  );
  sg13g2_inv_1 _04949_ (
    .Y(_00174_),
    .A(dec_valid)
  );
  sg13g2_nor2b_1 _04950_ (
    .Y(_00175_),
    .A(_00174_),
    .B_N(\u_decision.take_d )
  );
  sg13g2_o21ai_1 _04951_ (
    .Y(_00176_),
    .A1(\u_decision.take_d ),
    .A2(_00174_),
    .B1(\u_loop.decision_valid )
  );
  sg13g2_nand2b_1 _04952_ (
    .Y(_00177_),
    .A_N(_00175_),
    .B(_00176_)
  );
  sg13g2_inv_1 _04953_ (
    .Y(_00178_),
    .A(\u_loop.decision_valid )
  );
  sg13g2_nand2_1 _04954_ (
    .Y(_00179_),
    .A(_00175_),
    .B(\u_decision.tail_valid )
  );
  sg13g2_inv_1 _04955_ (
    .Y(_00180_),
    .A(_00179_)
  );
  sg13g2_buf_2 _04956_ (
    .X(_00181_),
    .A(_00179_)
  );
  sg13g2_buf_2 _04957_ (
    .X(_00182_),
    .A(_00181_)
  );
  sg13g2_nor2b_1 _04958_ (
    .Y(_00183_),
    .A(_00175_),
    .B_N(\u_decision.tail_valid )
  );
  sg13g2_nand2_1 _04959_ (
    .Y(_00184_),
    .A(\u_loop.decision_valid ),
    .B(\u_decision.tail_valid )
  );
  sg13g2_a21o_1 _04960_ (
    .X(_00185_),
    .A1(\u_decision.take_d ),
    .A2(_00184_),
    .B1(_00174_)
  );
  sg13g2_nor3_1 _04961_ (
    .Y(_00186_),
    .A(_00185_),
    .B(_00178_),
    .C(_00183_)
  );
  sg13g2_buf_1 _04962_ (
    .X(_00187_),
    .A(_00180_)
  );
  sg13g2_buf_2 _04963_ (
    .X(_00188_),
    .A(_00187_)
  );
  sg13g2_buf_2 _04964_ (
    .X(_00189_),
    .A(_00181_)
  );
  sg13g2_a22oi_1 _04965_ (
    .Y(_00190_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[0] ),
    .B1(\u_decision.tail[0] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _04966_ (
    .Y(_00191_),
    .A(_00190_)
  );
  sg13g2_buf_2 _04967_ (
    .X(_00192_),
    .A(_00187_)
  );
  sg13g2_buf_2 _04968_ (
    .X(_00193_),
    .A(_00181_)
  );
  sg13g2_a22oi_1 _04969_ (
    .Y(_00194_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[1] ),
    .B1(\u_decision.tail[1] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _04970_ (
    .Y(_00195_),
    .A(_00194_)
  );
  sg13g2_a22oi_1 _04971_ (
    .Y(_00196_),
    .A1(_00182_),
    .A2(\u_loop.decision_slots[2] ),
    .B1(\u_decision.tail[2] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _04972_ (
    .Y(_00197_),
    .A(_00196_)
  );
  sg13g2_a22oi_1 _04973_ (
    .Y(_00198_),
    .A1(_00182_),
    .A2(\u_loop.decision_slots[3] ),
    .B1(\u_decision.tail[3] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _04974_ (
    .Y(_00199_),
    .A(_00198_)
  );
  sg13g2_buf_2 _04975_ (
    .X(_00200_),
    .A(_00187_)
  );
  sg13g2_buf_2 _04976_ (
    .X(_00201_),
    .A(_00181_)
  );
  sg13g2_a22oi_1 _04977_ (
    .Y(_00202_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[4] ),
    .B1(\u_decision.tail[4] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _04978_ (
    .Y(_00203_),
    .A(_00202_)
  );
  sg13g2_a22oi_1 _04979_ (
    .Y(_00204_),
    .A1(_00182_),
    .A2(\u_loop.decision_slots[5] ),
    .B1(\u_decision.tail[5] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _04980_ (
    .Y(_00205_),
    .A(_00204_)
  );
  sg13g2_a22oi_1 _04981_ (
    .Y(_00206_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[6] ),
    .B1(\u_decision.tail[6] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _04982_ (
    .Y(_00207_),
    .A(_00206_)
  );
  sg13g2_buf_2 _04983_ (
    .X(_00208_),
    .A(_00187_)
  );
  sg13g2_buf_2 _04984_ (
    .X(_00209_),
    .A(_00181_)
  );
  sg13g2_a22oi_1 _04985_ (
    .Y(_00210_),
    .A1(_00209_),
    .A2(\u_loop.decision_slots[7] ),
    .B1(\u_decision.tail[7] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _04986_ (
    .Y(_00211_),
    .A(_00210_)
  );
  sg13g2_a22oi_1 _04987_ (
    .Y(_00212_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[8] ),
    .B1(\u_decision.tail[8] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _04988_ (
    .Y(_00213_),
    .A(_00212_)
  );
  sg13g2_a22oi_1 _04989_ (
    .Y(_00214_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[9] ),
    .B1(\u_decision.tail[9] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _04990_ (
    .Y(_00215_),
    .A(_00214_)
  );
  sg13g2_buf_2 _04991_ (
    .X(_00216_),
    .A(_00187_)
  );
  sg13g2_buf_2 _04992_ (
    .X(_00217_),
    .A(_00181_)
  );
  sg13g2_a22oi_1 _04993_ (
    .Y(_00218_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[10] ),
    .B1(\u_decision.tail[10] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _04994_ (
    .Y(_00219_),
    .A(_00218_)
  );
  sg13g2_a22oi_1 _04995_ (
    .Y(_00220_),
    .A1(_00209_),
    .A2(\u_loop.decision_slots[11] ),
    .B1(\u_decision.tail[11] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _04996_ (
    .Y(_00221_),
    .A(_00220_)
  );
  sg13g2_a22oi_1 _04997_ (
    .Y(_00222_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[12] ),
    .B1(\u_decision.tail[12] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _04998_ (
    .Y(_00223_),
    .A(_00222_)
  );
  sg13g2_a22oi_1 _04999_ (
    .Y(_00224_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[13] ),
    .B1(\u_decision.tail[13] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _05000_ (
    .Y(_00225_),
    .A(_00224_)
  );
  sg13g2_a22oi_1 _05001_ (
    .Y(_00226_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[14] ),
    .B1(\u_decision.tail[14] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05002_ (
    .Y(_00227_),
    .A(_00226_)
  );
  sg13g2_a22oi_1 _05003_ (
    .Y(_00228_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[15] ),
    .B1(\u_decision.tail[15] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _05004_ (
    .Y(_00229_),
    .A(_00228_)
  );
  sg13g2_a22oi_1 _05005_ (
    .Y(_00230_),
    .A1(_00209_),
    .A2(\u_loop.decision_slots[16] ),
    .B1(\u_decision.tail[16] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05006_ (
    .Y(_00231_),
    .A(_00230_)
  );
  sg13g2_a22oi_1 _05007_ (
    .Y(_00232_),
    .A1(_00209_),
    .A2(\u_loop.decision_slots[17] ),
    .B1(\u_decision.tail[17] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05008_ (
    .Y(_00233_),
    .A(_00232_)
  );
  sg13g2_a22oi_1 _05009_ (
    .Y(_00234_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[18] ),
    .B1(\u_decision.tail[18] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _05010_ (
    .Y(_00235_),
    .A(_00234_)
  );
  sg13g2_a22oi_1 _05011_ (
    .Y(_00236_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[19] ),
    .B1(\u_decision.tail[19] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _05012_ (
    .Y(_00237_),
    .A(_00236_)
  );
  sg13g2_a22oi_1 _05013_ (
    .Y(_00238_),
    .A1(_00182_),
    .A2(\u_loop.decision_slots[20] ),
    .B1(\u_decision.tail[20] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _05014_ (
    .Y(_00239_),
    .A(_00238_)
  );
  sg13g2_a22oi_1 _05015_ (
    .Y(_00240_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[21] ),
    .B1(\u_decision.tail[21] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _05016_ (
    .Y(_00241_),
    .A(_00240_)
  );
  sg13g2_a22oi_1 _05017_ (
    .Y(_00242_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[22] ),
    .B1(\u_decision.tail[22] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _05018_ (
    .Y(_00243_),
    .A(_00242_)
  );
  sg13g2_a22oi_1 _05019_ (
    .Y(_00244_),
    .A1(_00179_),
    .A2(\u_loop.decision_slots[23] ),
    .B1(\u_decision.tail[23] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _05020_ (
    .Y(_00245_),
    .A(_00244_)
  );
  sg13g2_a22oi_1 _05021_ (
    .Y(_00246_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[24] ),
    .B1(\u_decision.tail[24] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _05022_ (
    .Y(_00247_),
    .A(_00246_)
  );
  sg13g2_a22oi_1 _05023_ (
    .Y(_00248_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[25] ),
    .B1(\u_decision.tail[25] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _05024_ (
    .Y(_00249_),
    .A(_00248_)
  );
  sg13g2_a22oi_1 _05025_ (
    .Y(_00250_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[26] ),
    .B1(\u_decision.tail[26] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _05026_ (
    .Y(_00251_),
    .A(_00250_)
  );
  sg13g2_a22oi_1 _05027_ (
    .Y(_00252_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[27] ),
    .B1(\u_decision.tail[27] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05028_ (
    .Y(_00253_),
    .A(_00252_)
  );
  sg13g2_a22oi_1 _05029_ (
    .Y(_00254_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[28] ),
    .B1(\u_decision.tail[28] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05030_ (
    .Y(_00255_),
    .A(_00254_)
  );
  sg13g2_a22oi_1 _05031_ (
    .Y(_00256_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[29] ),
    .B1(\u_decision.tail[29] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05032_ (
    .Y(_00257_),
    .A(_00256_)
  );
  sg13g2_a22oi_1 _05033_ (
    .Y(_00258_),
    .A1(_00193_),
    .A2(\u_loop.decision_slots[30] ),
    .B1(\u_decision.tail[30] ),
    .B2(_00192_)
  );
  sg13g2_inv_1 _05034_ (
    .Y(_00259_),
    .A(_00258_)
  );
  sg13g2_a22oi_1 _05035_ (
    .Y(_00260_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[31] ),
    .B1(\u_decision.tail[31] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05036_ (
    .Y(_00261_),
    .A(_00260_)
  );
  sg13g2_a22oi_1 _05037_ (
    .Y(_00262_),
    .A1(_00189_),
    .A2(\u_loop.decision_slots[32] ),
    .B1(\u_decision.tail[32] ),
    .B2(_00188_)
  );
  sg13g2_inv_1 _05038_ (
    .Y(_00263_),
    .A(_00262_)
  );
  sg13g2_a22oi_1 _05039_ (
    .Y(_00264_),
    .A1(_00201_),
    .A2(\u_loop.decision_slots[33] ),
    .B1(\u_decision.tail[33] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _05040_ (
    .Y(_00265_),
    .A(_00264_)
  );
  sg13g2_a22oi_1 _05041_ (
    .Y(_00266_),
    .A1(_00217_),
    .A2(\u_loop.decision_slots[34] ),
    .B1(\u_decision.tail[34] ),
    .B2(_00216_)
  );
  sg13g2_inv_1 _05042_ (
    .Y(_00267_),
    .A(_00266_)
  );
  sg13g2_a22oi_1 _05043_ (
    .Y(_00268_),
    .A1(_00179_),
    .A2(\u_loop.decision_slots[35] ),
    .B1(\u_decision.tail[35] ),
    .B2(_00200_)
  );
  sg13g2_inv_1 _05044_ (
    .Y(_00269_),
    .A(_00268_)
  );
  sg13g2_a22oi_1 _05045_ (
    .Y(_00270_),
    .A1(_00179_),
    .A2(\u_loop.decision_k[0] ),
    .B1(\u_decision.tail[36] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05046_ (
    .Y(_00271_),
    .A(_00270_)
  );
  sg13g2_a22oi_1 _05047_ (
    .Y(_00272_),
    .A1(_00209_),
    .A2(\u_loop.decision_k[1] ),
    .B1(\u_decision.tail[37] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05048_ (
    .Y(_00273_),
    .A(_00272_)
  );
  sg13g2_a22oi_1 _05049_ (
    .Y(_00274_),
    .A1(_00209_),
    .A2(\u_loop.decision_k[2] ),
    .B1(\u_decision.tail[38] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05050_ (
    .Y(_00275_),
    .A(_00274_)
  );
  sg13g2_a22oi_1 _05051_ (
    .Y(_00276_),
    .A1(_00209_),
    .A2(\u_loop.decision_erased ),
    .B1(\u_decision.tail[39] ),
    .B2(_00208_)
  );
  sg13g2_inv_1 _05052_ (
    .Y(_00277_),
    .A(_00276_)
  );
  sg13g2_a22oi_1 _05053_ (
    .Y(_00278_),
    .A1(_00182_),
    .A2(\u_loop.decision_symbol[0] ),
    .B1(\u_decision.tail[40] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _05054_ (
    .Y(_00279_),
    .A(_00278_)
  );
  sg13g2_a22oi_1 _05055_ (
    .Y(_00280_),
    .A1(_00182_),
    .A2(\u_loop.decision_symbol[1] ),
    .B1(\u_decision.tail[41] ),
    .B2(_00180_)
  );
  sg13g2_inv_1 _05056_ (
    .Y(_00281_),
    .A(_00280_)
  );
  sg13g2_nor2_1 _05057_ (
    .Y(_00282_),
    .A(\u_settings.k[1] ),
    .B(\u_settings.k[0] )
  );
  sg13g2_nand2_1 _05058_ (
    .Y(_00283_),
    .A(_00282_),
    .B(_00001_)
  );
  sg13g2_inv_1 _05059_ (
    .Y(_00284_),
    .A(_00283_)
  );
  sg13g2_nor2_1 _05060_ (
    .Y(_00285_),
    .A(\u_ranker.list[5] ),
    .B(_00284_)
  );
  sg13g2_nor2_1 _05061_ (
    .Y(_00286_),
    .A(\u_ranker.list[6] ),
    .B(_00284_)
  );
  sg13g2_nor2_1 _05062_ (
    .Y(_00287_),
    .A(\u_ranker.list[7] ),
    .B(_00284_)
  );
  sg13g2_nor2_1 _05063_ (
    .Y(_00288_),
    .A(\u_ranker.list[8] ),
    .B(_00284_)
  );
  sg13g2_nor2_1 _05064_ (
    .Y(_00289_),
    .A(\u_ranker.list[9] ),
    .B(_00284_)
  );
  sg13g2_nor2_1 _05065_ (
    .Y(_00290_),
    .A(\u_ranker.list[10] ),
    .B(_00284_)
  );
  sg13g2_inv_1 _05066_ (
    .Y(_00291_),
    .A(\u_ranker.list[109] )
  );
  sg13g2_nand2b_1 _05067_ (
    .Y(_00292_),
    .A_N(\u_settings.k[1] ),
    .B(_00001_)
  );
  sg13g2_inv_1 _05068_ (
    .Y(_00293_),
    .A(_00292_)
  );
  sg13g2_nor2_1 _05069_ (
    .Y(_00294_),
    .A(\u_ranker.list[21] ),
    .B(_00293_)
  );
  sg13g2_nor2_1 _05070_ (
    .Y(_00295_),
    .A(\u_ranker.list[22] ),
    .B(_00293_)
  );
  sg13g2_nor2_1 _05071_ (
    .Y(_00296_),
    .A(\u_ranker.list[23] ),
    .B(_00293_)
  );
  sg13g2_nor2_1 _05072_ (
    .Y(_00297_),
    .A(\u_ranker.list[24] ),
    .B(_00293_)
  );
  sg13g2_nor2_1 _05073_ (
    .Y(_00298_),
    .A(\u_ranker.list[25] ),
    .B(_00293_)
  );
  sg13g2_nor2_1 _05074_ (
    .Y(_00299_),
    .A(\u_ranker.list[26] ),
    .B(_00293_)
  );
  sg13g2_nand2_1 _05075_ (
    .Y(_00300_),
    .A(\u_settings.k[0] ),
    .B(\u_settings.k[1] )
  );
  sg13g2_nand2_1 _05076_ (
    .Y(_00301_),
    .A(_00300_),
    .B(_00001_)
  );
  sg13g2_inv_1 _05077_ (
    .Y(_00302_),
    .A(_00301_)
  );
  sg13g2_nor2_1 _05078_ (
    .Y(_00303_),
    .A(\u_ranker.list[37] ),
    .B(_00302_)
  );
  sg13g2_inv_1 _05079_ (
    .Y(_00304_),
    .A(\u_ranker.list[38] )
  );
  sg13g2_inv_1 _05080_ (
    .Y(_00305_),
    .A(_00304_)
  );
  sg13g2_nor2_1 _05081_ (
    .Y(_00306_),
    .A(_00305_),
    .B(_00302_)
  );
  sg13g2_nor2_1 _05082_ (
    .Y(_00307_),
    .A(\u_ranker.list[39] ),
    .B(_00302_)
  );
  sg13g2_nor2_1 _05083_ (
    .Y(_00308_),
    .A(\u_ranker.list[40] ),
    .B(_00302_)
  );
  sg13g2_nor2_1 _05084_ (
    .Y(_00309_),
    .A(\u_ranker.list[41] ),
    .B(_00302_)
  );
  sg13g2_nor2_1 _05085_ (
    .Y(_00310_),
    .A(\u_ranker.list[42] ),
    .B(_00302_)
  );
  sg13g2_inv_1 _05086_ (
    .Y(_00311_),
    .A(_00001_)
  );
  sg13g2_buf_1 _05087_ (
    .X(_00312_),
    .A(_00001_)
  );
  sg13g2_nor2_1 _05088_ (
    .Y(_00313_),
    .A(_00312_),
    .B(\u_ranker.list[53] )
  );
  sg13g2_inv_1 _05089_ (
    .Y(_00314_),
    .A(\u_ranker.list[54] )
  );
  sg13g2_inv_1 _05090_ (
    .Y(_00315_),
    .A(_00314_)
  );
  sg13g2_nor2_1 _05091_ (
    .Y(_00316_),
    .A(_00312_),
    .B(_00315_)
  );
  sg13g2_inv_1 _05092_ (
    .Y(_00317_),
    .A(\u_ranker.list[55] )
  );
  sg13g2_inv_1 _05093_ (
    .Y(_00318_),
    .A(_00317_)
  );
  sg13g2_nor2_1 _05094_ (
    .Y(_00319_),
    .A(_00312_),
    .B(_00318_)
  );
  sg13g2_inv_1 _05095_ (
    .Y(_00320_),
    .A(\u_ranker.list[56] )
  );
  sg13g2_inv_1 _05096_ (
    .Y(_00321_),
    .A(_00320_)
  );
  sg13g2_nor2_1 _05097_ (
    .Y(_00322_),
    .A(_00312_),
    .B(_00321_)
  );
  sg13g2_inv_1 _05098_ (
    .Y(_00323_),
    .A(\u_ranker.list[57] )
  );
  sg13g2_inv_1 _05099_ (
    .Y(_00324_),
    .A(_00323_)
  );
  sg13g2_nor2_1 _05100_ (
    .Y(_00325_),
    .A(_00312_),
    .B(_00324_)
  );
  sg13g2_inv_1 _05101_ (
    .Y(_00326_),
    .A(\u_ranker.list[58] )
  );
  sg13g2_inv_1 _05102_ (
    .Y(_00327_),
    .A(_00326_)
  );
  sg13g2_nor2_1 _05103_ (
    .Y(_00328_),
    .A(_00001_),
    .B(_00327_)
  );
  sg13g2_nor2b_1 _05104_ (
    .Y(_00329_),
    .A(_00282_),
    .B_N(_00311_)
  );
  sg13g2_inv_1 _05105_ (
    .Y(_00330_),
    .A(_00329_)
  );
  sg13g2_nor2_1 _05106_ (
    .Y(_00331_),
    .A(\u_ranker.list[69] ),
    .B(_00330_)
  );
  sg13g2_nor2_1 _05107_ (
    .Y(_00332_),
    .A(\u_ranker.list[70] ),
    .B(_00330_)
  );
  sg13g2_nor2_1 _05108_ (
    .Y(_00333_),
    .A(\u_ranker.list[71] ),
    .B(_00330_)
  );
  sg13g2_nor2_1 _05109_ (
    .Y(_00334_),
    .A(\u_ranker.list[72] ),
    .B(_00330_)
  );
  sg13g2_nor2_1 _05110_ (
    .Y(_00335_),
    .A(\u_ranker.list[73] ),
    .B(_00330_)
  );
  sg13g2_nor2_1 _05111_ (
    .Y(_00336_),
    .A(\u_ranker.list[74] ),
    .B(_00330_)
  );
  sg13g2_nand2_1 _05112_ (
    .Y(_00337_),
    .A(_00311_),
    .B(\u_settings.k[1] )
  );
  sg13g2_nor2_1 _05113_ (
    .Y(_00338_),
    .A(\u_ranker.list[85] ),
    .B(_00337_)
  );
  sg13g2_nor2_1 _05114_ (
    .Y(_00339_),
    .A(\u_ranker.list[86] ),
    .B(_00337_)
  );
  sg13g2_nor2_1 _05115_ (
    .Y(_00340_),
    .A(\u_ranker.list[87] ),
    .B(_00337_)
  );
  sg13g2_nor2_1 _05116_ (
    .Y(_00341_),
    .A(\u_ranker.list[88] ),
    .B(_00337_)
  );
  sg13g2_nor2_1 _05117_ (
    .Y(_00342_),
    .A(\u_ranker.list[89] ),
    .B(_00337_)
  );
  sg13g2_nor2_1 _05118_ (
    .Y(_00343_),
    .A(\u_ranker.list[90] ),
    .B(_00337_)
  );
  sg13g2_buf_2 _05119_ (
    .X(_00344_),
    .A(_00311_)
  );
  sg13g2_or4_1 _05120_ (
    .X(_00345_),
    .A(\u_ranker.u_presort.out_word[0] ),
    .B(\u_ranker.u_presort.out_word[1] ),
    .C(\u_ranker.u_presort.out_word[2] ),
    .D(\u_ranker.u_presort.out_word[3] )
  );
  sg13g2_inv_1 _05121_ (
    .Y(_00346_),
    .A(_00345_)
  );
  sg13g2_inv_1 _05122_ (
    .Y(_00347_),
    .A(\u_ranker.u_presort.out_entries[15] )
  );
  sg13g2_inv_1 _05123_ (
    .Y(_00348_),
    .A(\u_ranker.list[14] )
  );
  sg13g2_inv_1 _05124_ (
    .Y(_00349_),
    .A(\u_ranker.list[15] )
  );
  sg13g2_inv_1 _05125_ (
    .Y(_00350_),
    .A(_00349_)
  );
  sg13g2_inv_1 _05126_ (
    .Y(_00351_),
    .A(_00350_)
  );
  sg13g2_inv_1 _05127_ (
    .Y(_00352_),
    .A(\u_ranker.u_presort.out_entries[13] )
  );
  sg13g2_inv_1 _05128_ (
    .Y(_00353_),
    .A(\u_ranker.u_presort.out_entries[14] )
  );
  sg13g2_inv_1 _05129_ (
    .Y(_00354_),
    .A(\u_ranker.list[12] )
  );
  sg13g2_inv_1 _05130_ (
    .Y(_00355_),
    .A(\u_ranker.u_presort.out_entries[12] )
  );
  sg13g2_buf_2 _05131_ (
    .X(_00356_),
    .A(\u_ranker.u_presort.out_entries[12] )
  );
  sg13g2_inv_1 _05132_ (
    .Y(_00357_),
    .A(\u_ranker.list[13] )
  );
  sg13g2_buf_1 _05133_ (
    .X(_00358_),
    .A(_00352_)
  );
  sg13g2_buf_2 _05134_ (
    .X(_00359_),
    .A(\u_ranker.u_presort.out_entries[13] )
  );
  sg13g2_buf_1 _05135_ (
    .X(_00360_),
    .A(_00355_)
  );
  sg13g2_inv_1 _05136_ (
    .Y(_00361_),
    .A(\u_ranker.u_presort.out_entries[11] )
  );
  sg13g2_inv_1 _05137_ (
    .Y(_00362_),
    .A(\u_ranker.list[10] )
  );
  sg13g2_inv_1 _05138_ (
    .Y(_00363_),
    .A(\u_ranker.u_presort.out_entries[10] )
  );
  sg13g2_buf_2 _05139_ (
    .X(_00364_),
    .A(\u_ranker.u_presort.out_entries[10] )
  );
  sg13g2_inv_1 _05140_ (
    .Y(_00365_),
    .A(\u_ranker.list[11] )
  );
  sg13g2_buf_2 _05141_ (
    .X(_00366_),
    .A(_00361_)
  );
  sg13g2_buf_2 _05142_ (
    .X(_00367_),
    .A(\u_ranker.u_presort.out_entries[11] )
  );
  sg13g2_inv_1 _05143_ (
    .Y(_00368_),
    .A(\u_ranker.u_presort.out_entries[9] )
  );
  sg13g2_inv_1 _05144_ (
    .Y(_00369_),
    .A(\u_ranker.u_presort.out_entries[46] )
  );
  sg13g2_inv_1 _05145_ (
    .Y(_00370_),
    .A(\u_ranker.list[79] )
  );
  sg13g2_inv_1 _05146_ (
    .Y(_00371_),
    .A(_00370_)
  );
  sg13g2_inv_1 _05147_ (
    .Y(_00372_),
    .A(\u_ranker.u_presort.out_entries[47] )
  );
  sg13g2_inv_1 _05148_ (
    .Y(_00373_),
    .A(\u_ranker.list[78] )
  );
  sg13g2_inv_1 _05149_ (
    .Y(_00374_),
    .A(\u_ranker.list[77] )
  );
  sg13g2_inv_1 _05150_ (
    .Y(_00375_),
    .A(_00374_)
  );
  sg13g2_inv_1 _05151_ (
    .Y(_00376_),
    .A(\u_ranker.u_presort.out_entries[45] )
  );
  sg13g2_inv_1 _05152_ (
    .Y(_00377_),
    .A(\u_ranker.list[76] )
  );
  sg13g2_inv_1 _05153_ (
    .Y(_00378_),
    .A(_00376_)
  );
  sg13g2_inv_1 _05154_ (
    .Y(_00379_),
    .A(\u_ranker.list[75] )
  );
  sg13g2_inv_1 _05155_ (
    .Y(_00380_),
    .A(_00379_)
  );
  sg13g2_inv_1 _05156_ (
    .Y(_00381_),
    .A(\u_ranker.u_presort.out_entries[43] )
  );
  sg13g2_inv_1 _05157_ (
    .Y(_00382_),
    .A(_00377_)
  );
  sg13g2_inv_1 _05158_ (
    .Y(_00383_),
    .A(\u_ranker.u_presort.out_entries[44] )
  );
  sg13g2_inv_1 _05159_ (
    .Y(_00384_),
    .A(\u_ranker.list[74] )
  );
  sg13g2_inv_1 _05160_ (
    .Y(_00385_),
    .A(\u_ranker.u_presort.out_entries[41] )
  );
  sg13g2_inv_1 _05161_ (
    .Y(_00386_),
    .A(\u_ranker.u_presort.out_entries[42] )
  );
  sg13g2_inv_1 _05162_ (
    .Y(_00387_),
    .A(\u_ranker.list[73] )
  );
  sg13g2_inv_1 _05163_ (
    .Y(_00388_),
    .A(\u_ranker.list[72] )
  );
  sg13g2_inv_1 _05164_ (
    .Y(_00389_),
    .A(\u_ranker.u_presort.out_entries[40] )
  );
  sg13g2_inv_1 _05165_ (
    .Y(_00390_),
    .A(_00389_)
  );
  sg13g2_inv_1 _05166_ (
    .Y(_00391_),
    .A(\u_ranker.u_presort.out_entries[39] )
  );
  sg13g2_inv_1 _05167_ (
    .Y(_00392_),
    .A(\u_ranker.list[71] )
  );
  sg13g2_inv_1 _05168_ (
    .Y(_00393_),
    .A(\u_ranker.list[70] )
  );
  sg13g2_inv_1 _05169_ (
    .Y(_00394_),
    .A(\u_ranker.u_presort.out_entries[38] )
  );
  sg13g2_inv_1 _05170_ (
    .Y(_00395_),
    .A(\u_ranker.u_presort.out_entries[37] )
  );
  sg13g2_inv_1 _05171_ (
    .Y(_00396_),
    .A(_00395_)
  );
  sg13g2_nand2b_1 _05172_ (
    .Y(_00397_),
    .A_N(\u_ranker.list[69] ),
    .B(_00396_)
  );
  sg13g2_a21oi_1 _05173_ (
    .Y(_00398_),
    .A1(\u_ranker.list[70] ),
    .A2(_00394_),
    .B1(_00397_)
  );
  sg13g2_a221oi_1 _05174_ (
    .Y(_00399_),
    .A1(_00392_),
    .A2(\u_ranker.u_presort.out_entries[39] ),
    .B1(_00393_),
    .B2(\u_ranker.u_presort.out_entries[38] ),
    .C1(_00398_)
  );
  sg13g2_a221oi_1 _05175_ (
    .Y(_00400_),
    .A1(_00389_),
    .A2(\u_ranker.list[72] ),
    .B1(\u_ranker.list[71] ),
    .B2(_00391_),
    .C1(_00399_)
  );
  sg13g2_a221oi_1 _05176_ (
    .Y(_00401_),
    .A1(_00387_),
    .A2(\u_ranker.u_presort.out_entries[41] ),
    .B1(_00388_),
    .B2(_00390_),
    .C1(_00400_)
  );
  sg13g2_a221oi_1 _05177_ (
    .Y(_00402_),
    .A1(\u_ranker.list[73] ),
    .A2(_00385_),
    .B1(\u_ranker.list[74] ),
    .B2(_00386_),
    .C1(_00401_)
  );
  sg13g2_a221oi_1 _05178_ (
    .Y(_00403_),
    .A1(_00384_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00379_),
    .B2(\u_ranker.u_presort.out_entries[43] ),
    .C1(_00402_)
  );
  sg13g2_a221oi_1 _05179_ (
    .Y(_00404_),
    .A1(_00380_),
    .A2(_00381_),
    .B1(_00382_),
    .B2(_00383_),
    .C1(_00403_)
  );
  sg13g2_a221oi_1 _05180_ (
    .Y(_00405_),
    .A1(_00377_),
    .A2(\u_ranker.u_presort.out_entries[44] ),
    .B1(_00374_),
    .B2(_00378_),
    .C1(_00404_)
  );
  sg13g2_a221oi_1 _05181_ (
    .Y(_00406_),
    .A1(_00375_),
    .A2(_00376_),
    .B1(\u_ranker.list[78] ),
    .B2(_00369_),
    .C1(_00405_)
  );
  sg13g2_a221oi_1 _05182_ (
    .Y(_00407_),
    .A1(_00370_),
    .A2(\u_ranker.u_presort.out_entries[47] ),
    .B1(_00373_),
    .B2(\u_ranker.u_presort.out_entries[46] ),
    .C1(_00406_)
  );
  sg13g2_a21oi_1 _05183_ (
    .Y(_00408_),
    .A1(_00371_),
    .A2(_00372_),
    .B1(_00407_)
  );
  sg13g2_buf_1 _05184_ (
    .X(_00409_),
    .A(\u_ranker.list[63] )
  );
  sg13g2_inv_1 _05185_ (
    .Y(_00410_),
    .A(\u_ranker.list[62] )
  );
  sg13g2_inv_1 _05186_ (
    .Y(_00411_),
    .A(\u_ranker.list[63] )
  );
  sg13g2_buf_1 _05187_ (
    .X(_00412_),
    .A(\u_ranker.list[62] )
  );
  sg13g2_buf_1 _05188_ (
    .X(_00413_),
    .A(_00412_)
  );
  sg13g2_inv_1 _05189_ (
    .Y(_00414_),
    .A(\u_ranker.list[61] )
  );
  sg13g2_inv_1 _05190_ (
    .Y(_00415_),
    .A(\u_ranker.list[60] )
  );
  sg13g2_buf_1 _05191_ (
    .X(_00416_),
    .A(\u_ranker.list[59] )
  );
  sg13g2_inv_1 _05192_ (
    .Y(_00417_),
    .A(\u_ranker.list[59] )
  );
  sg13g2_buf_1 _05193_ (
    .X(_00418_),
    .A(_00417_)
  );
  sg13g2_inv_1 _05194_ (
    .Y(_00419_),
    .A(_00385_)
  );
  sg13g2_inv_1 _05195_ (
    .Y(_00420_),
    .A(\u_ranker.list[53] )
  );
  sg13g2_nand2_1 _05196_ (
    .Y(_00421_),
    .A(_00420_),
    .B(_00396_)
  );
  sg13g2_a21oi_1 _05197_ (
    .Y(_00422_),
    .A1(_00315_),
    .A2(_00394_),
    .B1(_00421_)
  );
  sg13g2_a221oi_1 _05198_ (
    .Y(_00423_),
    .A1(_00317_),
    .A2(\u_ranker.u_presort.out_entries[39] ),
    .B1(_00314_),
    .B2(\u_ranker.u_presort.out_entries[38] ),
    .C1(_00422_)
  );
  sg13g2_a221oi_1 _05199_ (
    .Y(_00424_),
    .A1(_00318_),
    .A2(_00391_),
    .B1(_00321_),
    .B2(_00389_),
    .C1(_00423_)
  );
  sg13g2_a221oi_1 _05200_ (
    .Y(_00425_),
    .A1(_00323_),
    .A2(_00419_),
    .B1(_00320_),
    .B2(_00390_),
    .C1(_00424_)
  );
  sg13g2_a221oi_1 _05201_ (
    .Y(_00426_),
    .A1(_00327_),
    .A2(_00386_),
    .B1(_00324_),
    .B2(_00385_),
    .C1(_00425_)
  );
  sg13g2_a221oi_1 _05202_ (
    .Y(_00427_),
    .A1(_00326_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00418_),
    .B2(\u_ranker.u_presort.out_entries[43] ),
    .C1(_00426_)
  );
  sg13g2_a221oi_1 _05203_ (
    .Y(_00428_),
    .A1(_00416_),
    .A2(_00381_),
    .B1(\u_ranker.list[60] ),
    .B2(_00383_),
    .C1(_00427_)
  );
  sg13g2_a221oi_1 _05204_ (
    .Y(_00429_),
    .A1(_00414_),
    .A2(\u_ranker.u_presort.out_entries[45] ),
    .B1(_00415_),
    .B2(\u_ranker.u_presort.out_entries[44] ),
    .C1(_00428_)
  );
  sg13g2_a221oi_1 _05205_ (
    .Y(_00430_),
    .A1(_00413_),
    .A2(_00369_),
    .B1(\u_ranker.list[61] ),
    .B2(_00376_),
    .C1(_00429_)
  );
  sg13g2_a221oi_1 _05206_ (
    .Y(_00431_),
    .A1(_00410_),
    .A2(\u_ranker.u_presort.out_entries[46] ),
    .B1(_00411_),
    .B2(\u_ranker.u_presort.out_entries[47] ),
    .C1(_00430_)
  );
  sg13g2_a21o_1 _05207_ (
    .X(_00432_),
    .A1(_00409_),
    .A2(_00372_),
    .B1(_00431_)
  );
  sg13g2_nand2_1 _05208_ (
    .Y(_00433_),
    .A(_00408_),
    .B(_00432_)
  );
  sg13g2_nor2_1 _05209_ (
    .Y(_00434_),
    .A(_00369_),
    .B(_00433_)
  );
  sg13g2_inv_1 _05210_ (
    .Y(_00435_),
    .A(\u_ranker.list[9] )
  );
  sg13g2_inv_1 _05211_ (
    .Y(_00436_),
    .A(\u_ranker.list[8] )
  );
  sg13g2_inv_1 _05212_ (
    .Y(_00437_),
    .A(\u_ranker.u_presort.out_entries[8] )
  );
  sg13g2_inv_1 _05213_ (
    .Y(_00438_),
    .A(\u_ranker.u_presort.out_entries[7] )
  );
  sg13g2_inv_1 _05214_ (
    .Y(_00439_),
    .A(\u_ranker.list[7] )
  );
  sg13g2_buf_1 _05215_ (
    .X(_00440_),
    .A(\u_ranker.u_presort.out_entries[7] )
  );
  sg13g2_inv_1 _05216_ (
    .Y(_00441_),
    .A(\u_ranker.list[6] )
  );
  sg13g2_inv_1 _05217_ (
    .Y(_00442_),
    .A(_00441_)
  );
  sg13g2_inv_1 _05218_ (
    .Y(_00443_),
    .A(\u_ranker.u_presort.out_entries[6] )
  );
  sg13g2_inv_1 _05219_ (
    .Y(_00444_),
    .A(\u_ranker.list[5] )
  );
  sg13g2_nand2_1 _05220_ (
    .Y(_00445_),
    .A(_00444_),
    .B(\u_ranker.u_presort.out_entries[5] )
  );
  sg13g2_a21oi_1 _05221_ (
    .Y(_00446_),
    .A1(_00442_),
    .A2(_00443_),
    .B1(_00445_)
  );
  sg13g2_a221oi_1 _05222_ (
    .Y(_00447_),
    .A1(_00439_),
    .A2(\u_ranker.u_presort.out_entries[7] ),
    .B1(_00441_),
    .B2(\u_ranker.u_presort.out_entries[6] ),
    .C1(_00446_)
  );
  sg13g2_a221oi_1 _05223_ (
    .Y(_00448_),
    .A1(\u_ranker.list[8] ),
    .A2(_00437_),
    .B1(\u_ranker.list[7] ),
    .B2(_00438_),
    .C1(_00447_)
  );
  sg13g2_a221oi_1 _05224_ (
    .Y(_00449_),
    .A1(_00435_),
    .A2(\u_ranker.u_presort.out_entries[9] ),
    .B1(_00436_),
    .B2(\u_ranker.u_presort.out_entries[8] ),
    .C1(_00448_)
  );
  sg13g2_a221oi_1 _05225_ (
    .Y(_00450_),
    .A1(\u_ranker.list[9] ),
    .A2(_00368_),
    .B1(\u_ranker.list[10] ),
    .B2(_00363_),
    .C1(_00449_)
  );
  sg13g2_a221oi_1 _05226_ (
    .Y(_00451_),
    .A1(_00362_),
    .A2(_00364_),
    .B1(_00365_),
    .B2(_00367_),
    .C1(_00450_)
  );
  sg13g2_a221oi_1 _05227_ (
    .Y(_00452_),
    .A1(\u_ranker.list[12] ),
    .A2(_00360_),
    .B1(\u_ranker.list[11] ),
    .B2(_00361_),
    .C1(_00451_)
  );
  sg13g2_a221oi_1 _05228_ (
    .Y(_00453_),
    .A1(_00354_),
    .A2(\u_ranker.u_presort.out_entries[12] ),
    .B1(_00357_),
    .B2(_00359_),
    .C1(_00452_)
  );
  sg13g2_a221oi_1 _05229_ (
    .Y(_00454_),
    .A1(\u_ranker.list[13] ),
    .A2(_00352_),
    .B1(\u_ranker.list[14] ),
    .B2(_00353_),
    .C1(_00453_)
  );
  sg13g2_a221oi_1 _05230_ (
    .Y(_00455_),
    .A1(_00348_),
    .A2(\u_ranker.u_presort.out_entries[14] ),
    .B1(_00351_),
    .B2(\u_ranker.u_presort.out_entries[15] ),
    .C1(_00454_)
  );
  sg13g2_buf_2 _05231_ (
    .X(_00456_),
    .A(_00347_)
  );
  sg13g2_a21oi_1 _05232_ (
    .Y(_00457_),
    .A1(\u_ranker.list[15] ),
    .A2(_00456_),
    .B1(_00455_)
  );
  sg13g2_buf_1 _05233_ (
    .X(_00458_),
    .A(_00346_)
  );
  sg13g2_buf_2 _05234_ (
    .X(_00459_),
    .A(_00458_)
  );
  sg13g2_nor2_1 _05235_ (
    .Y(_00460_),
    .A(_00459_),
    .B(_00457_)
  );
  sg13g2_inv_1 _05236_ (
    .Y(_00461_),
    .A(_00460_)
  );
  sg13g2_buf_2 _05237_ (
    .X(_00462_),
    .A(_00460_)
  );
  sg13g2_a22oi_1 _05238_ (
    .Y(_00463_),
    .A1(_00461_),
    .A2(\u_ranker.u_presort.out_entries[0] ),
    .B1(\u_ranker.list[0] ),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05239_ (
    .Y(_00464_),
    .A(_00463_)
  );
  sg13g2_buf_2 _05240_ (
    .X(_00465_),
    .A(_00461_)
  );
  sg13g2_buf_2 _05241_ (
    .X(_00466_),
    .A(_00460_)
  );
  sg13g2_a22oi_1 _05242_ (
    .Y(_00467_),
    .A1(_00465_),
    .A2(\u_ranker.u_presort.out_entries[1] ),
    .B1(\u_ranker.list[1] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05243_ (
    .Y(_00468_),
    .A(_00467_)
  );
  sg13g2_a22oi_1 _05244_ (
    .Y(_00469_),
    .A1(_00465_),
    .A2(\u_ranker.u_presort.out_entries[2] ),
    .B1(\u_ranker.list[2] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05245_ (
    .Y(_00470_),
    .A(_00469_)
  );
  sg13g2_a22oi_1 _05246_ (
    .Y(_00471_),
    .A1(_00465_),
    .A2(\u_ranker.u_presort.out_entries[3] ),
    .B1(\u_ranker.list[3] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05247_ (
    .Y(_00472_),
    .A(_00471_)
  );
  sg13g2_a22oi_1 _05248_ (
    .Y(_00473_),
    .A1(_00461_),
    .A2(\u_ranker.u_presort.out_entries[4] ),
    .B1(\u_ranker.list[4] ),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05249_ (
    .Y(_00474_),
    .A(_00473_)
  );
  sg13g2_buf_2 _05250_ (
    .X(_00475_),
    .A(_00461_)
  );
  sg13g2_a22oi_1 _05251_ (
    .Y(_00476_),
    .A1(_00475_),
    .A2(\u_ranker.u_presort.out_entries[5] ),
    .B1(\u_ranker.list[5] ),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05252_ (
    .Y(_00477_),
    .A(_00476_)
  );
  sg13g2_buf_1 _05253_ (
    .X(_00478_),
    .A(\u_ranker.u_presort.out_entries[6] )
  );
  sg13g2_buf_2 _05254_ (
    .X(_00479_),
    .A(_00478_)
  );
  sg13g2_nand2_1 _05255_ (
    .Y(_00480_),
    .A(_00479_),
    .B(_00475_)
  );
  sg13g2_o21ai_1 _05256_ (
    .Y(_00481_),
    .A1(_00441_),
    .A2(_00475_),
    .B1(_00480_)
  );
  sg13g2_nand2_1 _05257_ (
    .Y(_00482_),
    .A(\u_ranker.u_presort.out_entries[7] ),
    .B(_00475_)
  );
  sg13g2_o21ai_1 _05258_ (
    .Y(_00483_),
    .A1(_00439_),
    .A2(_00475_),
    .B1(_00482_)
  );
  sg13g2_a22oi_1 _05259_ (
    .Y(_00484_),
    .A1(_00475_),
    .A2(\u_ranker.u_presort.out_entries[8] ),
    .B1(\u_ranker.list[8] ),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05260_ (
    .Y(_00485_),
    .A(_00484_)
  );
  sg13g2_inv_1 _05261_ (
    .Y(_00486_),
    .A(_00435_)
  );
  sg13g2_a22oi_1 _05262_ (
    .Y(_00487_),
    .A1(_00461_),
    .A2(\u_ranker.u_presort.out_entries[9] ),
    .B1(_00486_),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05263_ (
    .Y(_00488_),
    .A(_00487_)
  );
  sg13g2_nand2_1 _05264_ (
    .Y(_00489_),
    .A(\u_ranker.u_presort.out_entries[10] ),
    .B(_00461_)
  );
  sg13g2_o21ai_1 _05265_ (
    .Y(_00490_),
    .A1(_00362_),
    .A2(_00461_),
    .B1(_00489_)
  );
  sg13g2_a22oi_1 _05266_ (
    .Y(_00491_),
    .A1(_00461_),
    .A2(\u_ranker.u_presort.out_entries[11] ),
    .B1(\u_ranker.list[11] ),
    .B2(_00462_)
  );
  sg13g2_inv_1 _05267_ (
    .Y(_00492_),
    .A(_00491_)
  );
  sg13g2_a22oi_1 _05268_ (
    .Y(_00493_),
    .A1(_00465_),
    .A2(_00356_),
    .B1(\u_ranker.list[12] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05269_ (
    .Y(_00494_),
    .A(_00493_)
  );
  sg13g2_inv_1 _05270_ (
    .Y(_00495_),
    .A(_00357_)
  );
  sg13g2_a22oi_1 _05271_ (
    .Y(_00496_),
    .A1(_00465_),
    .A2(_00359_),
    .B1(\u_ranker.list[13] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05272_ (
    .Y(_00497_),
    .A(_00496_)
  );
  sg13g2_a22oi_1 _05273_ (
    .Y(_00498_),
    .A1(_00465_),
    .A2(\u_ranker.u_presort.out_entries[14] ),
    .B1(\u_ranker.list[14] ),
    .B2(_00466_)
  );
  sg13g2_inv_1 _05274_ (
    .Y(_00499_),
    .A(_00498_)
  );
  sg13g2_buf_2 _05275_ (
    .X(_00500_),
    .A(_00458_)
  );
  sg13g2_buf_1 _05276_ (
    .X(_00501_),
    .A(_00345_)
  );
  sg13g2_buf_2 _05277_ (
    .X(_00502_),
    .A(_00501_)
  );
  sg13g2_buf_2 _05278_ (
    .X(_00503_),
    .A(_00458_)
  );
  sg13g2_o21ai_1 _05279_ (
    .Y(_00504_),
    .A1(_00351_),
    .A2(_00500_),
    .B1(_00456_)
  );
  sg13g2_inv_1 _05280_ (
    .Y(_00505_),
    .A(\u_ranker.u_presort.out_entries[31] )
  );
  sg13g2_inv_1 _05281_ (
    .Y(_00506_),
    .A(\u_ranker.u_presort.out_entries[29] )
  );
  sg13g2_inv_1 _05282_ (
    .Y(_00507_),
    .A(_00348_)
  );
  sg13g2_inv_1 _05283_ (
    .Y(_00508_),
    .A(\u_ranker.u_presort.out_entries[30] )
  );
  sg13g2_inv_1 _05284_ (
    .Y(_00509_),
    .A(\u_ranker.u_presort.out_entries[27] )
  );
  sg13g2_inv_1 _05285_ (
    .Y(_00510_),
    .A(_00354_)
  );
  sg13g2_inv_1 _05286_ (
    .Y(_00511_),
    .A(\u_ranker.u_presort.out_entries[28] )
  );
  sg13g2_inv_1 _05287_ (
    .Y(_00512_),
    .A(\u_ranker.u_presort.out_entries[25] )
  );
  sg13g2_inv_1 _05288_ (
    .Y(_00513_),
    .A(\u_ranker.u_presort.out_entries[26] )
  );
  sg13g2_inv_1 _05289_ (
    .Y(_00514_),
    .A(\u_ranker.u_presort.out_entries[24] )
  );
  sg13g2_inv_1 _05290_ (
    .Y(_00515_),
    .A(\u_ranker.u_presort.out_entries[23] )
  );
  sg13g2_inv_1 _05291_ (
    .Y(_00516_),
    .A(\u_ranker.u_presort.out_entries[22] )
  );
  sg13g2_nand2_1 _05292_ (
    .Y(_00517_),
    .A(_00444_),
    .B(\u_ranker.u_presort.out_entries[21] )
  );
  sg13g2_a21oi_1 _05293_ (
    .Y(_00518_),
    .A1(_00442_),
    .A2(_00516_),
    .B1(_00517_)
  );
  sg13g2_a221oi_1 _05294_ (
    .Y(_00519_),
    .A1(_00439_),
    .A2(\u_ranker.u_presort.out_entries[23] ),
    .B1(_00441_),
    .B2(\u_ranker.u_presort.out_entries[22] ),
    .C1(_00518_)
  );
  sg13g2_a221oi_1 _05295_ (
    .Y(_00520_),
    .A1(\u_ranker.list[8] ),
    .A2(_00514_),
    .B1(\u_ranker.list[7] ),
    .B2(_00515_),
    .C1(_00519_)
  );
  sg13g2_a221oi_1 _05296_ (
    .Y(_00521_),
    .A1(_00436_),
    .A2(\u_ranker.u_presort.out_entries[24] ),
    .B1(_00435_),
    .B2(\u_ranker.u_presort.out_entries[25] ),
    .C1(_00520_)
  );
  sg13g2_a221oi_1 _05297_ (
    .Y(_00522_),
    .A1(_00486_),
    .A2(_00512_),
    .B1(\u_ranker.list[10] ),
    .B2(_00513_),
    .C1(_00521_)
  );
  sg13g2_a221oi_1 _05298_ (
    .Y(_00523_),
    .A1(_00362_),
    .A2(\u_ranker.u_presort.out_entries[26] ),
    .B1(_00365_),
    .B2(\u_ranker.u_presort.out_entries[27] ),
    .C1(_00522_)
  );
  sg13g2_a221oi_1 _05299_ (
    .Y(_00524_),
    .A1(\u_ranker.list[11] ),
    .A2(_00509_),
    .B1(_00510_),
    .B2(_00511_),
    .C1(_00523_)
  );
  sg13g2_a221oi_1 _05300_ (
    .Y(_00525_),
    .A1(_00357_),
    .A2(\u_ranker.u_presort.out_entries[29] ),
    .B1(_00354_),
    .B2(\u_ranker.u_presort.out_entries[28] ),
    .C1(_00524_)
  );
  sg13g2_buf_1 _05301_ (
    .X(_00526_),
    .A(_00508_)
  );
  sg13g2_a221oi_1 _05302_ (
    .Y(_00527_),
    .A1(\u_ranker.list[13] ),
    .A2(_00506_),
    .B1(_00507_),
    .B2(_00526_),
    .C1(_00525_)
  );
  sg13g2_a221oi_1 _05303_ (
    .Y(_00528_),
    .A1(_00348_),
    .A2(\u_ranker.u_presort.out_entries[30] ),
    .B1(_00351_),
    .B2(\u_ranker.u_presort.out_entries[31] ),
    .C1(_00527_)
  );
  sg13g2_a21oi_1 _05304_ (
    .Y(_00529_),
    .A1(_00350_),
    .A2(_00505_),
    .B1(_00528_)
  );
  sg13g2_nor2_1 _05305_ (
    .Y(_00530_),
    .A(_00500_),
    .B(_00529_)
  );
  sg13g2_nand2_1 _05306_ (
    .Y(_00531_),
    .A(_00530_),
    .B(_00457_)
  );
  sg13g2_inv_1 _05307_ (
    .Y(_00532_),
    .A(_00531_)
  );
  sg13g2_inv_1 _05308_ (
    .Y(_00533_),
    .A(\u_ranker.list[31] )
  );
  sg13g2_buf_2 _05309_ (
    .X(_00534_),
    .A(\u_ranker.u_presort.out_entries[15] )
  );
  sg13g2_inv_1 _05310_ (
    .Y(_00535_),
    .A(\u_ranker.list[30] )
  );
  sg13g2_buf_1 _05311_ (
    .X(_00536_),
    .A(\u_ranker.u_presort.out_entries[14] )
  );
  sg13g2_buf_2 _05312_ (
    .X(_00537_),
    .A(_00536_)
  );
  sg13g2_buf_1 _05313_ (
    .X(_00538_),
    .A(_00353_)
  );
  sg13g2_inv_1 _05314_ (
    .Y(_00539_),
    .A(\u_ranker.list[28] )
  );
  sg13g2_inv_1 _05315_ (
    .Y(_00540_),
    .A(\u_ranker.list[29] )
  );
  sg13g2_inv_1 _05316_ (
    .Y(_00541_),
    .A(\u_ranker.list[26] )
  );
  sg13g2_inv_1 _05317_ (
    .Y(_00542_),
    .A(\u_ranker.list[27] )
  );
  sg13g2_inv_1 _05318_ (
    .Y(_00543_),
    .A(_00541_)
  );
  sg13g2_buf_1 _05319_ (
    .X(_00544_),
    .A(_00363_)
  );
  sg13g2_inv_1 _05320_ (
    .Y(_00545_),
    .A(\u_ranker.list[24] )
  );
  sg13g2_inv_1 _05321_ (
    .Y(_00546_),
    .A(\u_ranker.list[25] )
  );
  sg13g2_inv_1 _05322_ (
    .Y(_00547_),
    .A(_00545_)
  );
  sg13g2_inv_1 _05323_ (
    .Y(_00548_),
    .A(\u_ranker.list[23] )
  );
  sg13g2_inv_1 _05324_ (
    .Y(_00549_),
    .A(_00548_)
  );
  sg13g2_inv_1 _05325_ (
    .Y(_00550_),
    .A(\u_ranker.list[22] )
  );
  sg13g2_inv_1 _05326_ (
    .Y(_00551_),
    .A(_00550_)
  );
  sg13g2_inv_1 _05327_ (
    .Y(_00552_),
    .A(\u_ranker.list[21] )
  );
  sg13g2_nand2_1 _05328_ (
    .Y(_00553_),
    .A(_00552_),
    .B(\u_ranker.u_presort.out_entries[5] )
  );
  sg13g2_a21oi_1 _05329_ (
    .Y(_00554_),
    .A1(_00551_),
    .A2(_00443_),
    .B1(_00553_)
  );
  sg13g2_a221oi_1 _05330_ (
    .Y(_00555_),
    .A1(_00548_),
    .A2(_00440_),
    .B1(_00550_),
    .B2(_00479_),
    .C1(_00554_)
  );
  sg13g2_a221oi_1 _05331_ (
    .Y(_00556_),
    .A1(_00547_),
    .A2(_00437_),
    .B1(_00549_),
    .B2(_00438_),
    .C1(_00555_)
  );
  sg13g2_a221oi_1 _05332_ (
    .Y(_00557_),
    .A1(_00545_),
    .A2(\u_ranker.u_presort.out_entries[8] ),
    .B1(_00546_),
    .B2(\u_ranker.u_presort.out_entries[9] ),
    .C1(_00556_)
  );
  sg13g2_a221oi_1 _05333_ (
    .Y(_00558_),
    .A1(\u_ranker.list[25] ),
    .A2(_00368_),
    .B1(_00543_),
    .B2(_00544_),
    .C1(_00557_)
  );
  sg13g2_a221oi_1 _05334_ (
    .Y(_00559_),
    .A1(_00541_),
    .A2(_00364_),
    .B1(_00542_),
    .B2(_00367_),
    .C1(_00558_)
  );
  sg13g2_a221oi_1 _05335_ (
    .Y(_00560_),
    .A1(\u_ranker.list[27] ),
    .A2(_00361_),
    .B1(\u_ranker.list[28] ),
    .B2(_00355_),
    .C1(_00559_)
  );
  sg13g2_buf_1 _05336_ (
    .X(_00561_),
    .A(_00539_)
  );
  sg13g2_a221oi_1 _05337_ (
    .Y(_00562_),
    .A1(_00561_),
    .A2(_00356_),
    .B1(_00540_),
    .B2(_00359_),
    .C1(_00560_)
  );
  sg13g2_a221oi_1 _05338_ (
    .Y(_00563_),
    .A1(\u_ranker.list[29] ),
    .A2(_00352_),
    .B1(\u_ranker.list[30] ),
    .B2(_00538_),
    .C1(_00562_)
  );
  sg13g2_a221oi_1 _05339_ (
    .Y(_00564_),
    .A1(_00533_),
    .A2(_00534_),
    .B1(_00535_),
    .B2(_00537_),
    .C1(_00563_)
  );
  sg13g2_a21oi_1 _05340_ (
    .Y(_00565_),
    .A1(\u_ranker.list[31] ),
    .A2(_00347_),
    .B1(_00564_)
  );
  sg13g2_nand2_1 _05341_ (
    .Y(_00566_),
    .A(_00466_),
    .B(_00565_)
  );
  sg13g2_inv_1 _05342_ (
    .Y(_00567_),
    .A(_00566_)
  );
  sg13g2_inv_1 _05343_ (
    .Y(_00568_),
    .A(_00530_)
  );
  sg13g2_buf_2 _05344_ (
    .X(_00569_),
    .A(_00501_)
  );
  sg13g2_or2_1 _05345_ (
    .X(_00570_),
    .A(_00503_),
    .B(_00565_)
  );
  sg13g2_inv_1 _05346_ (
    .Y(_00571_),
    .A(_00570_)
  );
  sg13g2_buf_1 _05347_ (
    .X(_00572_),
    .A(_00568_)
  );
  sg13g2_buf_1 _05348_ (
    .X(_00573_),
    .A(_00571_)
  );
  sg13g2_a22oi_1 _05349_ (
    .Y(_00574_),
    .A1(\u_ranker.u_presort.out_entries[16] ),
    .A2(_00572_),
    .B1(_00573_),
    .B2(\u_ranker.list[16] )
  );
  sg13g2_a22oi_1 _05350_ (
    .Y(_00575_),
    .A1(_00567_),
    .A2(\u_ranker.u_presort.out_entries[0] ),
    .B1(\u_ranker.list[0] ),
    .B2(_00532_)
  );
  sg13g2_nand2_1 _05351_ (
    .Y(_00576_),
    .A(_00574_),
    .B(_00575_)
  );
  sg13g2_buf_2 _05352_ (
    .X(_00577_),
    .A(_00572_)
  );
  sg13g2_buf_2 _05353_ (
    .X(_00578_),
    .A(_00573_)
  );
  sg13g2_a22oi_1 _05354_ (
    .Y(_00579_),
    .A1(_00577_),
    .A2(\u_ranker.u_presort.out_entries[17] ),
    .B1(\u_ranker.list[17] ),
    .B2(_00578_)
  );
  sg13g2_a22oi_1 _05355_ (
    .Y(_00580_),
    .A1(\u_ranker.u_presort.out_entries[1] ),
    .A2(_00567_),
    .B1(_00532_),
    .B2(\u_ranker.list[1] )
  );
  sg13g2_nand2_1 _05356_ (
    .Y(_00581_),
    .A(_00580_),
    .B(_00579_)
  );
  sg13g2_a22oi_1 _05357_ (
    .Y(_00582_),
    .A1(_00577_),
    .A2(\u_ranker.u_presort.out_entries[18] ),
    .B1(\u_ranker.list[18] ),
    .B2(_00578_)
  );
  sg13g2_a22oi_1 _05358_ (
    .Y(_00583_),
    .A1(\u_ranker.u_presort.out_entries[2] ),
    .A2(_00567_),
    .B1(_00532_),
    .B2(\u_ranker.list[2] )
  );
  sg13g2_nand2_1 _05359_ (
    .Y(_00584_),
    .A(_00583_),
    .B(_00582_)
  );
  sg13g2_a22oi_1 _05360_ (
    .Y(_00585_),
    .A1(_00577_),
    .A2(\u_ranker.u_presort.out_entries[19] ),
    .B1(\u_ranker.list[19] ),
    .B2(_00578_)
  );
  sg13g2_a22oi_1 _05361_ (
    .Y(_00586_),
    .A1(_00567_),
    .A2(\u_ranker.u_presort.out_entries[3] ),
    .B1(\u_ranker.list[3] ),
    .B2(_00532_)
  );
  sg13g2_nand2_1 _05362_ (
    .Y(_00587_),
    .A(_00586_),
    .B(_00585_)
  );
  sg13g2_a22oi_1 _05363_ (
    .Y(_00588_),
    .A1(_00568_),
    .A2(\u_ranker.u_presort.out_entries[20] ),
    .B1(\u_ranker.list[20] ),
    .B2(_00571_)
  );
  sg13g2_a22oi_1 _05364_ (
    .Y(_00589_),
    .A1(\u_ranker.u_presort.out_entries[4] ),
    .A2(_00567_),
    .B1(_00532_),
    .B2(\u_ranker.list[4] )
  );
  sg13g2_nand2_1 _05365_ (
    .Y(_00590_),
    .A(_00589_),
    .B(_00588_)
  );
  sg13g2_inv_1 _05366_ (
    .Y(_00591_),
    .A(\u_ranker.u_presort.out_entries[5] )
  );
  sg13g2_nor2_1 _05367_ (
    .Y(_00592_),
    .A(_00444_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05368_ (
    .Y(_00593_),
    .A1(_00571_),
    .A2(\u_ranker.list[21] ),
    .B1(_00568_),
    .B2(\u_ranker.u_presort.out_entries[21] ),
    .C1(_00592_)
  );
  sg13g2_o21ai_1 _05369_ (
    .Y(_00594_),
    .A1(_00591_),
    .A2(_00566_),
    .B1(_00593_)
  );
  sg13g2_nor2_1 _05370_ (
    .Y(_00595_),
    .A(_00441_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05371_ (
    .Y(_00596_),
    .A1(_00568_),
    .A2(\u_ranker.u_presort.out_entries[22] ),
    .B1(_00571_),
    .B2(_00551_),
    .C1(_00595_)
  );
  sg13g2_o21ai_1 _05372_ (
    .Y(_00597_),
    .A1(_00443_),
    .A2(_00566_),
    .B1(_00596_)
  );
  sg13g2_nor2_1 _05373_ (
    .Y(_00598_),
    .A(_00439_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05374_ (
    .Y(_00599_),
    .A1(_00571_),
    .A2(_00549_),
    .B1(_00568_),
    .B2(\u_ranker.u_presort.out_entries[23] ),
    .C1(_00598_)
  );
  sg13g2_o21ai_1 _05375_ (
    .Y(_00600_),
    .A1(_00438_),
    .A2(_00566_),
    .B1(_00599_)
  );
  sg13g2_nor2_1 _05376_ (
    .Y(_00601_),
    .A(_00436_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05377_ (
    .Y(_00602_),
    .A1(_00568_),
    .A2(\u_ranker.u_presort.out_entries[24] ),
    .B1(_00571_),
    .B2(_00547_),
    .C1(_00601_)
  );
  sg13g2_o21ai_1 _05378_ (
    .Y(_00603_),
    .A1(_00437_),
    .A2(_00566_),
    .B1(_00602_)
  );
  sg13g2_buf_2 _05379_ (
    .X(_00604_),
    .A(_00368_)
  );
  sg13g2_inv_1 _05380_ (
    .Y(_00605_),
    .A(_00546_)
  );
  sg13g2_nor2_1 _05381_ (
    .Y(_00606_),
    .A(_00435_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05382_ (
    .Y(_00607_),
    .A1(_00568_),
    .A2(\u_ranker.u_presort.out_entries[25] ),
    .B1(_00571_),
    .B2(_00605_),
    .C1(_00606_)
  );
  sg13g2_o21ai_1 _05383_ (
    .Y(_00608_),
    .A1(_00604_),
    .A2(_00566_),
    .B1(_00607_)
  );
  sg13g2_buf_1 _05384_ (
    .X(_00609_),
    .A(_00531_)
  );
  sg13g2_buf_2 _05385_ (
    .X(_00610_),
    .A(\u_ranker.u_presort.out_entries[26] )
  );
  sg13g2_nor2_1 _05386_ (
    .Y(_00611_),
    .A(_00362_),
    .B(_00531_)
  );
  sg13g2_a221oi_1 _05387_ (
    .Y(_00612_),
    .A1(_00610_),
    .A2(_00568_),
    .B1(_00571_),
    .B2(\u_ranker.list[26] ),
    .C1(_00611_)
  );
  sg13g2_o21ai_1 _05388_ (
    .Y(_00613_),
    .A1(_00363_),
    .A2(_00566_),
    .B1(_00612_)
  );
  sg13g2_buf_2 _05389_ (
    .X(_00614_),
    .A(_00566_)
  );
  sg13g2_nor2_1 _05390_ (
    .Y(_00615_),
    .A(_00365_),
    .B(_00609_)
  );
  sg13g2_a221oi_1 _05391_ (
    .Y(_00616_),
    .A1(_00578_),
    .A2(\u_ranker.list[27] ),
    .B1(\u_ranker.u_presort.out_entries[27] ),
    .B2(_00577_),
    .C1(_00615_)
  );
  sg13g2_o21ai_1 _05392_ (
    .Y(_00617_),
    .A1(_00361_),
    .A2(_00614_),
    .B1(_00616_)
  );
  sg13g2_buf_1 _05393_ (
    .X(_00618_),
    .A(_00511_)
  );
  sg13g2_buf_2 _05394_ (
    .X(_00619_),
    .A(\u_ranker.u_presort.out_entries[28] )
  );
  sg13g2_nor2_1 _05395_ (
    .Y(_00620_),
    .A(_00354_),
    .B(_00609_)
  );
  sg13g2_a221oi_1 _05396_ (
    .Y(_00621_),
    .A1(_00619_),
    .A2(_00577_),
    .B1(\u_ranker.list[28] ),
    .B2(_00578_),
    .C1(_00620_)
  );
  sg13g2_o21ai_1 _05397_ (
    .Y(_00622_),
    .A1(_00355_),
    .A2(_00614_),
    .B1(_00621_)
  );
  sg13g2_nor2_1 _05398_ (
    .Y(_00623_),
    .A(_00357_),
    .B(_00609_)
  );
  sg13g2_a221oi_1 _05399_ (
    .Y(_00624_),
    .A1(_00577_),
    .A2(\u_ranker.u_presort.out_entries[29] ),
    .B1(_00578_),
    .B2(\u_ranker.list[29] ),
    .C1(_00623_)
  );
  sg13g2_o21ai_1 _05400_ (
    .Y(_00625_),
    .A1(_00358_),
    .A2(_00614_),
    .B1(_00624_)
  );
  sg13g2_nor2_1 _05401_ (
    .Y(_00626_),
    .A(_00348_),
    .B(_00609_)
  );
  sg13g2_a221oi_1 _05402_ (
    .Y(_00627_),
    .A1(\u_ranker.u_presort.out_entries[30] ),
    .A2(_00577_),
    .B1(\u_ranker.list[30] ),
    .B2(_00578_),
    .C1(_00626_)
  );
  sg13g2_o21ai_1 _05403_ (
    .Y(_00628_),
    .A1(_00538_),
    .A2(_00614_),
    .B1(_00627_)
  );
  sg13g2_buf_2 _05404_ (
    .X(_00629_),
    .A(\u_ranker.list[31] )
  );
  sg13g2_nor2_1 _05405_ (
    .Y(_00630_),
    .A(_00530_),
    .B(_00505_)
  );
  sg13g2_a221oi_1 _05406_ (
    .Y(_00631_),
    .A1(_00629_),
    .A2(_00578_),
    .B1(\u_ranker.list[15] ),
    .B2(_00532_),
    .C1(_00630_)
  );
  sg13g2_o21ai_1 _05407_ (
    .Y(_00632_),
    .A1(_00347_),
    .A2(_00614_),
    .B1(_00631_)
  );
  sg13g2_buf_1 _05408_ (
    .X(_00633_),
    .A(_00533_)
  );
  sg13g2_buf_1 _05409_ (
    .X(_00634_),
    .A(_00505_)
  );
  sg13g2_buf_1 _05410_ (
    .X(_00635_),
    .A(\u_ranker.u_presort.out_entries[31] )
  );
  sg13g2_buf_1 _05411_ (
    .X(_00636_),
    .A(_00535_)
  );
  sg13g2_buf_1 _05412_ (
    .X(_00637_),
    .A(\u_ranker.u_presort.out_entries[30] )
  );
  sg13g2_buf_1 _05413_ (
    .X(_00638_),
    .A(_00506_)
  );
  sg13g2_buf_1 _05414_ (
    .X(_00639_),
    .A(\u_ranker.list[30] )
  );
  sg13g2_buf_1 _05415_ (
    .X(_00640_),
    .A(\u_ranker.u_presort.out_entries[29] )
  );
  sg13g2_buf_1 _05416_ (
    .X(_00641_),
    .A(\u_ranker.list[28] )
  );
  sg13g2_buf_1 _05417_ (
    .X(_00642_),
    .A(_00509_)
  );
  sg13g2_buf_2 _05418_ (
    .X(_00643_),
    .A(\u_ranker.u_presort.out_entries[27] )
  );
  sg13g2_buf_1 _05419_ (
    .X(_00644_),
    .A(_00512_)
  );
  sg13g2_buf_1 _05420_ (
    .X(_00645_),
    .A(_00513_)
  );
  sg13g2_nand2_1 _05421_ (
    .Y(_00646_),
    .A(_00552_),
    .B(\u_ranker.u_presort.out_entries[21] )
  );
  sg13g2_a21oi_1 _05422_ (
    .Y(_00647_),
    .A1(_00551_),
    .A2(_00516_),
    .B1(_00646_)
  );
  sg13g2_a221oi_1 _05423_ (
    .Y(_00648_),
    .A1(_00548_),
    .A2(\u_ranker.u_presort.out_entries[23] ),
    .B1(_00550_),
    .B2(\u_ranker.u_presort.out_entries[22] ),
    .C1(_00647_)
  );
  sg13g2_a221oi_1 _05424_ (
    .Y(_00649_),
    .A1(_00547_),
    .A2(_00514_),
    .B1(_00549_),
    .B2(_00515_),
    .C1(_00648_)
  );
  sg13g2_a221oi_1 _05425_ (
    .Y(_00650_),
    .A1(_00545_),
    .A2(\u_ranker.u_presort.out_entries[24] ),
    .B1(_00546_),
    .B2(\u_ranker.u_presort.out_entries[25] ),
    .C1(_00649_)
  );
  sg13g2_a221oi_1 _05426_ (
    .Y(_00651_),
    .A1(_00605_),
    .A2(_00644_),
    .B1(_00543_),
    .B2(_00645_),
    .C1(_00650_)
  );
  sg13g2_a221oi_1 _05427_ (
    .Y(_00652_),
    .A1(_00541_),
    .A2(\u_ranker.u_presort.out_entries[26] ),
    .B1(_00542_),
    .B2(_00643_),
    .C1(_00651_)
  );
  sg13g2_a221oi_1 _05428_ (
    .Y(_00653_),
    .A1(\u_ranker.list[27] ),
    .A2(_00509_),
    .B1(_00641_),
    .B2(_00511_),
    .C1(_00652_)
  );
  sg13g2_a221oi_1 _05429_ (
    .Y(_00654_),
    .A1(_00540_),
    .A2(_00640_),
    .B1(_00539_),
    .B2(\u_ranker.u_presort.out_entries[28] ),
    .C1(_00653_)
  );
  sg13g2_a221oi_1 _05430_ (
    .Y(_00655_),
    .A1(\u_ranker.list[29] ),
    .A2(_00638_),
    .B1(_00639_),
    .B2(_00526_),
    .C1(_00654_)
  );
  sg13g2_a221oi_1 _05431_ (
    .Y(_00656_),
    .A1(_00633_),
    .A2(_00635_),
    .B1(_00636_),
    .B2(_00637_),
    .C1(_00655_)
  );
  sg13g2_a21o_1 _05432_ (
    .X(_00657_),
    .A1(_00629_),
    .A2(_00505_),
    .B1(_00656_)
  );
  sg13g2_nand2_1 _05433_ (
    .Y(_00658_),
    .A(_00565_),
    .B(_00657_)
  );
  sg13g2_inv_1 _05434_ (
    .Y(_00659_),
    .A(\u_ranker.list[47] )
  );
  sg13g2_inv_1 _05435_ (
    .Y(_00660_),
    .A(\u_ranker.list[46] )
  );
  sg13g2_inv_1 _05436_ (
    .Y(_00661_),
    .A(\u_ranker.list[45] )
  );
  sg13g2_inv_1 _05437_ (
    .Y(_00662_),
    .A(\u_ranker.list[44] )
  );
  sg13g2_inv_1 _05438_ (
    .Y(_00663_),
    .A(\u_ranker.list[42] )
  );
  sg13g2_inv_1 _05439_ (
    .Y(_00664_),
    .A(\u_ranker.list[43] )
  );
  sg13g2_inv_1 _05440_ (
    .Y(_00665_),
    .A(\u_ranker.list[40] )
  );
  sg13g2_buf_2 _05441_ (
    .X(_00666_),
    .A(_00437_)
  );
  sg13g2_buf_2 _05442_ (
    .X(_00667_),
    .A(\u_ranker.u_presort.out_entries[8] )
  );
  sg13g2_inv_1 _05443_ (
    .Y(_00668_),
    .A(\u_ranker.list[41] )
  );
  sg13g2_buf_1 _05444_ (
    .X(_00669_),
    .A(\u_ranker.u_presort.out_entries[9] )
  );
  sg13g2_inv_1 _05445_ (
    .Y(_00670_),
    .A(_00665_)
  );
  sg13g2_inv_1 _05446_ (
    .Y(_00671_),
    .A(\u_ranker.list[39] )
  );
  sg13g2_inv_1 _05447_ (
    .Y(_00672_),
    .A(_00671_)
  );
  sg13g2_buf_2 _05448_ (
    .X(_00673_),
    .A(_00438_)
  );
  sg13g2_nor2_1 _05449_ (
    .Y(_00674_),
    .A(\u_ranker.u_presort.out_entries[6] ),
    .B(_00304_)
  );
  sg13g2_nor3_1 _05450_ (
    .Y(_00675_),
    .A(_00591_),
    .B(\u_ranker.list[37] ),
    .C(_00674_)
  );
  sg13g2_a221oi_1 _05451_ (
    .Y(_00676_),
    .A1(_00671_),
    .A2(_00440_),
    .B1(_00304_),
    .B2(_00479_),
    .C1(_00675_)
  );
  sg13g2_a221oi_1 _05452_ (
    .Y(_00677_),
    .A1(_00670_),
    .A2(_00666_),
    .B1(_00672_),
    .B2(_00673_),
    .C1(_00676_)
  );
  sg13g2_a221oi_1 _05453_ (
    .Y(_00678_),
    .A1(_00665_),
    .A2(_00667_),
    .B1(_00668_),
    .B2(_00669_),
    .C1(_00677_)
  );
  sg13g2_a221oi_1 _05454_ (
    .Y(_00679_),
    .A1(\u_ranker.list[41] ),
    .A2(_00368_),
    .B1(\u_ranker.list[42] ),
    .B2(_00363_),
    .C1(_00678_)
  );
  sg13g2_a221oi_1 _05455_ (
    .Y(_00680_),
    .A1(_00663_),
    .A2(_00364_),
    .B1(_00664_),
    .B2(_00367_),
    .C1(_00679_)
  );
  sg13g2_a221oi_1 _05456_ (
    .Y(_00681_),
    .A1(\u_ranker.list[44] ),
    .A2(_00360_),
    .B1(\u_ranker.list[43] ),
    .B2(_00366_),
    .C1(_00680_)
  );
  sg13g2_buf_1 _05457_ (
    .X(_00682_),
    .A(_00662_)
  );
  sg13g2_a221oi_1 _05458_ (
    .Y(_00683_),
    .A1(_00661_),
    .A2(_00359_),
    .B1(_00682_),
    .B2(_00356_),
    .C1(_00681_)
  );
  sg13g2_buf_2 _05459_ (
    .X(_00684_),
    .A(\u_ranker.list[46] )
  );
  sg13g2_buf_1 _05460_ (
    .X(_00685_),
    .A(\u_ranker.list[45] )
  );
  sg13g2_a221oi_1 _05461_ (
    .Y(_00686_),
    .A1(_00684_),
    .A2(_00353_),
    .B1(_00685_),
    .B2(_00352_),
    .C1(_00683_)
  );
  sg13g2_buf_1 _05462_ (
    .X(_00687_),
    .A(_00659_)
  );
  sg13g2_a221oi_1 _05463_ (
    .Y(_00688_),
    .A1(_00687_),
    .A2(_00534_),
    .B1(_00660_),
    .B2(\u_ranker.u_presort.out_entries[14] ),
    .C1(_00686_)
  );
  sg13g2_buf_2 _05464_ (
    .X(_00689_),
    .A(\u_ranker.list[47] )
  );
  sg13g2_a21oi_1 _05465_ (
    .Y(_00690_),
    .A1(_00689_),
    .A2(_00456_),
    .B1(_00688_)
  );
  sg13g2_inv_1 _05466_ (
    .Y(_00691_),
    .A(_00690_)
  );
  sg13g2_nor2_2 _05467_ (
    .Y(_00692_),
    .A(_00691_),
    .B(_00565_)
  );
  sg13g2_inv_1 _05468_ (
    .Y(_00693_),
    .A(_00658_)
  );
  sg13g2_nor2_1 _05469_ (
    .Y(_00694_),
    .A(_00691_),
    .B(_00565_)
  );
  sg13g2_a22oi_1 _05470_ (
    .Y(_00695_),
    .A1(_00693_),
    .A2(\u_ranker.list[16] ),
    .B1(\u_ranker.u_presort.out_entries[0] ),
    .B2(_00694_)
  );
  sg13g2_buf_1 _05471_ (
    .X(_00696_),
    .A(_00691_)
  );
  sg13g2_buf_2 _05472_ (
    .X(_00697_),
    .A(_00696_)
  );
  sg13g2_inv_1 _05473_ (
    .Y(_00698_),
    .A(_00365_)
  );
  sg13g2_inv_2 _05474_ (
    .Y(_00699_),
    .A(_00439_)
  );
  sg13g2_inv_1 _05475_ (
    .Y(_00700_),
    .A(_00436_)
  );
  sg13g2_nand2_1 _05476_ (
    .Y(_00701_),
    .A(_00444_),
    .B(_00396_)
  );
  sg13g2_a21oi_1 _05477_ (
    .Y(_00702_),
    .A1(_00442_),
    .A2(_00394_),
    .B1(_00701_)
  );
  sg13g2_a221oi_1 _05478_ (
    .Y(_00703_),
    .A1(_00439_),
    .A2(\u_ranker.u_presort.out_entries[39] ),
    .B1(_00441_),
    .B2(\u_ranker.u_presort.out_entries[38] ),
    .C1(_00702_)
  );
  sg13g2_a221oi_1 _05479_ (
    .Y(_00704_),
    .A1(\u_ranker.list[7] ),
    .A2(_00391_),
    .B1(\u_ranker.list[8] ),
    .B2(_00389_),
    .C1(_00703_)
  );
  sg13g2_a221oi_1 _05480_ (
    .Y(_00705_),
    .A1(_00435_),
    .A2(\u_ranker.u_presort.out_entries[41] ),
    .B1(_00436_),
    .B2(\u_ranker.u_presort.out_entries[40] ),
    .C1(_00704_)
  );
  sg13g2_a221oi_1 _05481_ (
    .Y(_00706_),
    .A1(\u_ranker.list[9] ),
    .A2(_00385_),
    .B1(\u_ranker.list[10] ),
    .B2(_00386_),
    .C1(_00705_)
  );
  sg13g2_a221oi_1 _05482_ (
    .Y(_00707_),
    .A1(_00362_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00365_),
    .B2(\u_ranker.u_presort.out_entries[43] ),
    .C1(_00706_)
  );
  sg13g2_a221oi_1 _05483_ (
    .Y(_00708_),
    .A1(_00698_),
    .A2(_00381_),
    .B1(_00510_),
    .B2(_00383_),
    .C1(_00707_)
  );
  sg13g2_a221oi_1 _05484_ (
    .Y(_00709_),
    .A1(_00357_),
    .A2(\u_ranker.u_presort.out_entries[45] ),
    .B1(_00354_),
    .B2(\u_ranker.u_presort.out_entries[44] ),
    .C1(_00708_)
  );
  sg13g2_a221oi_1 _05485_ (
    .Y(_00710_),
    .A1(\u_ranker.list[13] ),
    .A2(_00376_),
    .B1(_00507_),
    .B2(_00369_),
    .C1(_00709_)
  );
  sg13g2_a221oi_1 _05486_ (
    .Y(_00711_),
    .A1(_00348_),
    .A2(\u_ranker.u_presort.out_entries[46] ),
    .B1(_00351_),
    .B2(\u_ranker.u_presort.out_entries[47] ),
    .C1(_00710_)
  );
  sg13g2_a21o_1 _05487_ (
    .X(_00712_),
    .A1(_00350_),
    .A2(_00372_),
    .B1(_00711_)
  );
  sg13g2_nand2_1 _05488_ (
    .Y(_00713_),
    .A(_00529_),
    .B(_00712_)
  );
  sg13g2_inv_1 _05489_ (
    .Y(_00714_),
    .A(_00713_)
  );
  sg13g2_a22oi_1 _05490_ (
    .Y(_00715_),
    .A1(_00697_),
    .A2(\u_ranker.list[32] ),
    .B1(\u_ranker.list[0] ),
    .B2(_00714_)
  );
  sg13g2_nor2_1 _05491_ (
    .Y(_00716_),
    .A(_00529_),
    .B(_00657_)
  );
  sg13g2_nand2_1 _05492_ (
    .Y(_00717_),
    .A(_00716_),
    .B(\u_ranker.u_presort.out_entries[16] )
  );
  sg13g2_nand3_1 _05493_ (
    .Y(_00718_),
    .A(_00695_),
    .B(_00715_),
    .C(_00717_)
  );
  sg13g2_buf_2 _05494_ (
    .X(_00719_),
    .A(_00501_)
  );
  sg13g2_buf_2 _05495_ (
    .X(_00720_),
    .A(_00501_)
  );
  sg13g2_nand2_1 _05496_ (
    .Y(_00721_),
    .A(_00720_),
    .B(_00712_)
  );
  sg13g2_inv_1 _05497_ (
    .Y(_00722_),
    .A(_00721_)
  );
  sg13g2_a22oi_1 _05498_ (
    .Y(_00723_),
    .A1(_00719_),
    .A2(_00718_),
    .B1(\u_ranker.u_presort.out_entries[32] ),
    .B2(_00721_)
  );
  sg13g2_inv_1 _05499_ (
    .Y(_00724_),
    .A(_00723_)
  );
  sg13g2_inv_1 _05500_ (
    .Y(_00725_),
    .A(\u_window.g_bank[1].dout[24] )
  );
  sg13g2_buf_1 _05501_ (
    .X(_00726_),
    .A(_00693_)
  );
  sg13g2_buf_2 _05502_ (
    .X(_00727_),
    .A(_00726_)
  );
  sg13g2_a22oi_1 _05503_ (
    .Y(_00728_),
    .A1(_00727_),
    .A2(\u_ranker.list[17] ),
    .B1(\u_ranker.u_presort.out_entries[1] ),
    .B2(_00694_)
  );
  sg13g2_buf_1 _05504_ (
    .X(_00729_),
    .A(_00714_)
  );
  sg13g2_buf_2 _05505_ (
    .X(_00730_),
    .A(_00729_)
  );
  sg13g2_a22oi_1 _05506_ (
    .Y(_00731_),
    .A1(_00697_),
    .A2(\u_ranker.list[33] ),
    .B1(\u_ranker.list[1] ),
    .B2(_00730_)
  );
  sg13g2_nand2_1 _05507_ (
    .Y(_00732_),
    .A(_00716_),
    .B(\u_ranker.u_presort.out_entries[17] )
  );
  sg13g2_nand3_1 _05508_ (
    .Y(_00733_),
    .A(_00728_),
    .B(_00731_),
    .C(_00732_)
  );
  sg13g2_buf_2 _05509_ (
    .X(_00734_),
    .A(_00501_)
  );
  sg13g2_buf_2 _05510_ (
    .X(_00735_),
    .A(_00721_)
  );
  sg13g2_a22oi_1 _05511_ (
    .Y(_00736_),
    .A1(_00733_),
    .A2(_00569_),
    .B1(\u_ranker.u_presort.out_entries[33] ),
    .B2(_00721_)
  );
  sg13g2_inv_1 _05512_ (
    .Y(_00737_),
    .A(_00736_)
  );
  sg13g2_a22oi_1 _05513_ (
    .Y(_00738_),
    .A1(_00727_),
    .A2(\u_ranker.list[18] ),
    .B1(\u_ranker.u_presort.out_entries[2] ),
    .B2(_00694_)
  );
  sg13g2_a22oi_1 _05514_ (
    .Y(_00739_),
    .A1(_00691_),
    .A2(\u_ranker.list[34] ),
    .B1(\u_ranker.list[2] ),
    .B2(_00730_)
  );
  sg13g2_inv_1 _05515_ (
    .Y(_00740_),
    .A(_00716_)
  );
  sg13g2_nand2b_1 _05516_ (
    .Y(_00741_),
    .A_N(_00740_),
    .B(\u_ranker.u_presort.out_entries[18] )
  );
  sg13g2_nand3_1 _05517_ (
    .Y(_00742_),
    .A(_00738_),
    .B(_00739_),
    .C(_00741_)
  );
  sg13g2_a22oi_1 _05518_ (
    .Y(_00743_),
    .A1(_00502_),
    .A2(_00742_),
    .B1(\u_ranker.u_presort.out_entries[34] ),
    .B2(_00735_)
  );
  sg13g2_inv_1 _05519_ (
    .Y(_00744_),
    .A(_00743_)
  );
  sg13g2_a22oi_1 _05520_ (
    .Y(_00745_),
    .A1(_00727_),
    .A2(\u_ranker.list[19] ),
    .B1(\u_ranker.u_presort.out_entries[3] ),
    .B2(_00694_)
  );
  sg13g2_a22oi_1 _05521_ (
    .Y(_00746_),
    .A1(_00697_),
    .A2(\u_ranker.list[35] ),
    .B1(\u_ranker.list[3] ),
    .B2(_00730_)
  );
  sg13g2_nand2_1 _05522_ (
    .Y(_00747_),
    .A(_00716_),
    .B(\u_ranker.u_presort.out_entries[19] )
  );
  sg13g2_nand3_1 _05523_ (
    .Y(_00748_),
    .A(_00745_),
    .B(_00746_),
    .C(_00747_)
  );
  sg13g2_a22oi_1 _05524_ (
    .Y(_00749_),
    .A1(_00748_),
    .A2(_00502_),
    .B1(\u_ranker.u_presort.out_entries[35] ),
    .B2(_00721_)
  );
  sg13g2_inv_1 _05525_ (
    .Y(_00750_),
    .A(_00749_)
  );
  sg13g2_a22oi_1 _05526_ (
    .Y(_00751_),
    .A1(_00693_),
    .A2(\u_ranker.list[20] ),
    .B1(\u_ranker.u_presort.out_entries[4] ),
    .B2(_00694_)
  );
  sg13g2_a22oi_1 _05527_ (
    .Y(_00752_),
    .A1(_00697_),
    .A2(\u_ranker.list[36] ),
    .B1(\u_ranker.list[4] ),
    .B2(_00714_)
  );
  sg13g2_nand2_1 _05528_ (
    .Y(_00753_),
    .A(\u_ranker.u_presort.out_entries[20] ),
    .B(_00716_)
  );
  sg13g2_nand3_1 _05529_ (
    .Y(_00754_),
    .A(_00751_),
    .B(_00752_),
    .C(_00753_)
  );
  sg13g2_a22oi_1 _05530_ (
    .Y(_00755_),
    .A1(_00754_),
    .A2(_00720_),
    .B1(\u_ranker.u_presort.out_entries[36] ),
    .B2(_00735_)
  );
  sg13g2_inv_1 _05531_ (
    .Y(_00756_),
    .A(_00755_)
  );
  sg13g2_buf_2 _05532_ (
    .X(_00757_),
    .A(_00696_)
  );
  sg13g2_inv_1 _05533_ (
    .Y(_00758_),
    .A(\u_ranker.u_presort.out_entries[21] )
  );
  sg13g2_buf_2 _05534_ (
    .X(_00759_),
    .A(_00740_)
  );
  sg13g2_and2_1 _05535_ (
    .X(_00760_),
    .A(_00692_),
    .B(\u_ranker.u_presort.out_entries[5] )
  );
  sg13g2_a21oi_1 _05536_ (
    .Y(_00761_),
    .A1(\u_ranker.list[21] ),
    .A2(_00693_),
    .B1(_00760_)
  );
  sg13g2_o21ai_1 _05537_ (
    .Y(_00762_),
    .A1(_00758_),
    .A2(_00759_),
    .B1(_00761_)
  );
  sg13g2_a221oi_1 _05538_ (
    .Y(_00763_),
    .A1(_00714_),
    .A2(\u_ranker.list[5] ),
    .B1(_00757_),
    .B2(\u_ranker.list[37] ),
    .C1(_00762_)
  );
  sg13g2_nand2_1 _05539_ (
    .Y(_00764_),
    .A(_00721_),
    .B(\u_ranker.u_presort.out_entries[37] )
  );
  sg13g2_buf_2 _05540_ (
    .X(_00765_),
    .A(_00458_)
  );
  sg13g2_o21ai_1 _05541_ (
    .Y(_00766_),
    .A1(_00765_),
    .A2(_00763_),
    .B1(_00764_)
  );
  sg13g2_inv_1 _05542_ (
    .Y(_00767_),
    .A(_00394_)
  );
  sg13g2_nor2_1 _05543_ (
    .Y(_00768_),
    .A(_00516_),
    .B(_00759_)
  );
  sg13g2_a221oi_1 _05544_ (
    .Y(_00769_),
    .A1(_00693_),
    .A2(\u_ranker.list[22] ),
    .B1(_00692_),
    .B2(\u_ranker.u_presort.out_entries[6] ),
    .C1(_00768_)
  );
  sg13g2_a22oi_1 _05545_ (
    .Y(_00770_),
    .A1(_00757_),
    .A2(_00305_),
    .B1(\u_ranker.list[6] ),
    .B2(_00714_)
  );
  sg13g2_a21oi_1 _05546_ (
    .Y(_00771_),
    .A1(_00769_),
    .A2(_00770_),
    .B1(_00765_)
  );
  sg13g2_a21o_1 _05547_ (
    .X(_00772_),
    .A1(_00721_),
    .A2(_00767_),
    .B1(_00771_)
  );
  sg13g2_inv_1 _05548_ (
    .Y(_00773_),
    .A(_00391_)
  );
  sg13g2_nor2_1 _05549_ (
    .Y(_00774_),
    .A(_00515_),
    .B(_00759_)
  );
  sg13g2_a221oi_1 _05550_ (
    .Y(_00775_),
    .A1(\u_ranker.u_presort.out_entries[7] ),
    .A2(_00692_),
    .B1(\u_ranker.list[23] ),
    .B2(_00693_),
    .C1(_00774_)
  );
  sg13g2_a22oi_1 _05551_ (
    .Y(_00776_),
    .A1(_00757_),
    .A2(_00672_),
    .B1(_00699_),
    .B2(_00714_)
  );
  sg13g2_a21o_1 _05552_ (
    .X(_00777_),
    .A1(_00775_),
    .A2(_00776_),
    .B1(_00459_)
  );
  sg13g2_o21ai_1 _05553_ (
    .Y(_00778_),
    .A1(_00391_),
    .A2(_00722_),
    .B1(_00777_)
  );
  sg13g2_nor2_1 _05554_ (
    .Y(_00779_),
    .A(_00514_),
    .B(_00759_)
  );
  sg13g2_a221oi_1 _05555_ (
    .Y(_00780_),
    .A1(_00693_),
    .A2(\u_ranker.list[24] ),
    .B1(_00692_),
    .B2(\u_ranker.u_presort.out_entries[8] ),
    .C1(_00779_)
  );
  sg13g2_a22oi_1 _05556_ (
    .Y(_00781_),
    .A1(_00757_),
    .A2(_00670_),
    .B1(_00700_),
    .B2(_00714_)
  );
  sg13g2_buf_2 _05557_ (
    .X(_00782_),
    .A(_00458_)
  );
  sg13g2_a21oi_1 _05558_ (
    .Y(_00783_),
    .A1(_00780_),
    .A2(_00781_),
    .B1(_00782_)
  );
  sg13g2_a21o_1 _05559_ (
    .X(_00784_),
    .A1(_00721_),
    .A2(\u_ranker.u_presort.out_entries[40] ),
    .B1(_00783_)
  );
  sg13g2_nor2_1 _05560_ (
    .Y(_00785_),
    .A(_00512_),
    .B(_00759_)
  );
  sg13g2_a221oi_1 _05561_ (
    .Y(_00786_),
    .A1(_00693_),
    .A2(_00605_),
    .B1(_00692_),
    .B2(\u_ranker.u_presort.out_entries[9] ),
    .C1(_00785_)
  );
  sg13g2_inv_1 _05562_ (
    .Y(_00787_),
    .A(_00668_)
  );
  sg13g2_a22oi_1 _05563_ (
    .Y(_00788_),
    .A1(_00787_),
    .A2(_00757_),
    .B1(\u_ranker.list[9] ),
    .B2(_00714_)
  );
  sg13g2_a21oi_1 _05564_ (
    .Y(_00789_),
    .A1(_00786_),
    .A2(_00788_),
    .B1(_00765_)
  );
  sg13g2_a21o_1 _05565_ (
    .X(_00790_),
    .A1(_00735_),
    .A2(_00419_),
    .B1(_00789_)
  );
  sg13g2_inv_1 _05566_ (
    .Y(_00791_),
    .A(_00386_)
  );
  sg13g2_nor2_1 _05567_ (
    .Y(_00792_),
    .A(_00645_),
    .B(_00759_)
  );
  sg13g2_a221oi_1 _05568_ (
    .Y(_00793_),
    .A1(_00726_),
    .A2(_00543_),
    .B1(_00694_),
    .B2(\u_ranker.u_presort.out_entries[10] ),
    .C1(_00792_)
  );
  sg13g2_inv_1 _05569_ (
    .Y(_00794_),
    .A(_00663_)
  );
  sg13g2_o21ai_1 _05570_ (
    .Y(_00795_),
    .A1(_00362_),
    .A2(_00713_),
    .B1(_00793_)
  );
  sg13g2_nor2_1 _05571_ (
    .Y(_00796_),
    .A(_00663_),
    .B(_00690_)
  );
  sg13g2_o21ai_1 _05572_ (
    .Y(_00797_),
    .A1(_00795_),
    .A2(_00796_),
    .B1(_00720_)
  );
  sg13g2_o21ai_1 _05573_ (
    .Y(_00798_),
    .A1(_00386_),
    .A2(_00722_),
    .B1(_00797_)
  );
  sg13g2_inv_1 _05574_ (
    .Y(_00799_),
    .A(_00381_)
  );
  sg13g2_buf_1 _05575_ (
    .X(_00800_),
    .A(\u_ranker.list[27] )
  );
  sg13g2_nor2_1 _05576_ (
    .Y(_00801_),
    .A(_00642_),
    .B(_00740_)
  );
  sg13g2_a221oi_1 _05577_ (
    .Y(_00802_),
    .A1(_00694_),
    .A2(\u_ranker.u_presort.out_entries[11] ),
    .B1(_00727_),
    .B2(_00800_),
    .C1(_00801_)
  );
  sg13g2_buf_1 _05578_ (
    .X(_00803_),
    .A(_00664_)
  );
  sg13g2_buf_1 _05579_ (
    .X(_00804_),
    .A(\u_ranker.list[43] )
  );
  sg13g2_a22oi_1 _05580_ (
    .Y(_00805_),
    .A1(_00697_),
    .A2(_00804_),
    .B1(_00698_),
    .B2(_00729_)
  );
  sg13g2_a21oi_1 _05581_ (
    .Y(_00806_),
    .A1(_00802_),
    .A2(_00805_),
    .B1(_00459_)
  );
  sg13g2_a21o_1 _05582_ (
    .X(_00807_),
    .A1(_00735_),
    .A2(_00799_),
    .B1(_00806_)
  );
  sg13g2_inv_1 _05583_ (
    .Y(_00808_),
    .A(_00383_)
  );
  sg13g2_nor2_1 _05584_ (
    .Y(_00809_),
    .A(_00618_),
    .B(_00740_)
  );
  sg13g2_a221oi_1 _05585_ (
    .Y(_00810_),
    .A1(_00694_),
    .A2(\u_ranker.u_presort.out_entries[12] ),
    .B1(_00727_),
    .B2(_00641_),
    .C1(_00809_)
  );
  sg13g2_buf_2 _05586_ (
    .X(_00811_),
    .A(\u_ranker.list[44] )
  );
  sg13g2_a22oi_1 _05587_ (
    .Y(_00812_),
    .A1(\u_ranker.list[12] ),
    .A2(_00730_),
    .B1(_00811_),
    .B2(_00697_)
  );
  sg13g2_a21oi_1 _05588_ (
    .Y(_00813_),
    .A1(_00810_),
    .A2(_00812_),
    .B1(_00503_)
  );
  sg13g2_a21o_1 _05589_ (
    .X(_00814_),
    .A1(_00808_),
    .A2(_00735_),
    .B1(_00813_)
  );
  sg13g2_buf_1 _05590_ (
    .X(_00815_),
    .A(_00540_)
  );
  sg13g2_buf_1 _05591_ (
    .X(_00816_),
    .A(\u_ranker.list[29] )
  );
  sg13g2_nor2_1 _05592_ (
    .Y(_00817_),
    .A(_00506_),
    .B(_00740_)
  );
  sg13g2_a221oi_1 _05593_ (
    .Y(_00818_),
    .A1(_00816_),
    .A2(_00727_),
    .B1(_00692_),
    .B2(\u_ranker.u_presort.out_entries[13] ),
    .C1(_00817_)
  );
  sg13g2_a22oi_1 _05594_ (
    .Y(_00819_),
    .A1(\u_ranker.list[45] ),
    .A2(_00697_),
    .B1(_00495_),
    .B2(_00730_)
  );
  sg13g2_a21oi_1 _05595_ (
    .Y(_00820_),
    .A1(_00818_),
    .A2(_00819_),
    .B1(_00500_)
  );
  sg13g2_a21o_1 _05596_ (
    .X(_00821_),
    .A1(\u_ranker.u_presort.out_entries[45] ),
    .A2(_00735_),
    .B1(_00820_)
  );
  sg13g2_nor2_1 _05597_ (
    .Y(_00822_),
    .A(_00508_),
    .B(_00740_)
  );
  sg13g2_a221oi_1 _05598_ (
    .Y(_00823_),
    .A1(\u_ranker.u_presort.out_entries[14] ),
    .A2(_00692_),
    .B1(\u_ranker.list[30] ),
    .B2(_00727_),
    .C1(_00822_)
  );
  sg13g2_a22oi_1 _05599_ (
    .Y(_00824_),
    .A1(\u_ranker.list[14] ),
    .A2(_00730_),
    .B1(\u_ranker.list[46] ),
    .B2(_00691_)
  );
  sg13g2_nand2_1 _05600_ (
    .Y(_00825_),
    .A(_00824_),
    .B(_00823_)
  );
  sg13g2_nand2_1 _05601_ (
    .Y(_00826_),
    .A(_00502_),
    .B(_00825_)
  );
  sg13g2_o21ai_1 _05602_ (
    .Y(_00827_),
    .A1(_00369_),
    .A2(_00722_),
    .B1(_00826_)
  );
  sg13g2_inv_1 _05603_ (
    .Y(_00828_),
    .A(_00372_)
  );
  sg13g2_nor2_1 _05604_ (
    .Y(_00829_),
    .A(_00505_),
    .B(_00740_)
  );
  sg13g2_a221oi_1 _05605_ (
    .Y(_00830_),
    .A1(\u_ranker.u_presort.out_entries[15] ),
    .A2(_00692_),
    .B1(_00629_),
    .B2(_00727_),
    .C1(_00829_)
  );
  sg13g2_a22oi_1 _05606_ (
    .Y(_00831_),
    .A1(_00730_),
    .A2(\u_ranker.list[15] ),
    .B1(_00689_),
    .B2(_00691_)
  );
  sg13g2_a21oi_1 _05607_ (
    .Y(_00832_),
    .A1(_00831_),
    .A2(_00830_),
    .B1(_00500_)
  );
  sg13g2_a21o_1 _05608_ (
    .X(_00833_),
    .A1(_00828_),
    .A2(_00735_),
    .B1(_00832_)
  );
  sg13g2_buf_1 _05609_ (
    .X(_00834_),
    .A(_00660_)
  );
  sg13g2_buf_1 _05610_ (
    .X(_00835_),
    .A(_00661_)
  );
  sg13g2_buf_1 _05611_ (
    .X(_00836_),
    .A(_00514_)
  );
  sg13g2_buf_2 _05612_ (
    .X(_00837_),
    .A(\u_ranker.u_presort.out_entries[24] )
  );
  sg13g2_buf_2 _05613_ (
    .X(_00838_),
    .A(\u_ranker.u_presort.out_entries[25] )
  );
  sg13g2_buf_1 _05614_ (
    .X(_00839_),
    .A(_00515_)
  );
  sg13g2_inv_1 _05615_ (
    .Y(_00840_),
    .A(\u_ranker.list[37] )
  );
  sg13g2_nand2_1 _05616_ (
    .Y(_00841_),
    .A(_00840_),
    .B(\u_ranker.u_presort.out_entries[21] )
  );
  sg13g2_a21oi_1 _05617_ (
    .Y(_00842_),
    .A1(_00305_),
    .A2(_00516_),
    .B1(_00841_)
  );
  sg13g2_a221oi_1 _05618_ (
    .Y(_00843_),
    .A1(_00671_),
    .A2(\u_ranker.u_presort.out_entries[23] ),
    .B1(_00304_),
    .B2(\u_ranker.u_presort.out_entries[22] ),
    .C1(_00842_)
  );
  sg13g2_a221oi_1 _05619_ (
    .Y(_00844_),
    .A1(_00672_),
    .A2(_00839_),
    .B1(_00670_),
    .B2(_00836_),
    .C1(_00843_)
  );
  sg13g2_a221oi_1 _05620_ (
    .Y(_00845_),
    .A1(_00665_),
    .A2(_00837_),
    .B1(_00668_),
    .B2(_00838_),
    .C1(_00844_)
  );
  sg13g2_a221oi_1 _05621_ (
    .Y(_00846_),
    .A1(\u_ranker.list[41] ),
    .A2(_00644_),
    .B1(_00794_),
    .B2(_00645_),
    .C1(_00845_)
  );
  sg13g2_a221oi_1 _05622_ (
    .Y(_00847_),
    .A1(_00663_),
    .A2(\u_ranker.u_presort.out_entries[26] ),
    .B1(_00664_),
    .B2(_00643_),
    .C1(_00846_)
  );
  sg13g2_a221oi_1 _05623_ (
    .Y(_00848_),
    .A1(\u_ranker.list[43] ),
    .A2(_00642_),
    .B1(\u_ranker.list[44] ),
    .B2(_00511_),
    .C1(_00847_)
  );
  sg13g2_a221oi_1 _05624_ (
    .Y(_00849_),
    .A1(_00835_),
    .A2(\u_ranker.u_presort.out_entries[29] ),
    .B1(_00662_),
    .B2(\u_ranker.u_presort.out_entries[28] ),
    .C1(_00848_)
  );
  sg13g2_a221oi_1 _05625_ (
    .Y(_00850_),
    .A1(\u_ranker.list[45] ),
    .A2(_00506_),
    .B1(_00684_),
    .B2(_00508_),
    .C1(_00849_)
  );
  sg13g2_a221oi_1 _05626_ (
    .Y(_00851_),
    .A1(_00687_),
    .A2(_00635_),
    .B1(_00660_),
    .B2(_00637_),
    .C1(_00850_)
  );
  sg13g2_a21oi_1 _05627_ (
    .Y(_00852_),
    .A1(_00689_),
    .A2(_00634_),
    .B1(_00851_)
  );
  sg13g2_nor2_1 _05628_ (
    .Y(_00853_),
    .A(_00691_),
    .B(_00852_)
  );
  sg13g2_buf_2 _05629_ (
    .X(_00854_),
    .A(_00853_)
  );
  sg13g2_nand2_1 _05630_ (
    .Y(_00855_),
    .A(_00552_),
    .B(_00396_)
  );
  sg13g2_a21oi_1 _05631_ (
    .Y(_00856_),
    .A1(_00551_),
    .A2(_00394_),
    .B1(_00855_)
  );
  sg13g2_a221oi_1 _05632_ (
    .Y(_00857_),
    .A1(_00548_),
    .A2(\u_ranker.u_presort.out_entries[39] ),
    .B1(_00550_),
    .B2(\u_ranker.u_presort.out_entries[38] ),
    .C1(_00856_)
  );
  sg13g2_a221oi_1 _05633_ (
    .Y(_00858_),
    .A1(_00547_),
    .A2(_00389_),
    .B1(_00549_),
    .B2(_00391_),
    .C1(_00857_)
  );
  sg13g2_a221oi_1 _05634_ (
    .Y(_00859_),
    .A1(_00545_),
    .A2(\u_ranker.u_presort.out_entries[40] ),
    .B1(_00546_),
    .B2(\u_ranker.u_presort.out_entries[41] ),
    .C1(_00858_)
  );
  sg13g2_a221oi_1 _05635_ (
    .Y(_00860_),
    .A1(_00605_),
    .A2(_00385_),
    .B1(_00543_),
    .B2(_00386_),
    .C1(_00859_)
  );
  sg13g2_a221oi_1 _05636_ (
    .Y(_00861_),
    .A1(_00541_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00542_),
    .B2(\u_ranker.u_presort.out_entries[43] ),
    .C1(_00860_)
  );
  sg13g2_a221oi_1 _05637_ (
    .Y(_00862_),
    .A1(_00641_),
    .A2(_00383_),
    .B1(_00800_),
    .B2(_00381_),
    .C1(_00861_)
  );
  sg13g2_a221oi_1 _05638_ (
    .Y(_00863_),
    .A1(_00540_),
    .A2(_00378_),
    .B1(_00561_),
    .B2(_00808_),
    .C1(_00862_)
  );
  sg13g2_a221oi_1 _05639_ (
    .Y(_00864_),
    .A1(\u_ranker.list[29] ),
    .A2(_00376_),
    .B1(_00639_),
    .B2(_00369_),
    .C1(_00863_)
  );
  sg13g2_a221oi_1 _05640_ (
    .Y(_00865_),
    .A1(_00633_),
    .A2(\u_ranker.u_presort.out_entries[47] ),
    .B1(_00636_),
    .B2(\u_ranker.u_presort.out_entries[46] ),
    .C1(_00864_)
  );
  sg13g2_a21oi_1 _05641_ (
    .Y(_00866_),
    .A1(\u_ranker.list[31] ),
    .A2(_00372_),
    .B1(_00865_)
  );
  sg13g2_nor2_1 _05642_ (
    .Y(_00867_),
    .A(_00657_),
    .B(_00866_)
  );
  sg13g2_buf_2 _05643_ (
    .X(_00868_),
    .A(_00867_)
  );
  sg13g2_buf_2 _05644_ (
    .X(_00869_),
    .A(_00853_)
  );
  sg13g2_buf_2 _05645_ (
    .X(_00870_),
    .A(_00867_)
  );
  sg13g2_a22oi_1 _05646_ (
    .Y(_00871_),
    .A1(_00869_),
    .A2(\u_ranker.list[32] ),
    .B1(\u_ranker.list[16] ),
    .B2(_00870_)
  );
  sg13g2_buf_1 _05647_ (
    .X(_00872_),
    .A(\u_ranker.list[61] )
  );
  sg13g2_nand2_1 _05648_ (
    .Y(_00873_),
    .A(_00420_),
    .B(\u_ranker.u_presort.out_entries[5] )
  );
  sg13g2_a21oi_1 _05649_ (
    .Y(_00874_),
    .A1(_00315_),
    .A2(_00443_),
    .B1(_00873_)
  );
  sg13g2_a221oi_1 _05650_ (
    .Y(_00875_),
    .A1(_00317_),
    .A2(_00440_),
    .B1(_00314_),
    .B2(_00479_),
    .C1(_00874_)
  );
  sg13g2_a221oi_1 _05651_ (
    .Y(_00876_),
    .A1(_00321_),
    .A2(_00437_),
    .B1(_00318_),
    .B2(_00438_),
    .C1(_00875_)
  );
  sg13g2_a221oi_1 _05652_ (
    .Y(_00877_),
    .A1(_00320_),
    .A2(_00667_),
    .B1(_00323_),
    .B2(_00669_),
    .C1(_00876_)
  );
  sg13g2_a221oi_1 _05653_ (
    .Y(_00878_),
    .A1(_00324_),
    .A2(_00368_),
    .B1(_00327_),
    .B2(_00544_),
    .C1(_00877_)
  );
  sg13g2_a221oi_1 _05654_ (
    .Y(_00879_),
    .A1(_00326_),
    .A2(_00364_),
    .B1(_00418_),
    .B2(_00367_),
    .C1(_00878_)
  );
  sg13g2_a221oi_1 _05655_ (
    .Y(_00880_),
    .A1(\u_ranker.list[59] ),
    .A2(_00366_),
    .B1(\u_ranker.list[60] ),
    .B2(_00360_),
    .C1(_00879_)
  );
  sg13g2_a221oi_1 _05656_ (
    .Y(_00881_),
    .A1(_00415_),
    .A2(\u_ranker.u_presort.out_entries[12] ),
    .B1(_00414_),
    .B2(\u_ranker.u_presort.out_entries[13] ),
    .C1(_00880_)
  );
  sg13g2_a221oi_1 _05657_ (
    .Y(_00882_),
    .A1(_00872_),
    .A2(_00352_),
    .B1(\u_ranker.list[62] ),
    .B2(_00538_),
    .C1(_00881_)
  );
  sg13g2_a221oi_1 _05658_ (
    .Y(_00883_),
    .A1(_00410_),
    .A2(_00537_),
    .B1(_00411_),
    .B2(_00534_),
    .C1(_00882_)
  );
  sg13g2_a21oi_1 _05659_ (
    .Y(_00884_),
    .A1(\u_ranker.list[63] ),
    .A2(_00456_),
    .B1(_00883_)
  );
  sg13g2_nand2_1 _05660_ (
    .Y(_00885_),
    .A(_00884_),
    .B(_00691_)
  );
  sg13g2_inv_1 _05661_ (
    .Y(_00886_),
    .A(_00885_)
  );
  sg13g2_nand2_1 _05662_ (
    .Y(_00887_),
    .A(_00657_),
    .B(_00852_)
  );
  sg13g2_inv_1 _05663_ (
    .Y(_00888_),
    .A(_00887_)
  );
  sg13g2_a22oi_1 _05664_ (
    .Y(_00889_),
    .A1(_00537_),
    .A2(_00886_),
    .B1(\u_ranker.u_presort.out_entries[30] ),
    .B2(_00888_)
  );
  sg13g2_a22oi_1 _05665_ (
    .Y(_00890_),
    .A1(_00867_),
    .A2(\u_ranker.list[30] ),
    .B1(\u_ranker.list[46] ),
    .B2(_00853_)
  );
  sg13g2_inv_1 _05666_ (
    .Y(_00891_),
    .A(_00884_)
  );
  sg13g2_inv_1 _05667_ (
    .Y(_00892_),
    .A(\u_ranker.u_presort.out_entries[63] )
  );
  sg13g2_inv_1 _05668_ (
    .Y(_00893_),
    .A(\u_ranker.u_presort.out_entries[62] )
  );
  sg13g2_inv_1 _05669_ (
    .Y(_00894_),
    .A(_00893_)
  );
  sg13g2_inv_1 _05670_ (
    .Y(_00895_),
    .A(_00892_)
  );
  sg13g2_inv_1 _05671_ (
    .Y(_00896_),
    .A(\u_ranker.u_presort.out_entries[61] )
  );
  sg13g2_inv_1 _05672_ (
    .Y(_00897_),
    .A(_00896_)
  );
  sg13g2_inv_1 _05673_ (
    .Y(_00898_),
    .A(\u_ranker.u_presort.out_entries[60] )
  );
  sg13g2_inv_1 _05674_ (
    .Y(_00899_),
    .A(_00898_)
  );
  sg13g2_inv_1 _05675_ (
    .Y(_00900_),
    .A(\u_ranker.u_presort.out_entries[59] )
  );
  sg13g2_inv_1 _05676_ (
    .Y(_00901_),
    .A(\u_ranker.u_presort.out_entries[58] )
  );
  sg13g2_inv_1 _05677_ (
    .Y(_00902_),
    .A(_00901_)
  );
  sg13g2_inv_1 _05678_ (
    .Y(_00903_),
    .A(_00900_)
  );
  sg13g2_inv_2 _05679_ (
    .Y(_00904_),
    .A(\u_ranker.u_presort.out_entries[57] )
  );
  sg13g2_inv_1 _05680_ (
    .Y(_00905_),
    .A(\u_ranker.u_presort.out_entries[56] )
  );
  sg13g2_inv_1 _05681_ (
    .Y(_00906_),
    .A(_00905_)
  );
  sg13g2_inv_1 _05682_ (
    .Y(_00907_),
    .A(\u_ranker.u_presort.out_entries[55] )
  );
  sg13g2_inv_1 _05683_ (
    .Y(_00908_),
    .A(_00907_)
  );
  sg13g2_inv_1 _05684_ (
    .Y(_00909_),
    .A(\u_ranker.u_presort.out_entries[54] )
  );
  sg13g2_inv_1 _05685_ (
    .Y(_00910_),
    .A(_00909_)
  );
  sg13g2_nand2_1 _05686_ (
    .Y(_00911_),
    .A(_00444_),
    .B(\u_ranker.u_presort.out_entries[53] )
  );
  sg13g2_a21oi_1 _05687_ (
    .Y(_00912_),
    .A1(_00442_),
    .A2(_00909_),
    .B1(_00911_)
  );
  sg13g2_a221oi_1 _05688_ (
    .Y(_00913_),
    .A1(_00439_),
    .A2(_00908_),
    .B1(_00441_),
    .B2(_00910_),
    .C1(_00912_)
  );
  sg13g2_a221oi_1 _05689_ (
    .Y(_00914_),
    .A1(\u_ranker.list[8] ),
    .A2(_00905_),
    .B1(\u_ranker.list[7] ),
    .B2(_00907_),
    .C1(_00913_)
  );
  sg13g2_a221oi_1 _05690_ (
    .Y(_00915_),
    .A1(_00435_),
    .A2(\u_ranker.u_presort.out_entries[57] ),
    .B1(_00436_),
    .B2(_00906_),
    .C1(_00914_)
  );
  sg13g2_a221oi_1 _05691_ (
    .Y(_00916_),
    .A1(\u_ranker.list[9] ),
    .A2(_00904_),
    .B1(\u_ranker.list[10] ),
    .B2(_00901_),
    .C1(_00915_)
  );
  sg13g2_a221oi_1 _05692_ (
    .Y(_00917_),
    .A1(_00362_),
    .A2(_00902_),
    .B1(_00365_),
    .B2(_00903_),
    .C1(_00916_)
  );
  sg13g2_a221oi_1 _05693_ (
    .Y(_00918_),
    .A1(_00698_),
    .A2(_00900_),
    .B1(_00510_),
    .B2(_00898_),
    .C1(_00917_)
  );
  sg13g2_a221oi_1 _05694_ (
    .Y(_00919_),
    .A1(_00357_),
    .A2(_00897_),
    .B1(_00354_),
    .B2(_00899_),
    .C1(_00918_)
  );
  sg13g2_a221oi_1 _05695_ (
    .Y(_00920_),
    .A1(\u_ranker.list[13] ),
    .A2(_00896_),
    .B1(_00507_),
    .B2(_00893_),
    .C1(_00919_)
  );
  sg13g2_a221oi_1 _05696_ (
    .Y(_00921_),
    .A1(_00348_),
    .A2(_00894_),
    .B1(_00351_),
    .B2(_00895_),
    .C1(_00920_)
  );
  sg13g2_a21oi_1 _05697_ (
    .Y(_00922_),
    .A1(_00892_),
    .A2(\u_ranker.list[15] ),
    .B1(_00921_)
  );
  sg13g2_nor2_1 _05698_ (
    .Y(_00923_),
    .A(_00712_),
    .B(_00922_)
  );
  sg13g2_a22oi_1 _05699_ (
    .Y(_00924_),
    .A1(_00891_),
    .A2(\u_ranker.list[62] ),
    .B1(\u_ranker.list[14] ),
    .B2(_00923_)
  );
  sg13g2_nand2_1 _05700_ (
    .Y(_00925_),
    .A(_00712_),
    .B(_00866_)
  );
  sg13g2_inv_1 _05701_ (
    .Y(_00926_),
    .A(_00925_)
  );
  sg13g2_nand2b_1 _05702_ (
    .Y(_00927_),
    .A_N(_00369_),
    .B(_00926_)
  );
  sg13g2_nand4_1 _05703_ (
    .Y(_00928_),
    .A(_00889_),
    .B(_00890_),
    .C(_00924_),
    .D(_00927_)
  );
  sg13g2_inv_1 _05704_ (
    .Y(_00929_),
    .A(_00922_)
  );
  sg13g2_nand2_1 _05705_ (
    .Y(_00930_),
    .A(_00929_),
    .B(_00720_)
  );
  sg13g2_a22oi_1 _05706_ (
    .Y(_00931_),
    .A1(_00502_),
    .A2(_00928_),
    .B1(\u_ranker.u_presort.out_entries[62] ),
    .B2(_00930_)
  );
  sg13g2_buf_1 _05707_ (
    .X(_00932_),
    .A(_00888_)
  );
  sg13g2_buf_2 _05708_ (
    .X(_00933_),
    .A(_00932_)
  );
  sg13g2_buf_1 _05709_ (
    .X(_00934_),
    .A(_00886_)
  );
  sg13g2_buf_2 _05710_ (
    .X(_00935_),
    .A(_00934_)
  );
  sg13g2_a22oi_1 _05711_ (
    .Y(_00936_),
    .A1(_00933_),
    .A2(\u_ranker.u_presort.out_entries[16] ),
    .B1(\u_ranker.u_presort.out_entries[0] ),
    .B2(_00935_)
  );
  sg13g2_buf_2 _05712_ (
    .X(_00937_),
    .A(_00891_)
  );
  sg13g2_buf_2 _05713_ (
    .X(_00938_),
    .A(_00923_)
  );
  sg13g2_buf_2 _05714_ (
    .X(_00939_),
    .A(_00891_)
  );
  sg13g2_a22oi_1 _05715_ (
    .Y(_00940_),
    .A1(_00939_),
    .A2(\u_ranker.list[48] ),
    .B1(\u_ranker.list[0] ),
    .B2(_00938_)
  );
  sg13g2_buf_1 _05716_ (
    .X(_00941_),
    .A(_00926_)
  );
  sg13g2_buf_2 _05717_ (
    .X(_00942_),
    .A(_00941_)
  );
  sg13g2_nand2_1 _05718_ (
    .Y(_00943_),
    .A(_00942_),
    .B(\u_ranker.u_presort.out_entries[32] )
  );
  sg13g2_nand4_1 _05719_ (
    .Y(_00944_),
    .A(_00871_),
    .B(_00936_),
    .C(_00940_),
    .D(_00943_)
  );
  sg13g2_inv_1 _05720_ (
    .Y(_00945_),
    .A(_00758_)
  );
  sg13g2_a22oi_1 _05721_ (
    .Y(_00946_),
    .A1(_00944_),
    .A2(_00719_),
    .B1(\u_ranker.u_presort.out_entries[48] ),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05722_ (
    .Y(_00947_),
    .A(_00946_)
  );
  sg13g2_a22oi_1 _05723_ (
    .Y(_00948_),
    .A1(_00869_),
    .A2(\u_ranker.list[33] ),
    .B1(\u_ranker.list[17] ),
    .B2(_00870_)
  );
  sg13g2_a22oi_1 _05724_ (
    .Y(_00949_),
    .A1(_00888_),
    .A2(\u_ranker.u_presort.out_entries[17] ),
    .B1(\u_ranker.u_presort.out_entries[1] ),
    .B2(_00886_)
  );
  sg13g2_buf_2 _05725_ (
    .X(_00950_),
    .A(_00923_)
  );
  sg13g2_a22oi_1 _05726_ (
    .Y(_00951_),
    .A1(_00937_),
    .A2(\u_ranker.list[49] ),
    .B1(\u_ranker.list[1] ),
    .B2(_00950_)
  );
  sg13g2_nand2_1 _05727_ (
    .Y(_00952_),
    .A(_00926_),
    .B(\u_ranker.u_presort.out_entries[33] )
  );
  sg13g2_nand4_1 _05728_ (
    .Y(_00953_),
    .A(_00948_),
    .B(_00949_),
    .C(_00951_),
    .D(_00952_)
  );
  sg13g2_nand2_1 _05729_ (
    .Y(_00954_),
    .A(_00929_),
    .B(_00734_)
  );
  sg13g2_a22oi_1 _05730_ (
    .Y(_00955_),
    .A1(_00953_),
    .A2(_00734_),
    .B1(\u_ranker.u_presort.out_entries[49] ),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05731_ (
    .Y(_00956_),
    .A(_00955_)
  );
  sg13g2_a22oi_1 _05732_ (
    .Y(_00957_),
    .A1(_00869_),
    .A2(\u_ranker.list[34] ),
    .B1(\u_ranker.list[18] ),
    .B2(_00870_)
  );
  sg13g2_a22oi_1 _05733_ (
    .Y(_00958_),
    .A1(_00888_),
    .A2(\u_ranker.u_presort.out_entries[18] ),
    .B1(\u_ranker.u_presort.out_entries[2] ),
    .B2(_00886_)
  );
  sg13g2_a22oi_1 _05734_ (
    .Y(_00959_),
    .A1(_00937_),
    .A2(\u_ranker.list[50] ),
    .B1(\u_ranker.list[2] ),
    .B2(_00950_)
  );
  sg13g2_nand2_1 _05735_ (
    .Y(_00960_),
    .A(_00926_),
    .B(\u_ranker.u_presort.out_entries[34] )
  );
  sg13g2_nand4_1 _05736_ (
    .Y(_00961_),
    .A(_00957_),
    .B(_00958_),
    .C(_00959_),
    .D(_00960_)
  );
  sg13g2_a22oi_1 _05737_ (
    .Y(_00962_),
    .A1(_00961_),
    .A2(_00569_),
    .B1(\u_ranker.u_presort.out_entries[50] ),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05738_ (
    .Y(_00963_),
    .A(_00962_)
  );
  sg13g2_a22oi_1 _05739_ (
    .Y(_00964_),
    .A1(_00869_),
    .A2(\u_ranker.list[35] ),
    .B1(\u_ranker.list[19] ),
    .B2(_00870_)
  );
  sg13g2_a22oi_1 _05740_ (
    .Y(_00965_),
    .A1(_00888_),
    .A2(\u_ranker.u_presort.out_entries[19] ),
    .B1(\u_ranker.u_presort.out_entries[3] ),
    .B2(_00886_)
  );
  sg13g2_a22oi_1 _05741_ (
    .Y(_00966_),
    .A1(_00891_),
    .A2(\u_ranker.list[51] ),
    .B1(\u_ranker.list[3] ),
    .B2(_00950_)
  );
  sg13g2_nand2_1 _05742_ (
    .Y(_00967_),
    .A(_00926_),
    .B(\u_ranker.u_presort.out_entries[35] )
  );
  sg13g2_nand4_1 _05743_ (
    .Y(_00968_),
    .A(_00964_),
    .B(_00965_),
    .C(_00966_),
    .D(_00967_)
  );
  sg13g2_a22oi_1 _05744_ (
    .Y(_00969_),
    .A1(_00968_),
    .A2(_00569_),
    .B1(\u_ranker.u_presort.out_entries[51] ),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05745_ (
    .Y(_00970_),
    .A(_00969_)
  );
  sg13g2_a22oi_1 _05746_ (
    .Y(_00971_),
    .A1(_00869_),
    .A2(\u_ranker.list[36] ),
    .B1(\u_ranker.list[20] ),
    .B2(_00870_)
  );
  sg13g2_a22oi_1 _05747_ (
    .Y(_00972_),
    .A1(_00933_),
    .A2(\u_ranker.u_presort.out_entries[20] ),
    .B1(\u_ranker.u_presort.out_entries[4] ),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05748_ (
    .Y(_00973_),
    .A1(_00937_),
    .A2(\u_ranker.list[52] ),
    .B1(\u_ranker.list[4] ),
    .B2(_00950_)
  );
  sg13g2_nand2_1 _05749_ (
    .Y(_00974_),
    .A(_00942_),
    .B(\u_ranker.u_presort.out_entries[36] )
  );
  sg13g2_nand4_1 _05750_ (
    .Y(_00975_),
    .A(_00971_),
    .B(_00972_),
    .C(_00973_),
    .D(_00974_)
  );
  sg13g2_a22oi_1 _05751_ (
    .Y(_00976_),
    .A1(_00975_),
    .A2(_00719_),
    .B1(\u_ranker.u_presort.out_entries[52] ),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05752_ (
    .Y(_00977_),
    .A(_00976_)
  );
  sg13g2_a22oi_1 _05753_ (
    .Y(_00978_),
    .A1(_00854_),
    .A2(\u_ranker.list[37] ),
    .B1(\u_ranker.list[21] ),
    .B2(_00868_)
  );
  sg13g2_a22oi_1 _05754_ (
    .Y(_00979_),
    .A1(_00935_),
    .A2(\u_ranker.u_presort.out_entries[5] ),
    .B1(\u_ranker.u_presort.out_entries[21] ),
    .B2(_00933_)
  );
  sg13g2_a22oi_1 _05755_ (
    .Y(_00980_),
    .A1(_00939_),
    .A2(\u_ranker.list[53] ),
    .B1(\u_ranker.list[5] ),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05756_ (
    .Y(_00981_),
    .A(_00942_),
    .B(\u_ranker.u_presort.out_entries[37] )
  );
  sg13g2_nand4_1 _05757_ (
    .Y(_00982_),
    .A(_00978_),
    .B(_00979_),
    .C(_00980_),
    .D(_00981_)
  );
  sg13g2_a22oi_1 _05758_ (
    .Y(_00983_),
    .A1(_00982_),
    .A2(_00345_),
    .B1(\u_ranker.u_presort.out_entries[53] ),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05759_ (
    .Y(_00984_),
    .A(_00983_)
  );
  sg13g2_buf_2 _05760_ (
    .X(_00985_),
    .A(\u_ranker.u_presort.out_entries[22] )
  );
  sg13g2_a22oi_1 _05761_ (
    .Y(_00986_),
    .A1(_00933_),
    .A2(_00985_),
    .B1(_00479_),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05762_ (
    .Y(_00987_),
    .A1(_00868_),
    .A2(\u_ranker.list[22] ),
    .B1(_00305_),
    .B2(_00854_)
  );
  sg13g2_a22oi_1 _05763_ (
    .Y(_00988_),
    .A1(_00939_),
    .A2(_00315_),
    .B1(\u_ranker.list[6] ),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05764_ (
    .Y(_00989_),
    .A(_00942_),
    .B(_00767_)
  );
  sg13g2_nand4_1 _05765_ (
    .Y(_00990_),
    .A(_00986_),
    .B(_00987_),
    .C(_00988_),
    .D(_00989_)
  );
  sg13g2_a22oi_1 _05766_ (
    .Y(_00991_),
    .A1(_00990_),
    .A2(_00345_),
    .B1(_00910_),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05767_ (
    .Y(_00992_),
    .A(_00991_)
  );
  sg13g2_buf_2 _05768_ (
    .X(_00993_),
    .A(\u_ranker.u_presort.out_entries[23] )
  );
  sg13g2_a22oi_1 _05769_ (
    .Y(_00994_),
    .A1(_00933_),
    .A2(_00993_),
    .B1(\u_ranker.u_presort.out_entries[7] ),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05770_ (
    .Y(_00995_),
    .A1(_00868_),
    .A2(\u_ranker.list[23] ),
    .B1(\u_ranker.list[39] ),
    .B2(_00854_)
  );
  sg13g2_a22oi_1 _05771_ (
    .Y(_00996_),
    .A1(_00939_),
    .A2(_00318_),
    .B1(_00699_),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05772_ (
    .Y(_00997_),
    .A(_00942_),
    .B(_00773_)
  );
  sg13g2_nand4_1 _05773_ (
    .Y(_00998_),
    .A(_00994_),
    .B(_00995_),
    .C(_00996_),
    .D(_00997_)
  );
  sg13g2_a22oi_1 _05774_ (
    .Y(_00999_),
    .A1(_00998_),
    .A2(_00719_),
    .B1(_00908_),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05775_ (
    .Y(_01000_),
    .A(_00999_)
  );
  sg13g2_a22oi_1 _05776_ (
    .Y(_01001_),
    .A1(_00933_),
    .A2(\u_ranker.u_presort.out_entries[24] ),
    .B1(\u_ranker.u_presort.out_entries[8] ),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05777_ (
    .Y(_01002_),
    .A1(_00868_),
    .A2(\u_ranker.list[24] ),
    .B1(\u_ranker.list[40] ),
    .B2(_00854_)
  );
  sg13g2_a22oi_1 _05778_ (
    .Y(_01003_),
    .A1(_00939_),
    .A2(_00321_),
    .B1(_00700_),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05779_ (
    .Y(_01004_),
    .A(_00942_),
    .B(\u_ranker.u_presort.out_entries[40] )
  );
  sg13g2_nand4_1 _05780_ (
    .Y(_01005_),
    .A(_01001_),
    .B(_01002_),
    .C(_01003_),
    .D(_01004_)
  );
  sg13g2_a22oi_1 _05781_ (
    .Y(_01006_),
    .A1(_01005_),
    .A2(_00720_),
    .B1(_00906_),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05782_ (
    .Y(_01007_),
    .A(_01006_)
  );
  sg13g2_a22oi_1 _05783_ (
    .Y(_01008_),
    .A1(_00933_),
    .A2(_00838_),
    .B1(_00669_),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05784_ (
    .Y(_01009_),
    .A1(_00868_),
    .A2(_00605_),
    .B1(_00787_),
    .B2(_00854_)
  );
  sg13g2_a22oi_1 _05785_ (
    .Y(_01010_),
    .A1(_00939_),
    .A2(_00324_),
    .B1(\u_ranker.list[9] ),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05786_ (
    .Y(_01011_),
    .A(_00942_),
    .B(_00419_)
  );
  sg13g2_nand4_1 _05787_ (
    .Y(_01012_),
    .A(_01008_),
    .B(_01009_),
    .C(_01010_),
    .D(_01011_)
  );
  sg13g2_a22oi_1 _05788_ (
    .Y(_01013_),
    .A1(_01012_),
    .A2(_00719_),
    .B1(\u_ranker.u_presort.out_entries[57] ),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05789_ (
    .Y(_01014_),
    .A(_01013_)
  );
  sg13g2_a22oi_1 _05790_ (
    .Y(_01015_),
    .A1(_00933_),
    .A2(_00610_),
    .B1(\u_ranker.u_presort.out_entries[10] ),
    .B2(_00935_)
  );
  sg13g2_a22oi_1 _05791_ (
    .Y(_01016_),
    .A1(_00868_),
    .A2(_00543_),
    .B1(\u_ranker.list[42] ),
    .B2(_00854_)
  );
  sg13g2_a22oi_1 _05792_ (
    .Y(_01017_),
    .A1(_00939_),
    .A2(_00327_),
    .B1(\u_ranker.list[10] ),
    .B2(_00938_)
  );
  sg13g2_nand2_1 _05793_ (
    .Y(_01018_),
    .A(_00942_),
    .B(_00791_)
  );
  sg13g2_nand4_1 _05794_ (
    .Y(_01019_),
    .A(_01015_),
    .B(_01016_),
    .C(_01017_),
    .D(_01018_)
  );
  sg13g2_a22oi_1 _05795_ (
    .Y(_01020_),
    .A1(_01019_),
    .A2(_00720_),
    .B1(_00902_),
    .B2(_00930_)
  );
  sg13g2_inv_1 _05796_ (
    .Y(_01021_),
    .A(_01020_)
  );
  sg13g2_a22oi_1 _05797_ (
    .Y(_01022_),
    .A1(_00888_),
    .A2(\u_ranker.u_presort.out_entries[27] ),
    .B1(\u_ranker.u_presort.out_entries[11] ),
    .B2(_00886_)
  );
  sg13g2_a22oi_1 _05798_ (
    .Y(_01023_),
    .A1(_00870_),
    .A2(_00800_),
    .B1(_00804_),
    .B2(_00869_)
  );
  sg13g2_a22oi_1 _05799_ (
    .Y(_01024_),
    .A1(_00937_),
    .A2(_00416_),
    .B1(_00698_),
    .B2(_00950_)
  );
  sg13g2_nand2_1 _05800_ (
    .Y(_01025_),
    .A(_00926_),
    .B(_00799_)
  );
  sg13g2_nand4_1 _05801_ (
    .Y(_01026_),
    .A(_01022_),
    .B(_01023_),
    .C(_01024_),
    .D(_01025_)
  );
  sg13g2_a22oi_1 _05802_ (
    .Y(_01027_),
    .A1(_01026_),
    .A2(_00719_),
    .B1(_00903_),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05803_ (
    .Y(_01028_),
    .A(_01027_)
  );
  sg13g2_a22oi_1 _05804_ (
    .Y(_01029_),
    .A1(_00888_),
    .A2(_00619_),
    .B1(_00356_),
    .B2(_00886_)
  );
  sg13g2_a22oi_1 _05805_ (
    .Y(_01030_),
    .A1(_00870_),
    .A2(_00641_),
    .B1(_00811_),
    .B2(_00869_)
  );
  sg13g2_buf_1 _05806_ (
    .X(_01031_),
    .A(\u_ranker.list[60] )
  );
  sg13g2_a22oi_1 _05807_ (
    .Y(_01032_),
    .A1(_00950_),
    .A2(\u_ranker.list[12] ),
    .B1(_01031_),
    .B2(_00937_)
  );
  sg13g2_nand2_1 _05808_ (
    .Y(_01033_),
    .A(_00926_),
    .B(_00808_)
  );
  sg13g2_nand4_1 _05809_ (
    .Y(_01034_),
    .A(_01029_),
    .B(_01030_),
    .C(_01032_),
    .D(_01033_)
  );
  sg13g2_a22oi_1 _05810_ (
    .Y(_01035_),
    .A1(_01034_),
    .A2(_00345_),
    .B1(_00899_),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05811_ (
    .Y(_01036_),
    .A(_01035_)
  );
  sg13g2_a22oi_1 _05812_ (
    .Y(_01037_),
    .A1(_00359_),
    .A2(_00886_),
    .B1(_00888_),
    .B2(_00640_)
  );
  sg13g2_a22oi_1 _05813_ (
    .Y(_01038_),
    .A1(_00867_),
    .A2(_00816_),
    .B1(\u_ranker.list[45] ),
    .B2(_00853_)
  );
  sg13g2_a22oi_1 _05814_ (
    .Y(_01039_),
    .A1(_00891_),
    .A2(\u_ranker.list[61] ),
    .B1(_00495_),
    .B2(_00923_)
  );
  sg13g2_nand2_1 _05815_ (
    .Y(_01040_),
    .A(_00926_),
    .B(_00378_)
  );
  sg13g2_nand4_1 _05816_ (
    .Y(_01041_),
    .A(_01037_),
    .B(_01038_),
    .C(_01039_),
    .D(_01040_)
  );
  sg13g2_a22oi_1 _05817_ (
    .Y(_01042_),
    .A1(_01041_),
    .A2(_00569_),
    .B1(_00897_),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05818_ (
    .Y(_01043_),
    .A(_01042_)
  );
  sg13g2_inv_1 _05819_ (
    .Y(_01044_),
    .A(_00931_)
  );
  sg13g2_a22oi_1 _05820_ (
    .Y(_01045_),
    .A1(\u_ranker.u_presort.out_entries[15] ),
    .A2(_00934_),
    .B1(\u_ranker.u_presort.out_entries[31] ),
    .B2(_00932_)
  );
  sg13g2_a22oi_1 _05821_ (
    .Y(_01046_),
    .A1(_00867_),
    .A2(_00629_),
    .B1(_00689_),
    .B2(_00853_)
  );
  sg13g2_a22oi_1 _05822_ (
    .Y(_01047_),
    .A1(_00923_),
    .A2(\u_ranker.list[15] ),
    .B1(\u_ranker.list[63] ),
    .B2(_00891_)
  );
  sg13g2_nand2_1 _05823_ (
    .Y(_01048_),
    .A(_00941_),
    .B(_00828_)
  );
  sg13g2_nand4_1 _05824_ (
    .Y(_01049_),
    .A(_01045_),
    .B(_01046_),
    .C(_01047_),
    .D(_01048_)
  );
  sg13g2_a22oi_1 _05825_ (
    .Y(_01050_),
    .A1(_01049_),
    .A2(_00569_),
    .B1(\u_ranker.u_presort.out_entries[63] ),
    .B2(_00954_)
  );
  sg13g2_inv_1 _05826_ (
    .Y(_01051_),
    .A(_01050_)
  );
  sg13g2_buf_2 _05827_ (
    .X(_01052_),
    .A(_00922_)
  );
  sg13g2_nor2_1 _05828_ (
    .Y(_01053_),
    .A(\u_ranker.u_presort.out_entries[6] ),
    .B(_00393_)
  );
  sg13g2_nor3_1 _05829_ (
    .Y(_01054_),
    .A(\u_ranker.list[69] ),
    .B(_00591_),
    .C(_01053_)
  );
  sg13g2_a221oi_1 _05830_ (
    .Y(_01055_),
    .A1(_00392_),
    .A2(_00440_),
    .B1(_00393_),
    .B2(\u_ranker.u_presort.out_entries[6] ),
    .C1(_01054_)
  );
  sg13g2_a221oi_1 _05831_ (
    .Y(_01056_),
    .A1(_00438_),
    .A2(\u_ranker.list[71] ),
    .B1(_00666_),
    .B2(\u_ranker.list[72] ),
    .C1(_01055_)
  );
  sg13g2_a221oi_1 _05832_ (
    .Y(_01057_),
    .A1(_00388_),
    .A2(_00667_),
    .B1(_00387_),
    .B2(_00669_),
    .C1(_01056_)
  );
  sg13g2_a221oi_1 _05833_ (
    .Y(_01058_),
    .A1(_00544_),
    .A2(\u_ranker.list[74] ),
    .B1(_00604_),
    .B2(\u_ranker.list[73] ),
    .C1(_01057_)
  );
  sg13g2_a221oi_1 _05834_ (
    .Y(_01059_),
    .A1(_00384_),
    .A2(_00364_),
    .B1(_00379_),
    .B2(_00367_),
    .C1(_01058_)
  );
  sg13g2_a221oi_1 _05835_ (
    .Y(_01060_),
    .A1(_00380_),
    .A2(_00361_),
    .B1(_00355_),
    .B2(_00382_),
    .C1(_01059_)
  );
  sg13g2_a221oi_1 _05836_ (
    .Y(_01061_),
    .A1(_00374_),
    .A2(_00359_),
    .B1(_00377_),
    .B2(_00356_),
    .C1(_01060_)
  );
  sg13g2_a221oi_1 _05837_ (
    .Y(_01062_),
    .A1(_00375_),
    .A2(_00352_),
    .B1(\u_ranker.list[78] ),
    .B2(_00353_),
    .C1(_01061_)
  );
  sg13g2_a221oi_1 _05838_ (
    .Y(_01063_),
    .A1(_00370_),
    .A2(_00534_),
    .B1(_00373_),
    .B2(_00537_),
    .C1(_01062_)
  );
  sg13g2_a21oi_1 _05839_ (
    .Y(_01064_),
    .A1(_00371_),
    .A2(_00456_),
    .B1(_01063_)
  );
  sg13g2_inv_1 _05840_ (
    .Y(_01065_),
    .A(_01064_)
  );
  sg13g2_nand2_1 _05841_ (
    .Y(_01066_),
    .A(_00552_),
    .B(\u_ranker.u_presort.out_entries[53] )
  );
  sg13g2_a21oi_1 _05842_ (
    .Y(_01067_),
    .A1(_00551_),
    .A2(_00909_),
    .B1(_01066_)
  );
  sg13g2_a221oi_1 _05843_ (
    .Y(_01068_),
    .A1(_00548_),
    .A2(_00908_),
    .B1(_00550_),
    .B2(_00910_),
    .C1(_01067_)
  );
  sg13g2_a221oi_1 _05844_ (
    .Y(_01069_),
    .A1(_00547_),
    .A2(_00905_),
    .B1(_00549_),
    .B2(_00907_),
    .C1(_01068_)
  );
  sg13g2_a221oi_1 _05845_ (
    .Y(_01070_),
    .A1(_00545_),
    .A2(\u_ranker.u_presort.out_entries[56] ),
    .B1(_00546_),
    .B2(\u_ranker.u_presort.out_entries[57] ),
    .C1(_01069_)
  );
  sg13g2_a221oi_1 _05846_ (
    .Y(_01071_),
    .A1(\u_ranker.list[25] ),
    .A2(_00904_),
    .B1(_00543_),
    .B2(_00901_),
    .C1(_01070_)
  );
  sg13g2_a221oi_1 _05847_ (
    .Y(_01072_),
    .A1(_00541_),
    .A2(_00902_),
    .B1(_00542_),
    .B2(_00903_),
    .C1(_01071_)
  );
  sg13g2_a221oi_1 _05848_ (
    .Y(_01073_),
    .A1(_00800_),
    .A2(_00900_),
    .B1(_00641_),
    .B2(_00898_),
    .C1(_01072_)
  );
  sg13g2_a221oi_1 _05849_ (
    .Y(_01074_),
    .A1(_00540_),
    .A2(_00897_),
    .B1(_00561_),
    .B2(_00899_),
    .C1(_01073_)
  );
  sg13g2_a221oi_1 _05850_ (
    .Y(_01075_),
    .A1(\u_ranker.list[29] ),
    .A2(_00896_),
    .B1(_00639_),
    .B2(_00893_),
    .C1(_01074_)
  );
  sg13g2_a221oi_1 _05851_ (
    .Y(_01076_),
    .A1(_00633_),
    .A2(_00895_),
    .B1(_00636_),
    .B2(_00894_),
    .C1(_01075_)
  );
  sg13g2_a21oi_1 _05852_ (
    .Y(_01077_),
    .A1(_00892_),
    .A2(_00629_),
    .B1(_01076_)
  );
  sg13g2_inv_1 _05853_ (
    .Y(_01078_),
    .A(_01077_)
  );
  sg13g2_nand2_1 _05854_ (
    .Y(_01079_),
    .A(_01078_),
    .B(_00866_)
  );
  sg13g2_inv_1 _05855_ (
    .Y(_01080_),
    .A(_01079_)
  );
  sg13g2_and2_1 _05856_ (
    .X(_01081_),
    .A(_01080_),
    .B(\u_ranker.list[16] )
  );
  sg13g2_a221oi_1 _05857_ (
    .Y(_01082_),
    .A1(_01052_),
    .A2(\u_ranker.list[0] ),
    .B1(_01065_),
    .B2(\u_ranker.list[64] ),
    .C1(_01081_)
  );
  sg13g2_nand2_1 _05858_ (
    .Y(_01083_),
    .A(_00420_),
    .B(\u_ranker.u_presort.out_entries[21] )
  );
  sg13g2_a21oi_1 _05859_ (
    .Y(_01084_),
    .A1(_00315_),
    .A2(_00516_),
    .B1(_01083_)
  );
  sg13g2_a221oi_1 _05860_ (
    .Y(_01085_),
    .A1(_00317_),
    .A2(_00993_),
    .B1(_00314_),
    .B2(\u_ranker.u_presort.out_entries[22] ),
    .C1(_01084_)
  );
  sg13g2_a221oi_1 _05861_ (
    .Y(_01086_),
    .A1(_00318_),
    .A2(_00515_),
    .B1(\u_ranker.list[56] ),
    .B2(_00514_),
    .C1(_01085_)
  );
  sg13g2_a221oi_1 _05862_ (
    .Y(_01087_),
    .A1(_00320_),
    .A2(_00837_),
    .B1(_00323_),
    .B2(_00838_),
    .C1(_01086_)
  );
  sg13g2_a221oi_1 _05863_ (
    .Y(_01088_),
    .A1(_00324_),
    .A2(_00644_),
    .B1(_00327_),
    .B2(_00513_),
    .C1(_01087_)
  );
  sg13g2_a221oi_1 _05864_ (
    .Y(_01089_),
    .A1(_00326_),
    .A2(\u_ranker.u_presort.out_entries[26] ),
    .B1(_00418_),
    .B2(_00643_),
    .C1(_01088_)
  );
  sg13g2_a221oi_1 _05865_ (
    .Y(_01090_),
    .A1(\u_ranker.list[59] ),
    .A2(_00642_),
    .B1(\u_ranker.list[60] ),
    .B2(_00511_),
    .C1(_01089_)
  );
  sg13g2_a221oi_1 _05866_ (
    .Y(_01091_),
    .A1(_00414_),
    .A2(\u_ranker.u_presort.out_entries[29] ),
    .B1(_00415_),
    .B2(\u_ranker.u_presort.out_entries[28] ),
    .C1(_01090_)
  );
  sg13g2_a221oi_1 _05867_ (
    .Y(_01092_),
    .A1(_00872_),
    .A2(_00638_),
    .B1(\u_ranker.list[62] ),
    .B2(_00526_),
    .C1(_01091_)
  );
  sg13g2_a221oi_1 _05868_ (
    .Y(_01093_),
    .A1(_00410_),
    .A2(_00637_),
    .B1(_00411_),
    .B2(_00635_),
    .C1(_01092_)
  );
  sg13g2_a21oi_1 _05869_ (
    .Y(_01094_),
    .A1(_00409_),
    .A2(_00634_),
    .B1(_01093_)
  );
  sg13g2_nor2_1 _05870_ (
    .Y(_01095_),
    .A(_01094_),
    .B(_00891_)
  );
  sg13g2_buf_2 _05871_ (
    .X(_01096_),
    .A(_01095_)
  );
  sg13g2_nand2_1 _05872_ (
    .Y(_01097_),
    .A(_00840_),
    .B(_00396_)
  );
  sg13g2_a21oi_1 _05873_ (
    .Y(_01098_),
    .A1(_00305_),
    .A2(_00394_),
    .B1(_01097_)
  );
  sg13g2_a221oi_1 _05874_ (
    .Y(_01099_),
    .A1(_00671_),
    .A2(\u_ranker.u_presort.out_entries[39] ),
    .B1(_00304_),
    .B2(\u_ranker.u_presort.out_entries[38] ),
    .C1(_01098_)
  );
  sg13g2_a221oi_1 _05875_ (
    .Y(_01100_),
    .A1(_00672_),
    .A2(_00391_),
    .B1(_00670_),
    .B2(_00389_),
    .C1(_01099_)
  );
  sg13g2_a221oi_1 _05876_ (
    .Y(_01101_),
    .A1(_00665_),
    .A2(_00390_),
    .B1(_00668_),
    .B2(_00419_),
    .C1(_01100_)
  );
  sg13g2_a221oi_1 _05877_ (
    .Y(_01102_),
    .A1(\u_ranker.list[41] ),
    .A2(_00385_),
    .B1(_00794_),
    .B2(_00386_),
    .C1(_01101_)
  );
  sg13g2_a221oi_1 _05878_ (
    .Y(_01103_),
    .A1(_00663_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00664_),
    .B2(\u_ranker.u_presort.out_entries[43] ),
    .C1(_01102_)
  );
  sg13g2_a221oi_1 _05879_ (
    .Y(_01104_),
    .A1(\u_ranker.list[44] ),
    .A2(_00383_),
    .B1(_00804_),
    .B2(_00381_),
    .C1(_01103_)
  );
  sg13g2_a221oi_1 _05880_ (
    .Y(_01105_),
    .A1(_00835_),
    .A2(\u_ranker.u_presort.out_entries[45] ),
    .B1(_00662_),
    .B2(\u_ranker.u_presort.out_entries[44] ),
    .C1(_01104_)
  );
  sg13g2_a221oi_1 _05881_ (
    .Y(_01106_),
    .A1(_00684_),
    .A2(_00369_),
    .B1(\u_ranker.list[45] ),
    .B2(_00376_),
    .C1(_01105_)
  );
  sg13g2_a221oi_1 _05882_ (
    .Y(_01107_),
    .A1(_00687_),
    .A2(\u_ranker.u_presort.out_entries[47] ),
    .B1(_00660_),
    .B2(\u_ranker.u_presort.out_entries[46] ),
    .C1(_01106_)
  );
  sg13g2_a21oi_1 _05883_ (
    .Y(_01108_),
    .A1(_00689_),
    .A2(_00372_),
    .B1(_01107_)
  );
  sg13g2_nand2b_1 _05884_ (
    .Y(_01109_),
    .A_N(_01108_),
    .B(_00852_)
  );
  sg13g2_buf_2 _05885_ (
    .X(_01110_),
    .A(_01095_)
  );
  sg13g2_inv_1 _05886_ (
    .Y(_01111_),
    .A(_01109_)
  );
  sg13g2_a22oi_1 _05887_ (
    .Y(_01112_),
    .A1(_01110_),
    .A2(\u_ranker.list[48] ),
    .B1(\u_ranker.list[32] ),
    .B2(_01111_)
  );
  sg13g2_nand2b_1 _05888_ (
    .Y(_01113_),
    .A_N(_00852_),
    .B(_01094_)
  );
  sg13g2_inv_1 _05889_ (
    .Y(_01114_),
    .A(_01113_)
  );
  sg13g2_buf_2 _05890_ (
    .X(_01115_),
    .A(_01065_)
  );
  sg13g2_nor2_1 _05891_ (
    .Y(_01116_),
    .A(_01115_),
    .B(_00884_)
  );
  sg13g2_inv_1 _05892_ (
    .Y(_01117_),
    .A(_01116_)
  );
  sg13g2_buf_2 _05893_ (
    .X(_01118_),
    .A(_01116_)
  );
  sg13g2_a22oi_1 _05894_ (
    .Y(_01119_),
    .A1(_01114_),
    .A2(\u_ranker.u_presort.out_entries[16] ),
    .B1(\u_ranker.u_presort.out_entries[0] ),
    .B2(_01118_)
  );
  sg13g2_nand2b_1 _05895_ (
    .Y(_01120_),
    .A_N(_00866_),
    .B(_01108_)
  );
  sg13g2_nor2_1 _05896_ (
    .Y(_01121_),
    .A(_01078_),
    .B(_00922_)
  );
  sg13g2_buf_2 _05897_ (
    .X(_01122_),
    .A(_00922_)
  );
  sg13g2_nor2_1 _05898_ (
    .Y(_01123_),
    .A(_01078_),
    .B(_01122_)
  );
  sg13g2_inv_1 _05899_ (
    .Y(_01124_),
    .A(_01120_)
  );
  sg13g2_nor2_1 _05900_ (
    .Y(_01125_),
    .A(_01078_),
    .B(_01052_)
  );
  sg13g2_a22oi_1 _05901_ (
    .Y(_01126_),
    .A1(_01124_),
    .A2(\u_ranker.u_presort.out_entries[32] ),
    .B1(\u_ranker.u_presort.out_entries[48] ),
    .B2(_01125_)
  );
  sg13g2_nand4_1 _05902_ (
    .Y(_01127_),
    .A(_01082_),
    .B(_01112_),
    .C(_01119_),
    .D(_01126_)
  );
  sg13g2_and2_1 _05903_ (
    .X(_01128_),
    .A(_01127_),
    .B(_00720_)
  );
  sg13g2_and2_1 _05904_ (
    .X(_01129_),
    .A(_01080_),
    .B(\u_ranker.list[17] )
  );
  sg13g2_a221oi_1 _05905_ (
    .Y(_01130_),
    .A1(_01052_),
    .A2(\u_ranker.list[1] ),
    .B1(_01065_),
    .B2(\u_ranker.list[65] ),
    .C1(_01129_)
  );
  sg13g2_buf_1 _05906_ (
    .X(_01131_),
    .A(_01111_)
  );
  sg13g2_buf_2 _05907_ (
    .X(_01132_),
    .A(_01131_)
  );
  sg13g2_a22oi_1 _05908_ (
    .Y(_01133_),
    .A1(_01110_),
    .A2(\u_ranker.list[49] ),
    .B1(\u_ranker.list[33] ),
    .B2(_01132_)
  );
  sg13g2_buf_2 _05909_ (
    .X(_01134_),
    .A(_01114_)
  );
  sg13g2_buf_1 _05910_ (
    .X(_01135_),
    .A(_01116_)
  );
  sg13g2_a22oi_1 _05911_ (
    .Y(_01136_),
    .A1(_01134_),
    .A2(\u_ranker.u_presort.out_entries[17] ),
    .B1(\u_ranker.u_presort.out_entries[1] ),
    .B2(_01135_)
  );
  sg13g2_buf_1 _05912_ (
    .X(_01137_),
    .A(_01124_)
  );
  sg13g2_buf_2 _05913_ (
    .X(_01138_),
    .A(_01137_)
  );
  sg13g2_a22oi_1 _05914_ (
    .Y(_01139_),
    .A1(_01138_),
    .A2(\u_ranker.u_presort.out_entries[33] ),
    .B1(\u_ranker.u_presort.out_entries[49] ),
    .B2(_01125_)
  );
  sg13g2_nand4_1 _05915_ (
    .Y(_01140_),
    .A(_01130_),
    .B(_01133_),
    .C(_01136_),
    .D(_01139_)
  );
  sg13g2_and2_1 _05916_ (
    .X(_01141_),
    .A(_01140_),
    .B(_00734_)
  );
  sg13g2_and2_1 _05917_ (
    .X(_01142_),
    .A(_01080_),
    .B(\u_ranker.list[18] )
  );
  sg13g2_a221oi_1 _05918_ (
    .Y(_01143_),
    .A1(_01052_),
    .A2(\u_ranker.list[2] ),
    .B1(_01115_),
    .B2(\u_ranker.list[66] ),
    .C1(_01142_)
  );
  sg13g2_a22oi_1 _05919_ (
    .Y(_01144_),
    .A1(_01110_),
    .A2(\u_ranker.list[50] ),
    .B1(\u_ranker.list[34] ),
    .B2(_01132_)
  );
  sg13g2_a22oi_1 _05920_ (
    .Y(_01145_),
    .A1(_01134_),
    .A2(\u_ranker.u_presort.out_entries[18] ),
    .B1(\u_ranker.u_presort.out_entries[2] ),
    .B2(_01135_)
  );
  sg13g2_a22oi_1 _05921_ (
    .Y(_01146_),
    .A1(_01138_),
    .A2(\u_ranker.u_presort.out_entries[34] ),
    .B1(\u_ranker.u_presort.out_entries[50] ),
    .B2(_01125_)
  );
  sg13g2_nand4_1 _05922_ (
    .Y(_01147_),
    .A(_01143_),
    .B(_01144_),
    .C(_01145_),
    .D(_01146_)
  );
  sg13g2_and2_1 _05923_ (
    .X(_01148_),
    .A(_01147_),
    .B(_00734_)
  );
  sg13g2_and2_1 _05924_ (
    .X(_01149_),
    .A(_01080_),
    .B(\u_ranker.list[19] )
  );
  sg13g2_a221oi_1 _05925_ (
    .Y(_01150_),
    .A1(_01052_),
    .A2(\u_ranker.list[3] ),
    .B1(_01115_),
    .B2(\u_ranker.list[67] ),
    .C1(_01149_)
  );
  sg13g2_a22oi_1 _05926_ (
    .Y(_01151_),
    .A1(_01095_),
    .A2(\u_ranker.list[51] ),
    .B1(\u_ranker.list[35] ),
    .B2(_01132_)
  );
  sg13g2_a22oi_1 _05927_ (
    .Y(_01152_),
    .A1(_01134_),
    .A2(\u_ranker.u_presort.out_entries[19] ),
    .B1(\u_ranker.u_presort.out_entries[3] ),
    .B2(_01135_)
  );
  sg13g2_a22oi_1 _05928_ (
    .Y(_01153_),
    .A1(_01138_),
    .A2(\u_ranker.u_presort.out_entries[35] ),
    .B1(\u_ranker.u_presort.out_entries[51] ),
    .B2(_01121_)
  );
  sg13g2_nand4_1 _05929_ (
    .Y(_01154_),
    .A(_01150_),
    .B(_01151_),
    .C(_01152_),
    .D(_01153_)
  );
  sg13g2_and2_1 _05930_ (
    .X(_01155_),
    .A(_01154_),
    .B(_00734_)
  );
  sg13g2_and2_1 _05931_ (
    .X(_01156_),
    .A(_01080_),
    .B(\u_ranker.list[20] )
  );
  sg13g2_a221oi_1 _05932_ (
    .Y(_01157_),
    .A1(_01052_),
    .A2(\u_ranker.list[4] ),
    .B1(_01065_),
    .B2(\u_ranker.list[68] ),
    .C1(_01156_)
  );
  sg13g2_a22oi_1 _05933_ (
    .Y(_01158_),
    .A1(_01110_),
    .A2(\u_ranker.list[52] ),
    .B1(\u_ranker.list[36] ),
    .B2(_01111_)
  );
  sg13g2_a22oi_1 _05934_ (
    .Y(_01159_),
    .A1(_01114_),
    .A2(\u_ranker.u_presort.out_entries[20] ),
    .B1(\u_ranker.u_presort.out_entries[4] ),
    .B2(_01118_)
  );
  sg13g2_a22oi_1 _05935_ (
    .Y(_01160_),
    .A1(_01124_),
    .A2(\u_ranker.u_presort.out_entries[36] ),
    .B1(\u_ranker.u_presort.out_entries[52] ),
    .B2(_01125_)
  );
  sg13g2_nand4_1 _05936_ (
    .Y(_01161_),
    .A(_01157_),
    .B(_01158_),
    .C(_01159_),
    .D(_01160_)
  );
  sg13g2_and2_1 _05937_ (
    .X(_01162_),
    .A(_01161_),
    .B(_00719_)
  );
  sg13g2_a22oi_1 _05938_ (
    .Y(_01163_),
    .A1(_01123_),
    .A2(\u_ranker.u_presort.out_entries[53] ),
    .B1(\u_ranker.u_presort.out_entries[37] ),
    .B2(_01124_)
  );
  sg13g2_o21ai_1 _05939_ (
    .Y(_01164_),
    .A1(_00591_),
    .A2(_01117_),
    .B1(_01163_)
  );
  sg13g2_a21oi_1 _05940_ (
    .Y(_01165_),
    .A1(_00945_),
    .A2(_01114_),
    .B1(_01164_)
  );
  sg13g2_buf_2 _05941_ (
    .X(_01166_),
    .A(_01065_)
  );
  sg13g2_a22oi_1 _05942_ (
    .Y(_01167_),
    .A1(_01166_),
    .A2(\u_ranker.list[69] ),
    .B1(\u_ranker.list[5] ),
    .B2(_01122_)
  );
  sg13g2_o21ai_1 _05943_ (
    .Y(_01168_),
    .A1(_00552_),
    .A2(_01079_),
    .B1(_01167_)
  );
  sg13g2_a221oi_1 _05944_ (
    .Y(_01169_),
    .A1(_01096_),
    .A2(\u_ranker.list[53] ),
    .B1(_01111_),
    .B2(\u_ranker.list[37] ),
    .C1(_01168_)
  );
  sg13g2_a21oi_1 _05945_ (
    .Y(_01170_),
    .A1(_01165_),
    .A2(_01169_),
    .B1(_00765_)
  );
  sg13g2_a22oi_1 _05946_ (
    .Y(_01171_),
    .A1(_01123_),
    .A2(_00910_),
    .B1(_00767_),
    .B2(_01124_)
  );
  sg13g2_o21ai_1 _05947_ (
    .Y(_01172_),
    .A1(_00516_),
    .A2(_01113_),
    .B1(_01171_)
  );
  sg13g2_a21oi_1 _05948_ (
    .Y(_01173_),
    .A1(_01118_),
    .A2(\u_ranker.u_presort.out_entries[6] ),
    .B1(_01172_)
  );
  sg13g2_a22oi_1 _05949_ (
    .Y(_01174_),
    .A1(_01166_),
    .A2(\u_ranker.list[70] ),
    .B1(\u_ranker.list[6] ),
    .B2(_01122_)
  );
  sg13g2_o21ai_1 _05950_ (
    .Y(_01175_),
    .A1(_00550_),
    .A2(_01079_),
    .B1(_01174_)
  );
  sg13g2_a221oi_1 _05951_ (
    .Y(_01176_),
    .A1(_01111_),
    .A2(_00305_),
    .B1(_01096_),
    .B2(_00315_),
    .C1(_01175_)
  );
  sg13g2_a21oi_1 _05952_ (
    .Y(_01177_),
    .A1(_01173_),
    .A2(_01176_),
    .B1(_00765_)
  );
  sg13g2_a22oi_1 _05953_ (
    .Y(_01178_),
    .A1(_01123_),
    .A2(_00908_),
    .B1(_00773_),
    .B2(_01124_)
  );
  sg13g2_o21ai_1 _05954_ (
    .Y(_01179_),
    .A1(_00673_),
    .A2(_01117_),
    .B1(_01178_)
  );
  sg13g2_a21oi_1 _05955_ (
    .Y(_01180_),
    .A1(\u_ranker.u_presort.out_entries[23] ),
    .A2(_01114_),
    .B1(_01179_)
  );
  sg13g2_a22oi_1 _05956_ (
    .Y(_01181_),
    .A1(_01166_),
    .A2(\u_ranker.list[71] ),
    .B1(_00699_),
    .B2(_01122_)
  );
  sg13g2_o21ai_1 _05957_ (
    .Y(_01182_),
    .A1(_00548_),
    .A2(_01079_),
    .B1(_01181_)
  );
  sg13g2_a221oi_1 _05958_ (
    .Y(_01183_),
    .A1(_01111_),
    .A2(\u_ranker.list[39] ),
    .B1(_01096_),
    .B2(\u_ranker.list[55] ),
    .C1(_01182_)
  );
  sg13g2_a21oi_1 _05959_ (
    .Y(_01184_),
    .A1(_01180_),
    .A2(_01183_),
    .B1(_00459_)
  );
  sg13g2_nor2_1 _05960_ (
    .Y(_01185_),
    .A(_00545_),
    .B(_01079_)
  );
  sg13g2_a221oi_1 _05961_ (
    .Y(_01186_),
    .A1(_01122_),
    .A2(_00700_),
    .B1(_01166_),
    .B2(\u_ranker.list[72] ),
    .C1(_01185_)
  );
  sg13g2_a22oi_1 _05962_ (
    .Y(_01187_),
    .A1(_01096_),
    .A2(_00321_),
    .B1(\u_ranker.list[40] ),
    .B2(_01111_)
  );
  sg13g2_a22oi_1 _05963_ (
    .Y(_01188_),
    .A1(_01114_),
    .A2(\u_ranker.u_presort.out_entries[24] ),
    .B1(_00667_),
    .B2(_01118_)
  );
  sg13g2_a22oi_1 _05964_ (
    .Y(_01189_),
    .A1(_01123_),
    .A2(_00906_),
    .B1(\u_ranker.u_presort.out_entries[40] ),
    .B2(_01124_)
  );
  sg13g2_nand4_1 _05965_ (
    .Y(_01190_),
    .A(_01186_),
    .B(_01187_),
    .C(_01188_),
    .D(_01189_)
  );
  sg13g2_and2_1 _05966_ (
    .X(_01191_),
    .A(_01190_),
    .B(_00345_)
  );
  sg13g2_a22oi_1 _05967_ (
    .Y(_01192_),
    .A1(_01123_),
    .A2(\u_ranker.u_presort.out_entries[57] ),
    .B1(\u_ranker.u_presort.out_entries[41] ),
    .B2(_01124_)
  );
  sg13g2_o21ai_1 _05968_ (
    .Y(_01193_),
    .A1(_01117_),
    .A2(_00604_),
    .B1(_01192_)
  );
  sg13g2_a21oi_1 _05969_ (
    .Y(_01194_),
    .A1(\u_ranker.u_presort.out_entries[25] ),
    .A2(_01114_),
    .B1(_01193_)
  );
  sg13g2_a22oi_1 _05970_ (
    .Y(_01195_),
    .A1(_01166_),
    .A2(\u_ranker.list[73] ),
    .B1(_00486_),
    .B2(_01122_)
  );
  sg13g2_o21ai_1 _05971_ (
    .Y(_01196_),
    .A1(_00546_),
    .A2(_01079_),
    .B1(_01195_)
  );
  sg13g2_a221oi_1 _05972_ (
    .Y(_01197_),
    .A1(_01111_),
    .A2(_00787_),
    .B1(_01096_),
    .B2(_00324_),
    .C1(_01196_)
  );
  sg13g2_a21oi_1 _05973_ (
    .Y(_01198_),
    .A1(_01194_),
    .A2(_01197_),
    .B1(_00765_)
  );
  sg13g2_a22oi_1 _05974_ (
    .Y(_01199_),
    .A1(_01125_),
    .A2(_00902_),
    .B1(_00791_),
    .B2(_01137_)
  );
  sg13g2_o21ai_1 _05975_ (
    .Y(_01200_),
    .A1(_00645_),
    .A2(_01113_),
    .B1(_01199_)
  );
  sg13g2_a21oi_1 _05976_ (
    .Y(_01201_),
    .A1(\u_ranker.u_presort.out_entries[10] ),
    .A2(_01118_),
    .B1(_01200_)
  );
  sg13g2_a22oi_1 _05977_ (
    .Y(_01202_),
    .A1(_01065_),
    .A2(\u_ranker.list[74] ),
    .B1(\u_ranker.list[10] ),
    .B2(_01122_)
  );
  sg13g2_o21ai_1 _05978_ (
    .Y(_01203_),
    .A1(_00541_),
    .A2(_01079_),
    .B1(_01202_)
  );
  sg13g2_a221oi_1 _05979_ (
    .Y(_01204_),
    .A1(_01131_),
    .A2(\u_ranker.list[42] ),
    .B1(_01110_),
    .B2(_00327_),
    .C1(_01203_)
  );
  sg13g2_a21oi_1 _05980_ (
    .Y(_01205_),
    .A1(_01201_),
    .A2(_01204_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _05981_ (
    .Y(_01206_),
    .A1(_01125_),
    .A2(_00903_),
    .B1(_00799_),
    .B2(_01138_)
  );
  sg13g2_o21ai_1 _05982_ (
    .Y(_01207_),
    .A1(_01117_),
    .A2(_00366_),
    .B1(_01206_)
  );
  sg13g2_a21oi_1 _05983_ (
    .Y(_01208_),
    .A1(_00643_),
    .A2(_01134_),
    .B1(_01207_)
  );
  sg13g2_buf_1 _05984_ (
    .X(_01209_),
    .A(_00542_)
  );
  sg13g2_buf_2 _05985_ (
    .X(_01210_),
    .A(_01079_)
  );
  sg13g2_a22oi_1 _05986_ (
    .Y(_01211_),
    .A1(_01065_),
    .A2(_00380_),
    .B1(\u_ranker.list[11] ),
    .B2(_01052_)
  );
  sg13g2_o21ai_1 _05987_ (
    .Y(_01212_),
    .A1(_01209_),
    .A2(_01210_),
    .B1(_01211_)
  );
  sg13g2_a221oi_1 _05988_ (
    .Y(_01213_),
    .A1(_01132_),
    .A2(\u_ranker.list[43] ),
    .B1(_01110_),
    .B2(\u_ranker.list[59] ),
    .C1(_01212_)
  );
  sg13g2_a21oi_1 _05989_ (
    .Y(_01214_),
    .A1(_01208_),
    .A2(_01213_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _05990_ (
    .Y(_01215_),
    .A1(_01125_),
    .A2(_00899_),
    .B1(_00808_),
    .B2(_01138_)
  );
  sg13g2_o21ai_1 _05991_ (
    .Y(_01216_),
    .A1(_00360_),
    .A2(_01117_),
    .B1(_01215_)
  );
  sg13g2_a21oi_1 _05992_ (
    .Y(_01217_),
    .A1(_01134_),
    .A2(_00619_),
    .B1(_01216_)
  );
  sg13g2_a22oi_1 _05993_ (
    .Y(_01218_),
    .A1(_01065_),
    .A2(\u_ranker.list[76] ),
    .B1(_00510_),
    .B2(_01052_)
  );
  sg13g2_o21ai_1 _05994_ (
    .Y(_01219_),
    .A1(_00561_),
    .A2(_01210_),
    .B1(_01218_)
  );
  sg13g2_a221oi_1 _05995_ (
    .Y(_01220_),
    .A1(_01132_),
    .A2(_00811_),
    .B1(_01110_),
    .B2(\u_ranker.list[60] ),
    .C1(_01219_)
  );
  sg13g2_a21oi_1 _05996_ (
    .Y(_01221_),
    .A1(_01217_),
    .A2(_01220_),
    .B1(_00503_)
  );
  sg13g2_a22oi_1 _05997_ (
    .Y(_01222_),
    .A1(_01121_),
    .A2(\u_ranker.u_presort.out_entries[61] ),
    .B1(\u_ranker.u_presort.out_entries[45] ),
    .B2(_01138_)
  );
  sg13g2_o21ai_1 _05998_ (
    .Y(_01223_),
    .A1(_00506_),
    .A2(_01113_),
    .B1(_01222_)
  );
  sg13g2_a21oi_1 _05999_ (
    .Y(_01224_),
    .A1(\u_ranker.u_presort.out_entries[13] ),
    .A2(_01116_),
    .B1(_01223_)
  );
  sg13g2_a22oi_1 _06000_ (
    .Y(_01225_),
    .A1(_01115_),
    .A2(_00375_),
    .B1(\u_ranker.list[13] ),
    .B2(_00922_)
  );
  sg13g2_o21ai_1 _06001_ (
    .Y(_01226_),
    .A1(_00540_),
    .A2(_01210_),
    .B1(_01225_)
  );
  sg13g2_a221oi_1 _06002_ (
    .Y(_01227_),
    .A1(_01132_),
    .A2(_00685_),
    .B1(_01095_),
    .B2(_00872_),
    .C1(_01226_)
  );
  sg13g2_a21oi_1 _06003_ (
    .Y(_01228_),
    .A1(_01224_),
    .A2(_01227_),
    .B1(_00503_)
  );
  sg13g2_a22oi_1 _06004_ (
    .Y(_01229_),
    .A1(_01121_),
    .A2(_00894_),
    .B1(\u_ranker.u_presort.out_entries[46] ),
    .B2(_01138_)
  );
  sg13g2_o21ai_1 _06005_ (
    .Y(_01230_),
    .A1(_00508_),
    .A2(_01113_),
    .B1(_01229_)
  );
  sg13g2_a21oi_1 _06006_ (
    .Y(_01231_),
    .A1(_01116_),
    .A2(_00537_),
    .B1(_01230_)
  );
  sg13g2_a22oi_1 _06007_ (
    .Y(_01232_),
    .A1(_01115_),
    .A2(\u_ranker.list[78] ),
    .B1(_00507_),
    .B2(_00922_)
  );
  sg13g2_o21ai_1 _06008_ (
    .Y(_01233_),
    .A1(_00535_),
    .A2(_01210_),
    .B1(_01232_)
  );
  sg13g2_a221oi_1 _06009_ (
    .Y(_01234_),
    .A1(_01132_),
    .A2(\u_ranker.list[46] ),
    .B1(_01095_),
    .B2(\u_ranker.list[62] ),
    .C1(_01233_)
  );
  sg13g2_a21oi_1 _06010_ (
    .Y(_01235_),
    .A1(_01231_),
    .A2(_01234_),
    .B1(_00500_)
  );
  sg13g2_nor2_1 _06011_ (
    .Y(_01236_),
    .A(_00533_),
    .B(_01210_)
  );
  sg13g2_a221oi_1 _06012_ (
    .Y(_01237_),
    .A1(_01115_),
    .A2(_00371_),
    .B1(_00922_),
    .B2(\u_ranker.list[15] ),
    .C1(_01236_)
  );
  sg13g2_a22oi_1 _06013_ (
    .Y(_01238_),
    .A1(_01116_),
    .A2(_00534_),
    .B1(\u_ranker.list[63] ),
    .B2(_01095_)
  );
  sg13g2_a22oi_1 _06014_ (
    .Y(_01239_),
    .A1(_00828_),
    .A2(_01138_),
    .B1(_00895_),
    .B2(_01121_)
  );
  sg13g2_a22oi_1 _06015_ (
    .Y(_01240_),
    .A1(_01132_),
    .A2(\u_ranker.list[47] ),
    .B1(\u_ranker.u_presort.out_entries[31] ),
    .B2(_01134_)
  );
  sg13g2_nand4_1 _06016_ (
    .Y(_01241_),
    .A(_01237_),
    .B(_01238_),
    .C(_01239_),
    .D(_01240_)
  );
  sg13g2_and2_1 _06017_ (
    .X(_01242_),
    .A(_01241_),
    .B(_00502_)
  );
  sg13g2_buf_2 _06018_ (
    .X(_01243_),
    .A(_01077_)
  );
  sg13g2_inv_1 _06019_ (
    .Y(_01244_),
    .A(\u_ranker.list[94] )
  );
  sg13g2_inv_1 _06020_ (
    .Y(_01245_),
    .A(\u_ranker.list[95] )
  );
  sg13g2_inv_1 _06021_ (
    .Y(_01246_),
    .A(\u_ranker.list[92] )
  );
  sg13g2_inv_1 _06022_ (
    .Y(_01247_),
    .A(\u_ranker.list[93] )
  );
  sg13g2_inv_1 _06023_ (
    .Y(_01248_),
    .A(\u_ranker.list[90] )
  );
  sg13g2_inv_1 _06024_ (
    .Y(_01249_),
    .A(\u_ranker.list[91] )
  );
  sg13g2_inv_1 _06025_ (
    .Y(_01250_),
    .A(\u_ranker.list[88] )
  );
  sg13g2_inv_1 _06026_ (
    .Y(_01251_),
    .A(\u_ranker.list[89] )
  );
  sg13g2_inv_1 _06027_ (
    .Y(_01252_),
    .A(\u_ranker.list[87] )
  );
  sg13g2_inv_1 _06028_ (
    .Y(_01253_),
    .A(\u_ranker.list[86] )
  );
  sg13g2_nor2_1 _06029_ (
    .Y(_01254_),
    .A(_00479_),
    .B(_01253_)
  );
  sg13g2_nor3_1 _06030_ (
    .Y(_01255_),
    .A(\u_ranker.list[85] ),
    .B(_00591_),
    .C(_01254_)
  );
  sg13g2_a221oi_1 _06031_ (
    .Y(_01256_),
    .A1(_01252_),
    .A2(\u_ranker.u_presort.out_entries[7] ),
    .B1(_01253_),
    .B2(_00479_),
    .C1(_01255_)
  );
  sg13g2_a221oi_1 _06032_ (
    .Y(_01257_),
    .A1(_00673_),
    .A2(\u_ranker.list[87] ),
    .B1(_00666_),
    .B2(\u_ranker.list[88] ),
    .C1(_01256_)
  );
  sg13g2_a221oi_1 _06033_ (
    .Y(_01258_),
    .A1(_01250_),
    .A2(_00667_),
    .B1(_01251_),
    .B2(\u_ranker.u_presort.out_entries[9] ),
    .C1(_01257_)
  );
  sg13g2_a221oi_1 _06034_ (
    .Y(_01259_),
    .A1(_00544_),
    .A2(\u_ranker.list[90] ),
    .B1(_00368_),
    .B2(\u_ranker.list[89] ),
    .C1(_01258_)
  );
  sg13g2_a221oi_1 _06035_ (
    .Y(_01260_),
    .A1(_01248_),
    .A2(\u_ranker.u_presort.out_entries[10] ),
    .B1(_01249_),
    .B2(_00367_),
    .C1(_01259_)
  );
  sg13g2_a221oi_1 _06036_ (
    .Y(_01261_),
    .A1(_00355_),
    .A2(\u_ranker.list[92] ),
    .B1(_00361_),
    .B2(\u_ranker.list[91] ),
    .C1(_01260_)
  );
  sg13g2_a221oi_1 _06037_ (
    .Y(_01262_),
    .A1(_01246_),
    .A2(_00356_),
    .B1(_01247_),
    .B2(_00359_),
    .C1(_01261_)
  );
  sg13g2_a221oi_1 _06038_ (
    .Y(_01263_),
    .A1(_00352_),
    .A2(\u_ranker.list[93] ),
    .B1(_00353_),
    .B2(\u_ranker.list[94] ),
    .C1(_01262_)
  );
  sg13g2_a221oi_1 _06039_ (
    .Y(_01264_),
    .A1(_01244_),
    .A2(\u_ranker.u_presort.out_entries[14] ),
    .B1(_01245_),
    .B2(_00534_),
    .C1(_01263_)
  );
  sg13g2_a21oi_1 _06040_ (
    .Y(_01265_),
    .A1(_00347_),
    .A2(\u_ranker.list[95] ),
    .B1(_01264_)
  );
  sg13g2_inv_1 _06041_ (
    .Y(_01266_),
    .A(_01265_)
  );
  sg13g2_nand2_1 _06042_ (
    .Y(_01267_),
    .A(_00840_),
    .B(\u_ranker.u_presort.out_entries[53] )
  );
  sg13g2_a21oi_1 _06043_ (
    .Y(_01268_),
    .A1(_00305_),
    .A2(_00909_),
    .B1(_01267_)
  );
  sg13g2_a221oi_1 _06044_ (
    .Y(_01269_),
    .A1(_00671_),
    .A2(_00908_),
    .B1(_00304_),
    .B2(_00910_),
    .C1(_01268_)
  );
  sg13g2_a221oi_1 _06045_ (
    .Y(_01270_),
    .A1(_00670_),
    .A2(_00905_),
    .B1(_00672_),
    .B2(_00907_),
    .C1(_01269_)
  );
  sg13g2_a221oi_1 _06046_ (
    .Y(_01271_),
    .A1(_00665_),
    .A2(_00906_),
    .B1(_00668_),
    .B2(\u_ranker.u_presort.out_entries[57] ),
    .C1(_01270_)
  );
  sg13g2_a221oi_1 _06047_ (
    .Y(_01272_),
    .A1(\u_ranker.list[41] ),
    .A2(_00904_),
    .B1(_00794_),
    .B2(_00901_),
    .C1(_01271_)
  );
  sg13g2_a221oi_1 _06048_ (
    .Y(_01273_),
    .A1(_00663_),
    .A2(_00902_),
    .B1(_00664_),
    .B2(_00903_),
    .C1(_01272_)
  );
  sg13g2_a221oi_1 _06049_ (
    .Y(_01274_),
    .A1(_00804_),
    .A2(_00900_),
    .B1(\u_ranker.list[44] ),
    .B2(_00898_),
    .C1(_01273_)
  );
  sg13g2_a221oi_1 _06050_ (
    .Y(_01275_),
    .A1(_00835_),
    .A2(_00897_),
    .B1(_00662_),
    .B2(\u_ranker.u_presort.out_entries[60] ),
    .C1(_01274_)
  );
  sg13g2_a221oi_1 _06051_ (
    .Y(_01276_),
    .A1(\u_ranker.list[45] ),
    .A2(_00896_),
    .B1(_00684_),
    .B2(_00893_),
    .C1(_01275_)
  );
  sg13g2_a221oi_1 _06052_ (
    .Y(_01277_),
    .A1(_00687_),
    .A2(_00895_),
    .B1(_00660_),
    .B2(_00894_),
    .C1(_01276_)
  );
  sg13g2_a21oi_1 _06053_ (
    .Y(_01278_),
    .A1(\u_ranker.list[47] ),
    .A2(_00892_),
    .B1(_01277_)
  );
  sg13g2_inv_1 _06054_ (
    .Y(_01279_),
    .A(_01278_)
  );
  sg13g2_nand2_1 _06055_ (
    .Y(_01280_),
    .A(_01279_),
    .B(_01108_)
  );
  sg13g2_inv_1 _06056_ (
    .Y(_01281_),
    .A(_01280_)
  );
  sg13g2_and2_1 _06057_ (
    .X(_01282_),
    .A(_01281_),
    .B(\u_ranker.list[32] )
  );
  sg13g2_a221oi_1 _06058_ (
    .Y(_01283_),
    .A1(_01243_),
    .A2(\u_ranker.list[16] ),
    .B1(_01266_),
    .B2(\u_ranker.list[80] ),
    .C1(_01282_)
  );
  sg13g2_nor2_1 _06059_ (
    .Y(_01284_),
    .A(\u_ranker.u_presort.out_entries[22] ),
    .B(_00393_)
  );
  sg13g2_nor3_1 _06060_ (
    .Y(_01285_),
    .A(\u_ranker.list[69] ),
    .B(_00758_),
    .C(_01284_)
  );
  sg13g2_a221oi_1 _06061_ (
    .Y(_01286_),
    .A1(_00392_),
    .A2(_00993_),
    .B1(_00393_),
    .B2(_00985_),
    .C1(_01285_)
  );
  sg13g2_a221oi_1 _06062_ (
    .Y(_01287_),
    .A1(\u_ranker.list[71] ),
    .A2(_00839_),
    .B1(\u_ranker.list[72] ),
    .B2(_00836_),
    .C1(_01286_)
  );
  sg13g2_a221oi_1 _06063_ (
    .Y(_01288_),
    .A1(_00388_),
    .A2(_00837_),
    .B1(_00387_),
    .B2(\u_ranker.u_presort.out_entries[25] ),
    .C1(_01287_)
  );
  sg13g2_a221oi_1 _06064_ (
    .Y(_01289_),
    .A1(\u_ranker.list[73] ),
    .A2(_00512_),
    .B1(\u_ranker.list[74] ),
    .B2(_00513_),
    .C1(_01288_)
  );
  sg13g2_a221oi_1 _06065_ (
    .Y(_01290_),
    .A1(_00384_),
    .A2(_00610_),
    .B1(_00379_),
    .B2(_00643_),
    .C1(_01289_)
  );
  sg13g2_a221oi_1 _06066_ (
    .Y(_01291_),
    .A1(_00380_),
    .A2(_00509_),
    .B1(_00382_),
    .B2(_00618_),
    .C1(_01290_)
  );
  sg13g2_a221oi_1 _06067_ (
    .Y(_01292_),
    .A1(_00374_),
    .A2(_00640_),
    .B1(_00377_),
    .B2(_00619_),
    .C1(_01291_)
  );
  sg13g2_a221oi_1 _06068_ (
    .Y(_01293_),
    .A1(\u_ranker.list[78] ),
    .A2(_00526_),
    .B1(_00375_),
    .B2(_00638_),
    .C1(_01292_)
  );
  sg13g2_a221oi_1 _06069_ (
    .Y(_01294_),
    .A1(_00370_),
    .A2(_00635_),
    .B1(_00373_),
    .B2(_00637_),
    .C1(_01293_)
  );
  sg13g2_a21oi_1 _06070_ (
    .Y(_01295_),
    .A1(_00371_),
    .A2(_00634_),
    .B1(_01294_)
  );
  sg13g2_or2_1 _06071_ (
    .X(_01296_),
    .A(_01115_),
    .B(_01295_)
  );
  sg13g2_nor2b_1 _06072_ (
    .Y(_01297_),
    .A(_01094_),
    .B_N(_01295_)
  );
  sg13g2_buf_2 _06073_ (
    .X(_01298_),
    .A(_01297_)
  );
  sg13g2_buf_1 _06074_ (
    .X(_01299_),
    .A(_01266_)
  );
  sg13g2_buf_2 _06075_ (
    .X(_01300_),
    .A(_01299_)
  );
  sg13g2_nor2_1 _06076_ (
    .Y(_01301_),
    .A(_01300_),
    .B(_01064_)
  );
  sg13g2_inv_1 _06077_ (
    .Y(_01302_),
    .A(_01301_)
  );
  sg13g2_and2_1 _06078_ (
    .X(_01303_),
    .A(_01278_),
    .B(_01078_)
  );
  sg13g2_or2_1 _06079_ (
    .X(_01304_),
    .A(_00432_),
    .B(_01108_)
  );
  sg13g2_inv_1 _06080_ (
    .Y(_01305_),
    .A(_01304_)
  );
  sg13g2_buf_1 _06081_ (
    .X(_01306_),
    .A(_01305_)
  );
  sg13g2_a22oi_1 _06082_ (
    .Y(_01307_),
    .A1(_01303_),
    .A2(\u_ranker.u_presort.out_entries[58] ),
    .B1(_00791_),
    .B2(_01306_)
  );
  sg13g2_o21ai_1 _06083_ (
    .Y(_01308_),
    .A1(_00363_),
    .A2(_01302_),
    .B1(_01307_)
  );
  sg13g2_a21oi_1 _06084_ (
    .Y(_01309_),
    .A1(_00610_),
    .A2(_01298_),
    .B1(_01308_)
  );
  sg13g2_inv_1 _06085_ (
    .Y(_01310_),
    .A(_01296_)
  );
  sg13g2_nand2_1 _06086_ (
    .Y(_01311_),
    .A(_01094_),
    .B(_00432_)
  );
  sg13g2_inv_1 _06087_ (
    .Y(_01312_),
    .A(_01311_)
  );
  sg13g2_a22oi_1 _06088_ (
    .Y(_01313_),
    .A1(_01310_),
    .A2(\u_ranker.list[64] ),
    .B1(\u_ranker.list[48] ),
    .B2(_01312_)
  );
  sg13g2_inv_1 _06089_ (
    .Y(_01314_),
    .A(_01297_)
  );
  sg13g2_buf_2 _06090_ (
    .X(_01315_),
    .A(_01301_)
  );
  sg13g2_a22oi_1 _06091_ (
    .Y(_01316_),
    .A1(_01298_),
    .A2(\u_ranker.u_presort.out_entries[16] ),
    .B1(\u_ranker.u_presort.out_entries[0] ),
    .B2(_01315_)
  );
  sg13g2_and2_1 _06092_ (
    .X(_01317_),
    .A(_01278_),
    .B(_01078_)
  );
  sg13g2_a22oi_1 _06093_ (
    .Y(_01318_),
    .A1(\u_ranker.u_presort.out_entries[32] ),
    .A2(_01305_),
    .B1(\u_ranker.u_presort.out_entries[48] ),
    .B2(_01317_)
  );
  sg13g2_nand4_1 _06094_ (
    .Y(_01319_),
    .A(_01283_),
    .B(_01313_),
    .C(_01316_),
    .D(_01318_)
  );
  sg13g2_and2_1 _06095_ (
    .X(_01320_),
    .A(_01319_),
    .B(_00720_)
  );
  sg13g2_and2_1 _06096_ (
    .X(_01321_),
    .A(_01281_),
    .B(\u_ranker.list[33] )
  );
  sg13g2_a221oi_1 _06097_ (
    .Y(_01322_),
    .A1(_01243_),
    .A2(\u_ranker.list[17] ),
    .B1(_01266_),
    .B2(\u_ranker.list[81] ),
    .C1(_01321_)
  );
  sg13g2_buf_1 _06098_ (
    .X(_01323_),
    .A(_01312_)
  );
  sg13g2_buf_2 _06099_ (
    .X(_01324_),
    .A(_01323_)
  );
  sg13g2_buf_1 _06100_ (
    .X(_01325_),
    .A(_01310_)
  );
  sg13g2_buf_2 _06101_ (
    .X(_01326_),
    .A(_01325_)
  );
  sg13g2_a22oi_1 _06102_ (
    .Y(_01327_),
    .A1(_01324_),
    .A2(\u_ranker.list[49] ),
    .B1(\u_ranker.list[65] ),
    .B2(_01326_)
  );
  sg13g2_buf_1 _06103_ (
    .X(_01328_),
    .A(_01297_)
  );
  sg13g2_a22oi_1 _06104_ (
    .Y(_01329_),
    .A1(_01328_),
    .A2(\u_ranker.u_presort.out_entries[17] ),
    .B1(\u_ranker.u_presort.out_entries[1] ),
    .B2(_01301_)
  );
  sg13g2_buf_2 _06105_ (
    .X(_01330_),
    .A(_01306_)
  );
  sg13g2_a22oi_1 _06106_ (
    .Y(_01331_),
    .A1(\u_ranker.u_presort.out_entries[33] ),
    .A2(_01330_),
    .B1(\u_ranker.u_presort.out_entries[49] ),
    .B2(_01317_)
  );
  sg13g2_nand4_1 _06107_ (
    .Y(_01332_),
    .A(_01322_),
    .B(_01327_),
    .C(_01329_),
    .D(_01331_)
  );
  sg13g2_and2_1 _06108_ (
    .X(_01333_),
    .A(_01332_),
    .B(_00734_)
  );
  sg13g2_and2_1 _06109_ (
    .X(_01334_),
    .A(_01281_),
    .B(\u_ranker.list[34] )
  );
  sg13g2_a221oi_1 _06110_ (
    .Y(_01335_),
    .A1(_01243_),
    .A2(\u_ranker.list[18] ),
    .B1(_01266_),
    .B2(\u_ranker.list[82] ),
    .C1(_01334_)
  );
  sg13g2_a22oi_1 _06111_ (
    .Y(_01336_),
    .A1(_01324_),
    .A2(\u_ranker.list[50] ),
    .B1(\u_ranker.list[66] ),
    .B2(_01326_)
  );
  sg13g2_a22oi_1 _06112_ (
    .Y(_01337_),
    .A1(_01328_),
    .A2(\u_ranker.u_presort.out_entries[18] ),
    .B1(\u_ranker.u_presort.out_entries[2] ),
    .B2(_01301_)
  );
  sg13g2_a22oi_1 _06113_ (
    .Y(_01338_),
    .A1(_01330_),
    .A2(\u_ranker.u_presort.out_entries[34] ),
    .B1(\u_ranker.u_presort.out_entries[50] ),
    .B2(_01303_)
  );
  sg13g2_nand4_1 _06114_ (
    .Y(_01339_),
    .A(_01335_),
    .B(_01336_),
    .C(_01337_),
    .D(_01338_)
  );
  sg13g2_and2_1 _06115_ (
    .X(_01340_),
    .A(_01339_),
    .B(_00734_)
  );
  sg13g2_and2_1 _06116_ (
    .X(_01341_),
    .A(_01281_),
    .B(\u_ranker.list[35] )
  );
  sg13g2_a221oi_1 _06117_ (
    .Y(_01342_),
    .A1(_01077_),
    .A2(\u_ranker.list[19] ),
    .B1(_01266_),
    .B2(\u_ranker.list[83] ),
    .C1(_01341_)
  );
  sg13g2_a22oi_1 _06118_ (
    .Y(_01343_),
    .A1(_01324_),
    .A2(\u_ranker.list[51] ),
    .B1(\u_ranker.list[67] ),
    .B2(_01326_)
  );
  sg13g2_a22oi_1 _06119_ (
    .Y(_01344_),
    .A1(_01297_),
    .A2(\u_ranker.u_presort.out_entries[19] ),
    .B1(\u_ranker.u_presort.out_entries[3] ),
    .B2(_01315_)
  );
  sg13g2_a22oi_1 _06120_ (
    .Y(_01345_),
    .A1(\u_ranker.u_presort.out_entries[35] ),
    .A2(_01330_),
    .B1(\u_ranker.u_presort.out_entries[51] ),
    .B2(_01303_)
  );
  sg13g2_nand4_1 _06121_ (
    .Y(_01346_),
    .A(_01342_),
    .B(_01343_),
    .C(_01344_),
    .D(_01345_)
  );
  sg13g2_and2_1 _06122_ (
    .X(_01347_),
    .A(_00734_),
    .B(_01346_)
  );
  sg13g2_and2_1 _06123_ (
    .X(_01348_),
    .A(_01281_),
    .B(\u_ranker.list[36] )
  );
  sg13g2_a221oi_1 _06124_ (
    .Y(_01349_),
    .A1(_01243_),
    .A2(\u_ranker.list[20] ),
    .B1(_01266_),
    .B2(\u_ranker.list[84] ),
    .C1(_01348_)
  );
  sg13g2_a22oi_1 _06125_ (
    .Y(_01350_),
    .A1(_01312_),
    .A2(\u_ranker.list[52] ),
    .B1(\u_ranker.list[68] ),
    .B2(_01310_)
  );
  sg13g2_a22oi_1 _06126_ (
    .Y(_01351_),
    .A1(_01328_),
    .A2(\u_ranker.u_presort.out_entries[20] ),
    .B1(\u_ranker.u_presort.out_entries[4] ),
    .B2(_01315_)
  );
  sg13g2_a22oi_1 _06127_ (
    .Y(_01352_),
    .A1(_01305_),
    .A2(\u_ranker.u_presort.out_entries[36] ),
    .B1(\u_ranker.u_presort.out_entries[52] ),
    .B2(_01303_)
  );
  sg13g2_nand4_1 _06128_ (
    .Y(_01353_),
    .A(_01352_),
    .B(_01350_),
    .C(_01349_),
    .D(_01351_)
  );
  sg13g2_and2_1 _06129_ (
    .X(_01354_),
    .A(_00345_),
    .B(_01353_)
  );
  sg13g2_a22oi_1 _06130_ (
    .Y(_01355_),
    .A1(_01317_),
    .A2(\u_ranker.u_presort.out_entries[53] ),
    .B1(\u_ranker.u_presort.out_entries[37] ),
    .B2(_01305_)
  );
  sg13g2_o21ai_1 _06131_ (
    .Y(_01356_),
    .A1(_01302_),
    .A2(_00591_),
    .B1(_01355_)
  );
  sg13g2_a21oi_1 _06132_ (
    .Y(_01357_),
    .A1(_00945_),
    .A2(_01298_),
    .B1(_01356_)
  );
  sg13g2_buf_2 _06133_ (
    .X(_01358_),
    .A(_01299_)
  );
  sg13g2_buf_2 _06134_ (
    .X(_01359_),
    .A(_01077_)
  );
  sg13g2_a22oi_1 _06135_ (
    .Y(_01360_),
    .A1(_01358_),
    .A2(\u_ranker.list[85] ),
    .B1(\u_ranker.list[21] ),
    .B2(_01359_)
  );
  sg13g2_o21ai_1 _06136_ (
    .Y(_01361_),
    .A1(_00840_),
    .A2(_01280_),
    .B1(_01360_)
  );
  sg13g2_a221oi_1 _06137_ (
    .Y(_01362_),
    .A1(_01312_),
    .A2(\u_ranker.list[53] ),
    .B1(_01310_),
    .B2(\u_ranker.list[69] ),
    .C1(_01361_)
  );
  sg13g2_a21oi_1 _06138_ (
    .Y(_01363_),
    .A1(_01357_),
    .A2(_01362_),
    .B1(_00346_)
  );
  sg13g2_a22oi_1 _06139_ (
    .Y(_01364_),
    .A1(_00767_),
    .A2(_01305_),
    .B1(_01317_),
    .B2(\u_ranker.u_presort.out_entries[54] )
  );
  sg13g2_a22oi_1 _06140_ (
    .Y(_01365_),
    .A1(_01358_),
    .A2(\u_ranker.list[86] ),
    .B1(\u_ranker.list[22] ),
    .B2(_01359_)
  );
  sg13g2_o21ai_1 _06141_ (
    .Y(_01366_),
    .A1(_00304_),
    .A2(_01280_),
    .B1(_01365_)
  );
  sg13g2_a221oi_1 _06142_ (
    .Y(_01367_),
    .A1(_01312_),
    .A2(\u_ranker.list[54] ),
    .B1(_01310_),
    .B2(\u_ranker.list[70] ),
    .C1(_01366_)
  );
  sg13g2_o21ai_1 _06143_ (
    .Y(_01368_),
    .A1(_01302_),
    .A2(_00443_),
    .B1(_01364_)
  );
  sg13g2_a21oi_1 _06144_ (
    .Y(_01369_),
    .A1(_00985_),
    .A2(_01298_),
    .B1(_01368_)
  );
  sg13g2_a21oi_1 _06145_ (
    .Y(_01370_),
    .A1(_01367_),
    .A2(_01369_),
    .B1(_00459_)
  );
  sg13g2_a22oi_1 _06146_ (
    .Y(_01371_),
    .A1(_01317_),
    .A2(_00908_),
    .B1(_00773_),
    .B2(_01305_)
  );
  sg13g2_o21ai_1 _06147_ (
    .Y(_01372_),
    .A1(_00673_),
    .A2(_01302_),
    .B1(_01371_)
  );
  sg13g2_a21oi_1 _06148_ (
    .Y(_01373_),
    .A1(_01298_),
    .A2(_00993_),
    .B1(_01372_)
  );
  sg13g2_a22oi_1 _06149_ (
    .Y(_01374_),
    .A1(_01358_),
    .A2(\u_ranker.list[87] ),
    .B1(\u_ranker.list[23] ),
    .B2(_01359_)
  );
  sg13g2_o21ai_1 _06150_ (
    .Y(_01375_),
    .A1(_00671_),
    .A2(_01280_),
    .B1(_01374_)
  );
  sg13g2_a221oi_1 _06151_ (
    .Y(_01376_),
    .A1(_01312_),
    .A2(_00318_),
    .B1(_01310_),
    .B2(\u_ranker.list[71] ),
    .C1(_01375_)
  );
  sg13g2_a21oi_1 _06152_ (
    .Y(_01377_),
    .A1(_01373_),
    .A2(_01376_),
    .B1(_00765_)
  );
  sg13g2_buf_1 _06153_ (
    .X(_01378_),
    .A(_01280_)
  );
  sg13g2_nor2_1 _06154_ (
    .Y(_01379_),
    .A(_01378_),
    .B(_00665_)
  );
  sg13g2_a221oi_1 _06155_ (
    .Y(_01380_),
    .A1(_01359_),
    .A2(\u_ranker.list[24] ),
    .B1(_01358_),
    .B2(\u_ranker.list[88] ),
    .C1(_01379_)
  );
  sg13g2_a22oi_1 _06156_ (
    .Y(_01381_),
    .A1(_01310_),
    .A2(\u_ranker.list[72] ),
    .B1(_00321_),
    .B2(_01312_)
  );
  sg13g2_a22oi_1 _06157_ (
    .Y(_01382_),
    .A1(_01298_),
    .A2(_00837_),
    .B1(_00667_),
    .B2(_01315_)
  );
  sg13g2_a22oi_1 _06158_ (
    .Y(_01383_),
    .A1(_01317_),
    .A2(_00906_),
    .B1(_00390_),
    .B2(_01305_)
  );
  sg13g2_nand4_1 _06159_ (
    .Y(_01384_),
    .A(_01380_),
    .B(_01381_),
    .C(_01382_),
    .D(_01383_)
  );
  sg13g2_nor2b_1 _06160_ (
    .Y(_01385_),
    .A(_00346_),
    .B_N(_01384_)
  );
  sg13g2_nor3_1 _06161_ (
    .Y(_01386_),
    .A(_01279_),
    .B(_00904_),
    .C(_01359_)
  );
  sg13g2_a21oi_1 _06162_ (
    .Y(_01387_),
    .A1(_00419_),
    .A2(_01305_),
    .B1(_01386_)
  );
  sg13g2_o21ai_1 _06163_ (
    .Y(_01388_),
    .A1(_01302_),
    .A2(_00604_),
    .B1(_01387_)
  );
  sg13g2_a21oi_1 _06164_ (
    .Y(_01389_),
    .A1(_00838_),
    .A2(_01298_),
    .B1(_01388_)
  );
  sg13g2_a22oi_1 _06165_ (
    .Y(_01390_),
    .A1(_01358_),
    .A2(\u_ranker.list[89] ),
    .B1(\u_ranker.list[25] ),
    .B2(_01359_)
  );
  sg13g2_o21ai_1 _06166_ (
    .Y(_01391_),
    .A1(_00668_),
    .A2(_01280_),
    .B1(_01390_)
  );
  sg13g2_a221oi_1 _06167_ (
    .Y(_01392_),
    .A1(_01310_),
    .A2(\u_ranker.list[73] ),
    .B1(\u_ranker.list[57] ),
    .B2(_01312_),
    .C1(_01391_)
  );
  sg13g2_a21oi_1 _06168_ (
    .Y(_01393_),
    .A1(_01389_),
    .A2(_01392_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _06169_ (
    .Y(_01394_),
    .A1(_01358_),
    .A2(\u_ranker.list[90] ),
    .B1(_00543_),
    .B2(_01243_)
  );
  sg13g2_o21ai_1 _06170_ (
    .Y(_01395_),
    .A1(_00663_),
    .A2(_01280_),
    .B1(_01394_)
  );
  sg13g2_a221oi_1 _06171_ (
    .Y(_01396_),
    .A1(_01325_),
    .A2(\u_ranker.list[74] ),
    .B1(\u_ranker.list[58] ),
    .B2(_01323_),
    .C1(_01395_)
  );
  sg13g2_a21oi_1 _06172_ (
    .Y(_01397_),
    .A1(_01396_),
    .A2(_01309_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _06173_ (
    .Y(_01398_),
    .A1(_01303_),
    .A2(_00903_),
    .B1(_00799_),
    .B2(_01330_)
  );
  sg13g2_o21ai_1 _06174_ (
    .Y(_01399_),
    .A1(_00366_),
    .A2(_01302_),
    .B1(_01398_)
  );
  sg13g2_a21oi_1 _06175_ (
    .Y(_01400_),
    .A1(\u_ranker.u_presort.out_entries[27] ),
    .A2(_01328_),
    .B1(_01399_)
  );
  sg13g2_buf_1 _06176_ (
    .X(_01401_),
    .A(_01378_)
  );
  sg13g2_a22oi_1 _06177_ (
    .Y(_01402_),
    .A1(_01266_),
    .A2(\u_ranker.list[91] ),
    .B1(_00800_),
    .B2(_01243_)
  );
  sg13g2_o21ai_1 _06178_ (
    .Y(_01403_),
    .A1(_00803_),
    .A2(_01280_),
    .B1(_01402_)
  );
  sg13g2_a221oi_1 _06179_ (
    .Y(_01404_),
    .A1(_01324_),
    .A2(_00416_),
    .B1(_01326_),
    .B2(_00380_),
    .C1(_01403_)
  );
  sg13g2_a21oi_1 _06180_ (
    .Y(_01405_),
    .A1(_01400_),
    .A2(_01404_),
    .B1(_00459_)
  );
  sg13g2_a22oi_1 _06181_ (
    .Y(_01406_),
    .A1(_01303_),
    .A2(_00899_),
    .B1(_00808_),
    .B2(_01330_)
  );
  sg13g2_o21ai_1 _06182_ (
    .Y(_01407_),
    .A1(_00618_),
    .A2(_01314_),
    .B1(_01406_)
  );
  sg13g2_a21oi_1 _06183_ (
    .Y(_01408_),
    .A1(\u_ranker.u_presort.out_entries[12] ),
    .A2(_01315_),
    .B1(_01407_)
  );
  sg13g2_a22oi_1 _06184_ (
    .Y(_01409_),
    .A1(_01266_),
    .A2(\u_ranker.list[92] ),
    .B1(\u_ranker.list[28] ),
    .B2(_01077_)
  );
  sg13g2_o21ai_1 _06185_ (
    .Y(_01410_),
    .A1(_00682_),
    .A2(_01401_),
    .B1(_01409_)
  );
  sg13g2_a221oi_1 _06186_ (
    .Y(_01411_),
    .A1(_01324_),
    .A2(_01031_),
    .B1(_01326_),
    .B2(\u_ranker.list[76] ),
    .C1(_01410_)
  );
  sg13g2_a21oi_1 _06187_ (
    .Y(_01412_),
    .A1(_01408_),
    .A2(_01411_),
    .B1(_00503_)
  );
  sg13g2_a22oi_1 _06188_ (
    .Y(_01413_),
    .A1(_01303_),
    .A2(_00897_),
    .B1(_00378_),
    .B2(_01330_)
  );
  sg13g2_a22oi_1 _06189_ (
    .Y(_01414_),
    .A1(_01300_),
    .A2(\u_ranker.list[93] ),
    .B1(_00816_),
    .B2(_01077_)
  );
  sg13g2_o21ai_1 _06190_ (
    .Y(_01415_),
    .A1(_00661_),
    .A2(_01401_),
    .B1(_01414_)
  );
  sg13g2_a221oi_1 _06191_ (
    .Y(_01416_),
    .A1(_01324_),
    .A2(\u_ranker.list[61] ),
    .B1(_01326_),
    .B2(\u_ranker.list[77] ),
    .C1(_01415_)
  );
  sg13g2_o21ai_1 _06192_ (
    .Y(_01417_),
    .A1(_00506_),
    .A2(_01314_),
    .B1(_01413_)
  );
  sg13g2_a21oi_1 _06193_ (
    .Y(_01418_),
    .A1(\u_ranker.u_presort.out_entries[13] ),
    .A2(_01301_),
    .B1(_01417_)
  );
  sg13g2_a21oi_1 _06194_ (
    .Y(_01419_),
    .A1(_01416_),
    .A2(_01418_),
    .B1(_00346_)
  );
  sg13g2_and2_1 _06195_ (
    .X(_01420_),
    .A(_01317_),
    .B(_00894_)
  );
  sg13g2_a21oi_1 _06196_ (
    .Y(_01421_),
    .A1(\u_ranker.u_presort.out_entries[46] ),
    .A2(_01330_),
    .B1(_01420_)
  );
  sg13g2_nor2b_1 _06197_ (
    .Y(_01422_),
    .A(_01311_),
    .B_N(\u_ranker.list[62] )
  );
  sg13g2_a22oi_1 _06198_ (
    .Y(_01423_),
    .A1(_01300_),
    .A2(\u_ranker.list[94] ),
    .B1(\u_ranker.list[30] ),
    .B2(_01077_)
  );
  sg13g2_o21ai_1 _06199_ (
    .Y(_01424_),
    .A1(_00834_),
    .A2(_01401_),
    .B1(_01423_)
  );
  sg13g2_nor2_1 _06200_ (
    .Y(_01425_),
    .A(_00373_),
    .B(_01296_)
  );
  sg13g2_nor3_1 _06201_ (
    .Y(_01426_),
    .A(_01424_),
    .B(_01425_),
    .C(_01422_)
  );
  sg13g2_a22oi_1 _06202_ (
    .Y(_01427_),
    .A1(_00537_),
    .A2(_01301_),
    .B1(\u_ranker.u_presort.out_entries[30] ),
    .B2(_01297_)
  );
  sg13g2_nand3_1 _06203_ (
    .Y(_01428_),
    .A(_01427_),
    .B(_01421_),
    .C(_01426_)
  );
  sg13g2_and2_1 _06204_ (
    .X(_01429_),
    .A(_00502_),
    .B(_01428_)
  );
  sg13g2_nor2_1 _06205_ (
    .Y(_01430_),
    .A(_00659_),
    .B(_01401_)
  );
  sg13g2_a221oi_1 _06206_ (
    .Y(_01431_),
    .A1(\u_ranker.list[95] ),
    .A2(_01300_),
    .B1(_01077_),
    .B2(_00629_),
    .C1(_01430_)
  );
  sg13g2_a22oi_1 _06207_ (
    .Y(_01432_),
    .A1(_01326_),
    .A2(\u_ranker.list[79] ),
    .B1(_00534_),
    .B2(_01301_)
  );
  sg13g2_a22oi_1 _06208_ (
    .Y(_01433_),
    .A1(\u_ranker.list[63] ),
    .A2(_01324_),
    .B1(\u_ranker.u_presort.out_entries[31] ),
    .B2(_01297_)
  );
  sg13g2_a22oi_1 _06209_ (
    .Y(_01434_),
    .A1(\u_ranker.u_presort.out_entries[47] ),
    .A2(_01330_),
    .B1(_00895_),
    .B2(_01317_)
  );
  sg13g2_nand4_1 _06210_ (
    .Y(_01435_),
    .A(_01431_),
    .B(_01432_),
    .C(_01433_),
    .D(_01434_)
  );
  sg13g2_and2_1 _06211_ (
    .X(_01436_),
    .A(_00502_),
    .B(_01435_)
  );
  sg13g2_inv_1 _06212_ (
    .Y(_01437_),
    .A(\u_binner.settings_load )
  );
  sg13g2_buf_1 _06213_ (
    .X(_01438_),
    .A(\u_binner.settings_load )
  );
  sg13g2_buf_1 _06214_ (
    .X(_01439_),
    .A(_01438_)
  );
  sg13g2_buf_2 _06215_ (
    .X(_01440_),
    .A(_01439_)
  );
  sg13g2_a22oi_1 _06216_ (
    .Y(_01441_),
    .A1(_01437_),
    .A2(\u_settings.k[0] ),
    .B1(\u_settings.k_next[0] ),
    .B2(_01440_)
  );
  sg13g2_inv_1 _06217_ (
    .Y(_01442_),
    .A(_01441_)
  );
  sg13g2_a22oi_1 _06218_ (
    .Y(_01443_),
    .A1(_01437_),
    .A2(\u_settings.k[1] ),
    .B1(\u_settings.k_next[1] ),
    .B2(_01440_)
  );
  sg13g2_inv_1 _06219_ (
    .Y(_01444_),
    .A(_01443_)
  );
  sg13g2_inv_1 _06220_ (
    .Y(_01445_),
    .A(_00002_)
  );
  sg13g2_a22oi_1 _06221_ (
    .Y(_01446_),
    .A1(_01437_),
    .A2(_00311_),
    .B1(_01445_),
    .B2(_01440_)
  );
  sg13g2_buf_2 _06222_ (
    .X(_01447_),
    .A(\u_writer.write_last )
  );
  sg13g2_inv_1 _06223_ (
    .Y(_01448_),
    .A(\u_writer.write_last )
  );
  sg13g2_a22oi_1 _06224_ (
    .Y(_01449_),
    .A1(_01448_),
    .A2(\u_ranker.ranked_symbol[0] ),
    .B1(\u_writer.write_symbol[0] ),
    .B2(_01447_)
  );
  sg13g2_inv_1 _06225_ (
    .Y(_01450_),
    .A(_01449_)
  );
  sg13g2_a22oi_1 _06226_ (
    .Y(_01451_),
    .A1(_01448_),
    .A2(\u_ranker.ranked_symbol[1] ),
    .B1(\u_writer.write_symbol[1] ),
    .B2(_01447_)
  );
  sg13g2_inv_1 _06227_ (
    .Y(_01452_),
    .A(_01451_)
  );
  sg13g2_inv_1 _06228_ (
    .Y(_01453_),
    .A(\u_ranker.u_presort.pair_q[2][11] )
  );
  sg13g2_inv_1 _06229_ (
    .Y(_01454_),
    .A(\u_ranker.u_presort.pair_q[0][10] )
  );
  sg13g2_inv_1 _06230_ (
    .Y(_01455_),
    .A(\u_ranker.u_presort.pair_q[0][11] )
  );
  sg13g2_inv_1 _06231_ (
    .Y(_01456_),
    .A(\u_ranker.u_presort.pair_q[2][9] )
  );
  sg13g2_inv_1 _06232_ (
    .Y(_01457_),
    .A(\u_ranker.u_presort.pair_q[2][10] )
  );
  sg13g2_inv_1 _06233_ (
    .Y(_01458_),
    .A(\u_ranker.u_presort.pair_q[0][9] )
  );
  sg13g2_inv_1 _06234_ (
    .Y(_01459_),
    .A(\u_ranker.u_presort.pair_q[0][8] )
  );
  sg13g2_inv_1 _06235_ (
    .Y(_01460_),
    .A(\u_ranker.u_presort.pair_q[2][7] )
  );
  sg13g2_inv_1 _06236_ (
    .Y(_01461_),
    .A(\u_ranker.u_presort.pair_q[2][8] )
  );
  sg13g2_inv_1 _06237_ (
    .Y(_01462_),
    .A(\u_ranker.u_presort.pair_q[0][7] )
  );
  sg13g2_inv_1 _06238_ (
    .Y(_01463_),
    .A(\u_ranker.u_presort.pair_q[2][6] )
  );
  sg13g2_inv_1 _06239_ (
    .Y(_01464_),
    .A(\u_ranker.u_presort.pair_q[0][5] )
  );
  sg13g2_nor2_1 _06240_ (
    .Y(_01465_),
    .A(\u_ranker.u_presort.pair_q[0][6] ),
    .B(_01463_)
  );
  sg13g2_nor3_1 _06241_ (
    .Y(_01466_),
    .A(\u_ranker.u_presort.pair_q[2][5] ),
    .B(_01464_),
    .C(_01465_)
  );
  sg13g2_a221oi_1 _06242_ (
    .Y(_01467_),
    .A1(_01462_),
    .A2(\u_ranker.u_presort.pair_q[2][7] ),
    .B1(_01463_),
    .B2(\u_ranker.u_presort.pair_q[0][6] ),
    .C1(_01466_)
  );
  sg13g2_a221oi_1 _06243_ (
    .Y(_01468_),
    .A1(_01460_),
    .A2(\u_ranker.u_presort.pair_q[0][7] ),
    .B1(_01461_),
    .B2(\u_ranker.u_presort.pair_q[0][8] ),
    .C1(_01467_)
  );
  sg13g2_a221oi_1 _06244_ (
    .Y(_01469_),
    .A1(_01458_),
    .A2(\u_ranker.u_presort.pair_q[2][9] ),
    .B1(_01459_),
    .B2(\u_ranker.u_presort.pair_q[2][8] ),
    .C1(_01468_)
  );
  sg13g2_a221oi_1 _06245_ (
    .Y(_01470_),
    .A1(_01456_),
    .A2(\u_ranker.u_presort.pair_q[0][9] ),
    .B1(_01457_),
    .B2(\u_ranker.u_presort.pair_q[0][10] ),
    .C1(_01469_)
  );
  sg13g2_a221oi_1 _06246_ (
    .Y(_01471_),
    .A1(_01454_),
    .A2(\u_ranker.u_presort.pair_q[2][10] ),
    .B1(_01455_),
    .B2(\u_ranker.u_presort.pair_q[2][11] ),
    .C1(_01470_)
  );
  sg13g2_a21o_1 _06247_ (
    .X(_01472_),
    .A1(_01453_),
    .A2(\u_ranker.u_presort.pair_q[0][11] ),
    .B1(_01471_)
  );
  sg13g2_inv_1 _06248_ (
    .Y(_01473_),
    .A(_01472_)
  );
  sg13g2_buf_2 _06249_ (
    .X(_01474_),
    .A(_01472_)
  );
  sg13g2_a22oi_1 _06250_ (
    .Y(_01475_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[0][0] ),
    .B1(\u_ranker.u_presort.pair_q[2][0] ),
    .B2(_01473_)
  );
  sg13g2_inv_1 _06251_ (
    .Y(_01476_),
    .A(_01475_)
  );
  sg13g2_buf_1 _06252_ (
    .X(_01477_),
    .A(_01473_)
  );
  sg13g2_buf_2 _06253_ (
    .X(_01478_),
    .A(_01477_)
  );
  sg13g2_a22oi_1 _06254_ (
    .Y(_01479_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[0][1] ),
    .B1(\u_ranker.u_presort.pair_q[2][1] ),
    .B2(_01478_)
  );
  sg13g2_inv_1 _06255_ (
    .Y(_01480_),
    .A(_01479_)
  );
  sg13g2_a22oi_1 _06256_ (
    .Y(_01481_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[0][2] ),
    .B1(\u_ranker.u_presort.pair_q[2][2] ),
    .B2(_01473_)
  );
  sg13g2_inv_1 _06257_ (
    .Y(_01482_),
    .A(_01481_)
  );
  sg13g2_buf_2 _06258_ (
    .X(_01483_),
    .A(_01477_)
  );
  sg13g2_buf_2 _06259_ (
    .X(_01484_),
    .A(_01472_)
  );
  sg13g2_a22oi_1 _06260_ (
    .Y(_01485_),
    .A1(_01484_),
    .A2(\u_ranker.u_presort.pair_q[0][3] ),
    .B1(\u_ranker.u_presort.pair_q[2][3] ),
    .B2(_01483_)
  );
  sg13g2_inv_1 _06261_ (
    .Y(_01486_),
    .A(_01485_)
  );
  sg13g2_a22oi_1 _06262_ (
    .Y(_01487_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[0][4] ),
    .B1(\u_ranker.u_presort.pair_q[2][4] ),
    .B2(_01473_)
  );
  sg13g2_inv_1 _06263_ (
    .Y(_01488_),
    .A(_01487_)
  );
  sg13g2_nand2_1 _06264_ (
    .Y(_01489_),
    .A(_01484_),
    .B(_01464_)
  );
  sg13g2_o21ai_1 _06265_ (
    .Y(_01490_),
    .A1(\u_ranker.u_presort.pair_q[2][5] ),
    .A2(_01484_),
    .B1(_01489_)
  );
  sg13g2_nand2_1 _06266_ (
    .Y(_01491_),
    .A(_01478_),
    .B(_01463_)
  );
  sg13g2_o21ai_1 _06267_ (
    .Y(_01492_),
    .A1(\u_ranker.u_presort.pair_q[0][6] ),
    .A2(_01478_),
    .B1(_01491_)
  );
  sg13g2_inv_1 _06268_ (
    .Y(_01493_),
    .A(\u_ranker.u_presort.pair_word[0] )
  );
  sg13g2_inv_1 _06269_ (
    .Y(_01494_),
    .A(\u_ranker.u_presort.pair_word[1] )
  );
  sg13g2_inv_1 _06270_ (
    .Y(_01495_),
    .A(\u_ranker.u_presort.pair_word[2] )
  );
  sg13g2_inv_1 _06271_ (
    .Y(_01496_),
    .A(\u_ranker.u_presort.pair_word[3] )
  );
  sg13g2_a22oi_1 _06272_ (
    .Y(_01497_),
    .A1(_01484_),
    .A2(\u_ranker.u_presort.pair_q[0][7] ),
    .B1(\u_ranker.u_presort.pair_q[2][7] ),
    .B2(_01478_)
  );
  sg13g2_inv_1 _06273_ (
    .Y(_01498_),
    .A(_01497_)
  );
  sg13g2_buf_2 _06274_ (
    .X(_01499_),
    .A(_01477_)
  );
  sg13g2_buf_2 _06275_ (
    .X(_01500_),
    .A(_01472_)
  );
  sg13g2_a22oi_1 _06276_ (
    .Y(_01501_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[0][8] ),
    .B1(\u_ranker.u_presort.pair_q[2][8] ),
    .B2(_01483_)
  );
  sg13g2_inv_1 _06277_ (
    .Y(_01502_),
    .A(_01501_)
  );
  sg13g2_a22oi_1 _06278_ (
    .Y(_01503_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[0][9] ),
    .B1(\u_ranker.u_presort.pair_q[2][9] ),
    .B2(_01499_)
  );
  sg13g2_inv_1 _06279_ (
    .Y(_01504_),
    .A(_01503_)
  );
  sg13g2_a22oi_1 _06280_ (
    .Y(_01505_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[0][10] ),
    .B1(\u_ranker.u_presort.pair_q[2][10] ),
    .B2(_01499_)
  );
  sg13g2_inv_1 _06281_ (
    .Y(_01506_),
    .A(_01505_)
  );
  sg13g2_nand2_1 _06282_ (
    .Y(_01507_),
    .A(_01453_),
    .B(_01455_)
  );
  sg13g2_inv_1 _06283_ (
    .Y(_01508_),
    .A(\u_ranker.u_presort.pair_q[3][11] )
  );
  sg13g2_inv_1 _06284_ (
    .Y(_01509_),
    .A(\u_ranker.u_presort.pair_q[1][11] )
  );
  sg13g2_inv_1 _06285_ (
    .Y(_01510_),
    .A(\u_ranker.u_presort.pair_q[1][10] )
  );
  sg13g2_inv_1 _06286_ (
    .Y(_01511_),
    .A(\u_ranker.u_presort.pair_q[3][10] )
  );
  sg13g2_inv_1 _06287_ (
    .Y(_01512_),
    .A(\u_ranker.u_presort.pair_q[3][9] )
  );
  sg13g2_inv_1 _06288_ (
    .Y(_01513_),
    .A(\u_ranker.u_presort.pair_q[1][9] )
  );
  sg13g2_inv_1 _06289_ (
    .Y(_01514_),
    .A(\u_ranker.u_presort.pair_q[1][8] )
  );
  sg13g2_inv_1 _06290_ (
    .Y(_01515_),
    .A(\u_ranker.u_presort.pair_q[3][8] )
  );
  sg13g2_inv_1 _06291_ (
    .Y(_01516_),
    .A(\u_ranker.u_presort.pair_q[3][7] )
  );
  sg13g2_inv_1 _06292_ (
    .Y(_01517_),
    .A(\u_ranker.u_presort.pair_q[3][6] )
  );
  sg13g2_inv_1 _06293_ (
    .Y(_01518_),
    .A(\u_ranker.u_presort.pair_q[1][7] )
  );
  sg13g2_inv_1 _06294_ (
    .Y(_01519_),
    .A(\u_ranker.u_presort.pair_q[1][5] )
  );
  sg13g2_nor2_1 _06295_ (
    .Y(_01520_),
    .A(\u_ranker.u_presort.pair_q[1][6] ),
    .B(_01517_)
  );
  sg13g2_nor3_1 _06296_ (
    .Y(_01521_),
    .A(\u_ranker.u_presort.pair_q[3][5] ),
    .B(_01519_),
    .C(_01520_)
  );
  sg13g2_a221oi_1 _06297_ (
    .Y(_01522_),
    .A1(_01517_),
    .A2(\u_ranker.u_presort.pair_q[1][6] ),
    .B1(_01518_),
    .B2(\u_ranker.u_presort.pair_q[3][7] ),
    .C1(_01521_)
  );
  sg13g2_a221oi_1 _06298_ (
    .Y(_01523_),
    .A1(_01515_),
    .A2(\u_ranker.u_presort.pair_q[1][8] ),
    .B1(_01516_),
    .B2(\u_ranker.u_presort.pair_q[1][7] ),
    .C1(_01522_)
  );
  sg13g2_a221oi_1 _06299_ (
    .Y(_01524_),
    .A1(_01513_),
    .A2(\u_ranker.u_presort.pair_q[3][9] ),
    .B1(_01514_),
    .B2(\u_ranker.u_presort.pair_q[3][8] ),
    .C1(_01523_)
  );
  sg13g2_a221oi_1 _06300_ (
    .Y(_01525_),
    .A1(_01511_),
    .A2(\u_ranker.u_presort.pair_q[1][10] ),
    .B1(_01512_),
    .B2(\u_ranker.u_presort.pair_q[1][9] ),
    .C1(_01524_)
  );
  sg13g2_a221oi_1 _06301_ (
    .Y(_01526_),
    .A1(_01509_),
    .A2(\u_ranker.u_presort.pair_q[3][11] ),
    .B1(_01510_),
    .B2(\u_ranker.u_presort.pair_q[3][10] ),
    .C1(_01525_)
  );
  sg13g2_a21o_1 _06302_ (
    .X(_01527_),
    .A1(_01508_),
    .A2(\u_ranker.u_presort.pair_q[1][11] ),
    .B1(_01526_)
  );
  sg13g2_inv_1 _06303_ (
    .Y(_01528_),
    .A(_01527_)
  );
  sg13g2_buf_2 _06304_ (
    .X(_01529_),
    .A(_01527_)
  );
  sg13g2_a22oi_1 _06305_ (
    .Y(_01530_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[1][0] ),
    .B1(\u_ranker.u_presort.pair_q[3][0] ),
    .B2(_01528_)
  );
  sg13g2_nand2_1 _06306_ (
    .Y(_01531_),
    .A(_01508_),
    .B(_01509_)
  );
  sg13g2_nand2_1 _06307_ (
    .Y(_01532_),
    .A(\u_ranker.u_presort.pair_q[2][11] ),
    .B(\u_ranker.u_presort.pair_q[0][11] )
  );
  sg13g2_buf_1 _06308_ (
    .X(_01533_),
    .A(_01528_)
  );
  sg13g2_buf_2 _06309_ (
    .X(_01534_),
    .A(_01533_)
  );
  sg13g2_nand2_1 _06310_ (
    .Y(_01535_),
    .A(\u_ranker.u_presort.pair_q[3][10] ),
    .B(_01534_)
  );
  sg13g2_a22oi_1 _06311_ (
    .Y(_01536_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[2][10] ),
    .B1(\u_ranker.u_presort.pair_q[0][10] ),
    .B2(_01499_)
  );
  sg13g2_inv_1 _06312_ (
    .Y(_01537_),
    .A(_01536_)
  );
  sg13g2_buf_2 _06313_ (
    .X(_01538_),
    .A(_01527_)
  );
  sg13g2_a22oi_1 _06314_ (
    .Y(_01539_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[1][9] ),
    .B1(\u_ranker.u_presort.pair_q[3][9] ),
    .B2(_01534_)
  );
  sg13g2_inv_1 _06315_ (
    .Y(_01540_),
    .A(_01539_)
  );
  sg13g2_a22oi_1 _06316_ (
    .Y(_01541_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[2][9] ),
    .B1(\u_ranker.u_presort.pair_q[0][9] ),
    .B2(_01499_)
  );
  sg13g2_o21ai_1 _06317_ (
    .Y(_01542_),
    .A1(_01534_),
    .A2(_01510_),
    .B1(_01535_)
  );
  sg13g2_a22oi_1 _06318_ (
    .Y(_01543_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[2][8] ),
    .B1(\u_ranker.u_presort.pair_q[0][8] ),
    .B2(_01499_)
  );
  sg13g2_inv_1 _06319_ (
    .Y(_01544_),
    .A(_01543_)
  );
  sg13g2_a22oi_1 _06320_ (
    .Y(_01545_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[1][8] ),
    .B1(\u_ranker.u_presort.pair_q[3][8] ),
    .B2(_01534_)
  );
  sg13g2_inv_1 _06321_ (
    .Y(_01546_),
    .A(_01541_)
  );
  sg13g2_inv_1 _06322_ (
    .Y(_01547_),
    .A(_01545_)
  );
  sg13g2_buf_2 _06323_ (
    .X(_01548_),
    .A(_01533_)
  );
  sg13g2_a22oi_1 _06324_ (
    .Y(_01549_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[1][7] ),
    .B1(\u_ranker.u_presort.pair_q[3][7] ),
    .B2(_01548_)
  );
  sg13g2_inv_1 _06325_ (
    .Y(_01550_),
    .A(_01549_)
  );
  sg13g2_a22oi_1 _06326_ (
    .Y(_01551_),
    .A1(_01500_),
    .A2(\u_ranker.u_presort.pair_q[2][7] ),
    .B1(\u_ranker.u_presort.pair_q[0][7] ),
    .B2(_01483_)
  );
  sg13g2_inv_1 _06327_ (
    .Y(_01552_),
    .A(_01551_)
  );
  sg13g2_nand2_1 _06328_ (
    .Y(_01553_),
    .A(_01484_),
    .B(_01463_)
  );
  sg13g2_o21ai_1 _06329_ (
    .Y(_01554_),
    .A1(\u_ranker.u_presort.pair_q[0][6] ),
    .A2(_01484_),
    .B1(_01553_)
  );
  sg13g2_buf_2 _06330_ (
    .X(_01555_),
    .A(_01533_)
  );
  sg13g2_buf_2 _06331_ (
    .X(_01556_),
    .A(_01527_)
  );
  sg13g2_inv_1 _06332_ (
    .Y(_01557_),
    .A(\u_ranker.u_presort.pair_q[1][6] )
  );
  sg13g2_a22oi_1 _06333_ (
    .Y(_01558_),
    .A1(_01556_),
    .A2(_01557_),
    .B1(_01517_),
    .B2(_01548_)
  );
  sg13g2_inv_1 _06334_ (
    .Y(_01559_),
    .A(_01558_)
  );
  sg13g2_nand2_1 _06335_ (
    .Y(_01560_),
    .A(_01483_),
    .B(_01464_)
  );
  sg13g2_o21ai_1 _06336_ (
    .Y(_01561_),
    .A1(\u_ranker.u_presort.pair_q[2][5] ),
    .A2(_01478_),
    .B1(_01560_)
  );
  sg13g2_inv_1 _06337_ (
    .Y(_01562_),
    .A(\u_ranker.u_presort.pair_q[3][5] )
  );
  sg13g2_a22oi_1 _06338_ (
    .Y(_01563_),
    .A1(_01556_),
    .A2(_01519_),
    .B1(_01562_),
    .B2(_01555_)
  );
  sg13g2_o21ai_1 _06339_ (
    .Y(_01564_),
    .A1(_01558_),
    .A2(_01554_),
    .B1(_01563_)
  );
  sg13g2_nor2b_1 _06340_ (
    .Y(_01565_),
    .A(_01564_),
    .B_N(_01561_)
  );
  sg13g2_a221oi_1 _06341_ (
    .Y(_01566_),
    .A1(_01552_),
    .A2(_01549_),
    .B1(_01554_),
    .B2(_01558_),
    .C1(_01565_)
  );
  sg13g2_a221oi_1 _06342_ (
    .Y(_01567_),
    .A1(_01547_),
    .A2(_01543_),
    .B1(_01550_),
    .B2(_01551_),
    .C1(_01566_)
  );
  sg13g2_a221oi_1 _06343_ (
    .Y(_01568_),
    .A1(_01544_),
    .A2(_01545_),
    .B1(_01546_),
    .B2(_01539_),
    .C1(_01567_)
  );
  sg13g2_a221oi_1 _06344_ (
    .Y(_01569_),
    .A1(_01540_),
    .A2(_01541_),
    .B1(_01542_),
    .B2(_01536_),
    .C1(_01568_)
  );
  sg13g2_nor2_1 _06345_ (
    .Y(_01570_),
    .A(_01536_),
    .B(_01542_)
  );
  sg13g2_nor2_1 _06346_ (
    .Y(_01571_),
    .A(_01531_),
    .B(_01532_)
  );
  sg13g2_nor3_1 _06347_ (
    .Y(_01572_),
    .A(_01569_),
    .B(_01570_),
    .C(_01571_)
  );
  sg13g2_a21o_1 _06348_ (
    .X(_01573_),
    .A1(_01531_),
    .A2(_01532_),
    .B1(_01572_)
  );
  sg13g2_inv_1 _06349_ (
    .Y(_01574_),
    .A(_01573_)
  );
  sg13g2_a22oi_1 _06350_ (
    .Y(_01575_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[2][0] ),
    .B1(\u_ranker.u_presort.pair_q[0][0] ),
    .B2(_01473_)
  );
  sg13g2_buf_2 _06351_ (
    .X(_01576_),
    .A(_01573_)
  );
  sg13g2_or2_1 _06352_ (
    .X(_01577_),
    .A(_01575_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06353_ (
    .Y(_01578_),
    .A1(_01530_),
    .A2(_01574_),
    .B1(_01577_)
  );
  sg13g2_a22oi_1 _06354_ (
    .Y(_01579_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[1][1] ),
    .B1(\u_ranker.u_presort.pair_q[3][1] ),
    .B2(_01555_)
  );
  sg13g2_buf_1 _06355_ (
    .X(_01580_),
    .A(_01574_)
  );
  sg13g2_buf_2 _06356_ (
    .X(_01581_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _06357_ (
    .Y(_01582_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[2][1] ),
    .B1(\u_ranker.u_presort.pair_q[0][1] ),
    .B2(_01478_)
  );
  sg13g2_or2_1 _06358_ (
    .X(_01583_),
    .A(_01582_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06359_ (
    .Y(_01584_),
    .A1(_01579_),
    .A2(_01581_),
    .B1(_01583_)
  );
  sg13g2_a22oi_1 _06360_ (
    .Y(_01585_),
    .A1(_01527_),
    .A2(\u_ranker.u_presort.pair_q[1][2] ),
    .B1(\u_ranker.u_presort.pair_q[3][2] ),
    .B2(_01528_)
  );
  sg13g2_a22oi_1 _06361_ (
    .Y(_01586_),
    .A1(_01472_),
    .A2(\u_ranker.u_presort.pair_q[2][2] ),
    .B1(\u_ranker.u_presort.pair_q[0][2] ),
    .B2(_01473_)
  );
  sg13g2_or2_1 _06362_ (
    .X(_01587_),
    .A(_01586_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06363_ (
    .Y(_01588_),
    .A1(_01585_),
    .A2(_01574_),
    .B1(_01587_)
  );
  sg13g2_a22oi_1 _06364_ (
    .Y(_01589_),
    .A1(_01556_),
    .A2(\u_ranker.u_presort.pair_q[1][3] ),
    .B1(\u_ranker.u_presort.pair_q[3][3] ),
    .B2(_01548_)
  );
  sg13g2_buf_2 _06365_ (
    .X(_01590_),
    .A(_01580_)
  );
  sg13g2_a22oi_1 _06366_ (
    .Y(_01591_),
    .A1(_01484_),
    .A2(\u_ranker.u_presort.pair_q[2][3] ),
    .B1(\u_ranker.u_presort.pair_q[0][3] ),
    .B2(_01483_)
  );
  sg13g2_buf_2 _06367_ (
    .X(_01592_),
    .A(_01573_)
  );
  sg13g2_or2_1 _06368_ (
    .X(_01593_),
    .A(_01591_),
    .B(_01592_)
  );
  sg13g2_o21ai_1 _06369_ (
    .Y(_01594_),
    .A1(_01589_),
    .A2(_01590_),
    .B1(_01593_)
  );
  sg13g2_a22oi_1 _06370_ (
    .Y(_01595_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[1][4] ),
    .B1(\u_ranker.u_presort.pair_q[3][4] ),
    .B2(_01528_)
  );
  sg13g2_a22oi_1 _06371_ (
    .Y(_01596_),
    .A1(_01474_),
    .A2(\u_ranker.u_presort.pair_q[2][4] ),
    .B1(\u_ranker.u_presort.pair_q[0][4] ),
    .B2(_01473_)
  );
  sg13g2_or2_1 _06372_ (
    .X(_01597_),
    .A(_01596_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06373_ (
    .Y(_01598_),
    .A1(_01595_),
    .A2(_01574_),
    .B1(_01597_)
  );
  sg13g2_nand2_1 _06374_ (
    .Y(_01599_),
    .A(_01581_),
    .B(_01561_)
  );
  sg13g2_o21ai_1 _06375_ (
    .Y(_01600_),
    .A1(_01563_),
    .A2(_01581_),
    .B1(_01599_)
  );
  sg13g2_a22oi_1 _06376_ (
    .Y(_01601_),
    .A1(_01592_),
    .A2(_01559_),
    .B1(_01554_),
    .B2(_01581_)
  );
  sg13g2_inv_1 _06377_ (
    .Y(_01602_),
    .A(_01601_)
  );
  sg13g2_buf_2 _06378_ (
    .X(_01603_),
    .A(_01580_)
  );
  sg13g2_buf_2 _06379_ (
    .X(_01604_),
    .A(_01573_)
  );
  sg13g2_a22oi_1 _06380_ (
    .Y(_01605_),
    .A1(_01604_),
    .A2(_01550_),
    .B1(_01552_),
    .B2(_01590_)
  );
  sg13g2_inv_1 _06381_ (
    .Y(_01606_),
    .A(_01605_)
  );
  sg13g2_a22oi_1 _06382_ (
    .Y(_01607_),
    .A1(_01604_),
    .A2(_01547_),
    .B1(_01544_),
    .B2(_01590_)
  );
  sg13g2_inv_1 _06383_ (
    .Y(_01608_),
    .A(_01607_)
  );
  sg13g2_a22oi_1 _06384_ (
    .Y(_01609_),
    .A1(_01604_),
    .A2(_01540_),
    .B1(_01546_),
    .B2(_01603_)
  );
  sg13g2_inv_1 _06385_ (
    .Y(_01610_),
    .A(_01609_)
  );
  sg13g2_a22oi_1 _06386_ (
    .Y(_01611_),
    .A1(_01604_),
    .A2(_01542_),
    .B1(_01537_),
    .B2(_01603_)
  );
  sg13g2_inv_1 _06387_ (
    .Y(_01612_),
    .A(_01611_)
  );
  sg13g2_nand2b_1 _06388_ (
    .Y(_01613_),
    .A_N(_01531_),
    .B(_01532_)
  );
  sg13g2_or2_1 _06389_ (
    .X(_01614_),
    .A(_01530_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06390_ (
    .Y(_01615_),
    .A1(_01575_),
    .A2(_01574_),
    .B1(_01614_)
  );
  sg13g2_or2_1 _06391_ (
    .X(_01616_),
    .A(_01579_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06392_ (
    .Y(_01617_),
    .A1(_01582_),
    .A2(_01574_),
    .B1(_01616_)
  );
  sg13g2_nand2b_1 _06393_ (
    .Y(_01618_),
    .A_N(_01585_),
    .B(_01581_)
  );
  sg13g2_o21ai_1 _06394_ (
    .Y(_01619_),
    .A1(_01586_),
    .A2(_01581_),
    .B1(_01618_)
  );
  sg13g2_or2_1 _06395_ (
    .X(_01620_),
    .A(_01589_),
    .B(_01592_)
  );
  sg13g2_o21ai_1 _06396_ (
    .Y(_01621_),
    .A1(_01591_),
    .A2(_01590_),
    .B1(_01620_)
  );
  sg13g2_or2_1 _06397_ (
    .X(_01622_),
    .A(_01595_),
    .B(_01576_)
  );
  sg13g2_o21ai_1 _06398_ (
    .Y(_01623_),
    .A1(_01596_),
    .A2(_01574_),
    .B1(_01622_)
  );
  sg13g2_nand2_1 _06399_ (
    .Y(_01624_),
    .A(_01592_),
    .B(_01561_)
  );
  sg13g2_o21ai_1 _06400_ (
    .Y(_01625_),
    .A1(_01563_),
    .A2(_01592_),
    .B1(_01624_)
  );
  sg13g2_a22oi_1 _06401_ (
    .Y(_01626_),
    .A1(_01592_),
    .A2(_01554_),
    .B1(_01559_),
    .B2(_01581_)
  );
  sg13g2_inv_1 _06402_ (
    .Y(_01627_),
    .A(_01626_)
  );
  sg13g2_a22oi_1 _06403_ (
    .Y(_01628_),
    .A1(_01592_),
    .A2(_01552_),
    .B1(_01550_),
    .B2(_01590_)
  );
  sg13g2_inv_1 _06404_ (
    .Y(_01629_),
    .A(_01628_)
  );
  sg13g2_a22oi_1 _06405_ (
    .Y(_01630_),
    .A1(_01604_),
    .A2(_01544_),
    .B1(_01547_),
    .B2(_01603_)
  );
  sg13g2_inv_1 _06406_ (
    .Y(_01631_),
    .A(_01630_)
  );
  sg13g2_a22oi_1 _06407_ (
    .Y(_01632_),
    .A1(_01604_),
    .A2(_01546_),
    .B1(_01540_),
    .B2(_01603_)
  );
  sg13g2_inv_1 _06408_ (
    .Y(_01633_),
    .A(_01632_)
  );
  sg13g2_a22oi_1 _06409_ (
    .Y(_01634_),
    .A1(_01604_),
    .A2(_01537_),
    .B1(_01542_),
    .B2(_01603_)
  );
  sg13g2_inv_1 _06410_ (
    .Y(_01635_),
    .A(_01634_)
  );
  sg13g2_nor2b_1 _06411_ (
    .Y(_01636_),
    .A(_01532_),
    .B_N(_01531_)
  );
  sg13g2_a22oi_1 _06412_ (
    .Y(_01637_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[3][0] ),
    .B1(\u_ranker.u_presort.pair_q[1][0] ),
    .B2(_01528_)
  );
  sg13g2_inv_1 _06413_ (
    .Y(_01638_),
    .A(_01637_)
  );
  sg13g2_a22oi_1 _06414_ (
    .Y(_01639_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[3][1] ),
    .B1(\u_ranker.u_presort.pair_q[1][1] ),
    .B2(_01555_)
  );
  sg13g2_inv_1 _06415_ (
    .Y(_01640_),
    .A(_01639_)
  );
  sg13g2_a22oi_1 _06416_ (
    .Y(_01641_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[3][2] ),
    .B1(\u_ranker.u_presort.pair_q[1][2] ),
    .B2(_01528_)
  );
  sg13g2_inv_1 _06417_ (
    .Y(_01642_),
    .A(_01641_)
  );
  sg13g2_a22oi_1 _06418_ (
    .Y(_01643_),
    .A1(_01556_),
    .A2(\u_ranker.u_presort.pair_q[3][3] ),
    .B1(\u_ranker.u_presort.pair_q[1][3] ),
    .B2(_01548_)
  );
  sg13g2_inv_1 _06419_ (
    .Y(_01644_),
    .A(_01643_)
  );
  sg13g2_a22oi_1 _06420_ (
    .Y(_01645_),
    .A1(_01529_),
    .A2(\u_ranker.u_presort.pair_q[3][4] ),
    .B1(\u_ranker.u_presort.pair_q[1][4] ),
    .B2(_01528_)
  );
  sg13g2_inv_1 _06421_ (
    .Y(_01646_),
    .A(_01645_)
  );
  sg13g2_a22oi_1 _06422_ (
    .Y(_01647_),
    .A1(_01556_),
    .A2(_01562_),
    .B1(_01519_),
    .B2(_01555_)
  );
  sg13g2_inv_1 _06423_ (
    .Y(_01648_),
    .A(_01647_)
  );
  sg13g2_a22oi_1 _06424_ (
    .Y(_01649_),
    .A1(_01556_),
    .A2(_01517_),
    .B1(_01557_),
    .B2(_01548_)
  );
  sg13g2_inv_1 _06425_ (
    .Y(_01650_),
    .A(_01649_)
  );
  sg13g2_a22oi_1 _06426_ (
    .Y(_01651_),
    .A1(_01556_),
    .A2(\u_ranker.u_presort.pair_q[3][7] ),
    .B1(\u_ranker.u_presort.pair_q[1][7] ),
    .B2(_01555_)
  );
  sg13g2_inv_1 _06427_ (
    .Y(_01652_),
    .A(_01651_)
  );
  sg13g2_a22oi_1 _06428_ (
    .Y(_01653_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[3][8] ),
    .B1(\u_ranker.u_presort.pair_q[1][8] ),
    .B2(_01548_)
  );
  sg13g2_inv_1 _06429_ (
    .Y(_01654_),
    .A(_01653_)
  );
  sg13g2_a22oi_1 _06430_ (
    .Y(_01655_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[3][9] ),
    .B1(\u_ranker.u_presort.pair_q[1][9] ),
    .B2(_01534_)
  );
  sg13g2_inv_1 _06431_ (
    .Y(_01656_),
    .A(_01655_)
  );
  sg13g2_a22oi_1 _06432_ (
    .Y(_01657_),
    .A1(_01538_),
    .A2(\u_ranker.u_presort.pair_q[3][10] ),
    .B1(\u_ranker.u_presort.pair_q[1][10] ),
    .B2(_01534_)
  );
  sg13g2_inv_1 _06433_ (
    .Y(_01658_),
    .A(_01657_)
  );
  sg13g2_nor2_1 _06434_ (
    .Y(_01659_),
    .A(_01508_),
    .B(_01509_)
  );
  sg13g2_nor3_1 _06435_ (
    .Y(_01660_),
    .A(\u_settings.k_q[0] ),
    .B(\u_settings.k_q[1] ),
    .C(\u_settings.k_q[2] )
  );
  sg13g2_nand3_1 _06436_ (
    .Y(_01661_),
    .A(\u_settings.k_q[0] ),
    .B(\u_settings.k_q[1] ),
    .C(\u_settings.k_q[2] )
  );
  sg13g2_nand3b_1 _06437_ (
    .Y(_01662_),
    .A_N(_01660_),
    .B(_01661_),
    .C(_01440_)
  );
  sg13g2_inv_1 _06438_ (
    .Y(_01663_),
    .A(_01662_)
  );
  sg13g2_a22oi_1 _06439_ (
    .Y(_01664_),
    .A1(_01662_),
    .A2(\u_settings.k_next[0] ),
    .B1(\u_settings.k_q[0] ),
    .B2(_01663_)
  );
  sg13g2_inv_1 _06440_ (
    .Y(_01665_),
    .A(_01664_)
  );
  sg13g2_a22oi_1 _06441_ (
    .Y(_01666_),
    .A1(_01662_),
    .A2(\u_settings.k_next[1] ),
    .B1(\u_settings.k_q[1] ),
    .B2(_01663_)
  );
  sg13g2_inv_1 _06442_ (
    .Y(_01667_),
    .A(_01666_)
  );
  sg13g2_a22oi_1 _06443_ (
    .Y(_01668_),
    .A1(_01662_),
    .A2(_01445_),
    .B1(\u_settings.k_q[2] ),
    .B2(_01663_)
  );
  sg13g2_nand2_1 _06444_ (
    .Y(_01669_),
    .A(\u_binner.slot_number[0] ),
    .B(\u_binner.slot_valid[0] )
  );
  sg13g2_nor2b_1 _06445_ (
    .Y(_01670_),
    .A(_01669_),
    .B_N(\u_binner.slot_number[1] )
  );
  sg13g2_inv_1 _06446_ (
    .Y(_01671_),
    .A(_01670_)
  );
  sg13g2_nand3_1 _06447_ (
    .Y(_01672_),
    .A(\u_binner.slot_number[6] ),
    .B(\u_binner.slot_number[7] ),
    .C(\u_binner.slot_valid[1] )
  );
  sg13g2_nand2_1 _06448_ (
    .Y(_01673_),
    .A(_01671_),
    .B(_01672_)
  );
  sg13g2_nand3_1 _06449_ (
    .Y(_01674_),
    .A(\u_binner.slot_number[12] ),
    .B(\u_binner.slot_number[13] ),
    .C(\u_binner.slot_valid[2] )
  );
  sg13g2_nand2b_1 _06450_ (
    .Y(_01675_),
    .A_N(_01673_),
    .B(_01674_)
  );
  sg13g2_inv_1 _06451_ (
    .Y(_01676_),
    .A(_01675_)
  );
  sg13g2_inv_1 _06452_ (
    .Y(_01677_),
    .A(\u_binner.slot_symbol[0] )
  );
  sg13g2_buf_2 _06453_ (
    .X(_01678_),
    .A(_01676_)
  );
  sg13g2_buf_2 _06454_ (
    .X(_01679_),
    .A(_01678_)
  );
  sg13g2_nor2_1 _06455_ (
    .Y(_01680_),
    .A(_01677_),
    .B(_01679_)
  );
  sg13g2_a21o_1 _06456_ (
    .X(_01681_),
    .A1(_01676_),
    .A2(\u_writer.write_symbol[0] ),
    .B1(_01680_)
  );
  sg13g2_buf_2 _06457_ (
    .X(_01682_),
    .A(_01675_)
  );
  sg13g2_a22oi_1 _06458_ (
    .Y(_01683_),
    .A1(_01682_),
    .A2(\u_binner.slot_symbol[1] ),
    .B1(\u_writer.write_symbol[1] ),
    .B2(_01679_)
  );
  sg13g2_inv_1 _06459_ (
    .Y(_01684_),
    .A(_01683_)
  );
  sg13g2_inv_1 _06460_ (
    .Y(_01685_),
    .A(\u_window.read_bank_delay[1] )
  );
  sg13g2_buf_2 _06461_ (
    .X(_01686_),
    .A(_01685_)
  );
  sg13g2_inv_1 _06462_ (
    .Y(_01687_),
    .A(\u_window.read_bank_delay[1] )
  );
  sg13g2_inv_1 _06463_ (
    .Y(_01688_),
    .A(_01687_)
  );
  sg13g2_inv_1 _06464_ (
    .Y(_01689_),
    .A(_01688_)
  );
  sg13g2_inv_1 _06465_ (
    .Y(_01690_),
    .A(_01689_)
  );
  sg13g2_inv_1 _06466_ (
    .Y(_01691_),
    .A(_01685_)
  );
  sg13g2_a22oi_1 _06467_ (
    .Y(_01692_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[24] ),
    .B1(\u_window.g_bank[1].dout[24] ),
    .B2(_01691_)
  );
  sg13g2_a22oi_1 _06468_ (
    .Y(_01693_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[28] ),
    .B1(\u_window.g_bank[1].dout[28] ),
    .B2(_01690_)
  );
  sg13g2_nor2_1 _06469_ (
    .Y(_01694_),
    .A(_01692_),
    .B(_01693_)
  );
  sg13g2_a21o_1 _06470_ (
    .X(_01695_),
    .A1(_01693_),
    .A2(_01692_),
    .B1(_01694_)
  );
  sg13g2_inv_1 _06471_ (
    .Y(_01696_),
    .A(\u_window.read_bank_delay[1] )
  );
  sg13g2_inv_1 _06472_ (
    .Y(_01697_),
    .A(_01696_)
  );
  sg13g2_nor2b_1 _06473_ (
    .Y(_01698_),
    .A(_01697_),
    .B_N(\u_window.g_bank[0].dout[23] )
  );
  sg13g2_a21oi_1 _06474_ (
    .Y(_01699_),
    .A1(\u_window.g_bank[1].dout[23] ),
    .A2(\u_window.read_bank_delay[1] ),
    .B1(_01698_)
  );
  sg13g2_a22oi_1 _06475_ (
    .Y(_01700_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[19] ),
    .B1(\u_window.g_bank[1].dout[19] ),
    .B2(_01688_)
  );
  sg13g2_inv_1 _06476_ (
    .Y(_01701_),
    .A(_01700_)
  );
  sg13g2_xnor2_1 _06477_ (
    .Y(_01702_),
    .A(_01699_),
    .B(_01701_)
  );
  sg13g2_inv_1 _06478_ (
    .Y(_01703_),
    .A(_01702_)
  );
  sg13g2_a22oi_1 _06479_ (
    .Y(_01704_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[22] ),
    .B1(\u_window.g_bank[1].dout[22] ),
    .B2(_01691_)
  );
  sg13g2_a22oi_1 _06480_ (
    .Y(_01705_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[18] ),
    .B1(\u_window.g_bank[1].dout[18] ),
    .B2(_01691_)
  );
  sg13g2_a22oi_1 _06481_ (
    .Y(_01706_),
    .A1(_01687_),
    .A2(\u_window.g_bank[0].dout[21] ),
    .B1(\u_window.g_bank[1].dout[21] ),
    .B2(_01690_)
  );
  sg13g2_a22oi_1 _06482_ (
    .Y(_01707_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[17] ),
    .B1(\u_window.g_bank[1].dout[17] ),
    .B2(_01691_)
  );
  sg13g2_nor2b_1 _06483_ (
    .Y(_01708_),
    .A(_01707_),
    .B_N(_01706_)
  );
  sg13g2_nand2b_1 _06484_ (
    .Y(_01709_),
    .A_N(_01706_),
    .B(_01707_)
  );
  sg13g2_nand2b_1 _06485_ (
    .Y(_01710_),
    .A_N(_01708_),
    .B(_01709_)
  );
  sg13g2_a22oi_1 _06486_ (
    .Y(_01711_),
    .A1(_01696_),
    .A2(\u_window.g_bank[0].dout[20] ),
    .B1(\u_window.g_bank[1].dout[20] ),
    .B2(_01697_)
  );
  sg13g2_a22oi_1 _06487_ (
    .Y(_01712_),
    .A1(_01696_),
    .A2(\u_window.g_bank[0].dout[16] ),
    .B1(\u_window.g_bank[1].dout[16] ),
    .B2(_01697_)
  );
  sg13g2_nor2_1 _06488_ (
    .Y(_01713_),
    .A(_01711_),
    .B(_01712_)
  );
  sg13g2_nand2_1 _06489_ (
    .Y(_01714_),
    .A(_01710_),
    .B(_01713_)
  );
  sg13g2_o21ai_1 _06490_ (
    .Y(_01715_),
    .A1(_01706_),
    .A2(_01707_),
    .B1(_01714_)
  );
  sg13g2_nor2b_1 _06491_ (
    .Y(_01716_),
    .A(_01704_),
    .B_N(_01705_)
  );
  sg13g2_nand2b_1 _06492_ (
    .Y(_01717_),
    .A_N(_01705_),
    .B(_01704_)
  );
  sg13g2_nand2b_1 _06493_ (
    .Y(_01718_),
    .A_N(_01716_),
    .B(_01717_)
  );
  sg13g2_nand2_1 _06494_ (
    .Y(_01719_),
    .A(_01715_),
    .B(_01718_)
  );
  sg13g2_o21ai_1 _06495_ (
    .Y(_01720_),
    .A1(_01704_),
    .A2(_01705_),
    .B1(_01719_)
  );
  sg13g2_nor2_1 _06496_ (
    .Y(_01721_),
    .A(_01700_),
    .B(_01699_)
  );
  sg13g2_a21oi_1 _06497_ (
    .Y(_01722_),
    .A1(_01702_),
    .A2(_01720_),
    .B1(_01721_)
  );
  sg13g2_a22oi_1 _06498_ (
    .Y(_01723_),
    .A1(_01687_),
    .A2(\u_window.g_bank[0].dout[27] ),
    .B1(\u_window.g_bank[1].dout[27] ),
    .B2(_01688_)
  );
  sg13g2_a22oi_1 _06499_ (
    .Y(_01724_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[31] ),
    .B1(\u_window.g_bank[1].dout[31] ),
    .B2(_01688_)
  );
  sg13g2_nor2b_1 _06500_ (
    .Y(_01725_),
    .A(_01723_),
    .B_N(_01724_)
  );
  sg13g2_nand2b_1 _06501_ (
    .Y(_01726_),
    .A_N(_01724_),
    .B(_01723_)
  );
  sg13g2_nand2b_1 _06502_ (
    .Y(_01727_),
    .A_N(_01725_),
    .B(_01726_)
  );
  sg13g2_a22oi_1 _06503_ (
    .Y(_01728_),
    .A1(_01687_),
    .A2(\u_window.g_bank[0].dout[26] ),
    .B1(\u_window.g_bank[1].dout[26] ),
    .B2(_01690_)
  );
  sg13g2_a22oi_1 _06504_ (
    .Y(_01729_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[30] ),
    .B1(\u_window.g_bank[1].dout[30] ),
    .B2(_01690_)
  );
  sg13g2_nor2b_1 _06505_ (
    .Y(_01730_),
    .A(_01729_),
    .B_N(_01728_)
  );
  sg13g2_nand2b_1 _06506_ (
    .Y(_01731_),
    .A_N(_01728_),
    .B(_01729_)
  );
  sg13g2_nand2b_1 _06507_ (
    .Y(_01732_),
    .A_N(_01730_),
    .B(_01731_)
  );
  sg13g2_a22oi_1 _06508_ (
    .Y(_01733_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[29] ),
    .B1(\u_window.g_bank[1].dout[29] ),
    .B2(\u_window.read_bank_delay[1] )
  );
  sg13g2_a22oi_1 _06509_ (
    .Y(_01734_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[25] ),
    .B1(\u_window.g_bank[1].dout[25] ),
    .B2(_01691_)
  );
  sg13g2_nor2b_1 _06510_ (
    .Y(_01735_),
    .A(_01734_),
    .B_N(_01733_)
  );
  sg13g2_nand2b_1 _06511_ (
    .Y(_01736_),
    .A_N(_01733_),
    .B(_01734_)
  );
  sg13g2_nand2b_1 _06512_ (
    .Y(_01737_),
    .A_N(_01735_),
    .B(_01736_)
  );
  sg13g2_nand2_1 _06513_ (
    .Y(_01738_),
    .A(_01737_),
    .B(_01694_)
  );
  sg13g2_o21ai_1 _06514_ (
    .Y(_01739_),
    .A1(_01733_),
    .A2(_01734_),
    .B1(_01738_)
  );
  sg13g2_nand2_1 _06515_ (
    .Y(_01740_),
    .A(_01732_),
    .B(_01739_)
  );
  sg13g2_o21ai_1 _06516_ (
    .Y(_01741_),
    .A1(_01728_),
    .A2(_01729_),
    .B1(_01740_)
  );
  sg13g2_nand2_1 _06517_ (
    .Y(_01742_),
    .A(_01727_),
    .B(_01741_)
  );
  sg13g2_o21ai_1 _06518_ (
    .Y(_01743_),
    .A1(_01723_),
    .A2(_01724_),
    .B1(_01742_)
  );
  sg13g2_o21ai_1 _06519_ (
    .Y(_01744_),
    .A1(_01713_),
    .A2(_01710_),
    .B1(_01714_)
  );
  sg13g2_xor2_1 _06520_ (
    .X(_01745_),
    .A(_01694_),
    .B(_01737_)
  );
  sg13g2_o21ai_1 _06521_ (
    .Y(_01746_),
    .A1(_01718_),
    .A2(_01715_),
    .B1(_01719_)
  );
  sg13g2_xor2_1 _06522_ (
    .X(_01747_),
    .A(_01732_),
    .B(_01739_)
  );
  sg13g2_nand2b_1 _06523_ (
    .Y(_01748_),
    .A_N(_01711_),
    .B(_01712_)
  );
  sg13g2_o21ai_1 _06524_ (
    .Y(_01749_),
    .A1(_01712_),
    .A2(_01713_),
    .B1(_01748_)
  );
  sg13g2_nor2_1 _06525_ (
    .Y(_01750_),
    .A(_01745_),
    .B(_01744_)
  );
  sg13g2_nor3_1 _06526_ (
    .Y(_01751_),
    .A(_01695_),
    .B(_01749_),
    .C(_01750_)
  );
  sg13g2_a221oi_1 _06527_ (
    .Y(_01752_),
    .A1(_01744_),
    .A2(_01745_),
    .B1(_01746_),
    .B2(_01747_),
    .C1(_01751_)
  );
  sg13g2_xnor2_1 _06528_ (
    .Y(_01753_),
    .A(_01702_),
    .B(_01720_)
  );
  sg13g2_xor2_1 _06529_ (
    .X(_01754_),
    .A(_01727_),
    .B(_01741_)
  );
  sg13g2_or2_1 _06530_ (
    .X(_01755_),
    .A(_01747_),
    .B(_01746_)
  );
  sg13g2_o21ai_1 _06531_ (
    .Y(_01756_),
    .A1(_01753_),
    .A2(_01754_),
    .B1(_01755_)
  );
  sg13g2_a22oi_1 _06532_ (
    .Y(_01757_),
    .A1(_01743_),
    .A2(_01722_),
    .B1(_01753_),
    .B2(_01754_)
  );
  sg13g2_o21ai_1 _06533_ (
    .Y(_01758_),
    .A1(_01752_),
    .A2(_01756_),
    .B1(_01757_)
  );
  sg13g2_o21ai_1 _06534_ (
    .Y(_01759_),
    .A1(_01722_),
    .A2(_01743_),
    .B1(_01758_)
  );
  sg13g2_inv_1 _06535_ (
    .Y(_01760_),
    .A(_01759_)
  );
  sg13g2_inv_1 _06536_ (
    .Y(_01761_),
    .A(_01760_)
  );
  sg13g2_nand2_1 _06537_ (
    .Y(_01762_),
    .A(_01761_),
    .B(_01749_)
  );
  sg13g2_o21ai_1 _06538_ (
    .Y(_01763_),
    .A1(_01695_),
    .A2(_01761_),
    .B1(_01762_)
  );
  sg13g2_nand2b_1 _06539_ (
    .Y(_01764_),
    .A_N(_01693_),
    .B(_01692_)
  );
  sg13g2_xor2_1 _06540_ (
    .X(_01765_),
    .A(_01764_),
    .B(_01737_)
  );
  sg13g2_inv_1 _06541_ (
    .Y(_01766_),
    .A(_01759_)
  );
  sg13g2_inv_1 _06542_ (
    .Y(_01767_),
    .A(_01766_)
  );
  sg13g2_xnor2_1 _06543_ (
    .Y(_01768_),
    .A(_01748_),
    .B(_01710_)
  );
  sg13g2_nand2_1 _06544_ (
    .Y(_01769_),
    .A(_01759_),
    .B(_01768_)
  );
  sg13g2_o21ai_1 _06545_ (
    .Y(_01770_),
    .A1(_01759_),
    .A2(_01765_),
    .B1(_01769_)
  );
  sg13g2_o21ai_1 _06546_ (
    .Y(_01771_),
    .A1(_01748_),
    .A2(_01708_),
    .B1(_01709_)
  );
  sg13g2_a21oi_1 _06547_ (
    .Y(_01772_),
    .A1(_01771_),
    .A2(_01717_),
    .B1(_01716_)
  );
  sg13g2_a22oi_1 _06548_ (
    .Y(_01773_),
    .A1(_01771_),
    .A2(_01718_),
    .B1(_01717_),
    .B2(_01772_)
  );
  sg13g2_a21oi_1 _06549_ (
    .Y(_01774_),
    .A1(_01764_),
    .A2(_01736_),
    .B1(_01735_)
  );
  sg13g2_xor2_1 _06550_ (
    .X(_01775_),
    .A(_01732_),
    .B(_01774_)
  );
  sg13g2_a22oi_1 _06551_ (
    .Y(_01776_),
    .A1(_01767_),
    .A2(_01773_),
    .B1(_01775_),
    .B2(_01766_)
  );
  sg13g2_inv_1 _06552_ (
    .Y(_01777_),
    .A(_01776_)
  );
  sg13g2_inv_1 _06553_ (
    .Y(_01778_),
    .A(_01759_)
  );
  sg13g2_inv_1 _06554_ (
    .Y(_01779_),
    .A(_01778_)
  );
  sg13g2_xnor2_1 _06555_ (
    .Y(_01780_),
    .A(_01702_),
    .B(_01772_)
  );
  sg13g2_o21ai_1 _06556_ (
    .Y(_01781_),
    .A1(_01730_),
    .A2(_01774_),
    .B1(_01731_)
  );
  sg13g2_xnor2_1 _06557_ (
    .Y(_01782_),
    .A(_01727_),
    .B(_01781_)
  );
  sg13g2_a22oi_1 _06558_ (
    .Y(_01783_),
    .A1(_01779_),
    .A2(_01780_),
    .B1(_01782_),
    .B2(_01778_)
  );
  sg13g2_inv_1 _06559_ (
    .Y(_01784_),
    .A(_01783_)
  );
  sg13g2_a22oi_1 _06560_ (
    .Y(_01785_),
    .A1(_01701_),
    .A2(_01699_),
    .B1(_01703_),
    .B2(_01772_)
  );
  sg13g2_a21oi_1 _06561_ (
    .Y(_01786_),
    .A1(_01781_),
    .A2(_01726_),
    .B1(_01725_)
  );
  sg13g2_a22oi_1 _06562_ (
    .Y(_01787_),
    .A1(_01767_),
    .A2(_01785_),
    .B1(_01786_),
    .B2(_01766_)
  );
  sg13g2_inv_1 _06563_ (
    .Y(_01788_),
    .A(_01787_)
  );
  sg13g2_inv_1 _06564_ (
    .Y(_01789_),
    .A(_01744_)
  );
  sg13g2_a22oi_1 _06565_ (
    .Y(_01790_),
    .A1(_01761_),
    .A2(_01789_),
    .B1(_01745_),
    .B2(_01760_)
  );
  sg13g2_inv_1 _06566_ (
    .Y(_01791_),
    .A(_01790_)
  );
  sg13g2_inv_1 _06567_ (
    .Y(_01792_),
    .A(_01746_)
  );
  sg13g2_a22oi_1 _06568_ (
    .Y(_01793_),
    .A1(_01779_),
    .A2(_01792_),
    .B1(_01747_),
    .B2(_01778_)
  );
  sg13g2_inv_1 _06569_ (
    .Y(_01794_),
    .A(_01793_)
  );
  sg13g2_inv_1 _06570_ (
    .Y(_01795_),
    .A(_01753_)
  );
  sg13g2_a22oi_1 _06571_ (
    .Y(_01796_),
    .A1(_01779_),
    .A2(_01795_),
    .B1(_01754_),
    .B2(_01778_)
  );
  sg13g2_inv_1 _06572_ (
    .Y(_01797_),
    .A(_01796_)
  );
  sg13g2_nand2b_1 _06573_ (
    .Y(_01798_),
    .A_N(_01743_),
    .B(_01722_)
  );
  sg13g2_a22oi_1 _06574_ (
    .Y(_01799_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[12] ),
    .B1(\u_window.g_bank[1].dout[12] ),
    .B2(_01691_)
  );
  sg13g2_a22oi_1 _06575_ (
    .Y(_01800_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[8] ),
    .B1(\u_window.g_bank[1].dout[8] ),
    .B2(_01690_)
  );
  sg13g2_nor2_1 _06576_ (
    .Y(_01801_),
    .A(_01799_),
    .B(_01800_)
  );
  sg13g2_a21o_1 _06577_ (
    .X(_01802_),
    .A1(_01799_),
    .A2(_01800_),
    .B1(_01801_)
  );
  sg13g2_a22oi_1 _06578_ (
    .Y(_01803_),
    .A1(_01687_),
    .A2(\u_window.g_bank[0].dout[15] ),
    .B1(\u_window.g_bank[1].dout[15] ),
    .B2(_01691_)
  );
  sg13g2_a22oi_1 _06579_ (
    .Y(_01804_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[11] ),
    .B1(\u_window.g_bank[1].dout[11] ),
    .B2(\u_window.read_bank_delay[1] )
  );
  sg13g2_xnor2_1 _06580_ (
    .Y(_01805_),
    .A(_01803_),
    .B(_01804_)
  );
  sg13g2_a22oi_1 _06581_ (
    .Y(_01806_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[14] ),
    .B1(\u_window.g_bank[1].dout[14] ),
    .B2(\u_window.read_bank_delay[1] )
  );
  sg13g2_a22oi_1 _06582_ (
    .Y(_01807_),
    .A1(_01685_),
    .A2(\u_window.g_bank[0].dout[10] ),
    .B1(\u_window.g_bank[1].dout[10] ),
    .B2(_01697_)
  );
  sg13g2_a22oi_1 _06583_ (
    .Y(_01808_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[13] ),
    .B1(\u_window.g_bank[1].dout[13] ),
    .B2(_01688_)
  );
  sg13g2_a22oi_1 _06584_ (
    .Y(_01809_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[9] ),
    .B1(\u_window.g_bank[1].dout[9] ),
    .B2(_01688_)
  );
  sg13g2_xnor2_1 _06585_ (
    .Y(_01810_),
    .A(_01808_),
    .B(_01809_)
  );
  sg13g2_nand2b_1 _06586_ (
    .Y(_01811_),
    .A_N(_01810_),
    .B(_01801_)
  );
  sg13g2_o21ai_1 _06587_ (
    .Y(_01812_),
    .A1(_01808_),
    .A2(_01809_),
    .B1(_01811_)
  );
  sg13g2_xnor2_1 _06588_ (
    .Y(_01813_),
    .A(_01806_),
    .B(_01807_)
  );
  sg13g2_inv_1 _06589_ (
    .Y(_01814_),
    .A(_01813_)
  );
  sg13g2_nand2_1 _06590_ (
    .Y(_01815_),
    .A(_01812_),
    .B(_01814_)
  );
  sg13g2_o21ai_1 _06591_ (
    .Y(_01816_),
    .A1(_01806_),
    .A2(_01807_),
    .B1(_01815_)
  );
  sg13g2_nand2b_1 _06592_ (
    .Y(_01817_),
    .A_N(_01805_),
    .B(_01816_)
  );
  sg13g2_o21ai_1 _06593_ (
    .Y(_01818_),
    .A1(_01803_),
    .A2(_01804_),
    .B1(_01817_)
  );
  sg13g2_a22oi_1 _06594_ (
    .Y(_01819_),
    .A1(_01686_),
    .A2(\u_window.g_bank[0].dout[7] ),
    .B1(\u_window.g_bank[1].dout[7] ),
    .B2(_01690_)
  );
  sg13g2_a22oi_1 _06595_ (
    .Y(_01820_),
    .A1(_01687_),
    .A2(\u_window.g_bank[0].dout[3] ),
    .B1(\u_window.g_bank[1].dout[3] ),
    .B2(_01690_)
  );
  sg13g2_xnor2_1 _06596_ (
    .Y(_01821_),
    .A(_01819_),
    .B(_01820_)
  );
  sg13g2_a22oi_1 _06597_ (
    .Y(_01822_),
    .A1(\u_window.g_bank[0].dout[6] ),
    .A2(_01696_),
    .B1(\u_window.g_bank[1].dout[6] ),
    .B2(_01697_)
  );
  sg13g2_a22oi_1 _06598_ (
    .Y(_01823_),
    .A1(_01696_),
    .A2(\u_window.g_bank[0].dout[2] ),
    .B1(\u_window.g_bank[1].dout[2] ),
    .B2(_01697_)
  );
  sg13g2_a22oi_1 _06599_ (
    .Y(_01824_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[5] ),
    .B1(\u_window.g_bank[1].dout[5] ),
    .B2(_01688_)
  );
  sg13g2_a22oi_1 _06600_ (
    .Y(_01825_),
    .A1(_01689_),
    .A2(\u_window.g_bank[0].dout[1] ),
    .B1(\u_window.g_bank[1].dout[1] ),
    .B2(_01690_)
  );
  sg13g2_xnor2_1 _06601_ (
    .Y(_01826_),
    .A(_01824_),
    .B(_01825_)
  );
  sg13g2_a22oi_1 _06602_ (
    .Y(_01827_),
    .A1(_01696_),
    .A2(\u_window.g_bank[0].dout[4] ),
    .B1(\u_window.g_bank[1].dout[4] ),
    .B2(_01697_)
  );
  sg13g2_a22oi_1 _06603_ (
    .Y(_01828_),
    .A1(_01696_),
    .A2(\u_window.g_bank[0].dout[0] ),
    .B1(\u_window.g_bank[1].dout[0] ),
    .B2(_01697_)
  );
  sg13g2_nor2_1 _06604_ (
    .Y(_01829_),
    .A(_01827_),
    .B(_01828_)
  );
  sg13g2_nand2b_1 _06605_ (
    .Y(_01830_),
    .A_N(_01826_),
    .B(_01829_)
  );
  sg13g2_o21ai_1 _06606_ (
    .Y(_01831_),
    .A1(_01824_),
    .A2(_01825_),
    .B1(_01830_)
  );
  sg13g2_inv_1 _06607_ (
    .Y(_01832_),
    .A(_01823_)
  );
  sg13g2_nand2_1 _06608_ (
    .Y(_01833_),
    .A(_01832_),
    .B(_01822_)
  );
  sg13g2_o21ai_1 _06609_ (
    .Y(_01834_),
    .A1(_01832_),
    .A2(_01822_),
    .B1(_01833_)
  );
  sg13g2_nand2_1 _06610_ (
    .Y(_01835_),
    .A(_01831_),
    .B(_01834_)
  );
  sg13g2_o21ai_1 _06611_ (
    .Y(_01836_),
    .A1(_01822_),
    .A2(_01823_),
    .B1(_01835_)
  );
  sg13g2_nand2b_1 _06612_ (
    .Y(_01837_),
    .A_N(_01821_),
    .B(_01836_)
  );
  sg13g2_o21ai_1 _06613_ (
    .Y(_01838_),
    .A1(_01819_),
    .A2(_01820_),
    .B1(_01837_)
  );
  sg13g2_inv_1 _06614_ (
    .Y(_01839_),
    .A(_01838_)
  );
  sg13g2_xnor2_1 _06615_ (
    .Y(_01840_),
    .A(_01801_),
    .B(_01810_)
  );
  sg13g2_xnor2_1 _06616_ (
    .Y(_01841_),
    .A(_01829_),
    .B(_01826_)
  );
  sg13g2_nand2b_1 _06617_ (
    .Y(_01842_),
    .A_N(_01840_),
    .B(_01841_)
  );
  sg13g2_nand2b_1 _06618_ (
    .Y(_01843_),
    .A_N(_01827_),
    .B(_01828_)
  );
  sg13g2_o21ai_1 _06619_ (
    .Y(_01844_),
    .A1(_01828_),
    .A2(_01829_),
    .B1(_01843_)
  );
  sg13g2_nor2_1 _06620_ (
    .Y(_01845_),
    .A(_01802_),
    .B(_01844_)
  );
  sg13g2_o21ai_1 _06621_ (
    .Y(_01846_),
    .A1(_01834_),
    .A2(_01831_),
    .B1(_01835_)
  );
  sg13g2_inv_1 _06622_ (
    .Y(_01847_),
    .A(_01846_)
  );
  sg13g2_xnor2_1 _06623_ (
    .Y(_01848_),
    .A(_01813_),
    .B(_01812_)
  );
  sg13g2_nor2b_1 _06624_ (
    .Y(_01849_),
    .A(_01841_),
    .B_N(_01840_)
  );
  sg13g2_a221oi_1 _06625_ (
    .Y(_01850_),
    .A1(_01842_),
    .A2(_01845_),
    .B1(_01846_),
    .B2(_01848_),
    .C1(_01849_)
  );
  sg13g2_xnor2_1 _06626_ (
    .Y(_01851_),
    .A(_01805_),
    .B(_01816_)
  );
  sg13g2_xnor2_1 _06627_ (
    .Y(_01852_),
    .A(_01821_),
    .B(_01836_)
  );
  sg13g2_inv_1 _06628_ (
    .Y(_01853_),
    .A(_01852_)
  );
  sg13g2_or2_1 _06629_ (
    .X(_01854_),
    .A(_01848_),
    .B(_01846_)
  );
  sg13g2_o21ai_1 _06630_ (
    .Y(_01855_),
    .A1(_01851_),
    .A2(_01853_),
    .B1(_01854_)
  );
  sg13g2_a22oi_1 _06631_ (
    .Y(_01856_),
    .A1(_01839_),
    .A2(_01818_),
    .B1(_01851_),
    .B2(_01853_)
  );
  sg13g2_o21ai_1 _06632_ (
    .Y(_01857_),
    .A1(_01855_),
    .A2(_01850_),
    .B1(_01856_)
  );
  sg13g2_o21ai_1 _06633_ (
    .Y(_01858_),
    .A1(_01818_),
    .A2(_01839_),
    .B1(_01857_)
  );
  sg13g2_inv_1 _06634_ (
    .Y(_01859_),
    .A(_01858_)
  );
  sg13g2_buf_2 _06635_ (
    .X(_01860_),
    .A(_01858_)
  );
  sg13g2_nand2_1 _06636_ (
    .Y(_01861_),
    .A(_01860_),
    .B(_01844_)
  );
  sg13g2_o21ai_1 _06637_ (
    .Y(_01862_),
    .A1(_01802_),
    .A2(_01860_),
    .B1(_01861_)
  );
  sg13g2_buf_2 _06638_ (
    .X(_01863_),
    .A(_01859_)
  );
  sg13g2_buf_2 _06639_ (
    .X(_01864_),
    .A(_01858_)
  );
  sg13g2_xor2_1 _06640_ (
    .X(_01865_),
    .A(_01843_),
    .B(_01826_)
  );
  sg13g2_nand2b_1 _06641_ (
    .Y(_01866_),
    .A_N(_01799_),
    .B(_01800_)
  );
  sg13g2_xor2_1 _06642_ (
    .X(_01867_),
    .A(_01866_),
    .B(_01810_)
  );
  sg13g2_a22oi_1 _06643_ (
    .Y(_01868_),
    .A1(_01864_),
    .A2(_01865_),
    .B1(_01867_),
    .B2(_01863_)
  );
  sg13g2_inv_1 _06644_ (
    .Y(_01869_),
    .A(_01868_)
  );
  sg13g2_buf_2 _06645_ (
    .X(_01870_),
    .A(_01859_)
  );
  sg13g2_buf_1 _06646_ (
    .X(_01871_),
    .A(_01858_)
  );
  sg13g2_inv_1 _06647_ (
    .Y(_01872_),
    .A(_01825_)
  );
  sg13g2_a22oi_1 _06648_ (
    .Y(_01873_),
    .A1(_01872_),
    .A2(_01824_),
    .B1(_01843_),
    .B2(_01826_)
  );
  sg13g2_o21ai_1 _06649_ (
    .Y(_01874_),
    .A1(_01834_),
    .A2(_01873_),
    .B1(_01833_)
  );
  sg13g2_a22oi_1 _06650_ (
    .Y(_01875_),
    .A1(_01873_),
    .A2(_01834_),
    .B1(_01833_),
    .B2(_01874_)
  );
  sg13g2_inv_1 _06651_ (
    .Y(_01876_),
    .A(_01809_)
  );
  sg13g2_a22oi_1 _06652_ (
    .Y(_01877_),
    .A1(_01876_),
    .A2(_01808_),
    .B1(_01866_),
    .B2(_01810_)
  );
  sg13g2_nand2b_1 _06653_ (
    .Y(_01878_),
    .A_N(_01807_),
    .B(_01806_)
  );
  sg13g2_o21ai_1 _06654_ (
    .Y(_01879_),
    .A1(_01814_),
    .A2(_01877_),
    .B1(_01878_)
  );
  sg13g2_a22oi_1 _06655_ (
    .Y(_01880_),
    .A1(_01813_),
    .A2(_01879_),
    .B1(_01877_),
    .B2(_01814_)
  );
  sg13g2_a22oi_1 _06656_ (
    .Y(_01881_),
    .A1(_01860_),
    .A2(_01875_),
    .B1(_01880_),
    .B2(_01870_)
  );
  sg13g2_inv_1 _06657_ (
    .Y(_01882_),
    .A(_01881_)
  );
  sg13g2_xor2_1 _06658_ (
    .X(_01883_),
    .A(_01821_),
    .B(_01874_)
  );
  sg13g2_xor2_1 _06659_ (
    .X(_01884_),
    .A(_01805_),
    .B(_01879_)
  );
  sg13g2_a22oi_1 _06660_ (
    .Y(_01885_),
    .A1(_01860_),
    .A2(_01883_),
    .B1(_01884_),
    .B2(_01859_)
  );
  sg13g2_inv_1 _06661_ (
    .Y(_01886_),
    .A(_01885_)
  );
  sg13g2_inv_1 _06662_ (
    .Y(_01887_),
    .A(_01820_)
  );
  sg13g2_a22oi_1 _06663_ (
    .Y(_01888_),
    .A1(_01887_),
    .A2(_01819_),
    .B1(_01821_),
    .B2(_01874_)
  );
  sg13g2_inv_1 _06664_ (
    .Y(_01889_),
    .A(_01804_)
  );
  sg13g2_a22oi_1 _06665_ (
    .Y(_01890_),
    .A1(_01889_),
    .A2(_01803_),
    .B1(_01805_),
    .B2(_01879_)
  );
  sg13g2_a22oi_1 _06666_ (
    .Y(_01891_),
    .A1(_01871_),
    .A2(_01888_),
    .B1(_01890_),
    .B2(_01870_)
  );
  sg13g2_inv_1 _06667_ (
    .Y(_01892_),
    .A(_01891_)
  );
  sg13g2_a22oi_1 _06668_ (
    .Y(_01893_),
    .A1(_01864_),
    .A2(_01841_),
    .B1(_01840_),
    .B2(_01863_)
  );
  sg13g2_inv_1 _06669_ (
    .Y(_01894_),
    .A(_01893_)
  );
  sg13g2_a22oi_1 _06670_ (
    .Y(_01895_),
    .A1(_01860_),
    .A2(_01847_),
    .B1(_01848_),
    .B2(_01859_)
  );
  sg13g2_inv_1 _06671_ (
    .Y(_01896_),
    .A(_01895_)
  );
  sg13g2_a22oi_1 _06672_ (
    .Y(_01897_),
    .A1(_01871_),
    .A2(_01852_),
    .B1(_01851_),
    .B2(_01870_)
  );
  sg13g2_inv_1 _06673_ (
    .Y(_01898_),
    .A(_01897_)
  );
  sg13g2_or2_1 _06674_ (
    .X(_01899_),
    .A(_01818_),
    .B(_01838_)
  );
  sg13g2_nand2_1 _06675_ (
    .Y(_01900_),
    .A(_01760_),
    .B(_01749_)
  );
  sg13g2_o21ai_1 _06676_ (
    .Y(_01901_),
    .A1(_01695_),
    .A2(_01760_),
    .B1(_01900_)
  );
  sg13g2_nand2_1 _06677_ (
    .Y(_01902_),
    .A(_01766_),
    .B(_01768_)
  );
  sg13g2_o21ai_1 _06678_ (
    .Y(_01903_),
    .A1(_01765_),
    .A2(_01766_),
    .B1(_01902_)
  );
  sg13g2_a22oi_1 _06679_ (
    .Y(_01904_),
    .A1(_01766_),
    .A2(_01773_),
    .B1(_01775_),
    .B2(_01767_)
  );
  sg13g2_inv_1 _06680_ (
    .Y(_01905_),
    .A(_01904_)
  );
  sg13g2_a22oi_1 _06681_ (
    .Y(_01906_),
    .A1(_01760_),
    .A2(_01780_),
    .B1(_01782_),
    .B2(_01779_)
  );
  sg13g2_inv_1 _06682_ (
    .Y(_01907_),
    .A(_01906_)
  );
  sg13g2_a22oi_1 _06683_ (
    .Y(_01908_),
    .A1(_01766_),
    .A2(_01785_),
    .B1(_01786_),
    .B2(_01767_)
  );
  sg13g2_inv_1 _06684_ (
    .Y(_01909_),
    .A(_01908_)
  );
  sg13g2_a22oi_1 _06685_ (
    .Y(_01910_),
    .A1(_01761_),
    .A2(_01745_),
    .B1(_01789_),
    .B2(_01760_)
  );
  sg13g2_inv_1 _06686_ (
    .Y(_01911_),
    .A(_01910_)
  );
  sg13g2_a22oi_1 _06687_ (
    .Y(_01912_),
    .A1(_01779_),
    .A2(_01747_),
    .B1(_01792_),
    .B2(_01778_)
  );
  sg13g2_inv_1 _06688_ (
    .Y(_01913_),
    .A(_01912_)
  );
  sg13g2_a22oi_1 _06689_ (
    .Y(_01914_),
    .A1(_01779_),
    .A2(_01754_),
    .B1(_01795_),
    .B2(_01778_)
  );
  sg13g2_inv_1 _06690_ (
    .Y(_01915_),
    .A(_01914_)
  );
  sg13g2_nor2b_1 _06691_ (
    .Y(_01916_),
    .A(_01722_),
    .B_N(_01743_)
  );
  sg13g2_nand2_1 _06692_ (
    .Y(_01917_),
    .A(_01859_),
    .B(_01844_)
  );
  sg13g2_o21ai_1 _06693_ (
    .Y(_01918_),
    .A1(_01802_),
    .A2(_01863_),
    .B1(_01917_)
  );
  sg13g2_a22oi_1 _06694_ (
    .Y(_01919_),
    .A1(_01863_),
    .A2(_01865_),
    .B1(_01867_),
    .B2(_01864_)
  );
  sg13g2_inv_1 _06695_ (
    .Y(_01920_),
    .A(_01919_)
  );
  sg13g2_a22oi_1 _06696_ (
    .Y(_01921_),
    .A1(_01870_),
    .A2(_01875_),
    .B1(_01880_),
    .B2(_01860_)
  );
  sg13g2_inv_1 _06697_ (
    .Y(_01922_),
    .A(_01921_)
  );
  sg13g2_a22oi_1 _06698_ (
    .Y(_01923_),
    .A1(_01859_),
    .A2(_01883_),
    .B1(_01884_),
    .B2(_01860_)
  );
  sg13g2_inv_1 _06699_ (
    .Y(_01924_),
    .A(_01923_)
  );
  sg13g2_a22oi_1 _06700_ (
    .Y(_01925_),
    .A1(_01870_),
    .A2(_01888_),
    .B1(_01890_),
    .B2(_01871_)
  );
  sg13g2_inv_1 _06701_ (
    .Y(_01926_),
    .A(_01925_)
  );
  sg13g2_a22oi_1 _06702_ (
    .Y(_01927_),
    .A1(_01864_),
    .A2(_01840_),
    .B1(_01841_),
    .B2(_01859_)
  );
  sg13g2_inv_1 _06703_ (
    .Y(_01928_),
    .A(_01927_)
  );
  sg13g2_a22oi_1 _06704_ (
    .Y(_01929_),
    .A1(_01863_),
    .A2(_01847_),
    .B1(_01864_),
    .B2(_01848_)
  );
  sg13g2_inv_1 _06705_ (
    .Y(_01930_),
    .A(_01929_)
  );
  sg13g2_a22oi_1 _06706_ (
    .Y(_01931_),
    .A1(_01871_),
    .A2(_01851_),
    .B1(_01852_),
    .B2(_01870_)
  );
  sg13g2_inv_1 _06707_ (
    .Y(_01932_),
    .A(_01931_)
  );
  sg13g2_and2_1 _06708_ (
    .X(_01933_),
    .A(_01838_),
    .B(_01818_)
  );
  sg13g2_nand2_1 _06709_ (
    .Y(_01934_),
    .A(\u_loop.freq[20] ),
    .B(\u_binner.phase[23] )
  );
  sg13g2_o21ai_1 _06710_ (
    .Y(_01935_),
    .A1(\u_binner.phase[23] ),
    .A2(\u_loop.freq[20] ),
    .B1(_01934_)
  );
  sg13g2_inv_1 _06711_ (
    .Y(_01936_),
    .A(\u_binner.phase[19] )
  );
  sg13g2_inv_1 _06712_ (
    .Y(_01937_),
    .A(\u_loop.freq[16] )
  );
  sg13g2_xnor2_1 _06713_ (
    .Y(_01938_),
    .A(_01936_),
    .B(_01937_)
  );
  sg13g2_nand2_1 _06714_ (
    .Y(_01939_),
    .A(\u_loop.freq[15] ),
    .B(\u_binner.phase[18] )
  );
  sg13g2_o21ai_1 _06715_ (
    .Y(_01940_),
    .A1(\u_binner.phase[18] ),
    .A2(\u_loop.freq[15] ),
    .B1(_01939_)
  );
  sg13g2_inv_1 _06716_ (
    .Y(_01941_),
    .A(\u_loop.freq[14] )
  );
  sg13g2_inv_1 _06717_ (
    .Y(_01942_),
    .A(\u_binner.phase[17] )
  );
  sg13g2_a22oi_1 _06718_ (
    .Y(_01943_),
    .A1(_01941_),
    .A2(_01942_),
    .B1(\u_loop.freq[14] ),
    .B2(\u_binner.phase[17] )
  );
  sg13g2_nor2_1 _06719_ (
    .Y(_01944_),
    .A(\u_binner.phase[16] ),
    .B(\u_loop.freq[13] )
  );
  sg13g2_nand2_1 _06720_ (
    .Y(_01945_),
    .A(\u_loop.freq[13] ),
    .B(\u_binner.phase[16] )
  );
  sg13g2_nor2b_1 _06721_ (
    .Y(_01946_),
    .A(_01944_),
    .B_N(_01945_)
  );
  sg13g2_nand2_1 _06722_ (
    .Y(_01947_),
    .A(_01943_),
    .B(_01946_)
  );
  sg13g2_nand2_1 _06723_ (
    .Y(_01948_),
    .A(\u_loop.freq[12] ),
    .B(\u_binner.phase[15] )
  );
  sg13g2_o21ai_1 _06724_ (
    .Y(_01949_),
    .A1(\u_binner.phase[15] ),
    .A2(\u_loop.freq[12] ),
    .B1(_01948_)
  );
  sg13g2_nor2_1 _06725_ (
    .Y(_01950_),
    .A(_01947_),
    .B(_01949_)
  );
  sg13g2_inv_1 _06726_ (
    .Y(_01951_),
    .A(\u_loop.freq[11] )
  );
  sg13g2_inv_1 _06727_ (
    .Y(_01952_),
    .A(\u_binner.phase[14] )
  );
  sg13g2_nor2_1 _06728_ (
    .Y(_01953_),
    .A(_01952_),
    .B(_01951_)
  );
  sg13g2_a21oi_1 _06729_ (
    .Y(_01954_),
    .A1(_01951_),
    .A2(_01952_),
    .B1(_01953_)
  );
  sg13g2_inv_1 _06730_ (
    .Y(_01955_),
    .A(\u_loop.freq[10] )
  );
  sg13g2_inv_1 _06731_ (
    .Y(_01956_),
    .A(\u_binner.phase[13] )
  );
  sg13g2_a22oi_1 _06732_ (
    .Y(_01957_),
    .A1(_01955_),
    .A2(_01956_),
    .B1(\u_binner.phase[13] ),
    .B2(\u_loop.freq[10] )
  );
  sg13g2_nand2_1 _06733_ (
    .Y(_01958_),
    .A(\u_loop.freq[7] ),
    .B(\u_binner.phase[10] )
  );
  sg13g2_o21ai_1 _06734_ (
    .Y(_01959_),
    .A1(\u_binner.phase[10] ),
    .A2(\u_loop.freq[7] ),
    .B1(_01958_)
  );
  sg13g2_inv_1 _06735_ (
    .Y(_01960_),
    .A(_01959_)
  );
  sg13g2_nor2_1 _06736_ (
    .Y(_01961_),
    .A(\u_binner.phase[11] ),
    .B(\u_loop.freq[8] )
  );
  sg13g2_nand2_1 _06737_ (
    .Y(_01962_),
    .A(\u_loop.freq[8] ),
    .B(\u_binner.phase[11] )
  );
  sg13g2_nor2b_1 _06738_ (
    .Y(_01963_),
    .A(_01961_),
    .B_N(_01962_)
  );
  sg13g2_nor2_1 _06739_ (
    .Y(_01964_),
    .A(\u_binner.phase[12] ),
    .B(\u_loop.freq[9] )
  );
  sg13g2_nand2_1 _06740_ (
    .Y(_01965_),
    .A(\u_loop.freq[9] ),
    .B(\u_binner.phase[12] )
  );
  sg13g2_nor2b_1 _06741_ (
    .Y(_01966_),
    .A(_01964_),
    .B_N(_01965_)
  );
  sg13g2_nand4_1 _06742_ (
    .Y(_01967_),
    .A(_01957_),
    .B(_01960_),
    .C(_01963_),
    .D(_01966_)
  );
  sg13g2_inv_1 _06743_ (
    .Y(_01968_),
    .A(\u_loop.freq[4] )
  );
  sg13g2_inv_1 _06744_ (
    .Y(_01969_),
    .A(\u_binner.phase[7] )
  );
  sg13g2_a22oi_1 _06745_ (
    .Y(_01970_),
    .A1(_01968_),
    .A2(_01969_),
    .B1(\u_binner.phase[7] ),
    .B2(\u_loop.freq[4] )
  );
  sg13g2_xor2_1 _06746_ (
    .X(_01971_),
    .A(\u_binner.phase[9] ),
    .B(\u_loop.freq[6] )
  );
  sg13g2_nor2_1 _06747_ (
    .Y(_01972_),
    .A(\u_binner.phase[8] ),
    .B(\u_loop.freq[5] )
  );
  sg13g2_nand2_1 _06748_ (
    .Y(_01973_),
    .A(\u_loop.freq[5] ),
    .B(\u_binner.phase[8] )
  );
  sg13g2_nor2b_1 _06749_ (
    .Y(_01974_),
    .A(_01972_),
    .B_N(_01973_)
  );
  sg13g2_nand3_1 _06750_ (
    .Y(_01975_),
    .A(_01970_),
    .B(_01971_),
    .C(_01974_)
  );
  sg13g2_nand2_1 _06751_ (
    .Y(_01976_),
    .A(\u_loop.freq[1] ),
    .B(\u_binner.phase[4] )
  );
  sg13g2_nand2_1 _06752_ (
    .Y(_01977_),
    .A(\u_loop.freq[0] ),
    .B(\u_binner.phase[3] )
  );
  sg13g2_inv_1 _06753_ (
    .Y(_01978_),
    .A(\u_binner.phase[4] )
  );
  sg13g2_inv_1 _06754_ (
    .Y(_01979_),
    .A(\u_loop.freq[1] )
  );
  sg13g2_a22oi_1 _06755_ (
    .Y(_01980_),
    .A1(_01976_),
    .A2(_01977_),
    .B1(_01978_),
    .B2(_01979_)
  );
  sg13g2_nor2_1 _06756_ (
    .Y(_01981_),
    .A(\u_binner.phase[6] ),
    .B(\u_loop.freq[3] )
  );
  sg13g2_nand2_1 _06757_ (
    .Y(_01982_),
    .A(\u_loop.freq[2] ),
    .B(\u_binner.phase[5] )
  );
  sg13g2_o21ai_1 _06758_ (
    .Y(_01983_),
    .A1(\u_binner.phase[5] ),
    .A2(\u_loop.freq[2] ),
    .B1(_01982_)
  );
  sg13g2_nor2_1 _06759_ (
    .Y(_01984_),
    .A(_01981_),
    .B(_01983_)
  );
  sg13g2_nand2_1 _06760_ (
    .Y(_01985_),
    .A(\u_loop.freq[3] ),
    .B(\u_binner.phase[6] )
  );
  sg13g2_o21ai_1 _06761_ (
    .Y(_01986_),
    .A1(_01981_),
    .A2(_01982_),
    .B1(_01985_)
  );
  sg13g2_a21oi_1 _06762_ (
    .Y(_01987_),
    .A1(_01980_),
    .A2(_01984_),
    .B1(_01986_)
  );
  sg13g2_inv_1 _06763_ (
    .Y(_01988_),
    .A(\u_loop.freq[6] )
  );
  sg13g2_inv_1 _06764_ (
    .Y(_01989_),
    .A(\u_binner.phase[9] )
  );
  sg13g2_nand2_1 _06765_ (
    .Y(_01990_),
    .A(_01988_),
    .B(_01989_)
  );
  sg13g2_nand2_1 _06766_ (
    .Y(_01991_),
    .A(\u_loop.freq[4] ),
    .B(\u_binner.phase[7] )
  );
  sg13g2_a21oi_1 _06767_ (
    .Y(_01992_),
    .A1(_01991_),
    .A2(_01973_),
    .B1(_01972_)
  );
  sg13g2_a22oi_1 _06768_ (
    .Y(_01993_),
    .A1(\u_binner.phase[9] ),
    .A2(\u_loop.freq[6] ),
    .B1(_01990_),
    .B2(_01992_)
  );
  sg13g2_o21ai_1 _06769_ (
    .Y(_01994_),
    .A1(_01975_),
    .A2(_01987_),
    .B1(_01993_)
  );
  sg13g2_inv_1 _06770_ (
    .Y(_01995_),
    .A(_01994_)
  );
  sg13g2_nand2_1 _06771_ (
    .Y(_01996_),
    .A(_01955_),
    .B(_01956_)
  );
  sg13g2_a21o_1 _06772_ (
    .X(_01997_),
    .A1(_01958_),
    .A2(_01962_),
    .B1(_01961_)
  );
  sg13g2_a21oi_1 _06773_ (
    .Y(_01998_),
    .A1(_01997_),
    .A2(_01965_),
    .B1(_01964_)
  );
  sg13g2_a22oi_1 _06774_ (
    .Y(_01999_),
    .A1(\u_binner.phase[13] ),
    .A2(\u_loop.freq[10] ),
    .B1(_01996_),
    .B2(_01998_)
  );
  sg13g2_o21ai_1 _06775_ (
    .Y(_02000_),
    .A1(_01967_),
    .A2(_01995_),
    .B1(_01999_)
  );
  sg13g2_a21oi_1 _06776_ (
    .Y(_02001_),
    .A1(_01954_),
    .A2(_02000_),
    .B1(_01953_)
  );
  sg13g2_inv_1 _06777_ (
    .Y(_02002_),
    .A(_02001_)
  );
  sg13g2_and2_1 _06778_ (
    .X(_02003_),
    .A(_01950_),
    .B(_02002_)
  );
  sg13g2_a21oi_1 _06779_ (
    .Y(_02004_),
    .A1(_01948_),
    .A2(_01945_),
    .B1(_01944_)
  );
  sg13g2_a22oi_1 _06780_ (
    .Y(_02005_),
    .A1(\u_loop.freq[14] ),
    .A2(\u_binner.phase[17] ),
    .B1(_02004_),
    .B2(_01943_)
  );
  sg13g2_nor2b_1 _06781_ (
    .Y(_02006_),
    .A(_02003_),
    .B_N(_02005_)
  );
  sg13g2_o21ai_1 _06782_ (
    .Y(_02007_),
    .A1(_01940_),
    .A2(_02006_),
    .B1(_01939_)
  );
  sg13g2_xor2_1 _06783_ (
    .X(_02008_),
    .A(_01938_),
    .B(_02007_)
  );
  sg13g2_nand2_1 _06784_ (
    .Y(_02009_),
    .A(\u_loop.freq[18] ),
    .B(\u_binner.phase[21] )
  );
  sg13g2_o21ai_1 _06785_ (
    .Y(_02010_),
    .A1(\u_binner.phase[21] ),
    .A2(\u_loop.freq[18] ),
    .B1(_02009_)
  );
  sg13g2_nand2_1 _06786_ (
    .Y(_02011_),
    .A(\u_loop.freq[17] ),
    .B(\u_binner.phase[20] )
  );
  sg13g2_o21ai_1 _06787_ (
    .Y(_02012_),
    .A1(\u_loop.freq[17] ),
    .A2(\u_binner.phase[20] ),
    .B1(_02011_)
  );
  sg13g2_nor2_1 _06788_ (
    .Y(_02013_),
    .A(_02010_),
    .B(_02012_)
  );
  sg13g2_nor2_1 _06789_ (
    .Y(_02014_),
    .A(_01938_),
    .B(_01940_)
  );
  sg13g2_nand3_1 _06790_ (
    .Y(_02015_),
    .A(_01950_),
    .B(_02013_),
    .C(_02014_)
  );
  sg13g2_inv_1 _06791_ (
    .Y(_02016_),
    .A(\u_binner.phase[23] )
  );
  sg13g2_inv_1 _06792_ (
    .Y(_02017_),
    .A(\u_loop.freq[21] )
  );
  sg13g2_buf_2 _06793_ (
    .X(_02018_),
    .A(\u_binner.phase[22] )
  );
  sg13g2_inv_1 _06794_ (
    .Y(_02019_),
    .A(\u_loop.freq[20] )
  );
  sg13g2_inv_1 _06795_ (
    .Y(_02020_),
    .A(\u_binner.phase[22] )
  );
  sg13g2_buf_1 _06796_ (
    .X(_02021_),
    .A(_02020_)
  );
  sg13g2_inv_1 _06797_ (
    .Y(_02022_),
    .A(\u_loop.freq[19] )
  );
  sg13g2_inv_1 _06798_ (
    .Y(_02023_),
    .A(\u_binner.phase[21] )
  );
  sg13g2_inv_1 _06799_ (
    .Y(_02024_),
    .A(\u_loop.freq[18] )
  );
  sg13g2_inv_1 _06800_ (
    .Y(_02025_),
    .A(\u_binner.phase[20] )
  );
  sg13g2_inv_1 _06801_ (
    .Y(_02026_),
    .A(\u_loop.freq[17] )
  );
  sg13g2_inv_1 _06802_ (
    .Y(_02027_),
    .A(\u_loop.freq[15] )
  );
  sg13g2_inv_1 _06803_ (
    .Y(_02028_),
    .A(\u_binner.phase[18] )
  );
  sg13g2_inv_1 _06804_ (
    .Y(_02029_),
    .A(\u_binner.phase[17] )
  );
  sg13g2_inv_1 _06805_ (
    .Y(_02030_),
    .A(_02029_)
  );
  sg13g2_inv_1 _06806_ (
    .Y(_02031_),
    .A(\u_binner.phase[16] )
  );
  sg13g2_inv_1 _06807_ (
    .Y(_02032_),
    .A(_02031_)
  );
  sg13g2_inv_1 _06808_ (
    .Y(_02033_),
    .A(\u_loop.freq[13] )
  );
  sg13g2_inv_1 _06809_ (
    .Y(_02034_),
    .A(\u_binner.phase[15] )
  );
  sg13g2_buf_1 _06810_ (
    .X(_02035_),
    .A(\u_binner.phase[14] )
  );
  sg13g2_inv_1 _06811_ (
    .Y(_02036_),
    .A(_02034_)
  );
  sg13g2_inv_1 _06812_ (
    .Y(_02037_),
    .A(\u_loop.freq[12] )
  );
  sg13g2_buf_1 _06813_ (
    .X(_02038_),
    .A(_01952_)
  );
  sg13g2_inv_1 _06814_ (
    .Y(_02039_),
    .A(\u_loop.freq[9] )
  );
  sg13g2_inv_1 _06815_ (
    .Y(_02040_),
    .A(\u_binner.phase[11] )
  );
  sg13g2_inv_1 _06816_ (
    .Y(_02041_),
    .A(\u_binner.phase[12] )
  );
  sg13g2_inv_1 _06817_ (
    .Y(_02042_),
    .A(\u_loop.freq[7] )
  );
  sg13g2_inv_1 _06818_ (
    .Y(_02043_),
    .A(_01989_)
  );
  sg13g2_inv_1 _06819_ (
    .Y(_02044_),
    .A(_02043_)
  );
  sg13g2_inv_1 _06820_ (
    .Y(_02045_),
    .A(\u_loop.freq[8] )
  );
  sg13g2_inv_1 _06821_ (
    .Y(_02046_),
    .A(\u_binner.phase[10] )
  );
  sg13g2_inv_1 _06822_ (
    .Y(_02047_),
    .A(\u_binner.phase[8] )
  );
  sg13g2_inv_1 _06823_ (
    .Y(_02048_),
    .A(_02047_)
  );
  sg13g2_inv_1 _06824_ (
    .Y(_02049_),
    .A(\u_loop.freq[5] )
  );
  sg13g2_inv_1 _06825_ (
    .Y(_02050_),
    .A(\u_binner.phase[6] )
  );
  sg13g2_inv_1 _06826_ (
    .Y(_02051_),
    .A(_02050_)
  );
  sg13g2_inv_1 _06827_ (
    .Y(_02052_),
    .A(_01969_)
  );
  sg13g2_inv_1 _06828_ (
    .Y(_02053_),
    .A(\u_loop.freq[3] )
  );
  sg13g2_inv_1 _06829_ (
    .Y(_02054_),
    .A(\u_binner.phase[5] )
  );
  sg13g2_inv_1 _06830_ (
    .Y(_02055_),
    .A(_02054_)
  );
  sg13g2_inv_1 _06831_ (
    .Y(_02056_),
    .A(_01978_)
  );
  sg13g2_inv_1 _06832_ (
    .Y(_02057_),
    .A(\u_loop.freq[2] )
  );
  sg13g2_inv_1 _06833_ (
    .Y(_02058_),
    .A(\u_binner.phase[3] )
  );
  sg13g2_inv_1 _06834_ (
    .Y(_02059_),
    .A(\u_binner.phase[2] )
  );
  sg13g2_inv_1 _06835_ (
    .Y(_02060_),
    .A(_02059_)
  );
  sg13g2_a22oi_1 _06836_ (
    .Y(_02061_),
    .A1(\u_loop.freq[0] ),
    .A2(_02060_),
    .B1(\u_binner.phase[3] ),
    .B2(\u_loop.freq[1] )
  );
  sg13g2_a221oi_1 _06837_ (
    .Y(_02062_),
    .A1(_02057_),
    .A2(_01978_),
    .B1(_01979_),
    .B2(_02058_),
    .C1(_02061_)
  );
  sg13g2_a221oi_1 _06838_ (
    .Y(_02063_),
    .A1(\u_loop.freq[3] ),
    .A2(_02055_),
    .B1(\u_loop.freq[2] ),
    .B2(_02056_),
    .C1(_02062_)
  );
  sg13g2_a221oi_1 _06839_ (
    .Y(_02064_),
    .A1(_01968_),
    .A2(_02050_),
    .B1(_02053_),
    .B2(_02054_),
    .C1(_02063_)
  );
  sg13g2_a221oi_1 _06840_ (
    .Y(_02065_),
    .A1(\u_loop.freq[4] ),
    .A2(_02051_),
    .B1(\u_loop.freq[5] ),
    .B2(_02052_),
    .C1(_02064_)
  );
  sg13g2_a221oi_1 _06841_ (
    .Y(_02066_),
    .A1(_02049_),
    .A2(_01969_),
    .B1(_01988_),
    .B2(_02047_),
    .C1(_02065_)
  );
  sg13g2_a221oi_1 _06842_ (
    .Y(_02067_),
    .A1(\u_loop.freq[7] ),
    .A2(\u_binner.phase[9] ),
    .B1(\u_loop.freq[6] ),
    .B2(_02048_),
    .C1(_02066_)
  );
  sg13g2_a221oi_1 _06843_ (
    .Y(_02068_),
    .A1(_02042_),
    .A2(_02044_),
    .B1(_02045_),
    .B2(_02046_),
    .C1(_02067_)
  );
  sg13g2_a221oi_1 _06844_ (
    .Y(_02069_),
    .A1(\u_loop.freq[8] ),
    .A2(\u_binner.phase[10] ),
    .B1(\u_loop.freq[9] ),
    .B2(\u_binner.phase[11] ),
    .C1(_02068_)
  );
  sg13g2_a221oi_1 _06845_ (
    .Y(_02070_),
    .A1(_02039_),
    .A2(_02040_),
    .B1(_01955_),
    .B2(_02041_),
    .C1(_02069_)
  );
  sg13g2_a221oi_1 _06846_ (
    .Y(_02071_),
    .A1(\u_loop.freq[11] ),
    .A2(\u_binner.phase[13] ),
    .B1(\u_loop.freq[10] ),
    .B2(\u_binner.phase[12] ),
    .C1(_02070_)
  );
  sg13g2_a221oi_1 _06847_ (
    .Y(_02072_),
    .A1(_02037_),
    .A2(_02038_),
    .B1(_01951_),
    .B2(_01956_),
    .C1(_02071_)
  );
  sg13g2_a221oi_1 _06848_ (
    .Y(_02073_),
    .A1(\u_loop.freq[12] ),
    .A2(_02035_),
    .B1(\u_loop.freq[13] ),
    .B2(_02036_),
    .C1(_02072_)
  );
  sg13g2_a221oi_1 _06849_ (
    .Y(_02074_),
    .A1(_02033_),
    .A2(_02034_),
    .B1(_01941_),
    .B2(_02031_),
    .C1(_02073_)
  );
  sg13g2_a221oi_1 _06850_ (
    .Y(_02075_),
    .A1(\u_loop.freq[15] ),
    .A2(_02030_),
    .B1(\u_loop.freq[14] ),
    .B2(_02032_),
    .C1(_02074_)
  );
  sg13g2_a221oi_1 _06851_ (
    .Y(_02076_),
    .A1(_02027_),
    .A2(_01942_),
    .B1(_01937_),
    .B2(_02028_),
    .C1(_02075_)
  );
  sg13g2_a221oi_1 _06852_ (
    .Y(_02077_),
    .A1(\u_loop.freq[16] ),
    .A2(\u_binner.phase[18] ),
    .B1(\u_loop.freq[17] ),
    .B2(\u_binner.phase[19] ),
    .C1(_02076_)
  );
  sg13g2_a221oi_1 _06853_ (
    .Y(_02078_),
    .A1(_02024_),
    .A2(_02025_),
    .B1(_02026_),
    .B2(_01936_),
    .C1(_02077_)
  );
  sg13g2_a221oi_1 _06854_ (
    .Y(_02079_),
    .A1(\u_loop.freq[18] ),
    .A2(\u_binner.phase[20] ),
    .B1(\u_loop.freq[19] ),
    .B2(\u_binner.phase[21] ),
    .C1(_02078_)
  );
  sg13g2_a221oi_1 _06855_ (
    .Y(_02080_),
    .A1(_02019_),
    .A2(_02021_),
    .B1(_02022_),
    .B2(_02023_),
    .C1(_02079_)
  );
  sg13g2_a221oi_1 _06856_ (
    .Y(_02081_),
    .A1(\u_loop.freq[20] ),
    .A2(_02018_),
    .B1(\u_loop.freq[21] ),
    .B2(\u_binner.phase[23] ),
    .C1(_02080_)
  );
  sg13g2_a21oi_1 _06857_ (
    .Y(_02082_),
    .A1(_02016_),
    .A2(_02017_),
    .B1(_02081_)
  );
  sg13g2_nor2b_1 _06858_ (
    .Y(_02083_),
    .A(_01981_),
    .B_N(_01985_)
  );
  sg13g2_inv_1 _06859_ (
    .Y(_02084_),
    .A(_02005_)
  );
  sg13g2_a22oi_1 _06860_ (
    .Y(_02085_),
    .A1(\u_loop.freq[16] ),
    .A2(\u_binner.phase[19] ),
    .B1(_02084_),
    .B2(_02014_)
  );
  sg13g2_o21ai_1 _06861_ (
    .Y(_02086_),
    .A1(_01939_),
    .A2(_01938_),
    .B1(_02085_)
  );
  sg13g2_o21ai_1 _06862_ (
    .Y(_02087_),
    .A1(_02011_),
    .A2(_02010_),
    .B1(_02009_)
  );
  sg13g2_a21oi_1 _06863_ (
    .Y(_02088_),
    .A1(_02086_),
    .A2(_02013_),
    .B1(_02087_)
  );
  sg13g2_o21ai_1 _06864_ (
    .Y(_02089_),
    .A1(_02015_),
    .A2(_02001_),
    .B1(_02088_)
  );
  sg13g2_inv_1 _06865_ (
    .Y(_02090_),
    .A(_02089_)
  );
  sg13g2_a21oi_1 _06866_ (
    .Y(_02091_),
    .A1(_02021_),
    .A2(_02022_),
    .B1(_02090_)
  );
  sg13g2_a21oi_1 _06867_ (
    .Y(_02092_),
    .A1(\u_loop.freq[19] ),
    .A2(\u_binner.phase[22] ),
    .B1(_02091_)
  );
  sg13g2_buf_2 _06868_ (
    .X(_02093_),
    .A(_02016_)
  );
  sg13g2_a22oi_1 _06869_ (
    .Y(_02094_),
    .A1(_02093_),
    .A2(_01935_),
    .B1(_01934_),
    .B2(_02092_)
  );
  sg13g2_nand2_1 _06870_ (
    .Y(_02095_),
    .A(_02094_),
    .B(\u_loop.freq[21] )
  );
  sg13g2_inv_1 _06871_ (
    .Y(_02096_),
    .A(\u_loop.freq[22] )
  );
  sg13g2_nor2_1 _06872_ (
    .Y(_02097_),
    .A(_02096_),
    .B(_02095_)
  );
  sg13g2_a21oi_1 _06873_ (
    .Y(_02098_),
    .A1(_02095_),
    .A2(_02096_),
    .B1(_02097_)
  );
  sg13g2_nand2_1 _06874_ (
    .Y(_02099_),
    .A(_02098_),
    .B(\u_binner.half[1] )
  );
  sg13g2_xor2_1 _06875_ (
    .X(_02100_),
    .A(\u_loop.freq[21] ),
    .B(_02094_)
  );
  sg13g2_nand2_1 _06876_ (
    .Y(_02101_),
    .A(_02100_),
    .B(\u_binner.half[0] )
  );
  sg13g2_nor2_1 _06877_ (
    .Y(_02102_),
    .A(\u_binner.half[1] ),
    .B(_02098_)
  );
  sg13g2_a21o_1 _06878_ (
    .X(_02103_),
    .A1(_02099_),
    .A2(_02101_),
    .B1(_02102_)
  );
  sg13g2_xnor2_1 _06879_ (
    .Y(_02104_),
    .A(_00020_),
    .B(_02097_)
  );
  sg13g2_nand2_1 _06880_ (
    .Y(_02105_),
    .A(_02104_),
    .B(\u_binner.half[2] )
  );
  sg13g2_nor2_1 _06881_ (
    .Y(_02106_),
    .A(\u_binner.half[2] ),
    .B(_02104_)
  );
  sg13g2_a21oi_1 _06882_ (
    .Y(_02107_),
    .A1(_02105_),
    .A2(_02103_),
    .B1(_02106_)
  );
  sg13g2_nand3_1 _06883_ (
    .Y(_02108_),
    .A(_02107_),
    .B(\u_binner.half[3] ),
    .C(\u_binner.half[4] )
  );
  sg13g2_nor2b_1 _06884_ (
    .Y(_02109_),
    .A(_02108_),
    .B_N(\u_binner.half[5] )
  );
  sg13g2_nand2_1 _06885_ (
    .Y(_02110_),
    .A(_02109_),
    .B(\u_binner.half[6] )
  );
  sg13g2_inv_1 _06886_ (
    .Y(_02111_),
    .A(_02110_)
  );
  sg13g2_nand2_1 _06887_ (
    .Y(_02112_),
    .A(_02111_),
    .B(\u_binner.half[7] )
  );
  sg13g2_o21ai_1 _06888_ (
    .Y(_02113_),
    .A1(\u_binner.half[6] ),
    .A2(_02109_),
    .B1(_02110_)
  );
  sg13g2_inv_1 _06889_ (
    .Y(_02114_),
    .A(_02113_)
  );
  sg13g2_nand2_1 _06890_ (
    .Y(_02115_),
    .A(stat_slip_pending),
    .B(\u_binner.slip_slots[5] )
  );
  sg13g2_inv_1 _06891_ (
    .Y(_02116_),
    .A(_02115_)
  );
  sg13g2_nand2_1 _06892_ (
    .Y(_02117_),
    .A(stat_slip_pending),
    .B(\u_binner.slip_slots[4] )
  );
  sg13g2_xnor2_1 _06893_ (
    .Y(_02118_),
    .A(\u_binner.half[5] ),
    .B(_02108_)
  );
  sg13g2_nor2_1 _06894_ (
    .Y(_02119_),
    .A(_02117_),
    .B(_02118_)
  );
  sg13g2_a21oi_1 _06895_ (
    .Y(_02120_),
    .A1(_02113_),
    .A2(_02116_),
    .B1(_02119_)
  );
  sg13g2_inv_1 _06896_ (
    .Y(_02121_),
    .A(stat_slip_pending)
  );
  sg13g2_nor2b_1 _06897_ (
    .Y(_02122_),
    .A(_02121_),
    .B_N(\u_binner.slip_slots[2] )
  );
  sg13g2_nand2_1 _06898_ (
    .Y(_02123_),
    .A(_02107_),
    .B(\u_binner.half[3] )
  );
  sg13g2_o21ai_1 _06899_ (
    .Y(_02124_),
    .A1(\u_binner.half[3] ),
    .A2(_02107_),
    .B1(_02123_)
  );
  sg13g2_nor2_1 _06900_ (
    .Y(_02125_),
    .A(_02122_),
    .B(_02124_)
  );
  sg13g2_nor2b_1 _06901_ (
    .Y(_02126_),
    .A(_02121_),
    .B_N(\u_binner.slip_slots[1] )
  );
  sg13g2_nor2b_1 _06902_ (
    .Y(_02127_),
    .A(_02106_),
    .B_N(_02105_)
  );
  sg13g2_xor2_1 _06903_ (
    .X(_02128_),
    .A(_02103_),
    .B(_02127_)
  );
  sg13g2_nor2b_1 _06904_ (
    .Y(_02129_),
    .A(_02121_),
    .B_N(\u_binner.slip_slots[0] )
  );
  sg13g2_inv_1 _06905_ (
    .Y(_02130_),
    .A(_02129_)
  );
  sg13g2_inv_1 _06906_ (
    .Y(_02131_),
    .A(_02101_)
  );
  sg13g2_nand2_1 _06907_ (
    .Y(_02132_),
    .A(_02098_),
    .B(_02131_)
  );
  sg13g2_o21ai_1 _06908_ (
    .Y(_02133_),
    .A1(_02098_),
    .A2(_02131_),
    .B1(_02132_)
  );
  sg13g2_xnor2_1 _06909_ (
    .Y(_02134_),
    .A(\u_binner.half[1] ),
    .B(_02133_)
  );
  sg13g2_nor2_1 _06910_ (
    .Y(_02135_),
    .A(_02130_),
    .B(_02134_)
  );
  sg13g2_or2_1 _06911_ (
    .X(_02136_),
    .A(_02126_),
    .B(_02128_)
  );
  sg13g2_a22oi_1 _06912_ (
    .Y(_02137_),
    .A1(_02126_),
    .A2(_02128_),
    .B1(_02135_),
    .B2(_02136_)
  );
  sg13g2_nand2_1 _06913_ (
    .Y(_02138_),
    .A(_02124_),
    .B(_02122_)
  );
  sg13g2_a21o_2 _06914_ (
    .X(_02139_),
    .A1(_02137_),
    .A2(_02138_),
    .B1(_02125_)
  );
  sg13g2_xor2_1 _06915_ (
    .X(_02140_),
    .A(\u_binner.half[4] ),
    .B(_02123_)
  );
  sg13g2_nor2b_1 _06916_ (
    .Y(_02141_),
    .A(_02121_),
    .B_N(\u_binner.slip_slots[3] )
  );
  sg13g2_nand2_1 _06917_ (
    .Y(_02142_),
    .A(_02140_),
    .B(_02141_)
  );
  sg13g2_nand2_1 _06918_ (
    .Y(_02143_),
    .A(_02139_),
    .B(_02142_)
  );
  sg13g2_nand2_1 _06919_ (
    .Y(_02144_),
    .A(_02118_),
    .B(_02117_)
  );
  sg13g2_or2_1 _06920_ (
    .X(_02145_),
    .A(_02141_),
    .B(_02140_)
  );
  sg13g2_nand3_1 _06921_ (
    .Y(_02146_),
    .A(_02143_),
    .B(_02144_),
    .C(_02145_)
  );
  sg13g2_a22oi_1 _06922_ (
    .Y(_02147_),
    .A1(_02114_),
    .A2(_02115_),
    .B1(_02120_),
    .B2(_02146_)
  );
  sg13g2_buf_2 _06923_ (
    .X(_02148_),
    .A(\u_binner.started )
  );
  sg13g2_o21ai_1 _06924_ (
    .Y(_02149_),
    .A1(\u_binner.half[7] ),
    .A2(_02111_),
    .B1(_02148_)
  );
  sg13g2_a21oi_2 _06925_ (
    .Y(_02150_),
    .A1(_02147_),
    .A2(_02112_),
    .B1(_02149_)
  );
  sg13g2_inv_1 _06926_ (
    .Y(_02151_),
    .A(_02150_)
  );
  sg13g2_inv_1 _06927_ (
    .Y(_02152_),
    .A(_02151_)
  );
  sg13g2_xor2_1 _06928_ (
    .X(_02153_),
    .A(\u_binner.symbol[0] ),
    .B(_02152_)
  );
  sg13g2_nand2_1 _06929_ (
    .Y(_02154_),
    .A(_02152_),
    .B(\u_binner.symbol[0] )
  );
  sg13g2_inv_1 _06930_ (
    .Y(_02155_),
    .A(\u_binner.symbol[1] )
  );
  sg13g2_nor2_1 _06931_ (
    .Y(_02156_),
    .A(_02155_),
    .B(_02154_)
  );
  sg13g2_a21oi_1 _06932_ (
    .Y(_02157_),
    .A1(_02154_),
    .A2(_02155_),
    .B1(_02156_)
  );
  sg13g2_xor2_1 _06933_ (
    .X(_02158_),
    .A(\u_binner.symbol[2] ),
    .B(_02156_)
  );
  sg13g2_a21oi_1 _06934_ (
    .Y(_02159_),
    .A1(_02156_),
    .A2(\u_binner.symbol[2] ),
    .B1(\u_binner.symbol[3] )
  );
  sg13g2_and3_1 _06935_ (
    .X(_02160_),
    .A(\u_binner.symbol[2] ),
    .B(\u_binner.symbol[1] ),
    .C(\u_binner.symbol[3] )
  );
  sg13g2_and3_2 _06936_ (
    .X(_02161_),
    .A(_02150_),
    .B(_02160_),
    .C(\u_binner.symbol[0] )
  );
  sg13g2_nor2_1 _06937_ (
    .Y(_02162_),
    .A(_02159_),
    .B(_02161_)
  );
  sg13g2_xor2_1 _06938_ (
    .X(_02163_),
    .A(\u_binner.symbol[4] ),
    .B(_02161_)
  );
  sg13g2_nand2_2 _06939_ (
    .Y(_02164_),
    .A(_02161_),
    .B(\u_binner.symbol[4] )
  );
  sg13g2_xnor2_1 _06940_ (
    .Y(_02165_),
    .A(\u_binner.symbol[5] ),
    .B(_02164_)
  );
  sg13g2_nand2b_1 _06941_ (
    .Y(_02166_),
    .A_N(_02164_),
    .B(\u_binner.symbol[5] )
  );
  sg13g2_xnor2_1 _06942_ (
    .Y(_02167_),
    .A(\u_binner.symbol[6] ),
    .B(_02166_)
  );
  sg13g2_nor2b_1 _06943_ (
    .Y(_02168_),
    .A(_02166_),
    .B_N(\u_binner.symbol[6] )
  );
  sg13g2_xor2_1 _06944_ (
    .X(_02169_),
    .A(\u_binner.symbol[7] ),
    .B(_02168_)
  );
  sg13g2_a21oi_1 _06945_ (
    .Y(_02170_),
    .A1(_02168_),
    .A2(\u_binner.symbol[7] ),
    .B1(\u_binner.symbol[8] )
  );
  sg13g2_nand4_1 _06946_ (
    .Y(_02171_),
    .A(\u_binner.symbol[5] ),
    .B(\u_binner.symbol[6] ),
    .C(\u_binner.symbol[7] ),
    .D(\u_binner.symbol[8] )
  );
  sg13g2_nor2_2 _06947_ (
    .Y(_02172_),
    .A(_02171_),
    .B(_02164_)
  );
  sg13g2_nor2_1 _06948_ (
    .Y(_02173_),
    .A(_02170_),
    .B(_02172_)
  );
  sg13g2_xor2_1 _06949_ (
    .X(_02174_),
    .A(\u_binner.symbol[9] ),
    .B(_02172_)
  );
  sg13g2_and2_1 _06950_ (
    .X(_02175_),
    .A(_02172_),
    .B(\u_binner.symbol[9] )
  );
  sg13g2_xor2_1 _06951_ (
    .X(_02176_),
    .A(\u_binner.symbol[10] ),
    .B(_02175_)
  );
  sg13g2_nand2_2 _06952_ (
    .Y(_02177_),
    .A(_02175_),
    .B(\u_binner.symbol[10] )
  );
  sg13g2_xnor2_1 _06953_ (
    .Y(_02178_),
    .A(\u_binner.symbol[11] ),
    .B(_02177_)
  );
  sg13g2_nor2b_1 _06954_ (
    .Y(_02179_),
    .A(_02177_),
    .B_N(\u_binner.symbol[11] )
  );
  sg13g2_xor2_1 _06955_ (
    .X(_02180_),
    .A(\u_binner.symbol[12] ),
    .B(_02179_)
  );
  sg13g2_nand2_1 _06956_ (
    .Y(_02181_),
    .A(_02179_),
    .B(\u_binner.symbol[12] )
  );
  sg13g2_xnor2_1 _06957_ (
    .Y(_02182_),
    .A(\u_binner.symbol[13] ),
    .B(_02181_)
  );
  sg13g2_nand3_1 _06958_ (
    .Y(_02183_),
    .A(\u_binner.symbol[13] ),
    .B(\u_binner.symbol[12] ),
    .C(\u_binner.symbol[11] )
  );
  sg13g2_nor2_1 _06959_ (
    .Y(_02184_),
    .A(_02183_),
    .B(_02177_)
  );
  sg13g2_xor2_1 _06960_ (
    .X(_02185_),
    .A(\u_binner.symbol[14] ),
    .B(_02184_)
  );
  sg13g2_nand2_1 _06961_ (
    .Y(_02186_),
    .A(_02184_),
    .B(\u_binner.symbol[14] )
  );
  sg13g2_xnor2_1 _06962_ (
    .Y(_02187_),
    .A(\u_binner.symbol[15] ),
    .B(_02186_)
  );
  sg13g2_nor3_1 _06963_ (
    .Y(_02188_),
    .A(\u_window.diag_waiting ),
    .B(\u_window.diag_fetch ),
    .C(diag_ack)
  );
  sg13g2_nand4_1 _06964_ (
    .Y(_02189_),
    .A(\u_ranker.read_word[0] ),
    .B(\u_ranker.read_word[1] ),
    .C(\u_ranker.read_word[3] ),
    .D(\u_ranker.read_word[2] )
  );
  sg13g2_inv_1 _06965_ (
    .Y(_02190_),
    .A(\u_window.diag_return )
  );
  sg13g2_nand3_1 _06966_ (
    .Y(_02191_),
    .A(\u_window.diag_request_q ),
    .B(_02188_),
    .C(_02190_)
  );
  sg13g2_inv_1 _06967_ (
    .Y(_02192_),
    .A(_02191_)
  );
  sg13g2_a22oi_1 _06968_ (
    .Y(_02193_),
    .A1(_02191_),
    .A2(\u_window.diag_address[0] ),
    .B1(\u_window.diag_address_q[0] ),
    .B2(_02192_)
  );
  sg13g2_inv_1 _06969_ (
    .Y(_02194_),
    .A(_02193_)
  );
  sg13g2_a22oi_1 _06970_ (
    .Y(_02195_),
    .A1(_02191_),
    .A2(\u_window.diag_address[1] ),
    .B1(\u_window.diag_address_q[1] ),
    .B2(_02192_)
  );
  sg13g2_inv_1 _06971_ (
    .Y(_02196_),
    .A(_02195_)
  );
  sg13g2_a22oi_1 _06972_ (
    .Y(_02197_),
    .A1(_02191_),
    .A2(\u_window.diag_address[2] ),
    .B1(\u_window.diag_address_q[2] ),
    .B2(_02192_)
  );
  sg13g2_inv_1 _06973_ (
    .Y(_02198_),
    .A(_02197_)
  );
  sg13g2_a22oi_1 _06974_ (
    .Y(_02199_),
    .A1(_02191_),
    .A2(\u_window.diag_address[3] ),
    .B1(\u_window.diag_address_q[3] ),
    .B2(_02192_)
  );
  sg13g2_inv_1 _06975_ (
    .Y(_02200_),
    .A(_02199_)
  );
  sg13g2_buf_2 _06976_ (
    .X(_02201_),
    .A(_02191_)
  );
  sg13g2_buf_2 _06977_ (
    .X(_02202_),
    .A(_02192_)
  );
  sg13g2_a22oi_1 _06978_ (
    .Y(_02203_),
    .A1(_02201_),
    .A2(\u_window.diag_address[4] ),
    .B1(\u_window.diag_address_q[4] ),
    .B2(_02202_)
  );
  sg13g2_inv_1 _06979_ (
    .Y(_02204_),
    .A(_02203_)
  );
  sg13g2_a22oi_1 _06980_ (
    .Y(_02205_),
    .A1(_02201_),
    .A2(\u_window.diag_address[5] ),
    .B1(\u_window.diag_address_q[5] ),
    .B2(_02202_)
  );
  sg13g2_inv_1 _06981_ (
    .Y(_02206_),
    .A(_02205_)
  );
  sg13g2_a22oi_1 _06982_ (
    .Y(_02207_),
    .A1(_02201_),
    .A2(\u_window.diag_address[6] ),
    .B1(\u_window.diag_address_q[6] ),
    .B2(_02202_)
  );
  sg13g2_inv_1 _06983_ (
    .Y(_02208_),
    .A(_02207_)
  );
  sg13g2_a22oi_1 _06984_ (
    .Y(_02209_),
    .A1(_02201_),
    .A2(\u_window.diag_address[7] ),
    .B1(\u_window.diag_address_q[7] ),
    .B2(_02202_)
  );
  sg13g2_inv_1 _06985_ (
    .Y(_02210_),
    .A(_02209_)
  );
  sg13g2_nor2_1 _06986_ (
    .Y(_02211_),
    .A(\u_ranker.read_word[0] ),
    .B(\u_ranker.reading )
  );
  sg13g2_and2_1 _06987_ (
    .X(_02212_),
    .A(\u_ranker.reading ),
    .B(\u_ranker.read_word[0] )
  );
  sg13g2_nor3_1 _06988_ (
    .Y(_02213_),
    .A(\u_writer.write_last ),
    .B(_02211_),
    .C(_02212_)
  );
  sg13g2_nand2_1 _06989_ (
    .Y(_02214_),
    .A(_02212_),
    .B(\u_ranker.read_word[1] )
  );
  sg13g2_o21ai_1 _06990_ (
    .Y(_02215_),
    .A1(\u_ranker.read_word[1] ),
    .A2(_02212_),
    .B1(_02214_)
  );
  sg13g2_nor2_1 _06991_ (
    .Y(_02216_),
    .A(_02215_),
    .B(_01447_)
  );
  sg13g2_inv_1 _06992_ (
    .Y(_02217_),
    .A(\u_binner.started )
  );
  sg13g2_a22oi_1 _06993_ (
    .Y(_02218_),
    .A1(_02113_),
    .A2(_02115_),
    .B1(_02116_),
    .B2(_02114_)
  );
  sg13g2_nor2b_1 _06994_ (
    .Y(_02219_),
    .A(_02119_),
    .B_N(_02146_)
  );
  sg13g2_xnor2_1 _06995_ (
    .Y(_02220_),
    .A(_02218_),
    .B(_02219_)
  );
  sg13g2_a22oi_1 _06996_ (
    .Y(_02221_),
    .A1(_02217_),
    .A2(\u_binner.half[6] ),
    .B1(_02152_),
    .B2(_02220_)
  );
  sg13g2_nor2b_1 _06997_ (
    .Y(_02222_),
    .A(_02214_),
    .B_N(\u_ranker.read_word[2] )
  );
  sg13g2_nor2b_1 _06998_ (
    .Y(_02223_),
    .A(\u_ranker.read_word[2] ),
    .B_N(_02214_)
  );
  sg13g2_nor3_1 _06999_ (
    .Y(_02224_),
    .A(\u_writer.write_last ),
    .B(_02223_),
    .C(_02222_)
  );
  sg13g2_xnor2_1 _07000_ (
    .Y(_02225_),
    .A(\u_ranker.read_word[3] ),
    .B(_02222_)
  );
  sg13g2_nor2_1 _07001_ (
    .Y(_02226_),
    .A(\u_writer.write_last ),
    .B(_02225_)
  );
  sg13g2_a22oi_1 _07002_ (
    .Y(_02227_),
    .A1(_01448_),
    .A2(\u_ranker.read_location[0] ),
    .B1(\u_writer.write_address[4] ),
    .B2(_01447_)
  );
  sg13g2_inv_1 _07003_ (
    .Y(_02228_),
    .A(_02227_)
  );
  sg13g2_a22oi_1 _07004_ (
    .Y(_02229_),
    .A1(_01448_),
    .A2(\u_ranker.read_location[1] ),
    .B1(\u_writer.write_address[5] ),
    .B2(_01447_)
  );
  sg13g2_inv_1 _07005_ (
    .Y(_02230_),
    .A(_02229_)
  );
  sg13g2_a22oi_1 _07006_ (
    .Y(_02231_),
    .A1(_01448_),
    .A2(\u_ranker.read_location[2] ),
    .B1(\u_writer.write_address[6] ),
    .B2(\u_writer.write_last )
  );
  sg13g2_inv_1 _07007_ (
    .Y(_02232_),
    .A(_02231_)
  );
  sg13g2_a22oi_1 _07008_ (
    .Y(_02233_),
    .A1(_01448_),
    .A2(\u_ranker.read_location[3] ),
    .B1(\u_writer.write_address[7] ),
    .B2(_01447_)
  );
  sg13g2_inv_1 _07009_ (
    .Y(_02234_),
    .A(_02233_)
  );
  sg13g2_inv_1 _07010_ (
    .Y(_02235_),
    .A(\u_writer.write_address[0] )
  );
  sg13g2_nor2_1 _07011_ (
    .Y(_02236_),
    .A(_01674_),
    .B(_01673_)
  );
  sg13g2_buf_2 _07012_ (
    .X(_02237_),
    .A(_01670_)
  );
  sg13g2_nor2_1 _07013_ (
    .Y(_02238_),
    .A(_01672_),
    .B(_02237_)
  );
  sg13g2_nor2b_1 _07014_ (
    .Y(_02239_),
    .A(_01671_),
    .B_N(\u_binner.slot_number[2] )
  );
  sg13g2_a221oi_1 _07015_ (
    .Y(_02240_),
    .A1(_02236_),
    .A2(\u_binner.slot_number[14] ),
    .B1(_02238_),
    .B2(\u_binner.slot_number[8] ),
    .C1(_02239_)
  );
  sg13g2_o21ai_1 _07016_ (
    .Y(_02241_),
    .A1(_02235_),
    .A2(_01682_),
    .B1(_02240_)
  );
  sg13g2_inv_1 _07017_ (
    .Y(_02242_),
    .A(\u_writer.write_address[1] )
  );
  sg13g2_nor2b_1 _07018_ (
    .Y(_02243_),
    .A(_01671_),
    .B_N(\u_binner.slot_number[3] )
  );
  sg13g2_a221oi_1 _07019_ (
    .Y(_02244_),
    .A1(_02236_),
    .A2(\u_binner.slot_number[15] ),
    .B1(_02238_),
    .B2(\u_binner.slot_number[9] ),
    .C1(_02243_)
  );
  sg13g2_o21ai_1 _07020_ (
    .Y(_02245_),
    .A1(_02242_),
    .A2(_01682_),
    .B1(_02244_)
  );
  sg13g2_and2_1 _07021_ (
    .X(_02246_),
    .A(\u_binner.slot_number[4] ),
    .B(_01670_)
  );
  sg13g2_a221oi_1 _07022_ (
    .Y(_02247_),
    .A1(\u_binner.slot_number[10] ),
    .A2(_02238_),
    .B1(\u_binner.slot_number[16] ),
    .B2(_02236_),
    .C1(_02246_)
  );
  sg13g2_buf_2 _07023_ (
    .X(_02248_),
    .A(_01678_)
  );
  sg13g2_nand2_1 _07024_ (
    .Y(_02249_),
    .A(\u_writer.write_address[2] ),
    .B(_02248_)
  );
  sg13g2_nand2_1 _07025_ (
    .Y(_02250_),
    .A(_02247_),
    .B(_02249_)
  );
  sg13g2_nor2_1 _07026_ (
    .Y(_02251_),
    .A(_01672_),
    .B(_02237_)
  );
  sg13g2_nor2_1 _07027_ (
    .Y(_02252_),
    .A(_01673_),
    .B(_01674_)
  );
  sg13g2_and2_1 _07028_ (
    .X(_02253_),
    .A(_02252_),
    .B(\u_binner.slot_number[17] )
  );
  sg13g2_a221oi_1 _07029_ (
    .Y(_02254_),
    .A1(_02237_),
    .A2(\u_binner.slot_number[5] ),
    .B1(_02251_),
    .B2(\u_binner.slot_number[11] ),
    .C1(_02253_)
  );
  sg13g2_buf_2 _07030_ (
    .X(_02255_),
    .A(_01678_)
  );
  sg13g2_nand2_1 _07031_ (
    .Y(_02256_),
    .A(\u_writer.write_address[3] ),
    .B(_02255_)
  );
  sg13g2_nand2_1 _07032_ (
    .Y(_02257_),
    .A(_02254_),
    .B(_02256_)
  );
  sg13g2_a22oi_1 _07033_ (
    .Y(_02258_),
    .A1(\u_binner.slot_symbol[0] ),
    .A2(\u_writer.location[1][0] ),
    .B1(\u_writer.location[0][0] ),
    .B2(_01677_)
  );
  sg13g2_nand2_1 _07034_ (
    .Y(_02259_),
    .A(_01679_),
    .B(\u_writer.write_address[4] )
  );
  sg13g2_o21ai_1 _07035_ (
    .Y(_02260_),
    .A1(_02258_),
    .A2(_01679_),
    .B1(_02259_)
  );
  sg13g2_a22oi_1 _07036_ (
    .Y(_02261_),
    .A1(\u_binner.slot_symbol[0] ),
    .A2(\u_writer.location[1][1] ),
    .B1(\u_writer.location[0][1] ),
    .B2(_01677_)
  );
  sg13g2_nand2_1 _07037_ (
    .Y(_02262_),
    .A(_01676_),
    .B(\u_writer.write_address[5] )
  );
  sg13g2_o21ai_1 _07038_ (
    .Y(_02263_),
    .A1(_02261_),
    .A2(_01676_),
    .B1(_02262_)
  );
  sg13g2_a22oi_1 _07039_ (
    .Y(_02264_),
    .A1(\u_binner.slot_symbol[0] ),
    .A2(\u_writer.location[1][2] ),
    .B1(\u_writer.location[0][2] ),
    .B2(_01677_)
  );
  sg13g2_nand2_1 _07040_ (
    .Y(_02265_),
    .A(_01676_),
    .B(\u_writer.write_address[6] )
  );
  sg13g2_o21ai_1 _07041_ (
    .Y(_02266_),
    .A1(_02264_),
    .A2(_01676_),
    .B1(_02265_)
  );
  sg13g2_a22oi_1 _07042_ (
    .Y(_02267_),
    .A1(\u_binner.slot_symbol[0] ),
    .A2(\u_writer.location[1][3] ),
    .B1(\u_writer.location[0][3] ),
    .B2(_01677_)
  );
  sg13g2_nand2_1 _07043_ (
    .Y(_02268_),
    .A(_01676_),
    .B(\u_writer.write_address[7] )
  );
  sg13g2_o21ai_1 _07044_ (
    .Y(_02269_),
    .A1(_02267_),
    .A2(_01676_),
    .B1(_02268_)
  );
  sg13g2_nor2b_1 _07045_ (
    .Y(_02270_),
    .A(\u_binner.slot_number[6] ),
    .B_N(\u_binner.slot_valid[1] )
  );
  sg13g2_nand2b_1 _07046_ (
    .Y(_02271_),
    .A_N(\u_binner.slot_number[7] ),
    .B(_02270_)
  );
  sg13g2_buf_2 _07047_ (
    .X(_02272_),
    .A(_01678_)
  );
  sg13g2_or2_1 _07048_ (
    .X(_02273_),
    .A(_02272_),
    .B(_01670_)
  );
  sg13g2_nor2_1 _07049_ (
    .Y(_02274_),
    .A(_02271_),
    .B(_02273_)
  );
  sg13g2_nor2b_1 _07050_ (
    .Y(_02275_),
    .A(\u_binner.slot_number[0] ),
    .B_N(\u_binner.slot_valid[0] )
  );
  sg13g2_nor2b_1 _07051_ (
    .Y(_02276_),
    .A(\u_binner.slot_number[1] ),
    .B_N(_02275_)
  );
  sg13g2_nand2b_1 _07052_ (
    .Y(_02277_),
    .A_N(_02276_),
    .B(_02271_)
  );
  sg13g2_buf_2 _07053_ (
    .X(_02278_),
    .A(_01678_)
  );
  sg13g2_a21oi_1 _07054_ (
    .Y(_02279_),
    .A1(_02277_),
    .A2(_01671_),
    .B1(_02278_)
  );
  sg13g2_buf_2 _07055_ (
    .X(_02280_),
    .A(_01678_)
  );
  sg13g2_nand2_1 _07056_ (
    .Y(_02281_),
    .A(_02271_),
    .B(_02276_)
  );
  sg13g2_nor2_1 _07057_ (
    .Y(_02282_),
    .A(_02281_),
    .B(_02273_)
  );
  sg13g2_a22oi_1 _07058_ (
    .Y(_02283_),
    .A1(_02248_),
    .A2(\u_writer.write_data[0] ),
    .B1(\u_binner.slot_counts[0] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07059_ (
    .Y(_02284_),
    .A1(\u_binner.slot_counts[8] ),
    .A2(_02274_),
    .B1(_02279_),
    .B2(\u_writer.buffer[0] )
  );
  sg13g2_nand2_1 _07060_ (
    .Y(_02285_),
    .A(_02284_),
    .B(_02283_)
  );
  sg13g2_a22oi_1 _07061_ (
    .Y(_02286_),
    .A1(_02280_),
    .A2(\u_writer.write_data[1] ),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07062_ (
    .Y(_02287_),
    .A1(_02274_),
    .A2(\u_binner.slot_counts[9] ),
    .B1(_02279_),
    .B2(\u_writer.buffer[1] )
  );
  sg13g2_nand2_1 _07063_ (
    .Y(_02288_),
    .A(_02287_),
    .B(_02286_)
  );
  sg13g2_a22oi_1 _07064_ (
    .Y(_02289_),
    .A1(_02280_),
    .A2(\u_writer.write_data[2] ),
    .B1(\u_binner.slot_counts[2] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07065_ (
    .Y(_02290_),
    .A1(\u_binner.slot_counts[10] ),
    .A2(_02274_),
    .B1(_02279_),
    .B2(\u_writer.buffer[2] )
  );
  sg13g2_nand2_1 _07066_ (
    .Y(_02291_),
    .A(_02290_),
    .B(_02289_)
  );
  sg13g2_a22oi_1 _07067_ (
    .Y(_02292_),
    .A1(_02274_),
    .A2(\u_binner.slot_counts[11] ),
    .B1(_02279_),
    .B2(\u_writer.buffer[3] )
  );
  sg13g2_a22oi_1 _07068_ (
    .Y(_02293_),
    .A1(\u_writer.write_data[3] ),
    .A2(_02280_),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_02282_)
  );
  sg13g2_nand2_1 _07069_ (
    .Y(_02294_),
    .A(_02292_),
    .B(_02293_)
  );
  sg13g2_a22oi_1 _07070_ (
    .Y(_02295_),
    .A1(_02280_),
    .A2(\u_writer.write_data[4] ),
    .B1(\u_binner.slot_counts[4] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07071_ (
    .Y(_02296_),
    .A1(\u_binner.slot_counts[12] ),
    .A2(_02274_),
    .B1(_02279_),
    .B2(\u_writer.buffer[4] )
  );
  sg13g2_nand2_1 _07072_ (
    .Y(_02297_),
    .A(_02296_),
    .B(_02295_)
  );
  sg13g2_a22oi_1 _07073_ (
    .Y(_02298_),
    .A1(_02280_),
    .A2(\u_writer.write_data[5] ),
    .B1(\u_binner.slot_counts[5] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07074_ (
    .Y(_02299_),
    .A1(\u_binner.slot_counts[13] ),
    .A2(_02274_),
    .B1(_02279_),
    .B2(\u_writer.buffer[5] )
  );
  sg13g2_nand2_1 _07075_ (
    .Y(_02300_),
    .A(_02299_),
    .B(_02298_)
  );
  sg13g2_a22oi_1 _07076_ (
    .Y(_02301_),
    .A1(_02280_),
    .A2(\u_writer.write_data[6] ),
    .B1(\u_binner.slot_counts[6] ),
    .B2(_02282_)
  );
  sg13g2_a22oi_1 _07077_ (
    .Y(_02302_),
    .A1(\u_binner.slot_counts[14] ),
    .A2(_02274_),
    .B1(_02279_),
    .B2(\u_writer.buffer[6] )
  );
  sg13g2_nand2_1 _07078_ (
    .Y(_02303_),
    .A(_02301_),
    .B(_02302_)
  );
  sg13g2_a22oi_1 _07079_ (
    .Y(_02304_),
    .A1(\u_writer.write_data[7] ),
    .A2(_02280_),
    .B1(_02282_),
    .B2(\u_binner.slot_counts[7] )
  );
  sg13g2_a22oi_1 _07080_ (
    .Y(_02305_),
    .A1(_02274_),
    .A2(\u_binner.slot_counts[15] ),
    .B1(_02279_),
    .B2(\u_writer.buffer[7] )
  );
  sg13g2_nand2_1 _07081_ (
    .Y(_02306_),
    .A(_02305_),
    .B(_02304_)
  );
  sg13g2_nand3b_1 _07082_ (
    .Y(_02307_),
    .A_N(\u_binner.slot_number[7] ),
    .B(\u_binner.slot_number[6] ),
    .C(\u_binner.slot_valid[1] )
  );
  sg13g2_nor2_1 _07083_ (
    .Y(_02308_),
    .A(_02307_),
    .B(_02273_)
  );
  sg13g2_nor2_1 _07084_ (
    .Y(_02309_),
    .A(\u_binner.slot_number[1] ),
    .B(_01669_)
  );
  sg13g2_nand2b_1 _07085_ (
    .Y(_02310_),
    .A_N(_02309_),
    .B(_02307_)
  );
  sg13g2_a21oi_1 _07086_ (
    .Y(_02311_),
    .A1(_02310_),
    .A2(_01671_),
    .B1(_02278_)
  );
  sg13g2_nand2_1 _07087_ (
    .Y(_02312_),
    .A(_02309_),
    .B(_02307_)
  );
  sg13g2_nor2_1 _07088_ (
    .Y(_02313_),
    .A(_02312_),
    .B(_02278_)
  );
  sg13g2_a22oi_1 _07089_ (
    .Y(_02314_),
    .A1(_02308_),
    .A2(\u_binner.slot_counts[8] ),
    .B1(_02311_),
    .B2(\u_writer.buffer[8] )
  );
  sg13g2_a22oi_1 _07090_ (
    .Y(_02315_),
    .A1(\u_writer.write_data[8] ),
    .A2(_02278_),
    .B1(\u_binner.slot_counts[0] ),
    .B2(_02313_)
  );
  sg13g2_nand2_1 _07091_ (
    .Y(_02316_),
    .A(_02314_),
    .B(_02315_)
  );
  sg13g2_a22oi_1 _07092_ (
    .Y(_02317_),
    .A1(_02248_),
    .A2(\u_writer.write_data[9] ),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07093_ (
    .Y(_02318_),
    .A1(\u_binner.slot_counts[9] ),
    .A2(_02308_),
    .B1(_02311_),
    .B2(\u_writer.buffer[9] )
  );
  sg13g2_nand2_1 _07094_ (
    .Y(_02319_),
    .A(_02318_),
    .B(_02317_)
  );
  sg13g2_a22oi_1 _07095_ (
    .Y(_02320_),
    .A1(_02248_),
    .A2(\u_writer.write_data[10] ),
    .B1(\u_binner.slot_counts[2] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07096_ (
    .Y(_02321_),
    .A1(_02308_),
    .A2(\u_binner.slot_counts[10] ),
    .B1(_02311_),
    .B2(\u_writer.buffer[10] )
  );
  sg13g2_nand2_1 _07097_ (
    .Y(_02322_),
    .A(_02320_),
    .B(_02321_)
  );
  sg13g2_a22oi_1 _07098_ (
    .Y(_02323_),
    .A1(_02248_),
    .A2(\u_writer.write_data[11] ),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07099_ (
    .Y(_02324_),
    .A1(_02308_),
    .A2(\u_binner.slot_counts[11] ),
    .B1(_02311_),
    .B2(\u_writer.buffer[11] )
  );
  sg13g2_nand2_1 _07100_ (
    .Y(_02325_),
    .A(_02324_),
    .B(_02323_)
  );
  sg13g2_a22oi_1 _07101_ (
    .Y(_02326_),
    .A1(_02278_),
    .A2(\u_writer.write_data[12] ),
    .B1(\u_binner.slot_counts[4] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07102_ (
    .Y(_02327_),
    .A1(\u_binner.slot_counts[12] ),
    .A2(_02308_),
    .B1(_02311_),
    .B2(\u_writer.buffer[12] )
  );
  sg13g2_nand2_1 _07103_ (
    .Y(_02328_),
    .A(_02327_),
    .B(_02326_)
  );
  sg13g2_a22oi_1 _07104_ (
    .Y(_02329_),
    .A1(_02278_),
    .A2(\u_writer.write_data[13] ),
    .B1(\u_binner.slot_counts[5] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07105_ (
    .Y(_02330_),
    .A1(\u_binner.slot_counts[13] ),
    .A2(_02308_),
    .B1(_02311_),
    .B2(\u_writer.buffer[13] )
  );
  sg13g2_nand2_1 _07106_ (
    .Y(_02331_),
    .A(_02330_),
    .B(_02329_)
  );
  sg13g2_a22oi_1 _07107_ (
    .Y(_02332_),
    .A1(_02278_),
    .A2(\u_writer.write_data[14] ),
    .B1(\u_binner.slot_counts[6] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07108_ (
    .Y(_02333_),
    .A1(_02308_),
    .A2(\u_binner.slot_counts[14] ),
    .B1(_02311_),
    .B2(\u_writer.buffer[14] )
  );
  sg13g2_nand2_1 _07109_ (
    .Y(_02334_),
    .A(_02333_),
    .B(_02332_)
  );
  sg13g2_a22oi_1 _07110_ (
    .Y(_02335_),
    .A1(_02278_),
    .A2(\u_writer.write_data[15] ),
    .B1(\u_binner.slot_counts[7] ),
    .B2(_02313_)
  );
  sg13g2_a22oi_1 _07111_ (
    .Y(_02336_),
    .A1(\u_binner.slot_counts[15] ),
    .A2(_02308_),
    .B1(_02311_),
    .B2(\u_writer.buffer[15] )
  );
  sg13g2_nand2_1 _07112_ (
    .Y(_02337_),
    .A(_02336_),
    .B(_02335_)
  );
  sg13g2_nand2_1 _07113_ (
    .Y(_02338_),
    .A(_02270_),
    .B(\u_binner.slot_number[7] )
  );
  sg13g2_nor2_1 _07114_ (
    .Y(_02339_),
    .A(_02338_),
    .B(_02273_)
  );
  sg13g2_nand2_1 _07115_ (
    .Y(_02340_),
    .A(\u_binner.slot_number[1] ),
    .B(_02275_)
  );
  sg13g2_nand2_1 _07116_ (
    .Y(_02341_),
    .A(_02338_),
    .B(_02340_)
  );
  sg13g2_a21oi_1 _07117_ (
    .Y(_02342_),
    .A1(_02341_),
    .A2(_01671_),
    .B1(_02272_)
  );
  sg13g2_nand2b_1 _07118_ (
    .Y(_02343_),
    .A_N(_02340_),
    .B(_02338_)
  );
  sg13g2_nor2_1 _07119_ (
    .Y(_02344_),
    .A(_02343_),
    .B(_02273_)
  );
  sg13g2_a22oi_1 _07120_ (
    .Y(_02345_),
    .A1(_02272_),
    .A2(\u_writer.write_data[16] ),
    .B1(\u_binner.slot_counts[0] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07121_ (
    .Y(_02346_),
    .A1(\u_binner.slot_counts[8] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[16] )
  );
  sg13g2_nand2_1 _07122_ (
    .Y(_02347_),
    .A(_02346_),
    .B(_02345_)
  );
  sg13g2_a22oi_1 _07123_ (
    .Y(_02348_),
    .A1(\u_writer.write_data[17] ),
    .A2(_02248_),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07124_ (
    .Y(_02349_),
    .A1(\u_binner.slot_counts[9] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[17] )
  );
  sg13g2_nand2_1 _07125_ (
    .Y(_02350_),
    .A(_02348_),
    .B(_02349_)
  );
  sg13g2_a22oi_1 _07126_ (
    .Y(_02351_),
    .A1(_02272_),
    .A2(\u_writer.write_data[18] ),
    .B1(\u_binner.slot_counts[2] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07127_ (
    .Y(_02352_),
    .A1(\u_binner.slot_counts[10] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[18] )
  );
  sg13g2_nand2_1 _07128_ (
    .Y(_02353_),
    .A(_02352_),
    .B(_02351_)
  );
  sg13g2_a22oi_1 _07129_ (
    .Y(_02354_),
    .A1(_02248_),
    .A2(\u_writer.write_data[19] ),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07130_ (
    .Y(_02355_),
    .A1(_02339_),
    .A2(\u_binner.slot_counts[11] ),
    .B1(_02342_),
    .B2(\u_writer.buffer[19] )
  );
  sg13g2_nand2_1 _07131_ (
    .Y(_02356_),
    .A(_02355_),
    .B(_02354_)
  );
  sg13g2_a22oi_1 _07132_ (
    .Y(_02357_),
    .A1(\u_writer.write_data[20] ),
    .A2(_02255_),
    .B1(_02344_),
    .B2(\u_binner.slot_counts[4] )
  );
  sg13g2_a22oi_1 _07133_ (
    .Y(_02358_),
    .A1(_02339_),
    .A2(\u_binner.slot_counts[12] ),
    .B1(_02342_),
    .B2(\u_writer.buffer[20] )
  );
  sg13g2_nand2_1 _07134_ (
    .Y(_02359_),
    .A(_02357_),
    .B(_02358_)
  );
  sg13g2_a22oi_1 _07135_ (
    .Y(_02360_),
    .A1(_02255_),
    .A2(\u_writer.write_data[21] ),
    .B1(\u_binner.slot_counts[5] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07136_ (
    .Y(_02361_),
    .A1(\u_binner.slot_counts[13] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[21] )
  );
  sg13g2_nand2_1 _07137_ (
    .Y(_02362_),
    .A(_02361_),
    .B(_02360_)
  );
  sg13g2_a22oi_1 _07138_ (
    .Y(_02363_),
    .A1(_02255_),
    .A2(\u_writer.write_data[22] ),
    .B1(\u_binner.slot_counts[6] ),
    .B2(_02344_)
  );
  sg13g2_a22oi_1 _07139_ (
    .Y(_02364_),
    .A1(\u_binner.slot_counts[14] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[22] )
  );
  sg13g2_nand2_1 _07140_ (
    .Y(_02365_),
    .A(_02364_),
    .B(_02363_)
  );
  sg13g2_a22oi_1 _07141_ (
    .Y(_02366_),
    .A1(\u_writer.write_data[23] ),
    .A2(_02248_),
    .B1(_02344_),
    .B2(\u_binner.slot_counts[7] )
  );
  sg13g2_a22oi_1 _07142_ (
    .Y(_02367_),
    .A1(\u_binner.slot_counts[15] ),
    .A2(_02339_),
    .B1(_02342_),
    .B2(\u_writer.buffer[23] )
  );
  sg13g2_nand2_1 _07143_ (
    .Y(_02368_),
    .A(_02367_),
    .B(_02366_)
  );
  sg13g2_a22oi_1 _07144_ (
    .Y(_02369_),
    .A1(_02251_),
    .A2(\u_binner.slot_counts[8] ),
    .B1(\u_binner.slot_counts[0] ),
    .B2(_02237_)
  );
  sg13g2_a22oi_1 _07145_ (
    .Y(_02370_),
    .A1(\u_binner.slot_counts[16] ),
    .A2(_02252_),
    .B1(\u_writer.write_data[24] ),
    .B2(_02272_)
  );
  sg13g2_nand2_1 _07146_ (
    .Y(_02371_),
    .A(_02369_),
    .B(_02370_)
  );
  sg13g2_a22oi_1 _07147_ (
    .Y(_02372_),
    .A1(_02238_),
    .A2(\u_binner.slot_counts[9] ),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_01670_)
  );
  sg13g2_a22oi_1 _07148_ (
    .Y(_02373_),
    .A1(\u_writer.write_data[25] ),
    .A2(_01679_),
    .B1(\u_binner.slot_counts[17] ),
    .B2(_02236_)
  );
  sg13g2_nand2_1 _07149_ (
    .Y(_02374_),
    .A(_02372_),
    .B(_02373_)
  );
  sg13g2_a22oi_1 _07150_ (
    .Y(_02375_),
    .A1(_02251_),
    .A2(\u_binner.slot_counts[10] ),
    .B1(\u_binner.slot_counts[2] ),
    .B2(_01670_)
  );
  sg13g2_a22oi_1 _07151_ (
    .Y(_02376_),
    .A1(\u_binner.slot_counts[18] ),
    .A2(_02252_),
    .B1(\u_writer.write_data[26] ),
    .B2(_02255_)
  );
  sg13g2_nand2_1 _07152_ (
    .Y(_02377_),
    .A(_02375_),
    .B(_02376_)
  );
  sg13g2_a22oi_1 _07153_ (
    .Y(_02378_),
    .A1(_02238_),
    .A2(\u_binner.slot_counts[11] ),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_01670_)
  );
  sg13g2_a22oi_1 _07154_ (
    .Y(_02379_),
    .A1(\u_binner.slot_counts[19] ),
    .A2(_02236_),
    .B1(\u_writer.write_data[27] ),
    .B2(_02272_)
  );
  sg13g2_nand2_1 _07155_ (
    .Y(_02380_),
    .A(_02378_),
    .B(_02379_)
  );
  sg13g2_a22oi_1 _07156_ (
    .Y(_02381_),
    .A1(_01670_),
    .A2(\u_binner.slot_counts[4] ),
    .B1(\u_binner.slot_counts[12] ),
    .B2(_02251_)
  );
  sg13g2_a22oi_1 _07157_ (
    .Y(_02382_),
    .A1(\u_binner.slot_counts[20] ),
    .A2(_02252_),
    .B1(\u_writer.write_data[28] ),
    .B2(_01679_)
  );
  sg13g2_nand2_1 _07158_ (
    .Y(_02383_),
    .A(_02381_),
    .B(_02382_)
  );
  sg13g2_a22oi_1 _07159_ (
    .Y(_02384_),
    .A1(_02251_),
    .A2(\u_binner.slot_counts[13] ),
    .B1(\u_binner.slot_counts[5] ),
    .B2(_02237_)
  );
  sg13g2_a22oi_1 _07160_ (
    .Y(_02385_),
    .A1(_02252_),
    .A2(\u_binner.slot_counts[21] ),
    .B1(_02272_),
    .B2(\u_writer.write_data[29] )
  );
  sg13g2_nand2_1 _07161_ (
    .Y(_02386_),
    .A(_02385_),
    .B(_02384_)
  );
  sg13g2_a22oi_1 _07162_ (
    .Y(_02387_),
    .A1(_02251_),
    .A2(\u_binner.slot_counts[14] ),
    .B1(\u_binner.slot_counts[6] ),
    .B2(_02237_)
  );
  sg13g2_a22oi_1 _07163_ (
    .Y(_02388_),
    .A1(\u_binner.slot_counts[22] ),
    .A2(_02252_),
    .B1(\u_writer.write_data[30] ),
    .B2(_02255_)
  );
  sg13g2_nand2_1 _07164_ (
    .Y(_02389_),
    .A(_02387_),
    .B(_02388_)
  );
  sg13g2_a22oi_1 _07165_ (
    .Y(_02390_),
    .A1(_02238_),
    .A2(\u_binner.slot_counts[15] ),
    .B1(\u_binner.slot_counts[7] ),
    .B2(_02237_)
  );
  sg13g2_a22oi_1 _07166_ (
    .Y(_02391_),
    .A1(\u_writer.write_data[31] ),
    .A2(_01679_),
    .B1(\u_binner.slot_counts[23] ),
    .B2(_02236_)
  );
  sg13g2_nand2_1 _07167_ (
    .Y(_02392_),
    .A(_02390_),
    .B(_02391_)
  );
  sg13g2_inv_1 _07168_ (
    .Y(_02393_),
    .A(\u_binner.bin_base[0] )
  );
  sg13g2_nand2_1 _07169_ (
    .Y(_02394_),
    .A(_02393_),
    .B(\u_binner.bin_limit[0] )
  );
  sg13g2_o21ai_1 _07170_ (
    .Y(_02395_),
    .A1(\u_binner.bin_limit[0] ),
    .A2(_02393_),
    .B1(_02394_)
  );
  sg13g2_inv_1 _07171_ (
    .Y(_02396_),
    .A(\u_binner.bin_base[6] )
  );
  sg13g2_a22oi_1 _07172_ (
    .Y(_02397_),
    .A1(_02395_),
    .A2(\u_binner.bin_base[6] ),
    .B1(\u_binner.bin_base[0] ),
    .B2(_02396_)
  );
  sg13g2_inv_1 _07173_ (
    .Y(_02398_),
    .A(_02397_)
  );
  sg13g2_inv_1 _07174_ (
    .Y(_02399_),
    .A(\u_binner.bin_limit[1] )
  );
  sg13g2_inv_1 _07175_ (
    .Y(_02400_),
    .A(\u_binner.bin_base[1] )
  );
  sg13g2_a22oi_1 _07176_ (
    .Y(_02401_),
    .A1(\u_binner.bin_base[1] ),
    .A2(_02399_),
    .B1(_02400_),
    .B2(\u_binner.bin_limit[1] )
  );
  sg13g2_xor2_1 _07177_ (
    .X(_02402_),
    .A(_02394_),
    .B(_02401_)
  );
  sg13g2_a22oi_1 _07178_ (
    .Y(_02403_),
    .A1(_02402_),
    .A2(\u_binner.bin_base[6] ),
    .B1(\u_binner.bin_base[1] ),
    .B2(_02396_)
  );
  sg13g2_inv_1 _07179_ (
    .Y(_02404_),
    .A(_02403_)
  );
  sg13g2_buf_2 _07180_ (
    .X(_02405_),
    .A(_02396_)
  );
  sg13g2_inv_1 _07181_ (
    .Y(_02406_),
    .A(\u_binner.bin_base[2] )
  );
  sg13g2_inv_1 _07182_ (
    .Y(_02407_),
    .A(\u_binner.bin_limit[2] )
  );
  sg13g2_nand2_1 _07183_ (
    .Y(_02408_),
    .A(\u_binner.bin_base[0] ),
    .B(\u_binner.bin_limit[0] )
  );
  sg13g2_inv_1 _07184_ (
    .Y(_02409_),
    .A(_02400_)
  );
  sg13g2_nand2_1 _07185_ (
    .Y(_02410_),
    .A(_02409_),
    .B(\u_binner.bin_base[0] )
  );
  sg13g2_o21ai_1 _07186_ (
    .Y(_02411_),
    .A1(\u_binner.bin_base[0] ),
    .A2(_02409_),
    .B1(_02410_)
  );
  sg13g2_xor2_1 _07187_ (
    .X(_02412_),
    .A(\u_binner.bin_limit[1] ),
    .B(_02411_)
  );
  sg13g2_inv_1 _07188_ (
    .Y(_02413_),
    .A(\u_binner.bin_base[3] )
  );
  sg13g2_nand2_1 _07189_ (
    .Y(_02414_),
    .A(_02409_),
    .B(\u_binner.bin_base[2] )
  );
  sg13g2_nor2_1 _07190_ (
    .Y(_02415_),
    .A(_02413_),
    .B(_02414_)
  );
  sg13g2_nand2_1 _07191_ (
    .Y(_02416_),
    .A(_02415_),
    .B(\u_binner.bin_base[4] )
  );
  sg13g2_nor2_1 _07192_ (
    .Y(_02417_),
    .A(_02393_),
    .B(_02416_)
  );
  sg13g2_nand2_1 _07193_ (
    .Y(_02418_),
    .A(_02417_),
    .B(\u_binner.bin_base[5] )
  );
  sg13g2_nand2_1 _07194_ (
    .Y(_02419_),
    .A(_02418_),
    .B(_02405_)
  );
  sg13g2_inv_1 _07195_ (
    .Y(_02420_),
    .A(_02419_)
  );
  sg13g2_a21oi_1 _07196_ (
    .Y(_02421_),
    .A1(_02408_),
    .A2(_02412_),
    .B1(_02420_)
  );
  sg13g2_a22oi_1 _07197_ (
    .Y(_02422_),
    .A1(_02401_),
    .A2(_02394_),
    .B1(\u_binner.bin_base[1] ),
    .B2(_02399_)
  );
  sg13g2_a22oi_1 _07198_ (
    .Y(_02423_),
    .A1(_02407_),
    .A2(_02406_),
    .B1(\u_binner.bin_limit[2] ),
    .B2(\u_binner.bin_base[2] )
  );
  sg13g2_xnor2_1 _07199_ (
    .Y(_02424_),
    .A(_02422_),
    .B(_02423_)
  );
  sg13g2_nand2_1 _07200_ (
    .Y(_02425_),
    .A(_02396_),
    .B(\u_binner.bin_base[2] )
  );
  sg13g2_o21ai_1 _07201_ (
    .Y(_02426_),
    .A1(_02396_),
    .A2(_02424_),
    .B1(_02425_)
  );
  sg13g2_inv_1 _07202_ (
    .Y(_02427_),
    .A(\u_binner.bin_limit[3] )
  );
  sg13g2_a21oi_1 _07203_ (
    .Y(_02428_),
    .A1(_02406_),
    .A2(\u_binner.bin_limit[2] ),
    .B1(_02422_)
  );
  sg13g2_nand2_1 _07204_ (
    .Y(_02429_),
    .A(_02405_),
    .B(\u_binner.bin_base[3] )
  );
  sg13g2_a22oi_1 _07205_ (
    .Y(_02430_),
    .A1(\u_binner.bin_base[3] ),
    .A2(_02427_),
    .B1(_02413_),
    .B2(\u_binner.bin_limit[3] )
  );
  sg13g2_a21oi_1 _07206_ (
    .Y(_02431_),
    .A1(_02407_),
    .A2(\u_binner.bin_base[2] ),
    .B1(_02428_)
  );
  sg13g2_xor2_1 _07207_ (
    .X(_02432_),
    .A(_02430_),
    .B(_02431_)
  );
  sg13g2_o21ai_1 _07208_ (
    .Y(_02433_),
    .A1(_02405_),
    .A2(_02432_),
    .B1(_02429_)
  );
  sg13g2_inv_1 _07209_ (
    .Y(_02434_),
    .A(\u_binner.bin_base[4] )
  );
  sg13g2_nor2_1 _07210_ (
    .Y(_02435_),
    .A(\u_binner.bin_limit[4] ),
    .B(_02434_)
  );
  sg13g2_a21oi_1 _07211_ (
    .Y(_02436_),
    .A1(_02434_),
    .A2(\u_binner.bin_limit[4] ),
    .B1(_02435_)
  );
  sg13g2_a21oi_1 _07212_ (
    .Y(_02437_),
    .A1(_02413_),
    .A2(\u_binner.bin_limit[3] ),
    .B1(_02431_)
  );
  sg13g2_a21o_1 _07213_ (
    .X(_02438_),
    .A1(\u_binner.bin_base[3] ),
    .A2(_02427_),
    .B1(_02437_)
  );
  sg13g2_xnor2_1 _07214_ (
    .Y(_02439_),
    .A(_02436_),
    .B(_02438_)
  );
  sg13g2_nand2_1 _07215_ (
    .Y(_02440_),
    .A(_02405_),
    .B(\u_binner.bin_base[4] )
  );
  sg13g2_o21ai_1 _07216_ (
    .Y(_02441_),
    .A1(_02405_),
    .A2(_02439_),
    .B1(_02440_)
  );
  sg13g2_inv_1 _07217_ (
    .Y(_02442_),
    .A(\u_binner.bin_base[5] )
  );
  sg13g2_nor2_1 _07218_ (
    .Y(_02443_),
    .A(\u_binner.bin_limit[5] ),
    .B(_02442_)
  );
  sg13g2_a21oi_1 _07219_ (
    .Y(_02444_),
    .A1(_02442_),
    .A2(\u_binner.bin_limit[5] ),
    .B1(_02443_)
  );
  sg13g2_a21oi_1 _07220_ (
    .Y(_02445_),
    .A1(_02436_),
    .A2(_02438_),
    .B1(_02435_)
  );
  sg13g2_inv_1 _07221_ (
    .Y(_02446_),
    .A(_00035_)
  );
  sg13g2_buf_1 _07222_ (
    .X(_02447_),
    .A(\u_binner.phase[23] )
  );
  sg13g2_a22oi_1 _07223_ (
    .Y(_02448_),
    .A1(_02446_),
    .A2(_02447_),
    .B1(_02018_),
    .B2(\u_loop.freq_times5[22] )
  );
  sg13g2_inv_1 _07224_ (
    .Y(_02449_),
    .A(\u_loop.freq_times5[22] )
  );
  sg13g2_buf_2 _07225_ (
    .X(_02450_),
    .A(\u_binner.phase[20] )
  );
  sg13g2_inv_1 _07226_ (
    .Y(_02451_),
    .A(\u_loop.freq_times5[19] )
  );
  sg13g2_inv_1 _07227_ (
    .Y(_02452_),
    .A(\u_binner.phase[19] )
  );
  sg13g2_inv_1 _07228_ (
    .Y(_02453_),
    .A(\u_binner.phase[18] )
  );
  sg13g2_inv_1 _07229_ (
    .Y(_02454_),
    .A(_02453_)
  );
  sg13g2_inv_1 _07230_ (
    .Y(_02455_),
    .A(_02452_)
  );
  sg13g2_inv_1 _07231_ (
    .Y(_02456_),
    .A(\u_loop.freq_times5[13] )
  );
  sg13g2_inv_1 _07232_ (
    .Y(_02457_),
    .A(\u_binner.phase[13] )
  );
  sg13g2_inv_1 _07233_ (
    .Y(_02458_),
    .A(\u_loop.freq_times5[14] )
  );
  sg13g2_inv_1 _07234_ (
    .Y(_02459_),
    .A(_02041_)
  );
  sg13g2_inv_1 _07235_ (
    .Y(_02460_),
    .A(_02457_)
  );
  sg13g2_inv_1 _07236_ (
    .Y(_02461_),
    .A(\u_loop.freq_times5[11] )
  );
  sg13g2_inv_1 _07237_ (
    .Y(_02462_),
    .A(\u_loop.freq_times5[12] )
  );
  sg13g2_inv_1 _07238_ (
    .Y(_02463_),
    .A(_02046_)
  );
  sg13g2_inv_1 _07239_ (
    .Y(_02464_),
    .A(_02040_)
  );
  sg13g2_inv_1 _07240_ (
    .Y(_02465_),
    .A(\u_loop.freq_times5[9] )
  );
  sg13g2_inv_1 _07241_ (
    .Y(_02466_),
    .A(\u_loop.freq_times5[10] )
  );
  sg13g2_inv_1 _07242_ (
    .Y(_02467_),
    .A(\u_loop.freq_times5[7] )
  );
  sg13g2_inv_1 _07243_ (
    .Y(_02468_),
    .A(_02052_)
  );
  sg13g2_inv_1 _07244_ (
    .Y(_02469_),
    .A(\u_loop.freq_times5[8] )
  );
  sg13g2_inv_1 _07245_ (
    .Y(_02470_),
    .A(_02048_)
  );
  sg13g2_inv_1 _07246_ (
    .Y(_02471_),
    .A(\u_loop.freq_times5[5] )
  );
  sg13g2_inv_1 _07247_ (
    .Y(_02472_),
    .A(_02055_)
  );
  sg13g2_inv_1 _07248_ (
    .Y(_02473_),
    .A(\u_loop.freq_times5[6] )
  );
  sg13g2_inv_2 _07249_ (
    .Y(_02474_),
    .A(_02051_)
  );
  sg13g2_inv_1 _07250_ (
    .Y(_02475_),
    .A(\u_loop.freq_times5[4] )
  );
  sg13g2_inv_1 _07251_ (
    .Y(_02476_),
    .A(_02056_)
  );
  sg13g2_inv_1 _07252_ (
    .Y(_02477_),
    .A(\u_loop.freq_times5[3] )
  );
  sg13g2_inv_1 _07253_ (
    .Y(_02478_),
    .A(_02058_)
  );
  sg13g2_nor2_1 _07254_ (
    .Y(_02479_),
    .A(\u_binner.phase[1] ),
    .B(\u_loop.freq_times5[1] )
  );
  sg13g2_nor2_1 _07255_ (
    .Y(_02480_),
    .A(\u_binner.phase[2] ),
    .B(\u_loop.freq_times5[2] )
  );
  sg13g2_a22oi_1 _07256_ (
    .Y(_02481_),
    .A1(\u_loop.freq_times5[0] ),
    .A2(\u_binner.phase[0] ),
    .B1(\u_binner.phase[1] ),
    .B2(\u_loop.freq_times5[1] )
  );
  sg13g2_nor3_1 _07257_ (
    .Y(_02482_),
    .A(_02479_),
    .B(_02480_),
    .C(_02481_)
  );
  sg13g2_a221oi_1 _07258_ (
    .Y(_02483_),
    .A1(\u_loop.freq_times5[2] ),
    .A2(\u_binner.phase[2] ),
    .B1(_02478_),
    .B2(\u_loop.freq_times5[3] ),
    .C1(_02482_)
  );
  sg13g2_a221oi_1 _07259_ (
    .Y(_02484_),
    .A1(_02475_),
    .A2(_02476_),
    .B1(_02477_),
    .B2(_02058_),
    .C1(_02483_)
  );
  sg13g2_a221oi_1 _07260_ (
    .Y(_02485_),
    .A1(\u_loop.freq_times5[4] ),
    .A2(_02056_),
    .B1(_02055_),
    .B2(\u_loop.freq_times5[5] ),
    .C1(_02484_)
  );
  sg13g2_a221oi_1 _07261_ (
    .Y(_02486_),
    .A1(_02471_),
    .A2(_02472_),
    .B1(_02473_),
    .B2(_02474_),
    .C1(_02485_)
  );
  sg13g2_a221oi_1 _07262_ (
    .Y(_02487_),
    .A1(\u_loop.freq_times5[6] ),
    .A2(_02051_),
    .B1(_02052_),
    .B2(\u_loop.freq_times5[7] ),
    .C1(_02486_)
  );
  sg13g2_a221oi_1 _07263_ (
    .Y(_02488_),
    .A1(_02467_),
    .A2(_02468_),
    .B1(_02469_),
    .B2(_02470_),
    .C1(_02487_)
  );
  sg13g2_a221oi_1 _07264_ (
    .Y(_02489_),
    .A1(\u_loop.freq_times5[8] ),
    .A2(_02048_),
    .B1(_02043_),
    .B2(\u_loop.freq_times5[9] ),
    .C1(_02488_)
  );
  sg13g2_a221oi_1 _07265_ (
    .Y(_02490_),
    .A1(_02465_),
    .A2(_02044_),
    .B1(_02466_),
    .B2(_02046_),
    .C1(_02489_)
  );
  sg13g2_a221oi_1 _07266_ (
    .Y(_02491_),
    .A1(\u_loop.freq_times5[10] ),
    .A2(_02463_),
    .B1(_02464_),
    .B2(\u_loop.freq_times5[11] ),
    .C1(_02490_)
  );
  sg13g2_a221oi_1 _07267_ (
    .Y(_02492_),
    .A1(_02461_),
    .A2(_02040_),
    .B1(_02462_),
    .B2(_02041_),
    .C1(_02491_)
  );
  sg13g2_a221oi_1 _07268_ (
    .Y(_02493_),
    .A1(\u_loop.freq_times5[12] ),
    .A2(_02459_),
    .B1(_02460_),
    .B2(\u_loop.freq_times5[13] ),
    .C1(_02492_)
  );
  sg13g2_a221oi_1 _07269_ (
    .Y(_02494_),
    .A1(_02456_),
    .A2(_02457_),
    .B1(_02458_),
    .B2(_01952_),
    .C1(_02493_)
  );
  sg13g2_a221oi_1 _07270_ (
    .Y(_02495_),
    .A1(\u_loop.freq_times5[14] ),
    .A2(\u_binner.phase[14] ),
    .B1(\u_binner.phase[15] ),
    .B2(\u_loop.freq_times5[15] ),
    .C1(_02494_)
  );
  sg13g2_nor2_1 _07271_ (
    .Y(_02496_),
    .A(_02032_),
    .B(\u_loop.freq_times5[16] )
  );
  sg13g2_nor2_1 _07272_ (
    .Y(_02497_),
    .A(\u_loop.freq_times5[15] ),
    .B(\u_binner.phase[15] )
  );
  sg13g2_nor3_1 _07273_ (
    .Y(_02498_),
    .A(_02495_),
    .B(_02496_),
    .C(_02497_)
  );
  sg13g2_a221oi_1 _07274_ (
    .Y(_02499_),
    .A1(\u_loop.freq_times5[16] ),
    .A2(_02032_),
    .B1(_02030_),
    .B2(\u_loop.freq_times5[17] ),
    .C1(_02498_)
  );
  sg13g2_nor2_1 _07275_ (
    .Y(_02500_),
    .A(\u_loop.freq_times5[17] ),
    .B(_02030_)
  );
  sg13g2_nor2_1 _07276_ (
    .Y(_02501_),
    .A(\u_loop.freq_times5[18] ),
    .B(_02454_)
  );
  sg13g2_nor3_1 _07277_ (
    .Y(_02502_),
    .A(_02499_),
    .B(_02500_),
    .C(_02501_)
  );
  sg13g2_a221oi_1 _07278_ (
    .Y(_02503_),
    .A1(\u_loop.freq_times5[18] ),
    .A2(_02454_),
    .B1(_02455_),
    .B2(\u_loop.freq_times5[19] ),
    .C1(_02502_)
  );
  sg13g2_a21oi_1 _07279_ (
    .Y(_02504_),
    .A1(_02451_),
    .A2(_02452_),
    .B1(_02503_)
  );
  sg13g2_o21ai_1 _07280_ (
    .Y(_02505_),
    .A1(_02450_),
    .A2(\u_loop.freq_times5[20] ),
    .B1(_02504_)
  );
  sg13g2_buf_1 _07281_ (
    .X(_02506_),
    .A(\u_binner.phase[21] )
  );
  sg13g2_a22oi_1 _07282_ (
    .Y(_02507_),
    .A1(\u_loop.freq_times5[20] ),
    .A2(_02450_),
    .B1(\u_loop.freq_times5[21] ),
    .B2(_02506_)
  );
  sg13g2_a22oi_1 _07283_ (
    .Y(_02508_),
    .A1(_02449_),
    .A2(_02020_),
    .B1(_02505_),
    .B2(_02507_)
  );
  sg13g2_o21ai_1 _07284_ (
    .Y(_02509_),
    .A1(\u_loop.freq_times5[21] ),
    .A2(\u_binner.phase[21] ),
    .B1(_02508_)
  );
  sg13g2_a22oi_1 _07285_ (
    .Y(_02510_),
    .A1(_00035_),
    .A2(_02093_),
    .B1(_02448_),
    .B2(_02509_)
  );
  sg13g2_nand2_1 _07286_ (
    .Y(_02511_),
    .A(\u_loop.freq_times5[24] ),
    .B(_02510_)
  );
  sg13g2_nor2_1 _07287_ (
    .Y(_02512_),
    .A(_00036_),
    .B(_02511_)
  );
  sg13g2_nor2b_1 _07288_ (
    .Y(_02513_),
    .A(_02445_),
    .B_N(_02444_)
  );
  sg13g2_nor2b_1 _07289_ (
    .Y(_02514_),
    .A(_02444_),
    .B_N(_02445_)
  );
  sg13g2_or3_1 _07290_ (
    .X(_02515_),
    .A(_02396_),
    .B(_02513_),
    .C(_02514_)
  );
  sg13g2_o21ai_1 _07291_ (
    .Y(_02516_),
    .A1(\u_binner.bin_base[6] ),
    .A2(_02442_),
    .B1(_02515_)
  );
  sg13g2_nand2_1 _07292_ (
    .Y(_02517_),
    .A(_02420_),
    .B(_02393_)
  );
  sg13g2_o21ai_1 _07293_ (
    .Y(_02518_),
    .A1(_02395_),
    .A2(_02420_),
    .B1(_02517_)
  );
  sg13g2_o21ai_1 _07294_ (
    .Y(_02519_),
    .A1(_02408_),
    .A2(_02412_),
    .B1(_02421_)
  );
  sg13g2_o21ai_1 _07295_ (
    .Y(_02520_),
    .A1(_02411_),
    .A2(_02419_),
    .B1(_02519_)
  );
  sg13g2_xor2_1 _07296_ (
    .X(_02521_),
    .A(_02406_),
    .B(_02410_)
  );
  sg13g2_a22oi_1 _07297_ (
    .Y(_02522_),
    .A1(_02399_),
    .A2(_02410_),
    .B1(_02412_),
    .B2(_02408_)
  );
  sg13g2_xnor2_1 _07298_ (
    .Y(_02523_),
    .A(_02407_),
    .B(_02521_)
  );
  sg13g2_nor2_1 _07299_ (
    .Y(_02524_),
    .A(_02522_),
    .B(_02523_)
  );
  sg13g2_and2_1 _07300_ (
    .X(_02525_),
    .A(_02523_),
    .B(_02522_)
  );
  sg13g2_nor3_1 _07301_ (
    .Y(_02526_),
    .A(_02420_),
    .B(_02524_),
    .C(_02525_)
  );
  sg13g2_a21o_1 _07302_ (
    .X(_02527_),
    .A1(_02420_),
    .A2(_02521_),
    .B1(_02526_)
  );
  sg13g2_nand2_1 _07303_ (
    .Y(_02528_),
    .A(_02415_),
    .B(\u_binner.bin_base[0] )
  );
  sg13g2_a21oi_1 _07304_ (
    .Y(_02529_),
    .A1(_02414_),
    .A2(_02413_),
    .B1(_02415_)
  );
  sg13g2_a22oi_1 _07305_ (
    .Y(_02530_),
    .A1(\u_binner.bin_base[3] ),
    .A2(_02528_),
    .B1(\u_binner.bin_base[0] ),
    .B2(_02529_)
  );
  sg13g2_inv_1 _07306_ (
    .Y(_02531_),
    .A(_02530_)
  );
  sg13g2_xnor2_1 _07307_ (
    .Y(_02532_),
    .A(_02427_),
    .B(_02531_)
  );
  sg13g2_a21oi_1 _07308_ (
    .Y(_02533_),
    .A1(_02521_),
    .A2(_02407_),
    .B1(_02524_)
  );
  sg13g2_nor2_1 _07309_ (
    .Y(_02534_),
    .A(_02532_),
    .B(_02533_)
  );
  sg13g2_a21o_1 _07310_ (
    .X(_02535_),
    .A1(_02533_),
    .A2(_02532_),
    .B1(_02534_)
  );
  sg13g2_nand2b_1 _07311_ (
    .Y(_02536_),
    .A_N(_02535_),
    .B(_02419_)
  );
  sg13g2_o21ai_1 _07312_ (
    .Y(_02537_),
    .A1(_02530_),
    .A2(_02419_),
    .B1(_02536_)
  );
  sg13g2_a21oi_1 _07313_ (
    .Y(_02538_),
    .A1(_02528_),
    .A2(_02434_),
    .B1(_02417_)
  );
  sg13g2_inv_1 _07314_ (
    .Y(_02539_),
    .A(\u_binner.bin_limit[4] )
  );
  sg13g2_xor2_1 _07315_ (
    .X(_02540_),
    .A(_02539_),
    .B(_02538_)
  );
  sg13g2_a21o_1 _07316_ (
    .X(_02541_),
    .A1(_02531_),
    .A2(_02427_),
    .B1(_02534_)
  );
  sg13g2_xor2_1 _07317_ (
    .X(_02542_),
    .A(_02540_),
    .B(_02541_)
  );
  sg13g2_a22oi_1 _07318_ (
    .Y(_02543_),
    .A1(_02542_),
    .A2(_02419_),
    .B1(_02405_),
    .B2(_02538_)
  );
  sg13g2_inv_1 _07319_ (
    .Y(_02544_),
    .A(_02543_)
  );
  sg13g2_o21ai_1 _07320_ (
    .Y(_02545_),
    .A1(\u_binner.bin_base[5] ),
    .A2(_02417_),
    .B1(_02418_)
  );
  sg13g2_nor2_1 _07321_ (
    .Y(_02546_),
    .A(\u_binner.bin_limit[5] ),
    .B(_02545_)
  );
  sg13g2_a21oi_1 _07322_ (
    .Y(_02547_),
    .A1(_02545_),
    .A2(\u_binner.bin_limit[5] ),
    .B1(_02546_)
  );
  sg13g2_a22oi_1 _07323_ (
    .Y(_02548_),
    .A1(_02538_),
    .A2(_02539_),
    .B1(_02540_),
    .B2(_02541_)
  );
  sg13g2_nand2b_1 _07324_ (
    .Y(_02549_),
    .A_N(_02548_),
    .B(_02547_)
  );
  sg13g2_nand2b_1 _07325_ (
    .Y(_02550_),
    .A_N(_02547_),
    .B(_02548_)
  );
  sg13g2_nand3_1 _07326_ (
    .Y(_02551_),
    .A(_02549_),
    .B(_02550_),
    .C(_02419_)
  );
  sg13g2_o21ai_1 _07327_ (
    .Y(_02552_),
    .A1(_02419_),
    .A2(_02545_),
    .B1(_02551_)
  );
  sg13g2_nor2_1 _07328_ (
    .Y(_02553_),
    .A(_02442_),
    .B(_02416_)
  );
  sg13g2_nor2_1 _07329_ (
    .Y(_02554_),
    .A(\u_binner.bin_base[6] ),
    .B(_02553_)
  );
  sg13g2_inv_1 _07330_ (
    .Y(_02555_),
    .A(_02554_)
  );
  sg13g2_nand2_1 _07331_ (
    .Y(_02556_),
    .A(_02555_),
    .B(_02395_)
  );
  sg13g2_o21ai_1 _07332_ (
    .Y(_02557_),
    .A1(_02393_),
    .A2(_02555_),
    .B1(_02556_)
  );
  sg13g2_or2_1 _07333_ (
    .X(_02558_),
    .A(_02402_),
    .B(_02554_)
  );
  sg13g2_o21ai_1 _07334_ (
    .Y(_02559_),
    .A1(\u_binner.bin_base[1] ),
    .A2(_02555_),
    .B1(_02558_)
  );
  sg13g2_o21ai_1 _07335_ (
    .Y(_02560_),
    .A1(\u_binner.bin_base[2] ),
    .A2(_02409_),
    .B1(_02414_)
  );
  sg13g2_a22oi_1 _07336_ (
    .Y(_02561_),
    .A1(\u_binner.bin_limit[1] ),
    .A2(\u_binner.bin_base[1] ),
    .B1(\u_binner.bin_limit[0] ),
    .B2(_02393_)
  );
  sg13g2_a21oi_1 _07337_ (
    .Y(_02562_),
    .A1(_02400_),
    .A2(_02399_),
    .B1(_02561_)
  );
  sg13g2_xor2_1 _07338_ (
    .X(_02563_),
    .A(_02407_),
    .B(_02560_)
  );
  sg13g2_nand2b_1 _07339_ (
    .Y(_02564_),
    .A_N(_02560_),
    .B(_02407_)
  );
  sg13g2_o21ai_1 _07340_ (
    .Y(_02565_),
    .A1(_02562_),
    .A2(_02563_),
    .B1(_02564_)
  );
  sg13g2_a22oi_1 _07341_ (
    .Y(_02566_),
    .A1(_02562_),
    .A2(_02563_),
    .B1(_02564_),
    .B2(_02565_)
  );
  sg13g2_nand2_1 _07342_ (
    .Y(_02567_),
    .A(_02566_),
    .B(_02555_)
  );
  sg13g2_o21ai_1 _07343_ (
    .Y(_02568_),
    .A1(_02560_),
    .A2(\u_binner.bin_base[6] ),
    .B1(_02567_)
  );
  sg13g2_xnor2_1 _07344_ (
    .Y(_02569_),
    .A(\u_binner.bin_limit[3] ),
    .B(_02529_)
  );
  sg13g2_xnor2_1 _07345_ (
    .Y(_02570_),
    .A(_02569_),
    .B(_02565_)
  );
  sg13g2_nand2_1 _07346_ (
    .Y(_02571_),
    .A(_02554_),
    .B(_02529_)
  );
  sg13g2_o21ai_1 _07347_ (
    .Y(_02572_),
    .A1(_02554_),
    .A2(_02570_),
    .B1(_02571_)
  );
  sg13g2_o21ai_1 _07348_ (
    .Y(_02573_),
    .A1(\u_binner.bin_base[4] ),
    .A2(_02415_),
    .B1(_02416_)
  );
  sg13g2_inv_1 _07349_ (
    .Y(_02574_),
    .A(_02573_)
  );
  sg13g2_a22oi_1 _07350_ (
    .Y(_02575_),
    .A1(_02573_),
    .A2(_02539_),
    .B1(\u_binner.bin_limit[4] ),
    .B2(_02574_)
  );
  sg13g2_a22oi_1 _07351_ (
    .Y(_02576_),
    .A1(_02565_),
    .A2(_02569_),
    .B1(_02427_),
    .B2(_02529_)
  );
  sg13g2_nor2_1 _07352_ (
    .Y(_02577_),
    .A(_02575_),
    .B(_02576_)
  );
  sg13g2_a21oi_1 _07353_ (
    .Y(_02578_),
    .A1(_02576_),
    .A2(_02575_),
    .B1(_02577_)
  );
  sg13g2_a22oi_1 _07354_ (
    .Y(_02579_),
    .A1(_02578_),
    .A2(_02555_),
    .B1(_02405_),
    .B2(_02574_)
  );
  sg13g2_inv_1 _07355_ (
    .Y(_02580_),
    .A(_02579_)
  );
  sg13g2_nand2_1 _07356_ (
    .Y(_02581_),
    .A(_02416_),
    .B(_02442_)
  );
  sg13g2_xnor2_1 _07357_ (
    .Y(_02582_),
    .A(_02416_),
    .B(_02444_)
  );
  sg13g2_nor2_1 _07358_ (
    .Y(_02583_),
    .A(\u_binner.bin_limit[5] ),
    .B(_02553_)
  );
  sg13g2_a21oi_1 _07359_ (
    .Y(_02584_),
    .A1(_02539_),
    .A2(_02574_),
    .B1(_02577_)
  );
  sg13g2_xor2_1 _07360_ (
    .X(_02585_),
    .A(_02582_),
    .B(_02584_)
  );
  sg13g2_nand2_1 _07361_ (
    .Y(_02586_),
    .A(_02554_),
    .B(_02581_)
  );
  sg13g2_o21ai_1 _07362_ (
    .Y(_02587_),
    .A1(_02554_),
    .A2(_02585_),
    .B1(_02586_)
  );
  sg13g2_inv_1 _07363_ (
    .Y(_02588_),
    .A(_00004_)
  );
  sg13g2_xor2_1 _07364_ (
    .X(_02589_),
    .A(\u_writer.frozen_parity ),
    .B(_02588_)
  );
  sg13g2_inv_1 _07365_ (
    .Y(_02590_),
    .A(stat_frozen)
  );
  sg13g2_nor2b_1 _07366_ (
    .Y(_02591_),
    .A(_02590_),
    .B_N(\u_settings.freeze )
  );
  sg13g2_and2_1 _07367_ (
    .X(_02592_),
    .A(_02589_),
    .B(_02591_)
  );
  sg13g2_nand2_1 _07368_ (
    .Y(_02593_),
    .A(_02592_),
    .B(\u_writer.frozen_same[0] )
  );
  sg13g2_nor2_1 _07369_ (
    .Y(_02594_),
    .A(_00004_),
    .B(_00005_)
  );
  sg13g2_a21oi_1 _07370_ (
    .Y(_02595_),
    .A1(_00005_),
    .A2(_00004_),
    .B1(_02594_)
  );
  sg13g2_inv_1 _07371_ (
    .Y(_02596_),
    .A(_02591_)
  );
  sg13g2_nor2_1 _07372_ (
    .Y(_02597_),
    .A(_02596_),
    .B(_02589_)
  );
  sg13g2_a22oi_1 _07373_ (
    .Y(_02598_),
    .A1(_02595_),
    .A2(_02596_),
    .B1(\u_writer.frozen_other[0] ),
    .B2(_02597_)
  );
  sg13g2_nand2_1 _07374_ (
    .Y(_02599_),
    .A(_02593_),
    .B(_02598_)
  );
  sg13g2_buf_2 _07375_ (
    .X(_02600_),
    .A(_01437_)
  );
  sg13g2_buf_2 _07376_ (
    .X(_02601_),
    .A(_01439_)
  );
  sg13g2_nand2_1 _07377_ (
    .Y(_02602_),
    .A(_02601_),
    .B(_02588_)
  );
  sg13g2_inv_1 _07378_ (
    .Y(_02603_),
    .A(_02602_)
  );
  sg13g2_a22oi_1 _07379_ (
    .Y(_02604_),
    .A1(_02599_),
    .A2(_02603_),
    .B1(\u_writer.location[0][0] ),
    .B2(_02602_)
  );
  sg13g2_inv_1 _07380_ (
    .Y(_02605_),
    .A(_02604_)
  );
  sg13g2_inv_1 _07381_ (
    .Y(_02606_),
    .A(_00006_)
  );
  sg13g2_nand2_1 _07382_ (
    .Y(_02607_),
    .A(_02594_),
    .B(_02606_)
  );
  sg13g2_o21ai_1 _07383_ (
    .Y(_02608_),
    .A1(_02606_),
    .A2(_02594_),
    .B1(_02607_)
  );
  sg13g2_a22oi_1 _07384_ (
    .Y(_02609_),
    .A1(_02592_),
    .A2(\u_writer.frozen_same[1] ),
    .B1(\u_writer.frozen_other[1] ),
    .B2(_02597_)
  );
  sg13g2_o21ai_1 _07385_ (
    .Y(_02610_),
    .A1(_02591_),
    .A2(_02608_),
    .B1(_02609_)
  );
  sg13g2_a22oi_1 _07386_ (
    .Y(_02611_),
    .A1(_02610_),
    .A2(_02603_),
    .B1(\u_writer.location[0][1] ),
    .B2(_02602_)
  );
  sg13g2_inv_1 _07387_ (
    .Y(_02612_),
    .A(_02611_)
  );
  sg13g2_nor2_1 _07388_ (
    .Y(_02613_),
    .A(_00007_),
    .B(_02607_)
  );
  sg13g2_a21o_1 _07389_ (
    .X(_02614_),
    .A1(_02607_),
    .A2(_00007_),
    .B1(_02613_)
  );
  sg13g2_a22oi_1 _07390_ (
    .Y(_02615_),
    .A1(_02592_),
    .A2(\u_writer.frozen_same[2] ),
    .B1(\u_writer.frozen_other[2] ),
    .B2(_02597_)
  );
  sg13g2_o21ai_1 _07391_ (
    .Y(_02616_),
    .A1(_02591_),
    .A2(_02614_),
    .B1(_02615_)
  );
  sg13g2_a22oi_1 _07392_ (
    .Y(_02617_),
    .A1(_02616_),
    .A2(_02603_),
    .B1(\u_writer.location[0][2] ),
    .B2(_02602_)
  );
  sg13g2_inv_1 _07393_ (
    .Y(_02618_),
    .A(_02617_)
  );
  sg13g2_inv_1 _07394_ (
    .Y(_02619_),
    .A(_00008_)
  );
  sg13g2_xnor2_1 _07395_ (
    .Y(_02620_),
    .A(_02619_),
    .B(_02613_)
  );
  sg13g2_a22oi_1 _07396_ (
    .Y(_02621_),
    .A1(_02592_),
    .A2(\u_writer.frozen_same[3] ),
    .B1(\u_writer.frozen_other[3] ),
    .B2(_02597_)
  );
  sg13g2_o21ai_1 _07397_ (
    .Y(_02622_),
    .A1(_02591_),
    .A2(_02620_),
    .B1(_02621_)
  );
  sg13g2_a22oi_1 _07398_ (
    .Y(_02623_),
    .A1(_02622_),
    .A2(_02603_),
    .B1(\u_writer.location[0][3] ),
    .B2(_02602_)
  );
  sg13g2_inv_1 _07399_ (
    .Y(_02624_),
    .A(_02623_)
  );
  sg13g2_nand2_1 _07400_ (
    .Y(_02625_),
    .A(_02601_),
    .B(_00004_)
  );
  sg13g2_inv_1 _07401_ (
    .Y(_02626_),
    .A(_02625_)
  );
  sg13g2_a22oi_1 _07402_ (
    .Y(_02627_),
    .A1(_02625_),
    .A2(\u_writer.location[1][0] ),
    .B1(_02626_),
    .B2(_02599_)
  );
  sg13g2_inv_1 _07403_ (
    .Y(_02628_),
    .A(_02627_)
  );
  sg13g2_a22oi_1 _07404_ (
    .Y(_02629_),
    .A1(_02625_),
    .A2(\u_writer.location[1][1] ),
    .B1(_02626_),
    .B2(_02610_)
  );
  sg13g2_inv_1 _07405_ (
    .Y(_02630_),
    .A(_02629_)
  );
  sg13g2_a22oi_1 _07406_ (
    .Y(_02631_),
    .A1(_02625_),
    .A2(\u_writer.location[1][2] ),
    .B1(_02626_),
    .B2(_02616_)
  );
  sg13g2_inv_1 _07407_ (
    .Y(_02632_),
    .A(_02631_)
  );
  sg13g2_a22oi_1 _07408_ (
    .Y(_02633_),
    .A1(_02625_),
    .A2(\u_writer.location[1][3] ),
    .B1(_02626_),
    .B2(_02622_)
  );
  sg13g2_inv_1 _07409_ (
    .Y(_02634_),
    .A(_02633_)
  );
  sg13g2_inv_1 _07410_ (
    .Y(_02635_),
    .A(\u_binner.bin_position[0][0] )
  );
  sg13g2_nand2b_1 _07411_ (
    .Y(_02636_),
    .A_N(\u_binner.bin_position[0][2] ),
    .B(\u_binner.bin_hit[0] )
  );
  sg13g2_nor3_1 _07412_ (
    .Y(_02637_),
    .A(\u_binner.bin_position[0][1] ),
    .B(_02635_),
    .C(_02636_)
  );
  sg13g2_inv_1 _07413_ (
    .Y(_02638_),
    .A(\u_binner.bin_position[1][0] )
  );
  sg13g2_nand2b_1 _07414_ (
    .Y(_02639_),
    .A_N(\u_binner.bin_position[1][2] ),
    .B(\u_binner.bin_hit[1] )
  );
  sg13g2_nor3_1 _07415_ (
    .Y(_02640_),
    .A(\u_binner.bin_position[1][1] ),
    .B(_02638_),
    .C(_02639_)
  );
  sg13g2_inv_1 _07416_ (
    .Y(_02641_),
    .A(\u_binner.bin_position[2][0] )
  );
  sg13g2_nand2b_1 _07417_ (
    .Y(_02642_),
    .A_N(\u_binner.bin_position[2][2] ),
    .B(\u_binner.bin_hit[2] )
  );
  sg13g2_nor3_1 _07418_ (
    .Y(_02643_),
    .A(\u_binner.bin_position[2][1] ),
    .B(_02641_),
    .C(_02642_)
  );
  sg13g2_nor2_1 _07419_ (
    .Y(_02644_),
    .A(_02643_),
    .B(_02640_)
  );
  sg13g2_a21oi_1 _07420_ (
    .Y(_02645_),
    .A1(_02643_),
    .A2(_02640_),
    .B1(_02637_)
  );
  sg13g2_nor2_1 _07421_ (
    .Y(_02646_),
    .A(_02644_),
    .B(_02645_)
  );
  sg13g2_nand2_1 _07422_ (
    .Y(_02647_),
    .A(_02646_),
    .B(\u_binner.open_count[1][1] )
  );
  sg13g2_o21ai_1 _07423_ (
    .Y(_02648_),
    .A1(\u_binner.open_count[1][1] ),
    .A2(_02646_),
    .B1(_02647_)
  );
  sg13g2_inv_1 _07424_ (
    .Y(_02649_),
    .A(\u_binner.bin_position[3][0] )
  );
  sg13g2_nand2b_1 _07425_ (
    .Y(_02650_),
    .A_N(\u_binner.bin_position[3][2] ),
    .B(\u_binner.bin_hit[3] )
  );
  sg13g2_nor3_1 _07426_ (
    .Y(_02651_),
    .A(\u_binner.bin_position[3][1] ),
    .B(_02649_),
    .C(_02650_)
  );
  sg13g2_a21oi_1 _07427_ (
    .Y(_02652_),
    .A1(_02643_),
    .A2(_02640_),
    .B1(_02644_)
  );
  sg13g2_xor2_1 _07428_ (
    .X(_02653_),
    .A(_02652_),
    .B(_02637_)
  );
  sg13g2_nand2_1 _07429_ (
    .Y(_02654_),
    .A(_02653_),
    .B(\u_binner.open_count[1][0] )
  );
  sg13g2_o21ai_1 _07430_ (
    .Y(_02655_),
    .A1(\u_binner.open_count[1][0] ),
    .A2(_02653_),
    .B1(_02654_)
  );
  sg13g2_nand2b_1 _07431_ (
    .Y(_02656_),
    .A_N(_02651_),
    .B(_02654_)
  );
  sg13g2_o21ai_1 _07432_ (
    .Y(_02657_),
    .A1(\u_binner.open_count[1][0] ),
    .A2(_02653_),
    .B1(_02656_)
  );
  sg13g2_o21ai_1 _07433_ (
    .Y(_02658_),
    .A1(_02648_),
    .A2(_02657_),
    .B1(_02647_)
  );
  sg13g2_and2_1 _07434_ (
    .X(_02659_),
    .A(_02658_),
    .B(\u_binner.open_count[1][2] )
  );
  sg13g2_inv_1 _07435_ (
    .Y(_02660_),
    .A(\u_loop.filter_second )
  );
  sg13g2_nand2_1 _07436_ (
    .Y(_02661_),
    .A(\u_loop.integral[21] ),
    .B(\u_loop.proportional[21] )
  );
  sg13g2_nor2_1 _07437_ (
    .Y(_02662_),
    .A(\u_loop.proportional[20] ),
    .B(\u_loop.integral[20] )
  );
  sg13g2_nor2_1 _07438_ (
    .Y(_02663_),
    .A(\u_loop.proportional[19] ),
    .B(\u_loop.integral[19] )
  );
  sg13g2_nor2_1 _07439_ (
    .Y(_02664_),
    .A(\u_loop.proportional[18] ),
    .B(\u_loop.integral[18] )
  );
  sg13g2_nor2_1 _07440_ (
    .Y(_02665_),
    .A(\u_loop.proportional[17] ),
    .B(\u_loop.integral[17] )
  );
  sg13g2_nor2_1 _07441_ (
    .Y(_02666_),
    .A(\u_loop.proportional[16] ),
    .B(\u_loop.integral[16] )
  );
  sg13g2_nor2_1 _07442_ (
    .Y(_02667_),
    .A(\u_loop.proportional[14] ),
    .B(\u_loop.integral[14] )
  );
  sg13g2_nor2_1 _07443_ (
    .Y(_02668_),
    .A(\u_loop.proportional[13] ),
    .B(\u_loop.integral[13] )
  );
  sg13g2_and2_1 _07444_ (
    .X(_02669_),
    .A(\u_loop.integral[11] ),
    .B(\u_loop.proportional[11] )
  );
  sg13g2_nor2_1 _07445_ (
    .Y(_02670_),
    .A(\u_loop.proportional[10] ),
    .B(\u_loop.integral[10] )
  );
  sg13g2_nor2_1 _07446_ (
    .Y(_02671_),
    .A(\u_loop.proportional[8] ),
    .B(\u_loop.integral[8] )
  );
  sg13g2_inv_1 _07447_ (
    .Y(_02672_),
    .A(_02671_)
  );
  sg13g2_nor2_1 _07448_ (
    .Y(_02673_),
    .A(\u_loop.proportional[7] ),
    .B(\u_loop.integral[7] )
  );
  sg13g2_nor2_1 _07449_ (
    .Y(_02674_),
    .A(\u_loop.proportional[6] ),
    .B(\u_loop.integral[6] )
  );
  sg13g2_nor2_1 _07450_ (
    .Y(_02675_),
    .A(\u_loop.proportional[5] ),
    .B(\u_loop.integral[5] )
  );
  sg13g2_nor2_1 _07451_ (
    .Y(_02676_),
    .A(\u_loop.proportional[2] ),
    .B(\u_loop.proportional[1] )
  );
  sg13g2_a21oi_1 _07452_ (
    .Y(_02677_),
    .A1(\u_loop.proportional[1] ),
    .A2(\u_loop.proportional[2] ),
    .B1(\u_loop.integral[2] )
  );
  sg13g2_nor2_1 _07453_ (
    .Y(_02678_),
    .A(_02676_),
    .B(_02677_)
  );
  sg13g2_a21o_1 _07454_ (
    .X(_02679_),
    .A1(\u_loop.proportional[3] ),
    .A2(\u_loop.integral[3] ),
    .B1(_02678_)
  );
  sg13g2_o21ai_1 _07455_ (
    .Y(_02680_),
    .A1(\u_loop.proportional[3] ),
    .A2(\u_loop.integral[3] ),
    .B1(_02679_)
  );
  sg13g2_nand2_1 _07456_ (
    .Y(_02681_),
    .A(\u_loop.integral[4] ),
    .B(\u_loop.proportional[4] )
  );
  sg13g2_nor2_1 _07457_ (
    .Y(_02682_),
    .A(\u_loop.proportional[4] ),
    .B(\u_loop.integral[4] )
  );
  sg13g2_a21oi_2 _07458_ (
    .Y(_02683_),
    .A1(_02680_),
    .A2(_02681_),
    .B1(_02682_)
  );
  sg13g2_a21oi_1 _07459_ (
    .Y(_02684_),
    .A1(\u_loop.proportional[5] ),
    .A2(\u_loop.integral[5] ),
    .B1(_02683_)
  );
  sg13g2_nor2_1 _07460_ (
    .Y(_02685_),
    .A(_02675_),
    .B(_02684_)
  );
  sg13g2_a21oi_1 _07461_ (
    .Y(_02686_),
    .A1(\u_loop.proportional[6] ),
    .A2(\u_loop.integral[6] ),
    .B1(_02685_)
  );
  sg13g2_nor2_1 _07462_ (
    .Y(_02687_),
    .A(_02674_),
    .B(_02686_)
  );
  sg13g2_a21oi_1 _07463_ (
    .Y(_02688_),
    .A1(\u_loop.proportional[7] ),
    .A2(\u_loop.integral[7] ),
    .B1(_02687_)
  );
  sg13g2_nor2_1 _07464_ (
    .Y(_02689_),
    .A(_02673_),
    .B(_02688_)
  );
  sg13g2_a22oi_1 _07465_ (
    .Y(_02690_),
    .A1(\u_loop.proportional[8] ),
    .A2(\u_loop.integral[8] ),
    .B1(_02672_),
    .B2(_02689_)
  );
  sg13g2_nand2_1 _07466_ (
    .Y(_02691_),
    .A(\u_loop.integral[9] ),
    .B(\u_loop.proportional[9] )
  );
  sg13g2_nor2_1 _07467_ (
    .Y(_02692_),
    .A(\u_loop.proportional[9] ),
    .B(\u_loop.integral[9] )
  );
  sg13g2_a21oi_1 _07468_ (
    .Y(_02693_),
    .A1(_02690_),
    .A2(_02691_),
    .B1(_02692_)
  );
  sg13g2_a21oi_1 _07469_ (
    .Y(_02694_),
    .A1(\u_loop.proportional[10] ),
    .A2(\u_loop.integral[10] ),
    .B1(_02693_)
  );
  sg13g2_nor2_1 _07470_ (
    .Y(_02695_),
    .A(_02670_),
    .B(_02694_)
  );
  sg13g2_or2_1 _07471_ (
    .X(_02696_),
    .A(\u_loop.integral[11] ),
    .B(\u_loop.proportional[11] )
  );
  sg13g2_o21ai_1 _07472_ (
    .Y(_02697_),
    .A1(_02669_),
    .A2(_02695_),
    .B1(_02696_)
  );
  sg13g2_nand2_1 _07473_ (
    .Y(_02698_),
    .A(\u_loop.integral[12] ),
    .B(\u_loop.proportional[12] )
  );
  sg13g2_nor2_1 _07474_ (
    .Y(_02699_),
    .A(\u_loop.proportional[12] ),
    .B(\u_loop.integral[12] )
  );
  sg13g2_a21oi_1 _07475_ (
    .Y(_02700_),
    .A1(_02697_),
    .A2(_02698_),
    .B1(_02699_)
  );
  sg13g2_a21oi_1 _07476_ (
    .Y(_02701_),
    .A1(\u_loop.proportional[13] ),
    .A2(\u_loop.integral[13] ),
    .B1(_02700_)
  );
  sg13g2_nor2_1 _07477_ (
    .Y(_02702_),
    .A(_02668_),
    .B(_02701_)
  );
  sg13g2_a21oi_1 _07478_ (
    .Y(_02703_),
    .A1(\u_loop.proportional[14] ),
    .A2(\u_loop.integral[14] ),
    .B1(_02702_)
  );
  sg13g2_or2_1 _07479_ (
    .X(_02704_),
    .A(_02667_),
    .B(_02703_)
  );
  sg13g2_nand2_1 _07480_ (
    .Y(_02705_),
    .A(\u_loop.integral[15] ),
    .B(\u_loop.proportional[15] )
  );
  sg13g2_nor2_1 _07481_ (
    .Y(_02706_),
    .A(\u_loop.proportional[15] ),
    .B(\u_loop.integral[15] )
  );
  sg13g2_a21oi_1 _07482_ (
    .Y(_02707_),
    .A1(_02704_),
    .A2(_02705_),
    .B1(_02706_)
  );
  sg13g2_a21oi_1 _07483_ (
    .Y(_02708_),
    .A1(\u_loop.proportional[16] ),
    .A2(\u_loop.integral[16] ),
    .B1(_02707_)
  );
  sg13g2_nor2_1 _07484_ (
    .Y(_02709_),
    .A(_02666_),
    .B(_02708_)
  );
  sg13g2_a21oi_1 _07485_ (
    .Y(_02710_),
    .A1(\u_loop.proportional[17] ),
    .A2(\u_loop.integral[17] ),
    .B1(_02709_)
  );
  sg13g2_nor2_1 _07486_ (
    .Y(_02711_),
    .A(_02665_),
    .B(_02710_)
  );
  sg13g2_a21oi_1 _07487_ (
    .Y(_02712_),
    .A1(\u_loop.proportional[18] ),
    .A2(\u_loop.integral[18] ),
    .B1(_02711_)
  );
  sg13g2_nor2_1 _07488_ (
    .Y(_02713_),
    .A(_02664_),
    .B(_02712_)
  );
  sg13g2_a21oi_1 _07489_ (
    .Y(_02714_),
    .A1(\u_loop.proportional[19] ),
    .A2(\u_loop.integral[19] ),
    .B1(_02713_)
  );
  sg13g2_nor2_1 _07490_ (
    .Y(_02715_),
    .A(_02663_),
    .B(_02714_)
  );
  sg13g2_a21oi_1 _07491_ (
    .Y(_02716_),
    .A1(\u_loop.proportional[20] ),
    .A2(\u_loop.integral[20] ),
    .B1(_02715_)
  );
  sg13g2_nor2_1 _07492_ (
    .Y(_02717_),
    .A(_02662_),
    .B(_02716_)
  );
  sg13g2_nor2_1 _07493_ (
    .Y(_02718_),
    .A(\u_loop.proportional[21] ),
    .B(\u_loop.integral[21] )
  );
  sg13g2_a21oi_1 _07494_ (
    .Y(_02719_),
    .A1(_02661_),
    .A2(_02717_),
    .B1(_02718_)
  );
  sg13g2_nor2_1 _07495_ (
    .Y(_02720_),
    .A(_02660_),
    .B(_02719_)
  );
  sg13g2_nand2_1 _07496_ (
    .Y(_02721_),
    .A(_02659_),
    .B(\u_binner.open_count[1][3] )
  );
  sg13g2_o21ai_1 _07497_ (
    .Y(_02722_),
    .A1(_02655_),
    .A2(_02651_),
    .B1(_02721_)
  );
  sg13g2_a21oi_1 _07498_ (
    .Y(_02723_),
    .A1(_02655_),
    .A2(_02651_),
    .B1(_02722_)
  );
  sg13g2_xnor2_1 _07499_ (
    .Y(_02724_),
    .A(_02648_),
    .B(_02657_)
  );
  sg13g2_nand2_1 _07500_ (
    .Y(_02725_),
    .A(_02721_),
    .B(_02724_)
  );
  sg13g2_inv_1 _07501_ (
    .Y(_02726_),
    .A(\u_binner.open_count[1][3] )
  );
  sg13g2_nor2_1 _07502_ (
    .Y(_02727_),
    .A(\u_binner.open_count[1][2] ),
    .B(_02658_)
  );
  sg13g2_a21oi_1 _07503_ (
    .Y(_02728_),
    .A1(_02659_),
    .A2(_02726_),
    .B1(_02727_)
  );
  sg13g2_nor3_1 _07504_ (
    .Y(_02729_),
    .A(\u_binner.bin_position[3][0] ),
    .B(\u_binner.bin_position[3][1] ),
    .C(_02650_)
  );
  sg13g2_nor3_1 _07505_ (
    .Y(_02730_),
    .A(\u_binner.bin_position[2][0] ),
    .B(\u_binner.bin_position[2][1] ),
    .C(_02642_)
  );
  sg13g2_nor3_1 _07506_ (
    .Y(_02731_),
    .A(\u_binner.bin_position[0][0] ),
    .B(\u_binner.bin_position[0][1] ),
    .C(_02636_)
  );
  sg13g2_nor3_1 _07507_ (
    .Y(_02732_),
    .A(\u_binner.bin_position[1][0] ),
    .B(\u_binner.bin_position[1][1] ),
    .C(_02639_)
  );
  sg13g2_xor2_1 _07508_ (
    .X(_02733_),
    .A(_02731_),
    .B(_02732_)
  );
  sg13g2_xor2_1 _07509_ (
    .X(_02734_),
    .A(_02730_),
    .B(_02733_)
  );
  sg13g2_xor2_1 _07510_ (
    .X(_02735_),
    .A(\u_binner.open_count[0][0] ),
    .B(_02734_)
  );
  sg13g2_nor2_1 _07511_ (
    .Y(_02736_),
    .A(_02729_),
    .B(_02735_)
  );
  sg13g2_and2_1 _07512_ (
    .X(_02737_),
    .A(_02735_),
    .B(_02729_)
  );
  sg13g2_inv_1 _07513_ (
    .Y(_02738_),
    .A(\u_binner.open_count[0][1] )
  );
  sg13g2_or2_1 _07514_ (
    .X(_02739_),
    .A(_02731_),
    .B(_02732_)
  );
  sg13g2_a22oi_1 _07515_ (
    .Y(_02740_),
    .A1(_02731_),
    .A2(_02732_),
    .B1(_02730_),
    .B2(_02739_)
  );
  sg13g2_a21oi_1 _07516_ (
    .Y(_02741_),
    .A1(\u_loop.proportional[2] ),
    .A2(\u_loop.proportional[1] ),
    .B1(_02676_)
  );
  sg13g2_xnor2_1 _07517_ (
    .Y(_02742_),
    .A(_02741_),
    .B(\u_loop.integral[2] )
  );
  sg13g2_xnor2_1 _07518_ (
    .Y(_02743_),
    .A(\u_loop.integral[1] ),
    .B(\u_loop.proportional[1] )
  );
  sg13g2_nor2_1 _07519_ (
    .Y(_02744_),
    .A(\u_loop.integral[0] ),
    .B(\u_loop.proportional[0] )
  );
  sg13g2_nor2b_1 _07520_ (
    .Y(_02745_),
    .A(\u_loop.integral[1] ),
    .B_N(\u_loop.proportional[1] )
  );
  sg13g2_a21o_1 _07521_ (
    .X(_02746_),
    .A1(_02743_),
    .A2(_02744_),
    .B1(_02745_)
  );
  sg13g2_nand2_1 _07522_ (
    .Y(_02747_),
    .A(_02742_),
    .B(_02746_)
  );
  sg13g2_xor2_1 _07523_ (
    .X(_02748_),
    .A(\u_loop.proportional[3] ),
    .B(\u_loop.integral[3] )
  );
  sg13g2_xnor2_1 _07524_ (
    .Y(_02749_),
    .A(_02748_),
    .B(_02678_)
  );
  sg13g2_nand2b_1 _07525_ (
    .Y(_02750_),
    .A_N(_02747_),
    .B(_02749_)
  );
  sg13g2_nor2b_1 _07526_ (
    .Y(_02751_),
    .A(_02682_),
    .B_N(_02681_)
  );
  sg13g2_xnor2_1 _07527_ (
    .Y(_02752_),
    .A(_02751_),
    .B(_02680_)
  );
  sg13g2_nor2_1 _07528_ (
    .Y(_02753_),
    .A(_02750_),
    .B(_02752_)
  );
  sg13g2_a21oi_1 _07529_ (
    .Y(_02754_),
    .A1(\u_loop.proportional[5] ),
    .A2(\u_loop.integral[5] ),
    .B1(_02675_)
  );
  sg13g2_xnor2_1 _07530_ (
    .Y(_02755_),
    .A(_02754_),
    .B(_02683_)
  );
  sg13g2_a21oi_1 _07531_ (
    .Y(_02756_),
    .A1(\u_loop.proportional[6] ),
    .A2(\u_loop.integral[6] ),
    .B1(_02674_)
  );
  sg13g2_xnor2_1 _07532_ (
    .Y(_02757_),
    .A(_02756_),
    .B(_02685_)
  );
  sg13g2_a21oi_1 _07533_ (
    .Y(_02758_),
    .A1(_02753_),
    .A2(_02755_),
    .B1(_02757_)
  );
  sg13g2_a21oi_1 _07534_ (
    .Y(_02759_),
    .A1(_02734_),
    .A2(\u_binner.open_count[0][0] ),
    .B1(_02737_)
  );
  sg13g2_xnor2_1 _07535_ (
    .Y(_02760_),
    .A(\u_binner.open_count[0][1] ),
    .B(_02740_)
  );
  sg13g2_nand2b_1 _07536_ (
    .Y(_02761_),
    .A_N(_02759_),
    .B(_02760_)
  );
  sg13g2_o21ai_1 _07537_ (
    .Y(_02762_),
    .A1(_02738_),
    .A2(_02740_),
    .B1(_02761_)
  );
  sg13g2_and2_1 _07538_ (
    .X(_02763_),
    .A(_02762_),
    .B(\u_binner.open_count[0][2] )
  );
  sg13g2_nand2_1 _07539_ (
    .Y(_02764_),
    .A(_02763_),
    .B(\u_binner.open_count[0][3] )
  );
  sg13g2_o21ai_1 _07540_ (
    .Y(_02765_),
    .A1(_02736_),
    .A2(_02737_),
    .B1(_02764_)
  );
  sg13g2_xor2_1 _07541_ (
    .X(_02766_),
    .A(_02760_),
    .B(_02759_)
  );
  sg13g2_nand2_1 _07542_ (
    .Y(_02767_),
    .A(_02764_),
    .B(_02766_)
  );
  sg13g2_inv_1 _07543_ (
    .Y(_02768_),
    .A(\u_binner.open_count[0][3] )
  );
  sg13g2_nor2_1 _07544_ (
    .Y(_02769_),
    .A(\u_binner.open_count[0][2] ),
    .B(_02762_)
  );
  sg13g2_a21oi_1 _07545_ (
    .Y(_02770_),
    .A1(_02763_),
    .A2(_02768_),
    .B1(_02769_)
  );
  sg13g2_or2_1 _07546_ (
    .X(_02771_),
    .A(_02763_),
    .B(\u_binner.open_count[0][3] )
  );
  sg13g2_inv_1 _07547_ (
    .Y(_02772_),
    .A(\u_binner.bin_position[0][1] )
  );
  sg13g2_nor3_1 _07548_ (
    .Y(_02773_),
    .A(_02772_),
    .B(_02635_),
    .C(_02636_)
  );
  sg13g2_inv_1 _07549_ (
    .Y(_02774_),
    .A(\u_binner.bin_position[1][1] )
  );
  sg13g2_nor3_1 _07550_ (
    .Y(_02775_),
    .A(_02774_),
    .B(_02638_),
    .C(_02639_)
  );
  sg13g2_inv_1 _07551_ (
    .Y(_02776_),
    .A(\u_binner.bin_position[2][1] )
  );
  sg13g2_nor3_1 _07552_ (
    .Y(_02777_),
    .A(_02642_),
    .B(_02641_),
    .C(_02776_)
  );
  sg13g2_nor2_1 _07553_ (
    .Y(_02778_),
    .A(_02777_),
    .B(_02775_)
  );
  sg13g2_a21oi_1 _07554_ (
    .Y(_02779_),
    .A1(_02777_),
    .A2(_02775_),
    .B1(_02773_)
  );
  sg13g2_nor2_1 _07555_ (
    .Y(_02780_),
    .A(_02778_),
    .B(_02779_)
  );
  sg13g2_nand2_1 _07556_ (
    .Y(_02781_),
    .A(_02780_),
    .B(\u_binner.open_count[3][1] )
  );
  sg13g2_o21ai_1 _07557_ (
    .Y(_02782_),
    .A1(\u_binner.open_count[3][1] ),
    .A2(_02780_),
    .B1(_02781_)
  );
  sg13g2_inv_1 _07558_ (
    .Y(_02783_),
    .A(\u_binner.bin_position[3][1] )
  );
  sg13g2_nor3_1 _07559_ (
    .Y(_02784_),
    .A(_02649_),
    .B(_02783_),
    .C(_02650_)
  );
  sg13g2_a21oi_1 _07560_ (
    .Y(_02785_),
    .A1(_02777_),
    .A2(_02775_),
    .B1(_02778_)
  );
  sg13g2_xor2_1 _07561_ (
    .X(_02786_),
    .A(_02785_),
    .B(_02773_)
  );
  sg13g2_xor2_1 _07562_ (
    .X(_02787_),
    .A(\u_binner.open_count[3][0] ),
    .B(_02786_)
  );
  sg13g2_a22oi_1 _07563_ (
    .Y(_02788_),
    .A1(_02786_),
    .A2(\u_binner.open_count[3][0] ),
    .B1(_02784_),
    .B2(_02787_)
  );
  sg13g2_o21ai_1 _07564_ (
    .Y(_02789_),
    .A1(_02782_),
    .A2(_02788_),
    .B1(_02781_)
  );
  sg13g2_and2_1 _07565_ (
    .X(_02790_),
    .A(_02789_),
    .B(\u_binner.open_count[3][2] )
  );
  sg13g2_nand2_1 _07566_ (
    .Y(_02791_),
    .A(_02790_),
    .B(\u_binner.open_count[3][3] )
  );
  sg13g2_xnor2_1 _07567_ (
    .Y(_02792_),
    .A(_02784_),
    .B(_02787_)
  );
  sg13g2_nand2_1 _07568_ (
    .Y(_02793_),
    .A(_02791_),
    .B(_02792_)
  );
  sg13g2_xnor2_1 _07569_ (
    .Y(_02794_),
    .A(_02782_),
    .B(_02788_)
  );
  sg13g2_nand2_1 _07570_ (
    .Y(_02795_),
    .A(_02791_),
    .B(_02794_)
  );
  sg13g2_inv_1 _07571_ (
    .Y(_02796_),
    .A(\u_binner.open_count[3][3] )
  );
  sg13g2_nor2_1 _07572_ (
    .Y(_02797_),
    .A(\u_binner.open_count[3][2] ),
    .B(_02789_)
  );
  sg13g2_a21oi_1 _07573_ (
    .Y(_02798_),
    .A1(_02790_),
    .A2(_02796_),
    .B1(_02797_)
  );
  sg13g2_or2_1 _07574_ (
    .X(_02799_),
    .A(_02790_),
    .B(\u_binner.open_count[3][3] )
  );
  sg13g2_nor3_1 _07575_ (
    .Y(_02800_),
    .A(\u_binner.bin_position[2][0] ),
    .B(_02776_),
    .C(_02642_)
  );
  sg13g2_nor3_1 _07576_ (
    .Y(_02801_),
    .A(\u_binner.bin_position[0][0] ),
    .B(_02772_),
    .C(_02636_)
  );
  sg13g2_nor3_1 _07577_ (
    .Y(_02802_),
    .A(\u_binner.bin_position[1][0] ),
    .B(_02774_),
    .C(_02639_)
  );
  sg13g2_xnor2_1 _07578_ (
    .Y(_02803_),
    .A(_02801_),
    .B(_02802_)
  );
  sg13g2_xnor2_1 _07579_ (
    .Y(_02804_),
    .A(_02800_),
    .B(_02803_)
  );
  sg13g2_nand2_1 _07580_ (
    .Y(_02805_),
    .A(_02804_),
    .B(\u_binner.open_count[2][0] )
  );
  sg13g2_o21ai_1 _07581_ (
    .Y(_02806_),
    .A1(\u_binner.open_count[2][0] ),
    .A2(_02804_),
    .B1(_02805_)
  );
  sg13g2_nor3_1 _07582_ (
    .Y(_02807_),
    .A(\u_binner.bin_position[3][0] ),
    .B(_02783_),
    .C(_02650_)
  );
  sg13g2_nand2b_1 _07583_ (
    .Y(_02808_),
    .A_N(_02806_),
    .B(_02807_)
  );
  sg13g2_nand2b_1 _07584_ (
    .Y(_02809_),
    .A_N(_02807_),
    .B(_02806_)
  );
  sg13g2_or2_1 _07585_ (
    .X(_02810_),
    .A(_02801_),
    .B(_02802_)
  );
  sg13g2_a22oi_1 _07586_ (
    .Y(_02811_),
    .A1(_02801_),
    .A2(_02802_),
    .B1(_02800_),
    .B2(_02810_)
  );
  sg13g2_inv_1 _07587_ (
    .Y(_02812_),
    .A(\u_binner.open_count[2][1] )
  );
  sg13g2_xor2_1 _07588_ (
    .X(_02813_),
    .A(\u_binner.open_count[2][1] ),
    .B(_02811_)
  );
  sg13g2_nand2_1 _07589_ (
    .Y(_02814_),
    .A(_02808_),
    .B(_02805_)
  );
  sg13g2_nand2b_1 _07590_ (
    .Y(_02815_),
    .A_N(_02813_),
    .B(_02814_)
  );
  sg13g2_o21ai_1 _07591_ (
    .Y(_02816_),
    .A1(_02812_),
    .A2(_02811_),
    .B1(_02815_)
  );
  sg13g2_and2_1 _07592_ (
    .X(_02817_),
    .A(\u_binner.open_count[2][2] ),
    .B(_02816_)
  );
  sg13g2_a22oi_1 _07593_ (
    .Y(_02818_),
    .A1(_02808_),
    .A2(_02809_),
    .B1(\u_binner.open_count[2][3] ),
    .B2(_02817_)
  );
  sg13g2_inv_1 _07594_ (
    .Y(_02819_),
    .A(_02818_)
  );
  sg13g2_a22oi_1 _07595_ (
    .Y(_02820_),
    .A1(_02813_),
    .A2(_02814_),
    .B1(\u_binner.open_count[2][3] ),
    .B2(_02817_)
  );
  sg13g2_o21ai_1 _07596_ (
    .Y(_02821_),
    .A1(_02813_),
    .A2(_02814_),
    .B1(_02820_)
  );
  sg13g2_inv_1 _07597_ (
    .Y(_02822_),
    .A(_02821_)
  );
  sg13g2_inv_1 _07598_ (
    .Y(_02823_),
    .A(\u_binner.open_count[2][3] )
  );
  sg13g2_nor2_1 _07599_ (
    .Y(_02824_),
    .A(\u_binner.open_count[2][2] ),
    .B(_02816_)
  );
  sg13g2_a21oi_1 _07600_ (
    .Y(_02825_),
    .A1(_02817_),
    .A2(_02823_),
    .B1(_02824_)
  );
  sg13g2_nor2_1 _07601_ (
    .Y(_02826_),
    .A(\u_binner.open_count[2][3] ),
    .B(_02817_)
  );
  sg13g2_nand2_1 _07602_ (
    .Y(_02827_),
    .A(\u_binner.bin_position[0][2] ),
    .B(\u_binner.bin_hit[0] )
  );
  sg13g2_nor3_1 _07603_ (
    .Y(_02828_),
    .A(\u_binner.bin_position[0][1] ),
    .B(_02635_),
    .C(_02827_)
  );
  sg13g2_nand2_1 _07604_ (
    .Y(_02829_),
    .A(\u_binner.bin_position[1][2] ),
    .B(\u_binner.bin_hit[1] )
  );
  sg13g2_nor3_1 _07605_ (
    .Y(_02830_),
    .A(\u_binner.bin_position[1][1] ),
    .B(_02638_),
    .C(_02829_)
  );
  sg13g2_nand2_1 _07606_ (
    .Y(_02831_),
    .A(\u_binner.bin_position[2][2] ),
    .B(\u_binner.bin_hit[2] )
  );
  sg13g2_nor3_1 _07607_ (
    .Y(_02832_),
    .A(\u_binner.bin_position[2][1] ),
    .B(_02641_),
    .C(_02831_)
  );
  sg13g2_nor2_1 _07608_ (
    .Y(_02833_),
    .A(_02832_),
    .B(_02830_)
  );
  sg13g2_a21oi_1 _07609_ (
    .Y(_02834_),
    .A1(_02832_),
    .A2(_02830_),
    .B1(_02828_)
  );
  sg13g2_nor2_1 _07610_ (
    .Y(_02835_),
    .A(_02833_),
    .B(_02834_)
  );
  sg13g2_nand2_1 _07611_ (
    .Y(_02836_),
    .A(_02835_),
    .B(\u_binner.open_count[5][1] )
  );
  sg13g2_o21ai_1 _07612_ (
    .Y(_02837_),
    .A1(\u_binner.open_count[5][1] ),
    .A2(_02835_),
    .B1(_02836_)
  );
  sg13g2_nand2_1 _07613_ (
    .Y(_02838_),
    .A(\u_binner.bin_position[3][2] ),
    .B(\u_binner.bin_hit[3] )
  );
  sg13g2_nor3_1 _07614_ (
    .Y(_02839_),
    .A(\u_binner.bin_position[3][1] ),
    .B(_02649_),
    .C(_02838_)
  );
  sg13g2_a21oi_1 _07615_ (
    .Y(_02840_),
    .A1(_02832_),
    .A2(_02830_),
    .B1(_02833_)
  );
  sg13g2_xor2_1 _07616_ (
    .X(_02841_),
    .A(_02840_),
    .B(_02828_)
  );
  sg13g2_xor2_1 _07617_ (
    .X(_02842_),
    .A(\u_binner.open_count[5][0] ),
    .B(_02841_)
  );
  sg13g2_a22oi_1 _07618_ (
    .Y(_02843_),
    .A1(_02841_),
    .A2(\u_binner.open_count[5][0] ),
    .B1(_02839_),
    .B2(_02842_)
  );
  sg13g2_o21ai_1 _07619_ (
    .Y(_02844_),
    .A1(_02837_),
    .A2(_02843_),
    .B1(_02836_)
  );
  sg13g2_nand3_1 _07620_ (
    .Y(_02845_),
    .A(\u_settings.freeze ),
    .B(_02590_),
    .C(\u_binner.settings_load )
  );
  sg13g2_buf_1 _07621_ (
    .X(_02846_),
    .A(_02845_)
  );
  sg13g2_buf_2 _07622_ (
    .X(_02847_),
    .A(_02846_)
  );
  sg13g2_nand2_1 _07623_ (
    .Y(_02848_),
    .A(_02847_),
    .B(\u_writer.frozen_same[1] )
  );
  sg13g2_and2_1 _07624_ (
    .X(_02849_),
    .A(\u_binner.open_count[5][2] ),
    .B(_02844_)
  );
  sg13g2_nand2_1 _07625_ (
    .Y(_02850_),
    .A(_02849_),
    .B(\u_binner.open_count[5][3] )
  );
  sg13g2_xnor2_1 _07626_ (
    .Y(_02851_),
    .A(_02839_),
    .B(_02842_)
  );
  sg13g2_nand2_1 _07627_ (
    .Y(_02852_),
    .A(_02850_),
    .B(_02851_)
  );
  sg13g2_xnor2_1 _07628_ (
    .Y(_02853_),
    .A(_02843_),
    .B(_02837_)
  );
  sg13g2_nand2_1 _07629_ (
    .Y(_02854_),
    .A(_02853_),
    .B(_02850_)
  );
  sg13g2_nand2b_1 _07630_ (
    .Y(_02855_),
    .A_N(\u_binner.open_count[5][3] ),
    .B(_02849_)
  );
  sg13g2_o21ai_1 _07631_ (
    .Y(_02856_),
    .A1(\u_binner.open_count[5][2] ),
    .A2(_02844_),
    .B1(_02855_)
  );
  sg13g2_or2_1 _07632_ (
    .X(_02857_),
    .A(\u_binner.open_count[5][3] ),
    .B(_02849_)
  );
  sg13g2_nor3_1 _07633_ (
    .Y(_02858_),
    .A(\u_binner.bin_position[0][0] ),
    .B(\u_binner.bin_position[0][1] ),
    .C(_02827_)
  );
  sg13g2_nor3_1 _07634_ (
    .Y(_02859_),
    .A(\u_binner.bin_position[1][0] ),
    .B(\u_binner.bin_position[1][1] ),
    .C(_02829_)
  );
  sg13g2_nor3_1 _07635_ (
    .Y(_02860_),
    .A(\u_binner.bin_position[2][0] ),
    .B(\u_binner.bin_position[2][1] ),
    .C(_02831_)
  );
  sg13g2_inv_1 _07636_ (
    .Y(_02861_),
    .A(\u_binner.bin_closed[1] )
  );
  sg13g2_buf_1 _07637_ (
    .X(_02862_),
    .A(\u_binner.bin_closed[0] )
  );
  sg13g2_nand2_1 _07638_ (
    .Y(_02863_),
    .A(_02861_),
    .B(_02862_)
  );
  sg13g2_inv_1 _07639_ (
    .Y(_02864_),
    .A(_02863_)
  );
  sg13g2_nand2_1 _07640_ (
    .Y(_02865_),
    .A(_02864_),
    .B(_02854_)
  );
  sg13g2_nor2_1 _07641_ (
    .Y(_02866_),
    .A(_02860_),
    .B(_02858_)
  );
  sg13g2_a21oi_1 _07642_ (
    .Y(_02867_),
    .A1(_02860_),
    .A2(_02858_),
    .B1(_02859_)
  );
  sg13g2_nor2_1 _07643_ (
    .Y(_02868_),
    .A(_02866_),
    .B(_02867_)
  );
  sg13g2_xor2_1 _07644_ (
    .X(_02869_),
    .A(\u_binner.open_count[4][1] ),
    .B(_02868_)
  );
  sg13g2_nor3_1 _07645_ (
    .Y(_02870_),
    .A(\u_binner.bin_position[3][0] ),
    .B(\u_binner.bin_position[3][1] ),
    .C(_02838_)
  );
  sg13g2_a21oi_1 _07646_ (
    .Y(_02871_),
    .A1(_02860_),
    .A2(_02858_),
    .B1(_02866_)
  );
  sg13g2_xor2_1 _07647_ (
    .X(_02872_),
    .A(_02871_),
    .B(_02859_)
  );
  sg13g2_xor2_1 _07648_ (
    .X(_02873_),
    .A(\u_binner.open_count[4][0] ),
    .B(_02872_)
  );
  sg13g2_a22oi_1 _07649_ (
    .Y(_02874_),
    .A1(_02872_),
    .A2(\u_binner.open_count[4][0] ),
    .B1(_02870_),
    .B2(_02873_)
  );
  sg13g2_inv_1 _07650_ (
    .Y(_02875_),
    .A(_02874_)
  );
  sg13g2_a22oi_1 _07651_ (
    .Y(_02876_),
    .A1(_02868_),
    .A2(\u_binner.open_count[4][1] ),
    .B1(_02869_),
    .B2(_02875_)
  );
  sg13g2_buf_2 _07652_ (
    .X(_02877_),
    .A(_02864_)
  );
  sg13g2_inv_1 _07653_ (
    .Y(_02878_),
    .A(\u_binner.bin_closed[0] )
  );
  sg13g2_nand2_1 _07654_ (
    .Y(_02879_),
    .A(_02861_),
    .B(_02878_)
  );
  sg13g2_inv_1 _07655_ (
    .Y(_02880_),
    .A(_02879_)
  );
  sg13g2_a22oi_1 _07656_ (
    .Y(_02881_),
    .A1(_02852_),
    .A2(_02877_),
    .B1(_02793_),
    .B2(_02880_)
  );
  sg13g2_inv_1 _07657_ (
    .Y(_02882_),
    .A(\u_binner.open_count[4][2] )
  );
  sg13g2_nor2_1 _07658_ (
    .Y(_02883_),
    .A(_02882_),
    .B(_02876_)
  );
  sg13g2_nand2_1 _07659_ (
    .Y(_02884_),
    .A(_02883_),
    .B(\u_binner.open_count[4][3] )
  );
  sg13g2_xnor2_1 _07660_ (
    .Y(_02885_),
    .A(_02870_),
    .B(_02873_)
  );
  sg13g2_nand2_1 _07661_ (
    .Y(_02886_),
    .A(_02884_),
    .B(_02885_)
  );
  sg13g2_xnor2_1 _07662_ (
    .Y(_02887_),
    .A(_02875_),
    .B(_02869_)
  );
  sg13g2_nand2_1 _07663_ (
    .Y(_02888_),
    .A(_02884_),
    .B(_02887_)
  );
  sg13g2_inv_1 _07664_ (
    .Y(_02889_),
    .A(\u_binner.open_count[4][3] )
  );
  sg13g2_a22oi_1 _07665_ (
    .Y(_02890_),
    .A1(_02876_),
    .A2(_02882_),
    .B1(_02889_),
    .B2(_02883_)
  );
  sg13g2_or2_1 _07666_ (
    .X(_02891_),
    .A(_02883_),
    .B(\u_binner.open_count[4][3] )
  );
  sg13g2_nand2b_1 _07667_ (
    .Y(_02892_),
    .A_N(\u_binner.slot_number[12] ),
    .B(\u_binner.slot_valid[2] )
  );
  sg13g2_nor2_1 _07668_ (
    .Y(_02893_),
    .A(\u_binner.slot_number[13] ),
    .B(_02892_)
  );
  sg13g2_nor2_1 _07669_ (
    .Y(_02894_),
    .A(_02893_),
    .B(_02281_)
  );
  sg13g2_nor2_1 _07670_ (
    .Y(_02895_),
    .A(_02893_),
    .B(_02277_)
  );
  sg13g2_nor2_1 _07671_ (
    .Y(_02896_),
    .A(_02893_),
    .B(_02271_)
  );
  sg13g2_a22oi_1 _07672_ (
    .Y(_02897_),
    .A1(_02893_),
    .A2(\u_binner.slot_counts[16] ),
    .B1(\u_binner.slot_counts[8] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07673_ (
    .Y(_02898_),
    .A1(\u_writer.buffer[0] ),
    .A2(_02895_),
    .B1(\u_binner.slot_counts[0] ),
    .B2(_02894_)
  );
  sg13g2_nand2_1 _07674_ (
    .Y(_02899_),
    .A(_02897_),
    .B(_02898_)
  );
  sg13g2_a22oi_1 _07675_ (
    .Y(_02900_),
    .A1(_02893_),
    .A2(\u_binner.slot_counts[17] ),
    .B1(\u_binner.slot_counts[9] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07676_ (
    .Y(_02901_),
    .A1(\u_writer.buffer[1] ),
    .A2(_02895_),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02894_)
  );
  sg13g2_nand2_1 _07677_ (
    .Y(_02902_),
    .A(_02900_),
    .B(_02901_)
  );
  sg13g2_inv_1 _07678_ (
    .Y(_02903_),
    .A(\u_binner.slot_number[13] )
  );
  sg13g2_nor2_1 _07679_ (
    .Y(_02904_),
    .A(_02903_),
    .B(_02892_)
  );
  sg13g2_nor2_1 _07680_ (
    .Y(_02905_),
    .A(_02904_),
    .B(_02343_)
  );
  sg13g2_nor2_1 _07681_ (
    .Y(_02906_),
    .A(_02904_),
    .B(_02341_)
  );
  sg13g2_a22oi_1 _07682_ (
    .Y(_02907_),
    .A1(\u_binner.slot_counts[5] ),
    .A2(_02905_),
    .B1(\u_writer.buffer[21] ),
    .B2(_02906_)
  );
  sg13g2_nor2_1 _07683_ (
    .Y(_02908_),
    .A(\u_binner.slot_number[13] ),
    .B(_02892_)
  );
  sg13g2_a22oi_1 _07684_ (
    .Y(_02909_),
    .A1(_02908_),
    .A2(\u_binner.slot_counts[18] ),
    .B1(\u_binner.slot_counts[10] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07685_ (
    .Y(_02910_),
    .A1(\u_binner.slot_counts[2] ),
    .A2(_02894_),
    .B1(\u_writer.buffer[2] ),
    .B2(_02895_)
  );
  sg13g2_nand2_1 _07686_ (
    .Y(_02911_),
    .A(_02910_),
    .B(_02909_)
  );
  sg13g2_a22oi_1 _07687_ (
    .Y(_02912_),
    .A1(_02908_),
    .A2(\u_binner.slot_counts[19] ),
    .B1(\u_binner.slot_counts[11] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07688_ (
    .Y(_02913_),
    .A1(\u_writer.buffer[3] ),
    .A2(_02895_),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_02894_)
  );
  sg13g2_nand2_1 _07689_ (
    .Y(_02914_),
    .A(_02912_),
    .B(_02913_)
  );
  sg13g2_a22oi_1 _07690_ (
    .Y(_02915_),
    .A1(_02908_),
    .A2(\u_binner.slot_counts[20] ),
    .B1(\u_binner.slot_counts[12] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07691_ (
    .Y(_02916_),
    .A1(\u_binner.slot_counts[4] ),
    .A2(_02894_),
    .B1(\u_writer.buffer[4] ),
    .B2(_02895_)
  );
  sg13g2_nand2_1 _07692_ (
    .Y(_02917_),
    .A(_02916_),
    .B(_02915_)
  );
  sg13g2_a22oi_1 _07693_ (
    .Y(_02918_),
    .A1(_02908_),
    .A2(\u_binner.slot_counts[21] ),
    .B1(\u_binner.slot_counts[13] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07694_ (
    .Y(_02919_),
    .A1(_02894_),
    .A2(\u_binner.slot_counts[5] ),
    .B1(_02895_),
    .B2(\u_writer.buffer[5] )
  );
  sg13g2_nand2_1 _07695_ (
    .Y(_02920_),
    .A(_02919_),
    .B(_02918_)
  );
  sg13g2_a22oi_1 _07696_ (
    .Y(_02921_),
    .A1(_02908_),
    .A2(\u_binner.slot_counts[22] ),
    .B1(\u_binner.slot_counts[14] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07697_ (
    .Y(_02922_),
    .A1(\u_binner.slot_counts[6] ),
    .A2(_02894_),
    .B1(\u_writer.buffer[6] ),
    .B2(_02895_)
  );
  sg13g2_nand2_1 _07698_ (
    .Y(_02923_),
    .A(_02922_),
    .B(_02921_)
  );
  sg13g2_a22oi_1 _07699_ (
    .Y(_02924_),
    .A1(_02893_),
    .A2(\u_binner.slot_counts[23] ),
    .B1(\u_binner.slot_counts[15] ),
    .B2(_02896_)
  );
  sg13g2_a22oi_1 _07700_ (
    .Y(_02925_),
    .A1(\u_binner.slot_counts[7] ),
    .A2(_02894_),
    .B1(\u_writer.buffer[7] ),
    .B2(_02895_)
  );
  sg13g2_nand2_1 _07701_ (
    .Y(_02926_),
    .A(_02925_),
    .B(_02924_)
  );
  sg13g2_nand3_1 _07702_ (
    .Y(_02927_),
    .A(_02903_),
    .B(\u_binner.slot_valid[2] ),
    .C(\u_binner.slot_number[12] )
  );
  sg13g2_inv_1 _07703_ (
    .Y(_02928_),
    .A(_02927_)
  );
  sg13g2_nor2_1 _07704_ (
    .Y(_02929_),
    .A(_02928_),
    .B(_02312_)
  );
  sg13g2_nor2_1 _07705_ (
    .Y(_02930_),
    .A(_02928_),
    .B(_02310_)
  );
  sg13g2_inv_1 _07706_ (
    .Y(_02931_),
    .A(_02927_)
  );
  sg13g2_nor2_1 _07707_ (
    .Y(_02932_),
    .A(_02307_),
    .B(_02928_)
  );
  sg13g2_a22oi_1 _07708_ (
    .Y(_02933_),
    .A1(_02928_),
    .A2(\u_binner.slot_counts[16] ),
    .B1(\u_binner.slot_counts[8] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07709_ (
    .Y(_02934_),
    .A1(\u_binner.slot_counts[0] ),
    .A2(_02929_),
    .B1(\u_writer.buffer[8] ),
    .B2(_02930_)
  );
  sg13g2_nand2_1 _07710_ (
    .Y(_02935_),
    .A(_02934_),
    .B(_02933_)
  );
  sg13g2_a22oi_1 _07711_ (
    .Y(_02936_),
    .A1(_02931_),
    .A2(\u_binner.slot_counts[17] ),
    .B1(\u_binner.slot_counts[9] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07712_ (
    .Y(_02937_),
    .A1(\u_writer.buffer[9] ),
    .A2(_02930_),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02929_)
  );
  sg13g2_nand2_1 _07713_ (
    .Y(_02938_),
    .A(_02936_),
    .B(_02937_)
  );
  sg13g2_a22oi_1 _07714_ (
    .Y(_02939_),
    .A1(_02931_),
    .A2(\u_binner.slot_counts[18] ),
    .B1(\u_binner.slot_counts[10] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07715_ (
    .Y(_02940_),
    .A1(\u_binner.slot_counts[2] ),
    .A2(_02929_),
    .B1(\u_writer.buffer[10] ),
    .B2(_02930_)
  );
  sg13g2_nand2_1 _07716_ (
    .Y(_02941_),
    .A(_02940_),
    .B(_02939_)
  );
  sg13g2_a22oi_1 _07717_ (
    .Y(_02942_),
    .A1(_02931_),
    .A2(\u_binner.slot_counts[19] ),
    .B1(\u_binner.slot_counts[11] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07718_ (
    .Y(_02943_),
    .A1(\u_binner.slot_counts[3] ),
    .A2(_02929_),
    .B1(\u_writer.buffer[11] ),
    .B2(_02930_)
  );
  sg13g2_nand2_1 _07719_ (
    .Y(_02944_),
    .A(_02943_),
    .B(_02942_)
  );
  sg13g2_a22oi_1 _07720_ (
    .Y(_02945_),
    .A1(_02928_),
    .A2(\u_binner.slot_counts[20] ),
    .B1(\u_binner.slot_counts[12] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07721_ (
    .Y(_02946_),
    .A1(_02930_),
    .A2(\u_writer.buffer[12] ),
    .B1(_02929_),
    .B2(\u_binner.slot_counts[4] )
  );
  sg13g2_nand2_1 _07722_ (
    .Y(_02947_),
    .A(_02946_),
    .B(_02945_)
  );
  sg13g2_a22oi_1 _07723_ (
    .Y(_02948_),
    .A1(_02928_),
    .A2(\u_binner.slot_counts[21] ),
    .B1(\u_binner.slot_counts[13] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07724_ (
    .Y(_02949_),
    .A1(_02929_),
    .A2(\u_binner.slot_counts[5] ),
    .B1(_02930_),
    .B2(\u_writer.buffer[13] )
  );
  sg13g2_nand2_1 _07725_ (
    .Y(_02950_),
    .A(_02949_),
    .B(_02948_)
  );
  sg13g2_a22oi_1 _07726_ (
    .Y(_02951_),
    .A1(_02931_),
    .A2(\u_binner.slot_counts[22] ),
    .B1(\u_binner.slot_counts[14] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07727_ (
    .Y(_02952_),
    .A1(\u_binner.slot_counts[6] ),
    .A2(_02929_),
    .B1(\u_writer.buffer[14] ),
    .B2(_02930_)
  );
  sg13g2_nand2_1 _07728_ (
    .Y(_02953_),
    .A(_02952_),
    .B(_02951_)
  );
  sg13g2_a22oi_1 _07729_ (
    .Y(_02954_),
    .A1(_02931_),
    .A2(\u_binner.slot_counts[23] ),
    .B1(\u_binner.slot_counts[15] ),
    .B2(_02932_)
  );
  sg13g2_a22oi_1 _07730_ (
    .Y(_02955_),
    .A1(\u_binner.slot_counts[7] ),
    .A2(_02929_),
    .B1(\u_writer.buffer[15] ),
    .B2(_02930_)
  );
  sg13g2_nand2_1 _07731_ (
    .Y(_02956_),
    .A(_02955_),
    .B(_02954_)
  );
  sg13g2_nor2_1 _07732_ (
    .Y(_02957_),
    .A(_02903_),
    .B(_02892_)
  );
  sg13g2_nor2_1 _07733_ (
    .Y(_02958_),
    .A(_02338_),
    .B(_02904_)
  );
  sg13g2_a22oi_1 _07734_ (
    .Y(_02959_),
    .A1(_02957_),
    .A2(\u_binner.slot_counts[16] ),
    .B1(\u_binner.slot_counts[8] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07735_ (
    .Y(_02960_),
    .A1(_02905_),
    .A2(\u_binner.slot_counts[0] ),
    .B1(_02906_),
    .B2(\u_writer.buffer[16] )
  );
  sg13g2_nand2_1 _07736_ (
    .Y(_02961_),
    .A(_02960_),
    .B(_02959_)
  );
  sg13g2_a22oi_1 _07737_ (
    .Y(_02962_),
    .A1(_02957_),
    .A2(\u_binner.slot_counts[17] ),
    .B1(\u_binner.slot_counts[9] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07738_ (
    .Y(_02963_),
    .A1(\u_writer.buffer[17] ),
    .A2(_02906_),
    .B1(\u_binner.slot_counts[1] ),
    .B2(_02905_)
  );
  sg13g2_nand2_1 _07739_ (
    .Y(_02964_),
    .A(_02962_),
    .B(_02963_)
  );
  sg13g2_a22oi_1 _07740_ (
    .Y(_02965_),
    .A1(_02957_),
    .A2(\u_binner.slot_counts[18] ),
    .B1(\u_binner.slot_counts[10] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07741_ (
    .Y(_02966_),
    .A1(\u_writer.buffer[18] ),
    .A2(_02906_),
    .B1(\u_binner.slot_counts[2] ),
    .B2(_02905_)
  );
  sg13g2_nand2_1 _07742_ (
    .Y(_02967_),
    .A(_02965_),
    .B(_02966_)
  );
  sg13g2_a22oi_1 _07743_ (
    .Y(_02968_),
    .A1(_02904_),
    .A2(\u_binner.slot_counts[19] ),
    .B1(\u_binner.slot_counts[11] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07744_ (
    .Y(_02969_),
    .A1(\u_writer.buffer[19] ),
    .A2(_02906_),
    .B1(\u_binner.slot_counts[3] ),
    .B2(_02905_)
  );
  sg13g2_nand2_1 _07745_ (
    .Y(_02970_),
    .A(_02969_),
    .B(_02968_)
  );
  sg13g2_a22oi_1 _07746_ (
    .Y(_02971_),
    .A1(_02904_),
    .A2(\u_binner.slot_counts[20] ),
    .B1(\u_binner.slot_counts[12] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07747_ (
    .Y(_02972_),
    .A1(\u_binner.slot_counts[4] ),
    .A2(_02905_),
    .B1(\u_writer.buffer[20] ),
    .B2(_02906_)
  );
  sg13g2_nand2_1 _07748_ (
    .Y(_02973_),
    .A(_02972_),
    .B(_02971_)
  );
  sg13g2_a22oi_1 _07749_ (
    .Y(_02974_),
    .A1(_02904_),
    .A2(\u_binner.slot_counts[21] ),
    .B1(\u_binner.slot_counts[13] ),
    .B2(_02958_)
  );
  sg13g2_nand2_1 _07750_ (
    .Y(_02975_),
    .A(_02907_),
    .B(_02974_)
  );
  sg13g2_a22oi_1 _07751_ (
    .Y(_02976_),
    .A1(_02957_),
    .A2(\u_binner.slot_counts[22] ),
    .B1(\u_binner.slot_counts[14] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07752_ (
    .Y(_02977_),
    .A1(\u_writer.buffer[22] ),
    .A2(_02906_),
    .B1(\u_binner.slot_counts[6] ),
    .B2(_02905_)
  );
  sg13g2_nand2_1 _07753_ (
    .Y(_02978_),
    .A(_02976_),
    .B(_02977_)
  );
  sg13g2_a22oi_1 _07754_ (
    .Y(_02979_),
    .A1(_02957_),
    .A2(\u_binner.slot_counts[23] ),
    .B1(\u_binner.slot_counts[15] ),
    .B2(_02958_)
  );
  sg13g2_a22oi_1 _07755_ (
    .Y(_02980_),
    .A1(_02905_),
    .A2(\u_binner.slot_counts[7] ),
    .B1(_02906_),
    .B2(\u_writer.buffer[23] )
  );
  sg13g2_nand2_1 _07756_ (
    .Y(_02981_),
    .A(_02980_),
    .B(_02979_)
  );
  sg13g2_inv_1 _07757_ (
    .Y(_02982_),
    .A(_02117_)
  );
  sg13g2_buf_2 _07758_ (
    .X(_02983_),
    .A(_02846_)
  );
  sg13g2_inv_1 _07759_ (
    .Y(_02984_),
    .A(_02845_)
  );
  sg13g2_a22oi_1 _07760_ (
    .Y(_02985_),
    .A1(_02845_),
    .A2(\u_writer.frozen_other[0] ),
    .B1(_00005_),
    .B2(_02984_)
  );
  sg13g2_inv_1 _07761_ (
    .Y(_02986_),
    .A(_02985_)
  );
  sg13g2_buf_1 _07762_ (
    .X(_02987_),
    .A(_02984_)
  );
  sg13g2_nor2_1 _07763_ (
    .Y(_02988_),
    .A(_00006_),
    .B(_00005_)
  );
  sg13g2_a21oi_1 _07764_ (
    .Y(_02989_),
    .A1(_00005_),
    .A2(_00006_),
    .B1(_02988_)
  );
  sg13g2_a22oi_1 _07765_ (
    .Y(_02990_),
    .A1(_02987_),
    .A2(_02989_),
    .B1(\u_writer.frozen_other[1] ),
    .B2(_02847_)
  );
  sg13g2_inv_1 _07766_ (
    .Y(_02991_),
    .A(_02990_)
  );
  sg13g2_inv_1 _07767_ (
    .Y(_02992_),
    .A(_00007_)
  );
  sg13g2_nor2_1 _07768_ (
    .Y(_02993_),
    .A(_02992_),
    .B(_02988_)
  );
  sg13g2_and2_1 _07769_ (
    .X(_02994_),
    .A(_02988_),
    .B(_02992_)
  );
  sg13g2_nor3_1 _07770_ (
    .Y(_02995_),
    .A(_02993_),
    .B(_02994_),
    .C(_02845_)
  );
  sg13g2_a21o_1 _07771_ (
    .X(_02996_),
    .A1(_02845_),
    .A2(\u_writer.frozen_other[2] ),
    .B1(_02995_)
  );
  sg13g2_xnor2_1 _07772_ (
    .Y(_02997_),
    .A(_00008_),
    .B(_02994_)
  );
  sg13g2_a22oi_1 _07773_ (
    .Y(_02998_),
    .A1(_02997_),
    .A2(_02984_),
    .B1(\u_writer.frozen_other[3] ),
    .B2(_02845_)
  );
  sg13g2_inv_1 _07774_ (
    .Y(_02999_),
    .A(_02998_)
  );
  sg13g2_a22oi_1 _07775_ (
    .Y(_03000_),
    .A1(_02983_),
    .A2(\u_writer.frozen_same[0] ),
    .B1(_02595_),
    .B2(_02987_)
  );
  sg13g2_inv_1 _07776_ (
    .Y(_03001_),
    .A(_03000_)
  );
  sg13g2_o21ai_1 _07777_ (
    .Y(_03002_),
    .A1(_02847_),
    .A2(_02608_),
    .B1(_02848_)
  );
  sg13g2_nand2_1 _07778_ (
    .Y(_03003_),
    .A(_02847_),
    .B(\u_writer.frozen_same[2] )
  );
  sg13g2_o21ai_1 _07779_ (
    .Y(_03004_),
    .A1(_02847_),
    .A2(_02614_),
    .B1(_03003_)
  );
  sg13g2_nand2_1 _07780_ (
    .Y(_03005_),
    .A(_02847_),
    .B(\u_writer.frozen_same[3] )
  );
  sg13g2_o21ai_1 _07781_ (
    .Y(_03006_),
    .A1(_02845_),
    .A2(_02620_),
    .B1(_03005_)
  );
  sg13g2_nor2_1 _07782_ (
    .Y(_03007_),
    .A(\u_window.diag_waiting ),
    .B(_02202_)
  );
  sg13g2_buf_1 _07783_ (
    .X(_03008_),
    .A(_02217_)
  );
  sg13g2_buf_2 _07784_ (
    .X(_03009_),
    .A(_03008_)
  );
  sg13g2_or3_1 _07785_ (
    .X(_03010_),
    .A(_02110_),
    .B(\u_binner.half[7] ),
    .C(_03009_)
  );
  sg13g2_inv_1 _07786_ (
    .Y(_03011_),
    .A(_03010_)
  );
  sg13g2_buf_2 _07787_ (
    .X(_03012_),
    .A(_03010_)
  );
  sg13g2_a22oi_1 _07788_ (
    .Y(_03013_),
    .A1(_03012_),
    .A2(_02588_),
    .B1(\u_binner.symbol[0] ),
    .B2(_03011_)
  );
  sg13g2_inv_1 _07789_ (
    .Y(_03014_),
    .A(_00005_)
  );
  sg13g2_buf_2 _07790_ (
    .X(_03015_),
    .A(_03011_)
  );
  sg13g2_a22oi_1 _07791_ (
    .Y(_03016_),
    .A1(_03012_),
    .A2(_03014_),
    .B1(\u_binner.symbol[1] ),
    .B2(_03015_)
  );
  sg13g2_a22oi_1 _07792_ (
    .Y(_03017_),
    .A1(_03012_),
    .A2(_02606_),
    .B1(\u_binner.symbol[2] ),
    .B2(_03011_)
  );
  sg13g2_buf_2 _07793_ (
    .X(_03018_),
    .A(_03011_)
  );
  sg13g2_buf_2 _07794_ (
    .X(_03019_),
    .A(_03010_)
  );
  sg13g2_a22oi_1 _07795_ (
    .Y(_03020_),
    .A1(_03019_),
    .A2(_02992_),
    .B1(\u_binner.symbol[3] ),
    .B2(_03015_)
  );
  sg13g2_a22oi_1 _07796_ (
    .Y(_03021_),
    .A1(_03019_),
    .A2(_02619_),
    .B1(\u_binner.symbol[4] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07797_ (
    .Y(_03022_),
    .A(_00009_)
  );
  sg13g2_a22oi_1 _07798_ (
    .Y(_03023_),
    .A1(_03019_),
    .A2(_03022_),
    .B1(\u_binner.symbol[5] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07799_ (
    .Y(_03024_),
    .A(_00010_)
  );
  sg13g2_a22oi_1 _07800_ (
    .Y(_03025_),
    .A1(_03019_),
    .A2(_03024_),
    .B1(\u_binner.symbol[6] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07801_ (
    .Y(_03026_),
    .A(_00011_)
  );
  sg13g2_a22oi_1 _07802_ (
    .Y(_03027_),
    .A1(_03019_),
    .A2(_03026_),
    .B1(\u_binner.symbol[7] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07803_ (
    .Y(_03028_),
    .A(_00012_)
  );
  sg13g2_a22oi_1 _07804_ (
    .Y(_03029_),
    .A1(_03010_),
    .A2(_03028_),
    .B1(\u_binner.symbol[8] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07805_ (
    .Y(_03030_),
    .A(_00013_)
  );
  sg13g2_a22oi_1 _07806_ (
    .Y(_03031_),
    .A1(_03012_),
    .A2(_03030_),
    .B1(\u_binner.symbol[9] ),
    .B2(_03015_)
  );
  sg13g2_inv_1 _07807_ (
    .Y(_03032_),
    .A(_00014_)
  );
  sg13g2_a22oi_1 _07808_ (
    .Y(_03033_),
    .A1(_03012_),
    .A2(_03032_),
    .B1(\u_binner.symbol[10] ),
    .B2(_03015_)
  );
  sg13g2_inv_1 _07809_ (
    .Y(_03034_),
    .A(_00015_)
  );
  sg13g2_a22oi_1 _07810_ (
    .Y(_03035_),
    .A1(_03012_),
    .A2(_03034_),
    .B1(\u_binner.symbol[11] ),
    .B2(_03011_)
  );
  sg13g2_inv_1 _07811_ (
    .Y(_03036_),
    .A(_00016_)
  );
  sg13g2_a22oi_1 _07812_ (
    .Y(_03037_),
    .A1(_03012_),
    .A2(_03036_),
    .B1(\u_binner.symbol[12] ),
    .B2(_03011_)
  );
  sg13g2_inv_1 _07813_ (
    .Y(_03038_),
    .A(_00017_)
  );
  sg13g2_a22oi_1 _07814_ (
    .Y(_03039_),
    .A1(_03019_),
    .A2(_03038_),
    .B1(\u_binner.symbol[13] ),
    .B2(_03015_)
  );
  sg13g2_inv_1 _07815_ (
    .Y(_03040_),
    .A(_00018_)
  );
  sg13g2_a22oi_1 _07816_ (
    .Y(_03041_),
    .A1(_03019_),
    .A2(_03040_),
    .B1(\u_binner.symbol[14] ),
    .B2(_03018_)
  );
  sg13g2_inv_1 _07817_ (
    .Y(_03042_),
    .A(_00019_)
  );
  sg13g2_a22oi_1 _07818_ (
    .Y(_03043_),
    .A1(_03010_),
    .A2(_03042_),
    .B1(\u_binner.symbol[15] ),
    .B2(_03015_)
  );
  sg13g2_inv_1 _07819_ (
    .Y(_03044_),
    .A(_02723_)
  );
  sg13g2_nor3_1 _07820_ (
    .Y(_03045_),
    .A(_02649_),
    .B(_02783_),
    .C(_02838_)
  );
  sg13g2_nor3_1 _07821_ (
    .Y(_03046_),
    .A(_02831_),
    .B(_02641_),
    .C(_02776_)
  );
  sg13g2_nor3_1 _07822_ (
    .Y(_03047_),
    .A(_02774_),
    .B(_02638_),
    .C(_02829_)
  );
  sg13g2_nor3_1 _07823_ (
    .Y(_03048_),
    .A(_02772_),
    .B(_02635_),
    .C(_02827_)
  );
  sg13g2_and2_1 _07824_ (
    .X(_03049_),
    .A(_03047_),
    .B(_03048_)
  );
  sg13g2_or2_1 _07825_ (
    .X(_03050_),
    .A(_03047_),
    .B(_03048_)
  );
  sg13g2_nand2b_1 _07826_ (
    .Y(_03051_),
    .A_N(_03049_),
    .B(_03050_)
  );
  sg13g2_xnor2_1 _07827_ (
    .Y(_03052_),
    .A(_03046_),
    .B(_03051_)
  );
  sg13g2_nand2_1 _07828_ (
    .Y(_03053_),
    .A(_03052_),
    .B(_03045_)
  );
  sg13g2_o21ai_1 _07829_ (
    .Y(_03054_),
    .A1(_03045_),
    .A2(_03052_),
    .B1(_03053_)
  );
  sg13g2_nand2_1 _07830_ (
    .Y(_03055_),
    .A(_03054_),
    .B(\u_binner.bin_closed[0] )
  );
  sg13g2_o21ai_1 _07831_ (
    .Y(_03056_),
    .A1(\u_binner.bin_closed[0] ),
    .A2(_02852_),
    .B1(_03055_)
  );
  sg13g2_buf_1 _07832_ (
    .X(_03057_),
    .A(_02861_)
  );
  sg13g2_nor2_1 _07833_ (
    .Y(_03058_),
    .A(_02863_),
    .B(_02793_)
  );
  sg13g2_a221oi_1 _07834_ (
    .Y(_03059_),
    .A1(_02723_),
    .A2(_02880_),
    .B1(_03056_),
    .B2(\u_binner.bin_closed[1] ),
    .C1(_03058_)
  );
  sg13g2_a21oi_1 _07835_ (
    .Y(_03060_),
    .A1(_03050_),
    .A2(_03046_),
    .B1(_03049_)
  );
  sg13g2_nor2_1 _07836_ (
    .Y(_03061_),
    .A(_03060_),
    .B(_03053_)
  );
  sg13g2_a21oi_1 _07837_ (
    .Y(_03062_),
    .A1(_03053_),
    .A2(_03060_),
    .B1(_03061_)
  );
  sg13g2_a22oi_1 _07838_ (
    .Y(_03063_),
    .A1(_03062_),
    .A2(\u_binner.bin_closed[0] ),
    .B1(_02878_),
    .B2(_02854_)
  );
  sg13g2_a22oi_1 _07839_ (
    .Y(_03064_),
    .A1(_02725_),
    .A2(_02880_),
    .B1(_02877_),
    .B2(_02795_)
  );
  sg13g2_o21ai_1 _07840_ (
    .Y(_03065_),
    .A1(_03057_),
    .A2(_03063_),
    .B1(_03064_)
  );
  sg13g2_inv_1 _07841_ (
    .Y(_03066_),
    .A(_02856_)
  );
  sg13g2_a22oi_1 _07842_ (
    .Y(_03067_),
    .A1(_03061_),
    .A2(\u_binner.bin_closed[0] ),
    .B1(_02878_),
    .B2(_03066_)
  );
  sg13g2_buf_2 _07843_ (
    .X(_03068_),
    .A(_02880_)
  );
  sg13g2_a22oi_1 _07844_ (
    .Y(_03069_),
    .A1(_02798_),
    .A2(_02864_),
    .B1(_03068_),
    .B2(_02728_)
  );
  sg13g2_o21ai_1 _07845_ (
    .Y(_03070_),
    .A1(_02861_),
    .A2(_03067_),
    .B1(_03069_)
  );
  sg13g2_or2_1 _07846_ (
    .X(_03071_),
    .A(\u_binner.open_count[1][3] ),
    .B(_02659_)
  );
  sg13g2_nand2_1 _07847_ (
    .Y(_03072_),
    .A(_02878_),
    .B(\u_binner.bin_closed[1] )
  );
  sg13g2_inv_1 _07848_ (
    .Y(_03073_),
    .A(_03072_)
  );
  sg13g2_a22oi_1 _07849_ (
    .Y(_03074_),
    .A1(_02857_),
    .A2(_03073_),
    .B1(_02864_),
    .B2(_02799_)
  );
  sg13g2_nand2_1 _07850_ (
    .Y(_03075_),
    .A(_03071_),
    .B(_03068_)
  );
  sg13g2_nand2_1 _07851_ (
    .Y(_03076_),
    .A(_03074_),
    .B(_03075_)
  );
  sg13g2_nor3_1 _07852_ (
    .Y(_03077_),
    .A(\u_binner.bin_position[3][0] ),
    .B(_02783_),
    .C(_02838_)
  );
  sg13g2_nor3_1 _07853_ (
    .Y(_03078_),
    .A(\u_binner.bin_position[2][0] ),
    .B(_02776_),
    .C(_02831_)
  );
  sg13g2_nor3_1 _07854_ (
    .Y(_03079_),
    .A(\u_binner.bin_position[1][0] ),
    .B(_02774_),
    .C(_02829_)
  );
  sg13g2_nor3_1 _07855_ (
    .Y(_03080_),
    .A(\u_binner.bin_position[0][0] ),
    .B(_02772_),
    .C(_02827_)
  );
  sg13g2_xor2_1 _07856_ (
    .X(_03081_),
    .A(_03079_),
    .B(_03080_)
  );
  sg13g2_xor2_1 _07857_ (
    .X(_03082_),
    .A(_03078_),
    .B(_03081_)
  );
  sg13g2_xor2_1 _07858_ (
    .X(_03083_),
    .A(_03077_),
    .B(_03082_)
  );
  sg13g2_nand2b_1 _07859_ (
    .Y(_03084_),
    .A_N(_03083_),
    .B(_02862_)
  );
  sg13g2_o21ai_1 _07860_ (
    .Y(_03085_),
    .A1(_02862_),
    .A2(_02886_),
    .B1(_03084_)
  );
  sg13g2_buf_2 _07861_ (
    .X(_03086_),
    .A(\u_binner.bin_closed[1] )
  );
  sg13g2_nor2_1 _07862_ (
    .Y(_03087_),
    .A(_02765_),
    .B(_02879_)
  );
  sg13g2_a221oi_1 _07863_ (
    .Y(_03088_),
    .A1(_03086_),
    .A2(_03085_),
    .B1(_02818_),
    .B2(_02877_),
    .C1(_03087_)
  );
  sg13g2_a21o_1 _07864_ (
    .X(_03089_),
    .A1(_03078_),
    .A2(_03079_),
    .B1(_03080_)
  );
  sg13g2_o21ai_1 _07865_ (
    .Y(_03090_),
    .A1(_03078_),
    .A2(_03079_),
    .B1(_03089_)
  );
  sg13g2_nand2_1 _07866_ (
    .Y(_03091_),
    .A(_03082_),
    .B(_03077_)
  );
  sg13g2_xor2_1 _07867_ (
    .X(_03092_),
    .A(_03090_),
    .B(_03091_)
  );
  sg13g2_a22oi_1 _07868_ (
    .Y(_03093_),
    .A1(_03092_),
    .A2(_02862_),
    .B1(_02878_),
    .B2(_02888_)
  );
  sg13g2_a22oi_1 _07869_ (
    .Y(_03094_),
    .A1(_02767_),
    .A2(_02880_),
    .B1(_02877_),
    .B2(_02821_)
  );
  sg13g2_o21ai_1 _07870_ (
    .Y(_03095_),
    .A1(_03057_),
    .A2(_03093_),
    .B1(_03094_)
  );
  sg13g2_nor2_1 _07871_ (
    .Y(_03096_),
    .A(_03090_),
    .B(_03091_)
  );
  sg13g2_a22oi_1 _07872_ (
    .Y(_03097_),
    .A1(_03096_),
    .A2(_02862_),
    .B1(_02878_),
    .B2(_02890_)
  );
  sg13g2_a22oi_1 _07873_ (
    .Y(_03098_),
    .A1(_02770_),
    .A2(_03068_),
    .B1(_02864_),
    .B2(_02825_)
  );
  sg13g2_o21ai_1 _07874_ (
    .Y(_03099_),
    .A1(_02861_),
    .A2(_03097_),
    .B1(_03098_)
  );
  sg13g2_inv_1 _07875_ (
    .Y(_03100_),
    .A(_02826_)
  );
  sg13g2_a22oi_1 _07876_ (
    .Y(_03101_),
    .A1(_02891_),
    .A2(_03073_),
    .B1(_03068_),
    .B2(_02771_)
  );
  sg13g2_o21ai_1 _07877_ (
    .Y(_03102_),
    .A1(_02863_),
    .A2(_02826_),
    .B1(_03101_)
  );
  sg13g2_o21ai_1 _07878_ (
    .Y(_03103_),
    .A1(_03072_),
    .A2(_03054_),
    .B1(_02881_)
  );
  sg13g2_a22oi_1 _07879_ (
    .Y(_03104_),
    .A1(_03062_),
    .A2(_03073_),
    .B1(_02880_),
    .B2(_02795_)
  );
  sg13g2_nand2_1 _07880_ (
    .Y(_03105_),
    .A(_03104_),
    .B(_02865_)
  );
  sg13g2_a22oi_1 _07881_ (
    .Y(_03106_),
    .A1(_03061_),
    .A2(_03073_),
    .B1(_03068_),
    .B2(_02798_)
  );
  sg13g2_o21ai_1 _07882_ (
    .Y(_03107_),
    .A1(_02863_),
    .A2(_02856_),
    .B1(_03106_)
  );
  sg13g2_a22oi_1 _07883_ (
    .Y(_03108_),
    .A1(_02799_),
    .A2(_02880_),
    .B1(_02864_),
    .B2(_02857_)
  );
  sg13g2_inv_1 _07884_ (
    .Y(_03109_),
    .A(_03108_)
  );
  sg13g2_a22oi_1 _07885_ (
    .Y(_03110_),
    .A1(_03083_),
    .A2(_03073_),
    .B1(_02877_),
    .B2(_02886_)
  );
  sg13g2_o21ai_1 _07886_ (
    .Y(_03111_),
    .A1(_02879_),
    .A2(_02818_),
    .B1(_03110_)
  );
  sg13g2_a22oi_1 _07887_ (
    .Y(_03112_),
    .A1(_03092_),
    .A2(_03073_),
    .B1(_02877_),
    .B2(_02888_)
  );
  sg13g2_o21ai_1 _07888_ (
    .Y(_03113_),
    .A1(_02879_),
    .A2(_02822_),
    .B1(_03112_)
  );
  sg13g2_inv_1 _07889_ (
    .Y(_03114_),
    .A(_02890_)
  );
  sg13g2_a22oi_1 _07890_ (
    .Y(_03115_),
    .A1(_03096_),
    .A2(_03073_),
    .B1(_03068_),
    .B2(_02825_)
  );
  sg13g2_o21ai_1 _07891_ (
    .Y(_03116_),
    .A1(_02863_),
    .A2(_03114_),
    .B1(_03115_)
  );
  sg13g2_a22oi_1 _07892_ (
    .Y(_03117_),
    .A1(_02891_),
    .A2(_02864_),
    .B1(_03068_),
    .B2(_03100_)
  );
  sg13g2_inv_1 _07893_ (
    .Y(_03118_),
    .A(_03117_)
  );
  sg13g2_nor2_1 _07894_ (
    .Y(_03119_),
    .A(_03086_),
    .B(_03056_)
  );
  sg13g2_nor2_1 _07895_ (
    .Y(_03120_),
    .A(\u_binner.bin_closed[1] ),
    .B(_03063_)
  );
  sg13g2_nor2_1 _07896_ (
    .Y(_03121_),
    .A(\u_binner.bin_closed[1] ),
    .B(_03067_)
  );
  sg13g2_nor2b_1 _07897_ (
    .Y(_03122_),
    .A(_02879_),
    .B_N(_02857_)
  );
  sg13g2_nor2_1 _07898_ (
    .Y(_03123_),
    .A(_03086_),
    .B(_03085_)
  );
  sg13g2_nor2_1 _07899_ (
    .Y(_03124_),
    .A(_03086_),
    .B(_03093_)
  );
  sg13g2_nor2_1 _07900_ (
    .Y(_03125_),
    .A(_03086_),
    .B(_03097_)
  );
  sg13g2_nor2b_1 _07901_ (
    .Y(_03126_),
    .A(_02879_),
    .B_N(_02891_)
  );
  sg13g2_nand2_1 _07902_ (
    .Y(_03127_),
    .A(_02100_),
    .B(_02148_)
  );
  sg13g2_xnor2_1 _07903_ (
    .Y(_03128_),
    .A(\u_binner.half[0] ),
    .B(_03127_)
  );
  sg13g2_a21oi_1 _07904_ (
    .Y(_03129_),
    .A1(_02134_),
    .A2(_02130_),
    .B1(_02135_)
  );
  sg13g2_nand2_1 _07905_ (
    .Y(_03130_),
    .A(_02148_),
    .B(_02151_)
  );
  sg13g2_inv_1 _07906_ (
    .Y(_03131_),
    .A(_03130_)
  );
  sg13g2_buf_2 _07907_ (
    .X(_03132_),
    .A(_03008_)
  );
  sg13g2_a22oi_1 _07908_ (
    .Y(_03133_),
    .A1(_03131_),
    .A2(_02134_),
    .B1(\u_binner.half[1] ),
    .B2(_03132_)
  );
  sg13g2_o21ai_1 _07909_ (
    .Y(_03134_),
    .A1(_03129_),
    .A2(_02151_),
    .B1(_03133_)
  );
  sg13g2_inv_1 _07910_ (
    .Y(_03135_),
    .A(_02128_)
  );
  sg13g2_xnor2_1 _07911_ (
    .Y(_03136_),
    .A(_02126_),
    .B(_03135_)
  );
  sg13g2_xor2_1 _07912_ (
    .X(_03137_),
    .A(_02135_),
    .B(_03136_)
  );
  sg13g2_a22oi_1 _07913_ (
    .Y(_03138_),
    .A1(_03132_),
    .A2(\u_binner.half[2] ),
    .B1(_03131_),
    .B2(_03135_)
  );
  sg13g2_o21ai_1 _07914_ (
    .Y(_03139_),
    .A1(_03137_),
    .A2(_02151_),
    .B1(_03138_)
  );
  sg13g2_nand2b_1 _07915_ (
    .Y(_03140_),
    .A_N(_02125_),
    .B(_02138_)
  );
  sg13g2_xnor2_1 _07916_ (
    .Y(_03141_),
    .A(_02137_),
    .B(_03140_)
  );
  sg13g2_a22oi_1 _07917_ (
    .Y(_03142_),
    .A1(_03132_),
    .A2(\u_binner.half[3] ),
    .B1(_03141_),
    .B2(_02152_)
  );
  sg13g2_o21ai_1 _07918_ (
    .Y(_03143_),
    .A1(_02124_),
    .A2(_03130_),
    .B1(_03142_)
  );
  sg13g2_nand2_1 _07919_ (
    .Y(_03144_),
    .A(_02142_),
    .B(_02145_)
  );
  sg13g2_xnor2_1 _07920_ (
    .Y(_03145_),
    .A(_02139_),
    .B(_03144_)
  );
  sg13g2_a22oi_1 _07921_ (
    .Y(_03146_),
    .A1(\u_binner.half[4] ),
    .A2(_03132_),
    .B1(_02152_),
    .B2(_03145_)
  );
  sg13g2_o21ai_1 _07922_ (
    .Y(_03147_),
    .A1(_02140_),
    .A2(_03130_),
    .B1(_03146_)
  );
  sg13g2_nor2b_1 _07923_ (
    .Y(_03148_),
    .A(_02119_),
    .B_N(_02144_)
  );
  sg13g2_nand2_1 _07924_ (
    .Y(_03149_),
    .A(_02145_),
    .B(_02143_)
  );
  sg13g2_xnor2_1 _07925_ (
    .Y(_03150_),
    .A(_03148_),
    .B(_03149_)
  );
  sg13g2_a22oi_1 _07926_ (
    .Y(_03151_),
    .A1(_03132_),
    .A2(\u_binner.half[5] ),
    .B1(_02118_),
    .B2(_03131_)
  );
  sg13g2_o21ai_1 _07927_ (
    .Y(_03152_),
    .A1(_03150_),
    .A2(_02151_),
    .B1(_03151_)
  );
  sg13g2_o21ai_1 _07928_ (
    .Y(_03153_),
    .A1(_02113_),
    .A2(_03130_),
    .B1(_02221_)
  );
  sg13g2_o21ai_1 _07929_ (
    .Y(_03154_),
    .A1(\u_binner.half[7] ),
    .A2(_03011_),
    .B1(_02151_)
  );
  sg13g2_o21ai_1 _07930_ (
    .Y(_03155_),
    .A1(_02147_),
    .A2(_02112_),
    .B1(_03154_)
  );
  sg13g2_and2_1 _07931_ (
    .X(_03156_),
    .A(_02121_),
    .B(\u_settings.slip_request )
  );
  sg13g2_or2_1 _07932_ (
    .X(_03157_),
    .A(\u_settings.slip_count[0] ),
    .B(\u_settings.slip_count[1] )
  );
  sg13g2_or4_1 _07933_ (
    .X(_03158_),
    .A(\u_settings.slip_count[2] ),
    .B(\u_settings.slip_count[3] ),
    .C(\u_settings.slip_count[4] ),
    .D(\u_settings.slip_count[5] )
  );
  sg13g2_o21ai_1 _07934_ (
    .Y(_03159_),
    .A1(_03157_),
    .A2(_03158_),
    .B1(_03156_)
  );
  sg13g2_a22oi_1 _07935_ (
    .Y(_03160_),
    .A1(_03156_),
    .A2(\u_settings.slip_count[0] ),
    .B1(\u_binner.slip_slots[0] ),
    .B2(_03159_)
  );
  sg13g2_inv_1 _07936_ (
    .Y(_03161_),
    .A(_03160_)
  );
  sg13g2_inv_1 _07937_ (
    .Y(_03162_),
    .A(_03159_)
  );
  sg13g2_a22oi_1 _07938_ (
    .Y(_03163_),
    .A1(_03159_),
    .A2(\u_binner.slip_slots[1] ),
    .B1(\u_settings.slip_count[1] ),
    .B2(_03162_)
  );
  sg13g2_inv_1 _07939_ (
    .Y(_03164_),
    .A(_03163_)
  );
  sg13g2_nor2b_1 _07940_ (
    .Y(_03165_),
    .A(_03162_),
    .B_N(\u_binner.slip_slots[2] )
  );
  sg13g2_a21oi_1 _07941_ (
    .Y(_03166_),
    .A1(\u_settings.slip_count[2] ),
    .A2(_03156_),
    .B1(_03165_)
  );
  sg13g2_inv_1 _07942_ (
    .Y(_03167_),
    .A(_03166_)
  );
  sg13g2_a22oi_1 _07943_ (
    .Y(_03168_),
    .A1(\u_binner.slip_slots[3] ),
    .A2(_03159_),
    .B1(\u_settings.slip_count[3] ),
    .B2(_03156_)
  );
  sg13g2_inv_1 _07944_ (
    .Y(_03169_),
    .A(_03168_)
  );
  sg13g2_a22oi_1 _07945_ (
    .Y(_03170_),
    .A1(_03159_),
    .A2(\u_binner.slip_slots[4] ),
    .B1(\u_settings.slip_count[4] ),
    .B2(_03162_)
  );
  sg13g2_inv_1 _07946_ (
    .Y(_03171_),
    .A(_03170_)
  );
  sg13g2_a22oi_1 _07947_ (
    .Y(_03172_),
    .A1(_03159_),
    .A2(\u_binner.slip_slots[5] ),
    .B1(\u_settings.slip_count[5] ),
    .B2(_03156_)
  );
  sg13g2_inv_1 _07948_ (
    .Y(_03173_),
    .A(_03172_)
  );
  sg13g2_nor2_1 _07949_ (
    .Y(_03174_),
    .A(_02133_),
    .B(_03132_)
  );
  sg13g2_xor2_1 _07950_ (
    .X(_03175_),
    .A(_02104_),
    .B(_02132_)
  );
  sg13g2_nor2_1 _07951_ (
    .Y(_03176_),
    .A(_03132_),
    .B(_03175_)
  );
  sg13g2_inv_1 _07952_ (
    .Y(_03177_),
    .A(\u_loop.freq_next[2] )
  );
  sg13g2_inv_1 _07953_ (
    .Y(_03178_),
    .A(_03177_)
  );
  sg13g2_inv_1 _07954_ (
    .Y(_03179_),
    .A(\u_loop.freq_next[3] )
  );
  sg13g2_inv_1 _07955_ (
    .Y(_03180_),
    .A(_03179_)
  );
  sg13g2_inv_1 _07956_ (
    .Y(_03181_),
    .A(\u_loop.freq_next[4] )
  );
  sg13g2_inv_1 _07957_ (
    .Y(_03182_),
    .A(_03181_)
  );
  sg13g2_inv_1 _07958_ (
    .Y(_03183_),
    .A(\u_loop.freq_next[6] )
  );
  sg13g2_inv_1 _07959_ (
    .Y(_03184_),
    .A(_03183_)
  );
  sg13g2_inv_1 _07960_ (
    .Y(_03185_),
    .A(\u_loop.freq_next[8] )
  );
  sg13g2_buf_1 _07961_ (
    .X(_03186_),
    .A(\u_loop.freq_next[8] )
  );
  sg13g2_inv_1 _07962_ (
    .Y(_03187_),
    .A(\u_loop.freq_next[10] )
  );
  sg13g2_buf_1 _07963_ (
    .X(_03188_),
    .A(\u_loop.freq_next[10] )
  );
  sg13g2_inv_1 _07964_ (
    .Y(_03189_),
    .A(\u_loop.freq_next[12] )
  );
  sg13g2_buf_1 _07965_ (
    .X(_03190_),
    .A(\u_loop.freq_next[12] )
  );
  sg13g2_inv_1 _07966_ (
    .Y(_03191_),
    .A(\u_loop.freq_next[14] )
  );
  sg13g2_buf_2 _07967_ (
    .X(_03192_),
    .A(\u_loop.freq_next[14] )
  );
  sg13g2_inv_1 _07968_ (
    .Y(_03193_),
    .A(\u_loop.freq_next[16] )
  );
  sg13g2_buf_2 _07969_ (
    .X(_03194_),
    .A(\u_loop.freq_next[16] )
  );
  sg13g2_inv_1 _07970_ (
    .Y(_03195_),
    .A(\u_loop.freq_next[18] )
  );
  sg13g2_buf_2 _07971_ (
    .X(_03196_),
    .A(\u_loop.freq_next[18] )
  );
  sg13g2_inv_1 _07972_ (
    .Y(_03197_),
    .A(\u_loop.freq_next[20] )
  );
  sg13g2_buf_1 _07973_ (
    .X(_03198_),
    .A(\u_loop.freq_next[20] )
  );
  sg13g2_inv_1 _07974_ (
    .Y(_03199_),
    .A(\u_loop.freq_next[21] )
  );
  sg13g2_buf_1 _07975_ (
    .X(_03200_),
    .A(\u_loop.freq_next[21] )
  );
  sg13g2_inv_1 _07976_ (
    .Y(_03201_),
    .A(\u_loop.freq_next[22] )
  );
  sg13g2_buf_2 _07977_ (
    .X(_03202_),
    .A(\u_loop.freq_next[22] )
  );
  sg13g2_inv_1 _07978_ (
    .Y(_03203_),
    .A(_00021_)
  );
  sg13g2_inv_1 _07979_ (
    .Y(_03204_),
    .A(_03203_)
  );
  sg13g2_buf_2 _07980_ (
    .X(_03205_),
    .A(\u_binner.started )
  );
  sg13g2_nand2_1 _07981_ (
    .Y(_03206_),
    .A(\u_loop.freq[0] ),
    .B(_03205_)
  );
  sg13g2_xor2_1 _07982_ (
    .X(_03207_),
    .A(_02058_),
    .B(_03206_)
  );
  sg13g2_o21ai_1 _07983_ (
    .Y(_03208_),
    .A1(_01979_),
    .A2(_01977_),
    .B1(_03205_)
  );
  sg13g2_a21oi_1 _07984_ (
    .Y(_03209_),
    .A1(_01979_),
    .A2(_01977_),
    .B1(_03208_)
  );
  sg13g2_xnor2_1 _07985_ (
    .Y(_03210_),
    .A(_01978_),
    .B(_03209_)
  );
  sg13g2_inv_1 _07986_ (
    .Y(_03211_),
    .A(_01980_)
  );
  sg13g2_xnor2_1 _07987_ (
    .Y(_03212_),
    .A(_01983_),
    .B(_03211_)
  );
  sg13g2_buf_2 _07988_ (
    .X(_03213_),
    .A(\u_binner.started )
  );
  sg13g2_a22oi_1 _07989_ (
    .Y(_03214_),
    .A1(_03212_),
    .A2(_03213_),
    .B1(_02472_),
    .B2(_03009_)
  );
  sg13g2_o21ai_1 _07990_ (
    .Y(_03215_),
    .A1(_01983_),
    .A2(_03211_),
    .B1(_01982_)
  );
  sg13g2_xnor2_1 _07991_ (
    .Y(_03216_),
    .A(_02083_),
    .B(_03215_)
  );
  sg13g2_a22oi_1 _07992_ (
    .Y(_03217_),
    .A1(_03216_),
    .A2(_03213_),
    .B1(_02474_),
    .B2(_03009_)
  );
  sg13g2_inv_1 _07993_ (
    .Y(_03218_),
    .A(_01987_)
  );
  sg13g2_nand2_1 _07994_ (
    .Y(_03219_),
    .A(_01970_),
    .B(_03218_)
  );
  sg13g2_o21ai_1 _07995_ (
    .Y(_03220_),
    .A1(_01970_),
    .A2(_03218_),
    .B1(_03219_)
  );
  sg13g2_a22oi_1 _07996_ (
    .Y(_03221_),
    .A1(_03220_),
    .A2(_03213_),
    .B1(_02468_),
    .B2(_03009_)
  );
  sg13g2_nand2_1 _07997_ (
    .Y(_03222_),
    .A(_01991_),
    .B(_03219_)
  );
  sg13g2_xnor2_1 _07998_ (
    .Y(_03223_),
    .A(_01974_),
    .B(_03222_)
  );
  sg13g2_a22oi_1 _07999_ (
    .Y(_03224_),
    .A1(_03223_),
    .A2(_03213_),
    .B1(_02470_),
    .B2(_03009_)
  );
  sg13g2_a21oi_1 _08000_ (
    .Y(_03225_),
    .A1(_01974_),
    .A2(_03222_),
    .B1(_01992_)
  );
  sg13g2_xor2_1 _08001_ (
    .X(_03226_),
    .A(_01971_),
    .B(_03225_)
  );
  sg13g2_buf_2 _08002_ (
    .X(_03227_),
    .A(_03008_)
  );
  sg13g2_a22oi_1 _08003_ (
    .Y(_03228_),
    .A1(_03226_),
    .A2(_03213_),
    .B1(_01989_),
    .B2(_03227_)
  );
  sg13g2_xor2_1 _08004_ (
    .X(_03229_),
    .A(_01960_),
    .B(_01995_)
  );
  sg13g2_a22oi_1 _08005_ (
    .Y(_03230_),
    .A1(_03229_),
    .A2(_03213_),
    .B1(_02046_),
    .B2(_03227_)
  );
  sg13g2_o21ai_1 _08006_ (
    .Y(_03231_),
    .A1(_01959_),
    .A2(_01995_),
    .B1(_01958_)
  );
  sg13g2_xnor2_1 _08007_ (
    .Y(_03232_),
    .A(_01963_),
    .B(_03231_)
  );
  sg13g2_inv_1 _08008_ (
    .Y(_03233_),
    .A(\u_binner.phase[11] )
  );
  sg13g2_a22oi_1 _08009_ (
    .Y(_03234_),
    .A1(_03213_),
    .A2(_03232_),
    .B1(_03233_),
    .B2(_03227_)
  );
  sg13g2_nor2b_1 _08010_ (
    .Y(_03235_),
    .A(_03231_),
    .B_N(_01997_)
  );
  sg13g2_or2_1 _08011_ (
    .X(_03236_),
    .A(_03235_),
    .B(_01961_)
  );
  sg13g2_xor2_1 _08012_ (
    .X(_03237_),
    .A(_03236_),
    .B(_01966_)
  );
  sg13g2_a22oi_1 _08013_ (
    .Y(_03238_),
    .A1(_03237_),
    .A2(_03205_),
    .B1(_02041_),
    .B2(_03227_)
  );
  sg13g2_a21oi_1 _08014_ (
    .Y(_03239_),
    .A1(_01965_),
    .A2(_03236_),
    .B1(_01964_)
  );
  sg13g2_xnor2_1 _08015_ (
    .Y(_03240_),
    .A(_01957_),
    .B(_03239_)
  );
  sg13g2_a22oi_1 _08016_ (
    .Y(_03241_),
    .A1(_03240_),
    .A2(_03205_),
    .B1(_01956_),
    .B2(_03227_)
  );
  sg13g2_xnor2_1 _08017_ (
    .Y(_03242_),
    .A(_02000_),
    .B(_01954_)
  );
  sg13g2_a22oi_1 _08018_ (
    .Y(_03243_),
    .A1(_03242_),
    .A2(_03205_),
    .B1(_01952_),
    .B2(_03227_)
  );
  sg13g2_xor2_1 _08019_ (
    .X(_03244_),
    .A(_01949_),
    .B(_02002_)
  );
  sg13g2_inv_1 _08020_ (
    .Y(_03245_),
    .A(\u_binner.phase[15] )
  );
  sg13g2_buf_2 _08021_ (
    .X(_03246_),
    .A(\u_binner.started )
  );
  sg13g2_a22oi_1 _08022_ (
    .Y(_03247_),
    .A1(_03244_),
    .A2(_03246_),
    .B1(_03245_),
    .B2(_03227_)
  );
  sg13g2_o21ai_1 _08023_ (
    .Y(_03248_),
    .A1(_02001_),
    .A2(_01949_),
    .B1(_01948_)
  );
  sg13g2_xnor2_1 _08024_ (
    .Y(_03249_),
    .A(_01946_),
    .B(_03248_)
  );
  sg13g2_inv_1 _08025_ (
    .Y(_03250_),
    .A(\u_binner.phase[16] )
  );
  sg13g2_a22oi_1 _08026_ (
    .Y(_03251_),
    .A1(_03249_),
    .A2(_03246_),
    .B1(_03250_),
    .B2(_03227_)
  );
  sg13g2_a21oi_1 _08027_ (
    .Y(_03252_),
    .A1(_03248_),
    .A2(_01946_),
    .B1(_02004_)
  );
  sg13g2_xor2_1 _08028_ (
    .X(_03253_),
    .A(_01943_),
    .B(_03252_)
  );
  sg13g2_a22oi_1 _08029_ (
    .Y(_03254_),
    .A1(_03253_),
    .A2(_03246_),
    .B1(_01942_),
    .B2(_02217_)
  );
  sg13g2_xnor2_1 _08030_ (
    .Y(_03255_),
    .A(_01940_),
    .B(_02006_)
  );
  sg13g2_a22oi_1 _08031_ (
    .Y(_03256_),
    .A1(_03255_),
    .A2(_03246_),
    .B1(_02028_),
    .B2(_02217_)
  );
  sg13g2_a22oi_1 _08032_ (
    .Y(_03257_),
    .A1(_03246_),
    .A2(_02008_),
    .B1(_01936_),
    .B2(_02217_)
  );
  sg13g2_a21oi_1 _08033_ (
    .Y(_03258_),
    .A1(_02003_),
    .A2(_02014_),
    .B1(_02086_)
  );
  sg13g2_xnor2_1 _08034_ (
    .Y(_03259_),
    .A(_02012_),
    .B(_03258_)
  );
  sg13g2_a22oi_1 _08035_ (
    .Y(_03260_),
    .A1(_03259_),
    .A2(_03246_),
    .B1(_02025_),
    .B2(_02217_)
  );
  sg13g2_o21ai_1 _08036_ (
    .Y(_03261_),
    .A1(_02012_),
    .A2(_03258_),
    .B1(_02011_)
  );
  sg13g2_xor2_1 _08037_ (
    .X(_03262_),
    .A(_02010_),
    .B(_03261_)
  );
  sg13g2_a22oi_1 _08038_ (
    .Y(_03263_),
    .A1(_03262_),
    .A2(_02148_),
    .B1(_02023_),
    .B2(_02217_)
  );
  sg13g2_o21ai_1 _08039_ (
    .Y(_03264_),
    .A1(_02022_),
    .A2(_02090_),
    .B1(_02148_)
  );
  sg13g2_a21oi_1 _08040_ (
    .Y(_03265_),
    .A1(_02022_),
    .A2(_02090_),
    .B1(_03264_)
  );
  sg13g2_xnor2_1 _08041_ (
    .Y(_03266_),
    .A(_02021_),
    .B(_03265_)
  );
  sg13g2_xnor2_1 _08042_ (
    .Y(_03267_),
    .A(_01935_),
    .B(_02092_)
  );
  sg13g2_a22oi_1 _08043_ (
    .Y(_03268_),
    .A1(_03267_),
    .A2(_02148_),
    .B1(_02093_),
    .B2(_03132_)
  );
  sg13g2_inv_1 _08044_ (
    .Y(_03269_),
    .A(\u_loop.freq_next[0] )
  );
  sg13g2_buf_1 _08045_ (
    .X(_03270_),
    .A(_02660_)
  );
  sg13g2_buf_1 _08046_ (
    .X(_03271_),
    .A(_03270_)
  );
  sg13g2_buf_2 _08047_ (
    .X(_03272_),
    .A(_03271_)
  );
  sg13g2_o21ai_1 _08048_ (
    .Y(_03273_),
    .A1(\u_loop.proportional[21] ),
    .A2(\u_loop.integral[21] ),
    .B1(_02661_)
  );
  sg13g2_xnor2_1 _08049_ (
    .Y(_03274_),
    .A(_03273_),
    .B(_02717_)
  );
  sg13g2_nand3_1 _08050_ (
    .Y(_03275_),
    .A(_02753_),
    .B(_02755_),
    .C(_02757_)
  );
  sg13g2_a21oi_1 _08051_ (
    .Y(_03276_),
    .A1(\u_loop.proportional[7] ),
    .A2(\u_loop.integral[7] ),
    .B1(_02673_)
  );
  sg13g2_xor2_1 _08052_ (
    .X(_03277_),
    .A(_03276_),
    .B(_02687_)
  );
  sg13g2_nor2_1 _08053_ (
    .Y(_03278_),
    .A(_03275_),
    .B(_03277_)
  );
  sg13g2_a21oi_1 _08054_ (
    .Y(_03279_),
    .A1(\u_loop.proportional[8] ),
    .A2(\u_loop.integral[8] ),
    .B1(_02671_)
  );
  sg13g2_xnor2_1 _08055_ (
    .Y(_03280_),
    .A(_03279_),
    .B(_02689_)
  );
  sg13g2_nand2_1 _08056_ (
    .Y(_03281_),
    .A(_03278_),
    .B(_03280_)
  );
  sg13g2_a21oi_1 _08057_ (
    .Y(_03282_),
    .A1(\u_loop.integral[9] ),
    .A2(\u_loop.proportional[9] ),
    .B1(_02692_)
  );
  sg13g2_xnor2_1 _08058_ (
    .Y(_03283_),
    .A(_03282_),
    .B(_02690_)
  );
  sg13g2_nor2_1 _08059_ (
    .Y(_03284_),
    .A(_03281_),
    .B(_03283_)
  );
  sg13g2_a21oi_1 _08060_ (
    .Y(_03285_),
    .A1(\u_loop.proportional[10] ),
    .A2(\u_loop.integral[10] ),
    .B1(_02670_)
  );
  sg13g2_xnor2_1 _08061_ (
    .Y(_03286_),
    .A(_03285_),
    .B(_02693_)
  );
  sg13g2_nand2_1 _08062_ (
    .Y(_03287_),
    .A(_03284_),
    .B(_03286_)
  );
  sg13g2_nor2b_1 _08063_ (
    .Y(_03288_),
    .A(_02669_),
    .B_N(_02696_)
  );
  sg13g2_xor2_1 _08064_ (
    .X(_03289_),
    .A(_02695_),
    .B(_03288_)
  );
  sg13g2_nor2_1 _08065_ (
    .Y(_03290_),
    .A(_03287_),
    .B(_03289_)
  );
  sg13g2_a21oi_1 _08066_ (
    .Y(_03291_),
    .A1(\u_loop.integral[12] ),
    .A2(\u_loop.proportional[12] ),
    .B1(_02699_)
  );
  sg13g2_xor2_1 _08067_ (
    .X(_03292_),
    .A(_03291_),
    .B(_02697_)
  );
  sg13g2_nand2_1 _08068_ (
    .Y(_03293_),
    .A(_03290_),
    .B(_03292_)
  );
  sg13g2_a21oi_1 _08069_ (
    .Y(_03294_),
    .A1(\u_loop.proportional[13] ),
    .A2(\u_loop.integral[13] ),
    .B1(_02668_)
  );
  sg13g2_xor2_1 _08070_ (
    .X(_03295_),
    .A(_03294_),
    .B(_02700_)
  );
  sg13g2_nor2_1 _08071_ (
    .Y(_03296_),
    .A(_03293_),
    .B(_03295_)
  );
  sg13g2_a21oi_1 _08072_ (
    .Y(_03297_),
    .A1(\u_loop.integral[14] ),
    .A2(\u_loop.proportional[14] ),
    .B1(_02667_)
  );
  sg13g2_xnor2_1 _08073_ (
    .Y(_03298_),
    .A(_03297_),
    .B(_02702_)
  );
  sg13g2_nand2_1 _08074_ (
    .Y(_03299_),
    .A(_03296_),
    .B(_03298_)
  );
  sg13g2_nor2b_1 _08075_ (
    .Y(_03300_),
    .A(_02706_),
    .B_N(_02705_)
  );
  sg13g2_xnor2_1 _08076_ (
    .Y(_03301_),
    .A(_02704_),
    .B(_03300_)
  );
  sg13g2_nor2_1 _08077_ (
    .Y(_03302_),
    .A(_03299_),
    .B(_03301_)
  );
  sg13g2_a21oi_1 _08078_ (
    .Y(_03303_),
    .A1(\u_loop.proportional[16] ),
    .A2(\u_loop.integral[16] ),
    .B1(_02666_)
  );
  sg13g2_xnor2_1 _08079_ (
    .Y(_03304_),
    .A(_03303_),
    .B(_02707_)
  );
  sg13g2_nand2_1 _08080_ (
    .Y(_03305_),
    .A(_03302_),
    .B(_03304_)
  );
  sg13g2_a21oi_1 _08081_ (
    .Y(_03306_),
    .A1(\u_loop.proportional[17] ),
    .A2(\u_loop.integral[17] ),
    .B1(_02665_)
  );
  sg13g2_xor2_1 _08082_ (
    .X(_03307_),
    .A(_03306_),
    .B(_02709_)
  );
  sg13g2_nor2_1 _08083_ (
    .Y(_03308_),
    .A(_03305_),
    .B(_03307_)
  );
  sg13g2_a21oi_1 _08084_ (
    .Y(_03309_),
    .A1(\u_loop.proportional[18] ),
    .A2(\u_loop.integral[18] ),
    .B1(_02664_)
  );
  sg13g2_xnor2_1 _08085_ (
    .Y(_03310_),
    .A(_03309_),
    .B(_02711_)
  );
  sg13g2_nand2_1 _08086_ (
    .Y(_03311_),
    .A(_03308_),
    .B(_03310_)
  );
  sg13g2_a21oi_1 _08087_ (
    .Y(_03312_),
    .A1(\u_loop.proportional[19] ),
    .A2(\u_loop.integral[19] ),
    .B1(_02663_)
  );
  sg13g2_xor2_1 _08088_ (
    .X(_03313_),
    .A(_03312_),
    .B(_02713_)
  );
  sg13g2_nor2_1 _08089_ (
    .Y(_03314_),
    .A(_03311_),
    .B(_03313_)
  );
  sg13g2_a21oi_1 _08090_ (
    .Y(_03315_),
    .A1(\u_loop.proportional[20] ),
    .A2(\u_loop.integral[20] ),
    .B1(_02662_)
  );
  sg13g2_xnor2_1 _08091_ (
    .Y(_03316_),
    .A(_03315_),
    .B(_02715_)
  );
  sg13g2_nand2_1 _08092_ (
    .Y(_03317_),
    .A(_03316_),
    .B(_03314_)
  );
  sg13g2_nand2_1 _08093_ (
    .Y(_03318_),
    .A(_03274_),
    .B(_03317_)
  );
  sg13g2_a21o_1 _08094_ (
    .X(_03319_),
    .A1(_02719_),
    .A2(_03318_),
    .B1(_02660_)
  );
  sg13g2_inv_1 _08095_ (
    .Y(_03320_),
    .A(_03319_)
  );
  sg13g2_a21o_1 _08096_ (
    .X(_03321_),
    .A1(\u_loop.integral[0] ),
    .A2(\u_loop.proportional[0] ),
    .B1(_02744_)
  );
  sg13g2_o21ai_1 _08097_ (
    .Y(_03322_),
    .A1(_03317_),
    .A2(_03274_),
    .B1(_02720_)
  );
  sg13g2_or2_1 _08098_ (
    .X(_03323_),
    .A(_03318_),
    .B(_03322_)
  );
  sg13g2_inv_1 _08099_ (
    .Y(_03324_),
    .A(_03323_)
  );
  sg13g2_a221oi_1 _08100_ (
    .Y(_03325_),
    .A1(_03269_),
    .A2(_02660_),
    .B1(_03320_),
    .B2(_03321_),
    .C1(_03324_)
  );
  sg13g2_inv_1 _08101_ (
    .Y(_03326_),
    .A(\u_loop.freq_next[1] )
  );
  sg13g2_xnor2_1 _08102_ (
    .Y(_03327_),
    .A(_02744_),
    .B(_02743_)
  );
  sg13g2_a221oi_1 _08103_ (
    .Y(_03328_),
    .A1(_03326_),
    .A2(_02660_),
    .B1(_03320_),
    .B2(_03327_),
    .C1(_03324_)
  );
  sg13g2_o21ai_1 _08104_ (
    .Y(_03329_),
    .A1(_02746_),
    .A2(_02742_),
    .B1(_02747_)
  );
  sg13g2_a221oi_1 _08105_ (
    .Y(_03330_),
    .A1(_02660_),
    .A2(_03177_),
    .B1(_03320_),
    .B2(_03329_),
    .C1(_03324_)
  );
  sg13g2_inv_1 _08106_ (
    .Y(_03331_),
    .A(\u_loop.freq_next[3] )
  );
  sg13g2_xor2_1 _08107_ (
    .X(_03332_),
    .A(_02749_),
    .B(_02747_)
  );
  sg13g2_a221oi_1 _08108_ (
    .Y(_03333_),
    .A1(_03331_),
    .A2(_02660_),
    .B1(_03320_),
    .B2(_03332_),
    .C1(_03324_)
  );
  sg13g2_a21o_1 _08109_ (
    .X(_03334_),
    .A1(_02750_),
    .A2(_02752_),
    .B1(_02753_)
  );
  sg13g2_inv_1 _08110_ (
    .Y(_03335_),
    .A(_03323_)
  );
  sg13g2_a221oi_1 _08111_ (
    .Y(_03336_),
    .A1(_03320_),
    .A2(_03334_),
    .B1(_03181_),
    .B2(_02660_),
    .C1(_03335_)
  );
  sg13g2_inv_1 _08112_ (
    .Y(_03337_),
    .A(\u_loop.freq_next[5] )
  );
  sg13g2_inv_1 _08113_ (
    .Y(_03338_),
    .A(_03319_)
  );
  sg13g2_xnor2_1 _08114_ (
    .Y(_03339_),
    .A(_02753_),
    .B(_02755_)
  );
  sg13g2_a221oi_1 _08115_ (
    .Y(_03340_),
    .A1(_03338_),
    .A2(_03339_),
    .B1(_03337_),
    .B2(_03272_),
    .C1(_03324_)
  );
  sg13g2_nand2b_1 _08116_ (
    .Y(_03341_),
    .A_N(_02758_),
    .B(_03275_)
  );
  sg13g2_a221oi_1 _08117_ (
    .Y(_03342_),
    .A1(_03183_),
    .A2(_03272_),
    .B1(_03338_),
    .B2(_03341_),
    .C1(_03335_)
  );
  sg13g2_inv_1 _08118_ (
    .Y(_03343_),
    .A(\u_loop.freq_next[7] )
  );
  sg13g2_a21o_1 _08119_ (
    .X(_03344_),
    .A1(_03277_),
    .A2(_03275_),
    .B1(_03278_)
  );
  sg13g2_a221oi_1 _08120_ (
    .Y(_03345_),
    .A1(_03343_),
    .A2(_03272_),
    .B1(_03338_),
    .B2(_03344_),
    .C1(_03335_)
  );
  sg13g2_buf_2 _08121_ (
    .X(_03346_),
    .A(_03271_)
  );
  sg13g2_xnor2_1 _08122_ (
    .Y(_03347_),
    .A(_03278_),
    .B(_03280_)
  );
  sg13g2_inv_1 _08123_ (
    .Y(_03348_),
    .A(_03323_)
  );
  sg13g2_a221oi_1 _08124_ (
    .Y(_03349_),
    .A1(_03185_),
    .A2(_03272_),
    .B1(_03338_),
    .B2(_03347_),
    .C1(_03348_)
  );
  sg13g2_inv_1 _08125_ (
    .Y(_03350_),
    .A(_03319_)
  );
  sg13g2_a21o_1 _08126_ (
    .X(_03351_),
    .A1(_03281_),
    .A2(_03283_),
    .B1(_03284_)
  );
  sg13g2_inv_1 _08127_ (
    .Y(_03352_),
    .A(\u_loop.freq_next[9] )
  );
  sg13g2_a221oi_1 _08128_ (
    .Y(_03353_),
    .A1(_03352_),
    .A2(_03346_),
    .B1(_03350_),
    .B2(_03351_),
    .C1(_03335_)
  );
  sg13g2_o21ai_1 _08129_ (
    .Y(_03354_),
    .A1(_03284_),
    .A2(_03286_),
    .B1(_03287_)
  );
  sg13g2_a221oi_1 _08130_ (
    .Y(_03355_),
    .A1(_03346_),
    .A2(_03187_),
    .B1(_03350_),
    .B2(_03354_),
    .C1(_03348_)
  );
  sg13g2_a21o_1 _08131_ (
    .X(_03356_),
    .A1(_03287_),
    .A2(_03289_),
    .B1(_03290_)
  );
  sg13g2_inv_1 _08132_ (
    .Y(_03357_),
    .A(\u_loop.freq_next[11] )
  );
  sg13g2_a221oi_1 _08133_ (
    .Y(_03358_),
    .A1(_03346_),
    .A2(_03357_),
    .B1(_03350_),
    .B2(_03356_),
    .C1(_03348_)
  );
  sg13g2_o21ai_1 _08134_ (
    .Y(_03359_),
    .A1(_03290_),
    .A2(_03292_),
    .B1(_03293_)
  );
  sg13g2_a221oi_1 _08135_ (
    .Y(_03360_),
    .A1(_03346_),
    .A2(_03189_),
    .B1(_03350_),
    .B2(_03359_),
    .C1(_03348_)
  );
  sg13g2_inv_1 _08136_ (
    .Y(_03361_),
    .A(\u_loop.freq_next[13] )
  );
  sg13g2_a21o_1 _08137_ (
    .X(_03362_),
    .A1(_03295_),
    .A2(_03293_),
    .B1(_03296_)
  );
  sg13g2_a221oi_1 _08138_ (
    .Y(_03363_),
    .A1(_03346_),
    .A2(_03361_),
    .B1(_03350_),
    .B2(_03362_),
    .C1(_03348_)
  );
  sg13g2_o21ai_1 _08139_ (
    .Y(_03364_),
    .A1(_03296_),
    .A2(_03298_),
    .B1(_03299_)
  );
  sg13g2_a221oi_1 _08140_ (
    .Y(_03365_),
    .A1(_03346_),
    .A2(_03191_),
    .B1(_03350_),
    .B2(_03364_),
    .C1(_03348_)
  );
  sg13g2_inv_1 _08141_ (
    .Y(_03366_),
    .A(\u_loop.freq_next[15] )
  );
  sg13g2_a21o_1 _08142_ (
    .X(_03367_),
    .A1(_03301_),
    .A2(_03299_),
    .B1(_03302_)
  );
  sg13g2_a221oi_1 _08143_ (
    .Y(_03368_),
    .A1(_03346_),
    .A2(_03366_),
    .B1(_03350_),
    .B2(_03367_),
    .C1(_03335_)
  );
  sg13g2_o21ai_1 _08144_ (
    .Y(_03369_),
    .A1(_03304_),
    .A2(_03302_),
    .B1(_03305_)
  );
  sg13g2_a221oi_1 _08145_ (
    .Y(_03370_),
    .A1(_03272_),
    .A2(_03193_),
    .B1(_03338_),
    .B2(_03369_),
    .C1(_03335_)
  );
  sg13g2_inv_1 _08146_ (
    .Y(_03371_),
    .A(\u_loop.freq_next[17] )
  );
  sg13g2_a21o_1 _08147_ (
    .X(_03372_),
    .A1(_03305_),
    .A2(_03307_),
    .B1(_03308_)
  );
  sg13g2_a221oi_1 _08148_ (
    .Y(_03373_),
    .A1(_03272_),
    .A2(_03371_),
    .B1(_03338_),
    .B2(_03372_),
    .C1(_03324_)
  );
  sg13g2_o21ai_1 _08149_ (
    .Y(_03374_),
    .A1(_03308_),
    .A2(_03310_),
    .B1(_03311_)
  );
  sg13g2_a221oi_1 _08150_ (
    .Y(_03375_),
    .A1(_03272_),
    .A2(_03195_),
    .B1(_03338_),
    .B2(_03374_),
    .C1(_03335_)
  );
  sg13g2_inv_1 _08151_ (
    .Y(_03376_),
    .A(\u_loop.freq_next[19] )
  );
  sg13g2_a21o_1 _08152_ (
    .X(_03377_),
    .A1(_03313_),
    .A2(_03311_),
    .B1(_03314_)
  );
  sg13g2_a221oi_1 _08153_ (
    .Y(_03378_),
    .A1(_03270_),
    .A2(_03376_),
    .B1(_03320_),
    .B2(_03377_),
    .C1(_03324_)
  );
  sg13g2_o21ai_1 _08154_ (
    .Y(_03379_),
    .A1(_03314_),
    .A2(_03316_),
    .B1(_03317_)
  );
  sg13g2_o21ai_1 _08155_ (
    .Y(_03380_),
    .A1(\u_loop.freq_next[20] ),
    .A2(\u_loop.filter_second ),
    .B1(_03323_)
  );
  sg13g2_a21oi_1 _08156_ (
    .Y(_03381_),
    .A1(_03320_),
    .A2(_03379_),
    .B1(_03380_)
  );
  sg13g2_o21ai_1 _08157_ (
    .Y(_03382_),
    .A1(\u_loop.filter_second ),
    .A2(_03199_),
    .B1(_03322_)
  );
  sg13g2_o21ai_1 _08158_ (
    .Y(_03383_),
    .A1(\u_loop.filter_second ),
    .A2(_03201_),
    .B1(_03322_)
  );
  sg13g2_o21ai_1 _08159_ (
    .Y(_03384_),
    .A1(\u_loop.filter_second ),
    .A2(_03203_),
    .B1(_03322_)
  );
  sg13g2_inv_1 _08160_ (
    .Y(_03385_),
    .A(_00022_)
  );
  sg13g2_nor2_1 _08161_ (
    .Y(_03386_),
    .A(_03385_),
    .B(\u_settings.ki[0] )
  );
  sg13g2_inv_1 _08162_ (
    .Y(_03387_),
    .A(\u_settings.ki[0] )
  );
  sg13g2_inv_1 _08163_ (
    .Y(_03388_),
    .A(_03387_)
  );
  sg13g2_a22oi_1 _08164_ (
    .Y(_03389_),
    .A1(\u_loop.error[4] ),
    .A2(_03387_),
    .B1(\u_loop.error[5] ),
    .B2(_03388_)
  );
  sg13g2_a21o_1 _08165_ (
    .X(_03390_),
    .A1(\u_settings.ki[0] ),
    .A2(_03385_),
    .B1(_03386_)
  );
  sg13g2_inv_1 _08166_ (
    .Y(_03391_),
    .A(_03390_)
  );
  sg13g2_inv_1 _08167_ (
    .Y(_03392_),
    .A(\u_loop.error[7] )
  );
  sg13g2_inv_1 _08168_ (
    .Y(_03393_),
    .A(_03392_)
  );
  sg13g2_a22oi_1 _08169_ (
    .Y(_03394_),
    .A1(_03387_),
    .A2(\u_loop.error[6] ),
    .B1(_03393_),
    .B2(_03388_)
  );
  sg13g2_inv_1 _08170_ (
    .Y(_03395_),
    .A(_03391_)
  );
  sg13g2_or2_1 _08171_ (
    .X(_03396_),
    .A(_03394_),
    .B(_03395_)
  );
  sg13g2_o21ai_1 _08172_ (
    .Y(_03397_),
    .A1(_03389_),
    .A2(_03391_),
    .B1(_03396_)
  );
  sg13g2_nand2_1 _08173_ (
    .Y(_03398_),
    .A(_03386_),
    .B(_00023_)
  );
  sg13g2_or2_1 _08174_ (
    .X(_03399_),
    .A(_00023_),
    .B(_03386_)
  );
  sg13g2_and2_1 _08175_ (
    .X(_03400_),
    .A(_03398_),
    .B(_03399_)
  );
  sg13g2_inv_1 _08176_ (
    .Y(_03401_),
    .A(_03400_)
  );
  sg13g2_inv_1 _08177_ (
    .Y(_03402_),
    .A(_03401_)
  );
  sg13g2_inv_1 _08178_ (
    .Y(_03403_),
    .A(_03402_)
  );
  sg13g2_nor2_1 _08179_ (
    .Y(_03404_),
    .A(_03392_),
    .B(_03403_)
  );
  sg13g2_a21o_1 _08180_ (
    .X(_03405_),
    .A1(_03397_),
    .A2(_03403_),
    .B1(_03404_)
  );
  sg13g2_nand2_1 _08181_ (
    .Y(_03406_),
    .A(_03398_),
    .B(\u_settings.ki[3] )
  );
  sg13g2_inv_1 _08182_ (
    .Y(_03407_),
    .A(_03406_)
  );
  sg13g2_inv_1 _08183_ (
    .Y(_03408_),
    .A(_03407_)
  );
  sg13g2_inv_1 _08184_ (
    .Y(_03409_),
    .A(_03408_)
  );
  sg13g2_o21ai_1 _08185_ (
    .Y(_03410_),
    .A1(_03398_),
    .A2(\u_settings.ki[3] ),
    .B1(_03393_)
  );
  sg13g2_nor2_1 _08186_ (
    .Y(_03411_),
    .A(_03409_),
    .B(_03410_)
  );
  sg13g2_a21oi_1 _08187_ (
    .Y(_03412_),
    .A1(_03405_),
    .A2(_03409_),
    .B1(_03411_)
  );
  sg13g2_nor2b_1 _08188_ (
    .Y(_03413_),
    .A(_03412_),
    .B_N(\u_loop.integral[19] )
  );
  sg13g2_inv_1 _08189_ (
    .Y(_03414_),
    .A(_00023_)
  );
  sg13g2_nand2_1 _08190_ (
    .Y(_03415_),
    .A(\u_loop.error[0] ),
    .B(\u_settings.ki[0] )
  );
  sg13g2_nor2_1 _08191_ (
    .Y(_03416_),
    .A(_03415_),
    .B(_03390_)
  );
  sg13g2_or2_1 _08192_ (
    .X(_03417_),
    .A(\u_settings.ki[3] ),
    .B(_03398_)
  );
  sg13g2_and2_1 _08193_ (
    .X(_03418_),
    .A(_03406_),
    .B(_03417_)
  );
  sg13g2_nor4_1 _08194_ (
    .Y(_03419_),
    .A(_03415_),
    .B(_03414_),
    .C(\u_settings.ki[3] ),
    .D(_03385_)
  );
  sg13g2_nand2_1 _08195_ (
    .Y(_03420_),
    .A(_03419_),
    .B(\u_loop.integral[0] )
  );
  sg13g2_o21ai_1 _08196_ (
    .Y(_03421_),
    .A1(\u_loop.integral[0] ),
    .A2(_03419_),
    .B1(_03420_)
  );
  sg13g2_nand2b_1 _08197_ (
    .Y(_03422_),
    .A_N(_03410_),
    .B(\u_loop.integral[21] )
  );
  sg13g2_a22oi_1 _08198_ (
    .Y(_03423_),
    .A1(\u_loop.error[5] ),
    .A2(_03387_),
    .B1(\u_loop.error[6] ),
    .B2(_03388_)
  );
  sg13g2_nand2_1 _08199_ (
    .Y(_03424_),
    .A(_03391_),
    .B(_03393_)
  );
  sg13g2_o21ai_1 _08200_ (
    .Y(_03425_),
    .A1(_03423_),
    .A2(_03391_),
    .B1(_03424_)
  );
  sg13g2_a21oi_1 _08201_ (
    .Y(_03426_),
    .A1(_03425_),
    .A2(_03403_),
    .B1(_03404_)
  );
  sg13g2_inv_1 _08202_ (
    .Y(_03427_),
    .A(_03411_)
  );
  sg13g2_o21ai_1 _08203_ (
    .Y(_03428_),
    .A1(_03408_),
    .A2(_03426_),
    .B1(_03427_)
  );
  sg13g2_xor2_1 _08204_ (
    .X(_03429_),
    .A(\u_loop.integral[20] ),
    .B(_03428_)
  );
  sg13g2_o21ai_1 _08205_ (
    .Y(_03430_),
    .A1(_03394_),
    .A2(_03391_),
    .B1(_03424_)
  );
  sg13g2_a22oi_1 _08206_ (
    .Y(_03431_),
    .A1(_03387_),
    .A2(\u_loop.error[2] ),
    .B1(\u_settings.ki[0] ),
    .B2(\u_loop.error[3] )
  );
  sg13g2_or2_1 _08207_ (
    .X(_03432_),
    .A(_03390_),
    .B(_03389_)
  );
  sg13g2_o21ai_1 _08208_ (
    .Y(_03433_),
    .A1(_03431_),
    .A2(_03391_),
    .B1(_03432_)
  );
  sg13g2_a22oi_1 _08209_ (
    .Y(_03434_),
    .A1(_03430_),
    .A2(_03402_),
    .B1(_03403_),
    .B2(_03433_)
  );
  sg13g2_o21ai_1 _08210_ (
    .Y(_03435_),
    .A1(_03408_),
    .A2(_03434_),
    .B1(_03427_)
  );
  sg13g2_xor2_1 _08211_ (
    .X(_03436_),
    .A(\u_loop.integral[17] ),
    .B(_03435_)
  );
  sg13g2_a22oi_1 _08212_ (
    .Y(_03437_),
    .A1(\u_loop.error[3] ),
    .A2(_03387_),
    .B1(\u_loop.error[4] ),
    .B2(\u_settings.ki[0] )
  );
  sg13g2_a22oi_1 _08213_ (
    .Y(_03438_),
    .A1(_03387_),
    .A2(\u_loop.error[1] ),
    .B1(\u_settings.ki[0] ),
    .B2(\u_loop.error[2] )
  );
  sg13g2_nand2b_1 _08214_ (
    .Y(_03439_),
    .A_N(_03438_),
    .B(_03395_)
  );
  sg13g2_o21ai_1 _08215_ (
    .Y(_03440_),
    .A1(_03437_),
    .A2(_03395_),
    .B1(_03439_)
  );
  sg13g2_a22oi_1 _08216_ (
    .Y(_03441_),
    .A1(_03401_),
    .A2(_03440_),
    .B1(_03402_),
    .B2(_03425_)
  );
  sg13g2_o21ai_1 _08217_ (
    .Y(_03442_),
    .A1(_03408_),
    .A2(_03441_),
    .B1(_03427_)
  );
  sg13g2_nand2_1 _08218_ (
    .Y(_03443_),
    .A(_03442_),
    .B(\u_loop.integral[16] )
  );
  sg13g2_o21ai_1 _08219_ (
    .Y(_03444_),
    .A1(\u_loop.integral[16] ),
    .A2(_03442_),
    .B1(_03443_)
  );
  sg13g2_a22oi_1 _08220_ (
    .Y(_03445_),
    .A1(_03387_),
    .A2(\u_loop.error[0] ),
    .B1(\u_loop.error[1] ),
    .B2(\u_settings.ki[0] )
  );
  sg13g2_nand2b_1 _08221_ (
    .Y(_03446_),
    .A_N(_03445_),
    .B(_03390_)
  );
  sg13g2_o21ai_1 _08222_ (
    .Y(_03447_),
    .A1(_03431_),
    .A2(_03390_),
    .B1(_03446_)
  );
  sg13g2_a22oi_1 _08223_ (
    .Y(_03448_),
    .A1(_03403_),
    .A2(_03447_),
    .B1(_03402_),
    .B2(_03397_)
  );
  sg13g2_o21ai_1 _08224_ (
    .Y(_03449_),
    .A1(_03408_),
    .A2(_03448_),
    .B1(_03427_)
  );
  sg13g2_xor2_1 _08225_ (
    .X(_03450_),
    .A(\u_loop.integral[15] ),
    .B(_03449_)
  );
  sg13g2_or2_1 _08226_ (
    .X(_03451_),
    .A(_03415_),
    .B(_00022_)
  );
  sg13g2_o21ai_1 _08227_ (
    .Y(_03452_),
    .A1(_03438_),
    .A2(_03390_),
    .B1(_03451_)
  );
  sg13g2_or2_1 _08228_ (
    .X(_03453_),
    .A(_03423_),
    .B(_03395_)
  );
  sg13g2_o21ai_1 _08229_ (
    .Y(_03454_),
    .A1(_03391_),
    .A2(_03437_),
    .B1(_03453_)
  );
  sg13g2_a22oi_1 _08230_ (
    .Y(_03455_),
    .A1(_03401_),
    .A2(_03452_),
    .B1(_03402_),
    .B2(_03454_)
  );
  sg13g2_o21ai_1 _08231_ (
    .Y(_03456_),
    .A1(_03408_),
    .A2(_03455_),
    .B1(_03427_)
  );
  sg13g2_nand2_1 _08232_ (
    .Y(_03457_),
    .A(_03456_),
    .B(\u_loop.integral[14] )
  );
  sg13g2_o21ai_1 _08233_ (
    .Y(_03458_),
    .A1(\u_loop.integral[14] ),
    .A2(_03456_),
    .B1(_03457_)
  );
  sg13g2_inv_1 _08234_ (
    .Y(_03459_),
    .A(_03418_)
  );
  sg13g2_a21oi_1 _08235_ (
    .Y(_03460_),
    .A1(_03430_),
    .A2(_03403_),
    .B1(_03404_)
  );
  sg13g2_nor2_1 _08236_ (
    .Y(_03461_),
    .A(_03445_),
    .B(_03390_)
  );
  sg13g2_a22oi_1 _08237_ (
    .Y(_03462_),
    .A1(_03401_),
    .A2(_03461_),
    .B1(_03400_),
    .B2(_03433_)
  );
  sg13g2_nand2b_1 _08238_ (
    .Y(_03463_),
    .A_N(_03462_),
    .B(_03409_)
  );
  sg13g2_o21ai_1 _08239_ (
    .Y(_03464_),
    .A1(_03459_),
    .A2(_03460_),
    .B1(_03463_)
  );
  sg13g2_xor2_1 _08240_ (
    .X(_03465_),
    .A(\u_loop.integral[13] ),
    .B(_03464_)
  );
  sg13g2_and2_1 _08241_ (
    .X(_03466_),
    .A(_03447_),
    .B(_03400_)
  );
  sg13g2_a22oi_1 _08242_ (
    .Y(_03467_),
    .A1(_03466_),
    .A2(_03407_),
    .B1(_03418_),
    .B2(_03405_)
  );
  sg13g2_inv_1 _08243_ (
    .Y(_03468_),
    .A(_03467_)
  );
  sg13g2_and2_1 _08244_ (
    .X(_03469_),
    .A(_03461_),
    .B(_03400_)
  );
  sg13g2_inv_1 _08245_ (
    .Y(_03470_),
    .A(_03434_)
  );
  sg13g2_a22oi_1 _08246_ (
    .Y(_03471_),
    .A1(_03469_),
    .A2(_03409_),
    .B1(_03418_),
    .B2(_03470_)
  );
  sg13g2_inv_1 _08247_ (
    .Y(_03472_),
    .A(\u_loop.integral[9] )
  );
  sg13g2_nand3_1 _08248_ (
    .Y(_03473_),
    .A(_03416_),
    .B(_03407_),
    .C(_03402_)
  );
  sg13g2_o21ai_1 _08249_ (
    .Y(_03474_),
    .A1(_03459_),
    .A2(_03441_),
    .B1(_03473_)
  );
  sg13g2_xor2_1 _08250_ (
    .X(_03475_),
    .A(\u_loop.integral[8] ),
    .B(_03474_)
  );
  sg13g2_nor2_1 _08251_ (
    .Y(_03476_),
    .A(_03459_),
    .B(_03448_)
  );
  sg13g2_nor2_1 _08252_ (
    .Y(_03477_),
    .A(_03459_),
    .B(_03455_)
  );
  sg13g2_xor2_1 _08253_ (
    .X(_03478_),
    .A(\u_loop.integral[6] ),
    .B(_03477_)
  );
  sg13g2_nor2_1 _08254_ (
    .Y(_03479_),
    .A(_03459_),
    .B(_03462_)
  );
  sg13g2_xor2_1 _08255_ (
    .X(_03480_),
    .A(\u_loop.integral[5] ),
    .B(_03479_)
  );
  sg13g2_a22oi_1 _08256_ (
    .Y(_03481_),
    .A1(_03440_),
    .A2(_03402_),
    .B1(_03414_),
    .B2(_03416_)
  );
  sg13g2_nor2_1 _08257_ (
    .Y(_03482_),
    .A(_03481_),
    .B(_03409_)
  );
  sg13g2_nand2_1 _08258_ (
    .Y(_03483_),
    .A(_03466_),
    .B(_03418_)
  );
  sg13g2_xor2_1 _08259_ (
    .X(_03484_),
    .A(\u_loop.integral[3] ),
    .B(_03483_)
  );
  sg13g2_and2_1 _08260_ (
    .X(_03485_),
    .A(_03452_),
    .B(_03400_)
  );
  sg13g2_and2_1 _08261_ (
    .X(_03486_),
    .A(_03485_),
    .B(_03406_)
  );
  sg13g2_nand3_1 _08262_ (
    .Y(_03487_),
    .A(_03418_),
    .B(\u_loop.integral[1] ),
    .C(_03469_)
  );
  sg13g2_a21oi_1 _08263_ (
    .Y(_03488_),
    .A1(_03418_),
    .A2(_03469_),
    .B1(\u_loop.integral[1] )
  );
  sg13g2_a21oi_1 _08264_ (
    .Y(_03489_),
    .A1(_03487_),
    .A2(_03420_),
    .B1(_03488_)
  );
  sg13g2_xor2_1 _08265_ (
    .X(_03490_),
    .A(\u_loop.integral[2] ),
    .B(_03486_)
  );
  sg13g2_a22oi_1 _08266_ (
    .Y(_03491_),
    .A1(\u_loop.integral[2] ),
    .A2(_03486_),
    .B1(_03489_),
    .B2(_03490_)
  );
  sg13g2_nand2b_1 _08267_ (
    .Y(_03492_),
    .A_N(_03483_),
    .B(\u_loop.integral[3] )
  );
  sg13g2_o21ai_1 _08268_ (
    .Y(_03493_),
    .A1(_03484_),
    .A2(_03491_),
    .B1(_03492_)
  );
  sg13g2_o21ai_1 _08269_ (
    .Y(_03494_),
    .A1(\u_loop.integral[4] ),
    .A2(_03482_),
    .B1(_03493_)
  );
  sg13g2_nand2_1 _08270_ (
    .Y(_03495_),
    .A(\u_loop.integral[4] ),
    .B(_03482_)
  );
  sg13g2_nand2_1 _08271_ (
    .Y(_03496_),
    .A(_03494_),
    .B(_03495_)
  );
  sg13g2_a22oi_1 _08272_ (
    .Y(_03497_),
    .A1(_03479_),
    .A2(\u_loop.integral[5] ),
    .B1(_03480_),
    .B2(_03496_)
  );
  sg13g2_inv_1 _08273_ (
    .Y(_03498_),
    .A(_03497_)
  );
  sg13g2_a22oi_1 _08274_ (
    .Y(_03499_),
    .A1(_03477_),
    .A2(\u_loop.integral[6] ),
    .B1(_03478_),
    .B2(_03498_)
  );
  sg13g2_inv_1 _08275_ (
    .Y(_03500_),
    .A(_03499_)
  );
  sg13g2_o21ai_1 _08276_ (
    .Y(_03501_),
    .A1(\u_loop.integral[7] ),
    .A2(_03476_),
    .B1(_03500_)
  );
  sg13g2_nand2_1 _08277_ (
    .Y(_03502_),
    .A(\u_loop.integral[7] ),
    .B(_03476_)
  );
  sg13g2_nand2_1 _08278_ (
    .Y(_03503_),
    .A(_03501_),
    .B(_03502_)
  );
  sg13g2_a22oi_1 _08279_ (
    .Y(_03504_),
    .A1(\u_loop.integral[8] ),
    .A2(_03474_),
    .B1(_03475_),
    .B2(_03503_)
  );
  sg13g2_o21ai_1 _08280_ (
    .Y(_03505_),
    .A1(_03471_),
    .A2(_03472_),
    .B1(_03504_)
  );
  sg13g2_nand2_1 _08281_ (
    .Y(_03506_),
    .A(_03472_),
    .B(_03471_)
  );
  sg13g2_and2_1 _08282_ (
    .X(_03507_),
    .A(_03505_),
    .B(_03506_)
  );
  sg13g2_a21o_1 _08283_ (
    .X(_03508_),
    .A1(_03454_),
    .A2(_03403_),
    .B1(_03404_)
  );
  sg13g2_a22oi_1 _08284_ (
    .Y(_03509_),
    .A1(_03485_),
    .A2(_03409_),
    .B1(_03418_),
    .B2(_03508_)
  );
  sg13g2_xnor2_1 _08285_ (
    .Y(_03510_),
    .A(\u_loop.integral[10] ),
    .B(_03509_)
  );
  sg13g2_nor2b_1 _08286_ (
    .Y(_03511_),
    .A(_03509_),
    .B_N(\u_loop.integral[10] )
  );
  sg13g2_a21o_1 _08287_ (
    .X(_03512_),
    .A1(_03507_),
    .A2(_03510_),
    .B1(_03511_)
  );
  sg13g2_o21ai_1 _08288_ (
    .Y(_03513_),
    .A1(\u_loop.integral[11] ),
    .A2(_03468_),
    .B1(_03512_)
  );
  sg13g2_nand2_1 _08289_ (
    .Y(_03514_),
    .A(\u_loop.integral[11] ),
    .B(_03468_)
  );
  sg13g2_nand2_1 _08290_ (
    .Y(_03515_),
    .A(_03513_),
    .B(_03514_)
  );
  sg13g2_nor2_1 _08291_ (
    .Y(_03516_),
    .A(_03426_),
    .B(_03459_)
  );
  sg13g2_nor2_1 _08292_ (
    .Y(_03517_),
    .A(_03481_),
    .B(_03408_)
  );
  sg13g2_nor2_1 _08293_ (
    .Y(_03518_),
    .A(_03516_),
    .B(_03517_)
  );
  sg13g2_xnor2_1 _08294_ (
    .Y(_03519_),
    .A(\u_loop.integral[12] ),
    .B(_03518_)
  );
  sg13g2_nor2b_1 _08295_ (
    .Y(_03520_),
    .A(_03518_),
    .B_N(\u_loop.integral[12] )
  );
  sg13g2_a21o_1 _08296_ (
    .X(_03521_),
    .A1(_03515_),
    .A2(_03519_),
    .B1(_03520_)
  );
  sg13g2_a22oi_1 _08297_ (
    .Y(_03522_),
    .A1(\u_loop.integral[13] ),
    .A2(_03464_),
    .B1(_03465_),
    .B2(_03521_)
  );
  sg13g2_o21ai_1 _08298_ (
    .Y(_03523_),
    .A1(_03458_),
    .A2(_03522_),
    .B1(_03457_)
  );
  sg13g2_a22oi_1 _08299_ (
    .Y(_03524_),
    .A1(\u_loop.integral[15] ),
    .A2(_03449_),
    .B1(_03450_),
    .B2(_03523_)
  );
  sg13g2_o21ai_1 _08300_ (
    .Y(_03525_),
    .A1(_03444_),
    .A2(_03524_),
    .B1(_03443_)
  );
  sg13g2_a22oi_1 _08301_ (
    .Y(_03526_),
    .A1(\u_loop.integral[17] ),
    .A2(_03435_),
    .B1(_03436_),
    .B2(_03525_)
  );
  sg13g2_xnor2_1 _08302_ (
    .Y(_03527_),
    .A(\u_loop.integral[19] ),
    .B(_03412_)
  );
  sg13g2_nand2b_1 _08303_ (
    .Y(_03528_),
    .A_N(_03488_),
    .B(_03487_)
  );
  sg13g2_a21oi_1 _08304_ (
    .Y(_03529_),
    .A1(_03508_),
    .A2(_03409_),
    .B1(_03411_)
  );
  sg13g2_xor2_1 _08305_ (
    .X(_03530_),
    .A(\u_loop.integral[18] ),
    .B(_03529_)
  );
  sg13g2_nand2b_1 _08306_ (
    .Y(_03531_),
    .A_N(_03529_),
    .B(\u_loop.integral[18] )
  );
  sg13g2_o21ai_1 _08307_ (
    .Y(_03532_),
    .A1(_03530_),
    .A2(_03526_),
    .B1(_03531_)
  );
  sg13g2_a21o_1 _08308_ (
    .X(_03533_),
    .A1(_03532_),
    .A2(_03527_),
    .B1(_03413_)
  );
  sg13g2_and2_1 _08309_ (
    .X(_03534_),
    .A(\u_loop.integral[20] ),
    .B(_03428_)
  );
  sg13g2_a21o_1 _08310_ (
    .X(_03535_),
    .A1(_03533_),
    .A2(_03429_),
    .B1(_03534_)
  );
  sg13g2_or2_1 _08311_ (
    .X(_03536_),
    .A(_03422_),
    .B(_03535_)
  );
  sg13g2_inv_1 _08312_ (
    .Y(_03537_),
    .A(_03536_)
  );
  sg13g2_nor2b_1 _08313_ (
    .Y(_03538_),
    .A(\u_loop.integral[21] ),
    .B_N(_03410_)
  );
  sg13g2_and2_1 _08314_ (
    .X(_03539_),
    .A(_03535_),
    .B(_03538_)
  );
  sg13g2_inv_1 _08315_ (
    .Y(_03540_),
    .A(_03539_)
  );
  sg13g2_o21ai_1 _08316_ (
    .Y(_03541_),
    .A1(_03421_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08317_ (
    .Y(_03542_),
    .A(_03420_),
    .B(_03528_)
  );
  sg13g2_inv_1 _08318_ (
    .Y(_03543_),
    .A(_03536_)
  );
  sg13g2_inv_1 _08319_ (
    .Y(_03544_),
    .A(_03539_)
  );
  sg13g2_o21ai_1 _08320_ (
    .Y(_03545_),
    .A1(_03542_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_xnor2_1 _08321_ (
    .Y(_03546_),
    .A(_03489_),
    .B(_03490_)
  );
  sg13g2_inv_1 _08322_ (
    .Y(_03547_),
    .A(_03536_)
  );
  sg13g2_inv_1 _08323_ (
    .Y(_03548_),
    .A(_03539_)
  );
  sg13g2_o21ai_1 _08324_ (
    .Y(_03549_),
    .A1(_03546_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_xnor2_1 _08325_ (
    .Y(_03550_),
    .A(_03484_),
    .B(_03491_)
  );
  sg13g2_o21ai_1 _08326_ (
    .Y(_03551_),
    .A1(_03550_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_o21ai_1 _08327_ (
    .Y(_03552_),
    .A1(\u_loop.integral[4] ),
    .A2(_03482_),
    .B1(_03495_)
  );
  sg13g2_xor2_1 _08328_ (
    .X(_03553_),
    .A(_03552_),
    .B(_03493_)
  );
  sg13g2_o21ai_1 _08329_ (
    .Y(_03554_),
    .A1(_03553_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_xnor2_1 _08330_ (
    .Y(_03555_),
    .A(_03480_),
    .B(_03496_)
  );
  sg13g2_o21ai_1 _08331_ (
    .Y(_03556_),
    .A1(_03555_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_xnor2_1 _08332_ (
    .Y(_03557_),
    .A(_03478_),
    .B(_03498_)
  );
  sg13g2_o21ai_1 _08333_ (
    .Y(_03558_),
    .A1(_03557_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_o21ai_1 _08334_ (
    .Y(_03559_),
    .A1(\u_loop.integral[7] ),
    .A2(_03476_),
    .B1(_03502_)
  );
  sg13g2_xor2_1 _08335_ (
    .X(_03560_),
    .A(_03559_),
    .B(_03500_)
  );
  sg13g2_o21ai_1 _08336_ (
    .Y(_03561_),
    .A1(_03560_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_xnor2_1 _08337_ (
    .Y(_03562_),
    .A(_03475_),
    .B(_03503_)
  );
  sg13g2_o21ai_1 _08338_ (
    .Y(_03563_),
    .A1(_03562_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_o21ai_1 _08339_ (
    .Y(_03564_),
    .A1(_03472_),
    .A2(_03471_),
    .B1(_03506_)
  );
  sg13g2_xnor2_1 _08340_ (
    .Y(_03565_),
    .A(_03564_),
    .B(_03504_)
  );
  sg13g2_o21ai_1 _08341_ (
    .Y(_03566_),
    .A1(_03565_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_xnor2_1 _08342_ (
    .Y(_03567_),
    .A(_03510_),
    .B(_03507_)
  );
  sg13g2_o21ai_1 _08343_ (
    .Y(_03568_),
    .A1(_03567_),
    .A2(_03543_),
    .B1(_03544_)
  );
  sg13g2_o21ai_1 _08344_ (
    .Y(_03569_),
    .A1(\u_loop.integral[11] ),
    .A2(_03468_),
    .B1(_03514_)
  );
  sg13g2_xor2_1 _08345_ (
    .X(_03570_),
    .A(_03569_),
    .B(_03512_)
  );
  sg13g2_o21ai_1 _08346_ (
    .Y(_03571_),
    .A1(_03570_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08347_ (
    .Y(_03572_),
    .A(_03519_),
    .B(_03515_)
  );
  sg13g2_o21ai_1 _08348_ (
    .Y(_03573_),
    .A1(_03572_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08349_ (
    .Y(_03574_),
    .A(_03521_),
    .B(_03465_)
  );
  sg13g2_o21ai_1 _08350_ (
    .Y(_03575_),
    .A1(_03574_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_inv_1 _08351_ (
    .Y(_03576_),
    .A(_03522_)
  );
  sg13g2_xor2_1 _08352_ (
    .X(_03577_),
    .A(_03458_),
    .B(_03576_)
  );
  sg13g2_o21ai_1 _08353_ (
    .Y(_03578_),
    .A1(_03577_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08354_ (
    .Y(_03579_),
    .A(_03450_),
    .B(_03523_)
  );
  sg13g2_o21ai_1 _08355_ (
    .Y(_03580_),
    .A1(_03579_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08356_ (
    .Y(_03581_),
    .A(_03444_),
    .B(_03524_)
  );
  sg13g2_o21ai_1 _08357_ (
    .Y(_03582_),
    .A1(_03581_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_xnor2_1 _08358_ (
    .Y(_03583_),
    .A(_03525_),
    .B(_03436_)
  );
  sg13g2_o21ai_1 _08359_ (
    .Y(_03584_),
    .A1(_03583_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_xnor2_1 _08360_ (
    .Y(_03585_),
    .A(_03530_),
    .B(_03526_)
  );
  sg13g2_o21ai_1 _08361_ (
    .Y(_03586_),
    .A1(_03585_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_inv_1 _08362_ (
    .Y(_03587_),
    .A(_03533_)
  );
  sg13g2_or2_1 _08363_ (
    .X(_03588_),
    .A(_03532_),
    .B(_03527_)
  );
  sg13g2_o21ai_1 _08364_ (
    .Y(_03589_),
    .A1(_03413_),
    .A2(_03587_),
    .B1(_03588_)
  );
  sg13g2_o21ai_1 _08365_ (
    .Y(_03590_),
    .A1(_03589_),
    .A2(_03547_),
    .B1(_03548_)
  );
  sg13g2_xor2_1 _08366_ (
    .X(_03591_),
    .A(_03429_),
    .B(_03587_)
  );
  sg13g2_o21ai_1 _08367_ (
    .Y(_03592_),
    .A1(_03591_),
    .A2(_03537_),
    .B1(_03540_)
  );
  sg13g2_a21oi_1 _08368_ (
    .Y(_03593_),
    .A1(_03535_),
    .A2(_03422_),
    .B1(_03538_)
  );
  sg13g2_nand2_1 _08369_ (
    .Y(_03594_),
    .A(_00024_),
    .B(_00025_)
  );
  sg13g2_nor2_1 _08370_ (
    .Y(_03595_),
    .A(\u_settings.kp[2] ),
    .B(_03594_)
  );
  sg13g2_a21oi_1 _08371_ (
    .Y(_03596_),
    .A1(\u_settings.kp[2] ),
    .A2(_03594_),
    .B1(_03595_)
  );
  sg13g2_inv_1 _08372_ (
    .Y(_03597_),
    .A(_03596_)
  );
  sg13g2_inv_1 _08373_ (
    .Y(_03598_),
    .A(_00024_)
  );
  sg13g2_and3_1 _08374_ (
    .X(_03599_),
    .A(_03598_),
    .B(\u_loop.error[0] ),
    .C(_00025_)
  );
  sg13g2_nand2_1 _08375_ (
    .Y(_03600_),
    .A(_03596_),
    .B(_03599_)
  );
  sg13g2_nor2_1 _08376_ (
    .Y(_03601_),
    .A(_00026_),
    .B(_03595_)
  );
  sg13g2_a21oi_1 _08377_ (
    .Y(_03602_),
    .A1(_03595_),
    .A2(_00026_),
    .B1(_03601_)
  );
  sg13g2_inv_1 _08378_ (
    .Y(_03603_),
    .A(_03602_)
  );
  sg13g2_nor2_1 _08379_ (
    .Y(_03604_),
    .A(_03600_),
    .B(_03603_)
  );
  sg13g2_buf_2 _08380_ (
    .X(_03605_),
    .A(_03596_)
  );
  sg13g2_buf_1 _08381_ (
    .X(_03606_),
    .A(_03598_)
  );
  sg13g2_buf_1 _08382_ (
    .X(_03607_),
    .A(_00024_)
  );
  sg13g2_o21ai_1 _08383_ (
    .Y(_03608_),
    .A1(_00025_),
    .A2(_03607_),
    .B1(_03594_)
  );
  sg13g2_a22oi_1 _08384_ (
    .Y(_03609_),
    .A1(_03598_),
    .A2(\u_loop.error[1] ),
    .B1(\u_loop.error[0] ),
    .B2(_00024_)
  );
  sg13g2_nor2_1 _08385_ (
    .Y(_03610_),
    .A(_03608_),
    .B(_03609_)
  );
  sg13g2_nand2_1 _08386_ (
    .Y(_03611_),
    .A(_03605_),
    .B(_03610_)
  );
  sg13g2_inv_1 _08387_ (
    .Y(_03612_),
    .A(_03602_)
  );
  sg13g2_nor2_1 _08388_ (
    .Y(_03613_),
    .A(_03611_),
    .B(_03612_)
  );
  sg13g2_a22oi_1 _08389_ (
    .Y(_03614_),
    .A1(_03598_),
    .A2(\u_loop.error[2] ),
    .B1(\u_loop.error[1] ),
    .B2(_00024_)
  );
  sg13g2_inv_1 _08390_ (
    .Y(_03615_),
    .A(_00025_)
  );
  sg13g2_nand3_1 _08391_ (
    .Y(_03616_),
    .A(_03598_),
    .B(_03615_),
    .C(\u_loop.error[0] )
  );
  sg13g2_o21ai_1 _08392_ (
    .Y(_03617_),
    .A1(_03608_),
    .A2(_03614_),
    .B1(_03616_)
  );
  sg13g2_nand2_1 _08393_ (
    .Y(_03618_),
    .A(_03617_),
    .B(_03605_)
  );
  sg13g2_nor2_1 _08394_ (
    .Y(_03619_),
    .A(_03618_),
    .B(_03612_)
  );
  sg13g2_a22oi_1 _08395_ (
    .Y(_03620_),
    .A1(_03598_),
    .A2(\u_loop.error[3] ),
    .B1(\u_loop.error[2] ),
    .B2(_00024_)
  );
  sg13g2_inv_1 _08396_ (
    .Y(_03621_),
    .A(_03608_)
  );
  sg13g2_nand2b_1 _08397_ (
    .Y(_03622_),
    .A_N(_03620_),
    .B(_03621_)
  );
  sg13g2_o21ai_1 _08398_ (
    .Y(_03623_),
    .A1(_03621_),
    .A2(_03609_),
    .B1(_03622_)
  );
  sg13g2_and2_1 _08399_ (
    .X(_03624_),
    .A(_03623_),
    .B(_03605_)
  );
  sg13g2_and2_1 _08400_ (
    .X(_03625_),
    .A(_03624_),
    .B(_03602_)
  );
  sg13g2_a22oi_1 _08401_ (
    .Y(_03626_),
    .A1(_03598_),
    .A2(\u_loop.error[4] ),
    .B1(\u_loop.error[3] ),
    .B2(_00024_)
  );
  sg13g2_nand2b_1 _08402_ (
    .Y(_03627_),
    .A_N(_03626_),
    .B(_03608_)
  );
  sg13g2_nand2b_1 _08403_ (
    .Y(_03628_),
    .A_N(_03626_),
    .B(_03621_)
  );
  sg13g2_o21ai_1 _08404_ (
    .Y(_03629_),
    .A1(_03621_),
    .A2(_03614_),
    .B1(_03628_)
  );
  sg13g2_buf_1 _08405_ (
    .X(_03630_),
    .A(_03597_)
  );
  sg13g2_a22oi_1 _08406_ (
    .Y(_03631_),
    .A1(_03629_),
    .A2(_03605_),
    .B1(_03599_),
    .B2(_03630_)
  );
  sg13g2_nor2_1 _08407_ (
    .Y(_03632_),
    .A(_03603_),
    .B(_03631_)
  );
  sg13g2_a22oi_1 _08408_ (
    .Y(_03633_),
    .A1(_03606_),
    .A2(\u_loop.error[5] ),
    .B1(\u_loop.error[4] ),
    .B2(_03607_)
  );
  sg13g2_nand2b_1 _08409_ (
    .Y(_03634_),
    .A_N(_03620_),
    .B(_03608_)
  );
  sg13g2_o21ai_1 _08410_ (
    .Y(_03635_),
    .A1(_03633_),
    .A2(_03608_),
    .B1(_03634_)
  );
  sg13g2_a22oi_1 _08411_ (
    .Y(_03636_),
    .A1(_03635_),
    .A2(_03605_),
    .B1(_03610_),
    .B2(_03597_)
  );
  sg13g2_nor2_1 _08412_ (
    .Y(_03637_),
    .A(_03603_),
    .B(_03636_)
  );
  sg13g2_a22oi_1 _08413_ (
    .Y(_03638_),
    .A1(_03606_),
    .A2(\u_loop.error[6] ),
    .B1(\u_loop.error[5] ),
    .B2(_03607_)
  );
  sg13g2_o21ai_1 _08414_ (
    .Y(_03639_),
    .A1(_03608_),
    .A2(_03638_),
    .B1(_03627_)
  );
  sg13g2_a22oi_1 _08415_ (
    .Y(_03640_),
    .A1(_03639_),
    .A2(_03596_),
    .B1(_03597_),
    .B2(_03617_)
  );
  sg13g2_nor2_1 _08416_ (
    .Y(_03641_),
    .A(_03612_),
    .B(_03640_)
  );
  sg13g2_a22oi_1 _08417_ (
    .Y(_03642_),
    .A1(_03606_),
    .A2(_03393_),
    .B1(\u_loop.error[6] ),
    .B2(_03607_)
  );
  sg13g2_inv_1 _08418_ (
    .Y(_03643_),
    .A(_03642_)
  );
  sg13g2_nand2_1 _08419_ (
    .Y(_03644_),
    .A(_03643_),
    .B(_03621_)
  );
  sg13g2_o21ai_1 _08420_ (
    .Y(_03645_),
    .A1(_03621_),
    .A2(_03633_),
    .B1(_03644_)
  );
  sg13g2_a22oi_1 _08421_ (
    .Y(_03646_),
    .A1(_03645_),
    .A2(_03596_),
    .B1(_03597_),
    .B2(_03623_)
  );
  sg13g2_nor2_1 _08422_ (
    .Y(_03647_),
    .A(_03603_),
    .B(_03646_)
  );
  sg13g2_nand2_1 _08423_ (
    .Y(_03648_),
    .A(\u_loop.error[7] ),
    .B(_03621_)
  );
  sg13g2_o21ai_1 _08424_ (
    .Y(_03649_),
    .A1(_03621_),
    .A2(_03638_),
    .B1(_03648_)
  );
  sg13g2_a22oi_1 _08425_ (
    .Y(_03650_),
    .A1(_03649_),
    .A2(_03605_),
    .B1(_03630_),
    .B2(_03629_)
  );
  sg13g2_nand2b_1 _08426_ (
    .Y(_03651_),
    .A_N(_03600_),
    .B(_03601_)
  );
  sg13g2_o21ai_1 _08427_ (
    .Y(_03652_),
    .A1(_03603_),
    .A2(_03650_),
    .B1(_03651_)
  );
  sg13g2_a22oi_1 _08428_ (
    .Y(_03653_),
    .A1(\u_loop.error[7] ),
    .A2(_03594_),
    .B1(_00025_),
    .B2(_03643_)
  );
  sg13g2_inv_1 _08429_ (
    .Y(_03654_),
    .A(_03653_)
  );
  sg13g2_a22oi_1 _08430_ (
    .Y(_03655_),
    .A1(_03654_),
    .A2(_03605_),
    .B1(_03630_),
    .B2(_03635_)
  );
  sg13g2_nand2b_1 _08431_ (
    .Y(_03656_),
    .A_N(_03611_),
    .B(_03601_)
  );
  sg13g2_o21ai_1 _08432_ (
    .Y(_03657_),
    .A1(_03612_),
    .A2(_03655_),
    .B1(_03656_)
  );
  sg13g2_a22oi_1 _08433_ (
    .Y(_03658_),
    .A1(_03639_),
    .A2(_03597_),
    .B1(\u_loop.error[7] ),
    .B2(_03605_)
  );
  sg13g2_nand2b_1 _08434_ (
    .Y(_03659_),
    .A_N(_03618_),
    .B(_03601_)
  );
  sg13g2_o21ai_1 _08435_ (
    .Y(_03660_),
    .A1(_03612_),
    .A2(_03658_),
    .B1(_03659_)
  );
  sg13g2_a22oi_1 _08436_ (
    .Y(_03661_),
    .A1(_03597_),
    .A2(_03645_),
    .B1(\u_loop.error[7] ),
    .B2(_03596_)
  );
  sg13g2_nand3_1 _08437_ (
    .Y(_03662_),
    .A(_03623_),
    .B(_03596_),
    .C(_03601_)
  );
  sg13g2_o21ai_1 _08438_ (
    .Y(_03663_),
    .A1(_03661_),
    .A2(_03603_),
    .B1(_03662_)
  );
  sg13g2_inv_1 _08439_ (
    .Y(_03664_),
    .A(_03601_)
  );
  sg13g2_a22oi_1 _08440_ (
    .Y(_03665_),
    .A1(_03649_),
    .A2(_03597_),
    .B1(\u_loop.error[7] ),
    .B2(_03596_)
  );
  sg13g2_nand2b_1 _08441_ (
    .Y(_03666_),
    .A_N(_03665_),
    .B(_03602_)
  );
  sg13g2_o21ai_1 _08442_ (
    .Y(_03667_),
    .A1(_03664_),
    .A2(_03631_),
    .B1(_03666_)
  );
  sg13g2_nand2_1 _08443_ (
    .Y(_03668_),
    .A(_03654_),
    .B(_03630_)
  );
  sg13g2_o21ai_1 _08444_ (
    .Y(_03669_),
    .A1(_03392_),
    .A2(_03595_),
    .B1(_03668_)
  );
  sg13g2_nand2_1 _08445_ (
    .Y(_03670_),
    .A(_03602_),
    .B(_03669_)
  );
  sg13g2_o21ai_1 _08446_ (
    .Y(_03671_),
    .A1(_03664_),
    .A2(_03636_),
    .B1(_03670_)
  );
  sg13g2_inv_1 _08447_ (
    .Y(_03672_),
    .A(_03601_)
  );
  sg13g2_a21oi_1 _08448_ (
    .Y(_03673_),
    .A1(_03595_),
    .A2(_00026_),
    .B1(_03392_)
  );
  sg13g2_nand2_1 _08449_ (
    .Y(_03674_),
    .A(_03672_),
    .B(_03673_)
  );
  sg13g2_o21ai_1 _08450_ (
    .Y(_03675_),
    .A1(_03664_),
    .A2(_03640_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08451_ (
    .Y(_03676_),
    .A1(_03664_),
    .A2(_03646_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08452_ (
    .Y(_03677_),
    .A1(_03664_),
    .A2(_03650_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08453_ (
    .Y(_03678_),
    .A1(_03672_),
    .A2(_03655_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08454_ (
    .Y(_03679_),
    .A1(_03672_),
    .A2(_03658_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08455_ (
    .Y(_03680_),
    .A1(_03672_),
    .A2(_03661_),
    .B1(_03674_)
  );
  sg13g2_o21ai_1 _08456_ (
    .Y(_03681_),
    .A1(_03672_),
    .A2(_03665_),
    .B1(_03674_)
  );
  sg13g2_buf_2 _08457_ (
    .X(_03682_),
    .A(_00178_)
  );
  sg13g2_nand2_1 _08458_ (
    .Y(_03683_),
    .A(\u_loop.high_sum_q[0] ),
    .B(\u_loop.low_sum_q[0] )
  );
  sg13g2_o21ai_1 _08459_ (
    .Y(_03684_),
    .A1(\u_loop.high_sum_q[0] ),
    .A2(\u_loop.low_sum_q[0] ),
    .B1(_03683_)
  );
  sg13g2_buf_2 _08460_ (
    .X(_03685_),
    .A(_00178_)
  );
  sg13g2_nand2_1 _08461_ (
    .Y(_03686_),
    .A(_03685_),
    .B(\u_loop.error[0] )
  );
  sg13g2_o21ai_1 _08462_ (
    .Y(_03687_),
    .A1(_03685_),
    .A2(_03684_),
    .B1(_03686_)
  );
  sg13g2_xnor2_1 _08463_ (
    .Y(_03688_),
    .A(\u_loop.low_sum_q[1] ),
    .B(\u_loop.high_sum_q[1] )
  );
  sg13g2_nor2_1 _08464_ (
    .Y(_03689_),
    .A(_03688_),
    .B(_03683_)
  );
  sg13g2_xor2_1 _08465_ (
    .X(_03690_),
    .A(_03683_),
    .B(_03688_)
  );
  sg13g2_a22oi_1 _08466_ (
    .Y(_03691_),
    .A1(\u_loop.decision_valid ),
    .A2(_03690_),
    .B1(\u_loop.error[1] ),
    .B2(_03682_)
  );
  sg13g2_inv_1 _08467_ (
    .Y(_03692_),
    .A(_03691_)
  );
  sg13g2_nand2_1 _08468_ (
    .Y(_03693_),
    .A(\u_loop.high_sum_q[2] ),
    .B(\u_loop.low_sum_q[2] )
  );
  sg13g2_o21ai_1 _08469_ (
    .Y(_03694_),
    .A1(\u_loop.high_sum_q[2] ),
    .A2(\u_loop.low_sum_q[2] ),
    .B1(_03693_)
  );
  sg13g2_a21oi_1 _08470_ (
    .Y(_03695_),
    .A1(\u_loop.high_sum_q[1] ),
    .A2(\u_loop.low_sum_q[1] ),
    .B1(_03689_)
  );
  sg13g2_xnor2_1 _08471_ (
    .Y(_03696_),
    .A(_03694_),
    .B(_03695_)
  );
  sg13g2_nand2_1 _08472_ (
    .Y(_03697_),
    .A(_03682_),
    .B(\u_loop.error[2] )
  );
  sg13g2_o21ai_1 _08473_ (
    .Y(_03698_),
    .A1(_03682_),
    .A2(_03696_),
    .B1(_03697_)
  );
  sg13g2_nand2_1 _08474_ (
    .Y(_03699_),
    .A(\u_loop.high_sum_q[3] ),
    .B(\u_loop.low_sum_q[3] )
  );
  sg13g2_o21ai_1 _08475_ (
    .Y(_03700_),
    .A1(\u_loop.high_sum_q[3] ),
    .A2(\u_loop.low_sum_q[3] ),
    .B1(_03699_)
  );
  sg13g2_o21ai_1 _08476_ (
    .Y(_03701_),
    .A1(_03694_),
    .A2(_03695_),
    .B1(_03693_)
  );
  sg13g2_xor2_1 _08477_ (
    .X(_03702_),
    .A(_03700_),
    .B(_03701_)
  );
  sg13g2_nand2_1 _08478_ (
    .Y(_03703_),
    .A(_03685_),
    .B(\u_loop.error[3] )
  );
  sg13g2_o21ai_1 _08479_ (
    .Y(_03704_),
    .A1(_03682_),
    .A2(_03702_),
    .B1(_03703_)
  );
  sg13g2_inv_1 _08480_ (
    .Y(_03705_),
    .A(_03701_)
  );
  sg13g2_o21ai_1 _08481_ (
    .Y(_03706_),
    .A1(_03700_),
    .A2(_03705_),
    .B1(_03699_)
  );
  sg13g2_xor2_1 _08482_ (
    .X(_03707_),
    .A(\u_loop.low_sum_q[4] ),
    .B(\u_loop.high_sum_q[4] )
  );
  sg13g2_xnor2_1 _08483_ (
    .Y(_03708_),
    .A(_03707_),
    .B(_03706_)
  );
  sg13g2_nand2_1 _08484_ (
    .Y(_03709_),
    .A(_03685_),
    .B(\u_loop.error[4] )
  );
  sg13g2_o21ai_1 _08485_ (
    .Y(_03710_),
    .A1(_00178_),
    .A2(_03708_),
    .B1(_03709_)
  );
  sg13g2_a22oi_1 _08486_ (
    .Y(_03711_),
    .A1(\u_loop.high_sum_q[4] ),
    .A2(\u_loop.low_sum_q[4] ),
    .B1(_03707_),
    .B2(_03706_)
  );
  sg13g2_xnor2_1 _08487_ (
    .Y(_03712_),
    .A(\u_loop.high_sum_q[5] ),
    .B(\u_loop.low_sum_q[5] )
  );
  sg13g2_nor2_1 _08488_ (
    .Y(_03713_),
    .A(_03712_),
    .B(_03711_)
  );
  sg13g2_a21o_1 _08489_ (
    .X(_03714_),
    .A1(_03711_),
    .A2(_03712_),
    .B1(_03713_)
  );
  sg13g2_nand2_1 _08490_ (
    .Y(_03715_),
    .A(_03682_),
    .B(\u_loop.error[5] )
  );
  sg13g2_o21ai_1 _08491_ (
    .Y(_03716_),
    .A1(_03682_),
    .A2(_03714_),
    .B1(_03715_)
  );
  sg13g2_nor2_1 _08492_ (
    .Y(_03717_),
    .A(\u_loop.high_sum_q[6] ),
    .B(\u_loop.low_sum_q[6] )
  );
  sg13g2_a21oi_1 _08493_ (
    .Y(_03718_),
    .A1(\u_loop.high_sum_q[6] ),
    .A2(\u_loop.low_sum_q[6] ),
    .B1(_03717_)
  );
  sg13g2_a21oi_1 _08494_ (
    .Y(_03719_),
    .A1(\u_loop.high_sum_q[5] ),
    .A2(\u_loop.low_sum_q[5] ),
    .B1(_03713_)
  );
  sg13g2_xor2_1 _08495_ (
    .X(_03720_),
    .A(_03718_),
    .B(_03719_)
  );
  sg13g2_nand2_1 _08496_ (
    .Y(_03721_),
    .A(_03685_),
    .B(\u_loop.error[6] )
  );
  sg13g2_o21ai_1 _08497_ (
    .Y(_03722_),
    .A1(_03685_),
    .A2(_03720_),
    .B1(_03721_)
  );
  sg13g2_nor2b_1 _08498_ (
    .Y(_03723_),
    .A(_03719_),
    .B_N(_03718_)
  );
  sg13g2_nor3_1 _08499_ (
    .Y(_03724_),
    .A(_00178_),
    .B(_03717_),
    .C(_03723_)
  );
  sg13g2_a21o_1 _08500_ (
    .X(_03725_),
    .A1(_00178_),
    .A2(\u_loop.error[7] ),
    .B1(_03724_)
  );
  sg13g2_buf_2 _08501_ (
    .X(_03726_),
    .A(_01439_)
  );
  sg13g2_nor2b_1 _08502_ (
    .Y(_03727_),
    .A(_03726_),
    .B_N(_03388_)
  );
  sg13g2_a21o_1 _08503_ (
    .X(_03728_),
    .A1(_03726_),
    .A2(\u_settings.ki_next[0] ),
    .B1(_03727_)
  );
  sg13g2_buf_2 _08504_ (
    .X(_03729_),
    .A(_01437_)
  );
  sg13g2_inv_1 _08505_ (
    .Y(_03730_),
    .A(_00027_)
  );
  sg13g2_a22oi_1 _08506_ (
    .Y(_03731_),
    .A1(_03729_),
    .A2(_03385_),
    .B1(_03730_),
    .B2(_03726_)
  );
  sg13g2_inv_1 _08507_ (
    .Y(_03732_),
    .A(_00028_)
  );
  sg13g2_a22oi_1 _08508_ (
    .Y(_03733_),
    .A1(_02600_),
    .A2(_03414_),
    .B1(_03732_),
    .B2(\u_binner.settings_load )
  );
  sg13g2_a22oi_1 _08509_ (
    .Y(_03734_),
    .A1(_03729_),
    .A2(\u_settings.ki[3] ),
    .B1(\u_settings.ki_next[3] ),
    .B2(\u_binner.settings_load )
  );
  sg13g2_inv_1 _08510_ (
    .Y(_03735_),
    .A(_03734_)
  );
  sg13g2_inv_1 _08511_ (
    .Y(_03736_),
    .A(_00029_)
  );
  sg13g2_a22oi_1 _08512_ (
    .Y(_03737_),
    .A1(_02600_),
    .A2(_03606_),
    .B1(_03736_),
    .B2(_02601_)
  );
  sg13g2_inv_1 _08513_ (
    .Y(_03738_),
    .A(_00030_)
  );
  sg13g2_a22oi_1 _08514_ (
    .Y(_03739_),
    .A1(_03729_),
    .A2(_03615_),
    .B1(_03738_),
    .B2(_03726_)
  );
  sg13g2_a22oi_1 _08515_ (
    .Y(_03740_),
    .A1(_02600_),
    .A2(\u_settings.kp[2] ),
    .B1(\u_settings.kp_next[2] ),
    .B2(_02601_)
  );
  sg13g2_inv_1 _08516_ (
    .Y(_03741_),
    .A(_03740_)
  );
  sg13g2_inv_1 _08517_ (
    .Y(_03742_),
    .A(_00026_)
  );
  sg13g2_inv_1 _08518_ (
    .Y(_03743_),
    .A(_00031_)
  );
  sg13g2_a22oi_1 _08519_ (
    .Y(_03744_),
    .A1(_02600_),
    .A2(_03742_),
    .B1(_03743_),
    .B2(_02601_)
  );
  sg13g2_inv_1 _08520_ (
    .Y(_03745_),
    .A(_00337_)
  );
  sg13g2_and2_1 _08521_ (
    .X(_03746_),
    .A(_03745_),
    .B(\u_ranker.list[80] )
  );
  sg13g2_a21oi_1 _08522_ (
    .Y(_03747_),
    .A1(\u_ranker.list[48] ),
    .A2(_03746_),
    .B1(_00001_)
  );
  sg13g2_o21ai_1 _08523_ (
    .Y(_03748_),
    .A1(\u_ranker.list[48] ),
    .A2(_03746_),
    .B1(_03747_)
  );
  sg13g2_nand2_1 _08524_ (
    .Y(_03749_),
    .A(_00329_),
    .B(\u_ranker.list[64] )
  );
  sg13g2_nor2_1 _08525_ (
    .Y(_03750_),
    .A(_03749_),
    .B(_03748_)
  );
  sg13g2_a21oi_1 _08526_ (
    .Y(_03751_),
    .A1(_03748_),
    .A2(_03749_),
    .B1(_03750_)
  );
  sg13g2_a21oi_1 _08527_ (
    .Y(_03752_),
    .A1(_03746_),
    .A2(\u_ranker.list[48] ),
    .B1(_03750_)
  );
  sg13g2_and2_1 _08528_ (
    .X(_03753_),
    .A(_00329_),
    .B(\u_ranker.list[65] )
  );
  sg13g2_nand2_1 _08529_ (
    .Y(_03754_),
    .A(_00344_),
    .B(\u_ranker.list[49] )
  );
  sg13g2_nand2_1 _08530_ (
    .Y(_03755_),
    .A(_03745_),
    .B(\u_ranker.list[81] )
  );
  sg13g2_nand2_1 _08531_ (
    .Y(_03756_),
    .A(_03755_),
    .B(_03754_)
  );
  sg13g2_o21ai_1 _08532_ (
    .Y(_03757_),
    .A1(_03755_),
    .A2(_03754_),
    .B1(_03756_)
  );
  sg13g2_xor2_1 _08533_ (
    .X(_03758_),
    .A(_03753_),
    .B(_03757_)
  );
  sg13g2_xor2_1 _08534_ (
    .X(_03759_),
    .A(_03752_),
    .B(_03758_)
  );
  sg13g2_nor2_1 _08535_ (
    .Y(_03760_),
    .A(_03752_),
    .B(_03758_)
  );
  sg13g2_nand2_1 _08536_ (
    .Y(_03761_),
    .A(_03753_),
    .B(_03756_)
  );
  sg13g2_o21ai_1 _08537_ (
    .Y(_03762_),
    .A1(_03755_),
    .A2(_03754_),
    .B1(_03761_)
  );
  sg13g2_and2_1 _08538_ (
    .X(_03763_),
    .A(_00329_),
    .B(\u_ranker.list[66] )
  );
  sg13g2_nand2_1 _08539_ (
    .Y(_03764_),
    .A(_00344_),
    .B(\u_ranker.list[50] )
  );
  sg13g2_nand2_1 _08540_ (
    .Y(_03765_),
    .A(_03745_),
    .B(\u_ranker.list[82] )
  );
  sg13g2_nor2_1 _08541_ (
    .Y(_03766_),
    .A(_03764_),
    .B(_03765_)
  );
  sg13g2_nand2_1 _08542_ (
    .Y(_03767_),
    .A(_03765_),
    .B(_03764_)
  );
  sg13g2_nand2b_1 _08543_ (
    .Y(_03768_),
    .A_N(_03766_),
    .B(_03767_)
  );
  sg13g2_xnor2_1 _08544_ (
    .Y(_03769_),
    .A(_03763_),
    .B(_03768_)
  );
  sg13g2_xor2_1 _08545_ (
    .X(_03770_),
    .A(_03762_),
    .B(_03769_)
  );
  sg13g2_xor2_1 _08546_ (
    .X(_03771_),
    .A(_03760_),
    .B(_03770_)
  );
  sg13g2_and2_1 _08547_ (
    .X(_03772_),
    .A(_00329_),
    .B(\u_ranker.list[67] )
  );
  sg13g2_nand2_1 _08548_ (
    .Y(_03773_),
    .A(_00344_),
    .B(\u_ranker.list[51] )
  );
  sg13g2_nand2_1 _08549_ (
    .Y(_03774_),
    .A(_03745_),
    .B(\u_ranker.list[83] )
  );
  sg13g2_nor2_1 _08550_ (
    .Y(_03775_),
    .A(_03773_),
    .B(_03774_)
  );
  sg13g2_nand2_1 _08551_ (
    .Y(_03776_),
    .A(_03774_),
    .B(_03773_)
  );
  sg13g2_nand2b_1 _08552_ (
    .Y(_03777_),
    .A_N(_03775_),
    .B(_03776_)
  );
  sg13g2_xnor2_1 _08553_ (
    .Y(_03778_),
    .A(_03772_),
    .B(_03777_)
  );
  sg13g2_a21oi_1 _08554_ (
    .Y(_03779_),
    .A1(_03767_),
    .A2(_03763_),
    .B1(_03766_)
  );
  sg13g2_nor2b_1 _08555_ (
    .Y(_03780_),
    .A(_03778_),
    .B_N(_03779_)
  );
  sg13g2_nand2b_1 _08556_ (
    .Y(_03781_),
    .A_N(_03779_),
    .B(_03778_)
  );
  sg13g2_nor2b_1 _08557_ (
    .Y(_03782_),
    .A(_03780_),
    .B_N(_03781_)
  );
  sg13g2_a22oi_1 _08558_ (
    .Y(_03783_),
    .A1(_03769_),
    .A2(_03762_),
    .B1(_03760_),
    .B2(_03770_)
  );
  sg13g2_xnor2_1 _08559_ (
    .Y(_03784_),
    .A(_03782_),
    .B(_03783_)
  );
  sg13g2_a21oi_1 _08560_ (
    .Y(_03785_),
    .A1(_03776_),
    .A2(_03772_),
    .B1(_03775_)
  );
  sg13g2_nand2_1 _08561_ (
    .Y(_03786_),
    .A(_00329_),
    .B(\u_ranker.list[68] )
  );
  sg13g2_nand2_1 _08562_ (
    .Y(_03787_),
    .A(_00311_),
    .B(\u_ranker.list[52] )
  );
  sg13g2_nand2_1 _08563_ (
    .Y(_03788_),
    .A(_03745_),
    .B(\u_ranker.list[84] )
  );
  sg13g2_xor2_1 _08564_ (
    .X(_03789_),
    .A(_03787_),
    .B(_03788_)
  );
  sg13g2_xor2_1 _08565_ (
    .X(_03790_),
    .A(_03786_),
    .B(_03789_)
  );
  sg13g2_nor2_1 _08566_ (
    .Y(_03791_),
    .A(_03785_),
    .B(_03790_)
  );
  sg13g2_nand2_1 _08567_ (
    .Y(_03792_),
    .A(_03790_),
    .B(_03785_)
  );
  sg13g2_nor2b_1 _08568_ (
    .Y(_03793_),
    .A(_03791_),
    .B_N(_03792_)
  );
  sg13g2_a21oi_1 _08569_ (
    .Y(_03794_),
    .A1(_03783_),
    .A2(_03781_),
    .B1(_03780_)
  );
  sg13g2_xor2_1 _08570_ (
    .X(_03795_),
    .A(_03793_),
    .B(_03794_)
  );
  sg13g2_nor3_1 _08571_ (
    .Y(_03796_),
    .A(_03787_),
    .B(_03786_),
    .C(_03788_)
  );
  sg13g2_nand3_1 _08572_ (
    .Y(_03797_),
    .A(_03788_),
    .B(_03786_),
    .C(_03787_)
  );
  sg13g2_nor2b_1 _08573_ (
    .Y(_03798_),
    .A(_03796_),
    .B_N(_03797_)
  );
  sg13g2_o21ai_1 _08574_ (
    .Y(_03799_),
    .A1(_03791_),
    .A2(_03794_),
    .B1(_03792_)
  );
  sg13g2_xnor2_1 _08575_ (
    .Y(_03800_),
    .A(_03798_),
    .B(_03799_)
  );
  sg13g2_a21o_1 _08576_ (
    .X(_03801_),
    .A1(_03799_),
    .A2(_03797_),
    .B1(_03796_)
  );
  sg13g2_nand2_1 _08577_ (
    .Y(_03802_),
    .A(_00301_),
    .B(\u_ranker.list[32] )
  );
  sg13g2_nand2_1 _08578_ (
    .Y(_03803_),
    .A(_00292_),
    .B(\u_ranker.list[16] )
  );
  sg13g2_nor2_1 _08579_ (
    .Y(_03804_),
    .A(_03803_),
    .B(_03802_)
  );
  sg13g2_a21o_1 _08580_ (
    .X(_03805_),
    .A1(_03802_),
    .A2(_03803_),
    .B1(_03804_)
  );
  sg13g2_nand2_1 _08581_ (
    .Y(_03806_),
    .A(_00283_),
    .B(\u_ranker.list[0] )
  );
  sg13g2_nor2_1 _08582_ (
    .Y(_03807_),
    .A(_03806_),
    .B(_03805_)
  );
  sg13g2_a21oi_1 _08583_ (
    .Y(_03808_),
    .A1(_03805_),
    .A2(_03806_),
    .B1(_03807_)
  );
  sg13g2_nand2_1 _08584_ (
    .Y(_03809_),
    .A(_00283_),
    .B(\u_ranker.list[1] )
  );
  sg13g2_nand2_1 _08585_ (
    .Y(_03810_),
    .A(_00292_),
    .B(\u_ranker.list[17] )
  );
  sg13g2_nand2_1 _08586_ (
    .Y(_03811_),
    .A(_00301_),
    .B(\u_ranker.list[33] )
  );
  sg13g2_xor2_1 _08587_ (
    .X(_03812_),
    .A(_03811_),
    .B(_03810_)
  );
  sg13g2_xor2_1 _08588_ (
    .X(_03813_),
    .A(_03809_),
    .B(_03812_)
  );
  sg13g2_nor2_1 _08589_ (
    .Y(_03814_),
    .A(_03807_),
    .B(_03804_)
  );
  sg13g2_nor2_1 _08590_ (
    .Y(_03815_),
    .A(_03814_),
    .B(_03813_)
  );
  sg13g2_a21oi_1 _08591_ (
    .Y(_03816_),
    .A1(_03813_),
    .A2(_03814_),
    .B1(_03815_)
  );
  sg13g2_nand2_1 _08592_ (
    .Y(_03817_),
    .A(_00283_),
    .B(\u_ranker.list[2] )
  );
  sg13g2_nand2_1 _08593_ (
    .Y(_03818_),
    .A(_00301_),
    .B(\u_ranker.list[34] )
  );
  sg13g2_nand2_1 _08594_ (
    .Y(_03819_),
    .A(_00292_),
    .B(\u_ranker.list[18] )
  );
  sg13g2_xnor2_1 _08595_ (
    .Y(_03820_),
    .A(_03818_),
    .B(_03819_)
  );
  sg13g2_xnor2_1 _08596_ (
    .Y(_03821_),
    .A(_03817_),
    .B(_03820_)
  );
  sg13g2_a21oi_1 _08597_ (
    .Y(_03822_),
    .A1(_03810_),
    .A2(_03811_),
    .B1(_03809_)
  );
  sg13g2_inv_1 _08598_ (
    .Y(_03823_),
    .A(_03811_)
  );
  sg13g2_a21oi_1 _08599_ (
    .Y(_03824_),
    .A1(_03823_),
    .A2(\u_ranker.list[17] ),
    .B1(_03822_)
  );
  sg13g2_nor2_1 _08600_ (
    .Y(_03825_),
    .A(_03824_),
    .B(_03821_)
  );
  sg13g2_a21oi_1 _08601_ (
    .Y(_03826_),
    .A1(_03821_),
    .A2(_03824_),
    .B1(_03825_)
  );
  sg13g2_xor2_1 _08602_ (
    .X(_03827_),
    .A(_03815_),
    .B(_03826_)
  );
  sg13g2_a21o_1 _08603_ (
    .X(_03828_),
    .A1(_03819_),
    .A2(_03818_),
    .B1(_03817_)
  );
  sg13g2_o21ai_1 _08604_ (
    .Y(_03829_),
    .A1(_03818_),
    .A2(_03819_),
    .B1(_03828_)
  );
  sg13g2_nand2_1 _08605_ (
    .Y(_03830_),
    .A(_00283_),
    .B(\u_ranker.list[3] )
  );
  sg13g2_nand2_1 _08606_ (
    .Y(_03831_),
    .A(_00301_),
    .B(\u_ranker.list[35] )
  );
  sg13g2_nand2_1 _08607_ (
    .Y(_03832_),
    .A(_00292_),
    .B(\u_ranker.list[19] )
  );
  sg13g2_xnor2_1 _08608_ (
    .Y(_03833_),
    .A(_03831_),
    .B(_03832_)
  );
  sg13g2_xor2_1 _08609_ (
    .X(_03834_),
    .A(_03830_),
    .B(_03833_)
  );
  sg13g2_nor2_1 _08610_ (
    .Y(_03835_),
    .A(_03829_),
    .B(_03834_)
  );
  sg13g2_nand2_1 _08611_ (
    .Y(_03836_),
    .A(_03834_),
    .B(_03829_)
  );
  sg13g2_nor2b_1 _08612_ (
    .Y(_03837_),
    .A(_03835_),
    .B_N(_03836_)
  );
  sg13g2_a21oi_1 _08613_ (
    .Y(_03838_),
    .A1(_03826_),
    .A2(_03815_),
    .B1(_03825_)
  );
  sg13g2_xnor2_1 _08614_ (
    .Y(_03839_),
    .A(_03837_),
    .B(_03838_)
  );
  sg13g2_nand2_1 _08615_ (
    .Y(_03840_),
    .A(_00283_),
    .B(\u_ranker.list[4] )
  );
  sg13g2_nand2_1 _08616_ (
    .Y(_03841_),
    .A(_00301_),
    .B(\u_ranker.list[36] )
  );
  sg13g2_nand2_1 _08617_ (
    .Y(_03842_),
    .A(_00292_),
    .B(\u_ranker.list[20] )
  );
  sg13g2_xnor2_1 _08618_ (
    .Y(_03843_),
    .A(_03841_),
    .B(_03842_)
  );
  sg13g2_xnor2_1 _08619_ (
    .Y(_03844_),
    .A(_03840_),
    .B(_03843_)
  );
  sg13g2_a21o_1 _08620_ (
    .X(_03845_),
    .A1(_03832_),
    .A2(_03831_),
    .B1(_03830_)
  );
  sg13g2_o21ai_1 _08621_ (
    .Y(_03846_),
    .A1(_03831_),
    .A2(_03832_),
    .B1(_03845_)
  );
  sg13g2_nor2b_1 _08622_ (
    .Y(_03847_),
    .A(_03844_),
    .B_N(_03846_)
  );
  sg13g2_nand2b_1 _08623_ (
    .Y(_03848_),
    .A_N(_03846_),
    .B(_03844_)
  );
  sg13g2_nand2b_1 _08624_ (
    .Y(_03849_),
    .A_N(_03847_),
    .B(_03848_)
  );
  sg13g2_a21oi_1 _08625_ (
    .Y(_03850_),
    .A1(_03838_),
    .A2(_03836_),
    .B1(_03835_)
  );
  sg13g2_xnor2_1 _08626_ (
    .Y(_03851_),
    .A(_03849_),
    .B(_03850_)
  );
  sg13g2_nor3_1 _08627_ (
    .Y(_03852_),
    .A(_03841_),
    .B(_03840_),
    .C(_03842_)
  );
  sg13g2_nand3_1 _08628_ (
    .Y(_03853_),
    .A(_03842_),
    .B(_03840_),
    .C(_03841_)
  );
  sg13g2_nor2b_1 _08629_ (
    .Y(_03854_),
    .A(_03852_),
    .B_N(_03853_)
  );
  sg13g2_o21ai_1 _08630_ (
    .Y(_03855_),
    .A1(_03847_),
    .A2(_03850_),
    .B1(_03848_)
  );
  sg13g2_xnor2_1 _08631_ (
    .Y(_03856_),
    .A(_03854_),
    .B(_03855_)
  );
  sg13g2_a21o_1 _08632_ (
    .X(_03857_),
    .A1(_03855_),
    .A2(_03853_),
    .B1(_03852_)
  );
  sg13g2_a22oi_1 _08633_ (
    .Y(_03858_),
    .A1(_03729_),
    .A2(\u_settings.ki_next[0] ),
    .B1(\u_settings.ki_q[0] ),
    .B2(_01440_)
  );
  sg13g2_inv_1 _08634_ (
    .Y(_03859_),
    .A(_03858_)
  );
  sg13g2_a22oi_1 _08635_ (
    .Y(_03860_),
    .A1(_02600_),
    .A2(_03730_),
    .B1(\u_settings.ki_q[1] ),
    .B2(_01440_)
  );
  sg13g2_a22oi_1 _08636_ (
    .Y(_03861_),
    .A1(_02600_),
    .A2(_03732_),
    .B1(\u_settings.ki_q[2] ),
    .B2(\u_binner.settings_load )
  );
  sg13g2_a22oi_1 _08637_ (
    .Y(_03862_),
    .A1(_03729_),
    .A2(\u_settings.ki_next[3] ),
    .B1(\u_settings.ki_q[3] ),
    .B2(_03726_)
  );
  sg13g2_inv_1 _08638_ (
    .Y(_03863_),
    .A(_03862_)
  );
  sg13g2_a22oi_1 _08639_ (
    .Y(_03864_),
    .A1(_01437_),
    .A2(_03736_),
    .B1(\u_settings.kp_q[0] ),
    .B2(\u_binner.settings_load )
  );
  sg13g2_a22oi_1 _08640_ (
    .Y(_03865_),
    .A1(_03729_),
    .A2(_03738_),
    .B1(\u_settings.kp_q[1] ),
    .B2(_03726_)
  );
  sg13g2_a22oi_1 _08641_ (
    .Y(_03866_),
    .A1(_02600_),
    .A2(\u_settings.kp_next[2] ),
    .B1(\u_settings.kp_q[2] ),
    .B2(\u_binner.settings_load )
  );
  sg13g2_inv_1 _08642_ (
    .Y(_03867_),
    .A(_03866_)
  );
  sg13g2_a22oi_1 _08643_ (
    .Y(_03868_),
    .A1(_02600_),
    .A2(_03743_),
    .B1(\u_settings.kp_q[3] ),
    .B2(_02601_)
  );
  sg13g2_buf_1 _08644_ (
    .X(_03869_),
    .A(_02190_)
  );
  sg13g2_buf_2 _08645_ (
    .X(_03870_),
    .A(_03869_)
  );
  sg13g2_or2_1 _08646_ (
    .X(_03871_),
    .A(_00145_),
    .B(_03870_)
  );
  sg13g2_inv_1 _08647_ (
    .Y(_03872_),
    .A(_03871_)
  );
  sg13g2_inv_1 _08648_ (
    .Y(_03873_),
    .A(\u_window.g_bank[1].dout[28] )
  );
  sg13g2_nand2_1 _08649_ (
    .Y(_03874_),
    .A(\u_window.diag_return ),
    .B(_00145_)
  );
  sg13g2_inv_1 _08650_ (
    .Y(_03875_),
    .A(_03874_)
  );
  sg13g2_buf_1 _08651_ (
    .X(_03876_),
    .A(_03875_)
  );
  sg13g2_buf_1 _08652_ (
    .X(_03877_),
    .A(_03876_)
  );
  sg13g2_buf_2 _08653_ (
    .X(_03878_),
    .A(_03877_)
  );
  sg13g2_buf_2 _08654_ (
    .X(_03879_),
    .A(_03869_)
  );
  sg13g2_inv_1 _08655_ (
    .Y(_03880_),
    .A(\u_window.g_bank[1].dout[0] )
  );
  sg13g2_buf_1 _08656_ (
    .X(_03881_),
    .A(_03871_)
  );
  sg13g2_buf_4 _08657_ (
    .X(_03882_),
    .A(_03881_)
  );
  sg13g2_a22oi_1 _08658_ (
    .Y(_03883_),
    .A1(_03879_),
    .A2(diag_data[0]),
    .B1(\u_window.g_bank[0].dout[0] ),
    .B2(_03875_)
  );
  sg13g2_o21ai_1 _08659_ (
    .Y(_03884_),
    .A1(_03880_),
    .A2(_03882_),
    .B1(_03883_)
  );
  sg13g2_inv_1 _08660_ (
    .Y(_03885_),
    .A(\u_window.g_bank[1].dout[1] )
  );
  sg13g2_buf_2 _08661_ (
    .X(_03886_),
    .A(_03881_)
  );
  sg13g2_buf_2 _08662_ (
    .X(_03887_),
    .A(_03869_)
  );
  sg13g2_a22oi_1 _08663_ (
    .Y(_03888_),
    .A1(_03878_),
    .A2(\u_window.g_bank[0].dout[1] ),
    .B1(diag_data[1]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08664_ (
    .Y(_03889_),
    .A1(_03885_),
    .A2(_03886_),
    .B1(_03888_)
  );
  sg13g2_inv_1 _08665_ (
    .Y(_03890_),
    .A(\u_window.g_bank[1].dout[2] )
  );
  sg13g2_buf_4 _08666_ (
    .X(_03891_),
    .A(_03877_)
  );
  sg13g2_a22oi_1 _08667_ (
    .Y(_03892_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[2] ),
    .B1(diag_data[2]),
    .B2(_03879_)
  );
  sg13g2_o21ai_1 _08668_ (
    .Y(_03893_),
    .A1(_03890_),
    .A2(_03871_),
    .B1(_03892_)
  );
  sg13g2_inv_1 _08669_ (
    .Y(_03894_),
    .A(\u_window.g_bank[1].dout[3] )
  );
  sg13g2_a22oi_1 _08670_ (
    .Y(_03895_),
    .A1(_03878_),
    .A2(\u_window.g_bank[0].dout[3] ),
    .B1(diag_data[3]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08671_ (
    .Y(_03896_),
    .A1(_03894_),
    .A2(_03871_),
    .B1(_03895_)
  );
  sg13g2_inv_1 _08672_ (
    .Y(_03897_),
    .A(\u_window.g_bank[1].dout[4] )
  );
  sg13g2_buf_2 _08673_ (
    .X(_03898_),
    .A(_03869_)
  );
  sg13g2_a22oi_1 _08674_ (
    .Y(_03899_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[4] ),
    .B1(diag_data[4]),
    .B2(_03898_)
  );
  sg13g2_o21ai_1 _08675_ (
    .Y(_03900_),
    .A1(_03897_),
    .A2(_03882_),
    .B1(_03899_)
  );
  sg13g2_inv_1 _08676_ (
    .Y(_03901_),
    .A(\u_window.g_bank[1].dout[5] )
  );
  sg13g2_a22oi_1 _08677_ (
    .Y(_03902_),
    .A1(_03878_),
    .A2(\u_window.g_bank[0].dout[5] ),
    .B1(diag_data[5]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08678_ (
    .Y(_03903_),
    .A1(_03901_),
    .A2(_03886_),
    .B1(_03902_)
  );
  sg13g2_inv_1 _08679_ (
    .Y(_03904_),
    .A(\u_window.g_bank[1].dout[6] )
  );
  sg13g2_a22oi_1 _08680_ (
    .Y(_03905_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[6] ),
    .B1(diag_data[6]),
    .B2(_03879_)
  );
  sg13g2_o21ai_1 _08681_ (
    .Y(_03906_),
    .A1(_03904_),
    .A2(_03871_),
    .B1(_03905_)
  );
  sg13g2_inv_1 _08682_ (
    .Y(_03907_),
    .A(\u_window.g_bank[1].dout[7] )
  );
  sg13g2_a22oi_1 _08683_ (
    .Y(_03908_),
    .A1(\u_window.g_bank[0].dout[7] ),
    .A2(_03878_),
    .B1(diag_data[7]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08684_ (
    .Y(_03909_),
    .A1(_03907_),
    .A2(_03886_),
    .B1(_03908_)
  );
  sg13g2_inv_1 _08685_ (
    .Y(_03910_),
    .A(\u_window.g_bank[1].dout[8] )
  );
  sg13g2_or2_1 _08686_ (
    .X(_03911_),
    .A(_00145_),
    .B(_02190_)
  );
  sg13g2_buf_2 _08687_ (
    .X(_03912_),
    .A(_03877_)
  );
  sg13g2_a22oi_1 _08688_ (
    .Y(_03913_),
    .A1(_03912_),
    .A2(\u_window.g_bank[0].dout[8] ),
    .B1(diag_data[8]),
    .B2(_03870_)
  );
  sg13g2_o21ai_1 _08689_ (
    .Y(_03914_),
    .A1(_03910_),
    .A2(_03911_),
    .B1(_03913_)
  );
  sg13g2_inv_1 _08690_ (
    .Y(_03915_),
    .A(\u_window.g_bank[0].dout[9] )
  );
  sg13g2_a22oi_1 _08691_ (
    .Y(_03916_),
    .A1(_03879_),
    .A2(diag_data[9]),
    .B1(\u_window.g_bank[1].dout[9] ),
    .B2(_03872_)
  );
  sg13g2_o21ai_1 _08692_ (
    .Y(_03917_),
    .A1(_03915_),
    .A2(_03874_),
    .B1(_03916_)
  );
  sg13g2_inv_1 _08693_ (
    .Y(_03918_),
    .A(\u_window.g_bank[1].dout[10] )
  );
  sg13g2_a22oi_1 _08694_ (
    .Y(_03919_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[10] ),
    .B1(diag_data[10]),
    .B2(_03898_)
  );
  sg13g2_o21ai_1 _08695_ (
    .Y(_03920_),
    .A1(_03918_),
    .A2(_03882_),
    .B1(_03919_)
  );
  sg13g2_inv_1 _08696_ (
    .Y(_03921_),
    .A(\u_window.g_bank[1].dout[11] )
  );
  sg13g2_a22oi_1 _08697_ (
    .Y(_03922_),
    .A1(\u_window.g_bank[0].dout[11] ),
    .A2(_03891_),
    .B1(diag_data[11]),
    .B2(_03870_)
  );
  sg13g2_o21ai_1 _08698_ (
    .Y(_03923_),
    .A1(_03921_),
    .A2(_03911_),
    .B1(_03922_)
  );
  sg13g2_inv_1 _08699_ (
    .Y(_03924_),
    .A(\u_window.g_bank[1].dout[12] )
  );
  sg13g2_a22oi_1 _08700_ (
    .Y(_03925_),
    .A1(\u_window.g_bank[0].dout[12] ),
    .A2(_03912_),
    .B1(diag_data[12]),
    .B2(_02190_)
  );
  sg13g2_o21ai_1 _08701_ (
    .Y(_03926_),
    .A1(_03924_),
    .A2(_03871_),
    .B1(_03925_)
  );
  sg13g2_a22oi_1 _08702_ (
    .Y(_03927_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[13] ),
    .B1(diag_data[13]),
    .B2(_03870_)
  );
  sg13g2_nand2_1 _08703_ (
    .Y(_03928_),
    .A(\u_window.g_bank[1].dout[13] ),
    .B(_03872_)
  );
  sg13g2_nand2_1 _08704_ (
    .Y(_03929_),
    .A(_03927_),
    .B(_03928_)
  );
  sg13g2_inv_1 _08705_ (
    .Y(_03930_),
    .A(\u_window.g_bank[1].dout[14] )
  );
  sg13g2_a22oi_1 _08706_ (
    .Y(_03931_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[14] ),
    .B1(diag_data[14]),
    .B2(_03898_)
  );
  sg13g2_o21ai_1 _08707_ (
    .Y(_03932_),
    .A1(_03930_),
    .A2(_03882_),
    .B1(_03931_)
  );
  sg13g2_inv_1 _08708_ (
    .Y(_03933_),
    .A(\u_window.g_bank[1].dout[15] )
  );
  sg13g2_a22oi_1 _08709_ (
    .Y(_03934_),
    .A1(_03912_),
    .A2(\u_window.g_bank[0].dout[15] ),
    .B1(diag_data[15]),
    .B2(_02190_)
  );
  sg13g2_o21ai_1 _08710_ (
    .Y(_03935_),
    .A1(_03933_),
    .A2(_03911_),
    .B1(_03934_)
  );
  sg13g2_inv_1 _08711_ (
    .Y(_03936_),
    .A(\u_window.g_bank[1].dout[16] )
  );
  sg13g2_a22oi_1 _08712_ (
    .Y(_03937_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[16] ),
    .B1(diag_data[16]),
    .B2(_03898_)
  );
  sg13g2_o21ai_1 _08713_ (
    .Y(_03938_),
    .A1(_03936_),
    .A2(_03882_),
    .B1(_03937_)
  );
  sg13g2_inv_1 _08714_ (
    .Y(_03939_),
    .A(\u_window.g_bank[1].dout[17] )
  );
  sg13g2_a22oi_1 _08715_ (
    .Y(_03940_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[17] ),
    .B1(diag_data[17]),
    .B2(_03879_)
  );
  sg13g2_o21ai_1 _08716_ (
    .Y(_03941_),
    .A1(_03939_),
    .A2(_03871_),
    .B1(_03940_)
  );
  sg13g2_inv_1 _08717_ (
    .Y(_03942_),
    .A(\u_window.g_bank[1].dout[18] )
  );
  sg13g2_a22oi_1 _08718_ (
    .Y(_03943_),
    .A1(_03912_),
    .A2(\u_window.g_bank[0].dout[18] ),
    .B1(diag_data[18]),
    .B2(_02190_)
  );
  sg13g2_o21ai_1 _08719_ (
    .Y(_03944_),
    .A1(_03942_),
    .A2(_03911_),
    .B1(_03943_)
  );
  sg13g2_inv_1 _08720_ (
    .Y(_03945_),
    .A(\u_window.g_bank[1].dout[19] )
  );
  sg13g2_a22oi_1 _08721_ (
    .Y(_03946_),
    .A1(_03878_),
    .A2(\u_window.g_bank[0].dout[19] ),
    .B1(diag_data[19]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08722_ (
    .Y(_03947_),
    .A1(_03945_),
    .A2(_03886_),
    .B1(_03946_)
  );
  sg13g2_inv_1 _08723_ (
    .Y(_03948_),
    .A(\u_window.g_bank[1].dout[20] )
  );
  sg13g2_a22oi_1 _08724_ (
    .Y(_03949_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[20] ),
    .B1(diag_data[20]),
    .B2(_03898_)
  );
  sg13g2_o21ai_1 _08725_ (
    .Y(_03950_),
    .A1(_03948_),
    .A2(_03882_),
    .B1(_03949_)
  );
  sg13g2_inv_1 _08726_ (
    .Y(_03951_),
    .A(\u_window.g_bank[1].dout[21] )
  );
  sg13g2_a22oi_1 _08727_ (
    .Y(_03952_),
    .A1(\u_window.g_bank[0].dout[21] ),
    .A2(_03912_),
    .B1(_02190_),
    .B2(diag_data[21])
  );
  sg13g2_o21ai_1 _08728_ (
    .Y(_03953_),
    .A1(_03951_),
    .A2(_03911_),
    .B1(_03952_)
  );
  sg13g2_a22oi_1 _08729_ (
    .Y(_03954_),
    .A1(\u_window.g_bank[0].dout[22] ),
    .A2(_03891_),
    .B1(\u_window.g_bank[1].dout[22] ),
    .B2(_03872_)
  );
  sg13g2_nand2_1 _08730_ (
    .Y(_03955_),
    .A(diag_data[22]),
    .B(_03870_)
  );
  sg13g2_nand2_1 _08731_ (
    .Y(_03956_),
    .A(_03954_),
    .B(_03955_)
  );
  sg13g2_a22oi_1 _08732_ (
    .Y(_03957_),
    .A1(_03891_),
    .A2(\u_window.g_bank[0].dout[23] ),
    .B1(diag_data[23]),
    .B2(_03898_)
  );
  sg13g2_inv_1 _08733_ (
    .Y(_03958_),
    .A(\u_window.g_bank[1].dout[23] )
  );
  sg13g2_o21ai_1 _08734_ (
    .Y(_03959_),
    .A1(_03958_),
    .A2(_03882_),
    .B1(_03957_)
  );
  sg13g2_a22oi_1 _08735_ (
    .Y(_03960_),
    .A1(_03878_),
    .A2(\u_window.g_bank[0].dout[24] ),
    .B1(diag_data[24]),
    .B2(_03870_)
  );
  sg13g2_o21ai_1 _08736_ (
    .Y(_03961_),
    .A1(_00725_),
    .A2(_03886_),
    .B1(_03960_)
  );
  sg13g2_a22oi_1 _08737_ (
    .Y(_03962_),
    .A1(\u_window.g_bank[1].dout[25] ),
    .A2(_03872_),
    .B1(_03870_),
    .B2(diag_data[25])
  );
  sg13g2_nand2_1 _08738_ (
    .Y(_03963_),
    .A(\u_window.g_bank[0].dout[25] ),
    .B(_03912_)
  );
  sg13g2_nand2_1 _08739_ (
    .Y(_03964_),
    .A(_03962_),
    .B(_03963_)
  );
  sg13g2_inv_1 _08740_ (
    .Y(_03965_),
    .A(\u_window.g_bank[1].dout[26] )
  );
  sg13g2_a22oi_1 _08741_ (
    .Y(_03966_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[26] ),
    .B1(diag_data[26]),
    .B2(_03879_)
  );
  sg13g2_o21ai_1 _08742_ (
    .Y(_03967_),
    .A1(_03965_),
    .A2(_03882_),
    .B1(_03966_)
  );
  sg13g2_inv_1 _08743_ (
    .Y(_03968_),
    .A(\u_window.g_bank[1].dout[27] )
  );
  sg13g2_a22oi_1 _08744_ (
    .Y(_03969_),
    .A1(_03875_),
    .A2(\u_window.g_bank[0].dout[27] ),
    .B1(diag_data[27]),
    .B2(_03887_)
  );
  sg13g2_o21ai_1 _08745_ (
    .Y(_03970_),
    .A1(_03968_),
    .A2(_03886_),
    .B1(_03969_)
  );
  sg13g2_a22oi_1 _08746_ (
    .Y(_03971_),
    .A1(_03870_),
    .A2(diag_data[28]),
    .B1(\u_window.g_bank[0].dout[28] ),
    .B2(_03912_)
  );
  sg13g2_o21ai_1 _08747_ (
    .Y(_03972_),
    .A1(_03873_),
    .A2(_03911_),
    .B1(_03971_)
  );
  sg13g2_inv_1 _08748_ (
    .Y(_03973_),
    .A(\u_window.g_bank[1].dout[29] )
  );
  sg13g2_a22oi_1 _08749_ (
    .Y(_03974_),
    .A1(\u_window.g_bank[0].dout[29] ),
    .A2(_03912_),
    .B1(diag_data[29]),
    .B2(_02190_)
  );
  sg13g2_o21ai_1 _08750_ (
    .Y(_03975_),
    .A1(_03973_),
    .A2(_03911_),
    .B1(_03974_)
  );
  sg13g2_a22oi_1 _08751_ (
    .Y(_03976_),
    .A1(\u_window.g_bank[0].dout[30] ),
    .A2(_03876_),
    .B1(diag_data[30]),
    .B2(_03879_)
  );
  sg13g2_inv_1 _08752_ (
    .Y(_03977_),
    .A(\u_window.g_bank[1].dout[30] )
  );
  sg13g2_o21ai_1 _08753_ (
    .Y(_03978_),
    .A1(_03977_),
    .A2(_03871_),
    .B1(_03976_)
  );
  sg13g2_inv_1 _08754_ (
    .Y(_03979_),
    .A(\u_window.g_bank[1].dout[31] )
  );
  sg13g2_a22oi_1 _08755_ (
    .Y(_03980_),
    .A1(\u_window.g_bank[0].dout[31] ),
    .A2(_03878_),
    .B1(_03887_),
    .B2(diag_data[31])
  );
  sg13g2_o21ai_1 _08756_ (
    .Y(_03981_),
    .A1(_03979_),
    .A2(_03886_),
    .B1(_03980_)
  );
  sg13g2_buf_2 _08757_ (
    .X(_03982_),
    .A(_02984_)
  );
  sg13g2_buf_2 _08758_ (
    .X(_03983_),
    .A(_02846_)
  );
  sg13g2_a22oi_1 _08759_ (
    .Y(_03984_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[0]),
    .B1(_02588_),
    .B2(_02984_)
  );
  sg13g2_inv_1 _08760_ (
    .Y(_03985_),
    .A(_03984_)
  );
  sg13g2_a22oi_1 _08761_ (
    .Y(_03986_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[1]),
    .B1(_03014_),
    .B2(_02984_)
  );
  sg13g2_inv_1 _08762_ (
    .Y(_03987_),
    .A(_03986_)
  );
  sg13g2_a22oi_1 _08763_ (
    .Y(_03988_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[2]),
    .B1(_02606_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08764_ (
    .Y(_03989_),
    .A(_03988_)
  );
  sg13g2_buf_2 _08765_ (
    .X(_03990_),
    .A(_02984_)
  );
  sg13g2_buf_2 _08766_ (
    .X(_03991_),
    .A(_02846_)
  );
  sg13g2_a22oi_1 _08767_ (
    .Y(_03992_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[3]),
    .B1(_02992_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08768_ (
    .Y(_03993_),
    .A(_03992_)
  );
  sg13g2_a22oi_1 _08769_ (
    .Y(_03994_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[4]),
    .B1(_02619_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08770_ (
    .Y(_03995_),
    .A(_03994_)
  );
  sg13g2_a22oi_1 _08771_ (
    .Y(_03996_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[5]),
    .B1(_03022_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08772_ (
    .Y(_03997_),
    .A(_03996_)
  );
  sg13g2_a22oi_1 _08773_ (
    .Y(_03998_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[6]),
    .B1(_03024_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08774_ (
    .Y(_03999_),
    .A(_03998_)
  );
  sg13g2_a22oi_1 _08775_ (
    .Y(_04000_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[7]),
    .B1(_03026_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08776_ (
    .Y(_04001_),
    .A(_04000_)
  );
  sg13g2_a22oi_1 _08777_ (
    .Y(_04002_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[8]),
    .B1(_03028_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08778_ (
    .Y(_04003_),
    .A(_04002_)
  );
  sg13g2_a22oi_1 _08779_ (
    .Y(_04004_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[9]),
    .B1(_03030_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08780_ (
    .Y(_04005_),
    .A(_04004_)
  );
  sg13g2_a22oi_1 _08781_ (
    .Y(_04006_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[10]),
    .B1(_03032_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08782_ (
    .Y(_04007_),
    .A(_04006_)
  );
  sg13g2_a22oi_1 _08783_ (
    .Y(_04008_),
    .A1(_02845_),
    .A2(stat_freeze_symbol[11]),
    .B1(_03034_),
    .B2(_02987_)
  );
  sg13g2_inv_1 _08784_ (
    .Y(_04009_),
    .A(_04008_)
  );
  sg13g2_a22oi_1 _08785_ (
    .Y(_04010_),
    .A1(_02983_),
    .A2(stat_freeze_symbol[12]),
    .B1(_03036_),
    .B2(_02984_)
  );
  sg13g2_inv_1 _08786_ (
    .Y(_04011_),
    .A(_04010_)
  );
  sg13g2_a22oi_1 _08787_ (
    .Y(_04012_),
    .A1(_03983_),
    .A2(stat_freeze_symbol[13]),
    .B1(_03038_),
    .B2(_03982_)
  );
  sg13g2_inv_1 _08788_ (
    .Y(_04013_),
    .A(_04012_)
  );
  sg13g2_a22oi_1 _08789_ (
    .Y(_04014_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[14]),
    .B1(_03040_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08790_ (
    .Y(_04015_),
    .A(_04014_)
  );
  sg13g2_a22oi_1 _08791_ (
    .Y(_04016_),
    .A1(_03991_),
    .A2(stat_freeze_symbol[15]),
    .B1(_03042_),
    .B2(_03990_)
  );
  sg13g2_inv_1 _08792_ (
    .Y(_04017_),
    .A(_04016_)
  );
  sg13g2_inv_1 _08793_ (
    .Y(_04018_),
    .A(\u_binner.half[0] )
  );
  sg13g2_inv_1 _08794_ (
    .Y(_04019_),
    .A(_04018_)
  );
  sg13g2_xnor2_1 _08795_ (
    .Y(_04020_),
    .A(_02096_),
    .B(_02082_)
  );
  sg13g2_nor2_1 _08796_ (
    .Y(_04021_),
    .A(\u_binner.fine_q[6] ),
    .B(\u_binner.fine_q[7] )
  );
  sg13g2_inv_1 _08797_ (
    .Y(_04022_),
    .A(\u_binner.fine_q[8] )
  );
  sg13g2_nor2_1 _08798_ (
    .Y(_04023_),
    .A(\u_binner.fine_q[6] ),
    .B(_04021_)
  );
  sg13g2_inv_1 _08799_ (
    .Y(_04024_),
    .A(\u_loop.freq_times3[12] )
  );
  sg13g2_inv_1 _08800_ (
    .Y(_04025_),
    .A(\u_loop.freq_times3[10] )
  );
  sg13g2_inv_1 _08801_ (
    .Y(_04026_),
    .A(\u_loop.freq_times3[5] )
  );
  sg13g2_inv_1 _08802_ (
    .Y(_04027_),
    .A(\u_loop.freq_times3[4] )
  );
  sg13g2_a22oi_1 _08803_ (
    .Y(_04028_),
    .A1(_04026_),
    .A2(_02474_),
    .B1(_02472_),
    .B2(_04027_)
  );
  sg13g2_inv_1 _08804_ (
    .Y(_04029_),
    .A(_04028_)
  );
  sg13g2_inv_1 _08805_ (
    .Y(_04030_),
    .A(\u_loop.freq_times3[3] )
  );
  sg13g2_nand2b_1 _08806_ (
    .Y(_04031_),
    .A_N(\u_loop.freq_times3[1] ),
    .B(_02059_)
  );
  sg13g2_inv_1 _08807_ (
    .Y(_04032_),
    .A(\u_binner.phase[1] )
  );
  sg13g2_inv_1 _08808_ (
    .Y(_04033_),
    .A(_04032_)
  );
  sg13g2_nand3_1 _08809_ (
    .Y(_04034_),
    .A(_04031_),
    .B(\u_loop.freq_times3[0] ),
    .C(_04033_)
  );
  sg13g2_a22oi_1 _08810_ (
    .Y(_04035_),
    .A1(\u_loop.freq_times3[1] ),
    .A2(\u_binner.phase[2] ),
    .B1(\u_loop.freq_times3[2] ),
    .B2(_02478_)
  );
  sg13g2_nor2_1 _08811_ (
    .Y(_04036_),
    .A(\u_loop.freq_times3[2] ),
    .B(_02478_)
  );
  sg13g2_a221oi_1 _08812_ (
    .Y(_04037_),
    .A1(_04030_),
    .A2(_02476_),
    .B1(_04034_),
    .B2(_04035_),
    .C1(_04036_)
  );
  sg13g2_a221oi_1 _08813_ (
    .Y(_04038_),
    .A1(\u_loop.freq_times3[3] ),
    .A2(_02056_),
    .B1(_02055_),
    .B2(\u_loop.freq_times3[4] ),
    .C1(_04037_)
  );
  sg13g2_a22oi_1 _08814_ (
    .Y(_04039_),
    .A1(\u_loop.freq_times3[5] ),
    .A2(_02051_),
    .B1(\u_loop.freq_times3[6] ),
    .B2(_02052_)
  );
  sg13g2_o21ai_1 _08815_ (
    .Y(_04040_),
    .A1(_04029_),
    .A2(_04038_),
    .B1(_04039_)
  );
  sg13g2_inv_1 _08816_ (
    .Y(_04041_),
    .A(\u_loop.freq_times3[6] )
  );
  sg13g2_inv_1 _08817_ (
    .Y(_04042_),
    .A(\u_loop.freq_times3[7] )
  );
  sg13g2_a22oi_1 _08818_ (
    .Y(_04043_),
    .A1(_04041_),
    .A2(_02468_),
    .B1(_02470_),
    .B2(_04042_)
  );
  sg13g2_nand2_1 _08819_ (
    .Y(_04044_),
    .A(_04040_),
    .B(_04043_)
  );
  sg13g2_a22oi_1 _08820_ (
    .Y(_04045_),
    .A1(\u_loop.freq_times3[7] ),
    .A2(_02048_),
    .B1(\u_loop.freq_times3[8] ),
    .B2(_02043_)
  );
  sg13g2_inv_1 _08821_ (
    .Y(_04046_),
    .A(\u_loop.freq_times3[8] )
  );
  sg13g2_a22oi_1 _08822_ (
    .Y(_04047_),
    .A1(_04045_),
    .A2(_04044_),
    .B1(_01989_),
    .B2(_04046_)
  );
  sg13g2_o21ai_1 _08823_ (
    .Y(_04048_),
    .A1(\u_binner.phase[10] ),
    .A2(\u_loop.freq_times3[9] ),
    .B1(_04047_)
  );
  sg13g2_a22oi_1 _08824_ (
    .Y(_04049_),
    .A1(\u_loop.freq_times3[9] ),
    .A2(_02463_),
    .B1(\u_loop.freq_times3[10] ),
    .B2(_02464_)
  );
  sg13g2_nor2_1 _08825_ (
    .Y(_04050_),
    .A(\u_binner.phase[12] ),
    .B(\u_loop.freq_times3[11] )
  );
  sg13g2_a221oi_1 _08826_ (
    .Y(_04051_),
    .A1(_04025_),
    .A2(_02040_),
    .B1(_04048_),
    .B2(_04049_),
    .C1(_04050_)
  );
  sg13g2_a22oi_1 _08827_ (
    .Y(_04052_),
    .A1(\u_loop.freq_times3[11] ),
    .A2(_02459_),
    .B1(\u_loop.freq_times3[12] ),
    .B2(_02460_)
  );
  sg13g2_inv_1 _08828_ (
    .Y(_04053_),
    .A(\u_loop.freq_times3[13] )
  );
  sg13g2_nor2b_1 _08829_ (
    .Y(_04054_),
    .A(_04051_),
    .B_N(_04052_)
  );
  sg13g2_a221oi_1 _08830_ (
    .Y(_04055_),
    .A1(_04024_),
    .A2(_02457_),
    .B1(_01952_),
    .B2(_04053_),
    .C1(_04054_)
  );
  sg13g2_a221oi_1 _08831_ (
    .Y(_04056_),
    .A1(\u_loop.freq_times3[13] ),
    .A2(\u_binner.phase[14] ),
    .B1(_02036_),
    .B2(\u_loop.freq_times3[14] ),
    .C1(_04055_)
  );
  sg13g2_inv_1 _08832_ (
    .Y(_04057_),
    .A(\u_loop.freq_times3[15] )
  );
  sg13g2_inv_1 _08833_ (
    .Y(_04058_),
    .A(\u_loop.freq_times3[14] )
  );
  sg13g2_a22oi_1 _08834_ (
    .Y(_04059_),
    .A1(_04057_),
    .A2(_02031_),
    .B1(_03245_),
    .B2(_04058_)
  );
  sg13g2_a22oi_1 _08835_ (
    .Y(_04060_),
    .A1(\u_loop.freq_times3[15] ),
    .A2(_02032_),
    .B1(\u_loop.freq_times3[16] ),
    .B2(_02030_)
  );
  sg13g2_inv_1 _08836_ (
    .Y(_04061_),
    .A(_04059_)
  );
  sg13g2_o21ai_1 _08837_ (
    .Y(_04062_),
    .A1(_04056_),
    .A2(_04061_),
    .B1(_04060_)
  );
  sg13g2_inv_1 _08838_ (
    .Y(_04063_),
    .A(\u_loop.freq_times3[17] )
  );
  sg13g2_inv_1 _08839_ (
    .Y(_04064_),
    .A(\u_loop.freq_times3[16] )
  );
  sg13g2_a22oi_1 _08840_ (
    .Y(_04065_),
    .A1(_04063_),
    .A2(_02453_),
    .B1(_02029_),
    .B2(_04064_)
  );
  sg13g2_nor2_1 _08841_ (
    .Y(_04066_),
    .A(_04063_),
    .B(_02453_)
  );
  sg13g2_a221oi_1 _08842_ (
    .Y(_04067_),
    .A1(\u_binner.phase[19] ),
    .A2(\u_loop.freq_times3[18] ),
    .B1(_04062_),
    .B2(_04065_),
    .C1(_04066_)
  );
  sg13g2_inv_1 _08843_ (
    .Y(_04068_),
    .A(\u_loop.freq_times3[18] )
  );
  sg13g2_buf_1 _08844_ (
    .X(_04069_),
    .A(_02025_)
  );
  sg13g2_inv_1 _08845_ (
    .Y(_04070_),
    .A(\u_loop.freq_times3[19] )
  );
  sg13g2_a22oi_1 _08846_ (
    .Y(_04071_),
    .A1(_04068_),
    .A2(_01936_),
    .B1(_04069_),
    .B2(_04070_)
  );
  sg13g2_buf_1 _08847_ (
    .X(_04072_),
    .A(_02023_)
  );
  sg13g2_a22oi_1 _08848_ (
    .Y(_04073_),
    .A1(\u_loop.freq_times3[19] ),
    .A2(_02450_),
    .B1(\u_loop.freq_times3[20] ),
    .B2(_02506_)
  );
  sg13g2_inv_1 _08849_ (
    .Y(_04074_),
    .A(_04071_)
  );
  sg13g2_o21ai_1 _08850_ (
    .Y(_04075_),
    .A1(_04067_),
    .A2(_04074_),
    .B1(_04073_)
  );
  sg13g2_inv_1 _08851_ (
    .Y(_04076_),
    .A(\u_loop.freq_times3[20] )
  );
  sg13g2_inv_1 _08852_ (
    .Y(_04077_),
    .A(\u_loop.freq_times3[21] )
  );
  sg13g2_a22oi_1 _08853_ (
    .Y(_04078_),
    .A1(_04076_),
    .A2(_04072_),
    .B1(_02020_),
    .B2(_04077_)
  );
  sg13g2_a22oi_1 _08854_ (
    .Y(_04079_),
    .A1(\u_loop.freq_times3[22] ),
    .A2(_02447_),
    .B1(_02018_),
    .B2(\u_loop.freq_times3[21] )
  );
  sg13g2_nand2_1 _08855_ (
    .Y(_04080_),
    .A(_04078_),
    .B(_04075_)
  );
  sg13g2_nand2_1 _08856_ (
    .Y(_04081_),
    .A(_04079_),
    .B(_04080_)
  );
  sg13g2_o21ai_1 _08857_ (
    .Y(_04082_),
    .A1(\u_loop.freq_times3[22] ),
    .A2(_02447_),
    .B1(_04081_)
  );
  sg13g2_xnor2_1 _08858_ (
    .Y(_04083_),
    .A(_00033_),
    .B(_04082_)
  );
  sg13g2_inv_1 _08859_ (
    .Y(_04084_),
    .A(_04023_)
  );
  sg13g2_nor2_1 _08860_ (
    .Y(_04085_),
    .A(_04084_),
    .B(_04083_)
  );
  sg13g2_nand2_1 _08861_ (
    .Y(_04086_),
    .A(\u_binner.fine_q[6] ),
    .B(\u_binner.fine_q[7] )
  );
  sg13g2_inv_1 _08862_ (
    .Y(_04087_),
    .A(_00037_)
  );
  sg13g2_a22oi_1 _08863_ (
    .Y(_04088_),
    .A1(_04087_),
    .A2(_02447_),
    .B1(_02018_),
    .B2(\u_loop.freq_times7[22] )
  );
  sg13g2_inv_1 _08864_ (
    .Y(_04089_),
    .A(\u_loop.freq_times7[19] )
  );
  sg13g2_inv_1 _08865_ (
    .Y(_04090_),
    .A(\u_loop.freq_times7[15] )
  );
  sg13g2_inv_1 _08866_ (
    .Y(_04091_),
    .A(\u_loop.freq_times7[12] )
  );
  sg13g2_inv_1 _08867_ (
    .Y(_04092_),
    .A(\u_loop.freq_times7[11] )
  );
  sg13g2_a22oi_1 _08868_ (
    .Y(_04093_),
    .A1(_04091_),
    .A2(_02041_),
    .B1(_02040_),
    .B2(_04092_)
  );
  sg13g2_inv_1 _08869_ (
    .Y(_04094_),
    .A(\u_loop.freq_times7[8] )
  );
  sg13g2_inv_1 _08870_ (
    .Y(_04095_),
    .A(\u_loop.freq_times7[7] )
  );
  sg13g2_inv_1 _08871_ (
    .Y(_04096_),
    .A(\u_loop.freq_times7[5] )
  );
  sg13g2_inv_1 _08872_ (
    .Y(_04097_),
    .A(\u_loop.freq_times7[6] )
  );
  sg13g2_inv_1 _08873_ (
    .Y(_04098_),
    .A(\u_loop.freq_times7[4] )
  );
  sg13g2_inv_1 _08874_ (
    .Y(_04099_),
    .A(\u_loop.freq_times7[3] )
  );
  sg13g2_nor2_1 _08875_ (
    .Y(_04100_),
    .A(\u_binner.phase[1] ),
    .B(\u_loop.freq_times7[1] )
  );
  sg13g2_nor2_1 _08876_ (
    .Y(_04101_),
    .A(\u_binner.phase[2] ),
    .B(\u_loop.freq_times7[2] )
  );
  sg13g2_a22oi_1 _08877_ (
    .Y(_04102_),
    .A1(\u_loop.freq_times7[0] ),
    .A2(\u_binner.phase[0] ),
    .B1(\u_binner.phase[1] ),
    .B2(\u_loop.freq_times7[1] )
  );
  sg13g2_nor3_1 _08878_ (
    .Y(_04103_),
    .A(_04100_),
    .B(_04101_),
    .C(_04102_)
  );
  sg13g2_a221oi_1 _08879_ (
    .Y(_04104_),
    .A1(\u_loop.freq_times7[2] ),
    .A2(\u_binner.phase[2] ),
    .B1(_02478_),
    .B2(\u_loop.freq_times7[3] ),
    .C1(_04103_)
  );
  sg13g2_a221oi_1 _08880_ (
    .Y(_04105_),
    .A1(_04098_),
    .A2(_02476_),
    .B1(_04099_),
    .B2(_02058_),
    .C1(_04104_)
  );
  sg13g2_a221oi_1 _08881_ (
    .Y(_04106_),
    .A1(\u_loop.freq_times7[4] ),
    .A2(_02056_),
    .B1(_02055_),
    .B2(\u_loop.freq_times7[5] ),
    .C1(_04105_)
  );
  sg13g2_a221oi_1 _08882_ (
    .Y(_04107_),
    .A1(_04096_),
    .A2(_02472_),
    .B1(_04097_),
    .B2(_02474_),
    .C1(_04106_)
  );
  sg13g2_a221oi_1 _08883_ (
    .Y(_04108_),
    .A1(\u_loop.freq_times7[6] ),
    .A2(_02051_),
    .B1(_02052_),
    .B2(\u_loop.freq_times7[7] ),
    .C1(_04107_)
  );
  sg13g2_a221oi_1 _08884_ (
    .Y(_04109_),
    .A1(_04094_),
    .A2(_02470_),
    .B1(_04095_),
    .B2(_02468_),
    .C1(_04108_)
  );
  sg13g2_a221oi_1 _08885_ (
    .Y(_04110_),
    .A1(\u_loop.freq_times7[8] ),
    .A2(_02048_),
    .B1(_02043_),
    .B2(\u_loop.freq_times7[9] ),
    .C1(_04109_)
  );
  sg13g2_nor2_1 _08886_ (
    .Y(_04111_),
    .A(\u_loop.freq_times7[10] ),
    .B(_02463_)
  );
  sg13g2_nor2_1 _08887_ (
    .Y(_04112_),
    .A(\u_loop.freq_times7[9] ),
    .B(_02043_)
  );
  sg13g2_nor3_1 _08888_ (
    .Y(_04113_),
    .A(_04110_),
    .B(_04111_),
    .C(_04112_)
  );
  sg13g2_a21oi_1 _08889_ (
    .Y(_04114_),
    .A1(_02463_),
    .A2(\u_loop.freq_times7[10] ),
    .B1(_04113_)
  );
  sg13g2_o21ai_1 _08890_ (
    .Y(_04115_),
    .A1(_04092_),
    .A2(_02040_),
    .B1(_04114_)
  );
  sg13g2_inv_1 _08891_ (
    .Y(_04116_),
    .A(\u_loop.freq_times7[13] )
  );
  sg13g2_nor2_1 _08892_ (
    .Y(_04117_),
    .A(_02457_),
    .B(_04116_)
  );
  sg13g2_a221oi_1 _08893_ (
    .Y(_04118_),
    .A1(\u_loop.freq_times7[12] ),
    .A2(_02459_),
    .B1(_04093_),
    .B2(_04115_),
    .C1(_04117_)
  );
  sg13g2_inv_1 _08894_ (
    .Y(_04119_),
    .A(\u_loop.freq_times7[14] )
  );
  sg13g2_a22oi_1 _08895_ (
    .Y(_04120_),
    .A1(_04116_),
    .A2(_02457_),
    .B1(_01952_),
    .B2(_04119_)
  );
  sg13g2_nor2b_1 _08896_ (
    .Y(_04121_),
    .A(_04118_),
    .B_N(_04120_)
  );
  sg13g2_a221oi_1 _08897_ (
    .Y(_04122_),
    .A1(\u_binner.phase[15] ),
    .A2(\u_loop.freq_times7[15] ),
    .B1(\u_loop.freq_times7[14] ),
    .B2(\u_binner.phase[14] ),
    .C1(_04121_)
  );
  sg13g2_a21oi_1 _08898_ (
    .Y(_04123_),
    .A1(_04090_),
    .A2(_02034_),
    .B1(_04122_)
  );
  sg13g2_inv_1 _08899_ (
    .Y(_04124_),
    .A(\u_loop.freq_times7[18] )
  );
  sg13g2_o21ai_1 _08900_ (
    .Y(_04125_),
    .A1(\u_binner.phase[16] ),
    .A2(\u_loop.freq_times7[16] ),
    .B1(_04123_)
  );
  sg13g2_a22oi_1 _08901_ (
    .Y(_04126_),
    .A1(\u_loop.freq_times7[16] ),
    .A2(\u_binner.phase[16] ),
    .B1(\u_loop.freq_times7[17] ),
    .B2(\u_binner.phase[17] )
  );
  sg13g2_nor2_1 _08902_ (
    .Y(_04127_),
    .A(\u_loop.freq_times7[17] ),
    .B(_02030_)
  );
  sg13g2_a221oi_1 _08903_ (
    .Y(_04128_),
    .A1(_04124_),
    .A2(_02453_),
    .B1(_04125_),
    .B2(_04126_),
    .C1(_04127_)
  );
  sg13g2_a221oi_1 _08904_ (
    .Y(_04129_),
    .A1(\u_loop.freq_times7[18] ),
    .A2(_02454_),
    .B1(_02455_),
    .B2(\u_loop.freq_times7[19] ),
    .C1(_04128_)
  );
  sg13g2_a21oi_1 _08905_ (
    .Y(_04130_),
    .A1(_04089_),
    .A2(_02452_),
    .B1(_04129_)
  );
  sg13g2_o21ai_1 _08906_ (
    .Y(_04131_),
    .A1(\u_loop.freq_times7[20] ),
    .A2(_02450_),
    .B1(_04130_)
  );
  sg13g2_a22oi_1 _08907_ (
    .Y(_04132_),
    .A1(\u_loop.freq_times7[20] ),
    .A2(_02450_),
    .B1(\u_loop.freq_times7[21] ),
    .B2(_02506_)
  );
  sg13g2_inv_1 _08908_ (
    .Y(_04133_),
    .A(\u_loop.freq_times7[21] )
  );
  sg13g2_a22oi_1 _08909_ (
    .Y(_04134_),
    .A1(_04131_),
    .A2(_04132_),
    .B1(_04133_),
    .B2(_04072_)
  );
  sg13g2_o21ai_1 _08910_ (
    .Y(_04135_),
    .A1(\u_loop.freq_times7[22] ),
    .A2(_02018_),
    .B1(_04134_)
  );
  sg13g2_a22oi_1 _08911_ (
    .Y(_04136_),
    .A1(_02093_),
    .A2(_00037_),
    .B1(_04088_),
    .B2(_04135_)
  );
  sg13g2_xor2_1 _08912_ (
    .X(_04137_),
    .A(_00038_),
    .B(_04136_)
  );
  sg13g2_nand2_1 _08913_ (
    .Y(_04138_),
    .A(_04021_),
    .B(_04020_)
  );
  sg13g2_o21ai_1 _08914_ (
    .Y(_04139_),
    .A1(_04086_),
    .A2(_04137_),
    .B1(_04138_)
  );
  sg13g2_nor3_1 _08915_ (
    .Y(_04140_),
    .A(_04022_),
    .B(_04085_),
    .C(_04139_)
  );
  sg13g2_xor2_1 _08916_ (
    .X(_04141_),
    .A(\u_loop.freq_times5[24] ),
    .B(_02510_)
  );
  sg13g2_nor2_1 _08917_ (
    .Y(_04142_),
    .A(\u_binner.fine_q[7] ),
    .B(_04021_)
  );
  sg13g2_nand2_1 _08918_ (
    .Y(_04143_),
    .A(_04141_),
    .B(_04142_)
  );
  sg13g2_inv_1 _08919_ (
    .Y(_04144_),
    .A(\u_loop.freq_times3[11] )
  );
  sg13g2_inv_1 _08920_ (
    .Y(_04145_),
    .A(\u_loop.freq_times3[9] )
  );
  sg13g2_nor2_1 _08921_ (
    .Y(_04146_),
    .A(_04033_),
    .B(\u_loop.freq_times3[1] )
  );
  sg13g2_nor2_1 _08922_ (
    .Y(_04147_),
    .A(_02060_),
    .B(\u_loop.freq_times3[2] )
  );
  sg13g2_a22oi_1 _08923_ (
    .Y(_04148_),
    .A1(\u_loop.freq_times3[0] ),
    .A2(\u_binner.phase[0] ),
    .B1(\u_binner.phase[1] ),
    .B2(\u_loop.freq_times3[1] )
  );
  sg13g2_nor3_1 _08924_ (
    .Y(_04149_),
    .A(_04146_),
    .B(_04147_),
    .C(_04148_)
  );
  sg13g2_a221oi_1 _08925_ (
    .Y(_04150_),
    .A1(\u_loop.freq_times3[2] ),
    .A2(\u_binner.phase[2] ),
    .B1(_02478_),
    .B2(\u_loop.freq_times3[3] ),
    .C1(_04149_)
  );
  sg13g2_a221oi_1 _08926_ (
    .Y(_04151_),
    .A1(_04027_),
    .A2(_01978_),
    .B1(_04030_),
    .B2(_02058_),
    .C1(_04150_)
  );
  sg13g2_a221oi_1 _08927_ (
    .Y(_04152_),
    .A1(\u_loop.freq_times3[4] ),
    .A2(_02056_),
    .B1(_02055_),
    .B2(\u_loop.freq_times3[5] ),
    .C1(_04151_)
  );
  sg13g2_a221oi_1 _08928_ (
    .Y(_04153_),
    .A1(_04041_),
    .A2(_02474_),
    .B1(_04026_),
    .B2(_02472_),
    .C1(_04152_)
  );
  sg13g2_a221oi_1 _08929_ (
    .Y(_04154_),
    .A1(\u_loop.freq_times3[6] ),
    .A2(_02051_),
    .B1(_02052_),
    .B2(\u_loop.freq_times3[7] ),
    .C1(_04153_)
  );
  sg13g2_a221oi_1 _08930_ (
    .Y(_04155_),
    .A1(_04046_),
    .A2(_02047_),
    .B1(_04042_),
    .B2(_02468_),
    .C1(_04154_)
  );
  sg13g2_a221oi_1 _08931_ (
    .Y(_04156_),
    .A1(\u_loop.freq_times3[8] ),
    .A2(_02048_),
    .B1(_02043_),
    .B2(\u_loop.freq_times3[9] ),
    .C1(_04155_)
  );
  sg13g2_a221oi_1 _08932_ (
    .Y(_04157_),
    .A1(_04145_),
    .A2(_02044_),
    .B1(_04025_),
    .B2(_02046_),
    .C1(_04156_)
  );
  sg13g2_a221oi_1 _08933_ (
    .Y(_04158_),
    .A1(\u_loop.freq_times3[10] ),
    .A2(_02463_),
    .B1(_02464_),
    .B2(\u_loop.freq_times3[11] ),
    .C1(_04157_)
  );
  sg13g2_a221oi_1 _08934_ (
    .Y(_04159_),
    .A1(_04144_),
    .A2(_02040_),
    .B1(_04024_),
    .B2(_02041_),
    .C1(_04158_)
  );
  sg13g2_a221oi_1 _08935_ (
    .Y(_04160_),
    .A1(\u_loop.freq_times3[12] ),
    .A2(_02459_),
    .B1(_02460_),
    .B2(\u_loop.freq_times3[13] ),
    .C1(_04159_)
  );
  sg13g2_a221oi_1 _08936_ (
    .Y(_04161_),
    .A1(_04053_),
    .A2(_02457_),
    .B1(_04058_),
    .B2(_02038_),
    .C1(_04160_)
  );
  sg13g2_a221oi_1 _08937_ (
    .Y(_04162_),
    .A1(\u_loop.freq_times3[14] ),
    .A2(_02035_),
    .B1(_02036_),
    .B2(\u_loop.freq_times3[15] ),
    .C1(_04161_)
  );
  sg13g2_a221oi_1 _08938_ (
    .Y(_04163_),
    .A1(_04057_),
    .A2(_03245_),
    .B1(_04064_),
    .B2(_02031_),
    .C1(_04162_)
  );
  sg13g2_a221oi_1 _08939_ (
    .Y(_04164_),
    .A1(\u_loop.freq_times3[16] ),
    .A2(_02032_),
    .B1(_02030_),
    .B2(\u_loop.freq_times3[17] ),
    .C1(_04163_)
  );
  sg13g2_a221oi_1 _08940_ (
    .Y(_04165_),
    .A1(_04063_),
    .A2(_02029_),
    .B1(_04068_),
    .B2(_02453_),
    .C1(_04164_)
  );
  sg13g2_a221oi_1 _08941_ (
    .Y(_04166_),
    .A1(\u_loop.freq_times3[18] ),
    .A2(_02454_),
    .B1(_02455_),
    .B2(\u_loop.freq_times3[19] ),
    .C1(_04165_)
  );
  sg13g2_a22oi_1 _08942_ (
    .Y(_04167_),
    .A1(\u_loop.freq_times3[20] ),
    .A2(_02450_),
    .B1(\u_loop.freq_times3[21] ),
    .B2(_02506_)
  );
  sg13g2_a21oi_1 _08943_ (
    .Y(_04168_),
    .A1(_04076_),
    .A2(_04069_),
    .B1(_04166_)
  );
  sg13g2_o21ai_1 _08944_ (
    .Y(_04169_),
    .A1(\u_loop.freq_times3[19] ),
    .A2(_02455_),
    .B1(_04168_)
  );
  sg13g2_a22oi_1 _08945_ (
    .Y(_04170_),
    .A1(_04169_),
    .A2(_04167_),
    .B1(_04077_),
    .B2(_04072_)
  );
  sg13g2_o21ai_1 _08946_ (
    .Y(_04171_),
    .A1(\u_loop.freq_times3[22] ),
    .A2(\u_binner.phase[22] ),
    .B1(_04170_)
  );
  sg13g2_inv_1 _08947_ (
    .Y(_04172_),
    .A(_00033_)
  );
  sg13g2_a22oi_1 _08948_ (
    .Y(_04173_),
    .A1(_04172_),
    .A2(_02447_),
    .B1(_02018_),
    .B2(\u_loop.freq_times3[22] )
  );
  sg13g2_a22oi_1 _08949_ (
    .Y(_04174_),
    .A1(_04171_),
    .A2(_04173_),
    .B1(_00033_),
    .B2(_02093_)
  );
  sg13g2_xnor2_1 _08950_ (
    .Y(_04175_),
    .A(_00034_),
    .B(_04174_)
  );
  sg13g2_inv_1 _08951_ (
    .Y(_04176_),
    .A(_04086_)
  );
  sg13g2_inv_1 _08952_ (
    .Y(_04177_),
    .A(_00020_)
  );
  sg13g2_nand2_1 _08953_ (
    .Y(_04178_),
    .A(\u_loop.freq[0] ),
    .B(_04033_)
  );
  sg13g2_a21oi_1 _08954_ (
    .Y(_04179_),
    .A1(_01979_),
    .A2(_02059_),
    .B1(_04178_)
  );
  sg13g2_a221oi_1 _08955_ (
    .Y(_04180_),
    .A1(\u_loop.freq[2] ),
    .A2(\u_binner.phase[3] ),
    .B1(\u_loop.freq[1] ),
    .B2(_02060_),
    .C1(_04179_)
  );
  sg13g2_a221oi_1 _08956_ (
    .Y(_04181_),
    .A1(_02053_),
    .A2(_01978_),
    .B1(_02057_),
    .B2(_02058_),
    .C1(_04180_)
  );
  sg13g2_a221oi_1 _08957_ (
    .Y(_04182_),
    .A1(\u_loop.freq[4] ),
    .A2(_02055_),
    .B1(\u_loop.freq[3] ),
    .B2(_02056_),
    .C1(_04181_)
  );
  sg13g2_a221oi_1 _08958_ (
    .Y(_04183_),
    .A1(_02049_),
    .A2(_02474_),
    .B1(_01968_),
    .B2(_02472_),
    .C1(_04182_)
  );
  sg13g2_a221oi_1 _08959_ (
    .Y(_04184_),
    .A1(\u_loop.freq[5] ),
    .A2(_02051_),
    .B1(\u_loop.freq[6] ),
    .B2(_02052_),
    .C1(_04183_)
  );
  sg13g2_a221oi_1 _08960_ (
    .Y(_04185_),
    .A1(_02042_),
    .A2(_02047_),
    .B1(_01988_),
    .B2(_02468_),
    .C1(_04184_)
  );
  sg13g2_a221oi_1 _08961_ (
    .Y(_04186_),
    .A1(\u_loop.freq[8] ),
    .A2(_02043_),
    .B1(\u_loop.freq[7] ),
    .B2(_02048_),
    .C1(_04185_)
  );
  sg13g2_a221oi_1 _08962_ (
    .Y(_04187_),
    .A1(_02045_),
    .A2(_02044_),
    .B1(_02039_),
    .B2(_02046_),
    .C1(_04186_)
  );
  sg13g2_a221oi_1 _08963_ (
    .Y(_04188_),
    .A1(\u_loop.freq[9] ),
    .A2(\u_binner.phase[10] ),
    .B1(\u_loop.freq[10] ),
    .B2(\u_binner.phase[11] ),
    .C1(_04187_)
  );
  sg13g2_a221oi_1 _08964_ (
    .Y(_04189_),
    .A1(_01955_),
    .A2(_03233_),
    .B1(_01951_),
    .B2(_02041_),
    .C1(_04188_)
  );
  sg13g2_a221oi_1 _08965_ (
    .Y(_04190_),
    .A1(\u_loop.freq[12] ),
    .A2(\u_binner.phase[13] ),
    .B1(\u_loop.freq[11] ),
    .B2(\u_binner.phase[12] ),
    .C1(_04189_)
  );
  sg13g2_a221oi_1 _08966_ (
    .Y(_04191_),
    .A1(_02033_),
    .A2(_02038_),
    .B1(_02037_),
    .B2(_01956_),
    .C1(_04190_)
  );
  sg13g2_a221oi_1 _08967_ (
    .Y(_04192_),
    .A1(\u_loop.freq[13] ),
    .A2(_02035_),
    .B1(\u_loop.freq[14] ),
    .B2(_02036_),
    .C1(_04191_)
  );
  sg13g2_a221oi_1 _08968_ (
    .Y(_04193_),
    .A1(_02027_),
    .A2(_03250_),
    .B1(_01941_),
    .B2(_03245_),
    .C1(_04192_)
  );
  sg13g2_a221oi_1 _08969_ (
    .Y(_04194_),
    .A1(\u_loop.freq[16] ),
    .A2(\u_binner.phase[17] ),
    .B1(\u_loop.freq[15] ),
    .B2(\u_binner.phase[16] ),
    .C1(_04193_)
  );
  sg13g2_a221oi_1 _08970_ (
    .Y(_04195_),
    .A1(_01937_),
    .A2(_01942_),
    .B1(_02026_),
    .B2(_02028_),
    .C1(_04194_)
  );
  sg13g2_a221oi_1 _08971_ (
    .Y(_04196_),
    .A1(\u_loop.freq[17] ),
    .A2(\u_binner.phase[18] ),
    .B1(\u_loop.freq[18] ),
    .B2(\u_binner.phase[19] ),
    .C1(_04195_)
  );
  sg13g2_a221oi_1 _08972_ (
    .Y(_04197_),
    .A1(_02022_),
    .A2(_02025_),
    .B1(_02024_),
    .B2(_01936_),
    .C1(_04196_)
  );
  sg13g2_a221oi_1 _08973_ (
    .Y(_04198_),
    .A1(\u_loop.freq[20] ),
    .A2(_02506_),
    .B1(\u_loop.freq[19] ),
    .B2(\u_binner.phase[20] ),
    .C1(_04197_)
  );
  sg13g2_a221oi_1 _08974_ (
    .Y(_04199_),
    .A1(_02019_),
    .A2(_02023_),
    .B1(_02017_),
    .B2(_02021_),
    .C1(_04198_)
  );
  sg13g2_a221oi_1 _08975_ (
    .Y(_04200_),
    .A1(\u_loop.freq[22] ),
    .A2(\u_binner.phase[23] ),
    .B1(\u_loop.freq[21] ),
    .B2(\u_binner.phase[22] ),
    .C1(_04199_)
  );
  sg13g2_a21oi_1 _08976_ (
    .Y(_04201_),
    .A1(_02096_),
    .A2(_02016_),
    .B1(_04200_)
  );
  sg13g2_nand2_1 _08977_ (
    .Y(_04202_),
    .A(_04201_),
    .B(_04177_)
  );
  sg13g2_o21ai_1 _08978_ (
    .Y(_04203_),
    .A1(_04177_),
    .A2(_04201_),
    .B1(_04202_)
  );
  sg13g2_a22oi_1 _08979_ (
    .Y(_04204_),
    .A1(\u_loop.freq[0] ),
    .A2(\u_binner.phase[0] ),
    .B1(_04033_),
    .B2(\u_loop.freq[1] )
  );
  sg13g2_a221oi_1 _08980_ (
    .Y(_04205_),
    .A1(_01979_),
    .A2(_04032_),
    .B1(_02057_),
    .B2(_02059_),
    .C1(_04204_)
  );
  sg13g2_a221oi_1 _08981_ (
    .Y(_04206_),
    .A1(\u_loop.freq[3] ),
    .A2(\u_binner.phase[3] ),
    .B1(\u_loop.freq[2] ),
    .B2(_02060_),
    .C1(_04205_)
  );
  sg13g2_a221oi_1 _08982_ (
    .Y(_04207_),
    .A1(_01968_),
    .A2(_02476_),
    .B1(_02053_),
    .B2(_02058_),
    .C1(_04206_)
  );
  sg13g2_a221oi_1 _08983_ (
    .Y(_04208_),
    .A1(\u_loop.freq[4] ),
    .A2(\u_binner.phase[4] ),
    .B1(\u_loop.freq[5] ),
    .B2(\u_binner.phase[5] ),
    .C1(_04207_)
  );
  sg13g2_a221oi_1 _08984_ (
    .Y(_04209_),
    .A1(_02049_),
    .A2(_02472_),
    .B1(_01988_),
    .B2(_02474_),
    .C1(_04208_)
  );
  sg13g2_a221oi_1 _08985_ (
    .Y(_04210_),
    .A1(\u_loop.freq[7] ),
    .A2(\u_binner.phase[7] ),
    .B1(\u_loop.freq[6] ),
    .B2(\u_binner.phase[6] ),
    .C1(_04209_)
  );
  sg13g2_a221oi_1 _08986_ (
    .Y(_04211_),
    .A1(_02045_),
    .A2(_02470_),
    .B1(_02042_),
    .B2(_02468_),
    .C1(_04210_)
  );
  sg13g2_a221oi_1 _08987_ (
    .Y(_04212_),
    .A1(\u_loop.freq[8] ),
    .A2(\u_binner.phase[8] ),
    .B1(\u_loop.freq[9] ),
    .B2(\u_binner.phase[9] ),
    .C1(_04211_)
  );
  sg13g2_a221oi_1 _08988_ (
    .Y(_04213_),
    .A1(_02039_),
    .A2(_01989_),
    .B1(_01955_),
    .B2(_02046_),
    .C1(_04212_)
  );
  sg13g2_a221oi_1 _08989_ (
    .Y(_04214_),
    .A1(\u_loop.freq[11] ),
    .A2(\u_binner.phase[11] ),
    .B1(\u_loop.freq[10] ),
    .B2(\u_binner.phase[10] ),
    .C1(_04213_)
  );
  sg13g2_a221oi_1 _08990_ (
    .Y(_04215_),
    .A1(_01951_),
    .A2(_03233_),
    .B1(_02037_),
    .B2(_02041_),
    .C1(_04214_)
  );
  sg13g2_a221oi_1 _08991_ (
    .Y(_04216_),
    .A1(\u_loop.freq[13] ),
    .A2(_02460_),
    .B1(\u_loop.freq[12] ),
    .B2(_02459_),
    .C1(_04215_)
  );
  sg13g2_a221oi_1 _08992_ (
    .Y(_04217_),
    .A1(_02033_),
    .A2(_02457_),
    .B1(_01941_),
    .B2(_02038_),
    .C1(_04216_)
  );
  sg13g2_a221oi_1 _08993_ (
    .Y(_04218_),
    .A1(\u_loop.freq[14] ),
    .A2(_02035_),
    .B1(\u_loop.freq[15] ),
    .B2(_02036_),
    .C1(_04217_)
  );
  sg13g2_a221oi_1 _08994_ (
    .Y(_04219_),
    .A1(_02027_),
    .A2(_03245_),
    .B1(_01937_),
    .B2(_03250_),
    .C1(_04218_)
  );
  sg13g2_a221oi_1 _08995_ (
    .Y(_04220_),
    .A1(\u_loop.freq[17] ),
    .A2(\u_binner.phase[17] ),
    .B1(\u_loop.freq[16] ),
    .B2(_02032_),
    .C1(_04219_)
  );
  sg13g2_a221oi_1 _08996_ (
    .Y(_04221_),
    .A1(_02026_),
    .A2(_02029_),
    .B1(_02024_),
    .B2(_02028_),
    .C1(_04220_)
  );
  sg13g2_a221oi_1 _08997_ (
    .Y(_04222_),
    .A1(\u_loop.freq[18] ),
    .A2(_02454_),
    .B1(\u_loop.freq[19] ),
    .B2(_02455_),
    .C1(_04221_)
  );
  sg13g2_a221oi_1 _08998_ (
    .Y(_04223_),
    .A1(_02019_),
    .A2(_04069_),
    .B1(_02022_),
    .B2(_02452_),
    .C1(_04222_)
  );
  sg13g2_a221oi_1 _08999_ (
    .Y(_04224_),
    .A1(\u_loop.freq[20] ),
    .A2(\u_binner.phase[20] ),
    .B1(\u_loop.freq[21] ),
    .B2(\u_binner.phase[21] ),
    .C1(_04223_)
  );
  sg13g2_a221oi_1 _09000_ (
    .Y(_04225_),
    .A1(_02096_),
    .A2(_02021_),
    .B1(_02017_),
    .B2(_02023_),
    .C1(_04224_)
  );
  sg13g2_a221oi_1 _09001_ (
    .Y(_04226_),
    .A1(_04177_),
    .A2(\u_binner.phase[23] ),
    .B1(\u_loop.freq[22] ),
    .B2(\u_binner.phase[22] ),
    .C1(_04225_)
  );
  sg13g2_a21oi_1 _09002_ (
    .Y(_04227_),
    .A1(_00020_),
    .A2(_02016_),
    .B1(_04226_)
  );
  sg13g2_a21oi_1 _09003_ (
    .Y(_04228_),
    .A1(_04227_),
    .A2(_04142_),
    .B1(\u_binner.fine_q[8] )
  );
  sg13g2_o21ai_1 _09004_ (
    .Y(_04229_),
    .A1(_04084_),
    .A2(_04203_),
    .B1(_04228_)
  );
  sg13g2_a21oi_1 _09005_ (
    .Y(_04230_),
    .A1(_04175_),
    .A2(_04176_),
    .B1(_04229_)
  );
  sg13g2_a21oi_1 _09006_ (
    .Y(_04231_),
    .A1(_04140_),
    .A2(_04143_),
    .B1(_04230_)
  );
  sg13g2_xor2_1 _09007_ (
    .X(_04232_),
    .A(_04019_),
    .B(_04231_)
  );
  sg13g2_nand2_1 _09008_ (
    .Y(_04233_),
    .A(_04231_),
    .B(\u_binner.half[0] )
  );
  sg13g2_nand2b_1 _09009_ (
    .Y(_04234_),
    .A_N(_00038_),
    .B(_04136_)
  );
  sg13g2_xor2_1 _09010_ (
    .X(_04235_),
    .A(_00039_),
    .B(_04234_)
  );
  sg13g2_nand2_1 _09011_ (
    .Y(_04236_),
    .A(\u_loop.freq[22] ),
    .B(_02082_)
  );
  sg13g2_nor2_1 _09012_ (
    .Y(_04237_),
    .A(_00020_),
    .B(_04236_)
  );
  sg13g2_a21oi_1 _09013_ (
    .Y(_04238_),
    .A1(_04236_),
    .A2(_00020_),
    .B1(_04237_)
  );
  sg13g2_a221oi_1 _09014_ (
    .Y(_04239_),
    .A1(_04235_),
    .A2(_04176_),
    .B1(_04238_),
    .B2(_04021_),
    .C1(_04022_)
  );
  sg13g2_or2_1 _09015_ (
    .X(_04240_),
    .A(_04082_),
    .B(_00033_)
  );
  sg13g2_nor2_1 _09016_ (
    .Y(_04241_),
    .A(_00034_),
    .B(_04240_)
  );
  sg13g2_a21oi_1 _09017_ (
    .Y(_04242_),
    .A1(_04240_),
    .A2(_00034_),
    .B1(_04241_)
  );
  sg13g2_xor2_1 _09018_ (
    .X(_04243_),
    .A(_00036_),
    .B(_02511_)
  );
  sg13g2_a22oi_1 _09019_ (
    .Y(_04244_),
    .A1(_04242_),
    .A2(_04023_),
    .B1(_04142_),
    .B2(_04243_)
  );
  sg13g2_inv_1 _09020_ (
    .Y(_04245_),
    .A(_04202_)
  );
  sg13g2_nor2b_1 _09021_ (
    .Y(_04246_),
    .A(_00034_),
    .B_N(_04174_)
  );
  sg13g2_xor2_1 _09022_ (
    .X(_04247_),
    .A(\u_loop.freq_times3[25] ),
    .B(_04246_)
  );
  sg13g2_a221oi_1 _09023_ (
    .Y(_04248_),
    .A1(_04245_),
    .A2(_04023_),
    .B1(_04247_),
    .B2(_04176_),
    .C1(\u_binner.fine_q[8] )
  );
  sg13g2_a21oi_1 _09024_ (
    .Y(_04249_),
    .A1(_04239_),
    .A2(_04244_),
    .B1(_04248_)
  );
  sg13g2_xnor2_1 _09025_ (
    .Y(_04250_),
    .A(_04233_),
    .B(_04249_)
  );
  sg13g2_nand2_1 _09026_ (
    .Y(_04251_),
    .A(_04246_),
    .B(\u_loop.freq_times3[25] )
  );
  sg13g2_xnor2_1 _09027_ (
    .Y(_04252_),
    .A(\u_loop.freq_times3[26] ),
    .B(_04251_)
  );
  sg13g2_nor2_1 _09028_ (
    .Y(_04253_),
    .A(\u_binner.fine_q[8] ),
    .B(_04086_)
  );
  sg13g2_nor2_1 _09029_ (
    .Y(_04254_),
    .A(_03177_),
    .B(_03269_)
  );
  sg13g2_a21oi_1 _09030_ (
    .Y(_04255_),
    .A1(_03326_),
    .A2(\u_loop.freq_next[2] ),
    .B1(_04254_)
  );
  sg13g2_xor2_1 _09031_ (
    .X(_04256_),
    .A(\u_loop.freq_times5[26] ),
    .B(_02512_)
  );
  sg13g2_nor2_1 _09032_ (
    .Y(_04257_),
    .A(_00039_),
    .B(_04234_)
  );
  sg13g2_xor2_1 _09033_ (
    .X(_04258_),
    .A(\u_loop.freq_times7[26] ),
    .B(_04257_)
  );
  sg13g2_a22oi_1 _09034_ (
    .Y(_04259_),
    .A1(_04256_),
    .A2(_04142_),
    .B1(_04176_),
    .B2(_04258_)
  );
  sg13g2_xor2_1 _09035_ (
    .X(_04260_),
    .A(\u_loop.freq_times3[25] ),
    .B(_04241_)
  );
  sg13g2_a22oi_1 _09036_ (
    .Y(_04261_),
    .A1(_04260_),
    .A2(_04023_),
    .B1(_04021_),
    .B2(_04237_)
  );
  sg13g2_a21oi_1 _09037_ (
    .Y(_04262_),
    .A1(_04259_),
    .A2(_04261_),
    .B1(_04022_)
  );
  sg13g2_a21oi_1 _09038_ (
    .Y(_04263_),
    .A1(_04252_),
    .A2(_04253_),
    .B1(_04262_)
  );
  sg13g2_nor2b_1 _09039_ (
    .Y(_04264_),
    .A(_04233_),
    .B_N(_04249_)
  );
  sg13g2_xnor2_1 _09040_ (
    .Y(_04265_),
    .A(_04263_),
    .B(_04264_)
  );
  sg13g2_nor2_1 _09041_ (
    .Y(_04266_),
    .A(\u_loop.freq_next[1] ),
    .B(\u_loop.freq_next[0] )
  );
  sg13g2_a21oi_1 _09042_ (
    .Y(_04267_),
    .A1(\u_loop.freq_next[0] ),
    .A2(\u_loop.freq_next[1] ),
    .B1(_04266_)
  );
  sg13g2_buf_1 _09043_ (
    .X(_04268_),
    .A(_03201_)
  );
  sg13g2_nor2_1 _09044_ (
    .Y(_04269_),
    .A(_00021_),
    .B(_04268_)
  );
  sg13g2_buf_2 _09045_ (
    .X(_04270_),
    .A(_03199_)
  );
  sg13g2_nand2_1 _09046_ (
    .Y(_04271_),
    .A(_03202_),
    .B(\u_loop.freq_next[20] )
  );
  sg13g2_nand2_1 _09047_ (
    .Y(_04272_),
    .A(_03202_),
    .B(\u_loop.freq_next[21] )
  );
  sg13g2_nor2_1 _09048_ (
    .Y(_04273_),
    .A(_04270_),
    .B(_03197_)
  );
  sg13g2_buf_1 _09049_ (
    .X(_04274_),
    .A(_03376_)
  );
  sg13g2_nor2_1 _09050_ (
    .Y(_04275_),
    .A(_03197_),
    .B(_04274_)
  );
  sg13g2_buf_1 _09051_ (
    .X(_04276_),
    .A(_03371_)
  );
  sg13g2_nor2_1 _09052_ (
    .Y(_04277_),
    .A(_04276_),
    .B(_03195_)
  );
  sg13g2_buf_1 _09053_ (
    .X(_04278_),
    .A(_03366_)
  );
  sg13g2_nor2_1 _09054_ (
    .Y(_04279_),
    .A(_04278_),
    .B(_03193_)
  );
  sg13g2_buf_1 _09055_ (
    .X(_04280_),
    .A(_03361_)
  );
  sg13g2_nor2_1 _09056_ (
    .Y(_04281_),
    .A(_04280_),
    .B(_03191_)
  );
  sg13g2_buf_1 _09057_ (
    .X(_04282_),
    .A(_03357_)
  );
  sg13g2_nor2_1 _09058_ (
    .Y(_04283_),
    .A(_04282_),
    .B(_03189_)
  );
  sg13g2_buf_1 _09059_ (
    .X(_04284_),
    .A(_03352_)
  );
  sg13g2_nor2_1 _09060_ (
    .Y(_04285_),
    .A(_04284_),
    .B(_03187_)
  );
  sg13g2_nor2_1 _09061_ (
    .Y(_04286_),
    .A(_03343_),
    .B(_03185_)
  );
  sg13g2_inv_1 _09062_ (
    .Y(_04287_),
    .A(\u_loop.freq_next[5] )
  );
  sg13g2_nor2_1 _09063_ (
    .Y(_04288_),
    .A(_04287_),
    .B(_03183_)
  );
  sg13g2_a22oi_1 _09064_ (
    .Y(_04289_),
    .A1(_03331_),
    .A2(_03177_),
    .B1(_03180_),
    .B2(_03178_)
  );
  sg13g2_nor2_1 _09065_ (
    .Y(_04290_),
    .A(\u_loop.freq_next[0] ),
    .B(\u_loop.freq_next[2] )
  );
  sg13g2_nor2_1 _09066_ (
    .Y(_04291_),
    .A(_03326_),
    .B(_04290_)
  );
  sg13g2_a22oi_1 _09067_ (
    .Y(_04292_),
    .A1(_04289_),
    .A2(_04291_),
    .B1(_03180_),
    .B2(_03178_)
  );
  sg13g2_inv_1 _09068_ (
    .Y(_04293_),
    .A(_04292_)
  );
  sg13g2_inv_1 _09069_ (
    .Y(_04294_),
    .A(\u_loop.freq_next[4] )
  );
  sg13g2_nand2_1 _09070_ (
    .Y(_04295_),
    .A(_04294_),
    .B(_03179_)
  );
  sg13g2_nor2_1 _09071_ (
    .Y(_04296_),
    .A(_03179_),
    .B(_04294_)
  );
  sg13g2_a21oi_1 _09072_ (
    .Y(_04297_),
    .A1(_04293_),
    .A2(_04295_),
    .B1(_04296_)
  );
  sg13g2_nand2_1 _09073_ (
    .Y(_04298_),
    .A(\u_loop.freq_next[4] ),
    .B(\u_loop.freq_next[5] )
  );
  sg13g2_nor2_1 _09074_ (
    .Y(_04299_),
    .A(\u_loop.freq_next[5] ),
    .B(\u_loop.freq_next[4] )
  );
  sg13g2_a21oi_1 _09075_ (
    .Y(_04300_),
    .A1(_04297_),
    .A2(_04298_),
    .B1(_04299_)
  );
  sg13g2_nand2_1 _09076_ (
    .Y(_04301_),
    .A(_04287_),
    .B(_03183_)
  );
  sg13g2_o21ai_1 _09077_ (
    .Y(_04302_),
    .A1(_04288_),
    .A2(_04300_),
    .B1(_04301_)
  );
  sg13g2_nand2_1 _09078_ (
    .Y(_04303_),
    .A(_03184_),
    .B(\u_loop.freq_next[7] )
  );
  sg13g2_nor2_1 _09079_ (
    .Y(_04304_),
    .A(_03184_),
    .B(\u_loop.freq_next[7] )
  );
  sg13g2_a21oi_1 _09080_ (
    .Y(_04305_),
    .A1(_04302_),
    .A2(_04303_),
    .B1(_04304_)
  );
  sg13g2_nand2_1 _09081_ (
    .Y(_04306_),
    .A(_03343_),
    .B(_03185_)
  );
  sg13g2_o21ai_1 _09082_ (
    .Y(_04307_),
    .A1(_04286_),
    .A2(_04305_),
    .B1(_04306_)
  );
  sg13g2_nand2_1 _09083_ (
    .Y(_04308_),
    .A(\u_loop.freq_next[8] ),
    .B(\u_loop.freq_next[9] )
  );
  sg13g2_nor2_1 _09084_ (
    .Y(_04309_),
    .A(_03186_),
    .B(\u_loop.freq_next[9] )
  );
  sg13g2_a21oi_1 _09085_ (
    .Y(_04310_),
    .A1(_04307_),
    .A2(_04308_),
    .B1(_04309_)
  );
  sg13g2_nand2_1 _09086_ (
    .Y(_04311_),
    .A(_04284_),
    .B(_03187_)
  );
  sg13g2_o21ai_1 _09087_ (
    .Y(_04312_),
    .A1(_04285_),
    .A2(_04310_),
    .B1(_04311_)
  );
  sg13g2_nand2_1 _09088_ (
    .Y(_04313_),
    .A(\u_loop.freq_next[10] ),
    .B(\u_loop.freq_next[11] )
  );
  sg13g2_nor2_1 _09089_ (
    .Y(_04314_),
    .A(\u_loop.freq_next[10] ),
    .B(\u_loop.freq_next[11] )
  );
  sg13g2_a21oi_1 _09090_ (
    .Y(_04315_),
    .A1(_04312_),
    .A2(_04313_),
    .B1(_04314_)
  );
  sg13g2_nand2_1 _09091_ (
    .Y(_04316_),
    .A(_04282_),
    .B(_03189_)
  );
  sg13g2_o21ai_1 _09092_ (
    .Y(_04317_),
    .A1(_04283_),
    .A2(_04315_),
    .B1(_04316_)
  );
  sg13g2_nand2_1 _09093_ (
    .Y(_04318_),
    .A(\u_loop.freq_next[12] ),
    .B(\u_loop.freq_next[13] )
  );
  sg13g2_nor2_1 _09094_ (
    .Y(_04319_),
    .A(\u_loop.freq_next[12] ),
    .B(\u_loop.freq_next[13] )
  );
  sg13g2_a21oi_1 _09095_ (
    .Y(_04320_),
    .A1(_04317_),
    .A2(_04318_),
    .B1(_04319_)
  );
  sg13g2_nand2_1 _09096_ (
    .Y(_04321_),
    .A(_04280_),
    .B(_03191_)
  );
  sg13g2_o21ai_1 _09097_ (
    .Y(_04322_),
    .A1(_04281_),
    .A2(_04320_),
    .B1(_04321_)
  );
  sg13g2_nand2_1 _09098_ (
    .Y(_04323_),
    .A(\u_loop.freq_next[14] ),
    .B(\u_loop.freq_next[15] )
  );
  sg13g2_nor2_1 _09099_ (
    .Y(_04324_),
    .A(\u_loop.freq_next[14] ),
    .B(\u_loop.freq_next[15] )
  );
  sg13g2_a21oi_1 _09100_ (
    .Y(_04325_),
    .A1(_04322_),
    .A2(_04323_),
    .B1(_04324_)
  );
  sg13g2_nand2_1 _09101_ (
    .Y(_04326_),
    .A(_03366_),
    .B(_03193_)
  );
  sg13g2_o21ai_1 _09102_ (
    .Y(_04327_),
    .A1(_04279_),
    .A2(_04325_),
    .B1(_04326_)
  );
  sg13g2_nand2_1 _09103_ (
    .Y(_04328_),
    .A(\u_loop.freq_next[16] ),
    .B(\u_loop.freq_next[17] )
  );
  sg13g2_nor2_1 _09104_ (
    .Y(_04329_),
    .A(\u_loop.freq_next[16] ),
    .B(\u_loop.freq_next[17] )
  );
  sg13g2_a21oi_1 _09105_ (
    .Y(_04330_),
    .A1(_04327_),
    .A2(_04328_),
    .B1(_04329_)
  );
  sg13g2_nand2_1 _09106_ (
    .Y(_04331_),
    .A(_03195_),
    .B(_03371_)
  );
  sg13g2_o21ai_1 _09107_ (
    .Y(_04332_),
    .A1(_04277_),
    .A2(_04330_),
    .B1(_04331_)
  );
  sg13g2_nand2_1 _09108_ (
    .Y(_04333_),
    .A(\u_loop.freq_next[18] ),
    .B(\u_loop.freq_next[19] )
  );
  sg13g2_nor2_1 _09109_ (
    .Y(_04334_),
    .A(\u_loop.freq_next[18] ),
    .B(\u_loop.freq_next[19] )
  );
  sg13g2_a21oi_1 _09110_ (
    .Y(_04335_),
    .A1(_04332_),
    .A2(_04333_),
    .B1(_04334_)
  );
  sg13g2_nand2_1 _09111_ (
    .Y(_04336_),
    .A(_04274_),
    .B(_03197_)
  );
  sg13g2_o21ai_1 _09112_ (
    .Y(_04337_),
    .A1(_04275_),
    .A2(_04335_),
    .B1(_04336_)
  );
  sg13g2_a21oi_1 _09113_ (
    .Y(_04338_),
    .A1(_04270_),
    .A2(_03197_),
    .B1(_04337_)
  );
  sg13g2_nor2_1 _09114_ (
    .Y(_04339_),
    .A(_04273_),
    .B(_04338_)
  );
  sg13g2_a22oi_1 _09115_ (
    .Y(_04340_),
    .A1(_04270_),
    .A2(_04271_),
    .B1(_04272_),
    .B2(_04339_)
  );
  sg13g2_nand2_1 _09116_ (
    .Y(_04341_),
    .A(_04268_),
    .B(_00021_)
  );
  sg13g2_o21ai_1 _09117_ (
    .Y(_04342_),
    .A1(_04269_),
    .A2(_04340_),
    .B1(_04341_)
  );
  sg13g2_a21o_1 _09118_ (
    .X(_04343_),
    .A1(_04269_),
    .A2(_04340_),
    .B1(_04342_)
  );
  sg13g2_nor2_1 _09119_ (
    .Y(_04344_),
    .A(_04290_),
    .B(_04254_)
  );
  sg13g2_o21ai_1 _09120_ (
    .Y(_04345_),
    .A1(_03326_),
    .A2(_04344_),
    .B1(_04255_)
  );
  sg13g2_xor2_1 _09121_ (
    .X(_04346_),
    .A(_04291_),
    .B(_04289_)
  );
  sg13g2_nor2b_1 _09122_ (
    .Y(_04347_),
    .A(_04296_),
    .B_N(_04295_)
  );
  sg13g2_xor2_1 _09123_ (
    .X(_04348_),
    .A(_04293_),
    .B(_04347_)
  );
  sg13g2_nor2b_1 _09124_ (
    .Y(_04349_),
    .A(_04299_),
    .B_N(_04298_)
  );
  sg13g2_xnor2_1 _09125_ (
    .Y(_04350_),
    .A(_04349_),
    .B(_04297_)
  );
  sg13g2_nor2b_1 _09126_ (
    .Y(_04351_),
    .A(_04288_),
    .B_N(_04301_)
  );
  sg13g2_xor2_1 _09127_ (
    .X(_04352_),
    .A(_04351_),
    .B(_04300_)
  );
  sg13g2_nor2b_1 _09128_ (
    .Y(_04353_),
    .A(_04304_),
    .B_N(_04303_)
  );
  sg13g2_xnor2_1 _09129_ (
    .Y(_04354_),
    .A(_04353_),
    .B(_04302_)
  );
  sg13g2_nor2b_1 _09130_ (
    .Y(_04355_),
    .A(_04286_),
    .B_N(_04306_)
  );
  sg13g2_xor2_1 _09131_ (
    .X(_04356_),
    .A(_04355_),
    .B(_04305_)
  );
  sg13g2_nor2b_1 _09132_ (
    .Y(_04357_),
    .A(_04309_),
    .B_N(_04308_)
  );
  sg13g2_xnor2_1 _09133_ (
    .Y(_04358_),
    .A(_04357_),
    .B(_04307_)
  );
  sg13g2_nor2b_1 _09134_ (
    .Y(_04359_),
    .A(_04285_),
    .B_N(_04311_)
  );
  sg13g2_xor2_1 _09135_ (
    .X(_04360_),
    .A(_04359_),
    .B(_04310_)
  );
  sg13g2_nor2b_1 _09136_ (
    .Y(_04361_),
    .A(_04314_),
    .B_N(_04313_)
  );
  sg13g2_xnor2_1 _09137_ (
    .Y(_04362_),
    .A(_04361_),
    .B(_04312_)
  );
  sg13g2_nor2b_1 _09138_ (
    .Y(_04363_),
    .A(_04283_),
    .B_N(_04316_)
  );
  sg13g2_xor2_1 _09139_ (
    .X(_04364_),
    .A(_04363_),
    .B(_04315_)
  );
  sg13g2_nor2b_1 _09140_ (
    .Y(_04365_),
    .A(_04319_),
    .B_N(_04318_)
  );
  sg13g2_xnor2_1 _09141_ (
    .Y(_04366_),
    .A(_04365_),
    .B(_04317_)
  );
  sg13g2_nor2b_1 _09142_ (
    .Y(_04367_),
    .A(_04281_),
    .B_N(_04321_)
  );
  sg13g2_xor2_1 _09143_ (
    .X(_04368_),
    .A(_04367_),
    .B(_04320_)
  );
  sg13g2_nor2b_1 _09144_ (
    .Y(_04369_),
    .A(_04324_),
    .B_N(_04323_)
  );
  sg13g2_xnor2_1 _09145_ (
    .Y(_04370_),
    .A(_04369_),
    .B(_04322_)
  );
  sg13g2_nor2b_1 _09146_ (
    .Y(_04371_),
    .A(_04279_),
    .B_N(_04326_)
  );
  sg13g2_xor2_1 _09147_ (
    .X(_04372_),
    .A(_04371_),
    .B(_04325_)
  );
  sg13g2_nor2b_1 _09148_ (
    .Y(_04373_),
    .A(_04329_),
    .B_N(_04328_)
  );
  sg13g2_xnor2_1 _09149_ (
    .Y(_04374_),
    .A(_04373_),
    .B(_04327_)
  );
  sg13g2_nor2b_1 _09150_ (
    .Y(_04375_),
    .A(_04277_),
    .B_N(_04331_)
  );
  sg13g2_xor2_1 _09151_ (
    .X(_04376_),
    .A(_04375_),
    .B(_04330_)
  );
  sg13g2_nor2b_1 _09152_ (
    .Y(_04377_),
    .A(_04334_),
    .B_N(_04333_)
  );
  sg13g2_xnor2_1 _09153_ (
    .Y(_04378_),
    .A(_04377_),
    .B(_04332_)
  );
  sg13g2_nor2b_1 _09154_ (
    .Y(_04379_),
    .A(_04275_),
    .B_N(_04336_)
  );
  sg13g2_xor2_1 _09155_ (
    .X(_04380_),
    .A(_04379_),
    .B(_04335_)
  );
  sg13g2_a22oi_1 _09156_ (
    .Y(_04381_),
    .A1(_03201_),
    .A2(_04270_),
    .B1(\u_loop.freq_next[22] ),
    .B2(_03200_)
  );
  sg13g2_inv_1 _09157_ (
    .Y(_04382_),
    .A(_04381_)
  );
  sg13g2_a22oi_1 _09158_ (
    .Y(_04383_),
    .A1(_04382_),
    .A2(_04339_),
    .B1(_04340_),
    .B2(_04272_)
  );
  sg13g2_o21ai_1 _09159_ (
    .Y(_04384_),
    .A1(_04340_),
    .A2(_04341_),
    .B1(_04343_)
  );
  sg13g2_nor2_1 _09160_ (
    .Y(_04385_),
    .A(_03204_),
    .B(_04342_)
  );
  sg13g2_a21o_1 _09161_ (
    .X(_04386_),
    .A1(_03204_),
    .A2(_04342_),
    .B1(_04385_)
  );
  sg13g2_a22oi_1 _09162_ (
    .Y(_04387_),
    .A1(_03331_),
    .A2(_03326_),
    .B1(\u_loop.freq_next[1] ),
    .B2(_03180_)
  );
  sg13g2_xor2_1 _09163_ (
    .X(_04388_),
    .A(_04254_),
    .B(_04387_)
  );
  sg13g2_nand2_1 _09164_ (
    .Y(_04389_),
    .A(\u_loop.freq_next[2] ),
    .B(_03182_)
  );
  sg13g2_o21ai_1 _09165_ (
    .Y(_04390_),
    .A1(_03182_),
    .A2(\u_loop.freq_next[2] ),
    .B1(_04389_)
  );
  sg13g2_a22oi_1 _09166_ (
    .Y(_04391_),
    .A1(_04387_),
    .A2(_04254_),
    .B1(\u_loop.freq_next[1] ),
    .B2(_03180_)
  );
  sg13g2_a22oi_1 _09167_ (
    .Y(_04392_),
    .A1(_04391_),
    .A2(_04389_),
    .B1(_03177_),
    .B2(_03181_)
  );
  sg13g2_a22oi_1 _09168_ (
    .Y(_04393_),
    .A1(_04389_),
    .A2(_04392_),
    .B1(_04390_),
    .B2(_04391_)
  );
  sg13g2_nor2_1 _09169_ (
    .Y(_04394_),
    .A(_03179_),
    .B(_03337_)
  );
  sg13g2_nand2_1 _09170_ (
    .Y(_04395_),
    .A(_03337_),
    .B(_03179_)
  );
  sg13g2_nor2b_1 _09171_ (
    .Y(_04396_),
    .A(_04394_),
    .B_N(_04395_)
  );
  sg13g2_xor2_1 _09172_ (
    .X(_04397_),
    .A(_04396_),
    .B(_04392_)
  );
  sg13g2_nor2_1 _09173_ (
    .Y(_04398_),
    .A(\u_loop.freq_next[6] ),
    .B(\u_loop.freq_next[4] )
  );
  sg13g2_nand2_1 _09174_ (
    .Y(_04399_),
    .A(\u_loop.freq_next[4] ),
    .B(_03184_)
  );
  sg13g2_nor2b_1 _09175_ (
    .Y(_04400_),
    .A(_04398_),
    .B_N(_04399_)
  );
  sg13g2_o21ai_1 _09176_ (
    .Y(_04401_),
    .A1(_04394_),
    .A2(_04392_),
    .B1(_04395_)
  );
  sg13g2_xnor2_1 _09177_ (
    .Y(_04402_),
    .A(_04400_),
    .B(_04401_)
  );
  sg13g2_buf_1 _09178_ (
    .X(_04403_),
    .A(_03343_)
  );
  sg13g2_nor2_1 _09179_ (
    .Y(_04404_),
    .A(_04287_),
    .B(_04403_)
  );
  sg13g2_nand2_1 _09180_ (
    .Y(_04405_),
    .A(_04287_),
    .B(_03343_)
  );
  sg13g2_nor2b_1 _09181_ (
    .Y(_04406_),
    .A(_04404_),
    .B_N(_04405_)
  );
  sg13g2_a21oi_1 _09182_ (
    .Y(_04407_),
    .A1(_04401_),
    .A2(_04399_),
    .B1(_04398_)
  );
  sg13g2_xor2_1 _09183_ (
    .X(_04408_),
    .A(_04406_),
    .B(_04407_)
  );
  sg13g2_nor2_1 _09184_ (
    .Y(_04409_),
    .A(\u_loop.freq_next[6] ),
    .B(_03186_)
  );
  sg13g2_nand2_1 _09185_ (
    .Y(_04410_),
    .A(\u_loop.freq_next[6] ),
    .B(\u_loop.freq_next[8] )
  );
  sg13g2_nor2b_1 _09186_ (
    .Y(_04411_),
    .A(_04409_),
    .B_N(_04410_)
  );
  sg13g2_o21ai_1 _09187_ (
    .Y(_04412_),
    .A1(_04404_),
    .A2(_04407_),
    .B1(_04405_)
  );
  sg13g2_xnor2_1 _09188_ (
    .Y(_04413_),
    .A(_04411_),
    .B(_04412_)
  );
  sg13g2_nor2_1 _09189_ (
    .Y(_04414_),
    .A(_04403_),
    .B(_03352_)
  );
  sg13g2_nand2_1 _09190_ (
    .Y(_04415_),
    .A(_04403_),
    .B(_03352_)
  );
  sg13g2_nor2b_1 _09191_ (
    .Y(_04416_),
    .A(_04414_),
    .B_N(_04415_)
  );
  sg13g2_a21oi_1 _09192_ (
    .Y(_04417_),
    .A1(_04412_),
    .A2(_04410_),
    .B1(_04409_)
  );
  sg13g2_xor2_1 _09193_ (
    .X(_04418_),
    .A(_04416_),
    .B(_04417_)
  );
  sg13g2_nor2_1 _09194_ (
    .Y(_04419_),
    .A(\u_loop.freq_next[8] ),
    .B(\u_loop.freq_next[10] )
  );
  sg13g2_nand2_1 _09195_ (
    .Y(_04420_),
    .A(\u_loop.freq_next[8] ),
    .B(\u_loop.freq_next[10] )
  );
  sg13g2_nor2b_1 _09196_ (
    .Y(_04421_),
    .A(_04419_),
    .B_N(_04420_)
  );
  sg13g2_o21ai_1 _09197_ (
    .Y(_04422_),
    .A1(_04414_),
    .A2(_04417_),
    .B1(_04415_)
  );
  sg13g2_xnor2_1 _09198_ (
    .Y(_04423_),
    .A(_04421_),
    .B(_04422_)
  );
  sg13g2_nand2_1 _09199_ (
    .Y(_04424_),
    .A(_04284_),
    .B(_03357_)
  );
  sg13g2_nor2_1 _09200_ (
    .Y(_04425_),
    .A(_04284_),
    .B(_03357_)
  );
  sg13g2_nor2b_1 _09201_ (
    .Y(_04426_),
    .A(_04425_),
    .B_N(_04424_)
  );
  sg13g2_a21oi_1 _09202_ (
    .Y(_04427_),
    .A1(_04422_),
    .A2(_04420_),
    .B1(_04419_)
  );
  sg13g2_xor2_1 _09203_ (
    .X(_04428_),
    .A(_04426_),
    .B(_04427_)
  );
  sg13g2_nor2_1 _09204_ (
    .Y(_04429_),
    .A(\u_loop.freq_next[10] ),
    .B(\u_loop.freq_next[12] )
  );
  sg13g2_nand2_1 _09205_ (
    .Y(_04430_),
    .A(\u_loop.freq_next[10] ),
    .B(\u_loop.freq_next[12] )
  );
  sg13g2_nor2b_1 _09206_ (
    .Y(_04431_),
    .A(_04429_),
    .B_N(_04430_)
  );
  sg13g2_o21ai_1 _09207_ (
    .Y(_04432_),
    .A1(_04425_),
    .A2(_04427_),
    .B1(_04424_)
  );
  sg13g2_xnor2_1 _09208_ (
    .Y(_04433_),
    .A(_04431_),
    .B(_04432_)
  );
  sg13g2_nand2_1 _09209_ (
    .Y(_04434_),
    .A(_03357_),
    .B(_03361_)
  );
  sg13g2_nor2_1 _09210_ (
    .Y(_04435_),
    .A(_04282_),
    .B(_04280_)
  );
  sg13g2_nor2b_1 _09211_ (
    .Y(_04436_),
    .A(_04435_),
    .B_N(_04434_)
  );
  sg13g2_o21ai_1 _09212_ (
    .Y(_04437_),
    .A1(_04432_),
    .A2(_04429_),
    .B1(_04430_)
  );
  sg13g2_xor2_1 _09213_ (
    .X(_04438_),
    .A(_04436_),
    .B(_04437_)
  );
  sg13g2_nor2_1 _09214_ (
    .Y(_04439_),
    .A(\u_loop.freq_next[12] ),
    .B(_03192_)
  );
  sg13g2_nand2_1 _09215_ (
    .Y(_04440_),
    .A(_03190_),
    .B(\u_loop.freq_next[14] )
  );
  sg13g2_nor2b_1 _09216_ (
    .Y(_04441_),
    .A(_04439_),
    .B_N(_04440_)
  );
  sg13g2_o21ai_1 _09217_ (
    .Y(_04442_),
    .A1(_04435_),
    .A2(_04437_),
    .B1(_04434_)
  );
  sg13g2_xnor2_1 _09218_ (
    .Y(_04443_),
    .A(_04441_),
    .B(_04442_)
  );
  sg13g2_nor2_1 _09219_ (
    .Y(_04444_),
    .A(_03361_),
    .B(_03366_)
  );
  sg13g2_nand2_1 _09220_ (
    .Y(_04445_),
    .A(_04280_),
    .B(_03366_)
  );
  sg13g2_nor2b_1 _09221_ (
    .Y(_04446_),
    .A(_04444_),
    .B_N(_04445_)
  );
  sg13g2_a21oi_1 _09222_ (
    .Y(_04447_),
    .A1(_04442_),
    .A2(_04440_),
    .B1(_04439_)
  );
  sg13g2_xor2_1 _09223_ (
    .X(_04448_),
    .A(_04446_),
    .B(_04447_)
  );
  sg13g2_nor2_1 _09224_ (
    .Y(_04449_),
    .A(_03192_),
    .B(_03194_)
  );
  sg13g2_nand2_1 _09225_ (
    .Y(_04450_),
    .A(_03192_),
    .B(\u_loop.freq_next[16] )
  );
  sg13g2_nor2b_1 _09226_ (
    .Y(_04451_),
    .A(_04449_),
    .B_N(_04450_)
  );
  sg13g2_o21ai_1 _09227_ (
    .Y(_04452_),
    .A1(_04444_),
    .A2(_04447_),
    .B1(_04445_)
  );
  sg13g2_xnor2_1 _09228_ (
    .Y(_04453_),
    .A(_04451_),
    .B(_04452_)
  );
  sg13g2_nor2_1 _09229_ (
    .Y(_04454_),
    .A(_04278_),
    .B(_03371_)
  );
  sg13g2_nand2_1 _09230_ (
    .Y(_04455_),
    .A(_04278_),
    .B(_03371_)
  );
  sg13g2_nor2b_1 _09231_ (
    .Y(_04456_),
    .A(_04454_),
    .B_N(_04455_)
  );
  sg13g2_a21oi_1 _09232_ (
    .Y(_04457_),
    .A1(_04452_),
    .A2(_04450_),
    .B1(_04449_)
  );
  sg13g2_xor2_1 _09233_ (
    .X(_04458_),
    .A(_04456_),
    .B(_04457_)
  );
  sg13g2_nor2_1 _09234_ (
    .Y(_04459_),
    .A(\u_loop.freq_next[18] ),
    .B(\u_loop.freq_next[16] )
  );
  sg13g2_nand2_1 _09235_ (
    .Y(_04460_),
    .A(\u_loop.freq_next[16] ),
    .B(\u_loop.freq_next[18] )
  );
  sg13g2_nor2b_1 _09236_ (
    .Y(_04461_),
    .A(_04459_),
    .B_N(_04460_)
  );
  sg13g2_o21ai_1 _09237_ (
    .Y(_04462_),
    .A1(_04454_),
    .A2(_04457_),
    .B1(_04455_)
  );
  sg13g2_xnor2_1 _09238_ (
    .Y(_04463_),
    .A(_04461_),
    .B(_04462_)
  );
  sg13g2_nor2_1 _09239_ (
    .Y(_04464_),
    .A(_04276_),
    .B(_03376_)
  );
  sg13g2_nand2_1 _09240_ (
    .Y(_04465_),
    .A(_03376_),
    .B(_04276_)
  );
  sg13g2_nor2b_1 _09241_ (
    .Y(_04466_),
    .A(_04464_),
    .B_N(_04465_)
  );
  sg13g2_a21oi_1 _09242_ (
    .Y(_04467_),
    .A1(_04462_),
    .A2(_04460_),
    .B1(_04459_)
  );
  sg13g2_xor2_1 _09243_ (
    .X(_04468_),
    .A(_04466_),
    .B(_04467_)
  );
  sg13g2_nor2_1 _09244_ (
    .Y(_04469_),
    .A(\u_loop.freq_next[18] ),
    .B(\u_loop.freq_next[20] )
  );
  sg13g2_nand2_1 _09245_ (
    .Y(_04470_),
    .A(\u_loop.freq_next[20] ),
    .B(\u_loop.freq_next[18] )
  );
  sg13g2_nor2b_1 _09246_ (
    .Y(_04471_),
    .A(_04469_),
    .B_N(_04470_)
  );
  sg13g2_o21ai_1 _09247_ (
    .Y(_04472_),
    .A1(_04464_),
    .A2(_04467_),
    .B1(_04465_)
  );
  sg13g2_xnor2_1 _09248_ (
    .Y(_04473_),
    .A(_04471_),
    .B(_04472_)
  );
  sg13g2_nor2_1 _09249_ (
    .Y(_04474_),
    .A(_03199_),
    .B(_04274_)
  );
  sg13g2_nand2_1 _09250_ (
    .Y(_04475_),
    .A(_04274_),
    .B(_03199_)
  );
  sg13g2_nor2b_1 _09251_ (
    .Y(_04476_),
    .A(_04474_),
    .B_N(_04475_)
  );
  sg13g2_a21oi_1 _09252_ (
    .Y(_04477_),
    .A1(_04472_),
    .A2(_04470_),
    .B1(_04469_)
  );
  sg13g2_xor2_1 _09253_ (
    .X(_04478_),
    .A(_04476_),
    .B(_04477_)
  );
  sg13g2_nor2_1 _09254_ (
    .Y(_04479_),
    .A(\u_loop.freq_next[20] ),
    .B(_03202_)
  );
  sg13g2_nor2b_1 _09255_ (
    .Y(_04480_),
    .A(_04479_),
    .B_N(_04271_)
  );
  sg13g2_o21ai_1 _09256_ (
    .Y(_04481_),
    .A1(_04474_),
    .A2(_04477_),
    .B1(_04475_)
  );
  sg13g2_xnor2_1 _09257_ (
    .Y(_04482_),
    .A(_04480_),
    .B(_04481_)
  );
  sg13g2_a22oi_1 _09258_ (
    .Y(_04483_),
    .A1(_03199_),
    .A2(_03203_),
    .B1(\u_loop.freq_next[21] ),
    .B2(_00021_)
  );
  sg13g2_a21oi_1 _09259_ (
    .Y(_04484_),
    .A1(_04481_),
    .A2(_04271_),
    .B1(_04479_)
  );
  sg13g2_xor2_1 _09260_ (
    .X(_04485_),
    .A(_04483_),
    .B(_04484_)
  );
  sg13g2_a21oi_1 _09261_ (
    .Y(_04486_),
    .A1(_03203_),
    .A2(\u_loop.freq_next[21] ),
    .B1(_04484_)
  );
  sg13g2_a21o_1 _09262_ (
    .X(_04487_),
    .A1(_00021_),
    .A2(_04270_),
    .B1(_04486_)
  );
  sg13g2_nor2_1 _09263_ (
    .Y(_04488_),
    .A(_04268_),
    .B(_04487_)
  );
  sg13g2_a21oi_1 _09264_ (
    .Y(_04489_),
    .A1(_04487_),
    .A2(_04268_),
    .B1(_04488_)
  );
  sg13g2_xnor2_1 _09265_ (
    .Y(_04490_),
    .A(_03203_),
    .B(_04488_)
  );
  sg13g2_nor2b_1 _09266_ (
    .Y(_04491_),
    .A(_04486_),
    .B_N(_04269_)
  );
  sg13g2_xor2_1 _09267_ (
    .X(_04492_),
    .A(_03177_),
    .B(_04266_)
  );
  sg13g2_nand2_1 _09268_ (
    .Y(_04493_),
    .A(_03326_),
    .B(_04290_)
  );
  sg13g2_a21oi_1 _09269_ (
    .Y(_04494_),
    .A1(_04493_),
    .A2(_03269_),
    .B1(\u_loop.freq_next[3] )
  );
  sg13g2_nand3_1 _09270_ (
    .Y(_04495_),
    .A(_03269_),
    .B(\u_loop.freq_next[3] ),
    .C(_04493_)
  );
  sg13g2_nor2b_1 _09271_ (
    .Y(_04496_),
    .A(_04494_),
    .B_N(_04495_)
  );
  sg13g2_xnor2_1 _09272_ (
    .Y(_04497_),
    .A(_03181_),
    .B(_03326_)
  );
  sg13g2_xor2_1 _09273_ (
    .X(_04498_),
    .A(_04497_),
    .B(_04494_)
  );
  sg13g2_a22oi_1 _09274_ (
    .Y(_04499_),
    .A1(_04494_),
    .A2(_04497_),
    .B1(\u_loop.freq_next[1] ),
    .B2(_04294_)
  );
  sg13g2_a22oi_1 _09275_ (
    .Y(_04500_),
    .A1(_03337_),
    .A2(_03177_),
    .B1(\u_loop.freq_next[2] ),
    .B2(\u_loop.freq_next[5] )
  );
  sg13g2_nor2_1 _09276_ (
    .Y(_04501_),
    .A(_04500_),
    .B(_04499_)
  );
  sg13g2_a21oi_1 _09277_ (
    .Y(_04502_),
    .A1(_04499_),
    .A2(_04500_),
    .B1(_04501_)
  );
  sg13g2_a21oi_1 _09278_ (
    .Y(_04503_),
    .A1(\u_loop.freq_next[2] ),
    .A2(_03337_),
    .B1(_04501_)
  );
  sg13g2_a22oi_1 _09279_ (
    .Y(_04504_),
    .A1(_03183_),
    .A2(_03179_),
    .B1(_03180_),
    .B2(_03184_)
  );
  sg13g2_nor2_1 _09280_ (
    .Y(_04505_),
    .A(_04504_),
    .B(_04503_)
  );
  sg13g2_a21oi_1 _09281_ (
    .Y(_04506_),
    .A1(_04503_),
    .A2(_04504_),
    .B1(_04505_)
  );
  sg13g2_a22oi_1 _09282_ (
    .Y(_04507_),
    .A1(_03343_),
    .A2(_03182_),
    .B1(\u_loop.freq_next[7] ),
    .B2(_04294_)
  );
  sg13g2_a21o_1 _09283_ (
    .X(_04508_),
    .A1(_03183_),
    .A2(\u_loop.freq_next[3] ),
    .B1(_04505_)
  );
  sg13g2_xor2_1 _09284_ (
    .X(_04509_),
    .A(_04507_),
    .B(_04508_)
  );
  sg13g2_a22oi_1 _09285_ (
    .Y(_04510_),
    .A1(_03185_),
    .A2(\u_loop.freq_next[5] ),
    .B1(\u_loop.freq_next[8] ),
    .B2(_04287_)
  );
  sg13g2_a22oi_1 _09286_ (
    .Y(_04511_),
    .A1(_04508_),
    .A2(_04507_),
    .B1(_03182_),
    .B2(_03343_)
  );
  sg13g2_xnor2_1 _09287_ (
    .Y(_04512_),
    .A(_04510_),
    .B(_04511_)
  );
  sg13g2_a22oi_1 _09288_ (
    .Y(_04513_),
    .A1(_03352_),
    .A2(\u_loop.freq_next[6] ),
    .B1(\u_loop.freq_next[9] ),
    .B2(_03183_)
  );
  sg13g2_nand2b_1 _09289_ (
    .Y(_04514_),
    .A_N(_04511_),
    .B(_04510_)
  );
  sg13g2_o21ai_1 _09290_ (
    .Y(_04515_),
    .A1(_03186_),
    .A2(_04287_),
    .B1(_04514_)
  );
  sg13g2_xor2_1 _09291_ (
    .X(_04516_),
    .A(_04513_),
    .B(_04515_)
  );
  sg13g2_a22oi_1 _09292_ (
    .Y(_04517_),
    .A1(_03187_),
    .A2(\u_loop.freq_next[7] ),
    .B1(_03188_),
    .B2(_04403_)
  );
  sg13g2_a22oi_1 _09293_ (
    .Y(_04518_),
    .A1(_03352_),
    .A2(\u_loop.freq_next[6] ),
    .B1(_04513_),
    .B2(_04515_)
  );
  sg13g2_xnor2_1 _09294_ (
    .Y(_04519_),
    .A(_04517_),
    .B(_04518_)
  );
  sg13g2_a22oi_1 _09295_ (
    .Y(_04520_),
    .A1(_03357_),
    .A2(\u_loop.freq_next[8] ),
    .B1(\u_loop.freq_next[11] ),
    .B2(_03185_)
  );
  sg13g2_nand2b_1 _09296_ (
    .Y(_04521_),
    .A_N(_04518_),
    .B(_04517_)
  );
  sg13g2_o21ai_1 _09297_ (
    .Y(_04522_),
    .A1(_04403_),
    .A2(_03188_),
    .B1(_04521_)
  );
  sg13g2_xor2_1 _09298_ (
    .X(_04523_),
    .A(_04520_),
    .B(_04522_)
  );
  sg13g2_a22oi_1 _09299_ (
    .Y(_04524_),
    .A1(_03189_),
    .A2(\u_loop.freq_next[9] ),
    .B1(\u_loop.freq_next[12] ),
    .B2(_04284_)
  );
  sg13g2_nand2_1 _09300_ (
    .Y(_04525_),
    .A(_04522_),
    .B(_04520_)
  );
  sg13g2_o21ai_1 _09301_ (
    .Y(_04526_),
    .A1(\u_loop.freq_next[11] ),
    .A2(_03185_),
    .B1(_04525_)
  );
  sg13g2_xor2_1 _09302_ (
    .X(_04527_),
    .A(_04524_),
    .B(_04526_)
  );
  sg13g2_a22oi_1 _09303_ (
    .Y(_04528_),
    .A1(_04280_),
    .A2(_03188_),
    .B1(\u_loop.freq_next[13] ),
    .B2(_03187_)
  );
  sg13g2_a22oi_1 _09304_ (
    .Y(_04529_),
    .A1(\u_loop.freq_next[9] ),
    .A2(_03189_),
    .B1(_04524_),
    .B2(_04526_)
  );
  sg13g2_inv_1 _09305_ (
    .Y(_04530_),
    .A(_04529_)
  );
  sg13g2_xor2_1 _09306_ (
    .X(_04531_),
    .A(_04528_),
    .B(_04530_)
  );
  sg13g2_a22oi_1 _09307_ (
    .Y(_04532_),
    .A1(_03191_),
    .A2(\u_loop.freq_next[11] ),
    .B1(\u_loop.freq_next[14] ),
    .B2(_04282_)
  );
  sg13g2_a22oi_1 _09308_ (
    .Y(_04533_),
    .A1(_03188_),
    .A2(_03361_),
    .B1(_04528_),
    .B2(_04530_)
  );
  sg13g2_xnor2_1 _09309_ (
    .Y(_04534_),
    .A(_04532_),
    .B(_04533_)
  );
  sg13g2_a22oi_1 _09310_ (
    .Y(_04535_),
    .A1(_03366_),
    .A2(_03190_),
    .B1(\u_loop.freq_next[15] ),
    .B2(_03189_)
  );
  sg13g2_nand2b_1 _09311_ (
    .Y(_04536_),
    .A_N(_04533_),
    .B(_04532_)
  );
  sg13g2_o21ai_1 _09312_ (
    .Y(_04537_),
    .A1(_04282_),
    .A2(\u_loop.freq_next[14] ),
    .B1(_04536_)
  );
  sg13g2_xor2_1 _09313_ (
    .X(_04538_),
    .A(_04535_),
    .B(_04537_)
  );
  sg13g2_a22oi_1 _09314_ (
    .Y(_04539_),
    .A1(_03193_),
    .A2(\u_loop.freq_next[13] ),
    .B1(_03194_),
    .B2(_03361_)
  );
  sg13g2_a22oi_1 _09315_ (
    .Y(_04540_),
    .A1(_03190_),
    .A2(_03366_),
    .B1(_04535_),
    .B2(_04537_)
  );
  sg13g2_xnor2_1 _09316_ (
    .Y(_04541_),
    .A(_04539_),
    .B(_04540_)
  );
  sg13g2_a22oi_1 _09317_ (
    .Y(_04542_),
    .A1(_03371_),
    .A2(_03192_),
    .B1(\u_loop.freq_next[17] ),
    .B2(_03191_)
  );
  sg13g2_nand2b_1 _09318_ (
    .Y(_04543_),
    .A_N(_04540_),
    .B(_04539_)
  );
  sg13g2_o21ai_1 _09319_ (
    .Y(_04544_),
    .A1(_03194_),
    .A2(_03361_),
    .B1(_04543_)
  );
  sg13g2_xor2_1 _09320_ (
    .X(_04545_),
    .A(_04542_),
    .B(_04544_)
  );
  sg13g2_a22oi_1 _09321_ (
    .Y(_04546_),
    .A1(_03195_),
    .A2(\u_loop.freq_next[15] ),
    .B1(_03196_),
    .B2(_04278_)
  );
  sg13g2_a22oi_1 _09322_ (
    .Y(_04547_),
    .A1(_03371_),
    .A2(\u_loop.freq_next[14] ),
    .B1(_04542_),
    .B2(_04544_)
  );
  sg13g2_xnor2_1 _09323_ (
    .Y(_04548_),
    .A(_04546_),
    .B(_04547_)
  );
  sg13g2_a22oi_1 _09324_ (
    .Y(_04549_),
    .A1(_03376_),
    .A2(\u_loop.freq_next[16] ),
    .B1(\u_loop.freq_next[19] ),
    .B2(_03193_)
  );
  sg13g2_nand2b_1 _09325_ (
    .Y(_04550_),
    .A_N(_04547_),
    .B(_04546_)
  );
  sg13g2_o21ai_1 _09326_ (
    .Y(_04551_),
    .A1(_04278_),
    .A2(_03196_),
    .B1(_04550_)
  );
  sg13g2_xor2_1 _09327_ (
    .X(_04552_),
    .A(_04549_),
    .B(_04551_)
  );
  sg13g2_a22oi_1 _09328_ (
    .Y(_04553_),
    .A1(_03197_),
    .A2(\u_loop.freq_next[17] ),
    .B1(_03198_),
    .B2(_04276_)
  );
  sg13g2_a22oi_1 _09329_ (
    .Y(_04554_),
    .A1(_03376_),
    .A2(_03194_),
    .B1(_04549_),
    .B2(_04551_)
  );
  sg13g2_xnor2_1 _09330_ (
    .Y(_04555_),
    .A(_04553_),
    .B(_04554_)
  );
  sg13g2_a22oi_1 _09331_ (
    .Y(_04556_),
    .A1(_03199_),
    .A2(_03196_),
    .B1(_03200_),
    .B2(_03195_)
  );
  sg13g2_nand2b_1 _09332_ (
    .Y(_04557_),
    .A_N(_04554_),
    .B(_04553_)
  );
  sg13g2_o21ai_1 _09333_ (
    .Y(_04558_),
    .A1(_04276_),
    .A2(_03198_),
    .B1(_04557_)
  );
  sg13g2_xor2_1 _09334_ (
    .X(_04559_),
    .A(_04556_),
    .B(_04558_)
  );
  sg13g2_a22oi_1 _09335_ (
    .Y(_04560_),
    .A1(_03201_),
    .A2(\u_loop.freq_next[19] ),
    .B1(_03202_),
    .B2(_04274_)
  );
  sg13g2_a22oi_1 _09336_ (
    .Y(_04561_),
    .A1(_03199_),
    .A2(_03196_),
    .B1(_04556_),
    .B2(_04558_)
  );
  sg13g2_inv_1 _09337_ (
    .Y(_04562_),
    .A(_04561_)
  );
  sg13g2_xor2_1 _09338_ (
    .X(_04563_),
    .A(_04560_),
    .B(_04562_)
  );
  sg13g2_nand2_1 _09339_ (
    .Y(_04564_),
    .A(_03204_),
    .B(_03198_)
  );
  sg13g2_o21ai_1 _09340_ (
    .Y(_04565_),
    .A1(_03198_),
    .A2(_03204_),
    .B1(_04564_)
  );
  sg13g2_a22oi_1 _09341_ (
    .Y(_04566_),
    .A1(_03201_),
    .A2(\u_loop.freq_next[19] ),
    .B1(_04560_),
    .B2(_04562_)
  );
  sg13g2_xnor2_1 _09342_ (
    .Y(_04567_),
    .A(_04565_),
    .B(_04566_)
  );
  sg13g2_o21ai_1 _09343_ (
    .Y(_04568_),
    .A1(_04565_),
    .A2(_04566_),
    .B1(_04564_)
  );
  sg13g2_nor2_1 _09344_ (
    .Y(_04569_),
    .A(\u_loop.freq_next[21] ),
    .B(_04568_)
  );
  sg13g2_a21oi_1 _09345_ (
    .Y(_04570_),
    .A1(_03200_),
    .A2(_04568_),
    .B1(_04569_)
  );
  sg13g2_xnor2_1 _09346_ (
    .Y(_04571_),
    .A(_03202_),
    .B(_04569_)
  );
  sg13g2_nand2_1 _09347_ (
    .Y(_04572_),
    .A(_04569_),
    .B(_03201_)
  );
  sg13g2_xnor2_1 _09348_ (
    .Y(_04573_),
    .A(_03203_),
    .B(_04572_)
  );
  sg13g2_nor2_1 _09349_ (
    .Y(_04574_),
    .A(\u_binner.fine_q[3] ),
    .B(\u_binner.fine_q[4] )
  );
  sg13g2_inv_1 _09350_ (
    .Y(_04575_),
    .A(\u_binner.fine_q[5] )
  );
  sg13g2_a21o_1 _09351_ (
    .X(_04576_),
    .A1(_04020_),
    .A2(_04574_),
    .B1(_04575_)
  );
  sg13g2_nand2_1 _09352_ (
    .Y(_04577_),
    .A(\u_binner.fine_q[3] ),
    .B(\u_binner.fine_q[4] )
  );
  sg13g2_nand2_1 _09353_ (
    .Y(_04578_),
    .A(\u_binner.fine_q[4] ),
    .B(_04577_)
  );
  sg13g2_nor2_1 _09354_ (
    .Y(_04579_),
    .A(_04578_),
    .B(_04083_)
  );
  sg13g2_nor2_1 _09355_ (
    .Y(_04580_),
    .A(_04577_),
    .B(_04137_)
  );
  sg13g2_nor3_1 _09356_ (
    .Y(_04581_),
    .A(_04576_),
    .B(_04579_),
    .C(_04580_)
  );
  sg13g2_nor2_1 _09357_ (
    .Y(_04582_),
    .A(\u_binner.fine_q[4] ),
    .B(_04574_)
  );
  sg13g2_nand2_1 _09358_ (
    .Y(_04583_),
    .A(_04141_),
    .B(_04582_)
  );
  sg13g2_inv_1 _09359_ (
    .Y(_04584_),
    .A(_04577_)
  );
  sg13g2_a21oi_1 _09360_ (
    .Y(_04585_),
    .A1(_04227_),
    .A2(_04582_),
    .B1(\u_binner.fine_q[5] )
  );
  sg13g2_o21ai_1 _09361_ (
    .Y(_04586_),
    .A1(_04578_),
    .A2(_04203_),
    .B1(_04585_)
  );
  sg13g2_a21oi_1 _09362_ (
    .Y(_04587_),
    .A1(_04175_),
    .A2(_04584_),
    .B1(_04586_)
  );
  sg13g2_a21oi_1 _09363_ (
    .Y(_04588_),
    .A1(_04581_),
    .A2(_04583_),
    .B1(_04587_)
  );
  sg13g2_xor2_1 _09364_ (
    .X(_04589_),
    .A(_04019_),
    .B(_04588_)
  );
  sg13g2_nand2_1 _09365_ (
    .Y(_04590_),
    .A(_04588_),
    .B(_04019_)
  );
  sg13g2_a221oi_1 _09366_ (
    .Y(_04591_),
    .A1(_04235_),
    .A2(_04584_),
    .B1(_04238_),
    .B2(_04574_),
    .C1(_04575_)
  );
  sg13g2_inv_1 _09367_ (
    .Y(_04592_),
    .A(_04578_)
  );
  sg13g2_a22oi_1 _09368_ (
    .Y(_04593_),
    .A1(_04242_),
    .A2(_04592_),
    .B1(_04582_),
    .B2(_04243_)
  );
  sg13g2_a221oi_1 _09369_ (
    .Y(_04594_),
    .A1(_04245_),
    .A2(_04592_),
    .B1(_04247_),
    .B2(_04584_),
    .C1(\u_binner.fine_q[5] )
  );
  sg13g2_a21oi_1 _09370_ (
    .Y(_04595_),
    .A1(_04591_),
    .A2(_04593_),
    .B1(_04594_)
  );
  sg13g2_xnor2_1 _09371_ (
    .Y(_04596_),
    .A(_04590_),
    .B(_04595_)
  );
  sg13g2_nor2_1 _09372_ (
    .Y(_04597_),
    .A(\u_binner.fine_q[5] ),
    .B(_04577_)
  );
  sg13g2_a22oi_1 _09373_ (
    .Y(_04598_),
    .A1(_04256_),
    .A2(_04582_),
    .B1(_04584_),
    .B2(_04258_)
  );
  sg13g2_a22oi_1 _09374_ (
    .Y(_04599_),
    .A1(_04237_),
    .A2(_04574_),
    .B1(_04592_),
    .B2(_04260_)
  );
  sg13g2_a21oi_1 _09375_ (
    .Y(_04600_),
    .A1(_04598_),
    .A2(_04599_),
    .B1(_04575_)
  );
  sg13g2_a21oi_1 _09376_ (
    .Y(_04601_),
    .A1(_04252_),
    .A2(_04597_),
    .B1(_04600_)
  );
  sg13g2_nor2b_1 _09377_ (
    .Y(_04602_),
    .A(_04590_),
    .B_N(_04595_)
  );
  sg13g2_xnor2_1 _09378_ (
    .Y(_04603_),
    .A(_04601_),
    .B(_04602_)
  );
  sg13g2_nor2_1 _09379_ (
    .Y(_04604_),
    .A(\u_binner.fine_q[0] ),
    .B(\u_binner.fine_q[1] )
  );
  sg13g2_inv_1 _09380_ (
    .Y(_04605_),
    .A(\u_binner.fine_q[2] )
  );
  sg13g2_a21o_1 _09381_ (
    .X(_04606_),
    .A1(_04020_),
    .A2(_04604_),
    .B1(_04605_)
  );
  sg13g2_nor2_1 _09382_ (
    .Y(_04607_),
    .A(\u_binner.fine_q[0] ),
    .B(_04604_)
  );
  sg13g2_inv_1 _09383_ (
    .Y(_04608_),
    .A(_04607_)
  );
  sg13g2_nor2_1 _09384_ (
    .Y(_04609_),
    .A(_04608_),
    .B(_04083_)
  );
  sg13g2_nand2_1 _09385_ (
    .Y(_04610_),
    .A(\u_binner.fine_q[0] ),
    .B(\u_binner.fine_q[1] )
  );
  sg13g2_nor2_1 _09386_ (
    .Y(_04611_),
    .A(_04610_),
    .B(_04137_)
  );
  sg13g2_nor3_1 _09387_ (
    .Y(_04612_),
    .A(_04606_),
    .B(_04609_),
    .C(_04611_)
  );
  sg13g2_nor2_1 _09388_ (
    .Y(_04613_),
    .A(\u_binner.fine_q[1] ),
    .B(_04604_)
  );
  sg13g2_nand2_1 _09389_ (
    .Y(_04614_),
    .A(_04141_),
    .B(_04613_)
  );
  sg13g2_inv_1 _09390_ (
    .Y(_04615_),
    .A(_04610_)
  );
  sg13g2_a21oi_1 _09391_ (
    .Y(_04616_),
    .A1(_04227_),
    .A2(_04613_),
    .B1(\u_binner.fine_q[2] )
  );
  sg13g2_o21ai_1 _09392_ (
    .Y(_04617_),
    .A1(_04608_),
    .A2(_04203_),
    .B1(_04616_)
  );
  sg13g2_a21oi_1 _09393_ (
    .Y(_04618_),
    .A1(_04175_),
    .A2(_04615_),
    .B1(_04617_)
  );
  sg13g2_a21oi_1 _09394_ (
    .Y(_04619_),
    .A1(_04612_),
    .A2(_04614_),
    .B1(_04618_)
  );
  sg13g2_xor2_1 _09395_ (
    .X(_04620_),
    .A(_04019_),
    .B(_04619_)
  );
  sg13g2_nand2_1 _09396_ (
    .Y(_04621_),
    .A(_04619_),
    .B(_04019_)
  );
  sg13g2_a221oi_1 _09397_ (
    .Y(_04622_),
    .A1(_04235_),
    .A2(_04615_),
    .B1(_04238_),
    .B2(_04604_),
    .C1(_04605_)
  );
  sg13g2_a22oi_1 _09398_ (
    .Y(_04623_),
    .A1(_04242_),
    .A2(_04607_),
    .B1(_04613_),
    .B2(_04243_)
  );
  sg13g2_a221oi_1 _09399_ (
    .Y(_04624_),
    .A1(_04245_),
    .A2(_04607_),
    .B1(_04247_),
    .B2(_04615_),
    .C1(\u_binner.fine_q[2] )
  );
  sg13g2_a21oi_1 _09400_ (
    .Y(_04625_),
    .A1(_04622_),
    .A2(_04623_),
    .B1(_04624_)
  );
  sg13g2_xnor2_1 _09401_ (
    .Y(_04626_),
    .A(_04621_),
    .B(_04625_)
  );
  sg13g2_nor2_1 _09402_ (
    .Y(_04627_),
    .A(\u_binner.fine_q[2] ),
    .B(_04610_)
  );
  sg13g2_a22oi_1 _09403_ (
    .Y(_04628_),
    .A1(_04256_),
    .A2(_04613_),
    .B1(_04615_),
    .B2(_04258_)
  );
  sg13g2_a22oi_1 _09404_ (
    .Y(_04629_),
    .A1(_04260_),
    .A2(_04607_),
    .B1(_04604_),
    .B2(_04237_)
  );
  sg13g2_nand2_1 _09405_ (
    .Y(_04630_),
    .A(_04628_),
    .B(_04629_)
  );
  sg13g2_a22oi_1 _09406_ (
    .Y(_04631_),
    .A1(_04252_),
    .A2(_04627_),
    .B1(\u_binner.fine_q[2] ),
    .B2(_04630_)
  );
  sg13g2_nor2b_1 _09407_ (
    .Y(_04632_),
    .A(_04621_),
    .B_N(_04625_)
  );
  sg13g2_xnor2_1 _09408_ (
    .Y(_04633_),
    .A(_04631_),
    .B(_04632_)
  );
  sg13g2_nor2_1 _09409_ (
    .Y(_04634_),
    .A(\u_binner.fine_q[9] ),
    .B(\u_binner.fine_q[10] )
  );
  sg13g2_inv_1 _09410_ (
    .Y(_04635_),
    .A(\u_binner.fine_q[11] )
  );
  sg13g2_nor2_1 _09411_ (
    .Y(_04636_),
    .A(\u_binner.fine_q[9] ),
    .B(_04634_)
  );
  sg13g2_inv_1 _09412_ (
    .Y(_04637_),
    .A(_04636_)
  );
  sg13g2_nor2_1 _09413_ (
    .Y(_04638_),
    .A(_04637_),
    .B(_04083_)
  );
  sg13g2_nand2_1 _09414_ (
    .Y(_04639_),
    .A(\u_binner.fine_q[9] ),
    .B(\u_binner.fine_q[10] )
  );
  sg13g2_nand2_1 _09415_ (
    .Y(_04640_),
    .A(_04634_),
    .B(_04020_)
  );
  sg13g2_o21ai_1 _09416_ (
    .Y(_04641_),
    .A1(_04639_),
    .A2(_04137_),
    .B1(_04640_)
  );
  sg13g2_nor3_1 _09417_ (
    .Y(_04642_),
    .A(_04635_),
    .B(_04638_),
    .C(_04641_)
  );
  sg13g2_nor2_1 _09418_ (
    .Y(_04643_),
    .A(\u_binner.fine_q[10] ),
    .B(_04634_)
  );
  sg13g2_nand2_1 _09419_ (
    .Y(_04644_),
    .A(_04141_),
    .B(_04643_)
  );
  sg13g2_inv_1 _09420_ (
    .Y(_04645_),
    .A(_04639_)
  );
  sg13g2_a21oi_1 _09421_ (
    .Y(_04646_),
    .A1(_04227_),
    .A2(_04643_),
    .B1(\u_binner.fine_q[11] )
  );
  sg13g2_o21ai_1 _09422_ (
    .Y(_04647_),
    .A1(_04637_),
    .A2(_04203_),
    .B1(_04646_)
  );
  sg13g2_a21oi_1 _09423_ (
    .Y(_04648_),
    .A1(_04175_),
    .A2(_04645_),
    .B1(_04647_)
  );
  sg13g2_a21oi_1 _09424_ (
    .Y(_04649_),
    .A1(_04642_),
    .A2(_04644_),
    .B1(_04648_)
  );
  sg13g2_xor2_1 _09425_ (
    .X(_04650_),
    .A(\u_binner.half[0] ),
    .B(_04649_)
  );
  sg13g2_nand2_1 _09426_ (
    .Y(_04651_),
    .A(_04649_),
    .B(\u_binner.half[0] )
  );
  sg13g2_a221oi_1 _09427_ (
    .Y(_04652_),
    .A1(_04235_),
    .A2(_04645_),
    .B1(_04238_),
    .B2(_04634_),
    .C1(_04635_)
  );
  sg13g2_a22oi_1 _09428_ (
    .Y(_04653_),
    .A1(_04243_),
    .A2(_04643_),
    .B1(_04636_),
    .B2(_04242_)
  );
  sg13g2_a221oi_1 _09429_ (
    .Y(_04654_),
    .A1(_04245_),
    .A2(_04636_),
    .B1(_04247_),
    .B2(_04645_),
    .C1(\u_binner.fine_q[11] )
  );
  sg13g2_a21oi_1 _09430_ (
    .Y(_04655_),
    .A1(_04652_),
    .A2(_04653_),
    .B1(_04654_)
  );
  sg13g2_xnor2_1 _09431_ (
    .Y(_04656_),
    .A(_04651_),
    .B(_04655_)
  );
  sg13g2_nor2_1 _09432_ (
    .Y(_04657_),
    .A(\u_binner.fine_q[11] ),
    .B(_04639_)
  );
  sg13g2_a22oi_1 _09433_ (
    .Y(_04658_),
    .A1(_04256_),
    .A2(_04643_),
    .B1(_04645_),
    .B2(_04258_)
  );
  sg13g2_a22oi_1 _09434_ (
    .Y(_04659_),
    .A1(_04237_),
    .A2(_04634_),
    .B1(_04636_),
    .B2(_04260_)
  );
  sg13g2_a21oi_1 _09435_ (
    .Y(_04660_),
    .A1(_04658_),
    .A2(_04659_),
    .B1(_04635_)
  );
  sg13g2_a21oi_1 _09436_ (
    .Y(_04661_),
    .A1(_04252_),
    .A2(_04657_),
    .B1(_04660_)
  );
  sg13g2_nor2b_1 _09437_ (
    .Y(_04662_),
    .A(_04651_),
    .B_N(_04655_)
  );
  sg13g2_xnor2_1 _09438_ (
    .Y(_04663_),
    .A(_04661_),
    .B(_04662_)
  );
  sg13g2_nor4_1 _09439_ (
    .Y(_04664_),
    .A(_00003_),
    .B(_02396_),
    .C(_02443_),
    .D(_02513_)
  );
  sg13g2_nor2_1 _09440_ (
    .Y(_04665_),
    .A(_02880_),
    .B(_04664_)
  );
  sg13g2_nor2_1 _09441_ (
    .Y(_04666_),
    .A(_02396_),
    .B(_02418_)
  );
  sg13g2_nor4_1 _09442_ (
    .Y(_04667_),
    .A(_00003_),
    .B(_04666_),
    .C(_02546_),
    .D(_02420_)
  );
  sg13g2_a21oi_1 _09443_ (
    .Y(_04668_),
    .A1(_02549_),
    .A2(_04667_),
    .B1(_03057_)
  );
  sg13g2_nand2b_1 _09444_ (
    .Y(_04669_),
    .A_N(_02584_),
    .B(_02582_)
  );
  sg13g2_or2_1 _09445_ (
    .X(_04670_),
    .A(_00003_),
    .B(_02554_)
  );
  sg13g2_a21oi_1 _09446_ (
    .Y(_04671_),
    .A1(_02553_),
    .A2(\u_binner.bin_base[6] ),
    .B1(_04670_)
  );
  sg13g2_nand2_1 _09447_ (
    .Y(_04672_),
    .A(_02583_),
    .B(_02581_)
  );
  sg13g2_nand3_1 _09448_ (
    .Y(_04673_),
    .A(_04669_),
    .B(_04671_),
    .C(_04672_)
  );
  sg13g2_and3_1 _09449_ (
    .X(_04674_),
    .A(_04673_),
    .B(\u_binner.bin_closed[0] ),
    .C(\u_binner.bin_closed[1] )
  );
  sg13g2_nor2_1 _09450_ (
    .Y(_04675_),
    .A(_00985_),
    .B(_01253_)
  );
  sg13g2_nor3_1 _09451_ (
    .Y(_04676_),
    .A(\u_ranker.list[85] ),
    .B(_00758_),
    .C(_04675_)
  );
  sg13g2_a221oi_1 _09452_ (
    .Y(_04677_),
    .A1(_01253_),
    .A2(_00985_),
    .B1(_01252_),
    .B2(_00993_),
    .C1(_04676_)
  );
  sg13g2_a221oi_1 _09453_ (
    .Y(_04678_),
    .A1(_00839_),
    .A2(\u_ranker.list[87] ),
    .B1(_00836_),
    .B2(\u_ranker.list[88] ),
    .C1(_04677_)
  );
  sg13g2_a221oi_1 _09454_ (
    .Y(_04679_),
    .A1(_01250_),
    .A2(_00837_),
    .B1(_01251_),
    .B2(_00838_),
    .C1(_04678_)
  );
  sg13g2_a221oi_1 _09455_ (
    .Y(_04680_),
    .A1(_00512_),
    .A2(\u_ranker.list[89] ),
    .B1(_00513_),
    .B2(\u_ranker.list[90] ),
    .C1(_04679_)
  );
  sg13g2_a221oi_1 _09456_ (
    .Y(_04681_),
    .A1(_01248_),
    .A2(_00610_),
    .B1(_01249_),
    .B2(_00643_),
    .C1(_04680_)
  );
  sg13g2_a221oi_1 _09457_ (
    .Y(_04682_),
    .A1(_00509_),
    .A2(\u_ranker.list[91] ),
    .B1(_00618_),
    .B2(\u_ranker.list[92] ),
    .C1(_04681_)
  );
  sg13g2_a221oi_1 _09458_ (
    .Y(_04683_),
    .A1(_01247_),
    .A2(_00640_),
    .B1(_01246_),
    .B2(\u_ranker.u_presort.out_entries[28] ),
    .C1(_04682_)
  );
  sg13g2_a221oi_1 _09459_ (
    .Y(_04684_),
    .A1(_00638_),
    .A2(\u_ranker.list[93] ),
    .B1(_00526_),
    .B2(\u_ranker.list[94] ),
    .C1(_04683_)
  );
  sg13g2_a221oi_1 _09460_ (
    .Y(_04685_),
    .A1(_01244_),
    .A2(_00637_),
    .B1(_01245_),
    .B2(_00635_),
    .C1(_04684_)
  );
  sg13g2_a21oi_1 _09461_ (
    .Y(_04686_),
    .A1(_00634_),
    .A2(\u_ranker.list[95] ),
    .B1(_04685_)
  );
  sg13g2_nor2_1 _09462_ (
    .Y(_04687_),
    .A(_04686_),
    .B(_01300_)
  );
  sg13g2_nand2b_1 _09463_ (
    .Y(_04688_),
    .A_N(_00408_),
    .B(_01295_)
  );
  sg13g2_inv_1 _09464_ (
    .Y(_04689_),
    .A(_04688_)
  );
  sg13g2_a22oi_1 _09465_ (
    .Y(_04690_),
    .A1(_04687_),
    .A2(\u_ranker.list[85] ),
    .B1(\u_ranker.list[69] ),
    .B2(_04689_)
  );
  sg13g2_buf_1 _09466_ (
    .X(_04691_),
    .A(_00411_)
  );
  sg13g2_nand2_1 _09467_ (
    .Y(_04692_),
    .A(_00420_),
    .B(\u_ranker.u_presort.out_entries[53] )
  );
  sg13g2_a21oi_1 _09468_ (
    .Y(_04693_),
    .A1(\u_ranker.list[54] ),
    .A2(_00909_),
    .B1(_04692_)
  );
  sg13g2_a221oi_1 _09469_ (
    .Y(_04694_),
    .A1(_00317_),
    .A2(\u_ranker.u_presort.out_entries[55] ),
    .B1(_00314_),
    .B2(_00910_),
    .C1(_04693_)
  );
  sg13g2_a221oi_1 _09470_ (
    .Y(_04695_),
    .A1(_00318_),
    .A2(_00907_),
    .B1(_00321_),
    .B2(_00905_),
    .C1(_04694_)
  );
  sg13g2_a221oi_1 _09471_ (
    .Y(_04696_),
    .A1(_00323_),
    .A2(\u_ranker.u_presort.out_entries[57] ),
    .B1(_00320_),
    .B2(_00906_),
    .C1(_04695_)
  );
  sg13g2_a221oi_1 _09472_ (
    .Y(_04697_),
    .A1(\u_ranker.list[58] ),
    .A2(_00901_),
    .B1(\u_ranker.list[57] ),
    .B2(_00904_),
    .C1(_04696_)
  );
  sg13g2_a221oi_1 _09473_ (
    .Y(_04698_),
    .A1(_00326_),
    .A2(_00902_),
    .B1(_00418_),
    .B2(_00903_),
    .C1(_04697_)
  );
  sg13g2_a221oi_1 _09474_ (
    .Y(_04699_),
    .A1(\u_ranker.list[60] ),
    .A2(_00898_),
    .B1(_00416_),
    .B2(_00900_),
    .C1(_04698_)
  );
  sg13g2_a221oi_1 _09475_ (
    .Y(_04700_),
    .A1(_00414_),
    .A2(_00897_),
    .B1(_00415_),
    .B2(_00899_),
    .C1(_04699_)
  );
  sg13g2_a221oi_1 _09476_ (
    .Y(_04701_),
    .A1(\u_ranker.list[61] ),
    .A2(_00896_),
    .B1(\u_ranker.list[62] ),
    .B2(_00893_),
    .C1(_04700_)
  );
  sg13g2_a221oi_1 _09477_ (
    .Y(_04702_),
    .A1(_04691_),
    .A2(_00895_),
    .B1(_00410_),
    .B2(_00894_),
    .C1(_04701_)
  );
  sg13g2_a21oi_1 _09478_ (
    .Y(_04703_),
    .A1(_00409_),
    .A2(_00892_),
    .B1(_04702_)
  );
  sg13g2_nor2_1 _09479_ (
    .Y(_04704_),
    .A(_04703_),
    .B(_00432_)
  );
  sg13g2_inv_1 _09480_ (
    .Y(_04705_),
    .A(\u_ranker.list[110] )
  );
  sg13g2_inv_1 _09481_ (
    .Y(_04706_),
    .A(\u_ranker.list[111] )
  );
  sg13g2_inv_1 _09482_ (
    .Y(_04707_),
    .A(\u_ranker.list[108] )
  );
  sg13g2_inv_1 _09483_ (
    .Y(_04708_),
    .A(\u_ranker.list[106] )
  );
  sg13g2_inv_1 _09484_ (
    .Y(_04709_),
    .A(\u_ranker.list[107] )
  );
  sg13g2_nor2_1 _09485_ (
    .Y(_04710_),
    .A(\u_ranker.list[105] ),
    .B(_00604_)
  );
  sg13g2_nor2_1 _09486_ (
    .Y(_04711_),
    .A(\u_ranker.list[104] ),
    .B(_00666_)
  );
  sg13g2_nor2_1 _09487_ (
    .Y(_04712_),
    .A(\u_ranker.list[101] ),
    .B(_00591_)
  );
  sg13g2_nand2_1 _09488_ (
    .Y(_04713_),
    .A(_00443_),
    .B(\u_ranker.list[102] )
  );
  sg13g2_inv_1 _09489_ (
    .Y(_04714_),
    .A(\u_ranker.list[102] )
  );
  sg13g2_nor2_1 _09490_ (
    .Y(_04715_),
    .A(_00673_),
    .B(\u_ranker.list[103] )
  );
  sg13g2_a221oi_1 _09491_ (
    .Y(_04716_),
    .A1(_04714_),
    .A2(_00479_),
    .B1(_04712_),
    .B2(_04713_),
    .C1(_04715_)
  );
  sg13g2_a221oi_1 _09492_ (
    .Y(_04717_),
    .A1(_00673_),
    .A2(\u_ranker.list[103] ),
    .B1(_00666_),
    .B2(\u_ranker.list[104] ),
    .C1(_04716_)
  );
  sg13g2_nor3_1 _09493_ (
    .Y(_04718_),
    .A(_04710_),
    .B(_04711_),
    .C(_04717_)
  );
  sg13g2_a221oi_1 _09494_ (
    .Y(_04719_),
    .A1(_00363_),
    .A2(\u_ranker.list[106] ),
    .B1(_00368_),
    .B2(\u_ranker.list[105] ),
    .C1(_04718_)
  );
  sg13g2_a221oi_1 _09495_ (
    .Y(_04720_),
    .A1(_04708_),
    .A2(_00364_),
    .B1(_04709_),
    .B2(_00367_),
    .C1(_04719_)
  );
  sg13g2_a221oi_1 _09496_ (
    .Y(_04721_),
    .A1(_00366_),
    .A2(\u_ranker.list[107] ),
    .B1(_00360_),
    .B2(\u_ranker.list[108] ),
    .C1(_04720_)
  );
  sg13g2_a221oi_1 _09497_ (
    .Y(_04722_),
    .A1(_04707_),
    .A2(_00356_),
    .B1(_00291_),
    .B2(\u_ranker.u_presort.out_entries[13] ),
    .C1(_04721_)
  );
  sg13g2_a221oi_1 _09498_ (
    .Y(_04723_),
    .A1(_00538_),
    .A2(\u_ranker.list[110] ),
    .B1(_00358_),
    .B2(\u_ranker.list[109] ),
    .C1(_04722_)
  );
  sg13g2_a221oi_1 _09499_ (
    .Y(_04724_),
    .A1(_04705_),
    .A2(\u_ranker.u_presort.out_entries[14] ),
    .B1(_04706_),
    .B2(\u_ranker.u_presort.out_entries[15] ),
    .C1(_04723_)
  );
  sg13g2_a21oi_1 _09500_ (
    .Y(_04725_),
    .A1(\u_ranker.list[111] ),
    .A2(_00347_),
    .B1(_04724_)
  );
  sg13g2_buf_2 _09501_ (
    .X(_04726_),
    .A(_01278_)
  );
  sg13g2_inv_1 _09502_ (
    .Y(_04727_),
    .A(_04725_)
  );
  sg13g2_a22oi_1 _09503_ (
    .Y(_04728_),
    .A1(_04727_),
    .A2(\u_ranker.list[101] ),
    .B1(\u_ranker.list[37] ),
    .B2(_04726_)
  );
  sg13g2_and2_1 _09504_ (
    .X(_04729_),
    .A(_01279_),
    .B(_04703_)
  );
  sg13g2_inv_1 _09505_ (
    .Y(_04730_),
    .A(_00433_)
  );
  sg13g2_a22oi_1 _09506_ (
    .Y(_04731_),
    .A1(_04729_),
    .A2(\u_ranker.u_presort.out_entries[53] ),
    .B1(\u_ranker.u_presort.out_entries[37] ),
    .B2(_04730_)
  );
  sg13g2_inv_1 _09507_ (
    .Y(_04732_),
    .A(_04725_)
  );
  sg13g2_nand2_1 _09508_ (
    .Y(_04733_),
    .A(_04725_),
    .B(_01300_)
  );
  sg13g2_nor2b_1 _09509_ (
    .Y(_04734_),
    .A(_01295_),
    .B_N(_04686_)
  );
  sg13g2_inv_1 _09510_ (
    .Y(_04735_),
    .A(_04733_)
  );
  sg13g2_a22oi_1 _09511_ (
    .Y(_04736_),
    .A1(_00945_),
    .A2(_04734_),
    .B1(\u_ranker.u_presort.out_entries[5] ),
    .B2(_04735_)
  );
  sg13g2_nand3_1 _09512_ (
    .Y(_04737_),
    .A(_04690_),
    .B(_04728_),
    .C(_04731_)
  );
  sg13g2_a21oi_1 _09513_ (
    .Y(_04738_),
    .A1(\u_ranker.list[53] ),
    .A2(_04704_),
    .B1(_04737_)
  );
  sg13g2_a21oi_1 _09514_ (
    .Y(_04739_),
    .A1(_04736_),
    .A2(_04738_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _09515_ (
    .Y(_04740_),
    .A1(_04729_),
    .A2(\u_ranker.u_presort.out_entries[54] ),
    .B1(_00767_),
    .B2(_04730_)
  );
  sg13g2_nor2b_1 _09516_ (
    .Y(_04741_),
    .A(_01295_),
    .B_N(_04686_)
  );
  sg13g2_a22oi_1 _09517_ (
    .Y(_04742_),
    .A1(_00478_),
    .A2(_04735_),
    .B1(_00985_),
    .B2(_04741_)
  );
  sg13g2_and2_1 _09518_ (
    .X(_04743_),
    .A(_04742_),
    .B(_04740_)
  );
  sg13g2_inv_1 _09519_ (
    .Y(_04744_),
    .A(_04704_)
  );
  sg13g2_a22oi_1 _09520_ (
    .Y(_04745_),
    .A1(_04727_),
    .A2(\u_ranker.list[102] ),
    .B1(\u_ranker.list[38] ),
    .B2(_04726_)
  );
  sg13g2_o21ai_1 _09521_ (
    .Y(_04746_),
    .A1(_00314_),
    .A2(_04744_),
    .B1(_04745_)
  );
  sg13g2_a221oi_1 _09522_ (
    .Y(_04747_),
    .A1(_04689_),
    .A2(\u_ranker.list[70] ),
    .B1(_04687_),
    .B2(\u_ranker.list[86] ),
    .C1(_04746_)
  );
  sg13g2_a21oi_1 _09523_ (
    .Y(_04748_),
    .A1(_04743_),
    .A2(_04747_),
    .B1(_00346_)
  );
  sg13g2_inv_1 _09524_ (
    .Y(_04749_),
    .A(_00433_)
  );
  sg13g2_a22oi_1 _09525_ (
    .Y(_04750_),
    .A1(_04729_),
    .A2(_00908_),
    .B1(_00773_),
    .B2(_04749_)
  );
  sg13g2_o21ai_1 _09526_ (
    .Y(_04751_),
    .A1(_04733_),
    .A2(_00673_),
    .B1(_04750_)
  );
  sg13g2_a21oi_1 _09527_ (
    .Y(_04752_),
    .A1(_04734_),
    .A2(_00993_),
    .B1(_04751_)
  );
  sg13g2_a22oi_1 _09528_ (
    .Y(_04753_),
    .A1(_04727_),
    .A2(\u_ranker.list[103] ),
    .B1(\u_ranker.list[39] ),
    .B2(_04726_)
  );
  sg13g2_o21ai_1 _09529_ (
    .Y(_04754_),
    .A1(_00317_),
    .A2(_04744_),
    .B1(_04753_)
  );
  sg13g2_nor2_1 _09530_ (
    .Y(_04755_),
    .A(_04686_),
    .B(_01300_)
  );
  sg13g2_a221oi_1 _09531_ (
    .Y(_04756_),
    .A1(\u_ranker.list[87] ),
    .A2(_04755_),
    .B1(\u_ranker.list[71] ),
    .B2(_04689_),
    .C1(_04754_)
  );
  sg13g2_a21oi_1 _09532_ (
    .Y(_04757_),
    .A1(_04752_),
    .A2(_04756_),
    .B1(_00765_)
  );
  sg13g2_and2_1 _09533_ (
    .X(_04758_),
    .A(_04703_),
    .B(_01279_)
  );
  sg13g2_a22oi_1 _09534_ (
    .Y(_04759_),
    .A1(_00390_),
    .A2(_04749_),
    .B1(_00906_),
    .B2(_04758_)
  );
  sg13g2_o21ai_1 _09535_ (
    .Y(_04760_),
    .A1(_04733_),
    .A2(_00666_),
    .B1(_04759_)
  );
  sg13g2_a21oi_1 _09536_ (
    .Y(_04761_),
    .A1(_04734_),
    .A2(_00837_),
    .B1(_04760_)
  );
  sg13g2_a22oi_1 _09537_ (
    .Y(_04762_),
    .A1(_04727_),
    .A2(\u_ranker.list[104] ),
    .B1(\u_ranker.list[40] ),
    .B2(_04726_)
  );
  sg13g2_o21ai_1 _09538_ (
    .Y(_04763_),
    .A1(_00320_),
    .A2(_04744_),
    .B1(_04762_)
  );
  sg13g2_a221oi_1 _09539_ (
    .Y(_04764_),
    .A1(_04689_),
    .A2(\u_ranker.list[72] ),
    .B1(_04687_),
    .B2(\u_ranker.list[88] ),
    .C1(_04763_)
  );
  sg13g2_a21oi_1 _09540_ (
    .Y(_04765_),
    .A1(_04761_),
    .A2(_04764_),
    .B1(_00459_)
  );
  sg13g2_a22oi_1 _09541_ (
    .Y(_04766_),
    .A1(_04729_),
    .A2(\u_ranker.u_presort.out_entries[57] ),
    .B1(\u_ranker.u_presort.out_entries[41] ),
    .B2(_04749_)
  );
  sg13g2_o21ai_1 _09542_ (
    .Y(_04767_),
    .A1(_04733_),
    .A2(_00604_),
    .B1(_04766_)
  );
  sg13g2_a21oi_1 _09543_ (
    .Y(_04768_),
    .A1(_04741_),
    .A2(_00838_),
    .B1(_04767_)
  );
  sg13g2_a22oi_1 _09544_ (
    .Y(_04769_),
    .A1(_04727_),
    .A2(\u_ranker.list[105] ),
    .B1(_00787_),
    .B2(_04726_)
  );
  sg13g2_o21ai_1 _09545_ (
    .Y(_04770_),
    .A1(_00323_),
    .A2(_04744_),
    .B1(_04769_)
  );
  sg13g2_a221oi_1 _09546_ (
    .Y(_04771_),
    .A1(\u_ranker.list[89] ),
    .A2(_04755_),
    .B1(\u_ranker.list[73] ),
    .B2(_04689_),
    .C1(_04770_)
  );
  sg13g2_a21oi_1 _09547_ (
    .Y(_04772_),
    .A1(_04768_),
    .A2(_04771_),
    .B1(_00346_)
  );
  sg13g2_a22oi_1 _09548_ (
    .Y(_04773_),
    .A1(_04730_),
    .A2(\u_ranker.u_presort.out_entries[42] ),
    .B1(_00902_),
    .B2(_04729_)
  );
  sg13g2_a22oi_1 _09549_ (
    .Y(_04774_),
    .A1(_04727_),
    .A2(\u_ranker.list[106] ),
    .B1(\u_ranker.list[42] ),
    .B2(_04726_)
  );
  sg13g2_o21ai_1 _09550_ (
    .Y(_04775_),
    .A1(_00326_),
    .A2(_04744_),
    .B1(_04774_)
  );
  sg13g2_a221oi_1 _09551_ (
    .Y(_04776_),
    .A1(\u_ranker.list[90] ),
    .A2(_04687_),
    .B1(\u_ranker.list[74] ),
    .B2(_04689_),
    .C1(_04775_)
  );
  sg13g2_a22oi_1 _09552_ (
    .Y(_04777_),
    .A1(_04735_),
    .A2(_00364_),
    .B1(_00610_),
    .B2(_04741_)
  );
  sg13g2_nand3_1 _09553_ (
    .Y(_04778_),
    .A(_04773_),
    .B(_04776_),
    .C(_04777_)
  );
  sg13g2_nor2b_1 _09554_ (
    .Y(_04779_),
    .A(_00346_),
    .B_N(_04778_)
  );
  sg13g2_a22oi_1 _09555_ (
    .Y(_04780_),
    .A1(_04758_),
    .A2(\u_ranker.u_presort.out_entries[59] ),
    .B1(\u_ranker.u_presort.out_entries[43] ),
    .B2(_04730_)
  );
  sg13g2_o21ai_1 _09556_ (
    .Y(_04781_),
    .A1(_00366_),
    .A2(_04733_),
    .B1(_04780_)
  );
  sg13g2_a21oi_1 _09557_ (
    .Y(_04782_),
    .A1(_00643_),
    .A2(_04741_),
    .B1(_04781_)
  );
  sg13g2_inv_1 _09558_ (
    .Y(_04783_),
    .A(_04688_)
  );
  sg13g2_a22oi_1 _09559_ (
    .Y(_04784_),
    .A1(_04729_),
    .A2(\u_ranker.u_presort.out_entries[63] ),
    .B1(_00828_),
    .B2(_04730_)
  );
  sg13g2_o21ai_1 _09560_ (
    .Y(_04785_),
    .A1(_04733_),
    .A2(_00347_),
    .B1(_04784_)
  );
  sg13g2_a22oi_1 _09561_ (
    .Y(_04786_),
    .A1(_04732_),
    .A2(\u_ranker.list[107] ),
    .B1(\u_ranker.list[43] ),
    .B2(_01278_)
  );
  sg13g2_o21ai_1 _09562_ (
    .Y(_04787_),
    .A1(_00417_),
    .A2(_04744_),
    .B1(_04786_)
  );
  sg13g2_a221oi_1 _09563_ (
    .Y(_04788_),
    .A1(_04783_),
    .A2(_00380_),
    .B1(_04755_),
    .B2(\u_ranker.list[91] ),
    .C1(_04787_)
  );
  sg13g2_a21oi_1 _09564_ (
    .Y(_04789_),
    .A1(_04782_),
    .A2(_04788_),
    .B1(_00782_)
  );
  sg13g2_a22oi_1 _09565_ (
    .Y(_04790_),
    .A1(_04755_),
    .A2(\u_ranker.list[92] ),
    .B1(_00382_),
    .B2(_04783_)
  );
  sg13g2_a22oi_1 _09566_ (
    .Y(_04791_),
    .A1(_00899_),
    .A2(_04758_),
    .B1(_00619_),
    .B2(_04734_)
  );
  sg13g2_nor2_1 _09567_ (
    .Y(_04792_),
    .A(_00383_),
    .B(_00433_)
  );
  sg13g2_a221oi_1 _09568_ (
    .Y(_04793_),
    .A1(_01278_),
    .A2(\u_ranker.list[44] ),
    .B1(_04732_),
    .B2(\u_ranker.list[108] ),
    .C1(_04792_)
  );
  sg13g2_a22oi_1 _09569_ (
    .Y(_04794_),
    .A1(_04704_),
    .A2(\u_ranker.list[60] ),
    .B1(\u_ranker.u_presort.out_entries[12] ),
    .B2(_04735_)
  );
  sg13g2_nand4_1 _09570_ (
    .Y(_04795_),
    .A(_04790_),
    .B(_04791_),
    .C(_04793_),
    .D(_04794_)
  );
  sg13g2_nor2b_1 _09571_ (
    .Y(_04796_),
    .A(_00503_),
    .B_N(_04795_)
  );
  sg13g2_a22oi_1 _09572_ (
    .Y(_04797_),
    .A1(\u_ranker.list[77] ),
    .A2(_04783_),
    .B1(\u_ranker.list[93] ),
    .B2(_04687_)
  );
  sg13g2_a22oi_1 _09573_ (
    .Y(_04798_),
    .A1(_00640_),
    .A2(_04741_),
    .B1(_00897_),
    .B2(_04729_)
  );
  sg13g2_nor2_1 _09574_ (
    .Y(_04799_),
    .A(_01279_),
    .B(_00661_)
  );
  sg13g2_a221oi_1 _09575_ (
    .Y(_04800_),
    .A1(_04732_),
    .A2(\u_ranker.list[109] ),
    .B1(\u_ranker.u_presort.out_entries[45] ),
    .B2(_04730_),
    .C1(_04799_)
  );
  sg13g2_a22oi_1 _09576_ (
    .Y(_04801_),
    .A1(_04704_),
    .A2(\u_ranker.list[61] ),
    .B1(_00359_),
    .B2(_04735_)
  );
  sg13g2_nand4_1 _09577_ (
    .Y(_04802_),
    .A(_04797_),
    .B(_04798_),
    .C(_04800_),
    .D(_04801_)
  );
  sg13g2_nor2b_1 _09578_ (
    .Y(_04803_),
    .A(_00503_),
    .B_N(_04802_)
  );
  sg13g2_a22oi_1 _09579_ (
    .Y(_04804_),
    .A1(_04755_),
    .A2(\u_ranker.list[94] ),
    .B1(\u_ranker.list[78] ),
    .B2(_04783_)
  );
  sg13g2_a22oi_1 _09580_ (
    .Y(_04805_),
    .A1(\u_ranker.u_presort.out_entries[62] ),
    .A2(_04729_),
    .B1(\u_ranker.u_presort.out_entries[30] ),
    .B2(_04734_)
  );
  sg13g2_a221oi_1 _09581_ (
    .Y(_04806_),
    .A1(\u_ranker.list[110] ),
    .A2(_04732_),
    .B1(\u_ranker.list[46] ),
    .B2(_01278_),
    .C1(_00434_)
  );
  sg13g2_a22oi_1 _09582_ (
    .Y(_04807_),
    .A1(_04704_),
    .A2(_00412_),
    .B1(_00536_),
    .B2(_04735_)
  );
  sg13g2_nand4_1 _09583_ (
    .Y(_04808_),
    .A(_04804_),
    .B(_04805_),
    .C(_04806_),
    .D(_04807_)
  );
  sg13g2_and2_1 _09584_ (
    .X(_04809_),
    .A(_04808_),
    .B(_00502_)
  );
  sg13g2_a22oi_1 _09585_ (
    .Y(_04810_),
    .A1(_04732_),
    .A2(\u_ranker.list[111] ),
    .B1(_00689_),
    .B2(_01278_)
  );
  sg13g2_o21ai_1 _09586_ (
    .Y(_04811_),
    .A1(_04691_),
    .A2(_04744_),
    .B1(_04810_)
  );
  sg13g2_a221oi_1 _09587_ (
    .Y(_04812_),
    .A1(_04783_),
    .A2(_00371_),
    .B1(_04755_),
    .B2(\u_ranker.list[95] ),
    .C1(_04811_)
  );
  sg13g2_a21oi_1 _09588_ (
    .Y(_04813_),
    .A1(_04741_),
    .A2(\u_ranker.u_presort.out_entries[31] ),
    .B1(_04785_)
  );
  sg13g2_a21oi_1 _09589_ (
    .Y(_04814_),
    .A1(_04812_),
    .A2(_04813_),
    .B1(_00500_)
  );
  sg13g2_nand2_1 _09590_ (
    .Y(_04815_),
    .A(_00176_),
    .B(_00183_)
  );
  sg13g2_o21ai_1 _09591_ (
    .Y(_04816_),
    .A1(_00178_),
    .A2(_00185_),
    .B1(_04815_)
  );
  sg13g2_nand3_1 _09592_ (
    .Y(_04817_),
    .A(_00182_),
    .B(_00185_),
    .C(_00178_)
  );
  sg13g2_a22oi_1 _09593_ (
    .Y(_04818_),
    .A1(_00414_),
    .A2(_00374_),
    .B1(_00375_),
    .B2(_00872_)
  );
  sg13g2_a221oi_1 _09594_ (
    .Y(_04819_),
    .A1(_00377_),
    .A2(_01031_),
    .B1(_00415_),
    .B2(_00382_),
    .C1(_04818_)
  );
  sg13g2_a22oi_1 _09595_ (
    .Y(_04820_),
    .A1(_00410_),
    .A2(_00373_),
    .B1(\u_ranker.list[78] ),
    .B2(_00413_)
  );
  sg13g2_a221oi_1 _09596_ (
    .Y(_04821_),
    .A1(_00370_),
    .A2(_00409_),
    .B1(_04691_),
    .B2(_00371_),
    .C1(_04820_)
  );
  sg13g2_a22oi_1 _09597_ (
    .Y(_04822_),
    .A1(_00379_),
    .A2(\u_ranker.list[59] ),
    .B1(_00380_),
    .B2(_00417_)
  );
  sg13g2_nand4_1 _09598_ (
    .Y(_04823_),
    .A(_04819_),
    .B(_04821_),
    .C(_04822_),
    .D(_00282_)
  );
  sg13g2_a22oi_1 _09599_ (
    .Y(_04824_),
    .A1(_01244_),
    .A2(_04705_),
    .B1(\u_ranker.list[110] ),
    .B2(\u_ranker.list[94] )
  );
  sg13g2_a221oi_1 _09600_ (
    .Y(_04825_),
    .A1(_04706_),
    .A2(\u_ranker.list[95] ),
    .B1(_01245_),
    .B2(\u_ranker.list[111] ),
    .C1(_04824_)
  );
  sg13g2_nand2b_1 _09601_ (
    .Y(_04826_),
    .A_N(\u_settings.k[0] ),
    .B(\u_settings.k[1] )
  );
  sg13g2_a221oi_1 _09602_ (
    .Y(_04827_),
    .A1(_04709_),
    .A2(\u_ranker.list[91] ),
    .B1(_01249_),
    .B2(\u_ranker.list[107] ),
    .C1(_04826_)
  );
  sg13g2_a22oi_1 _09603_ (
    .Y(_04828_),
    .A1(_00291_),
    .A2(\u_ranker.list[93] ),
    .B1(\u_ranker.list[109] ),
    .B2(_01247_)
  );
  sg13g2_a22oi_1 _09604_ (
    .Y(_04829_),
    .A1(_04707_),
    .A2(\u_ranker.list[92] ),
    .B1(\u_ranker.list[108] ),
    .B2(_01246_)
  );
  sg13g2_nand4_1 _09605_ (
    .Y(_04830_),
    .A(_04825_),
    .B(_04827_),
    .C(_04828_),
    .D(_04829_)
  );
  sg13g2_a22oi_1 _09606_ (
    .Y(_04831_),
    .A1(_00370_),
    .A2(_01245_),
    .B1(\u_ranker.list[95] ),
    .B2(\u_ranker.list[79] )
  );
  sg13g2_a221oi_1 _09607_ (
    .Y(_04832_),
    .A1(_01244_),
    .A2(\u_ranker.list[78] ),
    .B1(_00373_),
    .B2(\u_ranker.list[94] ),
    .C1(_04831_)
  );
  sg13g2_nand2b_1 _09608_ (
    .Y(_04833_),
    .A_N(\u_settings.k[1] ),
    .B(\u_settings.k[0] )
  );
  sg13g2_a221oi_1 _09609_ (
    .Y(_04834_),
    .A1(_01249_),
    .A2(\u_ranker.list[75] ),
    .B1(_00379_),
    .B2(\u_ranker.list[91] ),
    .C1(_04833_)
  );
  sg13g2_a22oi_1 _09610_ (
    .Y(_04835_),
    .A1(_00374_),
    .A2(_01247_),
    .B1(\u_ranker.list[93] ),
    .B2(\u_ranker.list[77] )
  );
  sg13g2_a221oi_1 _09611_ (
    .Y(_04836_),
    .A1(_00382_),
    .A2(_01246_),
    .B1(_00377_),
    .B2(\u_ranker.list[92] ),
    .C1(_04835_)
  );
  sg13g2_nand3_1 _09612_ (
    .Y(_04837_),
    .A(_04836_),
    .B(_04832_),
    .C(_04834_)
  );
  sg13g2_nand3_1 _09613_ (
    .Y(_04838_),
    .A(_04830_),
    .B(_04823_),
    .C(_04837_)
  );
  sg13g2_a22oi_1 _09614_ (
    .Y(_04839_),
    .A1(_00415_),
    .A2(_00662_),
    .B1(_01031_),
    .B2(_00811_)
  );
  sg13g2_a221oi_1 _09615_ (
    .Y(_04840_),
    .A1(_00414_),
    .A2(_00685_),
    .B1(_00835_),
    .B2(\u_ranker.list[61] ),
    .C1(_04839_)
  );
  sg13g2_a221oi_1 _09616_ (
    .Y(_04841_),
    .A1(_00418_),
    .A2(_00804_),
    .B1(_00664_),
    .B2(_00416_),
    .C1(_00300_)
  );
  sg13g2_a22oi_1 _09617_ (
    .Y(_04842_),
    .A1(_00410_),
    .A2(_00684_),
    .B1(_00413_),
    .B2(_00660_)
  );
  sg13g2_a22oi_1 _09618_ (
    .Y(_04843_),
    .A1(_00411_),
    .A2(\u_ranker.list[47] ),
    .B1(_00409_),
    .B2(_00687_)
  );
  sg13g2_nand4_1 _09619_ (
    .Y(_04844_),
    .A(_04840_),
    .B(_04841_),
    .C(_04842_),
    .D(_04843_)
  );
  sg13g2_a22oi_1 _09620_ (
    .Y(_04845_),
    .A1(_00815_),
    .A2(_00661_),
    .B1(_00816_),
    .B2(_00685_)
  );
  sg13g2_a221oi_1 _09621_ (
    .Y(_04846_),
    .A1(_00682_),
    .A2(\u_ranker.list[28] ),
    .B1(_00539_),
    .B2(_00811_),
    .C1(_04845_)
  );
  sg13g2_a221oi_1 _09622_ (
    .Y(_04847_),
    .A1(_00803_),
    .A2(\u_ranker.list[27] ),
    .B1(_01209_),
    .B2(\u_ranker.list[43] ),
    .C1(_04826_)
  );
  sg13g2_a22oi_1 _09623_ (
    .Y(_04848_),
    .A1(_00834_),
    .A2(_00639_),
    .B1(_00684_),
    .B2(_00636_)
  );
  sg13g2_a22oi_1 _09624_ (
    .Y(_04849_),
    .A1(_00659_),
    .A2(_00629_),
    .B1(_00689_),
    .B2(_00633_)
  );
  sg13g2_nand4_1 _09625_ (
    .Y(_04850_),
    .A(_04846_),
    .B(_04847_),
    .C(_04848_),
    .D(_04849_)
  );
  sg13g2_a22oi_1 _09626_ (
    .Y(_04851_),
    .A1(_00815_),
    .A2(_00357_),
    .B1(_00495_),
    .B2(_00816_)
  );
  sg13g2_a221oi_1 _09627_ (
    .Y(_04852_),
    .A1(_00539_),
    .A2(\u_ranker.list[12] ),
    .B1(_00354_),
    .B2(\u_ranker.list[28] ),
    .C1(_04851_)
  );
  sg13g2_a221oi_1 _09628_ (
    .Y(_04853_),
    .A1(_01209_),
    .A2(\u_ranker.list[11] ),
    .B1(_00365_),
    .B2(\u_ranker.list[27] ),
    .C1(_04833_)
  );
  sg13g2_a22oi_1 _09629_ (
    .Y(_04854_),
    .A1(_00535_),
    .A2(_00507_),
    .B1(_00639_),
    .B2(_00348_)
  );
  sg13g2_a22oi_1 _09630_ (
    .Y(_04855_),
    .A1(_00633_),
    .A2(_00350_),
    .B1(_00629_),
    .B2(_00351_)
  );
  sg13g2_nand4_1 _09631_ (
    .Y(_04856_),
    .A(_04852_),
    .B(_04853_),
    .C(_04854_),
    .D(_04855_)
  );
  sg13g2_nand3_1 _09632_ (
    .Y(_04857_),
    .A(_04844_),
    .B(_04850_),
    .C(_04856_)
  );
  sg13g2_nor2b_1 _09633_ (
    .Y(_04858_),
    .A(_00344_),
    .B_N(_04857_)
  );
  sg13g2_a21o_1 _09634_ (
    .X(_04859_),
    .A1(_04838_),
    .A2(_00344_),
    .B1(_04858_)
  );
  sg13g2_nand2b_1 _09635_ (
    .Y(_04860_),
    .A_N(_03011_),
    .B(_03205_)
  );
  sg13g2_nor4_1 _09636_ (
    .Y(_04861_),
    .A(_02240_),
    .B(_02244_),
    .C(_02247_),
    .D(_02254_)
  );
  sg13g2_a22oi_1 _09637_ (
    .Y(_04862_),
    .A1(\u_writer.write_last ),
    .A2(\u_writer.write_bank ),
    .B1(\u_ranker.read_bank ),
    .B2(_01448_)
  );
  sg13g2_inv_1 _09638_ (
    .Y(_04863_),
    .A(_04862_)
  );
  sg13g2_a21o_1 _09639_ (
    .X(_04864_),
    .A1(_01679_),
    .A2(\u_writer.write_bank ),
    .B1(_01680_)
  );
  sg13g2_a21o_1 _09640_ (
    .X(_04865_),
    .A1(\u_ranker.reading ),
    .A2(_02189_),
    .B1(\u_writer.write_last )
  );
  sg13g2_a22oi_1 _09641_ (
    .Y(_04866_),
    .A1(_02201_),
    .A2(\u_window.diag_bank ),
    .B1(\u_window.diag_address_q[8] ),
    .B2(_02202_)
  );
  sg13g2_inv_1 _09642_ (
    .Y(_04867_),
    .A(_04866_)
  );
  sg13g2_o21ai_1 _09643_ (
    .Y(_04868_),
    .A1(_00146_),
    .A2(_00133_),
    .B1(_00172_)
  );
  sg13g2_nor2_1 _09644_ (
    .Y(_04869_),
    .A(_04868_),
    .B(_03007_)
  );
  sg13g2_nor2_1 _09645_ (
    .Y(_04870_),
    .A(_02121_),
    .B(_02151_)
  );
  sg13g2_a21oi_1 _09646_ (
    .Y(_04871_),
    .A1(_03159_),
    .A2(_02121_),
    .B1(_04870_)
  );
  sg13g2_nand2_1 _09647_ (
    .Y(_04872_),
    .A(\u_settings.freeze ),
    .B(_01438_)
  );
  sg13g2_o21ai_1 _09648_ (
    .Y(_04873_),
    .A1(_02590_),
    .A2(_02601_),
    .B1(_04872_)
  );
  sg13g2_a22oi_1 _09649_ (
    .Y(_04874_),
    .A1(_02847_),
    .A2(\u_writer.frozen_parity ),
    .B1(_00004_),
    .B2(_02987_)
  );
  sg13g2_inv_1 _09650_ (
    .Y(_04875_),
    .A(_04874_)
  );
  sg13g2_nor2b_1 _09651_ (
    .Y(_04876_),
    .A(_00174_),
    .B_N(dec_ready)
  );
  sg13g2_nand4_1 _09652_ (
    .Y(_04877_),
    .A(\u_ranker.u_presort.out_word[1] ),
    .B(\u_ranker.u_presort.out_word[0] ),
    .C(\u_ranker.u_presort.out_word[2] ),
    .D(\u_ranker.u_presort.out_word[3] )
  );
  sg13g2_nor2b_1 _09653_ (
    .Y(_04878_),
    .A(_04877_),
    .B_N(\u_ranker.u_presort.out_valid )
  );
  sg13g2_and2_1 _09654_ (
    .X(_04879_),
    .A(_00147_),
    .B(_00113_)
  );
  sg13g2_and2_1 _09655_ (
    .X(_04880_),
    .A(_00173_),
    .B(_00148_)
  );
  sg13g2_nor2_1 _09656_ (
    .Y(_04881_),
    .A(_00184_),
    .B(_00175_)
  );
  sg13g2_a21oi_1 _09657_ (
    .Y(_04882_),
    .A1(_04270_),
    .A2(_03197_),
    .B1(_04273_)
  );
  sg13g2_xnor2_1 _09658_ (
    .Y(_04883_),
    .A(_04882_),
    .B(_04337_)
  );
  sg13g2_tielo _09659_ (
    .L_LO(_04884_)
  );
  sg13g2_tiehi _09660_ (
    .L_HI(_04885_)
  );
  sg13g2_buf_1 _09661_ (
    .X(scan_out),
    .A(_04884_)
  );
endmodule
