#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts of one macro.

  compare_abstract.py REFERENCE.lef CANDIDATE.lef

Compares the macros' SIZE and every pin's layers and rectangles, and exits 1 on any difference.
"""

import re
import sys


def abstract(path):
    text = open(path).read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if size is None:
        raise SystemExit(f"compare_abstract: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise SystemExit(f"compare_abstract: no PIN in {path}")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    size_a, pins_a = abstract(sys.argv[1])
    size_b, pins_b = abstract(sys.argv[2])
    faults = 0
    if size_a != size_b:
        print(f"FAIL  outline {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
        faults += 1
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            print(f"FAIL  pin {name} differs")
            faults += 1
    print(f"outline {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins, {faults} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
