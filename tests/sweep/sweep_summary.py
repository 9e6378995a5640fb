#!/usr/bin/env python3
"""Collects the sweep's per-shape rates, writes them as CSV and fails on a
shape below the target or on a shape that has no rate."""
import argparse
import re
import sys

TARGET = 0.75
RATE = re.compile(r"^quads with edges (\w+) (\w+) (\w+) (\w+), insides (\w+) (\w+): "
                  r"(\d+) triangles in (\d+) cycles, ([0-9.]+) per lane per cycle$")


def factor(text):
    return int(text, 16) / 256


parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("shapes", help="the shape list the runs were given")
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

wanted = []
with open(arguments.shapes) as handle:
    for line in handle:
        if line.strip():
            wanted.append(tuple(int(field, 16) for field in line.split()))

rates = {}
for path in arguments.logs:
    with open(path) as handle:
        for line in handle:
            match = RATE.match(line.strip())
            if match:
                shape = tuple(int(field, 16) for field in match.group(*range(1, 7)))
                rate = float(match.group(9))
                rates[shape] = min(rate, rates.get(shape, rate))

missing = [shape for shape in wanted if shape not in rates]
low = sorted((rates[shape], shape) for shape in wanted if shape in rates and rates[shape] < TARGET)

with open(arguments.csv, "w") as handle:
    handle.write("edge0,edge1,edge2,edge3,inside0,inside1,rate\n")
    for shape in wanted:
        if shape in rates:
            handle.write(",".join(f"{field / 256:g}" for field in shape) + f",{rates[shape]:.3f}\n")

measured = [rates[shape] for shape in wanted if shape in rates]
print(f"quad sweep: {len(wanted)} shapes, {len(measured)} measured, {len(low)} below {TARGET}, "
      f"{len(missing)} without a rate")
if measured:
    print(f"quad sweep: lowest {min(measured):.3f}, highest {max(measured):.3f}")
for rate, shape in low[:20]:
    print("  below: edges " + " ".join(f"{field / 256:g}" for field in shape[:4])
          + ", insides " + " ".join(f"{field / 256:g}" for field in shape[4:]) + f": {rate:.3f}")
for shape in missing[:20]:
    print("  no rate: " + " ".join(f"{field / 256:g}" for field in shape))
if missing or low or not measured:
    print("quad sweep: FAIL")
    sys.exit(1)
print("quad sweep: PASS")
