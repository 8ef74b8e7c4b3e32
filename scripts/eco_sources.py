#!/usr/bin/env python3
"""Build a release's sources as a patched copy of the frozen ones."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "designs", "tests/cases/chip", "tests/reset")
PREFIXED = ("rtl/", "tb/", "model/", "tests/")


def prefix(root, path):
    return f"{root}/{path}" if path.startswith(PREFIXED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder of the copy, below the project's root")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    for part in COPIED:
        shutil.copytree(part, out / part)
    print(f"eco_sources: copied {', '.join(COPIED)} to {out}")

    # Apply each patch, refusing any that does not apply cleanly
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        print(f"eco_sources: applied {patch}")

    # Write the case files with the patched model
    result = subprocess.run([sys.executable, str(out / "model" / "make_cases.py"), "--out", str(out / "tests" / "cases")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        sys.exit("eco_sources: the patched model could not write its cases")
    print(f"eco_sources: cases written with the patched model to {out / 'tests' / 'cases'}")

    # Point the copied design descriptions at the copy
    # Sign-off and the own checks run from the project's root, so every copied path gets the
    # copy's folder in front, and the chip bench takes its case folder as a plusarg.
    for design in sorted((out / "designs").glob("*.json")):
        data = json.loads(design.read_text())
        data["files"] = [prefix(out, path) for path in data["files"]]
        data["inc"] = [prefix(out, path) for path in data["inc"]]
        if data.get("model"):
            data["model"] = prefix(out, data["model"])
        bench = data.get("bench")
        if bench:
            bench["files"] = [prefix(out, path) for path in bench["files"]]
            bench["inc"] = [prefix(out, path) for path in bench["inc"]]
            bench["data"] = [prefix(out, path) for path in bench["data"]]
            if design.stem == "chip":
                bench["plusargs"] = [f"{plusargs} +case_root={out}/tests/cases/chip/" for plusargs in bench["plusargs"]]
        design.write_text(json.dumps(data, indent=2) + "\n")
        print(f"eco_sources: {design} points at the copy")
    for file_list in sorted((out / "tb").glob("*/files.f")):
        lines = [prefix(out, line) for line in file_list.read_text().splitlines()]
        file_list.write_text("\n".join(lines) + "\n")
        print(f"eco_sources: {file_list} points at the copy")


if __name__ == "__main__":
    main()
