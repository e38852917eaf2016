from dataclasses import dataclass

from model.isa import (
    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, FAIL, NRANGE, PROGRAM_WORDS, RANGE, RULES,
    ClosureEntry, Instruction, RuleEntry, program_descriptor, rule_descriptor,
)


class LoadError(Exception):
    pass


@dataclass
class Image:
    words: list
    rules: dict
    instructions_used: int
    entries_used: int

    def descriptors(self):
        program = [program_descriptor(address, word) for address, word in enumerate(self.words)]
        table = [rule_descriptor(index, rule) for index, rule in sorted(self.rules.items())]
        return program + table


def closure(graph, node):
    found = []

    def visit(index, saves, path):
        item = graph.nodes[index]
        if item.kind == "save":
            visit(item.next, saves | {item.slot}, path)
        elif item.kind == "split":
            # an optional iteration that consumed nothing is the last one, as in a backtracking matcher
            if (item.loop and index in path) or (item.previous is not None and item.previous in path):
                visit(item.exit, saves, path)
                return
            inner = path | {index} if item.exit is not None else path
            for out in item.outs:
                visit(out, saves, inner)
        else:
            found.append((index, frozenset(saves)))

    visit(node, frozenset(), frozenset())
    return found


def live_nodes(graph):
    reaches = {i for i, item in enumerate(graph.nodes) if item.kind == "op" and item.opcode == BACKREF}
    changed = bool(reaches)
    while changed:
        changed = False
        for index in range(len(graph.nodes)):
            if index not in reaches and any(s in reaches for s in graph.successors(index)):
                reaches.add(index)
                changed = True
    return {i for i in reaches if graph.nodes[i].kind == "op"}


class Loader:
    def __init__(self, rules, open_closure=None):
        for index in rules:
            if not 0 <= index < RULES:
                raise LoadError(f"rule index {index} out of range")
        self.rules = dict(sorted(rules.items()))
        self.open_closure = open_closure

    def load(self):
        self.number_instructions()
        self.find_hoisted_saves()
        self.closures = {}
        self.closure_order = []

        successors = {}
        for key in self.order:
            item = self.node(key)
            if item.next is None:
                continue
            entries = self.entries(key[0], item.next)
            plain = all(kind == "plain" and mask == 0 for kind, _, mask, *_ in entries)
            if item.opcode != BACKREF and len(entries) == 2 and plain:
                successors[key] = ("fork", entries[0][1], entries[1][1])
            else:
                successors[key] = ("one", self.reference(key[0], item.next))
        starts = {index: self.reference(index, rule.start) for index, rule in self.rules.items()}

        placed = list(self.closure_order)
        if self.open_closure is not None:
            opened = starts[self.open_closure]
            if opened[0] != "closure":
                raise LoadError("the rule chosen for the open closure starts at an instruction")
            placed.remove(opened[1])
            placed.append(opened[1])
        self.closure_address = {}
        where = EPSILON_BASE
        for key in placed:
            if self.open_closure is not None and key == placed[-1]:
                where = max(where, PROGRAM_WORDS - len(self.closures[key]))
            self.closure_address[key] = where
            where += len(self.closures[key])
        if where > PROGRAM_WORDS:
            raise LoadError(f"{where - EPSILON_BASE} closure entries, only "
                            f"{PROGRAM_WORDS - EPSILON_BASE} fit")

        words = [0] * PROGRAM_WORDS
        for key in self.order:
            item = self.node(key)
            target0 = target1 = 0
            fork = False
            kind = successors.get(key)
            if kind and kind[0] == "fork":
                target0, target1, fork = kind[1], kind[2], True
            elif kind:
                target0 = self.address(kind[1])
            slot = self.hoisted.get(key)
            words[self.address_of[key]] = Instruction(
                item.opcode, item.lo, item.hi, target0, target1, fork,
                slot=slot or 0, save=slot is not None, live=key in self.live).encode()
        for address in self.extra_fail:
            words[address] = Instruction(FAIL).encode()

        for key in placed:
            entries = self.closures[key]
            base = self.closure_address[key]
            for offset, entry in enumerate(entries):
                last = offset == len(entries) - 1
                if self.open_closure is not None and key == placed[-1]:
                    last = False
                if entry[0] == "backref":
                    _, target, mask, group, (rule_index, node) = entry
                    empty = self.address(self.reference(rule_index, node))
                    word = ClosureEntry(target, mask, last, True, True, group, empty)
                else:
                    word = ClosureEntry(entry[1], entry[2], last)
                words[base + offset] = word.encode()

        rules = {index: RuleEntry(self.address(starts[index]), rule.anchored)
                 for index, rule in self.rules.items()}
        return Image(words, rules, self.next_free, where - EPSILON_BASE)

    def node(self, key):
        return self.rules[key[0]].graph.nodes[key[1]]

    # instruction addresses, one shared copy of each terminal

    def number_instructions(self):
        self.order = [(index, number) for index, rule in self.rules.items()
                      for number, item in enumerate(rule.graph.nodes) if item.kind == "op"]
        self.live = {(index, number) for index, rule in self.rules.items()
                     for number in live_nodes(rule.graph)}
        self.address_of = {}
        self.terminals = {}
        self.extra_fail = []
        address = 0
        for key in self.order:
            item = self.node(key)
            if item.next is None:
                if item.opcode not in self.terminals:
                    self.terminals[item.opcode] = address
                    address += 1
                self.address_of[key] = self.terminals[item.opcode]
            else:
                self.address_of[key] = address
                address += 1
        self.next_free = address
        if address > EPSILON_BASE:
            raise LoadError(f"{address} instructions, only {EPSILON_BASE} fit")

    def fail_address(self):
        if FAIL not in self.terminals:
            if self.next_free >= EPSILON_BASE:
                raise LoadError("no room for a FAIL instruction")
            self.terminals[FAIL] = self.next_free
            self.extra_fail.append(self.next_free)
            self.next_free += 1
        return self.terminals[FAIL]

    # a save that always comes just before one stepping instruction moves into it

    def find_hoisted_saves(self):
        self.hoisted = {}
        seen = {}
        points = [(index, rule.start) for index, rule in self.rules.items()]
        points += [(key[0], self.node(key).next) for key in self.order if self.node(key).next is not None]
        for rule_index, node in points:
            for target, saves in closure(self.rules[rule_index].graph, node):
                seen.setdefault((rule_index, target), set()).add(saves)
        for key, variants in seen.items():
            if self.node(key).opcode not in (RANGE, NRANGE, ANY) or len(variants) != 1:
                continue
            saves = next(iter(variants))
            if len(saves) == 1:
                self.hoisted[key] = next(iter(saves))

    # closures

    def entries(self, rule_index, node):
        graph = self.rules[rule_index].graph
        result = []
        seen = set()
        for target_node, saves in closure(graph, node):
            key = (rule_index, target_node)
            target = self.address_of[key]
            slots = set(saves)
            if key in self.hoisted:
                slots.discard(self.hoisted[key])
            item = graph.nodes[target_node]
            is_backref = item.opcode == BACKREF
            if is_backref:
                slots.add(BACKREF_SLOT)
            mask = sum(1 << slot for slot in slots)
            if (target, mask) in seen or (key not in self.live and any(t == target for t, _ in seen)):
                continue
            seen.add((target, mask))
            if is_backref:
                result.append(("backref", target, mask, item.lo, (rule_index, item.next)))
            else:
                result.append(("plain", target, mask))
        return tuple(result)

    def reference(self, rule_index, node):
        entries = self.entries(rule_index, node)
        if not entries:
            return ("address", self.fail_address())
        if len(entries) == 1 and entries[0][0] == "plain" and entries[0][2] == 0:
            return ("address", entries[0][1])
        if any(entry[0] == "backref" for entry in entries):
            key = ("node", rule_index, node)
        else:
            key = entries
        if key not in self.closures:
            self.closures[key] = entries
            self.closure_order.append(key)
            for entry in entries:
                if entry[0] == "backref":
                    self.reference(*entry[4])
        return ("closure", key)

    def address(self, reference):
        if reference[0] == "address":
            return reference[1]
        return self.closure_address[reference[1]]


def load(rules, open_closure=None):
    return Loader(rules, open_closure).load()
