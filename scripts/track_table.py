#!/usr/bin/env python3
"""Table of the M5 to M7 routing tracks that power straps take and that signal wires use, from a routed DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

LAYERS = ("M5", "M6", "M7")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_layers(lef):
    """{layer: (direction, width, spacing)} in microns from a technology LEF."""
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", Path(lef).read_text(errors="replace"), re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if direction and width and spacing:
            layers[match.group(1)] = (direction.group(1).upper(), float(width.group(1)), float(spacing.group(1)))
    return layers


def paths(routing):
    """(layer, width or None, [(x, y)]) for each ROUTED or NEW part of the statements of a net section."""
    found = []
    for statement in routing.split(";"):
        statement = re.sub(r"\b(RECT|VIRTUAL)\s*\([^)]*\)", "", statement)
        for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            head = re.match(r"\s*(\S+)(?:\s+(\d+))?", part)
            points, last = [], (None, None)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(last)
            found.append((head.group(1), int(head.group(2)) if head.group(2) else None, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    default_lef = Path(os.environ.get("FLOW_STACK", "build/flow/stack")) / "tech.lef"
    parser.add_argument("--lef", default=default_lef, help="technology LEF (default: the derived stack's)")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text(errors="replace")
        rules = read_layers(args.lef)
        scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        special = section(text, "SPECIALNETS")
        nets = section(text, "NETS")
    except (OSError, ValueError, AttributeError) as error:
        print(f"track table: cannot run: {error or 'no UNITS or DIEAREA'}")
        return 1

    problems, rows = [], []
    for layer in LAYERS:
        if layer not in rules:
            problems.append(f"the LEF has no direction, width and spacing for {layer}")
            continue
        direction, width, spacing = rules[layer]
        # vertical wires run on X tracks, horizontal ones on Y tracks
        axis = "X" if direction == "VERTICAL" else "Y"
        positions = set()
        for start, count, step in re.findall(rf"^TRACKS\s+{axis}\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;", text, re.M):
            positions.update(int(start) + index * int(step) for index in range(int(count)))
        if not positions:
            problems.append(f"the DEF has no {axis} tracks on {layer}")
            continue
        positions = sorted(positions)
        span = (die[3] - die[1]) if axis == "X" else (die[2] - die[0])
        total = len(positions) * span

        # a track is taken where a minimum wire on it would come closer to the strap than the spacing
        taken, taken_length, straps = set(), 0, 0
        for wire_layer, strap_width, points in paths(special):
            if wire_layer != layer or not strap_width or len(points) < 2:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                centre, length = (x1, abs(y2 - y1)) if axis == "X" else (y1, abs(x2 - x1))
                if length == 0:
                    continue
                straps += 1
                reach = strap_width / 2 + (spacing + width / 2) * scale
                blocked = [position for position in positions if abs(position - centre) < reach]
                taken.update(blocked)
                taken_length += len(blocked) * length

        signal_length = 0
        for wire_layer, _, points in paths(nets):
            if wire_layer == layer:
                signal_length += sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
        rows.append((layer, direction.lower(), len(positions), straps, len(taken),
                     100.0 * taken_length / total, 100.0 * signal_length / total, signal_length / scale))

    if not problems and not any(row[7] for row in rows):
        problems.append("no signal wire on M5 to M7: the DEF is not routed")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"track table: cannot run on {args.def_file}")
        return 1

    header = ("Layer", "Direction", "Tracks", "Straps", "Tracks under straps", "Power share (%)", "Signal use (%)")
    cells = [header] + [(layer, direction, str(tracks), str(straps), str(taken), f"{power:.1f}", f"{signal:.1f}")
                        for layer, direction, tracks, straps, taken, power, signal, _ in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    table.append(rule)
    for line in table:
        print(line)

    if args.rst:
        lines = [f".. generated by scripts/track_table.py from {Path(args.def_file).name}; do not edit", "",
                 "Routing tracks of M5 to M7 in the routed layout. Shares are of the total track length over the die.", ""]
        Path(args.rst).write_text("\n".join(lines + table) + "\n")
    summary = ", ".join(f"{layer} {power:.1f}% power {signal:.1f}% signal" for layer, _, _, _, _, power, signal, _ in rows)
    print(f"track table: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
