#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and polarities for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
# stages of a chain: (input pin, output pin); SDFH drives only QN, so each stage inverts
STAGES = {r"SDF[HL]x\d": ("SI", "QN", True), r"DLLx\d|DHLx\d": ("D", "Q", False)}
# the repair may drive a long net with a clock inverter of the kit (CKINVDC), which inverts too
REPEATERS = {r"(BUF|HB\d)x": False, r"(CK)?INV(DC)?x": True}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """({net: [(instance, master, pin)]}, {(instance, pin): net}, {port net: alias}) of a flat netlist."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    loads, nets, aliases = {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(rf"assign\s+({NAME})\s*=\s*({NAME})\s*$", statement + " ")
            if not match:
                raise ValueError(f"unread assignment: {statement[:80]}")
            aliases[clean(match.group(2))] = clean(match.group(1))
            continue
        match = re.match(rf"(\w+)\s+({NAME})\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, instance = match.group(1), clean(match.group(2))
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME})?\s*\)", match.group(3) + " "):
            if net:
                loads.setdefault(clean(net), []).append((instance, master, pin))
                nets[instance, pin] = clean(net)
    return loads, nets, aliases


def match(table, master):
    for pattern, value in table.items():
        if re.match(pattern, master):
            return value
    return None


def next_links(loads, nets, aliases, net):
    """Stage inputs and ports that a net reaches through buffers and inverters, with the inversion on the way."""
    found, waiting, seen = [], [(net, False)], set()
    while waiting:
        current, inverted = waiting.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if current in aliases:
            found.append(("PIN", aliases[current], inverted))
        # a port buffer drives the port's own net
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("PIN", current, inverted))
        for instance, master, pin in loads.get(current, []):
            stage = match(STAGES, master)
            repeater = match(REPEATERS, master)
            if stage and stage[0] == pin:
                found.append((instance, master, inverted))
            elif repeater is not None and pin == "A":
                waiting.append((nets.get((instance, "Y")), inverted ^ repeater))
    return found


def trace(loads, nets, aliases, chain):
    """(length, inverted, stages) of one chain from scan_in to scan_out, or an error text."""
    net, length, inverted = f"scan_in[{chain}]", 0, False
    order = []
    target = f"scan_out[{chain}]"
    seen = set()
    while True:
        links = next_links(loads, nets, aliases, net)
        stages = [link for link in links if link[0] != "PIN"]
        ports = [link for link in links if link[0] == "PIN" and link[1] == target]
        if not stages:
            if not ports:
                return f"chain {chain} ends at net {net} after {length} flip-flops without reaching {target}"
            return length, inverted ^ ports[0][2], order
        if len(stages) > 1:
            return f"chain {chain} forks at net {net} into {stages[0][0]} and {stages[1][0]}"
        instance, master, on_the_way = stages[0]
        if instance in seen:
            return f"chain {chain} loops at {instance}"
        seen.add(instance)
        _, output, inverts = match(STAGES, master)
        length += master.startswith("SDF")
        order.append((instance, inverted ^ on_the_way))
        inverted ^= on_the_way ^ inverts
        net = nets.get((instance, output))
        if net is None:
            return f"chain {chain} ends at {instance}, whose {output} is open"


def reported_lengths(path):
    match = re.search(r"chain lengths ([\d ]+)", Path(path).read_text(errors="replace"))
    if not match:
        raise ValueError(f"no chain lengths in {path}")
    return [int(value) for value in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with the chains stitched")
    parser.add_argument("--report", help="the stitching log, whose chain lengths must agree")
    parser.add_argument("--plusargs", help="file for the bench's +lengthN and +invertN")
    parser.add_argument("--order", help="file for the chains' order: chain, position, instance, inverted from scan_in")
    args = parser.parse_args()

    try:
        loads, nets, aliases = read_netlist(args.netlist)
        expected = reported_lengths(args.report) if args.report else None
    except (OSError, ValueError) as error:
        print(f"scan chains: cannot run: {error}")
        return 1

    problems, lengths, inverts, orders = [], [], [], []
    for chain in range(CHAINS):
        found = trace(loads, nets, aliases, chain)
        if isinstance(found, str):
            problems.append(found)
            lengths.append(0)
            inverts.append(False)
        else:
            lengths.append(found[0])
            inverts.append(found[1])
            orders.append(found[2])
    if expected is not None and expected != lengths:
        problems.append(f"the stitching log gives lengths {expected}")
    scan_flops = sum(1 for net in loads.values() for _, master, pin in net if pin == "SI" and master.startswith("SDF"))
    if sum(lengths) != scan_flops and not problems:
        problems.append(f"the chains hold {sum(lengths)} of {scan_flops} scan flip-flops")

    for problem in problems:
        print(f"  {problem}")
    if args.plusargs and not problems:
        words = [f"+length{chain}={length} +invert{chain}={int(invert)}"
                 for chain, (length, invert) in enumerate(zip(lengths, inverts))]
        Path(args.plusargs).write_text("\n".join(words) + "\n")
    if args.order and not problems:
        rows = ["# generated by scripts/scan_chains.py from the netlist: chain, position from scan_in, stage, data inverted at its input"]
        for chain, order in enumerate(orders):
            rows += [f"{chain} {position} {instance} {int(flip)}" for position, (instance, flip) in enumerate(order)]
        Path(args.order).write_text("\n".join(rows) + "\n")
    print(f"scan chains: {'FAIL' if problems else 'pass'}, lengths {' '.join(map(str, lengths))}, "
          f"inverted {''.join(str(int(invert)) for invert in inverts)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
