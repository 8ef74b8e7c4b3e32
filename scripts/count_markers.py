#!/usr/bin/env python3
# Marker count of a KLayout report database

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout report and fail on any.")
    parser.add_argument("report")
    parser.add_argument("--top", required=True, help="the top cell that the report must name")
    args = parser.parse_args()

    # Refuse a report that is missing, unreadable or of another cell
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"markers FAIL: {args.report} cannot be read ({error})")
    top = root.findtext("top-cell")
    if top != args.top:
        sys.exit(f"markers FAIL: {args.report} names top cell {top}, expected {args.top}")
    items = root.find("items")
    if items is None:
        sys.exit(f"markers FAIL: {args.report} has no items section")

    # Count the markers by rule
    counts = collections.Counter(item.findtext("category", "unknown").strip("'") for item in items)
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count}")
    total = sum(counts.values())
    print(f"markers {'PASS' if total == 0 else 'FAIL'}: {total} in {args.report}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
