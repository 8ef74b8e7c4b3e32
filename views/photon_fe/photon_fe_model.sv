// Photon front-end behavioural model

// Lock drops that a testbench asks for
package photon_fe_lock_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // drops in progress
  int unsigned dropped = 0;

  // Hold lock low from now for the given time, however short. Drops may overlap, and lock
  // rises again once the last has ended and the loop has locked.
  task automatic drop(input realtime length);
    dropped++;
    #(length);
    dropped--;
  endtask

endpackage

module photon_fe (
  input  logic        clk,
  output logic [15:0] hit_flag,
  output logic [47:0] hit_fine,
  input  logic [15:0] cfg_data,
  input  logic        cfg_we,
  output logic        lock,
  input  logic [15:0] det
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 32;

  // clk to hit_flag and hit_fine in every corner's Liberty view
  localparam realtime HIT_DELAY = 3.0ns;

  int unsigned edges = 0;
  logic locked = 1'b0;

  initial begin
    hit_flag = '0;
    hit_fine = '0;
  end

  // Raise lock once the delay line has settled
  always @(posedge clk) begin
    edges++;
    if (edges == LOCK_CYCLES) begin
      locked <= #(1.0ns) 1'b1;
    end
  end

  assign lock = locked && (photon_fe_lock_pkg::dropped == 0);

  always @(posedge lock) begin
    photon_stream_pkg::lock_time_ps = longint'($realtime / 1ps);
  end

  // Keep the last configuration word
  always @(posedge clk) begin
    if (cfg_we === 1'b1) begin
      photon_stream_pkg::fe_config = cfg_data;
      photon_stream_pkg::fe_config_writes++;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_pixel
    longint rise_ps [$];
    longint previous_edge_ps = -1;

    // Time-tag every rising edge of the detector
    always @(posedge det[i]) begin
      rise_ps.push_back(longint'($realtime / 1ps));
    end

    // Report the first edge in [previous clk edge, this clk edge). An edge that
    // coincides with this clk edge stays queued, whichever process runs first,
    // and counts in the next cycle.
    always @(posedge clk) begin
      longint now_ps;
      longint edge_ps;
      longint bin;
      logic hit;
      logic [2:0] fine;

      // A pixel without a hit shows a random fine time.
      now_ps = longint'($realtime / 1ps);
      hit = 1'b0;
      fine = 3'($urandom_range(0, 7));
      while (rise_ps.size() > 0 && rise_ps[0] < now_ps) begin
        edge_ps = rise_ps.pop_front();
        if (!hit && previous_edge_ps >= 0 && edge_ps >= previous_edge_ps) begin
          bin = ((edge_ps - previous_edge_ps) * 8) / (now_ps - previous_edge_ps);
          hit = 1'b1;
          fine = bin[2:0];
        end
      end
      previous_edge_ps = now_ps;

      hit_flag[i] <= #(HIT_DELAY) hit;
      hit_fine[3 * i +: 3] <= #(HIT_DELAY) fine;
    end
  end

endmodule
