#!/usr/bin/env python3
# Flat utilization of the chip

import argparse
import sys

import layout_reader

# The specification's target is 52%. Allow 3 points either way, because the core is fixed at
# the floorplan while the clock tree and timing repair still add cells.
TARGET_PCT = 52.0
BAND_PCT = 3.0

# The outline of each product. Release 2.1's chip: 52% of a core of 2,393,267 um2 holds its
# 1,244,499 um2 of cells and macros at RTL freeze, with the 380 um pad ring on every side. The
# deep-FIFO derivative: the same width, with the taller channel that its FIFO needs and up to
# three rows more for the routes under its pins.
MAX_DIE_AREA_UM2 = {"chip": 5.335e6, "chip_deep": 5.95e6}

FRONTEND_LEF = "views/photon_fe/photon_fe.lef"
LANE_MASTER = "ppmrx_lane"


def cell_areas(design, library, skip=()):
    """Standard-cell and macro area of a placed design, with the masters it could not count."""
    cells = macros = 0.0
    counts = {"cells": 0, "macros": 0, "blocks": 0}
    unknown = set()
    for name, component in design.components.items():
        master_name = component["master"]
        if master_name in skip:
            counts["blocks"] += 1
            continue
        master = library.macros.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        width, height = master["size"]
        if master["class"] == "CORE" and master["subclass"] != "SPACER":
            cells += width * height
            counts["cells"] += 1
        elif master["class"] == "BLOCK":
            macros += width * height
            counts["macros"] += 1
    return cells, macros, counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Utilization of both levels over the chip core.")
    parser.add_argument("chip_def")
    parser.add_argument("lane_def")
    parser.add_argument("--product", choices=sorted(MAX_DIE_AREA_UM2), default="chip")
    args = parser.parse_args()
    max_die_area = MAX_DIE_AREA_UM2[args.product]

    try:
        library = layout_reader.read_lef(layout_reader.CELL_LEFS + [FRONTEND_LEF])
        print(f"reading {args.lane_def}")
        lane = layout_reader.read_def(args.lane_def)
        print(f"reading {args.chip_def}")
        chip = layout_reader.read_def(args.chip_def)
        core = layout_reader.core_box(chip, library)
    except (layout_reader.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"utilization FAIL: cannot read the layouts: {error}")
        return 1

    lane_cells, lane_macros, lane_counts, lane_unknown = cell_areas(lane, library)
    chip_cells, chip_macros, chip_counts, chip_unknown = cell_areas(chip, library, skip={LANE_MASTER})
    unknown = lane_unknown | chip_unknown
    if unknown:
        print(f"utilization FAIL: no LEF for {', '.join(sorted(unknown))}")
        return 1
    lanes = chip_counts["blocks"]
    if lanes != 4:
        print(f"utilization FAIL: expected 4 lanes in the chip, found {lanes}")
        return 1

    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    total = chip_cells + chip_macros + lanes * (lane_cells + lane_macros)
    utilization = 100.0 * total / core_area
    print(f"lane: {lane_counts['cells']} cells of {lane_cells:.0f} um2, {lane_counts['macros']} macros of "
          f"{lane_macros:.0f} um2, counted {lanes} times")
    print(f"chip: {chip_counts['cells']} cells of {chip_cells:.0f} um2, {chip_counts['macros']} macros of "
          f"{chip_macros:.0f} um2")
    print(f"core: {core_width:.2f} x {core_height:.2f} um = {core_area:.0f} um2")
    print(f"cells {lanes * lane_cells + chip_cells:.0f} um2, macros {lanes * lane_macros + chip_macros:.0f} um2, "
          f"{total:.0f} um2 in all")

    # Compare the outline with the specification's
    if not chip.die or len(chip.die) != 4:
        print("utilization FAIL: the chip has no die area")
        return 1
    die_width = (chip.die[2] - chip.die[0]) / chip.dbu
    die_height = (chip.die[3] - chip.die[1]) / chip.dbu
    die_area = die_width * die_height
    outline_ok = die_area <= max_die_area
    print(f"outline {'within' if outline_ok else 'over'} the specification's: die {die_width:.2f} x "
          f"{die_height:.2f} um = {die_area:.0f} um2 against at most {max_die_area:.0f} um2")

    low, high = TARGET_PCT - BAND_PCT, TARGET_PCT + BAND_PCT
    verdict = "PASS" if low <= utilization <= high and outline_ok else "FAIL"
    print(f"utilization {verdict}: {utilization:.1f}% against {TARGET_PCT:.0f}% +- {BAND_PCT:.0f} points, "
          f"die {die_area:.0f} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"utilization FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
