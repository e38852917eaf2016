#!/usr/bin/env python3
"""Derive the M7 metal stack of the block from the installed ASAP7 platform.

Every routing and cut layer above the top layer is removed from the
technology LEF, together with the vias and via rules that use it, from the
extraction rules and from the layer RC and track scripts.  The run fails when
a cell or macro abstract draws on a removed layer.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path


class StackError(Exception):
    pass


def lef_blocks(text):
    """Split LEF text into (kind, name, lines) items; kind is None for loose lines."""
    lines = text.splitlines(keepends=True)
    items = []
    index = 0
    opener = re.compile(r"^\s*(LAYER|VIA|VIARULE|MACRO|SITE|NONDEFAULTRULE)\s+(\S+)")
    while index < len(lines):
        match = opener.match(lines[index])
        # "LAYER M1 ;" inside a block is a statement, never an opener
        if match and not lines[index].rstrip().endswith(";"):
            kind, name = match.groups()
            end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            stop = index + 1
            while stop < len(lines) and not end.match(lines[stop]):
                stop += 1
            if stop == len(lines):
                raise StackError(f"{kind} {name} has no END line")
            items.append((kind, name, lines[index:stop + 1]))
            index = stop + 1
        else:
            items.append((None, None, [lines[index]]))
            index += 1
    return items


def layer_order(items):
    order = []
    for kind, name, body in items:
        if kind != "LAYER":
            continue
        layer_type = None
        for line in body:
            match = re.match(r"^\s*TYPE\s+(\S+)\s*;", line)
            if match:
                layer_type = match.group(1)
                break
        order.append((name, layer_type))
    return order


def removed_layers(order, top_layer):
    names = [name for name, _ in order]
    if top_layer not in names:
        raise StackError(f"top layer {top_layer} is not in the technology LEF")
    top = names.index(top_layer)
    return [name for name, kind in order[top + 1:] if kind in ("ROUTING", "CUT")]


def used_layers(body):
    found = set()
    for line in body:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            found.add(match.group(1))
    return found


def cut_tech_lef(text, top_layer):
    items = lef_blocks(text)
    removed = removed_layers(layer_order(items), top_layer)
    gone = set(removed)
    kept = []
    dropped = {"LAYER": [], "VIA": [], "VIARULE": [], "NONDEFAULTRULE": []}
    for kind, name, body in items:
        if kind == "LAYER" and name in gone:
            dropped["LAYER"].append(name)
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and used_layers(body) & gone:
            dropped[kind].append(name)
            continue
        kept.append("".join(body))
    result = "".join(kept)
    leftover = [name for name in gone
                if re.search(r"\bLAYER\s+" + re.escape(name) + r"\b", result)]
    if leftover:
        raise StackError("removed layers still named: " + ", ".join(sorted(leftover)))
    return result, removed, dropped


def check_abstract(path, gone):
    """Return the (macro, layer) pairs of an abstract that use removed layers."""
    text = Path(path).read_text()
    hits = []
    for kind, name, body in lef_blocks(text):
        if kind in ("MACRO", "VIA"):
            for layer in sorted(used_layers(body) & gone):
                hits.append((name, layer))
    return hits


def metal_numbers(items, removed):
    routing = [name for name, kind in items if kind == "ROUTING"]
    return {name: routing.index(name) + 1 for name in routing}


def cut_rcx_rules(text, keep_metals):
    """Keep metals 1..keep_metals of an OpenRCX pattern file."""
    chunks = re.split(r"\n(?=Metal \d+ )", text)
    head, chunks = chunks[0], chunks[1:]
    head = re.sub(r"LayerCount\s+\d+", f"LayerCount {keep_metals}", head)
    tail = ""
    if chunks and "END DensityModel" in chunks[-1]:
        last, _, rest = chunks[-1].partition("END DensityModel")
        chunks[-1] = last
        tail = "END DensityModel" + rest
    out = []
    for chunk in chunks:
        title = chunk.splitlines()[0].split()
        metal = int(title[1])
        if metal > keep_metals:
            continue
        numbers = [int(word) for word in title[3:] if word.isdigit()]
        if numbers and max(numbers) > keep_metals:
            continue
        out.append(chunk)

    # the top metal has nothing above it, as the last metal of the full file
    final = []
    for chunk in out:
        title = chunk.splitlines()[0].split()
        metal = int(title[1])
        if metal == keep_metals and len(title) == 3:
            if title[2] == "OVERUNDER":
                continue
            if title[2] in ("UNDER", "DIAGUNDER"):
                chunk = f"Metal {metal} {title[2]}\nWIDTH Table 0 entries: \n"
        final.append(chunk.rstrip("\n") + "\n")
    body = "\n".join(final)
    return head.rstrip("\n") + "\n\n" + body + tail


def cut_tcl_lines(text, gone):
    pattern = re.compile(r"-(?:layer|via)\s+(\S+)|^\s*make_tracks\s+(\S+)")
    kept = []
    for line in text.splitlines(keepends=True):
        match = pattern.search(line)
        if match and (match.group(1) or match.group(2)) in gone:
            continue
        kept.append(line)
    return "".join(kept)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--tech-lef", default="lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--abstract", action="append", default=[],
                        help="cell or macro LEF to check, relative to the platform or absolute")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    platform = Path(args.platform)
    out = Path(args.out)
    try:
        tech_text = (platform / args.tech_lef).read_text()
        tech, removed, dropped = cut_tech_lef(tech_text, args.top_layer)
        gone = set(removed)

        failures = []
        for name in args.abstract:
            path = Path(name) if os.path.isabs(name) else platform / name
            if not path.is_file():
                raise StackError(f"abstract {path} is missing")
            for macro, layer in check_abstract(path, gone):
                failures.append(f"{path.name}: {macro} uses removed layer {layer}")
        if failures:
            raise StackError("\n".join(failures))

        order = layer_order(lef_blocks(tech_text))
        routing = [name for name, kind in order if kind == "ROUTING"]
        keep_metals = routing.index(args.top_layer) + 1
        rcx = cut_rcx_rules((platform / "rcx_patterns.rules").read_text(), keep_metals)
        set_rc = cut_tcl_lines((platform / "setRC.tcl").read_text(), gone)
        tracks = cut_tcl_lines((platform / "openRoad" / "make_tracks.tcl").read_text(), gone)
    except (OSError, StackError, ValueError) as error:
        print(f"derive_stack: {error}", file=sys.stderr)
        return 1

    out.mkdir(parents=True, exist_ok=True)
    (out / "tech.lef").write_text(tech)
    (out / "rcx_patterns.rules").write_text(rcx)
    (out / "setRC.tcl").write_text(set_rc)
    (out / "make_tracks.tcl").write_text(tracks)
    summary = {
        "platform": str(platform),
        "top_layer": args.top_layer,
        "removed_layers": removed,
        "removed_vias": dropped["VIA"],
        "removed_via_rules": dropped["VIARULE"],
        "routing_layers": routing[:keep_metals],
        "abstracts_checked": args.abstract,
    }
    (out / "stack.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"derive_stack: {args.top_layer} stack in {out}, removed {' '.join(removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
