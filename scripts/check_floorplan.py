#!/usr/bin/env python3
"""Hold a placed and stitched DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION_TOLERANCE = 1.0
# the specification's starting utilization (plan, Outline)
STARTING_UTILIZATION = 48.0
CHAPTER = ROOT / "doc" / "plan" / "floorplan.rst"
ASPECT = (1.55, 1.65)
CHAIN_SPREAD = 0.10
TOP_LAYER = 7
PIN_SIDES = {"desc_*": "west", "pay_*": "west", "res_*": "east", "clk_*": "south", "rst_*": "south", "scan_*": "south"}
CLOCK_REGIONS = {"clk_core": "channel", "clk_pb": "ingress"}
ORIENTATIONS = {"R0": "N", "MY": "FN"}
MACRO_COLUMNS = ("program", "list", "bank_a", "bank_b")
SEQUENTIAL = r"S?DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile"

SETTINGS = """
set env(FLOW_PLATFORM) [lindex $argv 1]
set env(FLOW_STACK) [lindex $argv 2]
source [lindex $argv 0]
foreach name {core_width core_height core_margin macro_halo region_widths macro_groups
              cell_lefs macro_lefs pin_layer_horizontal pin_layer_vertical routing_layers
              clock_layers scan_chains scan_exclude lockup_cell scan_port_enable} {
  if {![info exists $name]} { puts stderr "settings lack $name"; exit 1 }
  puts "$name\\t[string map {"\n" " "} [set $name]]"
}
"""


def read_settings(path, platform, stack):
    run = subprocess.run(["tclsh", "/dev/stdin", str(path), str(platform), str(stack)], input=SETTINGS,
                         capture_output=True, text=True)
    if run.returncode:
        sys.exit(f"check_floorplan: cannot read {path}: {run.stderr.strip()}")
    return dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    """The words of a Tcl list, with one level of braces kept as nested lists."""
    words, depth, current = [], 0, ""
    for char in text.strip() + " ":
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = None
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        elif current is not None:
            current += char
        else:
            current = char
    return words


def dictionary_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def read_lefs(paths):
    """{macro: (width, height, {pin: direction}, {signal pin: [(layer, rect)]})} in microns."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            directions, shapes, supplies = {}, {}, set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                way = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = way.group(1).upper() if way else "INPUT"
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    supplies.add(pin.group(1))
                layer, rects = None, []
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        rects.append((layer, tuple(map(float, token.group(2).split()))))
                if pin.group(1) not in supplies:
                    shapes[pin.group(1)] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), directions, shapes)
    return macros


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text(errors="replace")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    tracks = [(axis, int(start) / scale, int(step) / scale, layer)
              for axis, start, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)]
    components, fixed = {}, set()
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
            if status != "PLACED":
                fixed.add(unescape(name))
        elif statement.strip().startswith("-"):
            name, master = statement.split()[1:3]
            components[unescape(name)] = (master, None, None, None)
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        way = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[unescape(match.group(1))] = (layer.group(1) if layer else None,
                                          (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                                          way.group(1) if way else "INPUT")
    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            head = match.group(2).split("+")[0]
            nets[unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    layers = set(re.findall(r"\b(?:ROUTED|NEW)\s+(M\d+)\b", section(text, "SPECIALNETS") + section(text, "NETS")))
    layers |= {layer for _, _, _, layer in tracks} | {pin[0] for pin in pins.values() if pin[0]}
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    return {"die": die, "tracks": tracks, "components": components, "fixed": fixed, "rows": rows, "pins": pins,
            "nets": nets, "layers": layers}


class Report:
    def __init__(self):
        self.results = []

    def check(self, name, problems, figure=""):
        self.results.append(not problems)
        print(f"{'pass' if not problems else 'FAIL'}  {name}{'  ' + figure if figure else ''}")
        for problem in problems[:12]:
            print(f"        {problem}")
        if len(problems) > 12:
            print(f"        and {len(problems) - 12} more")


def box(component, views):
    master, x, y, orient = component
    width, height = views[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] - 1e-6 and other[0] < one[2] - 1e-6 and one[1] < other[3] - 1e-6 and other[1] < one[3] - 1e-6


def grown(rect, by):
    return (rect[0] - by, rect[1] - by, rect[2] + by, rect[3] + by)


def regions(settings, core_left, core_width):
    """{region: (left, right)} as the floorplan lays them out: macro columns fixed, logic regions scaled to the rest."""
    widths = tcl_list(settings["region_widths"])
    pairs = list(zip(widths[::2], map(float, widths[1::2])))
    fixed = sum(width for name, width in pairs if name in MACRO_COLUMNS)
    logic = sum(width for name, width in pairs if name not in MACRO_COLUMNS)
    scale = (core_width - fixed) / logic
    found, edge = {}, core_left
    for name, width in pairs:
        width = width if name in MACRO_COLUMNS else width * scale
        found[name] = (edge, edge + width)
        edge += width
    return found


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def chapter_figure(name, chapter=CHAPTER):
    """A percentage from the table of the floorplan chapter, by the row's first words."""
    match = re.search(rf"^{re.escape(name)}\s+([\d.]+)%", Path(chapter).read_text(), re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no row '{name}' in {chapter}")
    return float(match.group(1))


def check_outline(report, settings, design, views, target, room, planned):
    width, height = float(settings["core_width"]), float(settings["core_height"])
    margin = float(settings["core_margin"])
    die = design["die"]
    problems = []
    if abs(die[2] - die[0] - width - 2 * margin) > 0.01 or abs(die[3] - die[1] - height - 2 * margin) > 0.01:
        problems.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, settings give a core of {width} x {height} with {margin} margins")
    aspect = width / height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        problems.append(f"core aspect {aspect:.3f}, wanted {ASPECT[0]} to {ASPECT[1]}")
    report.check("outline", problems, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")

    core = (die[0] + margin, die[1] + margin, die[0] + margin + width, die[1] + margin + height)
    # fill and decap cells of a routed layout take the free room and are not counted
    counted = [one for one in design["components"].values() if one[1] is not None and not one[0].startswith(("FILLER", "DECAP"))]
    area = sum((lambda r: (r[2] - r[0]) * (r[3] - r[1]))(box(one, views)) for one in counted)
    percent = 100 * area / (width * height)
    low, high = target - UTILIZATION_TOLERANCE, target + room + UTILIZATION_TOLERANCE
    problems = [] if low <= percent <= high else [f"{percent:.1f}% of the core, wanted {low:.1f} to {high:.1f}%"]
    if abs(planned - STARTING_UTILIZATION) > 0.05:
        problems.append(f"the floorplan chapter plans {planned:.1f}%, the specification {STARTING_UTILIZATION:.1f}%")
    unplaced = [name for name, one in design["components"].items() if one[1] is None]
    problems += [f"{len(unplaced)} instances are not placed, {unplaced[0]} first"] if unplaced else []
    report.check("utilization", problems, f"{percent:.1f}% (cells, taps and macros over the core), starting {target:.1f}%")
    return core


def check_macros(report, settings, design, views, core):
    halo = float(settings["macro_halo"])
    components = design["components"]
    macros = {name: one for name, one in components.items() if one[0] in {Path(lef).stem for lef in tcl_list(settings["macro_lefs"])}}
    columns = regions(settings, core[0], core[2] - core[0])

    problems = []
    expected = {}
    for region, spec in zip(*[iter(tcl_list(settings["macro_groups"]))] * 2):
        spec = tcl_list(spec)
        pattern, master, orientation = spec[:3]
        found = sorted((name for name, one in macros.items() if one[0] == master and fnmatch.fnmatchcase(name, pattern)), key=dictionary_key)
        if len(spec) > 3:
            found = [found[int(index)] for index in tcl_list(spec[3]) if int(index) < len(found)]
        if not found:
            problems.append(f"no {master} matches {pattern} for the {region} column")
        for name in found:
            expected[name] = (region, ORIENTATIONS.get(orientation, orientation))
    for name in sorted(set(macros) - set(expected)):
        problems.append(f"{name} belongs to no macro group of the settings")
    for name, (region, orient) in sorted(expected.items()):
        master, x, y, actual = macros[name]
        if actual not in ORIENTATIONS.values():
            problems.append(f"{name} is {actual}; only N (R0) and FN (MY) are allowed")
        elif actual != orient:
            problems.append(f"{name} is {actual}, the settings give {orient}")
        rect = box(macros[name], views)
        left, right = columns[region]
        if rect[0] < left - 0.001 or rect[2] > right + 0.001:
            problems.append(f"{name} spans x {rect[0]:.2f} to {rect[2]:.2f}, outside its {region} column {left:.2f} to {right:.2f}")
        if rect[1] < core[1] - 0.001 or rect[3] > core[3] + 0.001:
            problems.append(f"{name} leaves the core")
    for region in MACRO_COLUMNS:
        if region not in columns:
            problems.append(f"the settings have no {region} region")
            continue
        width = columns[region][1] - columns[region][0]
        needed = max((box(macros[name], views)[2] - box(macros[name], views)[0] + 2 * halo
                      for name, (home, _) in expected.items() if home == region), default=0)
        if width < needed - 0.01:
            problems.append(f"the {region} column is {width:.2f} um, its macros need {needed:.2f} with halos")
    report.check("macro orientation and columns", problems, f"{len(macros)} macros")

    problems = []
    rects = {name: box(one, views) for name, one in macros.items()}
    names = sorted(rects)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(grown(rects[name], halo), rects[other]):
                problems.append(f"{name} and {other} are closer than the halo")
    keep_outs = [(name, grown(rect, halo)) for name, rect in rects.items()]
    heights = sorted({y for _, y, _ in design["rows"]})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    for x, y, width in design["rows"]:
        for name, zone in keep_outs:
            if overlaps((x, y, x + width, y + pitch), zone):
                problems.append(f"the row at y {y:.3f} from x {x:.3f} to {x + width:.3f} enters the keep-out of {name}")
    for cell in sorted(design["fixed"] - set(macros)):
        rect = box(components[cell], views)
        for name, zone in keep_outs:
            if overlaps(rect, zone):
                problems.append(f"{cell} lies inside the keep-out of {name}")
    report.check("macro keep-outs", problems, f"{halo} um halos")

    problems = []
    tracks = {}
    for axis, start, step, layer in design["tracks"]:
        tracks.setdefault((layer, axis), (start, step))
    for name, one in sorted(macros.items()):
        master, x, y, orient = one
        width = views[master][0]
        for pin, rects in views[master][3].items():
            for layer, rect in rects[:1]:
                centre_x = (rect[0] + rect[2]) / 2
                centre_y = (rect[1] + rect[3]) / 2
                horizontal = layer == settings["pin_layer_horizontal"]
                axis, position = ("Y", y + centre_y) if horizontal else ("X", x + (width - centre_x if orient == "FN" else centre_x))
                if (layer, axis) not in tracks:
                    problems.append(f"no {axis} tracks on {layer} for {name}/{pin}")
                    continue
                start, step = tracks[layer, axis]
                offset = (position - start) / step
                if abs(offset - round(offset)) > 0.001 / step:
                    problems.append(f"{name}/{pin} on {layer} lies off the track grid ({position:.3f} um)")
                    break
    report.check("macro pins on tracks", problems)


def check_pins(report, settings, design, core):
    die = design["die"]
    columns = regions(settings, core[0], core[2] - core[0])
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"]}
    problems, counted = [], 0
    for name, (layer, place, _) in sorted(design["pins"].items(), key=lambda item: dictionary_key(item[0])):
        side = next((side for pattern, side in PIN_SIDES.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            continue
        counted += 1
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = place
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(gaps, key=gaps.get)
        if actual != side:
            problems.append(f"{name} is on the {actual} edge, wanted {side}")
        elif layer != layers[side]:
            problems.append(f"{name} is on {layer}, wanted {layers[side]}")
    for clock, region in CLOCK_REGIONS.items():
        place = design["pins"].get(clock, (None, None, None))[1]
        left, right = columns.get(region, (0, 0))
        if place and not left <= place[0] <= right:
            problems.append(f"{clock} enters at x {place[0]:.2f}, outside the {region} region {left:.2f} to {right:.2f}")
    missing = [pattern for pattern in PIN_SIDES if not any(fnmatch.fnmatchcase(name, pattern) for name in design["pins"])]
    problems += [f"no port matches {pattern}" for pattern in missing]
    report.check("pin sides", problems, f"{counted} ports")


def check_layers(report, settings, design, stack):
    problems = []
    for key in ("routing_layers", "clock_layers"):
        bottom, _, top = settings[key].partition("-")
        if layer_number(top) is None or layer_number(top) > TOP_LAYER:
            problems.append(f"{key} reaches {top}, above M{TOP_LAYER}")
        if key == "clock_layers" and layer_number(bottom) < layer_number(settings["routing_layers"].partition("-")[0]):
            problems.append(f"clock layers start below the signal layers ({settings[key]})")
    high = sorted(layer for layer in design["layers"] if (layer_number(layer) or 0) > TOP_LAYER)
    problems += [f"the layout uses {layer}" for layer in high]
    if stack:
        tech = Path(stack) / "tech.lef"
        if not tech.exists():
            problems.append(f"{tech} is missing")
        else:
            routing = [name for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", tech.read_text(), re.M) if kind == "ROUTING"]
            problems += [f"the stack's technology LEF has {name}" for name in routing if (layer_number(name) or 0) > TOP_LAYER]
    report.check("routing layers", problems, f"signals {settings['routing_layers']}, clocks {settings['clock_layers']}")


class Netlist:
    def __init__(self, design, views, lockup):
        self.lockup = lockup
        self.components = design["components"]
        self.views = views
        self.driver, self.loads, self.net_of, self.inputs = {}, {}, {}, {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    way = "OUTPUT" if design["pins"].get(pin, (None, None, "INPUT"))[2] == "INPUT" else "INPUT"
                else:
                    master = self.components.get(instance, ("",))[0]
                    way = views.get(master, (0, 0, {}))[2].get(pin, "INPUT")
                if way == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
                    self.inputs.setdefault(instance, []).append(net)

    def master(self, instance):
        return self.components.get(instance, ("",))[0]

    def source(self, net, through_gates=False):
        """The port that drives a net through buffers and inverters (and clock gates)."""
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.net_of.get((instance, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            else:
                return None
        return None

    def source_register(self, net):
        """The register that drives a net through buffers and inverters."""
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None or instance == "PIN":
                return None
            master = self.master(instance)
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.net_of.get((instance, "A"))
            else:
                return instance if re.match(r"S?DFF|SDF", master) else None
        return None

    def cone(self, net, limit=64):
        """The registers, macros and ports behind a net through logic, or None past the limit."""
        found, waiting, seen = set(), [net], set()
        while waiting:
            current = waiting.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            instance, pin = self.driver.get(current, (None, None))
            if instance is None:
                continue
            if instance == "PIN" or re.match(SEQUENTIAL, self.master(instance)):
                found.add((instance, pin))
            else:
                waiting += self.inputs.get(instance, [])
        return found

    def clock_of(self, instance):
        pins = [pin for pin in ("CLK", "clk", "rclk") if (instance, pin) in self.net_of]
        return self.source(self.net_of[instance, pins[0]], through_gates=True) if pins else None

    def next_links(self, net):
        """Scan inputs and lockup latches that a net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" or (master == self.lockup and pin == "D"):
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    waiting.append(self.net_of.get((instance, "Y")))
        return found


def check_chains(report, settings, design, views):
    netlist = Netlist(design, views, settings["lockup_cell"])
    count = int(settings["scan_chains"])
    exclude = tcl_list(settings["scan_exclude"])
    flops = {name: one[0] for name, one in design["components"].items() if re.match(r"S?DFF|SDF", one[0])}
    scan = {name for name, master in flops.items() if master.startswith("SDF")}
    problems, lengths, chained = [], [], {}

    for chain in range(count):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members, domains, previous_domain, latch_open = [], [], None, False
        for _ in range(len(flops) + 8):
            links = [link for link in netlist.next_links(net) if link[0] != "PIN"] if net else []
            ports = [pin for instance, pin in netlist.next_links(net) if instance == "PIN"] if net else []
            if not links:
                if f"scan_out[{chain}]" not in ports:
                    problems.append(f"chain {chain} ends after {len(members)} flip-flops without reaching scan_out[{chain}]")
                break
            if len(links) > 1:
                problems.append(f"chain {chain} forks after {len(members)} flip-flops into {links[0][0]} and {links[1][0]}")
                break
            instance, pin = links[0]
            domain = netlist.source(netlist.net_of.get((instance, "CLK")), through_gates=True)
            if pin == "D":
                latch_open = True
                net = netlist.net_of.get((instance, "Q"))
                if domain != previous_domain:
                    problems.append(f"lockup latch {instance} of chain {chain} is clocked by {domain}, not by {previous_domain}")
                continue
            if instance in chained:
                problems.append(f"{instance} is in chains {chained[instance]} and {chain}")
                break
            chained[instance] = chain
            if previous_domain and domain != previous_domain and not latch_open:
                problems.append(f"chain {chain} passes from {previous_domain} to {domain} at {instance} with no lockup latch")
            latch_open = False
            previous_domain = domain
            members.append(instance)
            domains.append(domain)
            net = netlist.net_of.get((instance, "QN"))
        lengths.append(len(members))
        if chain == 0 and domains:
            first_core = domains.index("clk_core") if "clk_core" in domains else len(domains)
            if "clk_pb" not in domains or "clk_pb" in domains[first_core:]:
                problems.append("chain 0 does not hold all its clk_pb flip-flops at its head")
        elif "clk_pb" in domains:
            problems.append(f"chain {chain} holds clk_pb flip-flops")
        if None in domains:
            problems.append(f"chain {chain} holds flip-flops clocked from no clock port")

    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    if spread > CHAIN_SPREAD:
        problems.append(f"lengths {lengths} differ by {100 * spread:.0f}% of the longest, at most {100 * CHAIN_SPREAD:.0f}%")
    loose = sorted(scan - set(chained), key=dictionary_key)
    problems += [f"{len(loose)} scan flip-flops are on no chain, {loose[0]} first"] if loose else []
    report.check("scan chains", problems, f"{count} chains of {lengths}")

    problems = []
    matched = {name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)}
    first = set()
    for name in flops:
        sources = netlist.cone(netlist.net_of.get((name, "D")))
        if not sources:
            continue
        own = netlist.clock_of(name)
        foreign = [instance for instance, pin in sources if instance != "PIN" and netlist.clock_of(instance) not in (None, own)]
        asynchronous = [pin for instance, pin in sources if instance == "PIN" and pin.startswith("rst_")]
        if len(foreign) + len(asynchronous) == len(sources):
            first.add(name)
    second = {name for name in flops if any(netlist.source_register(netlist.net_of.get((name, "D"))) == stage for stage in first)}
    stages = first | second
    missed = sorted(stages - matched, key=dictionary_key)
    problems += [f"synchronizer stage {name} is a scan flip-flop" for name in sorted(stages | matched, key=dictionary_key) if name in scan]
    problems += [f"{len(missed)} synchronizer stages match no pattern of scan_exclude, {missed[0]} first"] if missed else []
    plain = sorted((name for name in flops if name not in scan and name not in matched | stages), key=dictionary_key)
    problems += [f"{len(plain)} flip-flops outside the synchronizers have no scan twin, {plain[0]} first"] if plain else []
    enable = settings["scan_port_enable"]
    unreached = [name for name in scan if netlist.source(netlist.net_of.get((name, "SE"))) != enable]
    problems += [f"{len(unreached)} scan enables are not driven from {enable}, {sorted(unreached)[0]} first"] if unreached else []
    report.check("scan exclusions and enable", problems, f"{len(stages)} synchronizer stages found, {len(scan)} scan flip-flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with the scan chains stitched")
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("FLOW_PLATFORM", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    parser.add_argument("--stack", default=os.environ.get("FLOW_STACK", ""), help="folder of the derived stack, with tech.lef")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="a routed layout may add the room for the tree and the buffers")
    parser.add_argument("--utilization", type=float, help="starting utilization in percent, the specification's when absent")
    parser.add_argument("--chapter", default=CHAPTER, help="the floorplan chapter, whose table plans the utilization")
    parser.add_argument("--room", type=float, help="points that a routed layout may add, from the floorplan chapter when absent")
    args = parser.parse_args()
    planned = chapter_figure("starting utilization", args.chapter)
    target = args.utilization if args.utilization is not None else STARTING_UTILIZATION
    room = 0.0 if args.stage == "placed" else args.room if args.room is not None else chapter_figure("room for the tree and buffers", args.chapter)

    settings = read_settings(args.settings, args.platform, args.stack)
    views = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    design = read_def(args.def_file)
    missing = sorted({one[0] for one in design["components"].values()} - set(views))
    if missing:
        sys.exit(f"check_floorplan: no LEF view for {', '.join(missing[:5])}")

    report = Report()
    core = check_outline(report, settings, design, views, target, room, planned)
    check_macros(report, settings, design, views, core)
    check_pins(report, settings, design, core)
    check_layers(report, settings, design, args.stack)
    check_chains(report, settings, design, views)
    failed = report.results.count(False)
    print(f"floorplan check: {len(report.results) - failed} of {len(report.results)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
