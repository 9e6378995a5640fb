#!/usr/bin/env python3
"""Quad shapes for the throughput sweep, one per line: four edge and two
inside factors in the bench's 8.8 fixed point."""
import argparse

VALUES = [8.0, 8.5, 9.0, 10.0, 11.0, 12.0, 13.0, 14.0, 16.0, 18.0, 20.0, 24.0, 28.0, 32.0]
INSIDES = [8.0, 9.0, 10.5, 12.0, 16.0, 23.5, 32.0]
EDGES = [8.0, 9.0, 12.0, 32.0]


def fixed(value):
    return f"{round(value * 256):04x}"


def shapes(which):
    found = []
    if which in ("edges", "all"):
        # insides of 8.0, edges a, b, a, b and a, 8.0, 8.0, b
        for a in VALUES:
            for b in VALUES:
                found.append((a, b, a, b, 8.0, 8.0))
                found.append((a, 8.0, 8.0, b, 8.0, 8.0))
    if which in ("insides", "all"):
        # insides x, y with equal edges and with edges 8.0, 32.0, 8.0, 32.0
        for x in INSIDES:
            for y in INSIDES:
                for e in EDGES:
                    found.append((e, e, e, e, x, y))
                found.append((8.0, 32.0, 8.0, 32.0, x, y))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("which", choices=["edges", "insides", "all"])
arguments = parser.parse_args()
for shape in shapes(arguments.which):
    print(" ".join(fixed(value) for value in shape))
