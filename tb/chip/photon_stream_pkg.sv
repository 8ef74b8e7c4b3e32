// Photon stream for the front-end model

package photon_stream_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHOTON_DEPTH = 1 << 19;

  // photons as {pixel[3:0], time_ps[43:0]}, time after the lanes' edge 0
  logic [47:0] photon [PHOTON_DEPTH];
  int unsigned photon_count = 0;

  // The model starts the stream at its first clock edge at or after
  // origin_request_ps, so the bench may ask half a cycle ahead of edge 0.
  longint origin_request_ps = 0;
  longint origin_ps = -1;
  int unsigned generation = 0;

  // macro configuration, as last written
  logic [15:0] fe_config;
  int unsigned fe_config_writes = 0;

  // time at which the model raised lock
  longint lock_time_ps = -1;

  // Load a segment and start it at the next edge after request_ps
  function automatic void start_stream(string path, int unsigned count, longint request_ps);
    $readmemh(path, photon);
    photon_count = count;
    origin_request_ps = request_ps;
    origin_ps = -1;
    generation++;
  endfunction

  // Stop the stream
  function automatic void stop_stream();
    photon_count = 0;
    origin_ps = -1;
    generation++;
  endfunction

endpackage
