#!/usr/bin/env python3
"""Power of a sign-off run by instance group, from its power/instances.tsv."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# Instance names as the flow makes them: the tree's buffers, the repair
# buffers by kind, and the registers, which keep their RTL names.
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_")
REPAIR_PREFIXES = {"hold": "hold buffers", "fanout": "repair buffers", "load": "repair buffers",
                   "wire": "repair buffers", "rebuffer": "repair buffers", "split": "repair buffers",
                   "clone": "repair buffers", "input": "port buffers", "output": "port buffers"}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros (Liberty only)"
    if cell.startswith(("FILL", "TAP", "DECAP")):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if instance.startswith(CLOCK_PREFIXES):
        return "clock buffers"
    for prefix, group in REPAIR_PREFIXES.items():
        if instance.startswith(prefix):
            return group
    return "logic"


def unit_of(instance):
    top = re.sub(r"\[\d+\]", "", instance.split(".")[0])
    return "lanes" if top == "g_lane" else top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder (with report.json and power/)")
    parser.add_argument("--units", type=int, default=12, help="register units to list")
    args = parser.parse_args()
    run = Path(args.run)
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power-groups: no {path}")

    figures = json.loads(report.read_text())["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power-groups: report.json lacks {', '.join(missing)}")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(rows.fieldnames or []):
            sys.exit(f"power-groups: {table} has columns {rows.fieldnames}")
        for row in rows:
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"power-groups: unreadable row {row}")
            group = groups[group_of(row["instance"], row["cell"])]
            group[0] += 1
            for index, value in enumerate(values):
                group[index + 1] += value
            if group_of(row["instance"], row["cell"]) == "registers":
                unit = units[unit_of(row["instance"])]
                unit[0] += 1
                unit[1] += values[3]

    print(f"sign-off figures ({report})")
    for name in FIGURES:
        print(f"  {name:24s} {figures[name]:10.3f}")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  {'logic_power_mw':24s} {logic:10.3f}  (power_mw less macro_power_mw)")
    print()
    print(f"{'group':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  mW")
    for name, (count, internal, switching, leakage, total) in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"{name:28s} {count:7d} {internal*1e3:9.3f} {switching*1e3:9.3f} {leakage*1e3:8.3f} {total*1e3:8.3f}")
    print()
    print(f"{'registers by unit':28s} {'flops':>7s} {'total':>8s}  mW")
    for name, (count, total) in sorted(units.items(), key=lambda item: -item[1][1])[:args.units]:
        print(f"{name:28s} {count:7d} {total*1e3:8.3f}")


if __name__ == "__main__":
    main()
