#!/usr/bin/env python3
# Write a level's constraints of one mode for one speed grade, with the core period as a number
#
# The project's constraints take the core period from the environment (CORE_PERIOD), so that one
# file serves both grades. A hand-off file must stand alone: this script replaces that selection
# by the grade's period, and refuses a file in which the selection is not found as written, or
# that still reads the environment afterwards.

import argparse
import re
import sys

PERIODS = {"133": "7.5", "150": "6.666"}
NAMES = {"133": "133.3 MHz", "150": "150 MHz"}
SELECTION = re.compile(
    r"if \{!\[info exists ::env\(CORE_PERIOD\)\]\} \{\n[^\n]*\n\}\nset core_period \$::env\(CORE_PERIOD\)\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the project's constraints of one mode")
    parser.add_argument("grade", choices=sorted(PERIODS), help="speed grade in MHz")
    parser.add_argument("out", help="the hand-off file to write")
    args = parser.parse_args()

    text = open(args.sdc).read()
    period = PERIODS[args.grade]
    reads_period = "CORE_PERIOD" in text
    if reads_period:
        text, count = SELECTION.subn(f"set core_period {period}\n", text)
        if count != 1:
            sys.exit(f"grade_sdc: {args.sdc} selects the core period in an unknown way; nothing written")
    if "::env(" in text:
        sys.exit(f"grade_sdc: {args.sdc} still reads the environment; nothing written")
    if re.search(r"^\s*source\s", text, re.M):
        sys.exit(f"grade_sdc: {args.sdc} sources a file; nothing written")
    note = (f"core clock {period} ns" if reads_period else
            "the same in both grades, since this mode does not depend on the core period")
    header = (f"# Hand-off constraints for the {NAMES[args.grade]} grade: {note}\n"
              f"# Written by scripts/grade_sdc.py from {args.sdc}\n")
    with open(args.out, "w") as out:
        out.write(header + text)
    print(f"grade_sdc: {args.out} ({note})")


if __name__ == "__main__":
    main()
