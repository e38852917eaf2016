#!/usr/bin/env python3
"""Register banks of a finished layout: clock gates, the workload's hold share and clock-pin power."""

import argparse
import bisect
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_PASS = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
DATA_PASS = CLOCK_PASS
HOLD_MUX = re.compile(r"^(AO|OA|MUX)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SUFFIX = re.compile(r"\$_\w+$")
INDICES = re.compile(r"^(.*?)((?:\[\d+\])*)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_FOOTER = "foreach {objects setter}"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def opened(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no such file: {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def split_name(instance):
    """bank name and bit indices of a flip-flop instance"""
    base = SUFFIX.sub("", instance)
    match = INDICES.match(base)
    return match.group(1), tuple(int(index) for index in re.findall(r"\d+", match.group(2)))


def unit_of(bank):
    parts = bank.split(".")
    for count, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[: count + 1])
    return "top"


def group_name(bank):
    return re.sub(r"\[\d+\]", "[*]", bank)


# netlist

def read_netlist(path):
    with opened(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        fail(f"{path}: no module header")
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path}: assign statements are not traced")
    cells = {}
    body = text[module.end():]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "module"):
            continue
        connections = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        fail(f"{path}: no instances")
    return cells, ports


def drivers_of(cells):
    driver = {}
    readers = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                readers[net].append((name, pin))
    return driver, readers


def trace_clock(net, cells, driver, ports):
    """clock root port and the clock gates on the way from a CLK net"""
    gates = []
    seen = set()
    while net not in ports:
        if net in seen or net not in driver:
            fail(f"clock net {net} has no driver and is not a clock port")
        seen.add(net)
        name, pin = driver[net]
        master, pins = cells[name]
        if GATE.match(master) and pin == "GCLK":
            gates.append(name)
            net = pins.get("CLK")
        elif CLOCK_PASS.match(master) and pin == "Y":
            net = pins.get("A")
        else:
            fail(f"clock net {net} is driven by {name} ({master}.{pin}), neither a clock buffer nor a clock gate")
    return net, gates


def passed(net, driver, cells, limit=6):
    """the nets met going upstream through buffers and inverters"""
    nets = [net]
    for _ in range(limit):
        if net not in driver:
            break
        name, pin = driver[net]
        master, pins = cells[name]
        if not (DATA_PASS.match(master) and pin == "Y"):
            break
        net = pins.get("A")
        nets.append(net)
    return nets


def has_hold_mux(name, cells, driver):
    """the flop's D comes from an AO/OA/MUX cell that takes the flop's own output"""
    master, pins = cells[name]
    own = {pins.get("QN"), pins.get("Q")} - {None}
    d = pins.get("D")
    if not d:
        return False
    source = passed(d, driver, cells)[-1]
    if source not in driver:
        return False
    mux, pin = driver[source]
    mux_master, mux_pins = cells[mux]
    if not HOLD_MUX.match(mux_master):
        return False
    for in_pin, in_net in mux_pins.items():
        if in_pin in OUTPUT_PINS or not in_net:
            continue
        if own & set(passed(in_net, driver, cells)):
            return True
    return False


# sign-off power table and activity

def read_power(path):
    rows = {}
    with opened(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if head != want:
            fail(f"{path}: header {head}, not {want}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
    return rows


def read_activity(path):
    rates = {}
    with opened(path) as handle:
        lines = handle.read().splitlines()
    footer = None
    for number, line in enumerate(lines, 1):
        if footer is not None:
            if line.startswith('set "::so::activity('):
                fail(f"{path}:{number}: activity after the applying loop: {line!r}")
            continue
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rates[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line!r}")
        elif line.startswith(ACTIVITY_FOOTER):
            footer = number
        else:
            fail(f"{path}:{number}: unparsed line: {line!r}")
    if not rates:
        fail(f"{path}: no activity")
    return rates


# Liberty: CLK pin capacitance and internal energy of the flip-flops

def block(text, start):
    """text of the brace block whose '{' is at or after start"""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    fail("unbalanced Liberty block")


def table_at(group, kind, slew):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{", group)
    if not match:
        return 0.0
    body = block(group, match.start())
    values = [float(v) for v in re.findall(r"[-\d.eE+]+", " ".join(re.findall(r'values\s*\(([^)]*)\)', body)).replace('"', " ").replace("\\", " "))]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    if not index:
        return values[0]
    slews = [float(v) for v in index.group(1).split(",")]
    if slew <= slews[0]:
        return values[0]
    for (s0, v0), (s1, v1) in zip(zip(slews, values), zip(slews[1:], values[1:])):
        if slew <= s1:
            return v0 + (v1 - v0) * (slew - s0) / (s1 - s0)
    return values[-1]


def read_clock_pins(paths, masters, slew):
    """per cell: CLK capacitance (fF), energy per clock cycle (fJ), VDD (V)"""
    found = {}
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        for master in masters:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            cell = block(text, match.start())
            pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)\s*\{", cell)
            if not pin:
                fail(f"{path}: {master} has no CLK pin")
            body = block(cell, pin.start())
            capacitance = float(re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", body, re.M).group(1))
            groups = []
            for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
                group = block(body, power.start())
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                ground = re.search(r"related_pg_pin\s*:\s*(\w+)", group)
                groups.append(((when.group(1) if when else ""), (ground.group(1) if ground else ""),
                               table_at(group, "rise_power", slew) + table_at(group, "fall_power", slew)))
            if not groups:
                fail(f"{path}: {master} CLK has no internal power")
            # OpenSTA sums the tables of both supply pins; the states are taken as equally likely
            states = defaultdict(float)
            for when, ground, energy in groups:
                states[when] += energy
            energy = sum(states.values()) / len(states)
            found[master] = (capacitance, energy, float(voltage.group(1)) if voltage else 0.63)
    missing = sorted(set(masters) - set(found))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)} in {', '.join(str(p) for p in paths)}")
    return found


# VCD of the banks' variables

def vcd_path(bank):
    return "rxe_engine_tb.dut." + bank


def read_vcd(path, banks, clocks):
    """per bank the set of cycles of its domain in which a kept bit changed, and the cycle counts"""
    with opened(path) as handle:
        scopes = []
        ids = defaultdict(list)   # id -> [(bank, positions or None, width)]
        clock_ids = {}
        # a netlist bit x[i]..[j][k] is bit k of the vector x[i]..[j], or the scalar x[i]..[j][k]
        as_vector = defaultdict(list)
        as_scalar = {}
        for bank, info in banks.items():
            for bits in info["bits"]:
                if bits:
                    as_vector[(bank, bits[:-1])].append(bits)
                as_scalar[(bank, bits)] = bits
        covered = set()
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                packed = words[5] if words[5] != "$end" else ""
                base = INDICES.match(name)
                full = ".".join(scopes[2:] + [base.group(1)])
                unpacked = tuple(int(i) for i in re.findall(r"\d+", base.group(2)))
                if len(scopes) == 2 and base.group(1) in clocks and not unpacked:
                    clock_ids[code] = base.group(1)
                if packed:
                    bits = as_vector.get((full, unpacked), [])
                    msb, lsb = (int(v) for v in re.findall(r"-?\d+", packed))
                else:
                    bits = [as_scalar[(full, unpacked)]] if (full, unpacked) in as_scalar else []
                if not bits:
                    continue
                positions = []
                for index in bits:
                    offset = ((msb - index[-1]) if msb >= lsb else (index[-1] - msb)) if packed else 0
                    if not 0 <= offset < width:
                        fail(f"{path}: bit {index[-1]} of {full}{base.group(2)} is outside {packed}")
                    positions.append(offset)
                    covered.add((full, index))
                positions = None if sorted(positions) == list(range(width)) else sorted(positions)
                ids[code].append((full, positions, width))
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path}: no $enddefinitions")
        missing = sorted({bank for bank, info in banks.items() for bits in info["bits"] if (bank, bits) not in covered})
        if missing:
            fail(f"{path}: no variable dumped for bank {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        if set(clock_ids.values()) != set(clocks):
            fail(f"{path}: clocks {sorted(set(clocks) - set(clock_ids.values()))} not dumped at the top")
        edges = {clock: [] for clock in clocks}
        clock_value = {}
        last = {}
        changes = []  # (time, bank)
        time = 0
        for number, line in enumerate(handle):
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head in "bBrR":
                value, _, code = line[1:].rstrip("\n").partition(" ")
            elif head in "01xXzZ":
                value, code = head, line[1:].rstrip("\n").strip()
            else:
                fail(f"{path}: unparsed line: {line.rstrip()!r}")
            if code in clock_ids:
                clock = clock_ids[code]
                if value == "1" and clock_value.get(clock) != "1":
                    edges[clock].append(time)
                clock_value[clock] = value
            for full, positions, width in ids.get(code, ()):
                if len(value) < width:
                    value = (value[0] if value[0] in "xXzZ" else "0") * (width - len(value)) + value
                old = last.get((code, full))
                last[(code, full)] = value
                if old is None:
                    continue
                if positions is None:
                    if old != value:
                        changes.append((time, full))
                elif any(old[p] != value[p] for p in positions):
                    changes.append((time, full))
    changed = defaultdict(set)
    for time, bank in changes:
        clock = banks[bank]["root"]
        cycle = bisect.bisect_right(edges[clock], time)
        if cycle > 0:  # before the first edge a change is the start, not a cycle
            changed[bank].add(cycle)
    return changed, {clock: len(times) for clock, times in edges.items()}


# the module that dumps the banks

def write_dump(netlist, out, vcd_default):
    cells, ports = read_netlist(netlist)
    banks = sorted({split_name(name)[0] for name, (master, _) in cells.items() if FLOP.match(master)})
    if not banks:
        fail(f"{netlist}: no flip-flops")
    clocks = sorted(p for p in ports if p.startswith("clk"))
    names = [f"rxe_engine_tb.dut.{clock}" for clock in clocks] + [vcd_path(bank) for bank in banks]
    lines = ["// written by scripts/register_banks.py dump: the workload's register banks for the hold shares",
             "module rxe_banks_dump;", "  string path;", "  initial begin",
             f'    if (!$value$plusargs("banks_vcd=%s", path)) path = "{vcd_default}";',
             "    $dumpfile(path);", "    $dumpvars(1,"]
    lines += [f"      {name}{',' if i < len(names) - 1 else ');'}" for i, name in enumerate(names)]
    lines += ["  end", "endmodule", ""]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))
    print(f"register banks: {len(banks)} banks, {len(clocks)} clocks in {out}")


# the table

def measure(args):
    cells, ports = read_netlist(args.netlist)
    driver, _ = drivers_of(cells)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    flops = {name: pins for name, (master, pins) in cells.items() if FLOP.match(master)}
    if not flops:
        fail(f"{args.netlist}: no flip-flops")
    masters = sorted({cells[name][0] for name in flops})
    pins = read_clock_pins(args.lib, masters, args.clock_slew_ps)

    banks = {}
    for name, connections in sorted(flops.items()):
        master = cells[name][0]
        bank, bits = split_name(name)
        if name not in power:
            fail(f"{args.power}: no power row for flip-flop {name}")
        clock_net = connections.get("CLK")
        if not clock_net:
            fail(f"{args.netlist}: flip-flop {name} has no CLK net")
        root, gates = trace_clock(clock_net, cells, driver, ports)
        pin = name + ".CLK"
        if pin not in activity:
            fail(f"{args.activity}: no activity for the clock pin {pin}")
        rate = activity[pin][0]
        capacitance, energy, voltage = pins[master]
        clock_internal = energy * 1e-15 * rate / 2
        clock_load = capacitance * 1e-15 * voltage * voltage * rate / 2
        info = banks.setdefault(bank, {"bits": [], "roots": set(), "gated": 0, "gates": set(), "hold_mux": 0,
                                       "hold_mux_ungated": 0, "internal": 0.0, "clock_internal": 0.0,
                                       "clock_load": 0.0, "rate": 0.0, "cells": set()})
        info["bits"].append(bits)
        info["roots"].add(root)
        info["gated"] += bool(gates)
        info["gates"].update(gates)
        mux = has_hold_mux(name, cells, driver)
        info["hold_mux"] += mux
        info["hold_mux_ungated"] += mux and not gates
        info["internal"] += power[name][1]
        info["clock_internal"] += clock_internal
        info["clock_load"] += clock_load
        info["rate"] += rate
        info["cells"].add(master)
    for bank, info in banks.items():
        if len(info["roots"]) != 1:
            fail(f"{args.netlist}: bank {bank} is clocked from {sorted(info['roots'])}")
        info["root"] = next(iter(info["roots"]))
    clocks = sorted({info["root"] for info in banks.values()})
    changed, cycles = read_vcd(args.vcd, banks, clocks)
    for bank, info in banks.items():
        total = cycles[info["root"]]
        if total == 0:
            fail(f"{args.vcd}: no cycles of {info['root']} for bank {bank}: no hold share")
        info["cycles"] = total
        info["hold_cycles"] = total - len(changed.get(bank, ()))
        info["hold"] = info["hold_cycles"] / total
    return banks, cycles, {"flops": len(flops), "power_internal": sum(power[n][1] for n in flops)}


def gated_word(info):
    width = len(info["bits"])
    return "yes" if info["gated"] == width else "no" if info["gated"] == 0 else f"{info['gated']}/{width}"


def clock_pin(info):
    return info["clock_internal"] + info["clock_load"]


def group_rows(banks):
    groups = {}
    for bank, info in banks.items():
        key = (unit_of(bank), group_name(bank), len(info["bits"]), gated_word(info), info["root"])
        groups.setdefault(key, []).append(info)
    rows = []
    for (unit, name, width, gated, root), members in groups.items():
        holds = [m["hold"] for m in members]
        rows.append({"unit": unit, "name": name, "width": width, "count": len(members), "gated": gated,
                     "clock": root, "hold": sum(m["hold_cycles"] for m in members) / sum(m["cycles"] for m in members),
                     "hold_min": min(holds), "hold_max": max(holds),
                     "flops": sum(len(m["bits"]) for m in members),
                     "gated_flops": sum(m["gated"] for m in members),
                     "hold_mux_ungated": sum(m["hold_mux_ungated"] for m in members),
                     "internal": sum(m["internal"] for m in members),
                     "clock_internal": sum(m["clock_internal"] for m in members),
                     "clock_load": sum(m["clock_load"] for m in members)})
    for row in rows:
        row["clock_pin"] = row["clock_internal"] + row["clock_load"]
    rows.sort(key=lambda row: (-row["clock_pin"], row["name"]))
    return rows


def rst_table(head, rows, align):
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join((c.rjust(w) if a == "r" else c.ljust(w)) for c, w, a in zip(cells, widths, align)).rstrip()
    return [rule, line(head), rule] + [line(row) for row in rows] + [rule]


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{value * 100:.1f}"


def write_outputs(args, banks, cycles, totals):
    rows = group_rows(banks)
    top, rest = rows[: args.top], rows[args.top:]
    head = ("Unit", "Register", "Width", "Count", "Gated", "Hold %", "Hold mux, no gate", "Flop internal mW",
            "Clock pin mW")
    align = "llrrlrrrr"

    def cells(row):
        hold = percent(row["hold"])
        if row["count"] > 1 and row["hold_max"] - row["hold_min"] > 0.005:
            hold += f" ({percent(row['hold_min'])}-{percent(row['hold_max'])})"
        return [row["unit"], row["name"], str(row["width"]), str(row["count"]), row["gated"], hold,
                str(row["hold_mux_ungated"]), mw(row["internal"]), mw(row["clock_pin"])]

    def summed(label, members):
        flops = sum(r["flops"] for r in members)
        return [label, "", str(flops), str(sum(r["count"] for r in members)),
                f"{sum(r['gated_flops'] for r in members)}/{flops}", "",
                str(sum(r["hold_mux_ungated"] for r in members)),
                mw(sum(r["internal"] for r in members)), mw(sum(r["clock_pin"] for r in members))]
    body = [cells(row) for row in top]
    if rest:
        body.append(summed(f"other ({len(rest)} rows)", rest))
    body.append(summed("total", rows))
    lines = [".. written by scripts/register_banks.py; do not edit", ""]
    lines += rst_table(head, body, align)

    units = defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)
    unit_head = ("Unit", "Flip-flops", "Behind a gate", "Coverage %", "Hold mux, no gate", "Flop internal mW",
                 "Clock pin mW", "of which internal", "of which load")
    unit_body = []
    order = sorted(units, key=lambda u: -sum(r["clock_pin"] for r in units[u]))
    for unit in order + ["total"]:
        members = rows if unit == "total" else units[unit]
        flops = sum(r["flops"] for r in members)
        gated = sum(r["gated_flops"] for r in members)
        unit_body.append([unit, f"{flops:,}", f"{gated:,}", percent(gated / flops),
                          f"{sum(r['hold_mux_ungated'] for r in members):,}", mw(sum(r["internal"] for r in members)),
                          mw(sum(r["clock_pin"] for r in members)), mw(sum(r["clock_internal"] for r in members)),
                          mw(sum(r["clock_load"] for r in members))])
    lines += ["", ".. units", ""] + rst_table(unit_head, unit_body, "lrrrrrrrr")

    flops = totals["flops"]
    gated = sum(r["gated_flops"] for r in rows)
    mux = sum(r["hold_mux_ungated"] for r in rows)
    summary = [
        f"flip-flops {flops:,}, behind a clock gate {gated:,}: coverage {percent(gated / flops)} %",
        f"flip-flops with a hold multiplexer and no gate: {mux:,}",
        f"cycles over the run: " + ", ".join(f"{clock} {count:,}" for clock, count in sorted(cycles.items())),
        f"flip-flops' internal power in the power table: {mw(totals['power_internal'])} mW",
        f"clock pins, Liberty estimate at {args.clock_slew_ps:g} ps: "
        f"{mw(sum(r['clock_internal'] for r in rows))} mW internal + {mw(sum(r['clock_load'] for r in rows))} mW pin load",
    ]
    lines += ["", ".. summary", ""] + [f"- {line}" for line in summary] + [""]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines))

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "bank", "width", "clock", "gated_bits", "gates", "cycles", "hold_cycles",
                         "hold_share", "hold_mux_bits", "hold_mux_ungated_bits", "internal_mw", "clock_pin_internal_mw",
                         "clock_pin_load_mw", "clock_pin_mw", "clock_pin_toggles_per_s", "cells"])
        for bank in sorted(banks, key=lambda b: (-clock_pin(banks[b]), b)):
            info = banks[bank]
            width = len(info["bits"])
            writer.writerow([unit_of(bank), bank, width, info["root"], info["gated"], " ".join(sorted(info["gates"])),
                             info["cycles"], info["hold_cycles"], f"{info['hold']:.6f}", info["hold_mux"],
                             info["hold_mux_ungated"], f"{info['internal'] * 1e3:.6f}",
                             f"{info['clock_internal'] * 1e3:.6f}", f"{info['clock_load'] * 1e3:.6f}",
                             f"{clock_pin(info) * 1e3:.6f}", f"{info['rate'] / width:.6g}",
                             " ".join(sorted(info["cells"]))])
    for line in summary:
        print("register banks: " + line)
    print(f"register banks: {len(banks)} banks in {len(rows)} rows into {args.rst} and {args.csv}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the module that dumps the banks' variables")
    dump.add_argument("netlist")
    dump.add_argument("--out", required=True)
    dump.add_argument("--vcd", default="banks.vcd", help="the dump's file where no +banks_vcd= is given")
    table = commands.add_parser("table", help="write the banks' table")
    table.add_argument("netlist")
    table.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    table.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    table.add_argument("--vcd", required=True, help="the dump of the workload run")
    table.add_argument("--lib", action="append", required=True, help="Liberty of the flip-flops (repeat)")
    table.add_argument("--clock-slew-ps", type=float, default=40.0, help="clock slew for the CLK energy table")
    table.add_argument("--top", type=int, default=40, help="rows of the table before 'other'")
    table.add_argument("--rst", required=True)
    table.add_argument("--csv", required=True)
    args = parser.parse_args()
    try:
        if args.command == "dump":
            write_dump(args.netlist, args.out, args.vcd)
        else:
            banks, cycles, totals = measure(args)
            write_outputs(args, banks, cycles, totals)
    except InputError as error:
        print(f"register banks: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
