#!/usr/bin/env python3
"""Setup margin of placement, clock tree and global route against the routed, extracted slack."""
import argparse
import math
import pathlib
import sys

# written margins of the plan, Layout checks, in ps
MARGINS_PS = {"place": 100.0, "cts": 70.0, "grt": 70.0}
REFERENCE = "route"


class CheckError(Exception):
    pass


def read_endpoints(path):
    if not path.is_file():
        raise CheckError(f"no endpoint file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["endpoint", "slack_ps"]:
        raise CheckError(f"{path}: first line is not 'endpoint slack_ps'")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(None, 1)
        try:
            endpoint, slack = fields[0], float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if endpoint in slacks:
            raise CheckError(f"{path}:{number}: {endpoint} is listed twice")
        slacks[endpoint] = slack
    return slacks


def percentile(ranked, share):
    """Nearest-rank percentile of an ascending list."""
    return ranked[max(0, math.ceil(share / 100 * len(ranked)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path, help="folder with STAGE_endpoints.txt")
    parser.add_argument("--count", type=int, default=1000, help="worst routed endpoints compared")
    args = parser.parse_args()

    try:
        routed = read_endpoints(args.reports / f"{REFERENCE}_endpoints.txt")
        estimates = {stage: read_endpoints(args.reports / f"{stage}_endpoints.txt") for stage in MARGINS_PS}
    except CheckError as error:
        print(f"FAIL setup margin: {error}")
        return 1
    if len(routed) < args.count:
        print(f"FAIL setup margin: {REFERENCE} lists {len(routed)} endpoints, {args.count} are needed")
        return 1
    worst = sorted(routed.items(), key=lambda item: item[1])[: args.count]
    print(f"{args.count} worst routed setup endpoints, extracted slack {worst[0][1]:.1f} to {worst[-1][1]:.1f} ps")

    # A drop is the estimate minus the extracted slack; positive means the
    # routed design came out worse than the stage predicted.
    failures = []
    print(f"{'stage':6} {'margin':>7} {'listed':>7} {'median':>7} {'95th':>7} {'worst drop':>11} {'mean drop':>10} {'over':>5}  worst endpoint")
    for stage, margin in MARGINS_PS.items():
        drops = []
        unlisted = []
        for endpoint, slack in worst:
            if endpoint in estimates[stage]:
                drops.append((estimates[stage][endpoint] - slack, endpoint))
            else:
                unlisted.append(endpoint)
        over = [drop for drop in drops if drop[0] > margin]
        if drops:
            largest = max(drops)
            mean = sum(drop for drop, _ in drops) / len(drops)
            ranked = sorted(drop for drop, _ in drops)
            median = percentile(ranked, 50)
            high = percentile(ranked, 95)
            print(f"{stage:6} {margin:7.1f} {len(drops):7d} {median:7.1f} {high:7.1f} {largest[0]:11.1f} {mean:10.1f} {len(over):5d}  {largest[1]}")
        else:
            print(f"{stage:6} {margin:7.1f} {0:7d} {'-':>7} {'-':>7} {'-':>11} {'-':>10} {0:5d}")
        for drop, endpoint in sorted(over, reverse=True)[:10]:
            print(f"  {endpoint}: estimate {estimates[stage][endpoint]:.1f} ps, extracted {routed[endpoint]:.1f} ps")
        if over:
            failures.append(f"{stage}: {len(over)} of {len(drops)} endpoints fall more than {margin:.0f} ps below the estimate")
        if unlisted:
            failures.append(f"{stage}: {len(unlisted)} of {len(worst)} endpoints have no estimate ({unlisted[0]} first), so they cannot be judged")

    for failure in failures:
        print(f"FAIL setup margin: {failure}")
    if failures:
        return 1
    print("setup margin check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
