#!/usr/bin/env python3
# Pad ring case with one pad moved

import argparse
import os
import sys

import bondout
import compare_padring
import layout_reader

HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def net_statement(words, kept):
    """A net with only the terminals on kept instances and on every instance (*), without its wiring."""
    terminals = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        instance = words[index + 1]
        if instance == "*" or layout_reader.unescape(instance) in kept:
            terminals.append(" ".join(words[index:index + 4]))
        index += 4
    if not terminals:
        return None
    use = [f"+ USE {words[position + 1]}" for position, word in enumerate(words[:-1])
           if word == "USE" and words[position - 1] == "+"]
    return " ".join(["-", words[1], *terminals, *use[:1], ";"])


def main():
    parser = argparse.ArgumentParser(description="Cut the die and pad ring out of a chip DEF and move one pad.")
    parser.add_argument("chip_def")
    parser.add_argument("--pad", required=True, help="the pad cell to move, with its bond pad")
    parser.add_argument("--offset", nargs=2, type=float, required=True, metavar=("X", "Y"), help="in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sort the statements
    print(f"reading {args.chip_def}")
    header = []
    components = []
    nets = {"NETS": [], "SPECIALNETS": []}
    units = None
    for section, words in layout_reader.def_statements(args.chip_def):
        if section is None:
            if words[0] in HEADER_STATEMENTS:
                header.append(" ".join(words))
            if words[0] == "UNITS":
                units = float(words[3])
        elif section == "COMPONENTS" and words[0] == "-":
            if compare_padring.RING_MASTER.match(words[2]) or words[2] == bondout.BOND_PAD_MASTER:
                components.append(words)
        elif section in nets and words[0] == "-":
            nets[section].append(words)
    if units is None:
        print("padring case FAIL: the DEF has no UNITS statement")
        return 1

    # Move the pad cell and its bond pad
    moved = {args.pad, f"IO_BOND_{args.pad}"}
    found = set()
    for words in components:
        name = layout_reader.unescape(words[1])
        if name not in moved:
            continue
        position = words.index("(")
        words[position + 1] = str(round(float(words[position + 1]) + args.offset[0] * units))
        words[position + 2] = str(round(float(words[position + 2]) + args.offset[1] * units))
        found.add(name)
        print(f"moved {name} by ({args.offset[0]:g}, {args.offset[1]:g}) um")
    if found != moved:
        print(f"padring case FAIL: {', '.join(sorted(moved - found))} not found")
        return 1

    # Write the case
    kept = {layout_reader.unescape(words[1]) for words in components}
    lines = [f"# Made by scripts/padring_case.py (make padring-case) from {args.chip_def}, keeping its die, "
             f"pad ring, bond pads and their net terminals, with {args.pad} and its bond pad moved by "
             f"({args.offset[0]:g}, {args.offset[1]:g}) um.", *header]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + " ".join(words) for words in components]
    lines.append("END COMPONENTS")
    for section in ("SPECIALNETS", "NETS"):
        statements = [net_statement(words, kept) for words in nets[section]]
        statements = [statement for statement in statements if statement]
        lines.append(f"{section} {len(statements)} ;")
        lines += ["    " + statement for statement in statements]
        lines.append(f"END {section}")
    lines.append("END DESIGN")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {len(components)} components to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
