#!/usr/bin/env python3
# Front-end keep-out check

import argparse
import sys

import layout_reader

KEEPOUT_UM = 30.0
KEEPOUT_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
FRONTEND = "u_fe"
FRONTEND_LEF = "views/photon_fe/photon_fe.lef"
REPORT_LIMIT = 8


def gap(box, other):
    """Distance between two boxes along the worse axis, 0 where they overlap or touch."""
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return max(dx, dy)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def own_net(net, frontend_pins):
    for instance, pin in net["terminals"]:
        if instance == FRONTEND or (instance == "*" and pin in frontend_pins):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="No core cell or core wire within the front end's keep-out.")
    parser.add_argument("chip_def")
    parser.add_argument("--lef", action="append", default=[], help="the LEF of a hardened block")
    args = parser.parse_args()

    try:
        library = layout_reader.read_lef([layout_reader.TECH_LEF] + layout_reader.CELL_LEFS + [FRONTEND_LEF] + args.lef)
        print(f"reading {args.chip_def}")
        design = layout_reader.read_def(args.chip_def, routing=True)
        if FRONTEND not in design.components:
            raise layout_reader.LayoutError(f"no instance {FRONTEND}")
        macro = layout_reader.component_box(design, library, FRONTEND)
    except (layout_reader.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"keep-out FAIL: cannot read the layout: {error}")
        return 1

    ring = (macro[0] - KEEPOUT_UM, macro[1] - KEEPOUT_UM, macro[2] + KEEPOUT_UM, macro[3] + KEEPOUT_UM)
    print(f"{FRONTEND} at ({macro[0]:.2f}, {macro[1]:.2f}) to ({macro[2]:.2f}, {macro[3]:.2f}) um, "
          f"keep-out to ({ring[0]:.2f}, {ring[1]:.2f}) and ({ring[2]:.2f}, {ring[3]:.2f})")

    # Look for core cells and macros
    intruders = []
    nearest_cell = None
    for name, component in design.components.items():
        master = library.macros.get(component["master"])
        if name == FRONTEND or master is None or master["class"] not in ("CORE", "BLOCK"):
            continue
        if component["placed"] is None:
            continue
        box = layout_reader.component_box(design, library, name)
        distance = gap(macro, box)
        if nearest_cell is None or distance < nearest_cell[0]:
            nearest_cell = (distance, name)
        if overlaps(ring, box):
            intruders.append((distance, name, component["master"]))
    unknown = sorted({component["master"] for component in design.components.values()
                      if component["master"] not in library.macros})
    if unknown:
        print(f"keep-out FAIL: no LEF for {', '.join(unknown)}")
        return 1
    for distance, name, master in sorted(intruders)[:REPORT_LIMIT]:
        print(f"  cell {name} ({master}) {distance:.2f} um from {FRONTEND}")
    if nearest_cell:
        print(f"cells: {len(intruders)} inside, nearest {nearest_cell[1]} at {nearest_cell[0]:.2f} um")

    # Look for wires and vias of other nets on Metal1 to Metal5
    frontend_pins = set(library.macros[design.components[FRONTEND]["master"]]["pins"])
    crossings = []
    nearest_wire = None
    routed = {"signal": 0, "special": 0}
    for kind, nets in (("signal", design.nets), ("special", design.special_nets)):
        for net_name, net in nets.items():
            if not net["wires"] and not net["vias"]:
                continue
            routed[kind] += 1
            if own_net(net, frontend_pins):
                continue
            try:
                rects = layout_reader.wire_rects(design, library, net)
            except layout_reader.LayoutError as error:
                print(f"keep-out FAIL: cannot read the wiring of {net_name}: {error}")
                return 1
            for layer, box in rects:
                if layer not in KEEPOUT_LAYERS:
                    continue
                distance = gap(macro, box)
                if nearest_wire is None or distance < nearest_wire[0]:
                    nearest_wire = (distance, net_name, layer)
                if overlaps(ring, box):
                    crossings.append((distance, kind, net_name, layer, box))
    for distance, kind, net_name, layer, box in sorted(crossings)[:REPORT_LIMIT]:
        print(f"  {kind} net {net_name} on {layer} at ({box[0]:.2f}, {box[1]:.2f}), {distance:.2f} um from {FRONTEND}")
    print(f"wires: {routed['signal']} signal and {routed['special']} special nets carry wiring")
    if nearest_wire:
        print(f"wires: {len(crossings)} shapes of other nets inside, nearest {nearest_wire[1]} on {nearest_wire[2]} "
              f"at {nearest_wire[0]:.2f} um")
    unrouted = "" if routed["signal"] else ", signal nets not routed yet"

    failed = bool(intruders or crossings)
    verdict = "FAIL" if failed else "PASS"
    print(f"keep-out {verdict}: {len(intruders)} cells and {len(crossings)} wire shapes of other nets within "
          f"{KEEPOUT_UM:.0f} um of {FRONTEND}{unrouted}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"keep-out FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
