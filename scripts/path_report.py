#!/usr/bin/env python3
# Worst paths and exceptions for the run records

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

import check_exceptions
import flat_timing
import netlist_reader

TIMING_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "path_report.tcl")
MAX_JOBS = 4
SIGNOFF_CORNER = "slow"

# Main clock of each level, and the groups that its sessions report
CLOCKS = {"chip": "core_clk", "lane": "clk"}
GROUPS = {
    "chip": [("all", "whole chip"),
             ("record_bus", "record bus to out_data, out_valid and out_last"),
             ("hit_capture", "hit bus from u_fe to the capture bank"),
             ("hit_lanes", "hit bus from the capture bank into the lanes")],
    "lane": [("all", "whole lane"),
             ("inputs", "input ports to registers"),
             ("outputs", "registers to output ports"),
             ("internal", "register to register")],
}
BOUNDS = {"set_max_delay", "set_min_delay"}

NUMBER = r"-?\d+\.\d+"
TIMED_LINE = re.compile(rf"^\s*(?P<delay>{NUMBER})\s+(?P<time>{NUMBER})\s(?:\s*[\^v]\s)?\s*(?P<text>\S.*?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*(?P<time>{NUMBER})\s+"
                        r"(?P<text>data arrival time|data required time|slack \((MET|VIOLATED)\))$")
PIN_TEXT = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^()\s]+)\)$")
CLOCK_EDGE = re.compile(r"^clock (?P<clock>\S+) \((?P<edge>rise|fall) edge\)$")
PHRASES = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
           "input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
           "library setup time", "library hold time", "library recovery time", "library removal time",
           "max_delay", "min_delay", "clock gating setup time", "clock gating hold time", "time borrowed from endpoint"}
ROLES = {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal", "output": "output delay",
         "path_delay": "bound"}


class ReportError(Exception):
    pass


# Timer sessions

def session(args, mode, corner, blocks):
    """One timer session for a mode and corner: its facts and the blocks of its path reports."""
    names = flat_timing.CORNERS[corner]
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    top_spef = args.spef.format(corner=names["name"]) if args.spef else ""
    block_spefs = []
    for instance in blocks:
        block_spefs += [instance, args.block_spef.format(corner=names["name"])]
    sdc_files = [pattern.format(mode=mode) for pattern in args.sdc]
    liberty = flat_timing.liberty(args.level, corner)
    for path in liberty + args.netlists + block_spefs[1::2] + sdc_files + ([top_spef] if top_spef else []):
        if not os.path.exists(path):
            raise ReportError(f"missing {path}")

    environment = dict(os.environ,
                       REPORT_LEVEL=args.level, REPORT_MODE=mode, REPORT_CORNER=corner, REPORT_OUT=folder,
                       REPORT_TOP=args.top, REPORT_LIBERTY=" ".join(liberty), REPORT_NETLISTS=" ".join(args.netlists),
                       REPORT_SPEF=top_spef, REPORT_BLOCK_SPEFS=" ".join(block_spefs), REPORT_SDC=" ".join(sdc_files),
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=names["name"], SIGNOFF_ROLE=corner)
    for name in ("facts.tsv", "paths.rpt", "timed.tsv", "disabled.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    command = [args.timer, "-no_splash", "-threads", "1", "-exit", TIMING_SCRIPT]
    log_path = os.path.join(folder, "session.log")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        text += f"\ntimed out after {args.timeout} s\n"
        code = None
    except OSError as error:
        raise ReportError(f"cannot start {args.timer}: {error}")
    with open(log_path, "w") as stream:
        stream.write(text)
    if code is None:
        raise ReportError(f"the timer timed out after {args.timeout} s (log {log_path})")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if code != 0 or errors:
        raise ReportError(f"the timer stopped with exit {code}"
                          f"{': ' + errors[0] if errors else ''} (log {log_path})")
    facts = read_facts(os.path.join(folder, "facts.tsv"))
    facts["blocks"] = read_report(os.path.join(folder, "paths.rpt"))
    facts["timed_pins"] = read_table(os.path.join(folder, "timed.tsv"), 3)
    facts["disabled"] = read_table(os.path.join(folder, "disabled.tsv"), 6)
    facts["log"] = log_path
    return facts


def read_table(path, width):
    rows = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise ReportError(f"{path} line {line_number}: cannot read {line.strip()!r}")
            rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is no number")


def read_facts(path):
    """The exception calls, their counts and the worst paths that the session wrote."""
    if not os.path.exists(path):
        raise ReportError(f"the timer wrote no {path}")
    facts = {"exceptions": {}, "paths": [], "timed": None}
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "exception" and len(fields) == 6:
                facts["exceptions"][int(fields[1])] = {
                    "index": int(fields[1]), "command": fields[2], "file": fields[3],
                    "line": int(fields[4]), "text": fields[5], "covers": None, "pairs": []}
            elif kind == "covers" and len(fields) == 3 and int(fields[1]) in facts["exceptions"]:
                facts["exceptions"][int(fields[1])]["covers"] = int(fields[2])
            elif kind == "pair" and len(fields) == 6 and int(fields[1]) in facts["exceptions"]:
                facts["exceptions"][int(fields[1])]["pairs"].append((fields[2], fields[3], fields[4], int(fields[5])))
            elif kind == "timed" and len(fields) == 2:
                facts["timed"] = int(fields[1])
            elif kind == "path" and len(fields) == 4 and fields[3] == "none":
                facts["paths"].append({"label": fields[1], "side": fields[2], "none": True})
            elif kind == "path" and len(fields) == 9:
                facts["paths"].append({"label": fields[1], "side": fields[2], "none": False,
                                       "slack": number(fields[3], where), "start": fields[4], "end": fields[5],
                                       "launch": fields[6], "capture": fields[7], "role": fields[8]})
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ReportError(f"{where}: cannot read {line.strip()!r}")
    if not ended:
        raise ReportError(f"{path} stops before its end")
    if facts["timed"] is None:
        raise ReportError(f"{path} gives no timed endpoint count")
    return facts


# Path reports

def read_report(path):
    """Each query's path blocks, by its label and side."""
    sections = {}
    current = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        if line.startswith("@@ "):
            current = tuple(line.split()[1:3])
            sections[current] = []
            continue
        if current is None:
            if line.strip():
                raise ReportError(f"{path} line {line_number}: text before the first query")
            continue
        sections[current].append((line_number, line))
    return {key: read_blocks(path, body) for key, body in sections.items()}


def read_blocks(path, body):
    blocks = []
    block = None
    for line_number, line in body:
        if line.startswith("Startpoint:"):
            block = {"lines": [], "where": f"{path} line {line_number}"}
            blocks.append(block)
        if block is not None:
            block["lines"].append((line_number, line))
        elif line.strip() and line.strip() != "No paths found.":
            raise ReportError(f"{path} line {line_number}: cannot read {line.strip()!r}")
    return [read_block(path, block) for block in blocks]


def header_name(text):
    """Name and description of a Startpoint or Endpoint header."""
    name, _, rest = text.partition(" ")
    return name, rest.strip()


def read_block(path, block):
    """Times of one path from its full_clock_expanded report with input pins."""
    path_block = {"start": None, "end": None, "type": None}
    rows = {"launch": [], "capture": []}
    part = "header"
    last_header = None
    for line_number, line in block["lines"]:
        where = f"{path} line {line_number}"
        stripped = line.strip()
        if part == "header":
            if line.startswith("Startpoint:") or line.startswith("Endpoint:"):
                last_header = "start" if line.startswith("Startpoint:") else "end"
                path_block[last_header] = list(header_name(line.split(":", 1)[1].strip()))
            elif line.startswith("Path Group:"):
                pass
            elif line.startswith("Path Type:"):
                path_block["type"] = line.split(":", 1)[1].strip()
            elif stripped.startswith("(") and last_header:
                path_block[last_header][1] = stripped
            elif re.match(r"^Delay\s+Time\s+Description$", stripped):
                part = "launch"
            elif stripped:
                raise ReportError(f"{where}: cannot read {stripped!r}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        total = TOTAL_LINE.match(line)
        if total:
            text = total.group("text")
            value = float(total.group("time"))
            if text == "data arrival time" and part == "launch":
                path_block["arrival"] = value
                part = "capture"
            elif text == "data required time" and part == "capture":
                path_block["required"] = value
                part = "totals"
            elif text.startswith("slack") and part == "totals":
                path_block["slack"] = value
                part = "done"
            elif part != "totals":
                raise ReportError(f"{where}: {text} out of place")
            continue
        timed = TIMED_LINE.match(line)
        if not timed or part not in rows:
            raise ReportError(f"{where}: cannot read {stripped!r}")
        text = timed.group("text")
        pin = PIN_TEXT.match(text)
        if not pin and not CLOCK_EDGE.match(text) and text not in PHRASES:
            raise ReportError(f"{where}: cannot read {stripped!r}")
        rows[part].append({"delay": float(timed.group("delay")), "time": float(timed.group("time")),
                           "pin": pin.group("pin") if pin else None, "text": text})
    if part != "done" or not path_block["start"] or not path_block["end"]:
        raise ReportError(f"{block['where']}: the path report stops early")
    path_block.update(split_launch(block["where"], path_block, rows["launch"]))
    path_block.update(split_capture(rows["capture"]))
    return path_block


def instance_of(pin):
    return pin.rpartition("/")[0]


def split_launch(where, path_block, rows):
    """Launch clock latency and the cell and wire delays of the data path."""
    start_name, description = path_block["start"]
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["text"])]
    edge_time = edge_rows[0]["time"] if edge_rows else None
    pins = [index for index, row in enumerate(rows) if row["pin"]]
    if "input port" in description:
        starts = [index for index in pins if rows[index]["pin"] == start_name]
        if not starts:
            raise ReportError(f"{where}: no line for the input port {start_name}")
        first = starts[0]
        launch = None
        kind = "input"
    else:
        own = [index for index in pins if instance_of(rows[index]["pin"]) == start_name]
        if not own:
            raise ReportError(f"{where}: no line for the startpoint {start_name}")
        clock_pin = own[0] if len(own) > 1 else None
        first = own[1] if clock_pin is not None else own[0]
        at_clock = rows[clock_pin]["time"] if clock_pin is not None else rows[first]["time"] - rows[first]["delay"]
        launch = at_clock - edge_time if edge_time is not None else None
        kind = "register" if edge_time is not None else "ignored"
    cells = wires = 0.0
    previous = rows[first]["pin"]
    if kind != "input":
        cells += rows[first]["delay"]
    for index in pins:
        if index <= first:
            continue
        pin = rows[index]["pin"]
        if instance_of(pin) == instance_of(previous) and instance_of(pin):
            cells += rows[index]["delay"]
        else:
            wires += rows[index]["delay"]
        previous = pin
    begin = rows[first]["time"] - (rows[first]["delay"] if kind != "input" else 0.0)
    if abs(begin + cells + wires - path_block["arrival"]) > 0.0002 * (len(pins) + 1):
        raise ReportError(f"{where}: the path's delays do not add up to its arrival")
    return {"launch_kind": kind, "launch_latency": launch, "begin": begin - (edge_time or 0.0),
            "launch_edge": edge_time or 0.0, "cells": cells, "wires": wires}


def split_capture(rows):
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["text"])]
    pins = [row for row in rows if row["pin"]]
    if not edge_rows or not pins:
        return {"capture_latency": None}
    return {"capture_latency": pins[-1]["time"] - edge_rows[0]["time"]}


def block_for(facts, path):
    """The reported block of a session's worst path, checked against the timer's own figures."""
    blocks = facts["blocks"].get((path["label"], path["side"]), [])
    for block in blocks:
        if (abs(block["slack"] - path["slack"]) < 0.0006 and block["type"] == path["side"]
                and path["end"].startswith(block["end"][0])):
            return block
    raise ReportError(f"{path['label']} {path['side']}: no reported path matches slack {path['slack']:.4f} "
                      f"at {path['end']}")


# Summary text

def bus_names(text):
    """An exception's text with each run of bus bits shortened."""
    def shorten(match):
        names = match.group(1).split()
        buses = {}
        others = []
        for name in names:
            bit = re.match(r"^(.*)\[(\d+)\]$", name)
            if bit:
                buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
            else:
                others.append(name)
        for base, bits in buses.items():
            bits.sort()
            if len(bits) == 1:
                others.append(f"{base}[{bits[0]}]")
            elif bits == list(range(bits[0], bits[-1] + 1)):
                others.append(f"{base}[{bits[-1]}:{bits[0]}]")
            else:
                others.append(f"{base}[*] ({len(bits)} bits)")
        return others[0] if len(others) == 1 else "{" + " ".join(sorted(others)) + "}"
    return re.sub(r"\{([^{}]*)\}", shorten, text)


def path_entry(kind, path, block):
    role = ROLES.get(path["role"], path["role"].replace("_", " "))
    lines = [f"    {kind:<5} {path['slack']:+.3f} ns  {path['launch']} -> {path['capture']}, {role}",
             f"          {path['start']} -> {path['end']}"]
    if block["launch_kind"] == "input":
        begin = f"input {block['begin']:.3f}"
    elif block["launch_kind"] == "ignored":
        begin = f"clock ignored {block['begin']:.3f}"
    else:
        begin = f"launch clock {block['launch_latency']:.3f}"
    if block["launch_edge"]:
        begin = f"edge {block['launch_edge']:.3f} + {begin}"
    if block["launch_latency"] is not None and block["capture_latency"] is not None:
        skew = f"skew {block['capture_latency'] - block['launch_latency']:+.3f}"
    elif block["launch_kind"] == "input":
        skew = "skew n/a (input port)"
    elif block["launch_kind"] == "ignored":
        skew = "skew n/a (clock latency left out)"
    else:
        skew = "skew n/a (no capture clock path)"
    lines.append(f"          arrival {block['arrival']:.3f} = {begin} + cells {block['cells']:.3f} + wires "
                 f"{block['wires']:.3f}, required {block['required']:.3f}, {skew}")
    return lines


def site_spans(path):
    """First and last line of each top-level command of a constraint file."""
    spans = []
    command = ""
    start = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if not command and (not line.strip() or line.strip().startswith("#")):
                continue
            if not command:
                start = line_number
            command += line
            if not line.rstrip().endswith("\\") and check_exceptions.complete(command):
                spans.append((start, line_number))
                command = ""
    return spans


def site_of(exception, spans):
    for start, end in spans.get(exception["file"], []):
        if start <= exception["line"] <= end:
            return start, end
    return exception["line"], exception["line"]


def site_text(exception, spans):
    start, end = site_of(exception, spans)
    name = os.path.basename(exception["file"])
    return f"{name}:{start}" if start == end else f"{name}:{start}-{end}"


def read_signoff(folder, modes):
    """Sign-off's excepted and timed endpoints, from its audit of each mode, and its own totals."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise ReportError(f"missing {report_path}")
    with open(report_path) as stream:
        figures = json.load(stream).get("figures", {})
    audits = {}
    for mode in modes:
        found = sorted(glob.glob(os.path.join(folder, "timing", mode, "*", "audit.tsv")))
        if len(found) != 1:
            raise ReportError(f"{folder}/timing/{mode} holds {len(found)} audit files, not one")
        covers = []
        timed = set()
        for row in read_table_loose(found[0]):
            if row[0] == "covers":
                if len(row) != 4:
                    raise ReportError(f"{found[0]}: cannot read covers row {row}")
                sites = [site.rpartition(":") for site in row[2].split("|")]
                file, _, line = sites[-1]
                covers.append({"command": row[1], "file": os.path.realpath(file), "line": int(line),
                               "count": int(row[3])})
            elif row[0] == "timed":
                timed.add(row[1])
        audits[mode] = {"path": found[0], "covers": covers, "timed": len(timed)}
    return figures, audits


def read_table_loose(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream]


def match_signoff(exceptions, covers, spans):
    """Sign-off's count for each exception call, matched by command and line in call order."""
    counts = {}
    taken = set()
    for exception in exceptions:
        start, end = site_of(exception, spans)
        for position, row in enumerate(covers):
            if position in taken or row["command"] != exception["command"]:
                continue
            if os.path.realpath(exception["file"]) == row["file"] and start <= row["line"] <= end:
                counts[exception["index"]] = row["count"]
                taken.add(position)
                break
    return counts, [row for position, row in enumerate(covers) if position not in taken]


# Exceptions inside one clock

def parsed_constraints(files):
    """Exceptions and bounds of each constraint file, as the false-path proof reads them."""
    parsed = {"exceptions": [], "bounds": []}
    for path in files:
        constraints = check_exceptions.read_constraints(path)
        for key in parsed:
            for item in constraints[key]:
                line = int(item["where"].rsplit(" ", 1)[1])
                parsed[key].append(dict(item, file=os.path.realpath(path), line=line))
    return parsed


def proof_status(level, mode, exception, parsed, spans, sessions, corner):
    """Whether the false-path proof or the other mode covers an exception inside one clock."""
    command = exception["command"]
    start, end = site_of(exception, spans)
    if command == "set_case_analysis":
        others = [other for other in sessions if other[1] == corner and other[0] != mode]
        if not others:
            return False, "not checked, no other mode was timed"
        disabled = {row[1]: row[5] for row in sessions[(mode, corner)]["disabled"] if row[0] == str(exception["index"])}
        timed = {row[0] for other in others for row in sessions[other]["timed_pins"]}
        constant = {row[1] for other in others for row in sessions[other]["disabled"] if row[5] != "-"}
        held = {pin for pin, level in disabled.items() if level != "-" and pin in constant and pin not in timed}
        missing = sorted(pin for pin in disabled if pin not in timed and pin not in held)
        other_modes = ", ".join(sorted(other[0] for other in others))
        if missing:
            return False, f"{len(missing)} of {len(disabled)} endpoints timed in no other mode, first {missing[0]}"
        timed_count = check_exceptions.plural(len(disabled) - len(held), "endpoint")
        return True, f"{timed_count} timed in mode {other_modes}, {len(held)} held constant in every mode"
    if parsed is None:
        return False, f"no proof covers the {level}"
    same_site = [item for item in parsed["exceptions" if command not in BOUNDS else "bounds"]
                 if item["file"] == os.path.realpath(exception["file"]) and start <= item["line"] <= end
                 and (item.get("command") == command or command in BOUNDS)]
    calls = [other for other in sessions[(mode, corner)]["exceptions"].values()
             if other["command"] == command and site_of(other, spans) == (start, end)
             and other["file"] == exception["file"]]
    position = [other["index"] for other in calls].index(exception["index"])
    if position >= len(same_site):
        return False, "the proof's reader does not find it in the constraints"
    item = same_site[position]
    proved = {}
    for expected_mode, text, proof in check_exceptions.EXPECTED:
        if expected_mode == mode:
            proved[check_exceptions.signature(check_exceptions.read_exception(check_exceptions.tcl_words(text),
                                                                              "proof"))] = proof
    if command in BOUNDS:
        for other in parsed["exceptions"]:
            if (not other["setup"] and other["hold"] and check_exceptions.signature(other) in proved
                    and (other["from"], other["through"], other["to"]) == (item["from"], item["through"], item["to"])):
                name = os.path.basename(other["file"])
                return True, f"bound of the proved hold false path at {name}:{other['line']}"
        return False, "no proved hold false path on the same paths"
    proof = proved.get(check_exceptions.signature(item))
    if proof:
        return True, f"proved ({proof})"
    return False, "not in the false-path proof"


def inside_clock(exception, clock):
    """Clock pairs of an exception that stay inside the clock or leave it for an unclocked end."""
    pairs = {}
    for side, launch, capture, count in exception["pairs"]:
        if (launch, capture) in ((clock, clock), (clock, "-"), ("-", clock)):
            key = f"{launch}->{'none' if capture == '-' else capture}"
            pairs[key] = max(pairs.get(key, 0), count)
    return pairs


# Main

def main():
    parser = argparse.ArgumentParser(
        description="Summarize worst paths and exceptions of a level, flat with its blocks.")
    parser.add_argument("level", choices=["chip", "lane"])
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", action="append", required=True,
                        help="a constraint file, with {mode} for the mode; given again, read after the first")
    parser.add_argument("--spef", default="", help="the level's parasitics, with {corner}")
    parser.add_argument("--block-spef", default="", help="each block's parasitics, with {corner}")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, for its counts")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(flat_timing.CORNERS))
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, choices=range(1, MAX_JOBS + 1))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.level_clock = CLOCKS[args.level]

    # Find the blocks and check the inputs
    os.makedirs(args.out, exist_ok=True)
    if not args.spef:
        print("path report FAIL: the level has no parasitics (--spef)")
        return 1
    for path in args.netlists:
        if not os.path.exists(path):
            print(f"path report FAIL: missing {path}")
            return 1
    try:
        modules = netlist_reader.read_netlist(args.netlists[:1])
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"path report FAIL: cannot read {args.netlists[0]}: {error}")
        return 1
    if args.top not in modules:
        print(f"path report FAIL: no module {args.top} in {args.netlists[0]}")
        return 1
    blocks = sorted(name for name, (master, _) in modules[args.top].instances.items()
                    if master == flat_timing.LANE_MASTER)
    if blocks and not args.block_spef:
        print("path report FAIL: the blocks have no parasitics (--block-spef)")
        return 1
    print(f"{args.top}: {len(blocks)} blocks ({', '.join(blocks) or 'none'})")
    try:
        signoff_figures, audits = read_signoff(args.signoff, args.modes)
    except (ReportError, OSError, ValueError) as error:
        print(f"path report FAIL: cannot read the sign-off counts: {error}")
        return 1

    # Run one session for each mode and corner
    sessions = {}
    failures = []
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    print(f"starting {len(jobs)} timer sessions, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args, mode, corner, blocks): (mode, corner) for mode, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                sessions[(mode, corner)] = future.result()
            except (ReportError, OSError, ValueError) as error:
                print(f"{mode} {corner}: FAIL, {error}")
                failures.append(f"{mode} {corner}: {error}")
                continue
            worst = {path["side"]: path for path in sessions[(mode, corner)]["paths"] if path["label"] == "all"}
            print(f"{mode} {corner}: setup {worst['max']['slack']:+.3f} ns, hold {worst['min']['slack']:+.3f} ns, "
                  f"{sessions[(mode, corner)]['timed']} timed endpoints")
    if failures:
        print(f"path report FAIL: {len(failures)} of {len(jobs)} sessions did not finish, first: {failures[0]}")
        return 1

    # Read the constraint files as the false-path proof reads them
    sdc_files = sorted({pattern.format(mode=mode) for pattern in args.sdc for mode in args.modes})
    spans = {os.path.realpath(path): site_spans(path) for path in sdc_files}
    for facts in sessions.values():
        for exception in facts["exceptions"].values():
            exception["file"] = os.path.realpath(exception["file"])
    parsed = {}
    for mode in args.modes:
        try:
            parsed[mode] = parsed_constraints([pattern.format(mode=mode) for pattern in args.sdc])
        except check_exceptions.CheckError as error:
            if args.level == "chip":
                print(f"path report FAIL: the false-path proof cannot read the {mode} constraints: {error}")
                return 1
            parsed[mode] = None

    try:
        lines = summary(args, blocks, sessions, signoff_figures, audits, spans, parsed)
    except ReportError as error:
        print(f"path report FAIL: {error}")
        return 1
    summary_path = os.path.join(args.out, "path_report.txt")
    with open(summary_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {summary_path}")
    verdict = lines[-1]
    print(verdict)
    return 0 if verdict.endswith("PASS") else 1


def summary(args, blocks, sessions, signoff_figures, audits, spans, parsed):
    lines = [f"Worst paths and exceptions of {args.top}"
             + (f", flat with {len(blocks)} lanes" if blocks else ""),
             "",
             f"Netlists: {', '.join(args.netlists)}",
             f"Parasitics: {args.spef}" + (f", {args.block_spef} in each lane" if blocks else ""),
             f"Constraints: {', '.join(args.sdc)}",
             f"Command: {' '.join([os.path.basename(sys.argv[0])] + sys.argv[1:])}",
             "Times in ns. Skew is the capture clock latency minus the launch clock latency.",
             ""]

    # Worst paths of each session
    for mode in args.modes:
        for corner in args.corners:
            facts = sessions[(mode, corner)]
            corner_name = flat_timing.CORNERS[corner]["name"]
            reference = [signoff_figures.get(f"{kind}_slack_{mode}_{corner_name}_ns") for kind in ("setup", "hold")]
            lines.append(f"Mode {mode}, corner {corner_name}")
            if None not in reference:
                basis = "lane abstract, own extraction" if blocks else "own extraction"
                lines.append(f"  sign-off ({basis}): setup {reference[0]:+.3f}, hold {reference[1]:+.3f}")
            groups = list(GROUPS[args.level])
            bounds = [exception for exception in facts["exceptions"].values() if exception["command"] in BOUNDS]
            for exception in bounds:
                text = bus_names(f"{exception['command']} {exception['text']}")
                groups.append((f"bound{exception['index']}", f"{site_text(exception, spans)} {text}"))
            for label, title in groups:
                lines.append(f"  {title}")
                found = [path for path in facts["paths"] if path["label"] == label]
                if sorted(path["side"] for path in found) != ["max", "min"]:
                    raise ReportError(f"{mode} {corner}: the timer gave {len(found)} worst paths for {title}, not 2")
                for path in found:
                    kind = "setup" if path["side"] == "max" else "hold"
                    if path["none"]:
                        lines.append(f"    {kind:<5} no path" + (", cut" if label.startswith("bound") else ""))
                        continue
                    lines += path_entry(kind, path, block_for(facts, path))
            lines.append("")

    # Excepted endpoints against sign-off's count
    corner = SIGNOFF_CORNER if SIGNOFF_CORNER in args.corners else args.corners[0]
    lines += ["Excepted endpoints",
              "Sign-off counts, for each exception call, the endpoints that its own -from, -through and -to",
              "reach before the false paths apply (covers rows of timing/MODE/slow_1p08V_125C/audit.tsv), and adds",
              "them over the calls and both modes. Its timed endpoints are the distinct endpoints with a setup",
              f"path, added over the modes. The last column counts the same way in this report's sessions at",
              f"corner {corner}" + (", with the lanes' own registers in the paths." if blocks else "."),
              "Case analysis is not in sign-off's count.",
              "",
              f"  {'mode':<6}{'site':<16} {'exception':<64}{'sign-off':>9}{'here':>7}"]
    totals = {"signoff": 0, "flat": 0}
    mode_totals = []
    for mode in args.modes:
        exceptions = list(sessions[(mode, corner)]["exceptions"].values())
        counted = [exception for exception in exceptions if exception["command"] != "set_case_analysis"]
        counts, unmatched = match_signoff(counted, audits[mode]["covers"], spans)
        signoff_sum = sum(row["count"] for row in audits[mode]["covers"])
        flat_sum = 0
        for exception in exceptions:
            signoff = counts.get(exception["index"])
            text = bus_names(f"{exception['command']} {exception['text']}")
            if len(text) > 62:
                text = text[:59] + "..."
            if exception["covers"] is None:
                raise ReportError(f"{mode}: no endpoint count for {text}")
            if exception["command"] != "set_case_analysis":
                flat_sum += exception["covers"]
            lines.append(f"  {mode:<6}{site_text(exception, spans):<16} {text:<64}"
                         f"{'-' if signoff is None else signoff:>9}{exception['covers']:>7}")
        for row in unmatched:
            lines.append(f"  {mode:<6}{os.path.basename(row['file']) + ':' + str(row['line']):<16} {row['command']:<64}"
                         f"{row['count']:>9}{'-':>7}")
        totals["signoff"] += signoff_sum
        totals["flat"] += flat_sum
        mode_totals.append((mode, signoff_sum, flat_sum, audits[mode]["timed"], sessions[(mode, corner)]["timed"]))
    lines.append("")
    lines.append("  " + ", ".join(f"{mode} {signoff} (here {flat})" for mode, signoff, flat, _, _ in mode_totals)
                 + f": {totals['signoff']} excepted endpoints by sign-off's count, "
                 f"report.json gives {signoff_figures.get('excepted_endpoints')}")
    timed_signoff = sum(row[3] for row in mode_totals)
    lines.append("  " + ", ".join(f"{mode} {signoff} (here {flat})" for mode, _, _, signoff, flat in mode_totals)
                 + f": {timed_signoff} timed endpoints, report.json gives {signoff_figures.get('timed_endpoints')}")
    if set(args.modes) == {"func", "shift"}:
        if totals["signoff"] != signoff_figures.get("excepted_endpoints") or \
                timed_signoff != signoff_figures.get("timed_endpoints"):
            raise ReportError("the audit counts do not add up to report.json's figures")
    lines.append("")

    # Exceptions inside the level's clock
    clock = args.level_clock
    lines += [f"Exceptions inside {clock}",
              f"Each exception whose paths start and end on {clock} (or end unclocked), at corner {corner}. A false",
              "or multicycle path must be one that the false-path proof covers, a bound must sit on the same paths",
              "as a proved hold false path, and an endpoint that case analysis takes out must be timed in the",
              "other mode or held constant in both.",
              ""]
    listed = uncovered = 0
    for mode in args.modes:
        for exception in sessions[(mode, corner)]["exceptions"].values():
            pairs = inside_clock(exception, clock)
            if not pairs:
                continue
            listed += 1
            covered, reason = proof_status(args.level, mode, exception, parsed[mode], spans, sessions, corner)
            if not covered:
                uncovered += 1
            text = bus_names(f"{exception['command']} {exception['text']}")
            lines.append(f"  {mode:<6}{site_text(exception, spans):<16} {text}")
            lines.append(f"  {'':<23}{', '.join(f'{key} {count}' for key, count in sorted(pairs.items()))}: "
                         f"{'covered' if covered else 'NOT COVERED'}, {reason}")
    if not listed:
        lines.append("  none")
    lines.append("")
    verdict = "PASS" if not uncovered else "FAIL"
    lines.append(f"exceptions inside {clock}: {listed} listed, {uncovered} not covered, path report {verdict}")
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"path report FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
