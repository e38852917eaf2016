#!/usr/bin/env python3
"""Apply the constraints' early and late derates to the delay arcs of a written timing view.

The model writer derates the setup, hold and pulse-width checks of a view but
leaves its clock-to-output arcs and clock tree paths as they were before the
derates, so that a chip would see each output and the insertion 5% early at
the late corner of the analysis. The groups with an sdf_cond hold the early
times, the others the late ones.
"""

import argparse
import re
import sys
from pathlib import Path

DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")
MARK = "delay arcs derated"


def derates(sdc):
    """(early, late) of the design-wide set_timing_derate lines."""
    found = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["set_timing_derate"] and len(words) == 3 and words[1] in ("-early", "-late"):
            found[words[1][1:]] = float(words[2])
    if set(found) != {"early", "late"}:
        raise ValueError(f"{sdc} sets no design-wide early and late derate")
    return found["early"], found["late"]


def groups(text, opener):
    """(start, end) of each group that begins with opener, braces counted."""
    for match in re.finditer(re.escape(opener), text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1
                    break


def scale_values(body, factor):
    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) * factor:.6g}", match.group(2))
        return match.group(1) + numbers
    return re.sub(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)", scaled, body)


def derate(text, early, late):
    if MARK in text:
        raise ValueError("the view is derated already")
    pieces, last, counts = [], 0, {"early": 0, "late": 0}
    for start, end in groups(text, "timing() {"):
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in DELAY_TYPES:
            continue
        side = "early" if "sdf_cond" in body or kind.group(1) == "min_clock_tree_path" else "late"
        counts[side] += 1
        pieces += [text[last:start], scale_values(body, early if side == "early" else late)]
        last = end
    pieces.append(text[last:])
    header = f"/* {MARK} by flow/derate_views.py: early {early:g}, late {late:g} */\n"
    return header + "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--sdc", required=True, help="constraints the view was written from")
    args = parser.parse_args()
    try:
        early, late = derates(args.sdc)
        text, counts = derate(Path(args.view).read_text(), early, late)
    except (OSError, ValueError) as error:
        print(f"derate views: cannot run: {error}")
        return 1
    if not counts["late"]:
        print(f"derate views: cannot run: no delay arcs in {args.view}")
        return 1
    Path(args.view).write_text(text)
    print(f"derate views: {args.view}, {counts['early']} early arcs x {early:g}, {counts['late']} late arcs x {late:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
