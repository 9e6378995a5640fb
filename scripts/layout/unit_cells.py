#!/usr/bin/env python3
"""Cells by unit from two hierarchical synthesis reports (make synth-units), side by side."""
import argparse
import re
import sys
from collections import defaultdict

UNIT_NAMES = {"g_lane": "lanes"}


def unit_cells(path):
    units = defaultdict(int)
    module = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            header = re.match(r"=== (\S+) ===", line)
            if header:
                module = header.group(1)
                continue
            count = re.match(r"\s+(\d+)\s+cells$", line)
            if count and module is not None:
                name = module.split("$", 1)
                if len(name) == 1:
                    unit = "top level"
                else:
                    path_parts = name[1].split(".")
                    unit = "top level" if len(path_parts) < 2 else re.sub(r"\[\d+\]", "", path_parts[1])
                units[UNIT_NAMES.get(unit, unit)] += int(count.group(1))
                seen += 1
                module = None
    if seen == 0:
        sys.exit(f"unit-cells: no module cell counts in {path}")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report of the older RTL")
    parser.add_argument("after", help="report of the newer RTL")
    args = parser.parse_args()
    before = unit_cells(args.before)
    after = unit_cells(args.after)
    print(f"{'unit':24s} {'before':>9s} {'after':>9s} {'change':>9s}")
    for unit in sorted(set(before) | set(after), key=lambda name: -before.get(name, 0)):
        old = before.get(unit, 0)
        new = after.get(unit, 0)
        print(f"{unit:24s} {old:9,d} {new:9,d} {new - old:+9,d}")
    total_old = sum(before.values())
    total_new = sum(after.values())
    print(f"{'total':24s} {total_old:9,d} {total_new:9,d} {total_new - total_old:+9,d}")


if __name__ == "__main__":
    main()
