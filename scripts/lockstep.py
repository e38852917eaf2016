#!/usr/bin/env python3
"""Register-level lockstep of the RTL against the RTL of an earlier commit, both driven by one bench run."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from register_banks import InputError, fail, vcd_path  # noqa: E402

TOP = "rxe_engine"
BENCH = "rxe_engine_tb"
CHECKER = "rxe_lockstep"
PREFIX = "base_"
REPORTED = 10

TOKEN = re.compile(r"""\s*(?:
    (\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ] | \d[\d_]*(?:\.\d+)?)
  | ([A-Za-z_$][\w$]*)
  | (===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|\+=|-=|::|->|.)
)""", re.X | re.S)
SKIP_TO = {"function": "endfunction", "task": "endtask"}
PROCESSES = {"always", "always_comb", "always_latch", "initial", "final"}
RESETS = {"clk_core": "rst_core", "clk_pb": "fifo_write_rst"}
GATES = {"rxe_clock_gate": ("clk", "gated_clk")}
KIT_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
PATH = re.compile(r"^[A-Za-z_]\w*(\[(\d+|\*)\])*(\.[A-Za-z_]\w*(\[(\d+|\*)\])*)*$")


# source text

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokenize(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            fail(f"cannot read the source near {text[position:position + 40]!r}")
        tokens.append(match.group(match.lastindex).replace(" ", ""))
        position = match.end()
    return tokens


def closing(tokens, start):
    """index just past the bracket group that opens at start"""
    pairs = {"(": ")", "[": "]", "{": "}"}
    depth = []
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token in pairs or token == "'{":
            depth.append("}" if token == "'{" else pairs[token])
        elif depth and token == depth[-1]:
            depth.pop()
            if not depth:
                return index + 1
    fail(f"unbalanced {tokens[start]!r}")


def statement_end(tokens, start, stop=";"):
    """index of the first stop token at bracket depth 0"""
    index = start
    while index < len(tokens):
        if tokens[index] in ("(", "[", "{", "'{"):
            index = closing(tokens, index)
            continue
        if tokens[index] == stop:
            return index
        index += 1
    fail(f"no {stop!r} after {' '.join(tokens[start:start + 8])!r}")


def split_top(tokens, separator=","):
    parts, start, index = [], 0, 0
    while index < len(tokens):
        if tokens[index] in ("(", "[", "{", "'{"):
            index = closing(tokens, index)
            continue
        if tokens[index] == separator:
            parts.append(tokens[start:index])
            start = index + 1
        index += 1
    parts.append(tokens[start:])
    return [part for part in parts if part]


def skip_statement(tokens, index):
    """index just past the procedural statement that starts at index"""
    token = tokens[index]
    if token == "begin":
        depth = 0
        for at in range(index, len(tokens)):
            if tokens[at] in ("begin", "fork"):
                depth += 1
            elif tokens[at] in ("end", "join", "join_any", "join_none"):
                depth -= 1
                if depth == 0:
                    at += 1
                    if at < len(tokens) and tokens[at] == ":":
                        at += 2
                    return at
        fail("a begin without its end")
    if token in ("if", "for", "foreach", "while", "repeat"):
        index = skip_statement(tokens, closing(tokens, index + 1))
        if token == "if" and index < len(tokens) and tokens[index] == "else":
            index = skip_statement(tokens, index + 1)
        return index
    if token in ("case", "casez", "casex", "unique", "priority") :
        if token in ("unique", "priority"):
            return skip_statement(tokens, index + 1)
        return tokens.index("endcase", index) + 1
    if token == "@":
        return skip_statement(tokens, closing(tokens, index + 1))
    return statement_end(tokens, index) + 1


# constant expressions, for generate loops and parameters

def evaluate(tokens, env):
    words = []
    for token in tokens:
        literal = re.match(r"^\d[\d_]*'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)$", token)
        if literal:
            words.append(str(int(literal.group(2).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[literal.group(1).lower()])))
        elif re.match(r"^\d[\d_]*$", token):
            words.append(token.replace("_", ""))
        elif token == "'":
            words.append("")
        elif token in env:
            words.append(str(env[token]))
        elif token in ("&&", "||", "!"):
            words.append({"&&": " and ", "||": " or ", "!": " not "}[token])
        elif token == "/":
            words.append("//")
        elif token in ("+", "-", "*", "%", "(", ")", "<", ">", "<=", ">=", "==", "!=", "<<", ">>", "?", ":"):
            words.append(token)
        else:
            raise KeyError(token)
    text = " ".join(words)
    if "?" in text:
        raise KeyError("?")
    return int(eval(text, {"__builtins__": {}}))  # noqa: S307 (digits and operators only)


# modules

class Module:
    def __init__(self, name, params, ports, items):
        self.name, self.params, self.ports, self.items = name, params, ports, items


def read_modules(texts):
    """modules and package constants of the named source texts"""
    modules, constants = {}, {}
    for source, text in texts:
        tokens = tokenize(strip_comments(text))
        index = 0
        while index < len(tokens):
            if tokens[index] == "package":
                end = tokens.index("endpackage", index)
                body = tokens[index + 2:end]
                for item in parse_items(body, 0, None, source)[0]:
                    if item[0] == "param":
                        try:
                            constants[item[1]] = evaluate(item[2], constants)
                        except (KeyError, SyntaxError):
                            pass
                index = end + 1
            elif tokens[index] == "module":
                name = tokens[index + 1]
                end = tokens.index("endmodule", index)
                modules[name] = parse_module(name, tokens[index + 2:end], source)
                index = end + 1
            else:
                index += 1
    return modules, constants


def parse_module(name, tokens, source):
    index = 0
    while tokens[index] == "import":
        index = statement_end(tokens, index) + 1
    params = []
    if tokens[index] == "#":
        after = closing(tokens, index + 1)
        for part in split_top(tokens[index + 2:after - 1]):
            if "=" in part:
                at = part.index("=")
                params.append((part[at - 1], part[at + 1:]))
        index = after
    ports = {}
    if tokens[index] == "(":
        after = closing(tokens, index)
        direction = None
        for part in split_top(tokens[index + 1:after - 1]):
            if part[0] in ("input", "output", "inout"):
                direction = part[0]
            names = [token for token in part if re.match(r"^[A-Za-z_]\w*$", token)]
            ports[names[-1]] = direction
        index = after
    if tokens[index] != ";":
        fail(f"{source}: module {name}: unread header")
    items, _ = parse_items(tokens, index + 1, None, f"{source}: module {name}")
    return Module(name, params, ports, items)


def parse_items(tokens, index, stop, where):
    items = []
    while index < len(tokens):
        token = tokens[index]
        if token == stop:
            return items, index + 1
        if token in ("generate", "endgenerate", ";"):
            index += 1
        elif token == "for":
            index = parse_generate_for(tokens, index, items, where)
        elif token in ("if", "case", "begin"):
            fail(f"{where}: a generate {token} is not read by the lockstep")
        elif token == "always_ff":
            after = closing(tokens, index + 2)
            end = skip_statement(tokens, after)
            items.append(("always_ff", tokens[index + 3:after - 1], tokens[after:end]))
            index = end
        elif token in PROCESSES:
            index += 1
            if tokens[index] == "@":
                index = closing(tokens, index + 1)
            index = skip_statement(tokens, index)
        elif token in SKIP_TO:
            index = tokens.index(SKIP_TO[token], index) + 1
        elif token in ("localparam", "parameter"):
            end = statement_end(tokens, index)
            for part in split_top(tokens[index + 1:end]):
                if "=" in part:
                    at = part.index("=")
                    items.append(("param", part[at - 1], part[at + 1:]))
            index = end + 1
        elif token in ("assign", "typedef", "import", "genvar"):
            index = statement_end(tokens, index) + 1
        else:
            end = statement_end(tokens, index)
            items.append(parse_statement(tokens[index:end], where))
            index = end + 1
    if stop:
        fail(f"{where}: no {stop!r}")
    return items, index


def parse_generate_for(tokens, index, items, where):
    after = closing(tokens, index + 1)
    head = split_top(tokens[index + 2:after - 1], ";")
    if len(head) != 3 or head[0][0] != "genvar" or tokens[after] != "begin" or tokens[after + 1] != ":":
        fail(f"{where}: a generate loop is read only as 'for (genvar ...) begin : label'")
    variable = head[0][1]
    label = tokens[after + 2]
    body, index = parse_items(tokens, after + 3, "end", where)
    if index < len(tokens) and tokens[index] == ":":
        index += 2
    items.append(("for", variable, head[0][3:], head[1], head[2], label, body))
    return index


def parse_statement(tokens, where):
    if len(tokens) > 2 and re.match(r"^[A-Za-z_]\w*$", tokens[0]) and (
            tokens[1] == "#" or (re.match(r"^[A-Za-z_]\w*$", tokens[1]) and tokens[2] == "(")):
        index = 1
        overrides = {}
        if tokens[1] == "#":
            index = closing(tokens, 2)
            for part in split_top(tokens[3:index - 1]):
                if part[0] == "." and part[2] == "(":
                    overrides[part[1]] = part[3:-1]
        name = tokens[index]
        connections = {}
        for part in split_top(tokens[index + 2:-1]):
            if part[0] == "." and len(part) > 2 and part[2] == "(":
                connections[part[1]] = part[3:-1]
            elif part != [".", "*"]:
                fail(f"{where}: instance {name}: only named connections are read")
        return ("instance", tokens[0], name, overrides, connections)
    names = []
    for part in split_top(tokens):
        if "=" in part:
            part = part[:part.index("=")]
        dims = []
        while part and part[-1] == "]":
            depth = 0
            for at in range(len(part) - 1, -1, -1):
                depth += {"]": 1, "[": -1}.get(part[at], 0)
                if depth == 0:
                    dims.insert(0, part[at + 1:-1])
                    part = part[:at]
                    break
        if part and re.match(r"^[A-Za-z_]\w*$", part[-1]):
            packed, at = [], 0
            while at < len(part) - 1:
                if part[at] == "[":
                    after = closing(part, at)
                    packed.append(part[at + 1:after - 1])
                    at = after
                else:
                    at += 1
            names.append((part[-1], (dims, packed)))
    return ("declare", names)


# registers of an always_ff block

LVALUE_START = {";", "begin", "end", "else", ")", ":", "endcase"}


def assigned(tokens, where):
    """base names assigned with '<=' in a procedural block, without the block's own variables"""
    local = set()
    for index, token in enumerate(tokens):
        if token in ("int", "integer", "logic", "bit", "byte", "automatic") and index + 1 < len(tokens):
            at = index + 1
            while tokens[at] == "[":
                at = closing(tokens, at)
            local.add(tokens[at])
    names = []
    for index, token in enumerate(tokens):
        if token != "<=":
            continue
        at = index - 1
        while at >= 0:
            if tokens[at] in ("]", "}"):
                depth = 0
                while True:
                    depth += {"]": 1, "}": 1, "[": -1, "{": -1}.get(tokens[at], 0)
                    if depth == 0:
                        break
                    at -= 1
                at -= 1
            elif re.match(r"^[A-Za-z_]\w*$", tokens[at]) and tokens[at] not in LVALUE_START:
                at -= 1
                if at >= 0 and tokens[at] == ".":
                    at -= 1
                    continue
                break
            else:
                break
        if at >= 0 and tokens[at] not in LVALUE_START:
            continue
        target = tokens[at + 1:index]
        if target and target[0] == "{":
            found = [t for t in split_top(target[1:-1])]
            bases = [part[0] for part in found]
        else:
            bases = target[:1]
        for base in bases:
            if not re.match(r"^[A-Za-z_]\w*$", base):
                fail(f"{where}: unread target {' '.join(target)!r}")
            if base not in local and base not in names:
                names.append(base)
    return names


# elaboration

class Register:
    def __init__(self, path, clock, edge, ranges, packed=()):
        self.path, self.clock, self.edge, self.ranges, self.packed = path, clock, edge, ranges, list(packed)
        self.dims = len(ranges)


def index_range(tokens, env):
    """indices of an unpacked dimension, or None where the bounds are not constants"""
    try:
        if ":" in tokens:
            at = tokens.index(":")
            first, last = evaluate(tokens[:at], env), evaluate(tokens[at + 1:], env)
            return (min(first, last), max(first, last))
        return (0, evaluate(tokens, env) - 1)
    except (KeyError, SyntaxError, ValueError):
        return None


def elaborate(modules, constants, top=TOP):
    if top not in modules:
        fail(f"no module {top}")
    clocks = {port: port for port, direction in modules[top].ports.items() if port.startswith("clk")}
    if not clocks:
        fail(f"module {top} has no clock ports")
    registers = {}
    walk(modules, modules[top], "", dict(constants), clocks, registers)
    if not registers:
        fail(f"no registers under {top}")
    return registers, sorted(clocks)


def walk(modules, module, path, env, clocks, registers, overrides=None):
    env = dict(env)
    for name, expression in module.params:
        value = (overrides or {}).get(name, (expression, env))
        try:
            env[name] = evaluate(value[0], value[1])
        except (KeyError, SyntaxError):
            pass
    scope = {"declared": {port: ([], []) for port in module.ports}, "clocks": dict(clocks), "path": path}
    walk_scope(modules, module, module.items, [scope], env, registers)


def lookup(stack, key, name):
    for scope in reversed(stack):
        if name in scope[key]:
            return scope
    return None


def walk_scope(modules, module, items, stack, env, registers):
    scope = stack[-1]
    where = f"module {module.name}" + (f" at {scope['path'].rstrip('.')}" if scope["path"] else "")
    for item in items:
        if item[0] == "param":
            try:
                env[item[1]] = evaluate(item[2], env)
            except (KeyError, SyntaxError):
                pass
        elif item[0] == "declare":
            scope["declared"].update(item[1])
    for item in items:
        if item[0] == "instance" and (item[1] in GATES or KIT_GATE.match(item[1])):
            clock_in, clock_out = GATES.get(item[1], ("CLK", "GCLK"))
            source, target = item[4].get(clock_in, []), item[4].get(clock_out, [])
            if len(source) == 1 and len(target) == 1:
                owner = lookup(stack, "clocks", source[0])
                if owner:
                    scope["clocks"][target[0]] = owner["clocks"][source[0]]
    for item in items:
        if item[0] == "always_ff":
            walk_always(item, stack, env, where, registers)
        elif item[0] == "instance" and item[1] in modules:
            child = modules[item[1]]
            overrides = {name: (expression, dict(env)) for name, expression in item[3].items()}
            child_clocks = {}
            for port, connection in item[4].items():
                if len(connection) == 1:
                    owner = lookup(stack, "clocks", connection[0])
                    if owner:
                        child_clocks[port] = owner["clocks"][connection[0]]
            walk(modules, child, f"{scope['path']}{item[2]}.", env, child_clocks, registers, overrides)
        elif item[0] == "for":
            _, variable, start, condition, step, label, body = item
            try:
                value = evaluate(start, env)
                count = 0
                while evaluate(condition, {**env, variable: value}):
                    inner = {**env, variable: value}
                    child = {"declared": {}, "clocks": {}, "path": f"{scope['path']}{label}[{value}]."}
                    walk_scope(modules, module, body, stack + [child], inner, registers)
                    value = next_value(step, variable, value, inner)
                    count += 1
                    if count > 100000:
                        fail(f"{where}: generate loop {label} does not end")
            except (KeyError, SyntaxError) as error:
                fail(f"{where}: generate loop {label}: no value for {error}")


def next_value(step, variable, value, env):
    if step == [variable, "++"] or step == ["++", variable]:
        return value + 1
    if step == [variable, "--"] or step == ["--", variable]:
        return value - 1
    if len(step) > 2 and step[0] == variable and step[1] in ("=", "+=", "-="):
        amount = evaluate(step[2:], env)
        return {"=": amount, "+=": value + amount, "-=": value - amount}[step[1]]
    fail(f"unread generate step {' '.join(step)!r}")


def walk_always(item, stack, env, where, registers):
    _, sensitivity, body = item
    events = []
    for part in split_top(["," if token == "or" else token for token in sensitivity]):
        if len(part) != 2 or part[0] not in ("posedge", "negedge"):
            fail(f"{where}: unread always_ff event {' '.join(part)!r}")
        owner = lookup(stack, "clocks", part[1])
        if owner:
            events.append((owner["clocks"][part[1]], part[0]))
    if len(events) != 1:
        fail(f"{where}: always_ff @({' '.join(sensitivity)}) has {len(events)} clocks of the block, not one")
    clock, edge = events[0]
    for name in assigned(body, where):
        owner = lookup(stack, "declared", name)
        if not owner:
            fail(f"{where}: {name} is assigned in an always_ff block but not declared")
        path = owner["path"] + name
        known = registers.get(path)
        if known and (known.clock, known.edge) != (clock, edge):
            fail(f"{where}: {path} is written on {known.edge} {known.clock} and on {edge} {clock}")
        unpacked, packed = owner["declared"][name]
        registers[path] = Register(path, clock, edge, [index_range(dim, env) for dim in unpacked],
                                   [index_range(dim, env) for dim in packed])


# the list of registers allowed to differ, and of registers that moved

def path_pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\[\*\]", r"\[(\d+)\]") + "$")


def base_element(text, base_registers):
    """a base register and the indices of one of its elements"""
    indices = []
    while text not in base_registers:
        match = re.match(r"^(.*)\[(\d+)\]$", text)
        if not match:
            return None
        text, indices = match.group(1), [int(match.group(2))] + indices
    register = base_registers[text]
    if len(indices) > register.dims + len(register.packed):
        return None
    return text, tuple(indices)


def read_list(path, new_registers, base_registers):
    """registers allowed to differ, with their reasons, and new registers mapped to base registers or elements

    A line is a register path and the reason it may differ, or 'new = base', where each [*] of the new path
    stands for an index that fills the next [*] of the base path."""
    allowed, moved = {}, {}
    path = Path(path)
    if not path.is_file():
        fail(f"no such file: {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = f"{path}:{number}"
        if len(words) >= 3 and words[1] == "=":
            if not (PATH.match(words[0]) and PATH.match(words[2])) or words[0].count("[*]") != words[2].count("[*]"):
                fail(f"{where}: unparsed line: {line!r} (a new path, '=', a base path with as many [*])")
            matches = [(name, path_pattern(words[0]).match(name)) for name in new_registers]
            matches = [(name, match) for name, match in matches if match]
            if not matches:
                fail(f"{where}: {words[0]} names no register of the new RTL")
            for name, match in matches:
                target = words[2]
                for index in match.groups():
                    target = target.replace("[*]", f"[{index}]", 1)
                element = base_element(target, base_registers)
                if not element:
                    fail(f"{where}: {target} is no register or element of the base RTL")
                if name in moved:
                    fail(f"{where}: {name} is listed twice")
                moved[name] = element
            continue
        if len(words) < 2 or not PATH.match(words[0]):
            fail(f"{where}: unparsed line: {line!r} (a register path, then its reason)")
        pattern = path_pattern(words[0])
        matched = sorted({name for name in [*new_registers, *base_registers] if pattern.match(name)})
        if not matched:
            fail(f"{where}: {words[0]} names no register of the new or the base RTL")
        for name in matched:
            if name in allowed:
                fail(f"{where}: {name} is listed twice")
            allowed[name] = text.split(None, 1)[1]
    both = sorted(set(allowed) & set(moved))
    if both:
        fail(f"{path}: {both[0]} is both allowed to differ and mapped")
    return allowed, moved


# renaming and the checker module

def rename(text, names):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: PREFIX + match.group(1), text)


def defined_names(text):
    return set(re.findall(r"^\s*(?:module|package)\s+(\w+)", strip_comments(text), re.M))


def write_checker(out, registers, base_registers, allowed, moved, base_ports, new_ports, clocks):
    missing = sorted(port for port, direction in base_ports.items() if direction == "input" and port not in new_ports)
    if missing:
        fail(f"the base {TOP} has inputs that the new one lacks: {', '.join(missing)}")
    inputs = [port for port, direction in base_ports.items() if direction == "input"]
    unknown = [clock for clock in clocks if clock not in RESETS]
    if unknown:
        fail(f"no reset is known for the clock {', '.join(unknown)}")
    dut = vcd_path("")[:-1]
    lines = ["`timescale 1ns/1ps", "", f"module {CHECKER};", "",
             f"  {PREFIX}{TOP} base ("]
    lines += [f"    .{port} ({dut}.{port}){',' if n < len(inputs) - 1 else ''}" for n, port in enumerate(inputs)]
    lines += ["  );", "", "  int mismatches;", "  bit seen [string];", f"  int allowed [{max(len(allowed), 1)}];"]
    lines += [f"  int cycles_{clock};" for clock in clocks]
    # the first mismatch of each register or element is shown, up to a limit, and every one is counted
    lines += ["", "  function automatic void differ(string name, string new_value, string base_value);",
              "    mismatches++;", "    if (seen.exists(name)) return;", f"    if (seen.num() < {REPORTED})",
              '      $display("LOCKSTEP MISMATCH %s at %0.3f ns: new %s, base %s", name, $realtime, new_value, base_value);',
              "    seen[name] = 1'b1;", "  endfunction"]
    compared = [name for name in sorted(allowed) if name in registers and moved.get(name, (name,))[0] in base_registers]
    order = {name: n for n, name in enumerate(compared)}
    # registers are compared from the first edge after the domain's synchronized reset is known low, so
    # that the x cycles of power-up, where a gate with an x enable loads and the base holds, are left out
    for clock in clocks:
        lines += ["", f"  bit started_{clock};", f"  always @(posedge {dut}.{clock}) begin",
                  f"    if (started_{clock}) cycles_{clock}++;",
                  f"    else if ({dut}.{RESETS[clock]} === 1'b0) started_{clock} = 1'b1;", "  end"]
    for clock in clocks:
        for edge, opposite in (("posedge", "negedge"), ("negedge", "posedge")):
            group = [r for r in sorted(registers.values(), key=lambda r: r.path) if (r.clock, r.edge) == (clock, edge)]
            if not group:
                continue
            # compared half a cycle after their own edge, when no register of the domain moves
            lines += ["", f"  always @({opposite} {dut}.{clock}) if (started_{clock}) begin"]
            for register in group:
                target, element = moved.get(register.path, (register.path, ()))
                if target not in base_registers:
                    continue
                new = f"{dut}.{register.path}"
                old = f"base.{target}" + "".join(f"[{index}]" for index in element)
                if register.path in allowed:
                    lines.append(f"    if ({new} !== {old}) allowed[{order[register.path]}]++;")
                elif register.dims == 0:
                    lines.append(f'    if ({new} !== {old}) differ("{register.path}", '
                                 f'$sformatf("\'h%h", {new}), $sformatf("\'h%h", {old}));')
                else:
                    index = [f"i{n}" for n in range(register.dims)]
                    select = "".join(f"[{i}]" for i in index)
                    label = register.path + "[%0d]" * register.dims
                    lines.append(f"    foreach ({new}[{', '.join(index)}]) if ({new}{select} !== {old}{select}) "
                                 f'differ($sformatf("{label}", {", ".join(index)}), '
                                 f'$sformatf("\'h%h", {new}{select}), $sformatf("\'h%h", {old}{select}));')
            lines.append("  end")
    lines += ["", "  final begin"]
    for name, n in order.items():
        lines.append(f'    $display("LOCKSTEP ALLOWED {name} %0d", allowed[{n}]);')
    cycles = " ".join(f"{clock} %0d" for clock in clocks)
    lines += [f'    $display("LOCKSTEP SUMMARY registers {len(registers)} allowed {len(allowed)} cycles {cycles} '
              f'mismatches %0d in %0d", {", ".join(f"cycles_{clock}" for clock in clocks)}, mismatches, seen.num());',
              "  end",
              "", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


def base_sources(commit):
    listing = subprocess.run(["git", "ls-tree", "--name-only", f"{commit}:rtl"], capture_output=True, text=True)
    if listing.returncode != 0:
        fail(f"no rtl/ at commit {commit}: {listing.stderr.strip()}")
    texts = []
    for name in sorted(n for n in listing.stdout.split() if n.endswith(".sv")):
        shown = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], capture_output=True, text=True)
        if shown.returncode != 0:
            fail(f"git show {commit}:rtl/{name}: {shown.stderr.strip()}")
        texts.append((f"{commit}:rtl/{name}", shown.stdout))
    if not texts:
        fail(f"no RTL at commit {commit}")
    return texts


def match_sides(new_registers, base_registers, allowed=None, moved=None):
    """every register compared has its counterpart, and every base register is compared whole"""
    allowed, moved = allowed or {}, moved or {}
    lacking, covered = [], {}
    for path, register in sorted(new_registers.items()):
        if path in allowed:
            continue
        target, element = moved.get(path, (path, ()))
        if target not in base_registers:
            lacking.append(path)
            continue
        other = base_registers[target]
        if (register.clock, register.edge) != (other.clock, other.edge) or register.ranges != other.ranges[len(element):]:
            fail(f"{path}: {register.edge} {register.clock} with unpacked {register.ranges} in the new RTL, "
                 f"{other.edge} {other.clock} with unpacked {other.ranges[len(element):]} in the base")
        covered.setdefault(target, set()).add(element)
    if lacking:
        fail(f"{len(lacking)} registers missing in the base RTL: " + ", ".join(lacking[:10])
             + (" ..." if len(lacking) > 10 else ""))
    for path, register in sorted(base_registers.items()):
        if path in allowed:
            continue
        elements = covered.get(path, set())
        if elements == {()}:
            continue
        depth = {len(element) for element in elements}
        ranges = (register.ranges + register.packed)[:max(depth, default=0)]
        if len(depth) == 1 and None not in ranges:
            whole = {()}
            for low, high in ranges:
                whole = {element + (index,) for element in whole for index in range(low, high + 1)}
            if elements == whole:
                continue
        lacking.append(path)
    if lacking:
        fail(f"{len(lacking)} registers missing in the new RTL, or not mapped whole: " + ", ".join(lacking[:10])
             + (" ..." if len(lacking) > 10 else ""))


def prepare(args):
    out = Path(args.out)
    base_dir = out / "base"
    base_dir.mkdir(parents=True, exist_ok=True)
    for old in base_dir.glob("*.sv"):
        old.unlink()
    for old in ("manifest.json", "sources.f", f"{CHECKER}.sv"):
        (out / old).unlink(missing_ok=True)

    base_texts = base_sources(args.base)
    new_texts = []
    for name in args.rtl:
        if not Path(name).is_file():
            fail(f"no such file: {name}")
        new_texts.append((name, Path(name).read_text()))
    new_modules, new_constants = read_modules(new_texts)
    base_modules, base_constants = read_modules(base_texts)
    new_registers, clocks = elaborate(new_modules, new_constants)
    base_registers, _ = elaborate(base_modules, base_constants)
    allowed, moved = read_list(args.stale, new_registers, base_registers)
    match_sides(new_registers, base_registers, allowed, moved)

    names = set()
    for _, text in base_texts:
        names |= defined_names(text)
    written = []
    for source, text in base_texts:
        target = base_dir / (PREFIX + Path(source.split(":", 1)[1]).name)
        target.write_text(rename(text, names))
        written.append(target)
    written.sort(key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))
    checker = out / f"{CHECKER}.sv"
    write_checker(checker, new_registers, base_registers, allowed, moved, base_modules[TOP].ports,
                  new_modules[TOP].ports, clocks)
    sources = list(args.rtl) + list(args.keep) + [str(path) for path in written] + [str(checker)]
    (out / "sources.f").write_text("\n".join(sources) + "\n")
    manifest = {"base": args.base, "registers": len(new_registers), "allowed": sorted(allowed), "clocks": clocks}
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    by_clock = ", ".join(f"{sum(r.clock == c for r in new_registers.values())} on {c}" for c in clocks)
    print(f"lockstep: {len(new_registers)} registers ({by_clock}), {len(allowed)} allowed to differ, {len(moved)} mapped, "
          f"base {args.base} in {base_dir}")


# bench runs and their verdicts

def bench_runs(design, only):
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = dict(re.findall(r"\+(test|seed)=(\S+)", plusargs))
        if "test" not in words:
            fail(f"{design}: bench run without +test=: {plusargs!r}")
        name = words["test"] + (f"_seed{words['seed']}" if "seed" in words else "")
        if not only or name in only or words["test"] in only:
            runs.append((name, plusargs))
    if only:
        unknown = sorted(set(only) - {name for name, _ in runs} - {name.split("_seed")[0] for name, _ in runs})
        if unknown:
            fail(f"no bench run {', '.join(unknown)} in {design}")
    if not runs:
        fail(f"no bench runs in {design}")
    return runs


def judge(log, manifest, status):
    """a run's verdict, its summary and the first mismatches"""
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    problems = []
    if status == "timeout":
        problems.append("did not finish before the time limit")
    elif status != 0:
        problems.append(f"the simulator exited with {status}")
    if "BENCH PASS" not in text:
        problems.append("bench FAIL" if "BENCH FAIL" in text else "no bench verdict")
    summary = re.search(r"^LOCKSTEP SUMMARY registers (\d+) allowed (\d+) cycles (.*) mismatches (\d+) in (\d+)$",
                        text, re.M)
    mismatches = re.findall(r"^LOCKSTEP MISMATCH (\S+) at ([\d.]+ ns): (.*)$", text, re.M)
    detail = ""
    if not summary:
        problems.append("no lockstep summary")
    else:
        registers, count = int(summary.group(1)), int(summary.group(4))
        cycles = dict(zip(summary.group(3).split()[::2], map(int, summary.group(3).split()[1::2])))
        detail = ", ".join(f"{value} {clock} cycles" for clock, value in cycles.items())
        if (registers, int(summary.group(2))) != (manifest["registers"], len(manifest["allowed"])):
            problems.append(f"{registers} registers and {summary.group(2)} allowed to differ in the log, "
                            f"not {manifest['registers']} and {len(manifest['allowed'])}")
        if set(cycles) != set(manifest["clocks"]) or min(cycles.values(), default=0) == 0:
            problems.append("a clock with no compared cycle")
        if count or mismatches:
            problems.append(f"{count} mismatching register cycles in {summary.group(5)} registers or elements")
    allowed = re.findall(r"^LOCKSTEP ALLOWED (\S+) (\d+)$", text, re.M)
    differing = [f"{name} {cycles}" for name, cycles in allowed if int(cycles)]
    if differing:
        detail += "; allowed to differ: " + ", ".join(differing)
    lines = [f"  {name} at {when}: {values}" for name, when, values in mismatches[:REPORTED]]
    return not problems, "; ".join(problems) if problems else detail, lines


def run(args):
    out = Path(args.out)
    manifest_path = out / "manifest.json"
    if not manifest_path.is_file():
        fail(f"no {manifest_path}: run the prepare step first")
    manifest = json.loads(manifest_path.read_text())
    runs = bench_runs(args.design, args.only)
    logs = out / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    failed = []
    total = time.monotonic()
    for name, plusargs in runs:
        log = logs / f"{name}.log"
        log.unlink(missing_ok=True)
        command = shlex.split(args.sim) + shlex.split(plusargs) + [f"+cases={args.cases}"]
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            except OSError as error:
                fail(f"cannot start the simulator: {error}")
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                # the simulator's compile and run steps share its process group, so all of them go
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "timeout"
        seconds = time.monotonic() - start
        passed, line, mismatches = judge(log, manifest, status)
        print(f"lockstep {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s: {line} ({log})")
        for text in mismatches:
            print(text)
        if not passed:
            failed.append(name)
    verdict = "FAIL" if failed else "PASS"
    print(f"LOCKSTEP {verdict}: {len(runs) - len(failed)} of {len(runs)} runs match {manifest['base']} on "
          f"{manifest['registers']} registers ({len(manifest['allowed'])} allowed to differ) "
          f"in {time.monotonic() - total:.1f} s" + (f"; failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="extract and rename the base RTL, write the checker module")
    step.add_argument("rtl", nargs="+", help="the new RTL, package first")
    step.add_argument("--base", required=True, help="commit of the base RTL")
    step.add_argument("--stale", required=True, help="registers allowed to differ, a path and a reason a line")
    step.add_argument("--out", required=True)
    step.add_argument("--keep", action="append", default=[], help="bench or model file read as it is (repeat)")
    step = commands.add_parser("run", help="run the bench runs beside the checker and judge them")
    step.add_argument("--out", required=True)
    step.add_argument("--sim", required=True, help="the simulator command without plusargs")
    step.add_argument("--design", default="design.json")
    step.add_argument("--cases", default="tests/cases")
    step.add_argument("--only", nargs="*", default=[], help="run names or tests to run")
    step.add_argument("--timeout", type=float, default=600.0, help="seconds a run may take")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return run(args)
    except InputError as error:
        print(f"LOCKSTEP FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
