// Scan shift patterns

package scan_pattern_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ALTERNATING_BITS = 64;
  localparam int WALK_GAP = 32;
  localparam int PATTERN_BITS = ALTERNATING_BITS + 2 * (WALK_GAP + 1);
  localparam int REPORT_LIMIT = 10;

  // Give bit t of the stream, alternating bits, then a one among zeros and a zero among ones
  function automatic logic pattern_bit(int t);
    if (t < ALTERNATING_BITS) begin
      return logic'(t % 2 == 0);
    end
    if (t < ALTERNATING_BITS + WALK_GAP + 1) begin
      return logic'(t == ALTERNATING_BITS + WALK_GAP / 2);
    end
    if (t < PATTERN_BITS) begin
      return logic'(t != ALTERNATING_BITS + WALK_GAP + 1 + WALK_GAP / 2);
    end
    return 1'b0;
  endfunction

endpackage
