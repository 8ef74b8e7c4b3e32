#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Floorplan and scan targets of each level
TARGETS = {
    "lane": {
        "settings": "flow/lane/settings.tcl",
        "max_width": 480.0,
        "max_height": 700.0,
        "max_utilization": 75.0,
        "banks": 2,
        "pin_edge": "right",
        "clock": "clk",
        "top_signal_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "chains": [("scan_in", "scan_out")],
    },
}

FLOP = re.compile(r"^sg13g2_s?df")
ORIENT_FLIPS_Y = {"S", "FS"}


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "ys": []}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                macros[name]["pins"][pin]["ys"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) == 2:
                if pin and words[1] == pin:
                    pin = None
                elif name and words[1] == name:
                    name = None
    row_height = min(macro["size"][1] for macro in macros.values() if macro["class"] == "CORE")
    return macros, row_height


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
        design["components"][name] = {"master": words[2], "placed": placed}
    elif section == "PINS":
        pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": set(), "placed": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
                pin["shapes"].append([float(words[index + n]) for n in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED"):
                pin["placed"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
    elif section == "NETS":
        terminals = []
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words) and words[index + 3] == ")":
                terminals.append((words[index + 1], words[index + 2]))
        design["nets"][name] = terminals


class Check:
    def __init__(self, open_items=()):
        self.passed = 0
        self.failed = 0
        self.opened = 0
        self.open_items = open_items

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed += 1
            print(f"  ok    {what}")
        elif any(what.startswith(item) for item in self.open_items):
            self.opened += 1
            print(f"  OPEN  {what}" + (f": {detail}" if detail else "") + " (listed in the pending file)")
        else:
            self.failed += 1
            print(f"  FAIL  {what}" + (f": {detail}" if detail else ""))


def listed_items(pending, key, items):
    """The items that the pending file lists under the key, or none where the key has no row."""
    with open(pending) as stream:
        rows = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    return tuple(items) if key in rows else ()


def metal_index(layer):
    return METALS.index(layer) if layer in METALS else -1


def check_outline(check, target, settings, design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    width, height = x1 - x0, y1 - y0
    print(f"outline {width:.2f} x {height:.2f} um")
    check.expect(width <= target["max_width"] and height <= target["max_height"],
                 f"outline within {target['max_width']:.0f} x {target['max_height']:.0f} um")
    check.expect(abs(width - float(settings["lane_width"])) < 0.01
                 and abs(height - float(settings["lane_height"])) < 0.01,
                 "outline as the settings give it", f"{width:.2f} x {height:.2f}")
    pitch_x, pitch_y = float(settings["track_pitch_x"]), float(settings["track_pitch_y"])
    on_tracks = abs(width / pitch_x - round(width / pitch_x)) < 1e-6 and abs(height / pitch_y - round(height / pitch_y)) < 1e-6
    check.expect(on_tracks, "outline a whole number of tracks each way, for the mirrored copies")
    return width, height


def core_box(design, row_height):
    dbu = design["dbu"]
    rows = design["rows"]
    x0 = min(row[0] for row in rows) / dbu
    y0 = min(row[1] for row in rows) / dbu
    x1 = max(row[0] + row[2] * row[3] for row in rows) / dbu
    y1 = max(row[1] for row in rows) / dbu + row_height
    return x0, y0, x1, y1


def check_utilization(check, target, design, macros, row_height):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design, row_height)
    area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["class"] not in ("CORE", "BLOCK"):
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    print(f"utilization {utilization:.1f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core")
    check.expect(utilization <= target["max_utilization"],
                 f"utilization at most {target['max_utilization']:.0f}%", f"{utilization:.1f}%")


def macro_box(component, master, dbu):
    x, y, orient, _ = component["placed"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def check_banks(check, target, settings, design, macros, height):
    dbu = design["dbu"]
    banks = [(name, component) for name, component in design["components"].items()
             if macros.get(component["master"], {}).get("class") == "BLOCK"]
    check.expect(len(banks) == target["banks"], f"{target['banks']} banks", f"found {len(banks)}")
    halo_x = float(settings["bank_halo_side"])
    halo_y = float(settings["bank_halo_pins"])
    keep_outs = []
    for name, component in banks:
        master = macros[component["master"]]
        if component["placed"] is None:
            check.expect(False, f"bank {name} placed")
            continue
        x, y, orient, status = component["placed"]
        check.expect(status in ("FIXED", "FIRM"), f"bank {name} fixed", status)
        box = macro_box(component, master, dbu)
        signal_ys = [sum(pin["ys"]) / len(pin["ys"]) for pin in master["pins"].values()
                     if pin["use"] == "SIGNAL" and pin["ys"]]
        pins_low = sum(signal_ys) / len(signal_ys) < master["size"][1] / 2
        if orient in ORIENT_FLIPS_Y:
            pins_low = not pins_low
        upper = (box[1] + box[3]) / 2 > height / 2
        faces = "down" if pins_low else "up"
        check.expect(pins_low == upper, f"bank {name} ({orient}) faces the logic band with its pins",
                     f"pins face {faces}")
        edge_gap = height - box[3] if upper else box[1]
        check.expect(edge_gap < 5.0, f"bank {name} lies along the {'top' if upper else 'bottom'} edge",
                     f"{edge_gap:.2f} um from it")
        keep_outs.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))

    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] != "CORE" or component["placed"] is None:
            continue
        x, y = component["placed"][0] / dbu, component["placed"][1] / dbu
        x1, y1 = x + master["size"][0], y + master["size"][1]
        for bank, (bx0, by0, bx1, by1) in keep_outs:
            if x < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y < by1 - 1e-6 and by0 < y1 - 1e-6:
                intruders.append(f"{name} in the halo of {bank}")
    check.expect(not intruders, "no cell inside a bank's halo", "; ".join(intruders[:5]))
    return [box for _, box in keep_outs]


def check_pins(check, target, settings, design, width, height, keep_outs):
    dbu = design["dbu"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    band_low = min((box[3] for box in keep_outs if box[1] < height / 2), default=0.0)
    band_high = max((box[1] for box in keep_outs if box[1] > height / 2), default=height)
    wrong_side, outside_band, wrong_layer = [], [], []
    top_limit = metal_index(target["top_signal_layer"])
    for name, pin in signals.items():
        if pin["placed"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = pin["placed"][0] / dbu, pin["placed"][1] / dbu
        edge = "right" if x >= width - 1.0 else "left" if x <= 1.0 else "top" if y >= height - 1.0 else "bottom" if y <= 1.0 else "inside"
        if edge != target["pin_edge"]:
            wrong_side.append(f"{name} on the {edge} edge")
        if not band_low <= y <= band_high:
            outside_band.append(f"{name} at y {y:.2f}")
        if any(metal_index(layer) < 0 or metal_index(layer) > top_limit for layer in pin["layers"]):
            wrong_layer.append(f"{name} on {','.join(sorted(pin['layers']))}")
    print(f"{len(signals)} signal pins, logic band from {band_low:.2f} to {band_high:.2f} um")
    check.expect(not wrong_side, f"every signal pin on the {target['pin_edge']} edge", "; ".join(wrong_side[:5]))
    check.expect(not outside_band, "every signal pin beside the logic band", "; ".join(outside_band[:5]))
    check.expect(not wrong_layer, f"signal pins on {target['top_signal_layer']} or below", "; ".join(wrong_layer[:5]))
    placed = [(pin["placed"][1], name) for name, pin in signals.items() if pin["placed"]]
    topmost = max(placed)[1] if placed else None
    check.expect(topmost == target["clock"], f"{target['clock']} is the topmost pin, nearest the channel crossing",
                 f"topmost is {topmost}")
    supply_layers = set().union(*(pin["layers"] for pin in supplies.values())) if supplies else set()
    check.expect(supplies and supply_layers == {target["supply_pin_layer"]},
                 f"supply pins on {target['supply_pin_layer']} alone", ",".join(sorted(supply_layers)))


def check_layers(check, target, settings):
    low, high = settings["signal_layers"].split("-")
    limit = metal_index(target["top_signal_layer"])
    check.expect(0 <= metal_index(low) <= metal_index(high) <= limit,
                 f"signal routing within Metal1 to {target['top_signal_layer']}", settings["signal_layers"])
    check.expect(metal_index(settings["top_signal_layer"]) <= limit, "top signal layer in the settings",
                 settings["top_signal_layer"])
    check.expect(settings["strap_layer"] == target["supply_pin_layer"], "supply straps and pins on the top layer of the lane",
                 settings["strap_layer"])
    check.expect(settings["pin_edge"] == target["pin_edge"] and 0 <= metal_index(settings["pin_layer"]) <= limit,
                 "pin edge and layer in the settings", f"{settings['pin_edge']} {settings['pin_layer']}")


def check_chains(check, target, design, macros):
    drivers = {}
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = macros.get(design["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
            loads.setdefault((inst, pin), net)

    flops = {name for name, component in design["components"].items() if FLOP.match(component["master"])}
    plain = {name for name in flops if "SCD" not in macros[design["components"][name]["master"]]["pins"]}
    check.expect(not plain, "every flop is a scan flop", f"{len(plain)} plain, such as {sorted(plain)[:3]}")

    on_chain = set()
    for scan_in, scan_out in target["chains"]:
        net = design["pins"].get(scan_out, {}).get("net")
        members, inversions, fault = [], 0, ""
        seen = set()
        while net is not None:
            if net in seen:
                fault = f"loop at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                fault = f"net {net} has no driver"
                break
            inst, pin = driver
            if inst == "PIN":
                if pin != scan_in:
                    fault = f"chain starts at port {pin}"
                break
            master_name = design["components"][inst]["master"]
            master = macros[master_name]
            if inst in flops:
                members.append(inst)
                net = loads.get((inst, "SCD"))
                continue
            inputs = [name for name, info in master["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if len(inputs) != 1:
                fault = f"chain passes {inst} ({master_name})"
                break
            if "inv" in master_name:
                inversions += 1
            net = loads.get((inst, inputs[0]))
        check.expect(not fault, f"chain {scan_in} to {scan_out} traced", fault)
        check.expect(inversions % 2 == 0, f"chain {scan_in} to {scan_out} keeps its polarity", f"{inversions} inversions")
        doubled = on_chain.intersection(members)
        check.expect(not doubled and len(set(members)) == len(members),
                     f"chain {scan_in} to {scan_out} passes each flop once")
        on_chain.update(members)
        print(f"chain {scan_in} to {scan_out}: {len(members)} flops")
    missing = flops - on_chain
    check.expect(len(target["chains"]) >= 1 and not missing, f"every flop on one of {len(target['chains'])} chain(s)",
                 f"{len(missing)} left off, such as {sorted(missing)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the flow's settings, by default the level's own")
    parser.add_argument("--pending", help="a pending file whose row under --key lists the --open checks as open")
    parser.add_argument("--key", help="the row's key in the pending file")
    parser.add_argument("--open", nargs="*", default=[], help="checks, by the start of their text, that the row covers")
    args = parser.parse_args()
    if args.open and not (args.pending and args.key):
        parser.error("--open needs --pending and --key")

    target = TARGETS[args.level]
    settings = read_settings(args.settings or target["settings"])
    macros, row_height = read_lef(LEFS)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    open_items = listed_items(args.pending, args.key, args.open) if args.open else ()
    check = Check(open_items)

    print("outline and utilization")
    width, height = check_outline(check, target, settings, design)
    check_utilization(check, target, design, macros, row_height)
    print("banks and keep-outs")
    keep_outs = check_banks(check, target, settings, design, macros, height)
    print("pins and layers")
    check_pins(check, target, settings, design, width, height, keep_outs)
    check_layers(check, target, settings)
    print("scan")
    check_chains(check, target, design, macros)

    opened = f", {check.opened} open" if check.opened else ""
    print(f"{check.passed} passed, {check.failed} failed{opened}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
