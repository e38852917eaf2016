#!/usr/bin/env python3
"""Hold a block's LEF abstract to the derived stack and the planned pins.

Fails on a layer or via that the stack's technology LEF does not define, on a
signal pin off its planned edge or layer, and on a routing layer whose
obstructions leave part of the core open beyond the cut-outs at the pins.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

EDGES = ("west", "east", "south", "north")


class AbstractError(Exception):
    pass


def statements(text):
    """Yield the words of each LEF statement; a block's opening or END line is a statement too."""
    pending = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and ";" not in words and words[0] not in ("RECT", "POLYGON"):
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        yield pending


def read_stack(path):
    """Layer names with their types, and via names, defined by a technology LEF."""
    text = Path(path).read_text(errors="replace")
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        layers[match.group(1)] = kind.group(1) if kind else None
    vias = set(re.findall(r"^VIA\s+(\S+)[^;\n]*$", text, re.M))
    if not layers:
        raise AbstractError(f"no layers in {path}")
    return layers, vias


def read_abstract(path, units=1000):
    """The first macro of a LEF file: size, pins and obstructions in database units."""
    text = Path(path).read_text(errors="replace")
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    scale = lambda value: round(float(value) * units)
    macro = {"name": None, "size": None, "pins": {}, "obs": [], "via_defs": {}, "units": units}
    pin = None
    section = None
    layer = None
    via_def = None
    unread = []
    for words in statements(text):
        key = words[0]
        if via_def is not None:
            if key == "END" and words[1:] == [via_def]:
                via_def = None
            elif key == "LAYER":
                macro["via_defs"][via_def].add(words[1])
            continue
        if key == "VIA" and len(words) >= 2 and section is None:
            via_def = words[1]
            macro["via_defs"][via_def] = set()
            continue
        if key == "MACRO":
            if macro["name"] is not None:
                break
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (scale(words[1]), scale(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": [], "vias": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section in ("pin", "obs"):
            numbers = [word for word in words[1:] if word not in ("MASK",)]
            if key == "RECT" and words[1] == "MASK":
                numbers = words[3:]
            try:
                points = [scale(value) for value in numbers]
            except ValueError:
                unread.append(" ".join(words))
                continue
            if key == "RECT":
                shape = db.Polygon(db.Box(*points))
            else:
                shape = db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points) - 1, 2)])
            target = pin["shapes"] if section == "pin" else macro["obs"]
            target.append((layer, shape))
        elif key == "VIA" and section in ("pin", "obs"):
            name = next((word for word in words[1:] if not re.match(r"^[-\d.]+$|^MASK$|^\($|^\)$", word)), None)
            (pin["vias"] if section == "pin" else macro.setdefault("obs_vias", [])).append(name)
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro["name"] is None or macro["size"] is None:
        raise AbstractError(f"{path} has no macro with a SIZE")
    macro["unread"] = unread
    return macro


def read_plan(path):
    """[(port pattern, edge)] from the pin table, and {edge: layer} from the sentence below it."""
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^Pins\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n|\Z)", text, re.M | re.S)
    if not match:
        raise AbstractError(f"{path} has no section 'Pins'")
    section = match.group(1)
    groups = []
    for line in section.splitlines():
        row = re.match(r"^(``.*?``(?:,\s*``.*?``)*)\s{2,}(\w+)\s", line)
        if row and row.group(2) in EDGES:
            groups += [(pattern, row.group(2)) for pattern in re.findall(r"``(.*?)``", row.group(1))]
    prose = " ".join(section.split())
    layers = {}
    for layer, edges in re.findall(r"on (M\d+) on the ((?:\w+ and )?\w+) edges?", prose):
        for edge in edges.split(" and "):
            layers[edge] = layer
    if not groups or not layers:
        raise AbstractError(f"{path}: no pin table or no pin layers in the section 'Pins'")
    return groups, layers


def layer_range(text, routing):
    low, _, high = text.partition("-")
    names = [name for name, _ in routing]
    if low not in names or (high or low) not in names:
        raise AbstractError(f"--cover {text}: not routing layers of the stack ({', '.join(names)})")
    return names[names.index(low):names.index(high or low) + 1]


def on_edge(box, edge, width, height):
    return {"west": box.left == 0, "east": box.right == width,
            "south": box.bottom == 0, "north": box.top == height}[edge]


def check(abstract, stack_lef, plan, cover, margin, access):
    layers, vias = read_stack(stack_lef)
    macro = read_abstract(abstract)
    units = macro["units"]
    width, height = macro["size"]
    faults = []

    # layers and vias of the stack
    known_vias = set(vias)
    for name, via_layers in macro["via_defs"].items():
        outside = sorted(via_layers - set(layers))
        if outside:
            faults.append(f"via {name} uses {', '.join(outside)}, which the stack does not have")
        else:
            known_vias.add(name)
    shapes = [(layer, f"pin {pin['name']}") for pin in macro["pins"].values() for layer, _ in pin["shapes"]]
    shapes += [(layer, "OBS") for layer, _ in macro["obs"]]
    counted = {}
    for layer, owner in shapes:
        if layer not in layers:
            counted.setdefault((layer, owner), 0)
            counted[(layer, owner)] += 1
    for (layer, owner), count in sorted(counted.items()):
        faults.append(f"{count} shapes of {owner} on {layer}, which the stack does not have")
    used_vias = [(name, f"pin {pin['name']}") for pin in macro["pins"].values() for name in pin["vias"]]
    used_vias += [(name, "OBS") for name in macro.get("obs_vias", [])]
    for name, owner in used_vias:
        if name not in known_vias:
            faults.append(f"{owner} places via {name}, which the stack does not define")
    for line in macro["unread"]:
        faults.append(f"unread statement: {line}")

    # pins on their planned edge and layer
    groups, edge_layers = read_plan(plan)
    signal_pins = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    placed = 0
    for pin in signal_pins:
        edge = next((edge for pattern, edge in groups if re.fullmatch(pattern.replace("*", ".*"),
                                                                      re.sub(r"\[\d+\]$", "", pin["name"]))), None)
        if edge is None:
            faults.append(f"pin {pin['name']} is in no group of the plan")
            continue
        layer = edge_layers.get(edge)
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no shape")
            continue
        wrong = [(shape_layer, shape.bbox()) for shape_layer, shape in pin["shapes"]
                 if shape_layer != layer or not on_edge(shape.bbox(), edge, width, height)]
        if wrong:
            shape_layer, box = wrong[0]
            faults.append(f"pin {pin['name']} has a shape on {shape_layer} at {box.to_dtype(1 / units)}, "
                          f"planned on the {edge} edge on {layer}")
        else:
            placed += 1

    # obstructions over the core on every routing layer of the block
    core = db.Region(db.Box(margin, margin, width - margin, height - margin))
    reach = round(access * units)
    open_layers = []
    for layer in cover:
        obstruction = db.Region([shape for shape_layer, shape in macro["obs"] if shape_layer == layer])
        pins = db.Region([shape for pin in macro["pins"].values() for shape_layer, shape in pin["shapes"]
                          if shape_layer == layer])
        uncovered = (core - obstruction - pins).merged()
        allowed = uncovered.interacting(pins.sized(reach)) if not pins.is_empty() else db.Region()
        beyond = uncovered - allowed
        if not beyond.is_empty():
            area = beyond.area() / units ** 2
            first = beyond.bbox().to_dtype(1 / units)
            open_layers.append(layer)
            faults.append(f"{layer}: {area:.3f} um2 of the core in {beyond.count()} places is open "
                          f"away from the pins, within {first}")
        elif obstruction.is_empty():
            open_layers.append(layer)
            faults.append(f"{layer}: no obstruction")

    summary = (f"{len(signal_pins)} signal pins, {placed} on their planned edge and layer; "
               f"obstructions on {', '.join(cover)}; layers of {Path(stack_lef).name}")
    return faults, summary, macro["name"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("--stack", required=True, help="technology LEF of the derived stack")
    parser.add_argument("--plan", required=True, help="floorplan chapter with the section 'Pins'")
    parser.add_argument("--cover", default="M2-M7", help="routing layers that the obstructions must cover")
    parser.add_argument("--margin", type=float, required=True, help="core margin inside the outline, um")
    parser.add_argument("--access", type=float, default=1.0, help="reach of a pin-access cut-out, um")
    args = parser.parse_args()

    for path in (args.abstract, args.stack, args.plan):
        if not Path(path).is_file():
            print(f"abstract check: cannot run: no file {path}")
            return 1
    try:
        layers, _ = read_stack(args.stack)
        cover = layer_range(args.cover, [(name, kind) for name, kind in layers.items() if kind == "ROUTING"])
        units = read_abstract(args.abstract)["units"]
        faults, summary, name = check(args.abstract, args.stack, args.plan, cover,
                                      round(args.margin * units), args.access)
    except AbstractError as error:
        print(f"abstract check: cannot run: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    print(f"abstract check: {'FAIL' if faults else 'pass'}, {name} in {Path(args.abstract).name}, "
          f"{len(faults)} faults; {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
