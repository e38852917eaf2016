#!/usr/bin/env python3
"""Holds a register-bank table to the gating rule and the gate count of the chapter Power and clocking."""

import argparse
import csv
import re
import sys
from pathlib import Path

MIN_BITS = 8
MIN_HOLD = 0.5
GATE_CELL = re.compile(r"^\s*ICG\w*_ASAP7_75t_\w+\s")


class RuleError(Exception):
    pass


def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and set(lines[index + 1].strip()) == {"~"}:
            body = []
            for later, next_line in enumerate(lines[index + 2:], index + 2):
                if later + 1 < len(lines) and set(lines[later + 1].strip()) == {"~"} and next_line.strip():
                    break
                body.append(next_line)
            return body
    raise RuleError(f"no section '{title}' in the chapter")


def simple_table(lines):
    """rows of the first simple table in the lines, as lists of cells cut at the rule's columns"""
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise RuleError("no table in the section")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[start:end if column + 1 < len(spans) else None].strip()
                 for column, (start, end) in enumerate(spans)]
        rows.append(cells)
    return rows


def exemptions(chapter):
    names = []
    for cells in simple_table(section(chapter, "Registers left ungated")):
        match = re.fullmatch(r"``([\w.\[\]*]+)``", cells[0])
        if match:
            names.append(match.group(1))
        elif cells[0]:
            raise RuleError(f"unparsed register name '{cells[0]}'")
    if not names:
        raise RuleError("the table of registers left ungated names no register")
    return names


def planned_gates(chapter):
    rows = simple_table(section(chapter, "Gating rule"))
    total = 0
    for cells in rows:
        if not cells[0]:
            continue
        for cell in cells[1:3]:
            if not re.fullmatch(r"\d+", cell):
                raise RuleError(f"unparsed gate count '{cell}' in the row of {cells[0]}")
            total += int(cell)
    match = re.search(r"has (\d+) gates\.", " ".join(section(chapter, "Gating rule")))
    if not match:
        raise RuleError("the chapter states no gate count of the release")
    if int(match.group(1)) != total:
        raise RuleError(f"the unit table sums to {total} gates, the chapter states {match.group(1)}")
    return total


def pattern(name):
    regex = re.escape(name).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.compile(regex + "$")


def read_banks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise RuleError(f"no bank in {path}")
    for row in rows:
        for field in ("bank", "width", "gated_bits", "hold_share"):
            if row.get(field) in (None, ""):
                raise RuleError(f"bank row without {field}: {row}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banks", help="the register-bank table's CSV")
    parser.add_argument("--chapter", required=True, help="the chapter Power and clocking")
    parser.add_argument("--netlist", required=True, help="the netlist whose clock gates are counted")
    args = parser.parse_args()
    try:
        for path in (args.banks, args.chapter, args.netlist):
            if not Path(path).is_file():
                raise RuleError(f"no such file: {path}")
        chapter = Path(args.chapter).read_text()
        exempt = [(name, pattern(name)) for name in exemptions(chapter)]
        planned = planned_gates(chapter)
        banks = read_banks(args.banks)
        with open(args.netlist) as handle:
            built = sum(1 for line in handle if GATE_CELL.match(line))
    except (RuleError, OSError, ValueError) as error:
        print(f"gating rule: cannot run: {error}")
        return 1

    misses = []
    used = set()
    qualifying = 0
    for row in banks:
        width = int(row["width"])
        hold = float(row["hold_share"])
        if width < MIN_BITS or hold < MIN_HOLD:
            continue
        qualifying += 1
        if int(row["gated_bits"]) == width:
            continue
        names = [name for name, regex in exempt if regex.match(row["bank"])]
        if names:
            used.update(names)
            continue
        misses.append(f"  {row['bank']}: {width} bits, holds {100 * hold:.1f}%, "
                      f"{row['gated_bits']} bits gated, not named as left ungated")
    stale = [name for name, _ in exempt if name not in used]
    for name in stale:
        misses.append(f"  {name}: named as left ungated, but no ungated bank of 8 bits or more that holds"
                      " in half of the cycles matches it")
    if built != planned:
        misses.append(f"  the netlist has {built} clock gates, the chapter {planned}")
    verdict = "FAIL" if misses else "PASS"
    print(f"gating rule: {verdict}, {qualifying} banks of {MIN_BITS} bits or more hold in half of the cycles, "
          f"{len(exempt)} names left ungated, {built} clock gates in the netlist against {planned} in the chapter")
    for line in misses[:40]:
        print(line)
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
