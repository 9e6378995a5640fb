#!/usr/bin/env python3
"""Sets the margins of write_timing_model's view to the flat timing, as a late and an early view."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
GROUP = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")
MARGINS = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
SET = ("setup_rising", "hold_rising", "rising_edge")
KEPT = ("min_clock_tree_path", "max_clock_tree_path")
VALUES = re.compile(r'^(\s*values\()(.*)(\);\s*)$')
LIBRARY = re.compile(r"^library\s*\((\w+)\)")
COMMENT = re.compile(r'^(\s*comment\s*:\s*)".*"(\s*;\s*)$')

# figure columns of a port slack file, after name and direction
COLUMN = {("max", "rise"): 0, ("max", "fall"): 1, ("min", "rise"): 2, ("min", "fall"): 3}


def fail(message):
    sys.exit(f"calibrate_view: {message}")


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 6:
            slacks[words[0]] = (words[1], [None if word == "none" else float(word) for word in words[2:]])
    if not slacks:
        fail(f"no port slack in {path}")
    return slacks


def shift_values(text, shift):
    """Every number in a values() body moved by shift."""
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + shift:.5f}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=Path, help="write_timing_model's view")
    parser.add_argument("flat", type=Path, help="port slacks of the flat timing")
    parser.add_argument("view", type=Path, help="port slacks of the raw view in its wrapper")
    parser.add_argument("--late", required=True, type=Path)
    parser.add_argument("--early", required=True, type=Path)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    view = read_slacks(args.view)
    lines = args.raw.read_text().splitlines()

    # How far each margin must move so that the view's slack becomes the flat
    # one. A setup or hold constraint and a late delay lower the slack as they
    # grow; an early delay raises the hold slack.
    def correction(pin, side, transition):
        if pin not in flat or pin not in view:
            fail(f"{pin} has no slack in {args.flat if pin not in flat else args.view}")
        column = COLUMN[(side, transition)]
        flat_value = flat[pin][1][column]
        view_value = view[pin][1][column]
        if flat_value is None and view_value is None:
            return None
        if flat_value is None or view_value is None:
            fail(f"{pin}: {side} {transition} slack is {flat_value} flat and {view_value} in the view")
        return view_value - flat_value

    outputs = {"late": [], "early": []}
    pin = None
    timing_type = None
    table = None
    moved = {"late": 0, "early": 0}
    kept = {"late": 0, "early": 0}
    largest = {"late": (0.0, ""), "early": (0.0, "")}
    for line in lines:
        match = PIN.match(line)
        if match:
            pin, timing_type, table = match.group(1), None, None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
            if timing_type not in SET + KEPT:
                fail(f"{pin} has a {timing_type} arc, whose margin this script does not set")
        match = GROUP.match(line)
        if match:
            table = match.group(1)
        if "values(" in line and not VALUES.match(line):
            fail(f"{args.raw}: a table of {pin} spans lines, which this script does not read: {line.strip()}")
        for view_name in ("late", "early"):
            text = line
            match = LIBRARY.match(line)
            if match and view_name == "early":
                text = f"library ({match.group(1)}_early) {{"
            match = COMMENT.match(line)
            if match:
                text = (f'{match.group(1)}"{view_name} view: write_timing_model\'s arcs with their margins set '
                        f'to the flat timing by scripts/handoff/calibrate_view.py"{match.group(2)}')
            match = VALUES.match(line)
            if match and table in MARGINS and timing_type in SET:
                transition = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
                if timing_type == "setup_rising":
                    shift = correction(pin, "max", transition)
                elif timing_type == "hold_rising":
                    shift = correction(pin, "min", transition)
                elif view_name == "late":
                    shift = correction(pin, "max", transition)
                else:
                    shift = correction(pin, "min", transition)
                    shift = None if shift is None else -shift
                # An arc that this mode never times, such as a scan output's
                # under its false path, is left as written.
                if shift is None:
                    kept[view_name] += 1
                else:
                    text = match.group(1) + shift_values(match.group(2), shift) + match.group(3)
                    moved[view_name] += 1
                    if abs(shift) > abs(largest[view_name][0]):
                        largest[view_name] = (shift, f"{table} of {timing_type} at {pin}")
            outputs[view_name].append(text)

    for view_name, path in (("late", args.late), ("early", args.early)):
        if moved[view_name] == 0:
            fail(f"no margin moved in the {view_name} view")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(outputs[view_name]) + "\n")
        shift, where = largest[view_name]
        print(f"calibrate_view: {path}, {moved[view_name]} tables moved, the most {shift:+.3f} ps ({where}), "
              f"{kept[view_name]} tables of untimed arcs kept")


if __name__ == "__main__":
    main()
