// Photon front-end behavioural model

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
  localparam realtime HIT_DELAY = 3.0ns;

  longint previous_edge_ps = -1;
  int unsigned next_photon = 0;
  int unsigned seen_generation = 0;
  bit streaming = 1'b0;
  int unsigned edges = 0;

  initial begin
    hit_flag = '0;
    hit_fine = '0;
    lock = 1'b0;
  end

  // Raise lock once the delay line has settled
  always @(posedge clk) begin
    edges++;
    if (edges == LOCK_CYCLES) begin
      lock <= #(1.0ns) 1'b1;
    end
  end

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

  // Present each pixel's first photon of the cycle that ends at this edge
  always @(posedge clk) begin
    longint now_ps;
    longint arrival_ps;
    logic [15:0] flag_next;
    logic [47:0] fine_next;
    int pixel;
    longint bin;

    now_ps = longint'($realtime / 1ps);
    flag_next = '0;

    // A pixel without a hit shows a random fine time.
    for (int p = 0; p < 16; p++) begin
      fine_next[3 * p +: 3] = 3'($urandom_range(0, 7));
    end

    // follow a newly loaded stream
    if (photon_stream_pkg::generation != seen_generation) begin
      seen_generation = photon_stream_pkg::generation;
      streaming = 1'b0;
      next_photon = 0;
    end
    if (!streaming && photon_stream_pkg::photon_count != 0
        && now_ps >= photon_stream_pkg::origin_request_ps) begin
      photon_stream_pkg::origin_ps = now_ps;
      streaming = 1'b1;
    end

    // collect arrivals in [previous edge, this edge)
    if (streaming && previous_edge_ps >= 0) begin
      while (next_photon < photon_stream_pkg::photon_count) begin
        arrival_ps = photon_stream_pkg::origin_ps
                   + longint'(photon_stream_pkg::photon[next_photon][43:0]);
        if (arrival_ps >= now_ps) begin
          break;
        end
        pixel = int'(photon_stream_pkg::photon[next_photon][47:44]);
        if (arrival_ps >= previous_edge_ps && !flag_next[pixel]) begin
          bin = ((arrival_ps - previous_edge_ps) * 8) / (now_ps - previous_edge_ps);
          flag_next[pixel] = 1'b1;
          fine_next[3 * pixel +: 3] = bin[2:0];
        end
        next_photon++;
      end
    end
    previous_edge_ps = now_ps;

    hit_flag <= #(HIT_DELAY) flag_next;
    hit_fine <= #(HIT_DELAY) fine_next;
  end

endmodule
