#!/usr/bin/env python3
"""Mark the cells that an ECO added on a layout picture drawn at a known scale."""

import argparse
import re
import subprocess
import sys

GROUPS = [
    ("patch", re.compile(r"^(eco_1_1_|u_core\.u_regfile\.u_revision|u_core\.u_regfile\.lane_enable)"), "red"),
    ("spare", re.compile(r"^spare_"), "yellow"),
]


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("output")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 of the picture, um")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--least", type=float, default=3.0, help="smallest mark, pixels")
    parser.add_argument("--used", help="file naming spare cells that a later metal change took, marked in red "
                                       "with the earlier patch in cyan")
    args = parser.parse_args()

    groups = GROUPS
    if args.used:
        used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
        groups = [("used spare", re.compile("^(" + "|".join(re.escape(name) for name in sorted(used)) + ")$"), "red"),
                  ("patch", GROUPS[0][1], "cyan"), GROUPS[1]]

    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    sizes = cell_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {name: 0 for name, pattern, colour in groups}
    draws = []
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        for group, pattern, colour in groups:
            if not pattern.match(name):
                continue
            if match.group(2) not in sizes:
                sys.exit(f"mark_cells: no size for {match.group(2)}")
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = float(match.group(3)) / units
            bottom = float(match.group(4)) / units
            if left + width < x0 or left > x1 or bottom + height < y0 or bottom > y1:
                break
            px0 = (left - x0) / args.resolution
            px1 = (left + width - x0) / args.resolution
            py0 = (y1 - bottom - height) / args.resolution
            py1 = (y1 - bottom) / args.resolution
            grow = max(0.0, (args.least - (px1 - px0)) / 2), max(0.0, (args.least - (py1 - py0)) / 2)
            draws += ["-fill", "none", "-stroke", colour, "-strokewidth", "2", "-draw",
                      f"rectangle {px0 - grow[0]:.1f},{py0 - grow[1]:.1f} {px1 + grow[0]:.1f},{py1 + grow[1]:.1f}"]
            found[group] += 1
            break
    if not any(found.values()):
        sys.exit("mark_cells: no ECO cell lies in the picture")
    subprocess.run(["magick", args.picture] + draws + [args.output], check=True)
    print("mark_cells: " + ", ".join(f"{count} {group} cells" for group, count in found.items()) + f" marked in {args.output}")


if __name__ == "__main__":
    main()
