// Lane with a clocked spare flop outside its chain
module ppmrx_lane (clk, rst_n, hit_flag, hit_fine, cfg_k, cfg_kp, cfg_ki, cfg_freeze, cfg_slip_req,
    cfg_slip, dec_valid, dec_slots, dec_k, dec_erased, dec_seq, dec_ready, diag_req, diag_addr,
    diag_ack, diag_data, stat_window_done, stat_nco_load, stat_dec_lost, stat_slip_done,
    stat_slip_pending, stat_frozen, stat_freeze_symbol, stat_symbol, stat_freq, test_mode,
    scan_en, scan_in, scan_out);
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
 wire low;
 wire high;
 wire [3:0] chain;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_sdfrbpq_1 chain_reg0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(chain[0]));
 sg13g2_sdfrbpq_1 chain_reg1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain[0]), .SCE(scan_en), .Q(chain[1]));
 sg13g2_sdfrbpq_1 chain_reg2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain[1]), .SCE(scan_en), .Q(chain[2]));
 sg13g2_sdfrbpq_1 chain_reg3 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(chain[2]), .SCE(scan_en), .Q(chain[3]));
 wire spare_q;
 sg13g2_dfrbp_1 spare_flop (.CLK(clk), .D(chain[3]), .RESET_B(rst_n), .Q(spare_q), .Q_N());
 sg13g2_buf_1 scan_buffer (.A(chain[3]), .X(scan_out));
 assign dec_valid = low;
 assign dec_slots = {36{low}};
 assign dec_k = {3{low}};
 assign dec_erased = low;
 assign dec_seq = {2{low}};
 assign diag_ack = low;
 assign diag_data = {32{low}};
 assign stat_window_done = low;
 assign stat_nco_load = low;
 assign stat_dec_lost = low;
 assign stat_slip_done = low;
 assign stat_slip_pending = low;
 assign stat_frozen = low;
 assign stat_freeze_symbol = {16{low}};
 assign stat_symbol = {16{low}};
 assign stat_freq = {24{low}};
endmodule
