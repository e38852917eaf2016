#!/usr/bin/env python3
"""Size the core and the floorplan's regions from a synthesized netlist.

The core is 1.6 wide to 1 high and holds at the given utilization the cells (with
the area that the scan swap adds), the macros, the taps and the buffers and
sizing of the global placement.  The last two are not in the netlist: the taps
are taken as a share of the core and the placement's growth as a share of the
cell area, both from the settings, which give the run that measured them.  Macro columns keep their
widths; the logic regions share the rest of the core width in proportion to
the cell area of the instances that each one holds.
"""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

READ_SETTINGS = r"""
set env(FLOW_PLATFORM) [lindex $argv 1]
set env(FLOW_STACK) [lindex $argv 2]
source [lindex $argv 0]
foreach name {cell_lefs macro_lefs macro_halo region_widths region_members core_margin tap_share place_growth} {
  puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""


def read_settings(path, platform):
    run = subprocess.run(["tclsh", "/dev/stdin", str(path), str(platform), "."], input=READ_SETTINGS,
                         capture_output=True, text=True)
    if run.returncode:
        raise SystemExit(f"size_floorplan: cannot read {path}: {run.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    return values


def tcl_pairs(text):
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    words = [word.strip("{}") for word in words]
    return list(zip(words[0::2], words[1::2]))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes.setdefault(macro, (float(match.group(1)), float(match.group(2))))
    return sizes


def netlist_cells(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        yield master, name.lstrip("\\")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen core in um: print its starting utilization instead of sizing one")
    parser.add_argument("--least-width", type=float, default=10.0,
                        help="narrowest logic region, for port buffers and macro pin access")
    args = parser.parse_args(argv)

    settings = read_settings(args.settings, args.platform)
    sizes = lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    halo = float(settings["macro_halo"])
    members = tcl_pairs(settings["region_members"])
    widths = tcl_pairs(settings["region_widths"])

    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    scan_growth = 0.0
    region_area = {region: 0.0 for region, _ in members}
    unplaced = 0.0
    for master, name in netlist_cells(args.netlist):
        if master not in sizes:
            raise SystemExit(f"size_floorplan: no LEF size for {master}")
        width, height = sizes[master]
        area = width * height
        if master.startswith("fake"):
            macro_area += area
            continue
        cell_area += area
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if match:
            flops += 1
            twin = sizes[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
            area += (twin[0] - width) * height
            scan_growth += (twin[0] - width) * height
        for region, patterns in members:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split()):
                region_area[region] += area
                break
        else:
            unplaced += area

    print(f"cells              {cell_area:10.1f} um2")
    print(f"scan growth        {scan_growth:10.1f} um2 ({flops} flip-flops)")
    print(f"macros             {macro_area:10.1f} um2")
    tap_share = float(settings["tap_share"])
    growth = float(settings["place_growth"]) * cell_area
    print(f"placement growth   {growth:10.1f} um2 ({float(settings['place_growth']):.2%} of the cells)")
    if args.core:
        core_width, core_height = args.core
        core = core_width * core_height
        print(f"core               {core_width:.3f} x {core_height:.3f} um, frozen")
        print(f"taps               {tap_share * core:10.1f} um2 ({tap_share:.2%} of the core)")
        print(f"utilization        {100 * (cell_area + scan_growth + macro_area + growth) / core + 100 * tap_share:10.1f} %")
    else:
        core = (cell_area + scan_growth + macro_area + growth) / (args.utilization - tap_share)
        core_width = math.sqrt(core * args.aspect)
        core_height = core / core_width
        core_width = math.ceil(core_width / 0.054) * 0.054
        core_height = math.ceil(core_height / 0.27) * 0.27
        print(f"taps               {tap_share * core:10.1f} um2 ({tap_share:.2%} of the core)")
        print(f"core at {args.utilization:.0%}        {core:10.1f} um2")
        print(f"core               {core_width:.3f} x {core_height:.3f} um")
        print(f"utilization        {100 * (cell_area + scan_growth + macro_area + growth + tap_share * core) / (core_width * core_height):10.1f} % of the rounded core")

    columns = {region: float(width) for region, width in widths if region not in region_area}
    logic_width = core_width - sum(columns.values())
    attributed = sum(region_area.values())
    print(f"cells outside a region {unplaced:.1f} um2, shared in proportion")

    # regions below the least width get it, and the others share what is left
    share = {region: area / attributed for region, area in region_area.items()}
    fixed = {}
    while True:
        free = logic_width - sum(fixed.values())
        weight = sum(share[region] for region in share if region not in fixed)
        narrow = [region for region in share if region not in fixed
                  and free * share[region] / weight < args.least_width]
        if not narrow:
            break
        for region in narrow:
            fixed[region] = args.least_width
    free = logic_width - sum(fixed.values())
    weight = sum(share[region] for region in share if region not in fixed)
    print("region     cells um2   width um")
    for region, _ in widths:
        if region in columns:
            print(f"{region:9s} {'':10s} {columns[region]:9.2f}")
        else:
            width = fixed.get(region, free * share[region] / weight if weight else 0.0)
            print(f"{region:9s} {region_area[region]:10.1f} {width:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
