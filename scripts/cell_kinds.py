#!/usr/bin/env python3
"""Standard-cell count and area by kind, for each stage of a level's layout.

Reads the synthesized netlist and the stage DEFs of one level's build folder and sorts every
standard cell into one kind, by its master and by the name that the step which made it gave it:

  registers     flip-flops and latches, scan flip-flops included
  clock gates   integrated clock gates
  clock tree    buffers and inverters that the clock tree builder put in (clkbuf_*, clkload*)
  hold          buffers that hold repair put in (hold*)
  buffers       every other buffer, inverter and delay cell (port, repair and synthesis ones)
  spares        the spare groups (spare_*)
  logic         every other logic cell, tie cells included
  diodes        antenna diodes
  fill          fill and decap cells, left out of the area

The total is every kind but fill, as the floorplan check and sign-off count standard cells.
Buffers are also split by the name of the step that made them (input, output, fanout, rebuffer,
split, synthesis, the reset and scan enable trees and so on), so that a growth can be traced to its step.

  cell_kinds.py BUILD_DIR [--stages synth 5_place ...] [--json FILE] [--csv FILE]
"""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402
import netlist_reader  # noqa: E402

KINDS = ["registers", "clock gates", "clock tree", "hold", "buffers", "spares", "logic", "diodes", "fill"]
STAGES = ["synth", "2_floorplan", "4_stitch", "5_place", "6_1_cts", "6_2_grt", "6_3_route", "6_4_eco", "6_final"]

REGISTER = re.compile(r"^sg13g2_(sdf|df|dll|dlh)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd)")
DIODE = re.compile(r"^sg13g2_antenna")
FILL = re.compile(r"^sg13g2_(fill|decap)")


def kind_of(name, master):
    """The kind of one standard cell."""
    base = name.split("/")[-1].split(".")[-1]
    if FILL.match(master):
        return "fill"
    if DIODE.match(master):
        return "diodes"
    if name.startswith("spare_") or base.startswith("spare_"):
        return "spares"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if BUFFER.match(master):
        if base.startswith(("clkbuf_", "clkload", "clkinv", "delaybuf_")):
            return "clock tree"
        if base.startswith("hold"):
            return "hold"
        return "buffers"
    return "logic"


def buffer_origin(name):
    """The step that made a buffer, from its name."""
    base = name.split("/")[-1].split(".")[-1]
    if "_tree_" in base:
        return "net trees"
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", base)
    if re.match(r"^_\d+_$", base) or base.startswith("_"):
        return "synthesis"
    if match:
        return match.group(1)
    return "named"


def count_cells(cells, macros):
    """Count and area by kind, and buffers by origin, of (name, master) pairs."""
    kinds = {kind: [0, 0.0] for kind in KINDS}
    origins = {}
    unknown = set()
    for name, master in cells:
        lef = macros.get(master)
        if lef is None:
            # Hardened blocks and the black box are no standard cells; a standard cell needs its view
            if master.startswith("sg13g2_"):
                unknown.add(master)
            continue
        if lef.get("class", "CORE") not in ("CORE",) or not master.startswith("sg13g2_"):
            continue
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner") or master.startswith("sg13g2_Filler"):
            continue
        area = lef["size"][0] * lef["size"][1]
        kind = kind_of(name, master)
        kinds[kind][0] += 1
        kinds[kind][1] += area
        if kind == "buffers":
            origin = buffer_origin(name)
            entry = origins.setdefault(origin, [0, 0.0])
            entry[0] += 1
            entry[1] += area
    if unknown:
        raise SystemExit(f"cell_kinds: masters without a LEF view: {' '.join(sorted(unknown))}")
    total = [sum(kinds[k][0] for k in KINDS if k != "fill"), sum(kinds[k][1] for k in KINDS if k != "fill")]
    return {"kinds": kinds, "total": total, "buffer_origins": origins}


def masters_from_lef():
    library = layout_reader.read_lef([layout_reader.TECH_LEF] + layout_reader.CELL_LEFS)
    macros = {}
    for name, macro in library.macros.items():
        size = macro.get("size") if isinstance(macro, dict) else getattr(macro, "size", None)
        klass = macro.get("class") if isinstance(macro, dict) else getattr(macro, "klass", "CORE")
        macros[name] = {"size": size, "class": (klass or "CORE").split()[0]}
    return macros


def netlist_cells(path):
    modules = netlist_reader.read_netlist([path])
    cells = []
    for module in modules.values():
        for name, (master, _) in module.instances.items():
            cells.append((name, master))
    return cells


def def_cells(path):
    design = layout_reader.read_def(path)
    return [(name, component["master"]) for name, component in design.components.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--json")
    parser.add_argument("--csv")
    args = parser.parse_args()
    macros = masters_from_lef()
    results = {}
    for stage in args.stages:
        if stage == "synth":
            path = os.path.join(args.build, "synth", "synth.v")
            if not os.path.exists(path):
                raise SystemExit(f"cell_kinds: missing {path}")
            cells = netlist_cells(path)
        else:
            path = os.path.join(args.build, stage + ".def")
            if not os.path.exists(path):
                raise SystemExit(f"cell_kinds: missing {path}")
            cells = def_cells(path)
        results[stage] = count_cells(cells, macros)
    header = f"{'kind':<13}" + "".join(f"{stage:>18}" for stage in args.stages)
    print(f"standard cells by kind in {args.build}: count / area in um2")
    print(header)
    for kind in KINDS + ["total"]:
        row = f"{kind:<13}"
        for stage in args.stages:
            count, area = results[stage]["total"] if kind == "total" else results[stage]["kinds"][kind]
            row += f"{count:>8} {area:>9.0f}"
        print(row)
    origins = sorted({o for r in results.values() for o in r["buffer_origins"]})
    print("buffers by the step that made them: count / area in um2")
    for origin in origins:
        row = f"{origin:<13}"
        for stage in args.stages:
            count, area = results[stage]["buffer_origins"].get(origin, [0, 0.0])
            row += f"{count:>8} {area:>9.0f}"
        print(row)
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(results, stream, indent=1)
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["stage", "kind", "count", "area_um2"])
            for stage in args.stages:
                for kind in KINDS:
                    count, area = results[stage]["kinds"][kind]
                    writer.writerow([stage, kind, count, f"{area:.1f}"])
                writer.writerow([stage, "total", *results[stage]["total"][:1], f"{results[stage]['total'][1]:.1f}"])


if __name__ == "__main__":
    main()
