#!/usr/bin/env python3
"""Runs the bench on a scratch copy of the RTL with each surviving mutant switched on."""
import argparse
import concurrent.futures
import json
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
# the survivors that the bench runs can reach
MUTANTS = ["", "+mutant_21", "+mutant_23", "+mutant_31", "+mutant_90", "+mutant_97"]
MONITOR_LINES = 8
MONITORS = {
    "generator busy": r"SURVIVOR 21 lane 2: generator busy (\d+)",
    "lane 2 generator busy, stitcher idle": r"SURVIVOR 21 lane 2: generator busy \d+, with the stitcher idle (\d+)",
    "any generator busy, own stitcher idle": r"SURVIVOR 21 lane \d: generator busy \d+, with the stitcher idle (\d+)",
    "lane 2 gate closed on a busy generator": r"SURVIVOR 21 lane 2: .*with the gate closed (\d+)",
    "centre rings": r"SURVIVOR 23: centre rings (\d+)",
    "stitch jobs on centre rings": r"SURVIVOR 23: .*stitch jobs on them (\d+)",
    "of those with a run on side 1": r"SURVIVOR 23: .*with a run on side 1 (\d+)",
    "early stitch loads (31)": r"SURVIVOR 31: early stitch loads (\d+)",
    "ring 1 held after acceptance": r"SURVIVOR 31: .*ring 1 held after acceptance (\d+)",
    "of those with the stitch stream on an earlier patch": r"SURVIVOR 31: .*on an earlier patch (\d+)",
    "stitch stream waiting for ring 1": r"SURVIVOR 31: .*waiting for ring 1 (\d+)",
    "lane 0 pair loads without a request (90)": r"SURVIVOR 90 97 lane 0: pair loads without a request (\d+)",
    "lane 0 returns with another pair bit (90)": r"SURVIVOR 90 97 lane 0: .*another pair bit (\d+)",
    "lane 2 inner final steps": r"SURVIVOR 90 97 lane 2: .*inner final steps (\d+)",
    "of those with a job waiting (97)": r"SURVIVOR 90 97 lane 2: .*with a job waiting (\d+)",
}


def build(scratch, jobs):
    # scratch copy, patched
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    for folder in ["rtl", "tb"]:
        shutil.copytree(ROOT / folder, scratch / folder)
    subprocess.run(["patch", "-s", "-p1", "-i", str(ROOT / "tests/cases/survivors/scratch.patch")], cwd=scratch, check=True)

    design = json.loads((ROOT / "design.json").read_text())
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", "obj", "-Itb",
               "--top-module", "pemba_vsu_tb"]
    command += sorted(str(path.relative_to(scratch)) for path in (scratch / "tb/models").glob("*.sv"))
    command += design["files"] + ["tb/pemba_vsu_tb.sv"]
    with open(scratch / "build.log", "w") as log:
        built = subprocess.run(command, cwd=scratch, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"Verilator failed, see {scratch / 'build.log'}")
    return design["bench"]["plusargs"]


def random_stream(generator, profile):
    pick = generator.randint
    if profile == "small":
        # a few small patches with long stalls on both outputs
        edge_low = pick(0x100, 0x600)
        inside_low = pick(0x100, 0x400)
        sizes = [f"+edge_high={pick(edge_low, 0x1000)}", f"+inside_high={pick(inside_low, 0x700)}",
                 f"+columns={pick(1, 3)}", f"+rows={pick(1, 2)}", f"+meshes={pick(0, 1)}", f"+alone={pick(1, 5)}",
                 f"+long_stall={generator.choice([pick(0, 200), pick(0, 600)])}",
                 f"+triangles={generator.choice([50, 100, 100, pick(0, 100)])}"]
    else:
        edge_low = pick(0x100, 0x3000)
        inside_low = pick(0x100, 0x2000)
        sizes = [f"+edge_high={pick(edge_low, 0x3f00)}", f"+inside_high={pick(inside_low, 0x3f00)}",
                 f"+columns={pick(1, 6)}", f"+rows={pick(1, 5)}", f"+meshes={pick(0, 2)}", f"+alone={pick(0, 12)}",
                 f"+long_stall={generator.choice([0, pick(0, 40)])}",
                 f"+triangles={generator.choice([0, 50, 100, pick(0, 100)])}"]
    return [
        "+test=stream", f"+verilator+seed+{pick(1, 100000)}", "+watchdog_us=1500",
        f"+slots={generator.choice([4096, 4096, 8192, 16384])}",
        f"+credit_mode={generator.choice([0, 1, 2, 2])}", f"+credit_threshold={pick(100, 3500)}",
        f"+credit_delay={pick(50, 2500)}", f"+credit_gap={pick(0, 90)}",
        f"+point_stall={generator.choice([0, 0, pick(0, 80)])}",
        f"+triangle_stall={generator.choice([0, 0, pick(0, 80)])}",
        f"+patch_gap={generator.choice([0, pick(0, 80)])}", f"+edge_low={edge_low}", f"+inside_low={inside_low}",
        f"+partition={generator.choice([-1, 0, 1, 2])}", f"+share={generator.choice([0, 1])}",
    ] + sizes


def run(binary, plusargs):
    try:
        result = subprocess.run([str(binary)] + plusargs + ["+period_ns=1.25"], cwd=ROOT, capture_output=True,
                                text=True, timeout=300)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out"
    end = re.search(r"END cycle (\d+)", text)
    figures = {name: sum(int(value) for value in re.findall(pattern, text)) for name, pattern in MONITORS.items()}
    figures["monitor lines"] = len(re.findall(r"^SURVIVOR ", text, re.MULTILINE))
    figures["switched on"] = " ".join(re.findall(r"^MUTANT (\d+) ON", text, re.MULTILINE))
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    return passed, int(end.group(1)) if end else -1, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", type=pathlib.Path, default=ROOT / "build/survivors")
    parser.add_argument("--streams", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--profile", choices=["mixed", "small"], default="mixed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--no-build", action="store_true")
    options = parser.parse_args()

    if options.no_build:
        bench_runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    else:
        bench_runs = build(options.scratch, options.jobs)
    binary = options.scratch / "obj/Vpemba_vsu_tb"

    # the bench's runs as sign-off starts them, then random streams
    generator = random.Random(options.seed)
    cases = [["+verilator+seed+1"] + entry.split() for entry in bench_runs]
    cases += [random_stream(generator, options.profile) for _ in range(options.streams)]
    labels = [f"run {entry}" for entry in bench_runs] + [f"stream {n}" for n in range(options.streams)]

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, job[0] + job[1].split()),
                                [(case, mutant) for case in cases for mutant in MUTANTS]))

    # summary by group: the bench's runs, the random streams
    failed = False
    for group, first, last in [("bench runs", 0, len(bench_runs)), ("random streams", len(bench_runs), len(cases))]:
        print(f"{group}: {last - first}")
        totals = {name: 0 for name in MONITORS}
        counts = {name: 0 for name in MONITORS}
        for index in range(first, last):
            passed, _, figures = results[index * len(MUTANTS)]
            if not passed:
                print(f"  RTL fails {labels[index]}: {' '.join(cases[index])}")
                failed = True
            for name in MONITORS:
                totals[name] += figures[name]
                counts[name] += figures[name] > 0
        for name in MONITORS:
            print(f"  RTL, {name}: {totals[name]} (in {counts[name]})")

        # every run must print its monitor lines and name the mutant it switched on, or the counts mean nothing
        missing = [labels[index // len(MUTANTS)] for index in range(first * len(MUTANTS), last * len(MUTANTS))
                   if results[index][2]["monitor lines"] != MONITOR_LINES]
        if missing:
            print(f"  monitor lines missing in {len(missing)} runs, e.g. {missing[0]}")
            failed = True
        for position, mutant in enumerate(MUTANTS):
            expected = re.search(r"mutant_(\d+)", mutant).group(1) if mutant else ""
            wrong = [labels[i] for i in range(first, last) if results[i * len(MUTANTS) + position][2]["switched on"] != expected]
            if wrong:
                print(f"  {mutant or 'RTL'}: the switch did not act as expected in {len(wrong)} runs, e.g. {wrong[0]}")
                failed = True
        for position, mutant in enumerate(MUTANTS[1:], start=1):
            caught = [labels[i] for i in range(first, last) if not results[i * len(MUTANTS) + position][0]]
            moved = [(labels[i], results[i * len(MUTANTS)][1], results[i * len(MUTANTS) + position][1])
                     for i in range(first, last)
                     if results[i * len(MUTANTS) + position][1] != results[i * len(MUTANTS)][1]]
            returns = sum(results[i * len(MUTANTS) + position][2]["lane 0 returns with another pair bit (90)"]
                          for i in range(first, last))
            print(f"  {mutant.replace('+', '')}: caught by {len(caught)} ({', '.join(caught[:4])}), "
                  f"end cycle changed in {len(moved)} {moved[:12]}, lane 0 returns with another pair bit {returns}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
