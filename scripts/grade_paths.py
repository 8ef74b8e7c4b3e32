#!/usr/bin/env python3
# Timing paths by class

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LANE_PREFIX = re.compile(r"^u_core\.u_lane(\d)/")
LANE_PIN = re.compile(r"^u_core\.u_lane\d/[^/]+$")
# Release 1.2's spare flip-flops that hold register-file bits
REGISTER_SPARES = ("spare_4_flop", "spare_7_flop", "spare_8_flop")
RESET_PINS = ("/RESET_B", "/SET_B")
# A scan flop's SCD input is timed in every mode, although it is selected only while scan_en is high

# The lane's units, and the chip's, by the instance that holds the endpoint
LANE_UNITS = [
    ("u_binner", "binner"), ("u_ranker", "ranker"), ("u_presort", "ranker"), ("u_merge", "ranker"),
    ("u_loop", "loop"), ("u_decision", "decision queue"), ("u_writer", "count window"),
    ("u_window", "count window"), ("u_settings", "lane settings"),
]
CHIP_UNITS = [
    ("u_core.u_demapper", "demapper"), ("u_core.u_binomial", "demapper"), ("u_core.u_regfile", "register file"),
    ("u_core.u_hit_capture", "hit bus"), ("u_core.u_fe_config_writer", "configuration writes"),
    ("u_core.u_record_fifo", "record path"), ("u_core.u_serializer", "record path"),
    ("u_core.u_spi_slave", "SPI slave"), ("u_core.u_reset_control", "reset"), ("u_core.u_test_control", "test control"),
]
CLASSES = ["scan paths", "lane ports", "binner", "SRAM reads", "ranker", "loop", "decision queue", "count window",
           "lane settings", "demapper", "crossing bounds", "asynchronous bounds", "register file", "hit bus",
           "configuration writes", "record path", "SPI slave", "reset", "test control", "other"]


def unit(name, units):
    for prefix, label in units:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/") or name.startswith(prefix + "_"):
            return label
    return None


def in_lane(name, source):
    if source == "lane":
        return "/" in name or "." in name
    return bool(LANE_PREFIX.match(name))


def is_port(name):
    return "/" not in name


def classify(source, start, end, start_clock, end_clock):
    """The class of one path, from its ends and clocks."""
    if end.endswith(RESET_PINS) or start == "rst_n" or unit(start, CHIP_UNITS) == "reset":
        return "reset"
    if end.endswith("/SCD") or start.startswith("scan_in"):
        return "scan paths"
    if start_clock != "-" and end_clock != "-" and start_clock.split("_fwd")[0] != end_clock.split("_fwd")[0]:
        return "crossing bounds"
    if source != "lane" and (end_clock == "-" or start in ("out_ready", "u_fe/lock") or "/lock" in start):
        return "asynchronous bounds"
    if "u_sram.u_macro" in start:
        return "SRAM reads"
    if source == "lane" and (is_port(start) or is_port(end)):
        return "lane ports"
    if source == "chip" and (LANE_PIN.match(start) or LANE_PIN.match(end)):
        return "lane ports"
    if source == "flat" and in_lane(start, source) != in_lane(end, source):
        return "lane ports"
    if start.startswith("u_fe/") or end.startswith("u_fe/cfg") or unit(start, CHIP_UNITS) == "configuration writes":
        return "hit bus" if start.startswith("u_fe/") else "configuration writes"
    if end.startswith(REGISTER_SPARES):
        return "register file"
    local = LANE_PREFIX.sub("", end)
    if source == "lane" or local != end:
        return unit(local, LANE_UNITS) or "other"
    if is_port(end) and end.startswith("out_"):
        return "record path"
    return unit(end, CHIP_UNITS) or "other"


def read_table(path):
    rows = []
    with open(path) as stream:
        header = next(stream).rstrip("\n").split("\t")
        if header != ["startpoint", "endpoint", "slack_ns", "start_clock", "end_clock"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], float(fields[2]), fields[3], fields[4]))
    return rows


def worst_by_class(source, rows):
    classes = {}
    for start, end, slack, start_clock, end_clock in rows:
        label = classify(source, start, end, start_clock, end_clock)
        entry = classes.setdefault(label, {"worst": None, "failing": 0, "endpoints": 0})
        entry["endpoints"] += 1
        if slack < 0:
            entry["failing"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end, start_clock, end_clock)
    return classes


def signoff_lines(folder, name):
    """The verdict and slack figures of a sign-off run, which must have timed every mode."""
    path = os.path.join(folder, name, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    text = json.dumps(report)
    figures = report.get("figures", {})
    setup = figures.get("setup_slack_ns")
    hold = figures.get("hold_slack_ns")
    if setup is None or hold is None:
        raise ValueError(f"{path}: no slack figures")
    return f"{name}: verdict {report.get('verdict', '?')}, setup {setup:+.3f} ns, hold {hold:+.3f} ns" + (
        "" if '"slack"' in text else " (no slack check in the report)")


def main():
    parser = argparse.ArgumentParser(description="Sort each timing session's endpoints into classes of paths.")
    parser.add_argument("sources", nargs="+", help="NAME=FOLDER, NAME being lane, chip or flat")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--signoff", help="the folder that holds the sign-off runs lane_150 and chip_150")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    summary = {}
    for item in args.sources:
        source, _, folder = item.partition("=")
        if source not in ("lane", "chip", "flat") or not folder:
            sys.exit(f"grade paths FAIL: cannot read the source {item}")
        for check in CHECKS:
            for mode in MODES:
                for corner in CORNERS:
                    path = os.path.join(folder, f"endpoints_{check}_{mode}_{corner}.tsv")
                    try:
                        rows = read_table(path)
                    except (OSError, ValueError) as error:
                        problems.append(f"{source} {check} {mode} {corner}: {error}")
                        continue
                    if not rows:
                        problems.append(f"{source} {check} {mode} {corner}: no endpoint listed in {path}")
                        continue
                    summary[(source, check, mode, corner)] = worst_by_class(source, rows)
                    print(f"{source} {check} {mode} {corner}: {len(rows)} endpoints read")

    # Print each class's worst path and failing count
    lines = []
    for (source, check, mode, corner), classes in summary.items():
        failing = sum(entry["failing"] for entry in classes.values())
        lines.append(f"\n{source} {check} {mode} {corner}: {failing} failing endpoints")
        for label in CLASSES:
            if label not in classes:
                continue
            entry = classes[label]
            slack, start, end, start_clock, end_clock = entry["worst"]
            lines.append(f"  {label:22s} {slack:+8.3f} ns  {entry['failing']:5d} failing of {entry['endpoints']:6d}  "
                         f"{start} ({start_clock}) -> {end} ({end_clock})")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "classes.tsv"), "w") as stream:
        stream.write("source\tcheck\tmode\tcorner\tclass\tworst_ns\tfailing\tendpoints\tstartpoint\tendpoint\n")
        for (source, check, mode, corner), classes in summary.items():
            for label in CLASSES:
                if label in classes:
                    entry = classes[label]
                    slack, start, end, _, _ = entry["worst"]
                    stream.write(f"{source}\t{check}\t{mode}\t{corner}\t{label}\t{slack:.4f}\t{entry['failing']}\t"
                                 f"{entry['endpoints']}\t{start}\t{end}\n")

    # Add the sign-off runs' own figures
    if args.signoff:
        print()
        for name in ("lane_150", "chip_150"):
            try:
                print(signoff_lines(args.signoff, name))
            except (OSError, ValueError) as error:
                problems.append(f"sign-off run {name}: {error}")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("grade paths FAIL: some sessions could not be read")
        return 1
    print("grade paths done: every session read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
