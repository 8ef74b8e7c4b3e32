// Photon stream and front-end state for the chip bench

package photon_stream_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHOTON_DEPTH = 1 << 19;

  // photons as {pixel[3:0], time_ps[43:0]}, time after the lanes' edge 0
  logic [47:0] photon [PHOTON_DEPTH];
  int unsigned photon_count = 0;

  // macro configuration, as last written
  logic [15:0] fe_config;
  int unsigned fe_config_writes = 0;

  // time at which the model raised lock
  longint lock_time_ps = -1;

endpackage
