// Monitor every lane

bind ppmrx_lane lane_reset_monitor u_reset_monitor (
  .clk(clk),
  .dec_valid(dec_valid),
  .diag_ack(diag_ack),
  .stat_window_done(stat_window_done),
  .stat_nco_load(stat_nco_load),
  .stat_dec_lost(stat_dec_lost),
  .stat_slip_done(stat_slip_done),
  .stat_slip_pending(stat_slip_pending),
  .stat_frozen(stat_frozen),
  .scan_out(scan_out)
);
