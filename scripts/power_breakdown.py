#!/usr/bin/env python3
"""Power of a sign-off run by cell group and threshold voltage, from its per-instance table."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def group_of(instance, cell):
    if PHYSICAL.match(cell):
        return "physical"
    if not CELL.match(cell):
        return "macros"
    if instance.startswith(("clkbuf", "macro_clock_buf")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


# the logic's own parts, by the name prefix that the flow's repair gives its cells
def part_of(instance):
    for prefix in ("rebuffer", "remap", "input", "output", "split", "load_slew", "max_cap", "max_length"):
        if instance.startswith(prefix):
            return prefix
    return "synthesized"


def new_row():
    return {"cells": 0, **{field: 0.0 for field in FIELDS}}


def add(row, record):
    row["cells"] += 1
    for field in FIELDS:
        row[field] += float(record[field])


def table(title, rows, total=None):
    lines = [title, ""]
    head = ("Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW")
    width = max(len(head[0]), *(len(name) for name in rows), 5)
    rule = "=" * width + "  " + "  ".join("=" * max(len(h), 9) for h in head[1:])
    widths = [width] + [max(len(h), 9) for h in head[1:]]
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    body = list(rows.items()) + ([("total", total)] if total else [])
    for name, row in body:
        cells = [name, f"{row['cells']:,}"] + [f"{row[field] * 1e3:.3f}" for field in FIELDS]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of the design")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the sign-off added to the macros")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        with open(folder / "power" / "instances.tsv", newline="") as handle:
            records = list(csv.DictReader(handle, delimiter="\t"))
        figures = json.loads((folder / "report.json").read_text())["figures"]
        declared = {}
        if args.limits:
            with open(args.limits, "rb") as handle:
                declared = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError, KeyError) as error:
        print(f"power breakdown: cannot run: {error}")
        return 1
    if not records or set(FIELDS) - set(records[0]):
        print("power breakdown: cannot run: the instance table is empty or lacks a power column")
        return 1

    groups = defaultdict(new_row)
    parts = defaultdict(new_row)
    thresholds = defaultdict(new_row)
    macro_counts = defaultdict(int)
    total = new_row()
    for record in records:
        instance, cell = record["instance"], record["cell"]
        group = group_of(instance, cell)
        add(groups[group], record)
        add(total, record)
        if group == "other logic":
            add(parts[part_of(instance)], record)
        if group == "macros":
            macro_counts[cell] += 1
            add(thresholds["macros"], record)
        elif group != "physical":
            vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[CELL.match(cell).group(2)]
            add(thresholds[vt], record)
            if group == "other logic":
                add(thresholds[f"{vt} other logic"], record)

    order = ("macros", "clock tree", "registers", "hold buffers", "other logic", "physical")
    print(table("Power by group", {name: groups[name] for name in order if name in groups}, total))
    print(table("Other logic by origin", dict(sorted(parts.items(), key=lambda item: -item[1]["total_w"]))))
    print(table("Power by threshold voltage", dict(sorted(thresholds.items()))))

    # the table holds what the timer computed, and the sign-off adds each macro's stated power on top
    declared_mw = sum(float(declared.get(cell, 0.0)) * count for cell, count in macro_counts.items())
    table_mw = total["total_w"] * 1e3
    print("Against the sign-off report")
    print("")
    print(f"table total {table_mw:.3f} mW, stated macro power {declared_mw:.3f} mW, sum {table_mw + declared_mw:.3f} mW")
    print(f"report power_mw {figures['power_mw']:.3f} mW, difference {figures['power_mw'] - table_mw - declared_mw:+.3f} mW")
    macro_mw = groups["macros"]["total_w"] * 1e3
    print(f"table macros {macro_mw:.3f} mW + stated {declared_mw:.3f} mW = {macro_mw + declared_mw:.3f} mW, "
          f"report macro_power_mw {figures['macro_power_mw']:.3f} mW")
    clock_mw = groups["clock tree"]["total_w"] * 1e3
    print(f"table clock tree {clock_mw:.3f} mW, report clock_power_mw {figures['clock_power_mw']:.3f} mW")
    sequential_mw = groups["registers"]["total_w"] * 1e3
    print(f"table registers {sequential_mw:.3f} mW, report sequential_power_mw {figures['sequential_power_mw']:.3f} mW")
    logic_mw = (groups["other logic"]["total_w"] + groups["hold buffers"]["total_w"]) * 1e3
    print(f"table other logic and hold buffers {logic_mw:.3f} mW, "
          f"report combinational_power_mw {figures['combinational_power_mw']:.3f} mW")
    leakage_mw = total["leakage_w"] * 1e3
    print(f"table leakage {leakage_mw:.3f} mW, report leakage_power_mw {figures['leakage_power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
