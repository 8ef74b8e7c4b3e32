// Generated file: the synthesized netlist of the release 1.1 chip patch (ppmrx_patch_1_1), commit 7c4394f.
// Written by 'make chip-patch' at that commit from eco/patch/ppmrx_patch_1_1.sv and the 1.1 sources, without its
// first line, which names the synthesis tool (see tools/README.rst). The release-1.1 ECO stage inserts it.
module ppmrx_patch_1_1(clk, rst_n, state, access_write, access_addr, access_wdata, reset_done, term_lane,
    response_data_next, response_done_next, response_refused_next, record_valid_next, dec_lost_next, response_data_patched, response_done_patched, response_refused_patched,
    record_valid_patched, dec_lost_patched);
  input clk;
  input rst_n;
  input [1:0] state;
  input access_write;
  input [14:0] access_addr;
  input [3:0] access_wdata;
  input reset_done;
  input [1:0] term_lane;
  input [15:0] response_data_next;
  input response_done_next;
  input response_refused_next;
  input record_valid_next;
  input [3:0] dec_lost_next;
  output [15:0] response_data_patched;
  output response_done_patched;
  output response_refused_patched;
  output record_valid_patched;
  output [3:0] dec_lost_patched;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  wire _012_;
  wire _013_;
  wire _014_;
  wire _015_;
  wire _016_;
  wire _017_;
  wire _018_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  wire _033_;
  wire _034_;
  wire _035_;
  wire _036_;
  wire _037_;
  wire _038_;
  wire _039_;
  wire _040_;
  wire _041_;
  wire _042_;
  wire _043_;
  wire _044_;
  wire _045_;
  wire _046_;
  wire _047_;
  wire _048_;
  wire _049_;
  wire _050_;
  wire _051_;
  wire _052_;
  sg13g2_tiehi \u_revision.g_bit[0].g_one.u_tie  (
    .L_HI(_023_)
  );
  sg13g2_tielo \u_revision.g_bit[1].g_zero.u_tie  (
    .L_LO(_013_)
  );
  sg13g2_tielo \u_revision.g_bit[2].g_zero.u_tie  (
    .L_LO(_026_)
  );
  sg13g2_tielo \u_revision.g_bit[3].g_zero.u_tie  (
    .L_LO(_029_)
  );
  sg13g2_tielo \u_revision.g_bit[4].g_zero.u_tie  (
    .L_LO(_033_)
  );
  sg13g2_tielo \u_revision.g_bit[5].g_zero.u_tie  (
    .L_LO(_034_)
  );
  sg13g2_tielo \u_revision.g_bit[6].g_zero.u_tie  (
    .L_LO(_036_)
  );
  sg13g2_tielo \u_revision.g_bit[7].g_zero.u_tie  (
    .L_LO(_037_)
  );
  sg13g2_tiehi \u_revision.g_bit[8].g_one.u_tie  (
    .L_HI(_038_)
  );
  sg13g2_tielo \u_revision.g_bit[9].g_zero.u_tie  (
    .L_LO(_039_)
  );
  sg13g2_tielo \u_revision.g_bit[10].g_zero.u_tie  (
    .L_LO(_040_)
  );
  sg13g2_tielo \u_revision.g_bit[11].g_zero.u_tie  (
    .L_LO(_041_)
  );
  sg13g2_tielo \u_revision.g_bit[12].g_zero.u_tie  (
    .L_LO(_042_)
  );
  sg13g2_tielo \u_revision.g_bit[13].g_zero.u_tie  (
    .L_LO(_043_)
  );
  sg13g2_tielo \u_revision.g_bit[14].g_zero.u_tie  (
    .L_LO(_044_)
  );
  sg13g2_tielo \u_revision.g_bit[15].g_zero.u_tie  (
    .L_LO(_045_)
  );
  sg13g2_dfrbpq_1 \lane_enable[0]$_DFFE_PN1P_  (
    .Q(_001_),
    .CLK(clk),
    .D(_049_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \lane_enable[1]$_DFFE_PN1P_  (
    .Q(_002_),
    .CLK(clk),
    .D(_050_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \lane_enable[2]$_DFFE_PN1P_  (
    .Q(_003_),
    .CLK(clk),
    .D(_051_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \lane_enable[3]$_DFFE_PN1P_  (
    .Q(_004_),
    .CLK(clk),
    .D(_052_),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 _053_ (
    .Y(_005_),
    .A(access_addr[0]),
    .B(access_addr[1])
  );
  sg13g2_nand2b_1 _054_ (
    .Y(_006_),
    .A_N(access_addr[2]),
    .B(access_addr[3])
  );
  sg13g2_or4_1 _055_ (
    .X(_007_),
    .A(access_addr[4]),
    .B(access_addr[5]),
    .C(access_addr[6]),
    .D(access_addr[7])
  );
  sg13g2_or4_1 _056_ (
    .X(_008_),
    .A(access_addr[8]),
    .B(access_addr[9]),
    .C(access_addr[10]),
    .D(access_addr[11])
  );
  sg13g2_or4_1 _057_ (
    .X(_009_),
    .A(access_addr[12]),
    .B(access_addr[13]),
    .C(access_addr[14]),
    .D(_008_)
  );
  sg13g2_nor4_1 _058_ (
    .Y(_010_),
    .A(_005_),
    .B(_006_),
    .C(_007_),
    .D(_009_)
  );
  sg13g2_nand2b_1 _059_ (
    .Y(_011_),
    .A_N(access_addr[0]),
    .B(access_addr[1])
  );
  sg13g2_nor4_1 _060_ (
    .Y(_012_),
    .A(_006_),
    .B(_011_),
    .C(_007_),
    .D(_009_)
  );
  sg13g2_nand2_1 _061_ (
    .Y(_014_),
    .A(state[0]),
    .B(reset_done)
  );
  sg13g2_nor2_1 _062_ (
    .Y(_015_),
    .A(_014_),
    .B(state[1])
  );
  sg13g2_o21ai_1 _063_ (
    .Y(_016_),
    .A1(_010_),
    .A2(_012_),
    .B1(_015_)
  );
  sg13g2_nor2_1 _064_ (
    .Y(_017_),
    .A(access_write),
    .B(_016_)
  );
  sg13g2_nand2_1 _065_ (
    .Y(_018_),
    .A(_017_),
    .B(_010_)
  );
  sg13g2_inv_1 _066_ (
    .Y(_019_),
    .A(_018_)
  );
  sg13g2_inv_1 _067_ (
    .Y(_020_),
    .A(_002_)
  );
  sg13g2_and2_1 _068_ (
    .X(_021_),
    .A(_017_),
    .B(_012_)
  );
  sg13g2_a22oi_1 _069_ (
    .Y(_022_),
    .A1(_013_),
    .A2(_019_),
    .B1(_020_),
    .B2(_021_)
  );
  sg13g2_inv_1 _070_ (
    .Y(_024_),
    .A(_001_)
  );
  sg13g2_a22oi_1 _071_ (
    .Y(_025_),
    .A1(_023_),
    .A2(_019_),
    .B1(_024_),
    .B2(_021_)
  );
  sg13g2_nand2b_1 _072_ (
    .Y(response_data_patched[0]),
    .A_N(response_data_next[0]),
    .B(_025_)
  );
  sg13g2_nand2b_1 _073_ (
    .Y(response_data_patched[1]),
    .A_N(response_data_next[1]),
    .B(_022_)
  );
  sg13g2_inv_1 _074_ (
    .Y(_027_),
    .A(_003_)
  );
  sg13g2_a22oi_1 _075_ (
    .Y(_028_),
    .A1(_026_),
    .A2(_019_),
    .B1(_027_),
    .B2(_021_)
  );
  sg13g2_nand2b_1 _076_ (
    .Y(response_data_patched[2]),
    .A_N(response_data_next[2]),
    .B(_028_)
  );
  sg13g2_inv_1 _077_ (
    .Y(_030_),
    .A(_004_)
  );
  sg13g2_buf_1 _078_ (
    .X(_031_),
    .A(_019_)
  );
  sg13g2_a22oi_1 _079_ (
    .Y(_032_),
    .A1(_029_),
    .A2(_031_),
    .B1(_030_),
    .B2(_021_)
  );
  sg13g2_nand2b_1 _080_ (
    .Y(response_data_patched[3]),
    .A_N(response_data_next[3]),
    .B(_032_)
  );
  sg13g2_a21o_1 _081_ (
    .X(response_data_patched[4]),
    .A1(_019_),
    .A2(_033_),
    .B1(response_data_next[4])
  );
  sg13g2_a21o_1 _082_ (
    .X(response_data_patched[5]),
    .A1(_019_),
    .A2(_034_),
    .B1(response_data_next[5])
  );
  sg13g2_buf_2 _083_ (
    .X(_035_),
    .A(_031_)
  );
  sg13g2_a21o_1 _084_ (
    .X(response_data_patched[6]),
    .A1(_019_),
    .A2(_036_),
    .B1(response_data_next[6])
  );
  sg13g2_a21o_1 _085_ (
    .X(response_data_patched[7]),
    .A1(_035_),
    .A2(_037_),
    .B1(response_data_next[7])
  );
  sg13g2_a21o_1 _086_ (
    .X(response_data_patched[8]),
    .A1(_035_),
    .A2(_038_),
    .B1(response_data_next[8])
  );
  sg13g2_a21o_1 _087_ (
    .X(response_data_patched[9]),
    .A1(_035_),
    .A2(_039_),
    .B1(response_data_next[9])
  );
  sg13g2_a21o_1 _088_ (
    .X(response_data_patched[10]),
    .A1(_019_),
    .A2(_040_),
    .B1(response_data_next[10])
  );
  sg13g2_a21o_1 _089_ (
    .X(response_data_patched[11]),
    .A1(_035_),
    .A2(_041_),
    .B1(response_data_next[11])
  );
  sg13g2_a21o_1 _090_ (
    .X(response_data_patched[12]),
    .A1(_035_),
    .A2(_042_),
    .B1(response_data_next[12])
  );
  sg13g2_a21o_1 _091_ (
    .X(response_data_patched[13]),
    .A1(_035_),
    .A2(_043_),
    .B1(response_data_next[13])
  );
  sg13g2_a21o_1 _092_ (
    .X(response_data_patched[14]),
    .A1(_035_),
    .A2(_044_),
    .B1(response_data_next[14])
  );
  sg13g2_a21o_1 _093_ (
    .X(response_data_patched[15]),
    .A1(_035_),
    .A2(_045_),
    .B1(response_data_next[15])
  );
  sg13g2_and2_1 _094_ (
    .X(dec_lost_patched[0]),
    .A(dec_lost_next[0]),
    .B(_024_)
  );
  sg13g2_and2_1 _095_ (
    .X(dec_lost_patched[1]),
    .A(dec_lost_next[1]),
    .B(_020_)
  );
  sg13g2_and2_1 _096_ (
    .X(dec_lost_patched[2]),
    .A(dec_lost_next[2]),
    .B(_027_)
  );
  sg13g2_and2_1 _097_ (
    .X(dec_lost_patched[3]),
    .A(dec_lost_next[3]),
    .B(_030_)
  );
  sg13g2_mux4_1 _098_ (
    .X(_046_),
    .A0(_001_),
    .A1(_002_),
    .A2(_003_),
    .A3(_004_),
    .S0(term_lane[0]),
    .S1(term_lane[1])
  );
  sg13g2_nor2b_1 _099_ (
    .Y(record_valid_patched),
    .A(_046_),
    .B_N(record_valid_next)
  );
  sg13g2_and2_1 _100_ (
    .X(response_refused_patched),
    .A(_016_),
    .B(response_refused_next)
  );
  sg13g2_nand2b_1 _101_ (
    .Y(response_done_patched),
    .A_N(response_done_next),
    .B(_016_)
  );
  sg13g2_nand3_1 _102_ (
    .Y(_047_),
    .A(_012_),
    .B(_015_),
    .C(access_write)
  );
  sg13g2_inv_1 _103_ (
    .Y(_048_),
    .A(_047_)
  );
  sg13g2_a22oi_1 _104_ (
    .Y(_049_),
    .A1(_047_),
    .A2(_024_),
    .B1(access_wdata[0]),
    .B2(_048_)
  );
  sg13g2_a22oi_1 _105_ (
    .Y(_050_),
    .A1(_047_),
    .A2(_020_),
    .B1(access_wdata[1]),
    .B2(_048_)
  );
  sg13g2_a22oi_1 _106_ (
    .Y(_051_),
    .A1(_047_),
    .A2(_027_),
    .B1(access_wdata[2]),
    .B2(_048_)
  );
  sg13g2_a22oi_1 _107_ (
    .Y(_052_),
    .A1(_047_),
    .A2(_030_),
    .B1(access_wdata[3]),
    .B2(_048_)
  );
endmodule
