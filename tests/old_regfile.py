#!/usr/bin/env python3
# Earlier loop-latency measurements of the register file

import argparse
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
REGFILE = REPOSITORY / "rtl" / "chip" / "ppmrx_regfile.sv"

BLOCK_START = "  // measure window done to NCO load\n"
BLOCK_END = "  // drive the ready pin\n"

DECLARATIONS = """  logic [3:0][1:0]      loop_open;
  logic [3:0]           loop_first;
  logic [3:0][1:0][5:0] loop_count;
  logic [3:0][5:0]      loop_latency;
"""

OLD_DECLARATIONS = """  logic [3:0]      loop_running;
  logic [3:0][5:0] loop_count;
  logic [3:0][5:0] loop_latency;
"""

# Release 1.2: every window done restarts the count.
RELEASE_1_2 = """  // measure window done to NCO load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_running <= '0;
      loop_count <= '0;
      loop_latency <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (window_done_q[i]) begin
          loop_running[i] <= 1'b1;
          loop_count[i] <= 6'd0;
        end else if (loop_running[i]) begin
          if (nco_load_q[i]) begin
            loop_latency[i] <= (loop_count[i] == 6'd63) ? 6'd63 : loop_count[i] + 6'd1;
            loop_running[i] <= 1'b0;
          end else if (loop_count[i] != 6'd63) begin
            loop_count[i] <= loop_count[i] + 6'd1;
          end
        end
      end
    end
  end

"""

# The first 2.0 fix (commit 8595d56): a window done passes while a measurement is open, and
# nothing drops an open measurement at a core soft reset.
FIRST_FIX = """  // measure window done to NCO load
  // Symbols can be shorter than the loop, so a window done that comes while a measurement is open
  // is let pass, and the open one ends at the next NCO load. A window done in the cycle of that
  // load starts the next measurement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_running <= '0;
      loop_count <= '0;
      loop_latency <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (loop_running[i]) begin
          if (nco_load_q[i]) begin
            loop_latency[i] <= (loop_count[i] == 6'd63) ? 6'd63 : loop_count[i] + 6'd1;
            loop_running[i] <= window_done_q[i];
            loop_count[i] <= 6'd0;
          end else if (loop_count[i] != 6'd63) begin
            loop_count[i] <= loop_count[i] + 6'd1;
          end
        end else if (window_done_q[i]) begin
          loop_running[i] <= 1'b1;
          loop_count[i] <= 6'd0;
        end
      end
    end
  end

"""

VARIANTS = {"release-1.2": RELEASE_1_2, "first-fix": FIRST_FIX}


def main():
    parser = argparse.ArgumentParser(description="Write the register file with an earlier "
                                                 "loop-latency measurement.")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    # replace the declarations and the measurement, each found exactly once
    text = REGFILE.read_text()
    if text.count(DECLARATIONS) != 1 or text.count(BLOCK_START) != 1 or text.count(BLOCK_END) != 1:
        sys.exit(f"{REGFILE} does not hold the measurement that this script replaces")
    text = text.replace(DECLARATIONS, OLD_DECLARATIONS)
    start = text.index(BLOCK_START)
    end = text.index(BLOCK_END)
    text = text[:start] + VARIANTS[arguments.variant] + text[end:]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"register file with the {arguments.variant} measurement written to {arguments.out}")


if __name__ == "__main__":
    main()
