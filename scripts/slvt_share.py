#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# taps, fillers and decaps carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def masters_of_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError("no module")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF")
    args = parser.parse_args()

    try:
        text = Path(args.design).read_text(errors="replace")
        masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"slvt share: cannot run: {error}")
        return 1

    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt share: cannot run: no standard cells in {args.design}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share: {verdict}, {share:.1f}% SLVT (max {LIMIT_PCT:g}%), {counts['SL']} of {total} cells "
          f"({counts['R']} RVT, {counts['L']} LVT) in {Path(args.design).name}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
