#!/usr/bin/env python3
# Property proofs

import argparse
import importlib.util
import re
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
REPOSITORY = FORMAL.parents[1]

QUEUE = "ppmrx_lane_decision.sv"
REGFILE = "ppmrx_regfile.sv"
LOST = "dec_lost_q <= stat_dec_lost & lane_enable;"
LOST_RESET = "      dec_lost_q <= '0;\n"
STROBES = "  // register the lane strobes\n"


def enable_mutants():
    # Take the hand-made mask mutants from the bench's own mutant list, so both apply the same change.
    spec = importlib.util.spec_from_file_location("enable_mutants", REPOSITORY / "tests" / "enable_mutants.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return {name: changes for name, path, changes in module.MUTANTS}


def regfile_changes():
    # The drawn mutant leaves dec_lost_q without its reset. Read as a register with no reset at all, it
    # samples its input at every edge; read as a deleted reset assignment, it holds its value through reset.
    hand = enable_mutants()
    sampled = [
        (LOST_RESET, ""),
        ("      " + LOST + "\n", ""),
        (STROBES, "  always_ff @(posedge clk) begin\n    " + LOST + "\n  end\n\n" + STROBES),
    ]
    return {
        "lost_unmasked": hand["lost_unmasked"],
        "lost_mask_inverted": hand["lost_mask_inverted"],
        "lost_never_reset": sampled,
        "lost_reset_deleted": [(LOST_RESET, "")],
    }


# A queue that reports a loss for every push that no removal meets, so a loss is seen as soon as a push is
QUEUE_LOSES = [("lost <= push && tail_valid && !pop;", "lost <= push && !pop;")]

# Release 1.2's loop-latency measurement, which a window done always restarts
LOOP_RESTART = [('  logic [3:0][1:0]      loop_open;\n  logic [3:0]           loop_first;\n  logic [3:0][1:0][5:0] loop_count;\n  logic [3:0][5:0]      loop_latency;', '  logic [3:0]      loop_running;\n  logic [3:0][5:0] loop_count;\n  logic [3:0][5:0] loop_latency;'), ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      loop_open <= '0;\n      loop_first <= '0;\n      loop_count <= '0;\n      loop_latency <= '0;\n    end else begin\n      for (int i = 0; i < 4; i++) begin\n        logic first;\n        logic closing;\n        logic other_open;\n        logic slot;\n\n        first = loop_first[i];\n        closing = nco_load_q[i] && loop_open[i][first];\n        other_open = loop_open[i][!first];\n\n        if (core_soft_reset) begin\n          loop_open[i] <= '0;\n          loop_first[i] <= 1'b0;\n        end else begin\n          for (int s = 0; s < 2; s++) begin\n            if (loop_open[i][s] && loop_count[i][s] != 6'd63) begin\n              loop_count[i][s] <= loop_count[i][s] + 6'd1;\n            end\n          end\n          if (closing) begin\n            loop_latency[i] <= (loop_count[i][first] == 6'd63) ? 6'd63 : loop_count[i][first] + 6'd1;\n            loop_open[i][first] <= 1'b0;\n            loop_first[i] <= !first;\n          end\n          if (window_done_q[i] && !(loop_open[i][first] && other_open && !closing)) begin\n            if (closing) begin\n              slot = other_open ? first : !first;\n            end else begin\n              slot = loop_open[i][first] ? !first : first;\n            end\n            loop_open[i][slot] <= 1'b1;\n            loop_count[i][slot] <= 6'd0;\n          end\n        end\n      end\n    end\n  end\n\n", "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      loop_running <= '0;\n      loop_count <= '0;\n      loop_latency <= '0;\n    end else begin\n      for (int i = 0; i < 4; i++) begin\n        if (window_done_q[i]) begin\n          loop_running[i] <= 1'b1;\n          loop_count[i] <= 6'd0;\n        end else if (loop_running[i]) begin\n          if (nco_load_q[i]) begin\n            loop_latency[i] <= (loop_count[i] == 6'd63) ? 6'd63 : loop_count[i] + 6'd1;\n            loop_running[i] <= 1'b0;\n          end else if (loop_count[i] != 6'd63) begin\n            loop_count[i] <= loop_count[i] + 6'd1;\n          end\n        end\n      end\n    end\n  end\n\n")]

# An NCO load that ends the newer of two open measurements
LOOP_NEWEST = [("loop_latency[i] <= (loop_count[i][first] == 6'd63) ? 6'd63 : loop_count[i][first] + 6'd1;",
                "loop_latency[i] <= (loop_count[i][!first] == 6'd63) ? 6'd63 : loop_count[i][!first] + 6'd1;")]

REGFILE_MUTANTS = regfile_changes()

# A frequency word whose reset value has low bits set, so the phase would move at edge 0
LOOP = "ppmrx_lane_loop.sv"
LOOP_RESET_WORD = [("      freq <= FREQ_NOM;\n", "      freq <= FREQ_NOM + 24'd1;\n")]

# Each run is a name, an sby file, its task, the expected status and the source changes.
RUNS = [
    ("demapper_bound", "demapper_service.sby", "prove", "PASS", {}),
    ("demapper_bound_short", "demapper_service.sby", "short", "FAIL", {}),
    ("demapper_worst_case", "demapper_service.sby", "worst", "PASS", {}),
    ("loop_clamp", "loop_freq.sby", "prove", "PASS", {}),
    ("loop_clamp_narrow", "loop_freq.sby", "narrow", "FAIL", {}),
    ("lane_push_spacing", "lane_push_gap.sby", "prove", "PASS", {}),
    ("lane_push_spacing_tight", "lane_push_gap.sby", "tight", "FAIL", {}),
    ("lane_queue", "lane_queue.sby", "prove", "PASS", {}),
    ("lane_queue_cover", "lane_queue.sby", "cover", "PASS", {}),
    ("lane_queue_overfull", "lane_queue.sby", "overfull", "FAIL", {}),
    ("fabric", "decision_fabric.sby", "prove", "PASS", {}),
    ("fabric_bound_19", "decision_fabric.sby", "bound19", "PASS", {}),
    ("fabric_overfull", "decision_fabric.sby", "overfull", "FAIL", {}),
    ("core", "core_lost.sby", "prove", "PASS", {}),
    ("core_queue_loses", "core_lost.sby", "reach", "FAIL", {QUEUE: QUEUE_LOSES}),
    ("regfile", "regfile_lost.sby", "prove", "PASS", {}),
    ("regfile_lost_unmasked", "regfile_lost.sby", "prove", "PASS", {REGFILE: REGFILE_MUTANTS["lost_unmasked"]}),
    ("regfile_lost_mask_inverted", "regfile_lost.sby", "prove", "PASS",
     {REGFILE: REGFILE_MUTANTS["lost_mask_inverted"]}),
    ("regfile_lost_never_reset", "regfile_lost.sby", "prove", "PASS", {REGFILE: REGFILE_MUTANTS["lost_never_reset"]}),
    ("regfile_lost_reset_deleted", "regfile_lost.sby", "prove", "FAIL",
     {REGFILE: REGFILE_MUTANTS["lost_reset_deleted"]}),
    ("regfile_loop", "regfile_loop.sby", "prove", "PASS", {}),
    ("regfile_loop_cover", "regfile_loop.sby", "cover", "PASS", {}),
    ("regfile_loop_restart", "regfile_loop.sby", "prove", "FAIL", {REGFILE: LOOP_RESTART}),
    ("regfile_loop_newest", "regfile_loop.sby", "prove", "FAIL", {REGFILE: LOOP_NEWEST}),
    ("binner_start", "binner_start.sby", "prove", "PASS", {}),
    ("binner_start_reset_word", "binner_start.sby", "prove", "FAIL", {LOOP: LOOP_RESET_WORD}),
    ("ranker_fetch", "ranker_fetch.sby", "prove", "PASS", {}),
    ("ranker_fetch_every_cycle", "ranker_fetch.sby", "every_cycle", "FAIL", {}),
]

# A register file that sends window reads to lanes held in the core soft reset
WINDOW_IN_SOFT_RESET = [("(is_lane_register || is_window) && core_soft_reset", "is_lane_register && core_soft_reset")]

WINDOW_RUNS = [
    ("window_reset", "window_reset.sby", "prove", "PASS", {}),
    ("window_reset_cover", "window_reset.sby", "cover", "PASS", {}),
    ("window_reset_read_in_soft_reset", "window_reset.sby", "reach", "FAIL", {REGFILE: WINDOW_IN_SOFT_RESET}),
    ("window_reset_shift_request", "window_reset.sby", "shift_request", "FAIL", {}),
    ("window_reset_shift_ack", "window_reset.sby", "shift_ack", "FAIL", {}),
]

SETS = {"lost": RUNS, "window": WINDOW_RUNS}


def changed_copy(source, changes, folder):
    # Apply each change exactly once to a copy of the source.
    text = source.read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{source.name}: the text to change is not found exactly once: {old.strip()}")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(text)
    return copy


def write_sby(name, sby, substitutions, out):
    # Point every file of the job at an absolute path, and changed sources at their copies.
    lines = []
    in_files = False
    for line in (FORMAL / sby).read_text().splitlines():
        if line.startswith("["):
            in_files = line.strip() == "[files]"
        elif in_files and line.strip():
            path = (FORMAL / line.strip()).resolve()
            if path.name in substitutions:
                path = changed_copy(path, substitutions[path.name], out / f"{name}_sources")
            line = str(path)
        lines.append(line)
    job = out / f"{name}.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def run(name, sby, task, expected, substitutions, out):
    job = write_sby(name, sby, substitutions, out)
    log = out / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        subprocess.run(["sby", "-f", "-d", str(out / name), str(job), task], stdout=handle,
                       stderr=subprocess.STDOUT, cwd=out)
    seconds = time.monotonic() - start
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log.read_text())
    status = done[-1] if done else "ERROR"
    return status, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", choices=sorted(SETS), default="lost")
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    results = []
    for name, sby, task, expected, substitutions in SETS[arguments.set]:
        if arguments.only and name not in arguments.only:
            continue
        print(f"{name}: {sby} {task}, expecting {expected}", flush=True)
        status, seconds = run(name, sby, task, expected, substitutions, out)
        verdict = "ok" if status == expected else "WRONG"
        results.append((name, sby, task, expected, status, seconds, verdict))
        print(f"{name}: {status} in {seconds:.0f} s, {verdict}", flush=True)

    rows = [f"{name},{sby},{task},{expected},{status},{seconds:.1f},{verdict}"
            for name, sby, task, expected, status, seconds, verdict in results]
    (out / "results.csv").write_text("run,job,task,expected,status,seconds,verdict\n" + "\n".join(rows) + "\n")
    wrong = [result[0] for result in results if result[6] != "ok"]
    print(f"{len(results) - len(wrong)} of {len(results)} runs as expected, results in {out / 'results.csv'}")
    if wrong:
        print("not as expected: " + " ".join(wrong))
        sys.exit(1)


if __name__ == "__main__":
    main()
