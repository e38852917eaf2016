#!/usr/bin/env python3
"""Copy a Liberty view with every value of one timing arc moved by a fixed amount."""

import argparse
import re
import sys
from pathlib import Path


def move_arc(text, pin, related, kind, amount):
    """The text with the tables of the one timing group of pin, related pin and timing type moved."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"no pin {pin}")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        at = start + match.start()
        depth, cursor = 0, text.index("{", at)
        while True:
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        body = text[at:cursor + 1]
        if f'related_pin : "{related}";' in body and re.search(rf"timing_type : {kind};", body):
            groups.append((at, cursor + 1))
    if len(groups) != 1:
        raise ValueError(f"{len(groups)} timing groups of {pin} from {related} of type {kind}, not one")
    at, stop = groups[0]
    count = 0

    def shift(values):
        nonlocal count
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + amount:.4g}", values.group(1))
        count += len(re.findall(r"-?\d+(?:\.\d+)?", values.group(1)))
        return f"values({numbers})"

    body = re.sub(r"values\(([^)]*)\)", shift, text[at:stop])
    if not count:
        raise ValueError(f"no values in the {kind} group of {pin}")
    return text[:at] + body + text[stop:], count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as hold_rising")
    parser.add_argument("--ps", type=float, required=True, help="amount added to every value")
    args = parser.parse_args()
    try:
        text, count = move_arc(args.view.read_text(), args.pin, args.related, args.type, args.ps)
    except (OSError, ValueError) as error:
        print(f"move arc: cannot run: {error}")
        return 1
    args.out.write_text(text)
    print(f"move arc: {count} values of {args.pin} {args.type} from {args.related} moved by {args.ps:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
