#!/usr/bin/env python3
"""The logic that a functional ECO adds to a routed netlist, from the resynthesized one.

Equal values on random patterns are evidence only; the sign-off's equivalence check of the
ECO netlist is the proof.
"""
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DLL", "DHL", "DFFL", "ASYNC")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
HOLD_PREFIXES = ("HB",)


# cell functions from Liberty

def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            body = group_body(text, cell_match.end() - 1)
            pins = {}
            kinds = {}
            for pin_match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin_match.end() - 1)
                pin = pin_match.group(1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                kinds[pin] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and kinds[pin] == "output":
                    pins[pin] = function.group(1)
            functions.setdefault(name, pins)
            directions.setdefault(name, kinds)
    return functions, directions


BRACE = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)))
    return names, compile(f"({code}) & MASK", expression, "eval")


# flat structural Verilog

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = text.index("module ")
        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
        self.cells = {}
        for master, name, body in INSTANCE.findall(text, module):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [item for item in re.split(r",\s*", net[1:-1].strip())]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.cells[net_name(name)] = (master, pins)


def classify(master, functions):
    if master.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if master.startswith(SEQUENTIAL_PREFIXES):
        return "sequential"
    if master in functions and functions[master]:
        return "logic"
    return "macro"


class Simulation:
    """Words of every net of a netlist under one random start."""

    def __init__(self, netlist, functions, directions, seed, held, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.cells.items():
            kind = classify(master, functions)
            self.kind[name] = kind
            if kind == "physical":
                continue
            if master not in directions:
                raise SystemExit(f"eco_cone: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.seed = seed
        self.held = held
        self.forced = forced or {}
        self.word = {}
        self.compiled = {}

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.word:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                if current in self.held:
                    self.word[current] = MASK if self.held[current] else 0
                else:
                    self.word[current] = self.random_word(f"port:{current}")
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            kind = self.kind[name]
            if kind != "logic":
                state = self.random_word(f"state:{register_key(name)}")
                if name in self.forced:
                    state = MASK if self.forced[name] else 0
                if kind == "macro" or pin not in ("QN", "Q"):
                    state = self.random_word(f"output:{name}:{pin}")
                self.word[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            names, code = self.compiled[key]
            missing = [pins[input_pin] for input_pin in names if pins.get(input_pin) not in self.word]
            missing = [item for item in missing if item is not None]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for input_pin in names:
                if input_pin not in pins:
                    raise ValueError(f"{name}: pin {input_pin} of {master} is not connected")
                scope[input_pin] = self.word[pins[input_pin]]
            self.word[current] = eval(code, scope)
            stack.pop()
        return self.word[net]


def register_key(name):
    return name


def end_points(netlist, sim, macro_outputs):
    """(instance, pin) of every data end point, with the net that drives it."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = sim.kind[name]
        if kind == "sequential":
            for pin in ("D", "ENA"):
                if pin in pins:
                    points[(name, pin)] = pins[pin]
        elif kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] in macro_outputs.get(master, set()) or pin.startswith("clk"):
                    continue
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def clock_nets(netlist, sim):
    """Nets that reach a clock pin, which no patch may reuse as data."""
    found = set()
    for name, (master, pins) in netlist.cells.items():
        for pin in ("CLK", "clk", "GCLK"):
            if pin in pins:
                found.add(pins[pin])
    return found


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\b(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def tcl_word(text):
    return "{" + text + "}"


def tcl_ref(reference):
    kind, name = next(iter(reference.items()))
    return "{" + kind + " " + tcl_word(name) + "}"


def tcl_pins(pins):
    return " ".join(f"{pin} {tcl_ref(reference)}" for pin, reference in pins.items())


def write_tcl(plan, path):
    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco_cone.py from the routed and the resynthesized netlists\n")
        handle.write("set eco_registers {\n")
        for register in plan["registers"]:
            siblings = " ".join(tcl_word(name) for name in register["siblings"])
            handle.write(f"  {{{tcl_word(register['name'])} {register['master']} {tcl_word(register['clock'])} "
                         f"{{{tcl_pins(register['pins'])}}} {{{siblings}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell in plan["cells"]:
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}\n")
        handle.write("}\nset eco_beside {\n")
        for cell in plan["cells"]:
            if "beside" in cell:
                handle.write(f"  {tcl_word(cell['name'])} {tcl_word(cell['beside'])}\n")
        handle.write("}\nset eco_reconnect {\n")
        for item in plan["reconnect"]:
            handle.write(f"  {{{tcl_word(item['inst'])} {item['pin']} {tcl_ref(item['net'])}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the routed netlist that the ECO starts from")
    parser.add_argument("new", help="the synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of the macros")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--changed", action="append", default=[],
                        help="file of registers that a proof found changed where the patterns did not")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out (scan)")
    parser.add_argument("--prefix", default="eco", help="name prefix of added cells and nets")
    parser.add_argument("--limit", type=int, default=400, help="most cells the patch may add")
    parser.add_argument("--out", required=True, help="the patch plan, JSON")
    parser.add_argument("--def", dest="def_file", help="the routed layout, for the places of the old cells")
    parser.add_argument("--tcl", help="the same plan as Tcl lists, for the layout's ECO stage")
    args = parser.parse_args()

    functions, directions = read_liberty(args.lib + args.macro_lib)
    macro_outputs = {}
    for cell, kinds in directions.items():
        if not functions.get(cell):
            macro_outputs[cell] = {pin for pin, kind in kinds.items() if kind == "output"}
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_sim = Simulation(old, functions, directions, 1, held)
    new_sim = Simulation(new, functions, directions, 1, held)

    # every old net's word, for twins
    old_clock = clock_nets(old, old_sim)
    twins = defaultdict(list)
    for net in set(old_sim.driver) | set(old.inputs):
        if net in old_clock:
            continue
        twins[old_sim.value(net)].append(net)

    places = read_places(args.def_file) if args.def_file else {}
    near = [None]
    # the unit and the data net of the end point being fixed
    context = [None, None]

    # of equal nets, the one whose driver lies nearest the cell being fixed, so that the
    # new pin adds little wire to a net that is routed again
    def twin_of(word):
        candidates = twins.get(word, [])
        if not candidates:
            return None

        def rank(net):
            driver = old_sim.driver.get(net)
            master = old.cells[driver[0]][0] if driver else ""
            distance = 0.0
            if near[0] is not None and driver and driver[0] in places:
                x, y = places[driver[0]]
                distance = abs(x - near[0][0]) + abs(y - near[0][1])
            register = classify(master, functions) != "logic"
            return (master.startswith(HOLD_PREFIXES), round(distance / 10.0), register,
                    len(old_sim.loads.get(net, [])), net)
        return sorted(candidates, key=rank)[0]

    # the registers that only the new netlist has, and the nets that each of them reaches
    added_registers = sorted({name for net, (name, pin) in new_sim.driver.items()
                              if new_sim.kind[name] != "logic" and name not in old.cells})
    support = defaultdict(set)
    for register in added_registers:
        frontier = [net for net, (name, pin) in new_sim.driver.items() if name == register]
        while frontier:
            net = frontier.pop()
            if register in support[net]:
                continue
            support[net].add(register)
            for name, pin in new_sim.loads.get(net, []):
                if new_sim.kind[name] != "logic":
                    continue
                master, pins = new.cells[name]
                frontier.extend(out for out_pin, out in pins.items() if out_pin in functions[master])
    cofactors = {(register, value): Simulation(new, functions, directions, 1, held, {register: value})
                 for register in added_registers for value in (0, 1)}

    skipped = lambda point: point[0] == "port" and any(fnmatch.fnmatch(point[1], pattern) for pattern in args.skip_port)
    old_points = {point: net for point, net in end_points(old, old_sim, macro_outputs).items() if not skipped(point)}
    new_points = {point: net for point, net in end_points(new, new_sim, macro_outputs).items() if not skipped(point)}
    proved = set()
    for path in args.changed:
        with open(path) as handle:
            proved.update(line.split("#")[0].strip() for line in handle if line.split("#")[0].strip())
    changed = []
    strict = set()
    for point, net in sorted(new_points.items()):
        word = new_sim.value(net)
        if point not in old_points:
            changed.append((point, "new"))
        elif old_sim.value(old_points[point]) != word:
            changed.append((point, "changed"))
        elif point[0].split("$")[0] in proved:
            changed.append((point, "proved"))
            strict.add(net)
    missing = proved - {point[0].split("$")[0] for point, how in changed}
    if missing:
        raise SystemExit(f"eco_cone: no end point for {sorted(missing)}")
    removed = sorted(point for point in old_points if point not in new_points and point[0] != "port")

    # the gates to copy, walked back from the changed end points
    added = {}
    nets = {}
    order = []
    new_registers = {}
    serial = [0]

    def fresh(unit):
        serial[0] += 1
        return f"{unit}{args.prefix}_{serial[0]}"

    def unit_of(name):
        return name[:name.rfind(".") + 1] if "." in name else ""

    def resolve(net):
        if strict_mode[0] and support[net]:
            if net not in strict_done:
                strict_done[net] = copy_driver(net)
            return strict_done[net]
        if net in nets:
            return nets[net]
        word = new_sim.value(net)
        if word in (0, MASK):
            tie = fresh("")
            master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if word else ("TIELOx1_ASAP7_75t_R", "L")
            added[tie] = {"master": master, "from": f"constant {int(bool(word))}", "pins": {pin: {"new": f"{tie}_n"}}}
            order.append(tie)
            nets[net] = {"new": f"{tie}_n"}
            return nets[net]
        twin = twin_of(word)
        if twin is not None:
            nets[net] = {"old": twin}
            return nets[net]
        driver = new_sim.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cone: input {net} has no twin in the old netlist")
        name, pin = driver
        master, pins = new.cells[name]
        kind = new_sim.kind[name]
        if kind != "logic":
            return resolve_register(net, name, pin, master)
        # a net that one added register selects between two old nets becomes a mux
        if len(support[net]) == 1:
            register = next(iter(support[net]))
            low = twin_of(cofactors[(register, 0)].value(net))
            high = twin_of(cofactors[(register, 1)].value(net))
            if low is not None and high is not None:
                nets[net] = select(register, cofactors[(register, 0)].value(net), low,
                                   cofactors[(register, 1)].value(net), high)
                return nets[net]
        rewired = rewire(word) if net == context[1] else None
        if rewired is not None:
            nets[net] = rewired
            return nets[net]
        complement = twin_of(~word & MASK)
        if complement is not None and not all(twin_of(new_sim.value(pins[p])) for p in input_pins(master, pins)):
            inverter = fresh(unit_of(name))
            out = f"{inverter}_n"
            added[inverter] = {"master": "INVx1_ASAP7_75t_R", "from": f"complement of {complement}",
                               "pins": {"A": {"old": complement}, "Y": {"new": out}}}
            order.append(inverter)
            nets[net] = {"new": out}
            return nets[net]
        return copy_driver(net)

    # a copy of the new netlist's driver of a net, its inputs resolved in turn
    def copy_driver(net):
        driver = new_sim.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cone: input {net} has no twin in the old netlist")
        name, pin = driver
        master, pins = new.cells[name]
        if new_sim.kind[name] != "logic":
            return resolve_register(net, name, pin, master)
        copy = fresh(unit_of(name))
        out = f"{copy}_n"
        nets[net] = {"new": out}
        connections = {}
        for input_pin in input_pins(master, pins):
            connections[input_pin] = resolve(pins[input_pin])
        for output_pin, output_net in pins.items():
            if output_pin in functions[master]:
                connections[output_pin] = {"new": out} if output_net == net else None
        added[copy] = {"master": master, "pins": {p: c for p, c in connections.items() if c is not None},
                       "from": name}
        order.append(copy)
        if len(added) > args.limit:
            raise SystemExit(f"eco_cone: the patch passes {args.limit} cells")
        return nets[net]

    # register ? high : low, where either side may be a constant
    def select(register, low_word, low, high_word, high):
        constant = {0: "0", MASK: "1"}
        low_constant = constant.get(low_word)
        high_constant = constant.get(high_word)
        if (low_constant, high_constant) == ("0", "1"):
            return register_true(register)
        if (low_constant, high_constant) == ("1", "0"):
            return register_output(register)
        if low_constant == "0":
            master, pins = "AND2x2_ASAP7_75t_R", {"A": register_true(register), "B": {"old": high}}
        elif low_constant == "1":
            master, pins = "OR2x2_ASAP7_75t_R", {"A": register_output(register), "B": {"old": high}}
        elif high_constant == "0":
            master, pins = "AND2x2_ASAP7_75t_R", {"A": register_output(register), "B": {"old": low}}
        elif high_constant == "1":
            master, pins = "OR2x2_ASAP7_75t_R", {"A": register_true(register), "B": {"old": low}}
        else:
            master, pins = "AO22x1_ASAP7_75t_R", {"A1": register_true(register), "A2": {"old": high},
                                                  "B1": register_output(register), "B2": {"old": low}}
        gate = fresh(unit_of(register))
        out = {"new": f"{gate}_n"}
        added[gate] = {"master": master, "from": f"select by {register}", "pins": dict(pins, Y=out)}
        order.append(gate)
        return out

    # A net that the walk would rebuild gate by gate may differ from an old end point's net
    # only in one input of the end point's driver: the driver is copied with that input
    # taken from a net near the end point, or from one two-input gate of two such nets.
    point_words = {}
    for point, point_net in old_points.items():
        if point[0] != "port" and point_net in old_sim.driver:
            point_words[point_net] = old_sim.value(point_net)

    def nearby(net, depth):
        found = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = old_sim.driver.get(item)
                if driver is None or old_sim.kind[driver[0]] != "logic":
                    continue
                master, pins = old.cells[driver[0]]
                for pin in input_pins(master, pins):
                    if pins[pin] not in found and pins[pin] not in old_clock:
                        found.append(pins[pin])
                        following.append(pins[pin])
            frontier = following
        return found

    two_input = {"AND2x2_ASAP7_75t_R": lambda a, b: a & b, "OR2x2_ASAP7_75t_R": lambda a, b: a | b,
                 "NAND2xp5_ASAP7_75t_R": None, "NOR2x1_ASAP7_75t_R": lambda a, b: ~(a | b) & MASK}
    two_input.pop("NAND2xp5_ASAP7_75t_R")

    def rewire(word):
        def distance(item):
            other = point_words[item]
            return bin(other ^ word).count("1") / max(1, bin(other | word).count("1"))
        unit = context[0]
        ranked = sorted((item for item in point_words
                         if unit is None or old_sim.driver[item][0].startswith(unit)), key=distance)[:5]
        for point_net in ranked:
            name, _ = old_sim.driver[point_net]
            master, pins = old.cells[name]
            if old_sim.kind[name] != "logic" or len(functions[master]) != 1:
                continue
            output_pin = next(iter(functions[master]))
            names, code = compile_function(functions[master][output_pin])
            pool = nearby(point_net, 4)
            options = [(old_sim.value(item), {"old": item}, None) for item in pool]
            for first in range(len(pool)):
                for second in range(first + 1, len(pool)):
                    a, b = options[first][0], options[second][0]
                    for gate, function in two_input.items():
                        options.append((function(a, b), None, (gate, pool[first], pool[second])))
            scope = {"MASK": MASK}
            for pin in names:
                scope[pin] = old_sim.value(pins[pin])
            for pin in names:
                kept = scope[pin]
                for value, reference, gate in options:
                    scope[pin] = value
                    if eval(code, scope) != word:
                        continue
                    if gate is not None:
                        inner = fresh(unit_of(name))
                        added[inner] = {"master": gate[0], "from": f"input {pin} of {name}", "beside": name,
                                        "pins": {"A": {"old": gate[1]}, "B": {"old": gate[2]}, "Y": {"new": f"{inner}_n"}}}
                        order.append(inner)
                        reference = {"new": f"{inner}_n"}
                    copy = fresh(unit_of(name))
                    connections = {other: {"old": pins[other]} for other in names}
                    connections[pin] = reference
                    connections[output_pin] = {"new": f"{copy}_n"}
                    added[copy] = {"master": master, "from": f"{name} with {pin} rewired", "pins": connections,
                                   "beside": name}
                    order.append(copy)
                    return {"new": f"{copy}_n"}
                scope[pin] = kept
        return None

    def resolve_register(net, name, pin, master):
        if name in old.cells:
            twin = twin_of(new_sim.value(net))
            if twin is None:
                raise SystemExit(f"eco_cone: {name}/{pin} differs from the old netlist's")
            nets[net] = {"old": twin}
            return nets[net]
        new_registers[name] = master
        nets[net] = {"new": f"{unit_of(name)}{args.prefix}_{name.split('.')[-1].split('$')[0]}_{pin}"}
        return nets[net]

    strict_mode = [False]
    strict_done = {}

    def register_output(register):
        _, pins = new.cells[register]
        return resolve(pins["QN"])

    true_outputs = {}

    def register_true(register):
        if register not in true_outputs:
            inverter = fresh(unit_of(register))
            true_outputs[register] = {"new": f"{inverter}_n"}
            added[inverter] = {"master": "INVx1_ASAP7_75t_R", "from": f"true output of {register}",
                               "pins": {"A": register_output(register), "Y": true_outputs[register]}}
            order.append(inverter)
        return true_outputs[register]

    def input_pins(master, pins):
        return [pin for pin in pins if directions.get(master, {}).get(pin.split("[")[0]) == "input"]

    reconnect = []
    for (name, pin), how in changed:
        if name in new_registers or (how == "new" and name != "port"):
            continue
        near[0] = places.get(name)
        context[:] = [unit_of(name), new_points[(name, pin)]]
        strict_mode[0] = how == "proved"
        reconnect.append({"inst": name, "pin": pin, "net": resolve(new_points[(name, pin)])})
        strict_mode[0] = False
    registers = []
    for (name, pin), how in changed:
        if how != "new" or name == "port":
            continue
        master, pins = new.cells[name]
        new_registers.setdefault(name, master)
    for name, master in sorted(new_registers.items()):
        _, pins = new.cells[name]
        connections = {}
        near[0] = None
        for pin, net in pins.items():
            if pin in ("CLK", "clk"):
                continue
            context[:] = [unit_of(name), net]
            connections[pin] = resolve(net)
        clock = pins.get("CLK")
        siblings = sorted(other for other, (_, other_pins) in new.cells.items()
                          if other != name and other in old.cells and other_pins.get("CLK") == clock
                          and new_sim.kind[other] == "sequential" and "D" in other_pins)
        registers.append({"name": name, "master": master, "pins": connections, "clock": clock,
                          "siblings": siblings})

    plan = {
        "changed": [{"inst": name, "pin": pin, "how": how} for (name, pin), how in changed],
        "removed_end_points": [{"inst": name, "pin": pin} for name, pin in removed],
        "registers": registers,
        "cells": [dict(name=name, **added[name]) for name in order],
        "reconnect": reconnect,
        "patterns": WIDTH,
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
        handle.write("\n")
    if args.tcl:
        write_tcl(plan, args.tcl)
    print(f"eco_cone: {len(changed)} end points changed or new, {len(removed)} gone, "
          f"{len(registers)} registers and {len(added)} gates to add, {len(reconnect)} pins to reconnect")
    for entry in plan["changed"]:
        print(f"  {entry['how']:8s} {entry['inst']}/{entry['pin']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
