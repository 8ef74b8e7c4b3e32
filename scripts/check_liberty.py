#!/usr/bin/env python3
# Each cell defined once in the Liberty that a sign-off run's timer read at each corner
#
# A cell that two Liberty files of one corner define is timed by whichever the timer reads last,
# so one file shadows the other. The kit's Liberty folder holds two pad libraries for each corner,
# one at the core supply of the corner and one at a 1.5 V core supply, that define the same pads.
# This check reads the list of Liberty files from the timer script that the sign-off run wrote for
# each mode and corner (the line that sets ::so::libs), and fails where a cell is defined in two
# of them, where one file is read twice, or where a script, its list or a file can't be read.

import argparse
import glob
import os
import re
import shlex
import sys

LIBS_LINE = re.compile(r"^set ::so::libs \[list (.*)\]\s*$", re.M)
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)


def liberty_cells(path, cache):
    """The cells that one Liberty file defines."""
    if path not in cache:
        with open(path, errors="replace") as handle:
            cache[path] = CELL.findall(handle.read())
        if not cache[path]:
            raise ValueError(f"{path} defines no cell")
    return cache[path]


def read_list(script):
    """The Liberty files that a timer script reads, in its order."""
    with open(script) as handle:
        found = LIBS_LINE.findall(handle.read())
    if len(found) != 1:
        raise ValueError(f"{script}: {len(found)} lines set ::so::libs, where one is expected")
    return [os.path.expandvars(word) for word in shlex.split(found[0])]


def check_corner(files, cache):
    """Faults of one corner's list: files read twice, and cells defined in more than one file."""
    faults = [f"{path} is read {files.count(path)} times" for path in sorted(set(files)) if files.count(path) > 1]
    where = {}
    for path in dict.fromkeys(files):
        for cell in liberty_cells(path, cache):
            where.setdefault(cell, [])
            if path not in where[cell]:
                where[cell].append(path)
    for cell, paths in sorted(where.items()):
        if len(paths) > 1:
            faults.append(f"{cell} is defined in {', '.join(os.path.basename(path) for path in paths)}")
    return faults, len(where)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with timing/MODE/CORNER/sta.tcl")
    args = parser.parse_args()
    cache = {}
    failed = False
    for run in args.runs:
        name = os.path.basename(os.path.normpath(run))
        scripts = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tcl")))
        if not scripts:
            print(f"FAIL  {name}: no timer script under {run}/timing; the sign-off run's timing was not found")
            failed = True
            continue
        for script in scripts:
            corner = os.path.basename(os.path.dirname(script))
            mode = os.path.basename(os.path.dirname(os.path.dirname(script)))
            item = f"{name} shadowed/{corner} ({mode})"
            try:
                files = read_list(script)
                faults, cells = check_corner(files, cache)
            except (OSError, ValueError) as error:
                print(f"FAIL  {item}: {error}")
                failed = True
                continue
            if faults:
                failed = True
                print(f"FAIL  {item}: {len(faults)} fault{'s' if len(faults) > 1 else ''} in {len(files)} Liberty files")
                for fault in faults:
                    print(f"        {fault}")
            else:
                print(f"PASS  {item}: {cells} cells, each defined once in {len(files)} Liberty files")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
