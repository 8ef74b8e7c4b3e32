#!/usr/bin/env python3
# Bond-out to the 72-pin QFN

import argparse
import itertools
import math
import os
import re
import sys
import textwrap

import layout_reader

PAD_PREFIX = "sg13g2_IOPad"
BOND_PAD_MASTER = "bondpad_70x70"
PAD_COUNT = 66

# Package outline in mm
PINS = 72
BODY = 10.0
PITCH = 0.5
LEAD_LENGTH = 0.4
EXPOSED_PAD = 6.0

# Sides in the order of the pin numbers, seen from the top
# Each side has its normal axis (0 for x, 1 for y), its outward sign and the sign of the
# counting direction along the other axis.
SIDES = (
    ("left", 0, -1, -1),
    ("bottom", 1, -1, 1),
    ("right", 0, 1, 1),
    ("top", 1, 1, -1),
)


class BondoutError(Exception):
    pass


def box_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def outer_edge(box, normal, outward):
    return box[2 + normal] if outward > 0 else box[normal]


def inner_edge(box, normal, outward):
    return box[normal] if outward > 0 else box[2 + normal]


def nearest_side(box, die):
    """The die side nearest to a box, or None where two sides are equally near."""
    distances = sorted((outward * (die[2 + normal if outward > 0 else normal] - outer_edge(box, normal, outward)), name)
                       for name, normal, outward, _ in SIDES)
    if math.isclose(distances[0][0], distances[1][0], abs_tol=1e-6):
        return None
    return distances[0][1]


def terminal_nets(design):
    nets = {}
    for kind in (design.nets, design.special_nets):
        for net_name, net in kind.items():
            for instance, pin in net["terminals"]:
                nets.setdefault((instance, pin), net_name)
    return nets


def pad_name(instance, master, nets):
    """The signal on the pad pin, or for a supply pad the net on its own supply pin."""
    if (instance, "pad") in nets:
        return nets[(instance, "pad")]
    supply_pin = master[len(PAD_PREFIX):].lower()
    for key in ((instance, supply_pin), ("*", supply_pin)):
        if key in nets:
            return nets[key]
    raise BondoutError(f"pad cell {instance} ({master}) has no net on its pad pin or on a supply pin {supply_pin}")


def read_pads(def_path, expected):
    library = layout_reader.read_lef([layout_reader.CELL_LEFS[1], layout_reader.CELL_LEFS[2]])
    print(f"reading {def_path}")
    design = layout_reader.read_def(def_path)
    if design.die is None:
        raise BondoutError("the DEF has no DIEAREA")
    die = tuple(value / design.dbu for value in design.die)
    print(f"die ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) um")

    # Collect pad cells and bond pads
    nets = terminal_nets(design)
    pads = []
    bond_pads = []
    for instance in sorted(design.components):
        master = design.components[instance]["master"]
        if master.startswith(PAD_PREFIX):
            box = layout_reader.component_box(design, library, instance)
            side = nearest_side(box, die)
            if side is None:
                raise BondoutError(f"pad cell {instance} is equally near two die sides")
            pads.append({"instance": instance, "master": master, "box": box, "side": side,
                         "name": pad_name(instance, master, nets)})
        elif master == BOND_PAD_MASTER:
            bond_pads.append({"instance": instance, "box": layout_reader.component_box(design, library, instance),
                              "net": nets.get((instance, "pad")), "owner": None})
    print(f"found {len(pads)} pad cells and {len(bond_pads)} bond pads ({BOND_PAD_MASTER})")
    if len(pads) != expected:
        raise BondoutError(f"found {len(pads)} pad cells ({PAD_PREFIX}*), expected {expected}")

    # Find the side of every bond pad, between a row of pad cells and the die edge
    strips = {}
    for name, normal, outward, _ in SIDES:
        row = [pad["box"] for pad in pads if pad["side"] == name]
        if row:
            edge = die[2 + normal] if outward > 0 else die[normal]
            ring = max(outward * outer_edge(box, normal, outward) for box in row)
            strips[name] = (normal, outward, edge, ring)
    for bond_pad in bond_pads:
        box = bond_pad["box"]
        bond_pad["sides"] = [name for name, (normal, outward, edge, ring) in strips.items()
                             if outward * inner_edge(box, normal, outward) >= ring - 1e-6
                             and outward * outer_edge(box, normal, outward) <= outward * edge + 1e-6
                             and die[1 - normal] <= box[1 - normal] and box[3 - normal] <= die[3 - normal]]
        if not bond_pad["sides"]:
            centre = box_centre(box)
            raise BondoutError(f"bond pad {bond_pad['instance']} at ({centre[0]:.1f}, {centre[1]:.1f}) um "
                               f"lies off every side (not between a row of pad cells and the die edge)")

    # Match each pad cell to the bond pad outside it
    for pad in pads:
        _, normal, outward, _ = next(side for side in SIDES if side[0] == pad["side"])
        lateral = 1 - normal
        candidates = []
        for bond_pad in bond_pads:
            centre = box_centre(bond_pad["box"])
            if pad["side"] in bond_pad["sides"] and pad["box"][lateral] <= centre[lateral] <= pad["box"][2 + lateral]:
                gap = outward * (inner_edge(bond_pad["box"], normal, outward) - outer_edge(pad["box"], normal, outward))
                candidates.append((gap, bond_pad["instance"], bond_pad))
        if not candidates:
            raise BondoutError(f"pad cell {pad['instance']} ({pad['name']}) on the {pad['side']} side has no bond pad")
        bond_pad = min(candidates, key=lambda candidate: candidate[:2])[2]
        if bond_pad["owner"] is not None:
            raise BondoutError(f"bond pad {bond_pad['instance']} lies outside both {bond_pad['owner']} "
                               f"and {pad['instance']}")
        if bond_pad["net"] is not None and bond_pad["net"] != pad["name"]:
            raise BondoutError(f"bond pad {bond_pad['instance']} is on net {bond_pad['net']}, but its pad cell "
                               f"{pad['instance']} is on {pad['name']}")
        bond_pad["owner"] = pad["instance"]
        pad["bond_pad"] = bond_pad["instance"]
        pad["centre"] = box_centre(bond_pad["box"])
    spare = [bond_pad["instance"] for bond_pad in bond_pads if bond_pad["owner"] is None]
    if spare:
        raise BondoutError(f"{len(spare)} bond pads belong to no pad cell, first {spare[0]}")
    print("matched every pad cell to its bond pad")
    return die, pads


def check_outline(die):
    width = (die[2] - die[0]) / 1000
    height = (die[3] - die[1]) / 1000
    tip = BODY / 2 - LEAD_LENGTH
    if max(width, height) > EXPOSED_PAD:
        raise BondoutError(f"the {width:.3f} x {height:.3f} mm die does not fit on the {EXPOSED_PAD:.2f} mm exposed pad")
    if EXPOSED_PAD / 2 >= tip:
        raise BondoutError(f"the exposed pad reaches the lead tips at {tip:.2f} mm")
    if PINS % 4:
        raise BondoutError(f"{PINS} pins do not split evenly over four sides")
    return tip


def wire(pad_position, lead, tip, normal, outward):
    """Length in mm and angle in degrees from a bond pad centre, in mm from the package centre, to a lead tip."""
    depth = tip - outward * pad_position[normal]
    if depth <= 0:
        raise BondoutError("a bond pad lies beyond the lead tips")
    across = lead - pad_position[1 - normal]
    return math.hypot(depth, across), math.degrees(math.atan2(abs(across), depth))


def assign_side(pads, leads, tip, normal, outward):
    """Keep the pad order and choose the leads with the smallest worst angle, then worst length,
    then sum of squared angles."""
    wires = [[wire(pad["position"], lead, tip, normal, outward) for lead in leads] for pad in pads]
    best = None
    for chosen in itertools.combinations(range(len(leads)), len(pads)):
        lengths = [wires[index][lead][0] for index, lead in enumerate(chosen)]
        angles = [wires[index][lead][1] for index, lead in enumerate(chosen)]
        # Round the measures so that mirror-image choices tie and the lower pin numbers win.
        key = (round(max(angles), 6), round(max(lengths), 6), round(sum(angle * angle for angle in angles), 6), chosen)
        if best is None or key < best:
            best = key
    return best[3], wires


def assign(die, pads, tip):
    per_side = PINS // 4
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    rows = []
    for side_index, (name, normal, outward, count) in enumerate(SIDES):
        lateral = 1 - normal
        side_pads = [pad for pad in pads if pad["side"] == name]
        for pad in side_pads:
            pad["position"] = tuple((pad["centre"][axis] - centre[axis]) / 1000 for axis in (0, 1))
        side_pads.sort(key=lambda pad: count * pad["position"][lateral])
        if len(side_pads) > per_side:
            raise BondoutError(f"{len(side_pads)} pads on the {name} side, more than its {per_side} leads")
        leads = [count * (index - (per_side - 1) / 2) * PITCH for index in range(per_side)]
        chosen, wires = assign_side(side_pads, leads, tip, normal, outward)
        by_lead = {lead: index for index, lead in enumerate(chosen)}
        first = side_index * per_side + 1
        for lead in range(per_side):
            pin = first + lead
            if lead not in by_lead:
                rows.append({"pin": pin, "side": name, "pad": None})
                continue
            pad = side_pads[by_lead[lead]]
            length, angle = wires[by_lead[lead]][lead]
            rows.append({"pin": pin, "side": name, "pad": pad, "length": length, "angle": angle})
        unused = ", ".join(str(first + lead) for lead in range(per_side) if lead not in by_lead) or "none"
        side_rows = [row for row in rows if row["side"] == name and row["pad"]]
        print(f"{name}: {len(side_pads)} pads on pins {first} to {first + per_side - 1}, no connect on {unused}, "
              f"longest {max(row['length'] for row in side_rows):.3f} mm, "
              f"steepest {max(row['angle'] for row in side_rows):.1f} deg")
    return rows


def format_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


def wire_note(row):
    return f"pin {row['pin']} ({row['pad']['name']})"


def read_beside(path):
    """Each pin's pad, wire and angle from the table of another bond-out document."""
    if not os.path.exists(path):
        raise BondoutError(f"missing {path}")
    pins = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+``(\S+)``\s+``\S+``\s+[\d,.]+, [\d,.]+\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if match:
            pins[int(match.group(1))] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif re.match(r"^(\d+)\s+no connect\s*$", line):
            pins[int(line.split()[0])] = None
    if len(pins) != PINS:
        raise BondoutError(f"{path}: read {len(pins)} pins, expected {PINS}")
    return pins


def write_document(path, def_path, die, rows, tip, longest, steepest, title="Bond-out", beside=None,
                   beside_name="", command="make bondout"):
    width = die[2] - die[0]
    height = die[3] - die[1]
    per_side = PINS // 4
    bonded = sum(1 for row in rows if row["pad"])
    outline = format_table(["Dimension", "Value"], [
        ["Body", f"{BODY:.2f} x {BODY:.2f} mm"],
        ["Leads", f"{per_side} a side at {PITCH:.2f} mm pitch, centred on each side"],
        ["Lead length", f"{LEAD_LENGTH:.2f} mm"],
        ["Lead inner tips", f"{tip:.2f} mm from the package centre"],
        ["Exposed pad", f"{EXPOSED_PAD:.2f} x {EXPOSED_PAD:.2f} mm"],
        ["Die", f"{width:,.2f} x {height:,.2f} um, centred on the exposed pad"],
    ])
    lines = []
    for row in rows:
        pad = row["pad"]
        other = beside.get(row["pin"]) if beside else None
        extra = [f"{other[1]:.3f}", f"{other[2]:.1f}"] if other else ["", ""]
        if pad is None:
            lines.append([str(row["pin"]), "no connect", "", "", "", ""] + (extra if beside else []))
            continue
        lines.append([str(row["pin"]), f"``{pad['name']}``", f"``{pad['master']}``",
                      f"{pad['centre'][0]:,.1f}, {pad['centre'][1]:,.1f}",
                      f"{row['length']:.3f}", f"{row['angle']:.1f}"] + (extra if beside else []))
    headings = ["Pin", "Pad", "Pad cell", "Bond pad centre (um)", "Wire (mm)", "Angle (deg)"]
    if beside:
        name = beside_name[:1].upper() + beside_name[1:]
        headings += [f"{name} wire (mm)", f"{name} angle (deg)"]
    table = format_table(headings, lines)
    if longest is steepest:
        extremes = (f"The longest and steepest wire is {wire_note(longest)}, {longest['length']:.3f} mm long "
                    f"at {longest['angle']:.1f} degrees from the normal.")
    else:
        extremes = (f"The longest wire is {wire_note(longest)} at {longest['length']:.3f} mm, and the steepest is "
                    f"{wire_note(steepest)} at {steepest['angle']:.1f} degrees from the normal.")
    comparison = []
    if beside:
        changed = [row["pin"] for row in rows if row["pad"] and beside.get(row["pin"])
                   and beside[row["pin"]][0] != row["pad"]["name"]]
        if changed:
            raise BondoutError(f"pins {changed} carry other pads than in {beside_name}")
        comparison = [paragraph(f"The last two columns give each wire of {beside_name} on the same pin, which "
                                "carries the same pad there."), ""]
    text = [
        f".. Generated by scripts/bondout.py from {def_path}. Do not edit by hand, run {command} instead.",
        "",
        title,
        "=" * len(title),
        "",
        paragraph(f"Bankswallow-PPMRX is packaged in a {PINS}-pin QFN. Its {bonded} pads are bonded to "
                  f"{bonded} of the package pins, and the other {PINS - bonded} pins are not connected. The die "
                  "is attached face up at the centre of the exposed pad, and each die side is bonded to the "
                  "package side that it faces. Pin 1 is the top lead of the left side, next to the index "
                  "corner, and the pin numbers increase counter-clockwise as seen from the top:"),
        "",
        f"* left side, top to bottom (pins 1 to {per_side})",
        f"* bottom side, left to right (pins {per_side + 1} to {2 * per_side})",
        f"* right side, bottom to top (pins {2 * per_side + 1} to {3 * per_side})",
        f"* top side, right to left (pins {3 * per_side + 1} to {PINS})",
        "",
        paragraph("The table is computed for the following outline. If you choose another lead frame, you "
                  "must regenerate the table with that frame's dimensions."),
        "",
        *outline,
        "",
        paragraph("Each wire runs from the bond pad centre to the centre of its lead's inner tip. Its length is "
                  "measured in the plane, and its angle is taken from the normal of the package side. The pads "
                  "keep their order along each side. The unconnected pins are placed where they give the "
                  "smallest worst angle on that side, then the shortest longest wire, then the smallest sum of "
                  "squared angles."),
        "",
        *comparison,
        *table,
        "",
        paragraph(f"{extremes} You must check the wires against the length and angle limits of the assembly "
                  "house before the package drawing is released."),
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Assign the pads to the QFN pins and write the bond-out table.")
    parser.add_argument("chip_def")
    parser.add_argument("--out", required=True, help="the reStructuredText table to write")
    parser.add_argument("--pads", type=int, default=PAD_COUNT, help="the number of pad cells expected")
    parser.add_argument("--title", default="Bond-out", help="the document's title")
    parser.add_argument("--beside", help="another product's bond-out document, whose wires are listed beside")
    parser.add_argument("--beside-name", default="the other product", help="that product's name in the table")
    parser.add_argument("--command", default="make bondout", help="the command that writes the document")
    args = parser.parse_args()

    try:
        die, pads = read_pads(args.chip_def, args.pads)
        tip = check_outline(die)
        print(f"package: {PINS}-pin QFN, {BODY:.2f} x {BODY:.2f} mm body, {PITCH:.2f} mm pitch, lead tips at "
              f"{tip:.2f} mm from the centre, {EXPOSED_PAD:.2f} mm exposed pad, pin 1 at the top of the left side, "
              f"counted counter-clockwise from the top")
        rows = assign(die, pads, tip)
    except (BondoutError, layout_reader.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"bondout FAIL: {error}")
        return 1

    # Print the table
    for row in rows:
        pad = row["pad"]
        if pad is None:
            print(f"  {row['pin']:3d}  no connect")
            continue
        print(f"  {row['pin']:3d}  {pad['name']:14s} {pad['master']:21s} "
              f"({pad['centre'][0]:8.1f}, {pad['centre'][1]:8.1f}) um  {row['length']:6.3f} mm  {row['angle']:5.1f} deg")
    bonded = [row for row in rows if row["pad"]]
    longest = max(bonded, key=lambda row: (row["length"], -row["pin"]))
    steepest = max(bonded, key=lambda row: (row["angle"], -row["pin"]))
    print(f"longest wire: {wire_note(longest)}, {longest['length']:.3f} mm")
    print(f"steepest wire: {wire_note(steepest)}, {steepest['angle']:.1f} deg from the side's normal")

    try:
        beside = read_beside(args.beside) if args.beside else None
        write_document(args.out, args.chip_def, die, rows, tip, longest, steepest, args.title, beside,
                       args.beside_name, args.command)
    except BondoutError as error:
        print(f"bondout FAIL: {error}")
        return 1
    print(f"bondout PASS: {len(bonded)} pads on {PINS} pins, {PINS - len(bonded)} no connect, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"bondout FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
