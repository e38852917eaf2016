#!/usr/bin/env python3
"""The worst paths of a sign-off timing report, with their start and end points.

Reads a report of full paths (setup.rpt or hold.rpt of one mode and corner) and prints the
worst ones of the clock groups as a reStructuredText table, slack in ps. A report with no
path, or a path without its slack, fails.
"""
import argparse
import re
import sys


def paths(text):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise SystemExit(f"worst_paths: a path from {start} has no end point, group or slack")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1), group.group(1).strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--groups", nargs="+", default=["clk_core", "clk_pb"])
    args = parser.parse_args()
    with open(args.report) as handle:
        found = [path for path in paths(handle.read()) if path[3] in args.groups]
    if not found:
        raise SystemExit(f"worst_paths: no path of {' '.join(args.groups)} in {args.report}")
    found.sort()
    rows = [("Slack (ps)", "Start point", "End point")]
    rows += [(f"{slack:.1f}", start, end) for slack, start, end, _ in found[:args.count]]
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
