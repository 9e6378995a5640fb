#!/usr/bin/env python3
"""Writes a mode's hand-off SDC for one corner, with the clock arrivals of the final layout as numbers."""

import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
OUTSIDE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[\d.]+)\s+(.+)$")
PROPAGATED = re.compile(
    r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(\s*set_propagated_clock [^\n]+)\n\}\n",
    re.MULTILINE)
SCAN_ENABLE = re.compile(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$")
SCAN_FLOP_ENABLES = [
    "# scan_en's constant is held at the scan flops' own enables. Held at the port,",
    "# it holds every clock gate's test enable at 1, and OpenSTA then passes no",
    "# clock through the gate, so the registers behind the gates would go untimed.",
    'set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]',
]
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|::|^\s*source\b", re.MULTILINE)


def fail(message):
    sys.exit(f"write_sdc: {message}")


def read_arrivals(path):
    """{clock: (register pin, early ps, late ps, mean ps)}, with the mode and corner they were measured in."""
    clocks = {}
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = (words[2], float(words[3]), float(words[4]), float(words[5]))
        elif len(words) == 2:
            fields[words[0]] = words[1]
        else:
            fail(f"{path}:{number}: can't read '{line}'")
    for name in ("mode", "corner"):
        if name not in fields:
            fail(f"{path} names no {name}")
    if not clocks:
        fail(f"{path} holds no clock arrival")
    return fields["mode"], fields["corner"], clocks


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=Path)
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    mode, corner, clocks = read_arrivals(args.arrivals)
    if not args.sdc.stem.endswith(f"_{mode}"):
        fail(f"{args.arrivals} was measured in {mode} mode, not with {args.sdc.name}")
    text = args.sdc.read_text()

    # The tree is built, so the clocks are propagated without a condition.
    text, count = PROPAGATED.subn(lambda match: match.group(1).strip() + "\n", text)
    if count != 1:
        fail(f"{args.sdc}: expected one conditional set_propagated_clock, found {count}")

    lines = text.splitlines()
    title = lines.pop(0)
    output = [
        title,
        f"# Stand-alone hand-off view for the {corner} corner. Written by scripts/handoff/write_sdc.py",
        f"# from {args.sdc.name} and the clock arrivals of the final layout; edit the source, not this file.",
    ]
    outside = {}
    helper_read = False
    scan_enables = 0
    for line in lines:
        if HELPER.match(line):
            helper_read = True
            continue

        if mode == "shift" and SCAN_ENABLE.match(line):
            output += SCAN_FLOP_ENABLES
            scan_enables += 1
            continue

        match = OUTSIDE.match(line)
        if match:
            variable, clock = match.groups()
            if not helper_read:
                fail(f"{args.sdc}: at_mean_arrival comes before the helper is sourced")
            if clock not in clocks:
                fail(f"{args.arrivals} has no arrival of {clock}")
            outside[variable] = clock
            pin, early, late, mean = clocks[clock]
            output += [
                f"# {clock} reaches {pin}, the register nearest its mean arrival of {number(mean)} ps,",
                f"# at {number(early)} ps early and {number(late)} ps late. Input delays below add these,",
                "# output delays subtract them.",
            ]
            continue

        match = PORT_DELAY.match(line)
        if match:
            indent, direction, variable, side, value, rest = match.groups()
            if variable not in outside:
                fail(f"{args.sdc}: ${variable} is no clock arrival: {line.strip()}")
            clock = outside[variable]
            _, early, late, _ = clocks[clock]
            sign = 1 if direction == "input" else -1
            for each in [side] if side else ["-max", "-min"]:
                arrival = late if each == "-max" else early
                delay = float(value) + sign * arrival
                output.append(f"{indent}set_{direction}_delay -clock {clock} {each} {number(delay)} {rest}")
            continue

        output.append(line)

    text = "\n".join(output) + "\n"
    for variable in outside:
        if re.search(rf"\${variable}\b", text):
            fail(f"{args.sdc}: ${variable} is used other than in a port delay")
    leftover = LEFTOVER.search(text)
    if leftover:
        fail(f"{args.sdc}: the written SDC still depends on the flow: '{leftover.group(0)}'")
    if not outside:
        fail(f"{args.sdc}: no budget counts from a clock arrival")
    if mode == "shift" and scan_enables != 1:
        fail(f"{args.sdc}: expected scan_en held at 1 once on its port, found {scan_enables}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"write_sdc: {args.out}, {mode} mode at {corner}, arrivals of {', '.join(sorted(outside.values()))}")


if __name__ == "__main__":
    main()
