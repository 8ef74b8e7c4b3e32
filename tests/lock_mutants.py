#!/usr/bin/env python3
# Lock-loss event mutants

import argparse
import sys
from pathlib import Path

import enable_mutants as bench

RUNS = ["lock"]
REGFILE = "rtl/chip/ppmrx_regfile.sv"
PACKAGE = "rtl/common/ppmrx_pkg.sv"

DECLARE = "  logic        lock_prev;\n"
PREV_RESET = "      lock_prev <= 1'b0;\n"
PREV_TAKE = "      lock_prev <= lock_sync;\n"
LOST = "  assign lock_lost = lock_prev && !lock_sync;\n"
UPDATE = "events <= (events & ~events_clear) | {lock_lost, fifo_overflow, dec_lost_q};"
CLEAR = "? access_wdata[5:0] : 6'd0;"
IRQ_RESET = "irq_enable <= 6'h1F;"
IRQ_WRITE = "ADDR_IRQ_ENABLE: irq_enable <= access_wdata[5:0];"
READ_EVENTS = "ADDR_EVENTS: read_value = {26'd0, events};"
READ_IRQ = "ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};"
IRQ = "spi_irq <= |(events & irq_enable);"
STATUS = "assign status = {ready, lock_sync};"
REVISION = "localparam logic [15:0] REVISION = 16'h0201;"
LOST_LATE = ("  logic lock_lost_late;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n      lock_lost_late <= 1'b0;\n"
             "    end else begin\n      lock_lost_late <= lock_lost;\n    end\n  end\n")

# Each mutant is a name, a file and the text replacements made in a copy of it.
MUTANTS = [
    ("prev_reset_high", REGFILE, [(PREV_RESET, PREV_RESET.replace("1'b0", "1'b1"))]),
    ("prev_stuck_high", REGFILE, [(PREV_TAKE, PREV_TAKE.replace("lock_sync", "1'b1"))]),
    ("prev_before_synchronizer", REGFILE, [(PREV_TAKE, PREV_TAKE.replace("lock_sync", "fe_lock"))]),
    ("prev_two_stages", REGFILE, [
        (DECLARE, DECLARE + "  logic        lock_prev_early;\n"),
        (PREV_RESET, PREV_RESET + "      lock_prev_early <= 1'b0;\n"),
        (PREV_TAKE, "      lock_prev_early <= lock_sync;\n      lock_prev <= lock_prev_early;\n")]),
    ("lost_on_rise", REGFILE, [(LOST, "  assign lock_lost = !lock_prev && lock_sync;\n")]),
    ("lost_on_level", REGFILE, [(LOST, "  assign lock_lost = !lock_sync;\n")]),
    ("lost_on_either_edge", REGFILE, [(LOST, "  assign lock_lost = lock_prev ^ lock_sync;\n")]),
    ("lost_one_edge_late", REGFILE, [
        (LOST, LOST + "\n" + LOST_LATE),
        (UPDATE, UPDATE.replace("{lock_lost,", "{lock_lost_late,"))]),
    ("lost_off_in_core_reset", REGFILE, [(LOST, LOST.replace(";", " && !core_soft_reset;"))]),
    ("lost_off_in_output_reset", REGFILE, [(LOST, LOST.replace(";", " && !output_soft_reset;"))]),
    ("event_5_never_set", REGFILE, [(UPDATE, UPDATE.replace("{lock_lost,", "{1'b0,"))]),
    ("event_5_not_sticky", REGFILE, [(UPDATE, UPDATE.replace("(events & ~events_clear)",
                                                             "(events & ~events_clear & 6'h1F)"))]),
    ("event_5_clear_wins", REGFILE, [
        (UPDATE, "events <= ((events | {lock_lost, 5'd0}) & ~events_clear)"
                 " | {1'b0, fifo_overflow, dec_lost_q};")]),
    ("event_5_clear_ignored", REGFILE, [(CLEAR, "? {1'b0, access_wdata[4:0]} : 6'd0;")]),
    ("event_5_cleared_by_any_bit", REGFILE, [(CLEAR, "? {|access_wdata[5:0], access_wdata[4:0]} : 6'd0;")]),
    ("irq_enable_reset_3f", REGFILE, [(IRQ_RESET, "irq_enable <= 6'h3F;")]),
    ("irq_enable_write_5_bits", REGFILE, [(IRQ_WRITE, IRQ_WRITE.replace("access_wdata[5:0]",
                                                                        "{1'b0, access_wdata[4:0]}"))]),
    ("irq_enable_kept_in_soft_reset", REGFILE, [(IRQ_WRITE, IRQ_WRITE.replace(
        "irq_enable <=", "if (!core_soft_reset && !output_soft_reset) irq_enable <="))]),
    ("irq_enable_bit_5_from_bit_4", REGFILE, [(IRQ_WRITE, IRQ_WRITE.replace(
        "access_wdata[5:0]", "{access_wdata[4], access_wdata[4:0]}"))]),
    ("events_read_5_bits", REGFILE, [(READ_EVENTS, "ADDR_EVENTS: read_value = {27'd0, events[4:0]};")]),
    ("irq_enable_read_5_bits", REGFILE, [(READ_IRQ, "ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable[4:0]};")]),
    ("irq_without_bit_5", REGFILE, [(IRQ, "spi_irq <= |(events[4:0] & irq_enable[4:0]);")]),
    ("irq_bit_5_unmasked", REGFILE, [(IRQ, "spi_irq <= |(events & irq_enable) || events[5];")]),
    ("irq_one_edge_early", REGFILE, [
        (IRQ, "spi_irq <= |(((events & ~events_clear) | {lock_lost, fifo_overflow, dec_lost_q}) & irq_enable);")]),
    ("status_from_prev", REGFILE, [(STATUS, "assign status = {ready, lock_prev};")]),
    ("revision_0200", PACKAGE, [(REVISION, REVISION.replace("0201", "0200"))]),
]


def main():
    parser = argparse.ArgumentParser(description="Run the lock run on mutants of the lock-loss logic.")
    parser.add_argument("--out", type=Path, default=bench.REPOSITORY / "build" / "lock_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--sources", type=Path, default=Path("."), help="folder that holds rtl/ and tb/")
    parser.add_argument("--case-root", default=bench.CASE_ROOT, help="chip cases below the sources, such as tests/cases/chip_150/")
    arguments = parser.parse_args()
    bench.SOURCES = arguments.sources
    bench.CASE_ROOT = arguments.case_root
    command = bench.simulator()
    out = arguments.out.resolve()

    # check that the runs pass on the design as it is
    print("design as written", flush=True)
    for case in RUNS:
        verdict, error = bench.run_bench(command, bench.SOURCES / bench.FILE_LIST, case,
                                         bench.log_path(out / "none", case), arguments.seconds)
        print(f"  {case}: {verdict} {error}", flush=True)
        if verdict != "pass":
            sys.exit(f"run {case} does not pass without a mutant")

    results = []
    for name, path, changes in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        folder = out / name
        file_list = bench.write_files(folder, name, path, changes)
        verdict, run, error = "survived", "", ""
        for case in RUNS:
            outcome, error = bench.run_bench(command, file_list, case, bench.log_path(folder, case),
                                             arguments.seconds)
            if outcome != "pass":
                verdict, run = "caught", case
                break
        results.append((name, verdict, run, error))
        print(f"{name}: {verdict} {run} {error}".rstrip(), flush=True)

    caught = sum(verdict == "caught" for name, verdict, run, error in results)
    summary = [f"{name},{verdict},{run},\"{error}\"" for name, verdict, run, error in results]
    (out / "results.csv").write_text("mutant,verdict,run,first error\n" + "\n".join(summary) + "\n")
    print(f"{caught} of {len(results)} mutants caught, results in {out / 'results.csv'}")
    for name, verdict, run, error in results:
        if verdict == "survived":
            print(f"  survived: {name}")


if __name__ == "__main__":
    main()
