#!/usr/bin/env python3
# Flat timing and clock insertion across the hierarchy

import argparse
import concurrent.futures
import os
import subprocess
import sys

import netlist_reader

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "io": "slow_1p08V_3p0V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "io": "fast_1p32V_3p6V_m40C"},
}
# The specification's limits on the core clock, from its pad to every register and the macro
MAX_INSERTION_NS = 3.5
MAX_SKEW_NS = 0.6
LANE_MASTER = "ppmrx_lane"
# The chip's record FIFO macro, which the make files give for each product
CHIP_FIFO = os.environ.get("CHIP_FIFO", "RM_IHPSG13_2P_256x32_c2_bm_bist")


def liberty(level, corner, block_liberty=""):
    names = CORNERS[corner]
    files = [f"{PLATFORM}/lib/sg13g2_stdcell_{names['name']}.lib",
             f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_{names['sram']}.lib"]
    if level == "chip":
        files += [f"{KIT}/sg13g2_sram/lib/{CHIP_FIFO}_{names['sram']}.lib",
                  f"{KIT}/sg13g2_io/lib/sg13g2_io_{names['io']}.lib",
                  f"views/photon_fe/photon_fe_{names['name']}.lib"]
    if block_liberty:
        files.append(block_liberty.format(corner=names["name"]))
    return files


def session(args, level, mode, corner, blocks):
    """One timer session for a mode and corner, with its figures and log."""
    names = CORNERS[corner]
    top_spef = args.spef.format(corner=names["name"]) if args.spef else ""
    block_spefs = []
    for instance in blocks if args.block_spef else []:
        block_spefs += [instance, args.block_spef.format(corner=names["name"])]
    environment = dict(os.environ,
                       TIMING_TOP=args.top, TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_OUT=args.out,
                       TIMING_CLOCK=args.clock, TIMING_CLOCK_PINS=" ".join(args.clock_pin),
                       TIMING_LIBERTY=" ".join(liberty(level, corner, args.block_liberty)),
                       TIMING_NETLISTS=" ".join(args.netlists), TIMING_SPEF=top_spef,
                       TIMING_BLOCK_SPEFS=" ".join(block_spefs), TIMING_SDC=args.sdc.format(mode=mode),
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=names["name"], SIGNOFF_ROLE=corner)
    missing = [path for path in liberty(level, corner, args.block_liberty) + args.netlists + block_spefs[1::2] + [top_spef,
               args.sdc.format(mode=mode)] if path and not os.path.exists(path)]
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    if missing:
        return mode, corner, None, f"missing {missing[0]}", log_path
    command = [args.timer, "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "flat_timing.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"timed out after {args.timeout} s\n", None
    with open(log_path, "w") as stream:
        stream.write(text)
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                return mode, corner, None, f"unreadable figure: {line}", log_path
    if code != 0:
        return mode, corner, None, f"the timer stopped (exit {code})", log_path
    wanted = {"setup_wns", "hold_wns", "setup_tns", "hold_tns", "clock_sinks", "clock_sinks_unreached", "clock_sinks_other"}
    if not wanted <= figures.keys():
        return mode, corner, None, f"the timer gave no {sorted(wanted - figures.keys())[0]}", log_path
    return mode, corner, figures, "", log_path


def insertion(args, mode, corner, blocks):
    """Largest arrival and spread over every sink, and the same for each group of sinks."""
    path = os.path.join(args.out, f"insertion_{mode}_{corner}.tsv")
    arrivals = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            name, value = line.rstrip("\n").split("\t")
            arrivals[name] = float(value)
    groups = {}
    for name, value in arrivals.items():
        group = "top registers"
        for instance in blocks:
            if name.startswith(instance + "/"):
                group = f"{instance} registers"
        if name in args.clock_pin:
            group = name
        groups.setdefault(group, []).append(value)
    return arrivals, groups


def main():
    parser = argparse.ArgumentParser(description="Time a level flat with its blocks, and measure clock insertion.")
    parser.add_argument("level", choices=["chip", "lane"])
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints, with {mode} for the mode")
    parser.add_argument("--spef", default="", help="the level's parasitics, with {corner}; none if left out")
    parser.add_argument("--block-spef", default="", help="each block's parasitics, with {corner}")
    parser.add_argument("--block-liberty", default="",
                        help="time the blocks by this timing view, with {corner}, in place of their netlists")
    parser.add_argument("--clock", required=True, help="the clock whose insertion is measured")
    parser.add_argument("--clock-pin", action="append", default=[], help="a macro clock pin to include")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        modules = netlist_reader.read_netlist(args.netlists[:1])
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"flat timing FAIL: cannot read {args.netlists[0]}: {error}")
        return 1
    if args.top not in modules:
        print(f"flat timing FAIL: no module {args.top} in {args.netlists[0]}")
        return 1
    blocks = sorted(name for name, (master, _) in modules[args.top].instances.items() if master == LANE_MASTER)
    if blocks and not args.block_spef and not args.block_liberty:
        print("flat timing FAIL: the blocks have no parasitics")
        return 1
    if args.block_liberty and (args.block_spef or len(args.netlists) > 1):
        print("flat timing FAIL: a block is timed by its view or by its netlist, not both")
        return 1
    print(f"{args.top}: {len(blocks)} blocks ({', '.join(blocks) or 'none'})"
          f"{', timed by ' + args.block_liberty if args.block_liberty else ''}, "
          f"top parasitics {'from ' + args.spef if args.spef else 'left out'}")

    # Run one session for each mode and corner
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(session, args, args.level, mode, corner, blocks) for mode, corner in jobs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, figures, problem, log_path = future.result()
            if figures is None:
                print(f"{mode} {corner}: cannot run, {problem} (log {log_path})")
                failures.append(f"{mode} {corner} did not run")
                continue
            results[(mode, corner)] = figures
            print(f"{mode} {corner}: setup WNS {figures['setup_wns']:.3f} ns (TNS {figures['setup_tns']:.3f}), "
                  f"hold WNS {figures['hold_wns']:.3f} ns (TNS {figures['hold_tns']:.3f})")
            for kind in ("setup", "hold"):
                if figures[f"{kind}_wns"] < 0:
                    failures.append(f"{kind} {figures[f'{kind}_wns']:.3f} ns in {mode} at {corner}")

    # Judge the insertion and skew in every mode
    # In mode shift the test muxes put the output and SPI domains on the clock, so their
    # registers join the sinks there.
    worst_insertion = worst_skew = None
    for mode in args.modes:
        measured = 0
        for corner in args.corners:
            if (mode, corner) not in results:
                continue
            figures = results[(mode, corner)]
            arrivals, groups = insertion(args, mode, corner, blocks)
            if figures["clock_sinks_unreached"] or not arrivals:
                unreached = int(figures["clock_sinks_unreached"])
                failures.append(f"{unreached} sinks of {args.clock} have no arrival in {mode} at {corner}")
                continue
            missing = [pin for pin in args.clock_pin if pin not in arrivals]
            if missing:
                failures.append(f"{missing[0]} has no arrival in {mode} at {corner}")
            latest = max(arrivals.values())
            earliest = min(arrivals.values())
            skew = latest - earliest
            measured += 1
            print(f"{args.clock} in {mode} at {corner}: {len(arrivals)} sinks, insertion {earliest:.3f} to "
                  f"{latest:.3f} ns, skew {skew:.3f} ns; {int(figures['clock_sinks_other'])} registers on other "
                  f"clocks left out")
            for group in sorted(groups):
                values = groups[group]
                print(f"  {group}: {len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns")
            worst_insertion = latest if worst_insertion is None else max(worst_insertion, latest)
            worst_skew = skew if worst_skew is None else max(worst_skew, skew)
            if latest > MAX_INSERTION_NS:
                failures.append(f"insertion {latest:.3f} ns in {mode} at {corner}, over {MAX_INSERTION_NS} ns")
            if skew > MAX_SKEW_NS:
                failures.append(f"skew {skew:.3f} ns in {mode} at {corner}, over {MAX_SKEW_NS} ns")
        if not measured:
            failures.append(f"no insertion was measured in mode {mode}")

    setup = min((figures["setup_wns"] for figures in results.values()), default=float("nan"))
    hold = min((figures["hold_wns"] for figures in results.values()), default=float("nan"))
    summary = (f"setup WNS {setup:.3f} ns, hold WNS {hold:.3f} ns over {len(results)} of {len(jobs)} sessions; "
               f"{args.clock} insertion {worst_insertion if worst_insertion is not None else float('nan'):.3f} ns "
               f"(limit {MAX_INSERTION_NS}), skew {worst_skew if worst_skew is not None else float('nan'):.3f} ns "
               f"(limit {MAX_SKEW_NS})")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"flat timing FAIL: {summary}")
        return 1
    print(f"flat timing PASS: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"flat timing FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
