#!/usr/bin/env python3
# IR drop over both levels and strap current density

import argparse
import csv
import json
import os
import sys

import layout_reader

SUPPLY_V = 1.2
# The specification's limits for a core rail over both levels and for an analog rail
CORE_LIMIT_PCT = 3.0
ANALOG_LIMIT_PCT = 2.0
CORE_NETS = ("VDD", "VSS")
ANALOG_NETS = ("VDDA", "VSSA")
LANE_MASTER = "ppmrx_lane"
FRONTEND = "u_fe"
FRONTEND_LEF = "views/photon_fe/photon_fe.lef"
GRID_UM = 10.0
REPORT_LIMIT = 5


class CheckError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise CheckError(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise CheckError(f"the run in {folder} left out the check ir")
    return report


def read_voltages(folder, net):
    """Each supply pin's voltage as {instance: worst voltage} for one net."""
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.exists(path):
        raise CheckError(f"no {path}")
    worst = {}
    ground = net in ("VSS", "VSSA")
    with open(path) as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            try:
                voltage = float(row["Voltage"])
                instance = row["Instance"].replace("\\", "")
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: cannot read the row {row}")
            if instance not in worst:
                worst[instance] = voltage
            else:
                worst[instance] = max(worst[instance], voltage) if ground else min(worst[instance], voltage)
    if not worst:
        raise CheckError(f"{path} has no rows")
    return worst


def drop_pct(net, voltage):
    nominal = 0.0 if net in ("VSS", "VSSA") else SUPPLY_V
    return 100.0 * abs(voltage - nominal) / SUPPLY_V


def read_segments(folder, net):
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    if not os.path.exists(path):
        raise CheckError(f"no {path}")
    segments = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7:
            raise CheckError(f"{path}: unexpected header {header}")
        for row in rows:
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot read the row {row}")
    if not segments:
        raise CheckError(f"{path} has no rows")
    return segments


def place_shape(box, component, master, dbu):
    """A macro's LEF shape where the DEF places it."""
    x, y, orient, _ = component["placed"]
    x, y = x / dbu, y / dbu
    width, height = master["size"]
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise CheckError(f"orientation {orient} of a macro is not handled")


class Grid:
    """Shapes by layer in square bins, for finding the shape under a node."""

    def __init__(self):
        self.bins = {}

    def add(self, layer, box, value):
        for column in range(int(box[0] // GRID_UM), int(box[2] // GRID_UM) + 1):
            for row in range(int(box[1] // GRID_UM), int(box[3] // GRID_UM) + 1):
                self.bins.setdefault((layer, column, row), []).append((box, value))

    def near(self, layer, x, y):
        return self.bins.get((layer, int(x // GRID_UM), int(y // GRID_UM)), [])


def inside(box, x, y, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def supply_geometry(design, library, net_name):
    """The net's wires by layer and its vias by layer pair, with macro supply pins as wires."""
    net = design.special_nets.get(net_name)
    if net is None:
        raise CheckError(f"the DEF has no special net {net_name}")
    wires = Grid()
    vias = Grid()
    for layer, box in layout_reader.wire_rects(design, library, {"wires": net["wires"], "vias": []}):
        wires.add(layer, box, "wire")
    dbu = design.dbu
    for name, (x, y), _ in net["vias"]:
        shapes = layout_reader.via_shapes(design, library, name)
        metals = [layer for layer in shapes if library.layers.get(layer, {}).get("type") == "ROUTING"]
        cuts = [layer for layer in shapes if library.layers.get(layer, {}).get("type") == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            continue
        order = sorted(metals, key=library.layer_order.index)
        count = design.vias[name]["cuts"] if name in design.vias and design.vias[name]["cuts"] else len(shapes[cuts[0]])
        top = shapes[order[1]][0]
        box = (x / dbu + top[0], y / dbu + top[1], x / dbu + top[2], y / dbu + top[3])
        vias.add((order[0], order[1]), box, (count, cuts[0]))
    for instance, pin in net["terminals"]:
        targets = design.components if instance == "*" else {instance: design.components.get(instance)}
        for name, component in targets.items():
            if component is None or component["placed"] is None:
                continue
            master = library.macros.get(component["master"])
            if master is None or master["class"] != "BLOCK" or pin not in master["pins"]:
                continue
            for layer, box in master["pins"][pin]["shapes"]:
                wires.add(layer, place_shape(box, component, master, dbu), "pin")
    return wires, vias


def current_density(design, library, segments, net_name):
    """The worst current against its limit on each layer, with the segments over it."""
    wires, vias = supply_geometry(design, library, net_name)
    worst = {}
    over = []
    assumed = 0
    inner = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        milliamperes = amperes * 1e3
        if layer0 == layer1:
            layer = layer0
            limit = library.layers.get(layer, {}).get("dc_density")
            if limit is None:
                continue
            widths = []
            for box, _ in wires.near(layer, (x0 + x1) / 2, (y0 + y1) / 2):
                if inside(box, x0, y0) and inside(box, x1, y1):
                    across = box[3] - box[1] if abs(y0 - y1) < abs(x0 - x1) else box[2] - box[0]
                    widths.append(across)
            if not widths:
                inner += 1
                continue
            width = max(widths)
            ratio = milliamperes / width / limit
            where = f"{layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {milliamperes:.3f} mA in {width:.2f} um"
        else:
            pair = tuple(sorted((layer0, layer1), key=library.layer_order.index))
            found = [value for box, value in vias.near(pair, x1, y1) if inside(box, x1, y1, 0.5)]
            found += [value for box, value in vias.near(pair, x0, y0) if inside(box, x0, y0, 0.5)]
            if found:
                cuts, cut_layer = max(found)
            else:
                cut_layer = library.layer_order[library.layer_order.index(pair[0]) + 1]
                cuts = 1
                assumed += 1
            layer = cut_layer
            limit = library.layers.get(cut_layer, {}).get("dc_density")
            if limit is None:
                continue
            ratio = milliamperes / cuts / limit
            where = f"{cut_layer} at ({x1:.2f}, {y1:.2f}), {milliamperes:.3f} mA through {cuts} cuts"
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, where)
        if ratio > 1.0:
            over.append((ratio, where))
    return worst, over, assumed, inner


def level_density(name, folder, def_path, library, nets):
    print(f"{name}: strap current density from {folder}/ir and {def_path}")
    design = layout_reader.read_def(def_path, routing=True)
    failures = 0
    for net in nets:
        segments = read_segments(folder, net)
        worst, over, assumed, inner = current_density(design, library, segments, net)
        for layer in sorted(worst, key=library.layer_order.index):
            ratio, where = worst[layer]
            print(f"  {net} {layer}: worst {100 * ratio:.1f}% of the limit, {where}")
        for ratio, where in sorted(over, reverse=True)[:REPORT_LIMIT]:
            print(f"  {net} over the limit at {100 * ratio:.0f}%: {where}")
        if inner:
            print(f"  {net}: {inner} of {len(segments)} segments lie inside cells or pads, on no strap, rail or "
                  "macro pin, and are not judged")
        if assumed:
            print(f"  {net}: {assumed} via segments match no via of the DEF and were taken as a single cut")
        failures += len(over)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Sum each rail's drop over the levels and check strap currents.")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--chip", required=True, help="the chip's sign-off folder")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="the LEF of a hardened block")
    args = parser.parse_args()

    failures = []
    try:
        for folder in (args.lane, args.chip):
            report = read_report(folder)
            print(f"{folder}: sign-off {report.get('verdict', '?')}, ir {report['checks']['ir'].get('status', '?')}")
        lefs = [layout_reader.TECH_LEF] + layout_reader.CELL_LEFS + [FRONTEND_LEF] + args.lef
        library = layout_reader.read_lef(lefs)
        chip_design = layout_reader.read_def(args.chip_def)
        lanes = sorted(name for name, component in chip_design.components.items()
                       if component["master"] == LANE_MASTER)
        if not lanes:
            raise CheckError(f"{args.chip_def} has no {LANE_MASTER}")

        # Add the lane's own drop to the chip's drop at each lane
        worst_core = 0.0
        for net in CORE_NETS:
            lane_voltages = read_voltages(args.lane, net)
            lane_drop = max(drop_pct(net, voltage) for voltage in lane_voltages.values())
            chip_voltages = read_voltages(args.chip, net)
            chip_drop = max(drop_pct(net, voltage) for voltage in chip_voltages.values())
            print(f"{net}: lane's own drop {lane_drop:.3f}%, chip's worst drop {chip_drop:.3f}%")
            for lane in lanes:
                if lane not in chip_voltages:
                    raise CheckError(f"the chip's {net}.voltage.csv has no pin of {lane}")
                at_pins = drop_pct(net, chip_voltages[lane])
                total = lane_drop + at_pins
                worst_core = max(worst_core, total)
                verdict = "ok" if total <= CORE_LIMIT_PCT else "FAIL"
                print(f"  {verdict} {lane}: {at_pins:.3f}% at its pins, {total:.3f}% in all (limit {CORE_LIMIT_PCT}%)")
                if total > CORE_LIMIT_PCT:
                    failures.append(f"{net} drops {total:.3f}% at {lane}")

        # Hold each analog rail at the macro
        worst_analog = 0.0
        for net in ANALOG_NETS:
            voltages = read_voltages(args.chip, net)
            if FRONTEND not in voltages:
                raise CheckError(f"the chip's {net}.voltage.csv has no pin of {FRONTEND}")
            drop = max(drop_pct(net, voltage) for voltage in voltages.values())
            worst_analog = max(worst_analog, drop)
            verdict = "ok" if drop <= ANALOG_LIMIT_PCT else "FAIL"
            print(f"{net}: {verdict}, {drop:.3f}% at worst, {drop_pct(net, voltages[FRONTEND]):.3f}% at {FRONTEND} "
                  f"(limit {ANALOG_LIMIT_PCT}%)")
            if drop == 0.0:
                failures.append(f"{net} carries no current, so its drop was not measured")
            elif drop > ANALOG_LIMIT_PCT:
                failures.append(f"{net} drops {drop:.3f}%")

        # Check the straps against the technology's DC current density
        over = level_density("lane", args.lane, args.lane_def, library, CORE_NETS)
        over += level_density("chip", args.chip, args.chip_def, library, CORE_NETS + ANALOG_NETS)
        if over:
            failures.append(f"{over} supply segments over their DC current density")
    except (CheckError, layout_reader.LayoutError, OSError) as error:
        print(f"IR FAIL: cannot run: {error}")
        return 1

    summary = (f"core rails {worst_core:.3f}% over both levels (limit {CORE_LIMIT_PCT}%), "
               f"analog rails {worst_analog:.3f}% (limit {ANALOG_LIMIT_PCT}%), "
               f"{over} segments over the current density")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"IR FAIL: {summary}")
        return 1
    print(f"IR PASS: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"IR FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
