#!/usr/bin/env python3
# Spare cell check

import argparse
import os
import re
import sys

import layout_reader

KINDS = {
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv0": "sg13g2_inv_1",
    "inv1": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "a21o": "sg13g2_a21o_1",
    "buf": "sg13g2_buf_1",
    "flop": ("sg13g2_dfrbp_1", "sg13g2_sdfrbp_1"),
}
# A spare scan flop stands on its level's clock, reset and scan enable and in a scan chain. Its
# data input alone is tied, and its output may drive only the chain onwards.
SCAN_FLOP = "sg13g2_sdfrbp_1"
SCAN_FLOP_TIED = {"D"}
CHAIN_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")
DIODE_MASTERS = ("sg13g2_antennanp",)
TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_NAME = re.compile(r"^spare_(.+)_(" + "|".join(KINDS) + r")$")
LIBERTY = os.path.join(layout_reader.PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")

HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
           "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def statements(path):
    """Each statement as (line number, words), with section headers and ends as their own statements."""
    words = []
    start = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if start is None:
                    start = number
                words.append(word)
                if word == ";" or words in (["PROPERTYDEFINITIONS"], ["END", "DESIGN"]):
                    yield start, words
                    words = []
                    start = None
                elif len(words) == 2 and words[0] == "END" and words[1] in SECTIONS:
                    yield start, words
                    words = []
                    start = None
    if words:
        raise ParseError(f"line {start}: statement without its closing ';'")


def parse_component(number, words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ParseError(f"line {number}: cannot read component '{' '.join(words[:6])}'")
    name = layout_reader.unescape(words[1])
    master = words[2]
    placed = None
    index = 3
    while index < len(words) - 1:
        word = words[index]
        if word != "+":
            raise ParseError(f"line {number}: unexpected '{word}' in component {name}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    raise ValueError
                placed = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
            except (IndexError, ValueError):
                raise ParseError(f"line {number}: cannot read the place of component {name}")
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key == "HALO":
            index += 6 if words[index + 2] != "SOFT" else 7
        elif key == "PROPERTY":
            index += 4
        else:
            raise ParseError(f"line {number}: unknown attribute '+ {key}' in component {name}")
    return name, master, placed


def parse_net(number, words):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise ParseError(f"line {number}: cannot read net '{' '.join(words[:6])}'")
    name = layout_reader.unescape(words[1])
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        inside = words[index + 1:close]
        if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            inside = inside[:2]
        if len(inside) != 2:
            raise ParseError(f"line {number}: cannot read a terminal of net {name}")
        terminals.append((layout_reader.unescape(inside[0]), inside[1]))
        index = close + 1
    if index < len(words) and words[index] not in ("+", ";"):
        raise ParseError(f"line {number}: unexpected '{words[index]}' in net {name}")
    return name, terminals


def read_layout(path):
    """Components and nets of a DEF, refusing any statement that cannot be read."""
    components = {}
    nets = {}
    units = None
    section = None
    for number, words in statements(path):
        head = words[0]
        if section is None:
            if head in SECTIONS:
                section = head
            elif head == "END" and words[1:2] == ["DESIGN"]:
                break
            elif head == "UNITS":
                try:
                    units = float(words[3])
                except (IndexError, ValueError):
                    raise ParseError(f"line {number}: cannot read the units")
            elif head not in HEADERS:
                raise ParseError(f"line {number}: unknown statement '{' '.join(words[:4])}'")
            continue
        if head == "END":
            if words[1:2] != [section]:
                raise ParseError(f"line {number}: section {section} ends with '{' '.join(words)}'")
            section = None
            continue
        if section == "COMPONENTS":
            name, master, placed = parse_component(number, words)
            components[name] = (master, placed)
        elif section == "NETS":
            name, terminals = parse_net(number, words)
            nets[name] = terminals
        elif head != "-" and section != "PROPERTYDEFINITIONS":
            raise ParseError(f"line {number}: cannot read '{' '.join(words[:4])}' in section {section}")
    if section is not None:
        raise ParseError(f"the DEF ends inside section {section}")
    if units is None:
        raise ParseError("the DEF gives no units")
    return components, nets, units


def flop_masters(path):
    with open(path) as stream:
        text = stream.read()
    masters = set()
    cells = re.split(r"\n\s*cell\s*\(", text)
    for cell in cells[1:]:
        name = cell.split(")", 1)[0].strip().strip('"')
        if re.search(r"\n\s*ff\s*\(", cell):
            masters.add(name)
    return masters


def centre(master, placed, units):
    width, height = master["size"]
    if placed[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return placed[0] / units + width / 2, placed[1] / units + height / 2


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a routed level.")
    parser.add_argument("def_file")
    parser.add_argument("--bound", type=float, required=True, help="largest distance from a register to a group, um")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--used", help="file naming the spare cells that a metal change has taken, one a line")
    args = parser.parse_args()

    print(f"check_spares: {args.def_file}, registers within {args.bound:g} um of a group")
    try:
        library = layout_reader.read_lef(layout_reader.CELL_LEFS[:1])
        flops = flop_masters(args.liberty)
        components, nets, units = read_layout(args.def_file)
    except (ParseError, layout_reader.LayoutError, OSError) as error:
        print(f"FAIL parse: {error}")
        return 1
    if not flops:
        print(f"FAIL liberty: no flip-flop cell in {args.liberty}")
        return 1
    print(f"read {len(components)} components and {len(nets)} nets")
    used = set()
    if args.used:
        try:
            with open(args.used) as stream:
                used = {line.split("#")[0].strip() for line in stream} - {""}
        except OSError as error:
            print(f"FAIL used: {error}")
            return 1
        print(f"{len(used)} spare cells listed as used in {args.used}")

    # Index the nets by pin
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    failures = 0
    checks = 0

    def report(passed, text):
        nonlocal failures, checks
        checks += 1
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    # Gather the groups
    groups = {}
    for name, (master, placed) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            report(False, f"{name}: not named as the cell of a spare group")
            continue
        group, kind = match.groups()
        groups.setdefault(group, {})[kind] = name
        allowed = KINDS[kind] if isinstance(KINDS[kind], tuple) else (KINDS[kind],)
        if master not in allowed:
            report(False, f"{name}: master {master}, not {' or '.join(allowed)}")
    if not groups:
        print("FAIL spares: no spare cells found")
        return 1
    print(f"found {len(groups)} spare groups, {sum(len(cells) for cells in groups.values())} cells")

    def drivers(net):
        """Terminals of a net that are not known signal inputs, ports among them."""
        found = []
        for inst, pin in nets[net]:
            master = library.macros.get(components.get(inst, ("", None))[0]) if inst != "PIN" else None
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction != "INPUT":
                found.append((inst, pin))
        return found

    def terminal(inst, pin):
        return f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"

    def is_tie(net):
        sources = drivers(net)
        return len(sources) == 1 and sources[0][0] != "PIN" and \
            TIE_MASTERS.get(components.get(sources[0][0], ("", None))[0]) == sources[0][1]

    def check_used(name, master):
        """A used cell has no input left on a tie and drives at least one load."""
        problems = []
        loaded = False
        for pin, entry in sorted(master["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if entry["direction"] == "INPUT":
                if net is None:
                    problems.append(f"input {pin} unconnected")
                elif is_tie(net):
                    problems.append(f"input {pin} still on the tie net {net}")
            elif entry["direction"] == "OUTPUT" and net is not None:
                loaded |= any((inst, other) != (name, pin) for inst, other in nets[net])
        if not loaded:
            problems.append("no output drives a load")
        report(not problems, f"{name}: " + ("; ".join(problems) if problems else "used, every input off the ties, "
                                             "output loaded"))

    def chain_loads(net, driver):
        """Loads of a net that are not on the scan chain, followed through buffers, inverters and
        delay cells, which repair may put on the chain."""
        off = []
        seen = set()
        pending = [(net, driver)]
        while pending:
            current, source = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, other in nets[current]:
                # A hardened block's scan input carries the chain on inside the block, and an antenna
                # diode beside it is no load
                if (inst, other) == source or inst == "PIN" or other in ("SCD", "scan_in"):
                    continue
                load_master = components.get(inst, ("", None))[0]
                if load_master in DIODE_MASTERS:
                    continue
                if other == "A" and CHAIN_CELLS.match(load_master):
                    pin = "Y" if "_inv" in load_master else "X"
                    output = net_of.get((inst, pin))
                    if output is not None:
                        pending.append((output, (inst, pin)))
                        continue
                off.append((inst, other))
        return off

    def check_scan_flop(name, master):
        """A spare scan flop has its data input on the tie, its other inputs off the ties, and
        drives nothing but the chain."""
        problems = []
        for pin, entry in sorted(master["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if entry["direction"] == "INPUT":
                if net is None:
                    problems.append(f"input {pin} unconnected")
                elif pin in SCAN_FLOP_TIED and not is_tie(net):
                    problems.append(f"input {pin} on {net}, not on a tie")
                elif pin not in SCAN_FLOP_TIED and is_tie(net):
                    problems.append(f"input {pin} on the tie net {net}")
            elif entry["direction"] == "OUTPUT" and net is not None:
                for inst, other in chain_loads(net, (name, pin)):
                    problems.append(f"output {pin} on {net} loads {terminal(inst, other)}, off the scan chain")
        chained = any(net_of.get((name, pin)) for pin in ("SCD",))
        if not chained:
            problems.append("not on a scan chain")
        report(not problems, f"{name}: " + ("; ".join(problems) if problems else
                                             "scan flop, data input tied, clock, reset and scan enable on nets, "
                                             "output drives the chain alone"))

    for name in sorted(used - set(components)):
        report(False, f"{name}: listed as used but not in the layout")

    # Check each cell's inputs and outputs
    for group in sorted(groups, key=lambda name: (len(name), name)):
        cells = groups[group]
        missing = [kind for kind in KINDS if kind not in cells]
        report(not missing, f"group {group}: " + (f"lacks {', '.join(missing)}" if missing else "every kind present"))
        for kind, name in sorted(cells.items()):
            master_name, placed = components[name]
            master = library.macros.get(master_name)
            if master is None:
                report(False, f"{name}: master {master_name} not in the cell library")
                continue
            if name in used:
                check_used(name, master)
                continue
            if master_name == SCAN_FLOP:
                check_scan_flop(name, master)
                continue
            problems = []
            inputs = []
            outputs = []
            for pin, entry in sorted(master["pins"].items()):
                if entry["use"] in ("POWER", "GROUND"):
                    continue
                if entry["direction"] == "INPUT":
                    inputs.append(pin)
                    net = net_of.get((name, pin))
                    if net is None:
                        problems.append(f"input {pin} unconnected")
                        continue
                    sources = drivers(net)
                    ties = [(inst, other) for inst, other in sources
                            if inst != "PIN" and TIE_MASTERS.get(components.get(inst, ("", None))[0]) == other]
                    if len(sources) != 1 or len(ties) != 1:
                        named = ", ".join(terminal(*source) for source in sources) or "nothing"
                        problems.append(f"input {pin} on {net}, driven by {named}")
                elif entry["direction"] == "OUTPUT":
                    if kind == "tielo":
                        continue
                    outputs.append(pin)
                    net = net_of.get((name, pin))
                    if net is not None:
                        loads = [terminal(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
                        if loads:
                            problems.append(f"output {pin} on {net} loads {', '.join(loads[:3])}")
            if problems:
                report(False, f"{name}: {'; '.join(problems)}")
            elif kind == "tielo":
                net = net_of.get((name, "L_LO"))
                loads = len(nets[net]) - 1 if net else 0
                report(loads > 0, f"{name}: drives {loads} inputs on {net}")
            else:
                tied = f"inputs {' '.join(inputs)} tied" if inputs else "no inputs"
                report(True, f"{name}: {tied}, outputs {' '.join(outputs) or 'none'} unloaded")

    # Find the centre of each group's bounding box
    points = {}
    for group, cells in groups.items():
        xs = []
        ys = []
        for name in cells.values():
            master_name, placed = components[name]
            master = library.macros.get(master_name)
            if master is None or placed is None:
                continue
            x, y = centre(master, placed, units)
            width, height = master["size"]
            if placed[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            xs += [x - width / 2, x + width / 2]
            ys += [y - height / 2, y + height / 2]
        if not xs:
            report(False, f"group {group}: no placed cell")
            continue
        points[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if not points:
        print(f"spares: {checks} checks, {failures + 1} failed")
        print("FAIL spares: no group is placed")
        return 1

    # Measure each register's distance to the nearest group
    registers = 0
    farthest = (0.0, None, None)
    for name, (master_name, placed) in components.items():
        if master_name not in flops:
            continue
        registers += 1
        master = library.macros.get(master_name)
        if master is None or placed is None:
            report(False, f"register {name}: not placed")
            continue
        x, y = centre(master, placed, units)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in points.items())
        if distance > args.bound:
            report(False, f"register {name} at ({x:.1f}, {y:.1f}) um: {distance:.1f} um from group {group}")
        if distance > farthest[0]:
            farthest = (distance, name, group)
    if registers == 0:
        report(False, "registers: none found")
    else:
        distance, name, group = farthest
        report(distance <= args.bound,
               f"registers: {registers}, farthest {name} at {distance:.1f} um from group {group}, bound {args.bound:g} um")

    print(f"spares: {checks} checks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
