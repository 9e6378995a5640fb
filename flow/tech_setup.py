#!/usr/bin/env python3
"""Generates build/tech (cell lists, Liberty and LEF lists, tech.tcl) from the installed ASAP7 kit."""

import argparse
import fnmatch
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

CELL_PATTERN = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.MULTILINE)
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}


def fail(message):
    sys.exit(f"tech_setup: {message}")


def read_kit_config(platform):
    """Variables of the kit's config.mk, with continuation lines joined and += appended."""
    text = (platform / "config.mk").read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+=|\?=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=" and name in values:
            values[name] += " " + value.strip()
        elif operator != "?=" or name not in values:
            values[name] = value.strip()
    return values


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return CELL_PATTERN.findall(handle.read())


def unpack(source, lib_dir):
    """Plain copy of a kit Liberty file under build/tech/lib, since some readers take no gzip."""
    target = lib_dir / source.name.removesuffix(".gz")
    if not target.exists() or target.stat().st_mtime < source.stat().st_mtime:
        if source.suffix == ".gz":
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)
    return target


def expand(patterns, names):
    return sorted({name for name in names for pattern in patterns if fnmatch.fnmatchcase(name, pattern)})


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(str(item) for item in items) + "\n]" if items else "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", default="design.json", type=Path)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    vt_list = os.environ.get("VT_LIST", "LVT RVT SLVT").split()
    slvt_cap_pct = float(os.environ.get("SLVT_CAP_PCT", "35"))
    if not platform.is_dir():
        fail(f"no ASAP7 platform at {platform}")
    if not vt_list or any(vt not in VT_TAGS for vt in vt_list):
        fail(f"VT_LIST must name LVT, RVT or SLVT, got {vt_list}")

    # the RTL instantiates ICGx1_ASAP7_75t_R, so the RVT views are always read
    if "RVT" not in vt_list:
        fail("VT_LIST must hold RVT: the clock gates in the RTL are RVT cells")

    # the specification allows at most 35% SLVT cells
    if not 0 <= slvt_cap_pct <= 35:
        fail(f"SLVT_CAP_PCT {slvt_cap_pct} is above the specification's 35")

    kit = read_kit_config(platform)
    macros = json.loads(args.design.read_text())["macros"]
    first = VT_TAGS[vt_list[0]]
    args.out = args.out.absolute()
    lib_dir = args.out / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    kit_lib_dir = platform / "lib" / "NLDM"

    # Liberty by corner, file names from the kit's templates
    libs = {}
    for corner, kit_corner in CORNERS.items():
        libs[corner] = []
        for vt in vt_list:
            for template in kit[f"{kit_corner}_NLDM_LIB_FILES_T"].split():
                name = Path(template).name.replace("PLACEHOLDER", VT_TAGS[vt])
                source = kit_lib_dir / name
                if not source.exists():
                    fail(f"missing kit Liberty {source}")
                libs[corner].append(unpack(source, lib_dir))

    # fakeram views exist only at the typical corner and serve every corner
    macro_libs = []
    macro_lefs = []
    for macro in macros:
        lib = kit_lib_dir / f"{macro}.lib"
        lef = platform / "lef" / f"{macro}.lef"
        if not lib.exists() or not lef.exists():
            fail(f"missing views of macro {macro}")
        macro_libs.append(lib)
        macro_lefs.append(lef)

    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in vt_list]
    cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds" for vt in vt_list]
    for path in [tech_lef, *cell_lefs, *cell_gds]:
        if not path.exists():
            fail(f"missing kit file {path}")

    # Cells with a Liberty view, the only ones a tool can map logic to. The SRAM
    # flavour is never read, and tap, fill and decap cells exist only in the LEF.
    names = set()
    for lib in libs["slow"]:
        names.update(liberty_cells(lib))
    physical = set()
    for lef in cell_lefs:
        physical.update(re.findall(r"^MACRO\s+(\w+)", lef.read_text(), re.MULTILINE))

    # dont-use: the kit's own list (the weak *xp* and *x1p* cells, scan flops and
    # clock gates), then ours on top of it
    kit_dont_use = kit["DONT_USE_CELLS"].split()
    own_dont_use = [
        # flops that have no scan twin (Q output) or that the scan swap doesn't map
        "DFFHQx4_*", "DFFLQx4_*", "DFFLQNx*",
        # asynchronous set and reset: no scan flop has them
        "DFFASRHQNx1_*",
        # latches
        "DHLx*", "DLLx*",
        # ties come only from hilomap and the placer's tie repair
        "TIEHIx1_*", "TIELOx1_*",
    ]
    dont_use = expand(kit_dont_use + own_dont_use, names)

    def pick(cells, tag=first, known=names):
        chosen = [f"{cell}_ASAP7_75t_{tag}" for cell in cells]
        missing = [cell for cell in chosen if cell not in known]
        if missing:
            fail(f"kit has no {missing}")
        return chosen

    # flops for synthesis and their scan twins (QN only, no reset)
    synth_flops = pick(["DFFHQNx1", "DFFHQNx2", "DFFHQNx3"])
    scan_flops = pick(["SDFHx1", "SDFHx2", "SDFHx3"])

    # clock tree in the first flavour, which also gives the flops
    cts_buffers = pick(["BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f"])
    cts_inverters = pick(["INVx4", "INVx5", "INVx6", "INVx8", "INVx11", "INVx13"])

    # hold fixing: the kit's *xp* bars the HB delay cells, so BUFx2 in RVT, the slowest flavour we read
    hold_buffers = pick(["BUFx2"], "R")

    tie_high = pick(["TIEHIx1"])[0]
    tie_low = pick(["TIELOx1"])[0]
    fill_cells = pick(["FILLERxp5", "FILLER"], known=physical)
    decap_cells = pick(["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"], known=physical)
    tap_cell = pick(["TAPCELL"], known=physical)[0]

    for cell in [*synth_flops, *cts_buffers, *cts_inverters, *hold_buffers]:
        if cell in dont_use:
            fail(f"{cell} is both listed for use and barred")

    out = args.out
    lists = {
        "lib_slow.txt": libs["slow"],
        "lib_typical.txt": libs["typical"],
        "lib_fast.txt": libs["fast"],
        "macro_libs.txt": macro_libs,
        "lefs.txt": [tech_lef, *cell_lefs, *macro_lefs],
        "gds.txt": cell_gds,
        "dont_use.txt": dont_use,
        "synth_flops.txt": synth_flops,
        "scan_map.txt": [f"{flop} {scan}" for flop, scan in zip(synth_flops, scan_flops)],
        "cts_buffers.txt": cts_buffers + cts_inverters,
        "hold_buffers.txt": hold_buffers,
        "tie_cells.txt": [f"{tie_high} H", f"{tie_low} L"],
        "fill_cells.txt": fill_cells + decap_cells,
        "tap_cell.txt": [tap_cell],
        "slvt_cap.txt": [f"{slvt_cap_pct:g}"],
    }
    for name, items in lists.items():
        (out / name).write_text("".join(f"{item}\n" for item in items))

    tcl = f"""# generated by flow/tech_setup.py from {platform}
set platform_dir {platform}
set vt_list {{{' '.join(vt_list)}}}
set site asap7sc7p5t
set tech_lef {tech_lef}
set cell_lefs {tcl_list(cell_lefs)}
set macro_lefs {tcl_list(macro_lefs)}
set cell_gds {tcl_list(cell_gds)}
set lib_slow {tcl_list(libs['slow'])}
set lib_typical {tcl_list(libs['typical'])}
set lib_fast {tcl_list(libs['fast'])}
set macro_libs {tcl_list(macro_libs)}
set macro_masters {{{' '.join(macros)}}}
set dont_use {tcl_list(dont_use)}
set synth_flops {tcl_list(synth_flops)}
set scan_map {tcl_list([f'{{{flop} {scan}}}' for flop, scan in zip(synth_flops, scan_flops)])}
set cts_buffers {tcl_list(cts_buffers)}
set cts_inverters {tcl_list(cts_inverters)}
set hold_buffers {tcl_list(hold_buffers)}
set tie_high {{{tie_high} H}}
set tie_low {{{tie_low} L}}
set fill_cells {tcl_list(fill_cells)}
set decap_cells {tcl_list(decap_cells)}
set tap_cell {tap_cell}
set slvt_cap_pct {slvt_cap_pct:g}
set rcx_rules {platform / 'rcx_patterns.rules'}
"""
    (out / "tech.tcl").write_text(tcl)
    print(f"tech_setup: {len(dont_use)} cells barred, {len(libs['slow'])} Liberty files a corner, written to {out}")


if __name__ == "__main__":
    main()
