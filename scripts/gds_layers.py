#!/usr/bin/env python3
"""Fail when a GDS holds a shape on a layer above the block's top metal, as the platform's layer map numbers them."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9", "Pad")


def forbidden_layers(lyt):
    """{GDS layer number: name} of the forbidden layers, from the layer map and the connectivity symbols."""
    text = Path(lyt).read_text(errors="replace")
    numbers = {}
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text) + re.findall(r"<symbols>([\w.]+)='(\d+)/\d+'</symbols>", text)
    for name, layer in pairs:
        if name.split(".")[0] in FORBIDDEN:
            numbers.setdefault(int(layer), name.split(".")[0])
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    default = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"
    parser.add_argument("--lyt", default=default, help="technology file with the layer map")
    args = parser.parse_args()

    try:
        numbers = forbidden_layers(args.lyt)
    except OSError as error:
        print(f"gds layers: cannot run: {error}")
        return 1
    missing = sorted({"M8", "M9", "V7", "V8"} - set(numbers.values()))
    if missing:
        print(f"gds layers: cannot run: the layer map gives no number for {', '.join(missing)}")
        return 1
    if not Path(args.gds).is_file():
        print(f"gds layers: cannot run: no GDS {args.gds}")
        return 1

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if not tops:
        print(f"gds layers: cannot run: {args.gds} has no top cell")
        return 1

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            count, first = 0, None
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                if first is None:
                    first = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
                count += 1
                iterator.next()
            if count:
                found += count
                print(f"  {count} shapes on {numbers[info.layer]} ({info.layer}/{info.datatype}) under {top.name}, first at {first}")
    listed = ", ".join(f"{name} {layer}" for layer, name in sorted(numbers.items()))
    print(f"gds layers: {'FAIL' if found else 'pass'}, {found} shapes above M7 ({listed}) in {Path(args.gds).name}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
