#!/usr/bin/env python3
# Case file generator

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ppmrx_model.cases import (LANE_CASES, chip_cases, enable_entries, write_chip_case,
                               write_lane_case, write_release)
from ppmrx_model.demapper import bits_per_record, pattern_index
from ppmrx_model.enable import enable_window
from ppmrx_model.params import CYCLE_PS, K_MAX, KI_RESET, KP_RESET, LANES, RANK_DEPTH
from ppmrx_model.release import BASE_RELEASE, RELEASES
from ppmrx_model.tracking import measure

REPOSITORY = Path(__file__).resolve().parents[1]
RECORD_BYTE_NS = 10.0


def describe_tracking(label, tracking):
    if tracking is None:
        return
    after = max(tracking.after_lock, 1)
    print(f"  {label}lock at symbol {tracking.lock_symbol}, slot offset {tracking.offset_slots:+d}, "
          f"phase rms {tracking.rms_ps:.0f} ps, peak {tracking.peak_ps:.0f} ps, "
          f"outside a bin {tracking.outside:.4f}, erased {tracking.erased / after:.3f}, "
          f"wrong {tracking.wrong / after:.3f} over {tracking.after_lock} symbols")


def describe_lane(case):
    symbols = case.decided
    erased = sum(symbol.erased for symbol in symbols)
    ks = Counter(symbol.k for symbol in symbols)
    peak = max(max(symbol.counts) for symbol in symbols)
    slips = [symbol.slip for symbol in symbols if symbol.slip]
    frozen = sum(symbol.settings.frozen for symbol in symbols)
    print(f"  {case.samples} samples, {len(symbols)} symbols, {erased} erased, "
          f"k {dict(sorted(ks.items()))}, largest half count {peak}, "
          f"slips {slips}, frozen symbols {frozen}")
    for note in case.notes:
        print(f"  {note}")
    describe_tracking("", case.tracking())


def describe_segment(index, segment):
    records = segment.records()
    erased = sum((record >> 29) & 1 for record in records)
    print(f"  segment {index}: k = {segment.k}, {len(segment.photons)} photons, "
          f"{len(records)} records ({erased} erased), {segment.samples} samples")
    if segment.enable_writes:
        writes = ", ".join(f"{mask:X} from {symbol}" + ("" if exact or symbol == 0 else " in a reset")
                           for symbol, mask, exact in segment.enable_writes)
        print(f"  LANE_ENABLE {writes}")
        widths = [high - low + 1 for high, low in placed_windows(segment)]
        if widths:
            print(f"  {len(widths)} writes placed, windows of {min(widths)} to {max(widths)} edges")
    for note in segment.notes:
        print(f"  {note}")
    for lane in range(LANES):
        plan = segment.plans[lane]
        if plan is None:
            continue
        tracking = measure(segment.decided(lane), plan, segment.patterns[lane])
        describe_tracking(f"lane {lane}: ", tracking)
        if plan.offset == 0 and not plan.poisson:
            sent = [pattern_index(slots) for slots in segment.patterns[lane]]
            symbols = [symbol for symbol in segment.decided(lane) if symbol.number < len(sent)]
            equal = sum(not symbol.erased and pattern_index(symbol.chosen) == sent[symbol.number]
                        for symbol in symbols)
            print(f"  lane {lane}: {equal} of {len(symbols)} records equal the symbols sent")


def placed_windows(segment):
    # Return the request edge range of each write placed in traffic
    windows = []
    for word in enable_entries(segment):
        if word >> 60:
            old_close = (word >> 40) & 0xFFFFF
            new_close = (word >> 20) & 0xFFFFF
            low, high = enable_window(old_close, new_close, segment.k)
            windows.append((high, low))
    return windows


def throughput(segment, cycle_ps):
    # Four records leave back to back after each symbol, so the last byte
    # follows the last symbol's first byte by 4 * 4 - 1 byte times.
    closes = [symbol.s_close for lane in range(LANES) for symbol in segment.decided(lane)]
    span_ns = (max(closes) - min(closes)) * cycle_ps / 1000 + (4 * LANES - 1) * RECORD_BYTE_NS
    bits = len(closes) * bits_per_record(segment.k)
    return bits / span_ns * 1000, len(closes), span_ns


def main():
    parser = argparse.ArgumentParser(description="Write the lane and chip case files.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--only", nargs="*",
                        help="case names, as lane/NAME or chip/NAME, whatever the root")
    parser.add_argument("--period-ps", type=int, default=CYCLE_PS,
                        help="core_clk period of the cases")
    parser.add_argument("--chip-root", default="chip", help="folder of the chip cases under --out")
    parser.add_argument("--lane-root",
                        help=f"folder of the lane cases under --out (lane at {CYCLE_PS} ps)")
    parser.add_argument("--release", choices=sorted(RELEASES), default=BASE_RELEASE.name,
                        help="chip release, which gives the FIFO depth and identification words")
    arguments = parser.parse_args()
    period_ps = arguments.period_ps
    chip_root = arguments.out / arguments.chip_root
    release = RELEASES[arguments.release]

    print(f"RANK_DEPTH {RANK_DEPTH}, K_MAX {K_MAX}, reset gains kp {KP_RESET} ki {KI_RESET}, "
          f"core_clk {period_ps} ps")
    print(f"release {release.name}: ID {release.chip_id:08X}, REVISION {release.revision:04X}, "
          f"{release.fifo_depth}-record FIFO, overflow after {release.overflow_point} records")
    wanted = set(arguments.only or [])

    # Keep the lane cases of the model's own period out of reach of another period's run. Every
    # release has the same lane, so only release 2.1's run writes them unless told.
    lane_root = arguments.lane_root
    if lane_root is None and period_ps == CYCLE_PS and release == BASE_RELEASE:
        lane_root = "lane"
    if lane_root is None:
        print(f"lane cases left as they are, since no --lane-root is given for {period_ps} ps "
              f"and release {release.name}")
    for name, build in LANE_CASES.items():
        if lane_root is None or (wanted and f"lane/{name}" not in wanted):
            continue
        print(f"lane case {name} at {period_ps} ps", flush=True)
        case = build(period_ps)
        write_lane_case(arguments.out / lane_root / name, case, period_ps)
        describe_lane(case)

    cases = chip_cases(release)
    chip_names = [name for name in cases if not wanted or f"chip/{name}" in wanted]
    if chip_names:
        write_release(chip_root, period_ps, release)
        print(f"release file written to {chip_root}")
    for name in chip_names:
        print(f"chip case {name}", flush=True)
        segments = cases[name](period_ps)
        write_chip_case(chip_root / name, name, segments)
        for index, segment in enumerate(segments):
            describe_segment(index, segment)
        if name == "workload":
            mbps, records, span_ns = throughput(segments[0], period_ps)
            print(f"  records imply throughput_mbps {mbps:.1f} "
                  f"({records} records over {span_ns:.0f} ns)")

    print("cases written to", arguments.out)


if __name__ == "__main__":
    main()
