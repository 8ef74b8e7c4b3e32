#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
# The chip's record FIFO macro, which the make files give for each product
CHIP_FIFO = os.environ.get("CHIP_FIFO", "RM_IHPSG13_2P_256x32_c2_bm_bist")
KIT_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/{CHIP_FIFO}.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
STUB = "views/photon_fe/photon_fe_stub.sv"
MODEL = "views/photon_fe/photon_fe_model.sv"
STREAM = "tb/chip/photon_stream_pkg.sv"
CHECKER = ["tests/reset/reset_check_pkg.sv", "tests/reset/lane_reset_monitor.sv", "tests/reset/lane_reset_bind.sv"]
BENCHES = {"chip": ("ppmrx_chip_reset_tb", "tests/reset/ppmrx_chip_reset_tb.sv"),
           "lane": ("ppmrx_lane_reset_tb", "tests/reset/ppmrx_lane_reset_tb.sv")}


DESIGNS = {"chip": "designs/chip.json", "lane": "designs/lane.json"}


def design_files(name):
    with open(DESIGNS[name]) as stream:
        return json.load(stream)["files"]


def design_defines(name):
    """The macros that a design description defines for its sources, as simulator options."""
    with open(DESIGNS[name]) as stream:
        defines = json.load(stream).get("defines") or {}
    return [f"+define+{key}={value}\n" for key, value in sorted(defines.items())]


def lane_sources(lane_netlist):
    if lane_netlist:
        return [lane_netlist]
    return design_files("lane")


def file_list(level, kind, netlist, lane_netlist):
    """The sources of one run: checker, design, front-end model and bench."""
    files = list(CHECKER)
    if level == "chip":
        files.append(STREAM)
        if kind == "rtl":
            files += [path for path in design_files("chip") if path != STUB]
        else:
            files.append(netlist)
            files += lane_sources(lane_netlist)
        files.append(MODEL)
    else:
        files += design_files("lane") if kind == "rtl" else [netlist]
    files.append(BENCHES[level][1])
    return files


def run(simulator, level, kind, netlist, lane_netlist, out, timeout):
    name = f"{level}_{kind}"
    files = file_list(level, kind, netlist, lane_netlist)
    missing = [path for path in files + KIT_MODELS if not os.path.exists(path)]
    if missing:
        print(f"{name}: cannot run, missing {missing[0]}")
        return False, 0
    list_path = os.path.join(out, f"{name}.f")
    with open(list_path, "w") as stream:
        # The kit's SRAM models leave out their timing checks when FUNCTIONAL is set; with zero
        # delays those checks fire on every access.
        stream.write("+define+FUNCTIONAL\n")
        if level == "chip" and kind == "rtl":
            stream.write("".join(design_defines("chip")))
        stream.write("\n".join(files) + "\n")
        stream.write("".join(f"-v {path}\n" for path in KIT_MODELS))
    top = BENCHES[level][0]
    command = shlex.split(simulator) + [list_path, top]
    log_path = os.path.join(out, f"{name}.log")
    design = ", ".join(path for path in (netlist, lane_netlist) if path) or "RTL"
    print(f"{name}: {design}, {len(files)} sources, bench {top}")
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\ntimed out after {timeout} s\n"
        code = None
    with open(log_path, "w") as stream:
        stream.write(text)

    samples = unknowns = None
    for line in text.splitlines():
        if line.startswith("reset: ") and "samples" in line:
            words = line.split()
            samples, unknowns = int(words[1]), int(words[3])
        if "unknown control output at" in line or line.startswith("reset: rst_n"):
            print(f"  {line.strip()}")
    passed = code == 0 and "reset: PASS" in text and samples and unknowns == 0
    seconds = time.time() - started
    if code is None:
        print(f"{name}: FAIL, timed out after {timeout} s (log {log_path})")
    elif samples is None:
        print(f"{name}: FAIL, the bench gave no result (exit {code}, log {log_path})")
    else:
        verdict = "pass" if passed else "FAIL"
        print(f"{name}: {verdict}, {unknowns} of {samples} samples unknown, {seconds:.1f} s")
    return passed, unknowns if unknowns is not None else -1


def main():
    parser = argparse.ArgumentParser(description="Start from X, reset, and look for unknown control outputs.")
    parser.add_argument("--simulator", required=True, help="the simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--chip-rtl", action="store_true", help="the chip RTL")
    parser.add_argument("--chip-netlist", help="a chip netlist, with the lanes from --lane-netlist or RTL")
    parser.add_argument("--lane-rtl", action="store_true", help="the lane RTL alone")
    parser.add_argument("--lane-netlist", help="a lane netlist")
    parser.add_argument("--chip-design", default=DESIGNS["chip"], help="the chip's design description")
    args = parser.parse_args()
    DESIGNS["chip"] = args.chip_design

    os.makedirs(args.out, exist_ok=True)
    runs = []
    if args.chip_rtl:
        runs.append(("chip", "rtl", None, None))
    if args.chip_netlist:
        runs.append(("chip", "netlist", args.chip_netlist, args.lane_netlist))
    if args.lane_rtl:
        runs.append(("lane", "rtl", None, None))
    if args.lane_netlist:
        runs.append(("lane", "netlist", args.lane_netlist, None))
    if not runs:
        print("reset simulation FAIL: nothing to run")
        return 1

    failed = []
    unknown_total = 0
    for level, kind, netlist, lane_netlist in runs:
        passed, unknowns = run(args.simulator, level, kind, netlist, lane_netlist, args.out, args.timeout)
        unknown_total += max(unknowns, 0)
        if not passed:
            failed.append(f"{level}_{kind}")
    if failed:
        print(f"reset simulation FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)}), "
              f"{unknown_total} unknown samples")
        return 1
    print(f"reset simulation PASS: {len(runs)} runs, no unknown control output after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset simulation FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
