// Reset check bookkeeping

package reset_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  bit checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknowns = 0;

  // Count a sample and report an unknown value
  function automatic void sample(string where, string names, logic [63:0] value, int width);
    string bits;
    bits = "";
    for (int index = width - 1; index >= 0; index--) begin
      bits = {bits, $sformatf("%b", value[index])};
    end
    samples++;
    if ($isunknown(value & ((64'd1 << width) - 64'd1))) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $error("%s: unknown control output at %0.1f ns: {%s} = %s", where, $realtime, names, bits);
      end
    end
  endfunction

endpackage
