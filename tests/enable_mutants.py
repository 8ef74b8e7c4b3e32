#!/usr/bin/env python3
# Lane enable and revision mutants

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The runs start in the project's root; the sources may be a patched copy below it.
REPOSITORY = Path.cwd()
SOURCES = Path(".")
# The cases of one speed grade, whose release file gives the bench its core_clk period
CASE_ROOT = "tests/cases/chip/"
FILE_LIST = "tb/chip/files.f"
TOP = "ppmrx_chip_tb"
# The stalls run holds the exact edge check of a disable against a full FIFO.
RUNS = ["enable", "enable_resets", "enable_exchange", "stalls"]
DEMAPPER = "rtl/chip/ppmrx_demapper.sv"
REGFILE = "rtl/chip/ppmrx_regfile.sv"

GATE = "record_valid <= term_valid && term_last && lane_enable[term_lane];"
LOST = "dec_lost_q <= stat_dec_lost & lane_enable;"
WRITE = "ADDR_LANE_ENABLE: lane_enable <= access_wdata[3:0];"
READ_ENABLE = "ADDR_LANE_ENABLE: read_value = {28'd0, lane_enable};"
READ_REVISION = "ADDR_REVISION: read_value = {16'd0, revision};"
DECODE = "assign is_chip_register = access_addr <= ADDR_REVISION;"
SETTINGS = "      fe_config_start <= 1'b0;\n      cfg_slip_req <= '0;\n"
UNKNOWN = "    end else if (!is_chip_register && !is_lane_register && !is_window) begin"
RECORD = "  // sum the terms and form the record\n"

# Each mutant is a name, a file and the text replacements made in a copy of it.
MUTANTS = [
    ("gate_removed", DEMAPPER, [(GATE, "record_valid <= term_valid && term_last;")]),
    ("gate_inverted", DEMAPPER, [(GATE, GATE.replace("&& lane_enable", "&& !lane_enable"))]),
    ("gate_by_lookup_lane", DEMAPPER, [(GATE, GATE.replace("[term_lane]", "[look_lane]"))]),
    ("gate_by_other_lane", DEMAPPER, [(GATE, GATE.replace("[term_lane]", "[~term_lane]"))]),
    ("gate_one_edge_late", DEMAPPER, [
        (GATE, GATE.replace("lane_enable[", "lane_enable_late[")),
        (RECORD, "  logic [3:0] lane_enable_late;\n\n  always_ff @(posedge clk) begin\n"
                 "    lane_enable_late <= lane_enable;\n  end\n\n" + RECORD)]),
    ("enable_reset_7", REGFILE, [("lane_enable <= LANE_ENABLE_RESET;", "lane_enable <= 4'h7;")]),
    ("enable_write_ignored", REGFILE, [(WRITE, "ADDR_LANE_ENABLE: lane_enable <= lane_enable;")]),
    ("enable_write_bits", REGFILE, [(WRITE, WRITE.replace("[3:0]", "[4:1]"))]),
    ("enable_core_reset", REGFILE, [
        (SETTINGS, SETTINGS + "      if (core_soft_reset) begin\n"
                              "        lane_enable <= LANE_ENABLE_RESET;\n      end\n")]),
    ("enable_output_reset", REGFILE, [
        (SETTINGS, SETTINGS + "      if (output_soft_reset) begin\n"
                              "        lane_enable <= LANE_ENABLE_RESET;\n      end\n")]),
    ("lost_unmasked", REGFILE, [(LOST, "dec_lost_q <= stat_dec_lost;")]),
    ("lost_mask_inverted", REGFILE, [(LOST, LOST.replace("& lane_enable", "& ~lane_enable"))]),
    ("enable_reads_freeze", REGFILE, [(READ_ENABLE, READ_ENABLE.replace("lane_enable}", "cfg_freeze}"))]),
    ("enable_reads_3_bits", REGFILE, [
        (READ_ENABLE, "ADDR_LANE_ENABLE: read_value = {29'd0, lane_enable[2:0]};")]),
    ("revision_not_decoded", REGFILE, [(READ_REVISION, "")]),
    ("revision_bit_0", REGFILE, [(READ_REVISION, READ_REVISION.replace("revision}", "revision ^ 16'h0001}"))]),
    ("revision_refused", REGFILE, [(DECODE, DECODE.replace("ADDR_REVISION", "ADDR_LANE_ENABLE"))]),
    ("new_registers_refused", REGFILE, [(DECODE, DECODE.replace("ADDR_REVISION", "ADDR_FIFO_LEVEL"))]),
    ("revision_write_refused", REGFILE, [
        (UNKNOWN, "    end else if (access_write && (access_addr == ADDR_REVISION)) begin\n"
                  "      outcome = STATUS_REFUSED;\n" + UNKNOWN)]),
]


def simulator():
    # Take the simulator command from the make include, as make would.
    text = (REPOSITORY / "tools" / "tools.mk").read_text()
    match = re.search(r"^SIM\s*:?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit("no SIM in tools/tools.mk")
    return shlex.split(match.group(1))


def write_files(folder, name, path, changes):
    # Copy the file with its changes and a file list that names the copy.
    text = (SOURCES / path).read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to change is not found exactly once in {path}")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(text)
    listed_path = str(SOURCES / path) if SOURCES != Path(".") else path
    lines = (SOURCES / FILE_LIST).read_text().splitlines()
    if lines.count(listed_path) != 1:
        sys.exit(f"{listed_path} is not listed once in {SOURCES / FILE_LIST}")
    listed = [str(copy) if line == listed_path else line for line in lines]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(listed) + "\n")
    return file_list


def run_bench(command, file_list, case, log, seconds):
    # Return pass, fail or hang, and the first error line
    try:
        case_root = [f"+case_root={SOURCES}/{CASE_ROOT}"] if SOURCES != Path(".") else [f"+case_root={CASE_ROOT}"]
        result = subprocess.run(command + [str(file_list), TOP, f"+case={case}"] + case_root, cwd=REPOSITORY,
                                capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        return "hang", f"no end after {seconds} s"
    output = result.stdout + result.stderr
    log.write_text(output)
    if "chip bench: case" not in output:
        sys.exit(f"{file_list}: the bench did not start, see {log}")
    errors = [line for line in output.splitlines() if line.startswith("ERROR") or "BENCH FAIL" in line]
    if "BENCH PASS" in output and not errors and result.returncode == 0:
        return "pass", ""
    return "fail", errors[0] if errors else f"exit {result.returncode}"


def main():
    global SOURCES, CASE_ROOT
    parser = argparse.ArgumentParser(description="Run the enable runs on mutants of the new logic.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "enable_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--sources", type=Path, default=Path("."), help="folder that holds rtl/ and tb/")
    parser.add_argument("--case-root", default=CASE_ROOT, help="chip cases below the sources, such as tests/cases/chip_150/")
    arguments = parser.parse_args()
    SOURCES = arguments.sources
    CASE_ROOT = arguments.case_root
    command = simulator()
    out = arguments.out.resolve()

    # check that the runs pass on the design as it is
    print("design as written", flush=True)
    for case in RUNS:
        verdict, error = run_bench(command, SOURCES / FILE_LIST, case, log_path(out / "none", case),
                                   arguments.seconds)
        print(f"  {case}: {verdict} {error}", flush=True)
        if verdict != "pass":
            sys.exit(f"run {case} does not pass without a mutant")

    results = []
    for name, path, changes in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        folder = out / name
        file_list = write_files(folder, name, path, changes)
        verdict, run, error = "survived", "", ""
        for case in RUNS:
            outcome, error = run_bench(command, file_list, case, log_path(folder, case), arguments.seconds)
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


def log_path(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    return folder / f"{case}.log"


if __name__ == "__main__":
    main()
