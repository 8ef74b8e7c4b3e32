#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import shlex
import subprocess
import sys
import time

import scan_chains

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
    "tests/scan/bondpad_70x70.v",
]
LEVELS = {
    "lane": {"top": "ppmrx_lane", "bench": "ppmrx_lane_scan_tb", "file": "tests/scan/ppmrx_lane_scan_tb.sv",
             "chains": [("scan_in", "scan_out")], "extra": []},
    "chip": {"top": "ppmrx_chip", "bench": "ppmrx_chip_scan_tb", "file": "tests/scan/ppmrx_chip_scan_tb.sv",
             "chains": [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(4)],
             "extra": ["tb/chip/photon_stream_pkg.sv", "views/photon_fe/photon_fe_model.sv"]},
}


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    parser.add_argument("--simulator", required=True, help="the simulator command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    level = LEVELS[args.level]
    os.makedirs(args.out, exist_ok=True)
    missing = [path for path in args.netlists + KIT_MODELS + level["extra"] if not os.path.exists(path)]
    if missing:
        print(f"scan shift FAIL: cannot run, missing {missing[0]}")
        return 1

    # Count each chain's flops from the netlist
    print(f"tracing {len(level['chains'])} chain(s) in {', '.join(args.netlists)}")
    try:
        found, total = scan_chains.chains(args.netlists, level["top"], level["chains"])
    except (scan_chains.ChainError, scan_chains.netlist_reader.NetlistError,
            scan_chains.layout_reader.LayoutError) as error:
        print(f"scan shift FAIL: cannot trace the chains: {error}")
        return 1
    lengths = []
    for scan_in, scan_out, flops, inversions in found:
        print(f"  {scan_in} to {scan_out}: {len(flops)} flops, {inversions} inverters")
        lengths.append(len(flops))
    on_chains = sum(lengths)
    print(f"  {on_chains} of {total} scan flops on the chains")
    if on_chains != total:
        print(f"scan shift FAIL: {total - on_chains} scan flops lie on no chain")
        return 1
    if any(inversions % 2 for _, _, _, inversions in found):
        print("scan shift FAIL: a chain inverts its data")
        return 1

    # Shift through all chains at once
    list_path = os.path.join(args.out, f"{args.level}.f")
    with open(list_path, "w") as stream:
        # The kit's SRAM models leave out their timing checks when FUNCTIONAL is set; with zero
        # delays those checks fire on every access.
        stream.write("+define+FUNCTIONAL\n")
        stream.write("tests/scan/scan_pattern_pkg.sv\n")
        stream.write("".join(f"{path}\n" for path in level["extra"][:1] + args.netlists + level["extra"][1:]))
        stream.write(f"{level['file']}\n")
        stream.write("".join(f"-v {path}\n" for path in KIT_MODELS))
    if args.level == "lane":
        plusargs = [f"+length={lengths[0]}"]
    else:
        plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    command = shlex.split(args.simulator) + [list_path, level["bench"]] + plusargs
    log_path = os.path.join(args.out, f"{args.level}.log")
    print(f"simulating the shift, log {log_path}")
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\ntimed out after {args.timeout} s\n"
        code = None
    with open(log_path, "w") as stream:
        stream.write(text)

    results = [line for line in text.splitlines() if line.startswith("scan: chain") and "mismatches" in line]
    for line in text.splitlines():
        if line.startswith("scan: chain") and "mismatches" in line or "ERROR" in line:
            print(f"  {line.strip()}")
    seconds = time.time() - started
    if code is None:
        print(f"scan shift FAIL: timed out after {args.timeout} s")
        return 1
    if len(results) != len(lengths):
        print(f"scan shift FAIL: the bench reported {len(results)} of {len(lengths)} chains (exit {code})")
        return 1
    mismatches = sum(int(line.split(",")[3].split()[0]) for line in results)
    if code != 0 or "scan: PASS" not in text or mismatches:
        print(f"scan shift FAIL: {mismatches} bits wrong or unknown over {len(lengths)} chain(s), {seconds:.0f} s")
        return 1
    print(f"scan shift PASS: {len(lengths)} chain(s) of {', '.join(str(length) for length in lengths)} flops, "
          f"every pattern bit out after exactly the chain's length, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan shift FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
