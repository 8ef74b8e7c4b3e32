#!/usr/bin/env python3
"""Workload power by group, from a sign-off run's power of each instance.

Reads power/instances.tsv and report.json of one sign-off run folder and sums each instance's
internal, switching and leakage power into the groups of scripts/cell_kinds.py, with the SRAMs,
the hardened lanes, the front-end macro and the pad cells as groups of their own:

  clock tree, registers, clock gates, logic, buffers, hold, spares, diodes, SRAMs, lanes,
  front end, pad cells

A switching figure is the power of the net that the instance drives, so the clock tree's group
holds the clock nets' wires and the registers' clock pins. The sum is held against the run's
power_mw figure, and a sum more than 0.1% away, an unknown cell or a missing file fails.
Core power is the whole figure less the pad cells. A hardened block has no power of its own in
the table, and sign-off adds its own run's figure for each instance: --block CELL=REPORT does the
same here, from that run's report.json.

  power_groups.py RUN_DIR [--block CELL=REPORT ...] [--json FILE]
"""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import kind_of  # noqa: E402

GROUPS = ["clock tree", "registers", "clock gates", "logic", "buffers", "hold", "spares", "diodes",
          "SRAMs", "lanes", "front end", "pad cells"]


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell == "ppmrx_lane":
        return "lanes"
    if cell == "photon_fe":
        return "front end"
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pad cells"
    if not cell.startswith("sg13g2_"):
        raise SystemExit(f"power_groups: no group for cell {cell} of {name}")
    kind = kind_of(name, cell)
    if kind == "fill":
        return None
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--json")
    args = parser.parse_args()
    blocks = {}
    for entry in args.block:
        cell, _, path = entry.partition("=")
        if not os.path.exists(path):
            raise SystemExit(f"power_groups: missing {path}")
        blocks[cell] = json.load(open(path))["figures"]["power_mw"]
    table = os.path.join(args.run, "power", "instances.tsv")
    report = os.path.join(args.run, "report.json")
    for path in (table, report):
        if not os.path.exists(path):
            raise SystemExit(f"power_groups: missing {path}")
    figures = json.load(open(report))["figures"]
    if "power_mw" not in figures:
        raise SystemExit(f"power_groups: {report} has no power_mw figure")
    groups = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    rows = 0
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            rows += 1
            if group is None:
                continue
            if row["cell"] in blocks:
                groups[group][0] += blocks[row["cell"]]
                continue
            groups[group][0] += float(row["internal_w"]) * 1e3
            groups[group][1] += float(row["switching_w"]) * 1e3
            groups[group][2] += float(row["leakage_w"]) * 1e3
    if rows == 0:
        raise SystemExit(f"power_groups: {table} has no rows")
    total = sum(sum(values) for values in groups.values())
    figure = figures["power_mw"]
    print(f"workload power by group of {args.run} (period {figures.get('period_ns')} ns), mW")
    print(f"{'group':<12} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for group in GROUPS:
        internal, switching, leakage = groups[group]
        whole = internal + switching + leakage
        if whole == 0.0:
            continue
        print(f"{group:<12} {internal:>9.3f} {switching:>9.3f} {leakage:>9.4f} {whole:>9.3f} {100 * whole / total:>5.1f}%")
    pads = sum(groups["pad cells"])
    print(f"{'sum':<12} {total:>39.3f}   (sign-off figure {figure:.3f})")
    print(f"core power (less the pad cells): {total - pads:.3f} mW")
    if abs(total - figure) > 1e-3 * figure:
        raise SystemExit(f"power_groups: the groups sum to {total:.3f} mW, the run's figure is {figure:.3f} mW")
    if args.json:
        result = {group: sum(values) for group, values in groups.items()}
        result.update({"sum": total, "figure": figure, "core": total - pads, "period_ns": figures.get("period_ns")})
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=1)


if __name__ == "__main__":
    main()
