// Lane control output monitor

module lane_reset_monitor (
  input logic clk,
  input logic dec_valid,
  input logic diag_ack,
  input logic stat_window_done,
  input logic stat_nco_load,
  input logic stat_dec_lost,
  input logic stat_slip_done,
  input logic stat_slip_pending,
  input logic stat_frozen,
  input logic scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string NAMES = {"dec_valid, diag_ack, stat_window_done, stat_nco_load, stat_dec_lost, ",
                             "stat_slip_done, stat_slip_pending, stat_frozen, scan_out"};

  logic [8:0] control;

  assign control = {dec_valid, diag_ack, stat_window_done, stat_nco_load, stat_dec_lost,
                    stat_slip_done, stat_slip_pending, stat_frozen, scan_out};

  // Sample in mid-cycle, where every registered output has settled
  always @(negedge clk) begin
    if (reset_check_pkg::checking) begin
      reset_check_pkg::sample($sformatf("%m"), NAMES, 64'(control), 9);
    end
  end

endmodule
