from dataclasses import dataclass, field

from model.isa import ANY, BACKREF, FAIL, MATCH, MATCH_END, NRANGE, RANGE

ALL_BYTES = (1 << 256) - 1
MAX_GROUPS = 7
MAX_BACKREF_GROUPS = 6


class PatternError(Exception):
    pass


def byte_set(*ranges):
    mask = 0
    for lo, hi in ranges:
        mask |= ((1 << (hi - lo + 1)) - 1) << lo
    return mask


DIGIT = byte_set((0x30, 0x39))
WORD = byte_set((0x30, 0x39), (0x41, 0x5A), (0x5F, 0x5F), (0x61, 0x7A))
SPACE = byte_set((0x09, 0x0D), (0x20, 0x20))
NEWLINE = byte_set((0x0A, 0x0A))
CLASS_ESCAPES = {"d": DIGIT, "D": ALL_BYTES ^ DIGIT, "w": WORD, "W": ALL_BYTES ^ WORD,
                 "s": SPACE, "S": ALL_BYTES ^ SPACE}
CHAR_ESCAPES = {"n": 0x0A, "t": 0x09, "r": 0x0D, "f": 0x0C, "v": 0x0B, "a": 0x07, "0": 0x00}


def ranges_of(mask):
    ranges = []
    byte = 0
    while byte < 256:
        if mask >> byte & 1:
            start = byte
            while byte < 256 and mask >> byte & 1:
                byte += 1
            ranges.append((start, byte - 1))
        else:
            byte += 1
    return ranges


# syntax tree

@dataclass
class Node:
    kind: str
    value: object = None
    children: list = field(default_factory=list)
    low: int = 0
    high: object = None
    greedy: bool = True


class Parser:
    def __init__(self, text):
        self.text = text
        self.at = 0
        self.groups = 0
        self.references = set()

    def error(self, message):
        raise PatternError(f"{message} at {self.at} in {self.text!r}")

    def peek(self):
        return self.text[self.at] if self.at < len(self.text) else None

    def take(self):
        char = self.peek()
        if char is None:
            self.error("unexpected end")
        self.at += 1
        return char

    def parse(self):
        tree = self.alternation()
        if self.peek() is not None:
            self.error("unbalanced ')'")
        return tree

    def alternation(self):
        branches = [self.sequence()]
        while self.peek() == "|":
            self.at += 1
            branches.append(self.sequence())
        return branches[0] if len(branches) == 1 else Node("alt", children=branches)

    def sequence(self):
        items = []
        while self.peek() not in (None, "|", ")"):
            items.append(self.repeat())
        return Node("cat", children=items)

    def repeat(self):
        atom = self.atom()
        quantifier = self.quantifier()
        if quantifier is None:
            return atom
        if atom.kind in ("bol", "eol"):
            self.error("quantified anchor")
        low, high = quantifier
        greedy = True
        if self.peek() == "?":
            self.at += 1
            greedy = False
        if self.peek() is not None and self.peek() in "*+?" or self.brace_follows():
            self.error("multiple repeat")
        return Node("rep", children=[atom], low=low, high=high, greedy=greedy)

    def brace_follows(self):
        saved = self.at
        found = self.peek() == "{" and self.counted() is not None
        self.at = saved
        return found

    def quantifier(self):
        char = self.peek()
        if char == "*":
            self.at += 1
            return 0, None
        if char == "+":
            self.at += 1
            return 1, None
        if char == "?":
            self.at += 1
            return 0, 1
        if char == "{":
            saved = self.at
            counted = self.counted()
            if counted is None:
                self.at = saved
                return None
            return counted
        return None

    def counted(self):
        self.at += 1
        low = self.number()
        high = low
        comma = self.peek() == ","
        if comma:
            self.at += 1
            high = self.number()
        if self.peek() != "}" or (low is None and not comma):
            return None
        self.at += 1
        low = 0 if low is None else low
        if high is not None and high < low:
            self.error("min above max")
        return low, high

    def number(self):
        start = self.at
        while self.peek() is not None and self.peek().isdigit():
            self.at += 1
        return int(self.text[start:self.at]) if self.at > start else None

    def atom(self):
        char = self.take()
        if char == "(":
            number = None
            if self.text.startswith("?:", self.at):
                self.at += 2
            elif self.peek() == "?":
                self.error("unsupported group kind")
            else:
                self.groups += 1
                number = self.groups
            body = self.alternation()
            if self.take() != ")":
                self.error("missing ')'")
            return Node("group", value=number, children=[body])
        if char == "[":
            return Node("set", value=self.char_class())
        if char == ".":
            return Node("set", value=ALL_BYTES ^ NEWLINE)
        if char == "^":
            return Node("bol")
        if char == "$":
            return Node("eol")
        if char == "\\":
            return self.escape()
        if char in "*+?":
            self.error("nothing to repeat")
        if char == "{" and self.brace_follows_at(self.at - 1):
            self.error("nothing to repeat")
        return Node("set", value=byte_set((self.byte(char),) * 2))

    def brace_follows_at(self, position):
        saved = self.at
        self.at = position
        found = self.counted() is not None
        self.at = saved
        return found

    def byte(self, char):
        code = ord(char)
        if code > 0xFF:
            self.error("not a byte")
        return code

    def escape(self):
        char = self.take()
        if char.isdigit() and char != "0":
            group = int(char)
            if group > self.groups:
                self.error("reference to an unopened group")
            self.references.add(group)
            return Node("ref", value=group)
        if char in CLASS_ESCAPES:
            return Node("set", value=CLASS_ESCAPES[char])
        code = self.escaped_byte(char)
        return Node("set", value=byte_set((code, code)))

    def escaped_byte(self, char):
        if char == "x":
            digits = self.text[self.at:self.at + 2]
            if len(digits) != 2 or any(d not in "0123456789abcdefABCDEF" for d in digits):
                self.error("bad \\x escape")
            self.at += 2
            return int(digits, 16)
        if char in CHAR_ESCAPES:
            return CHAR_ESCAPES[char]
        if char.isalnum():
            self.error(f"unsupported escape \\{char}")
        return self.byte(char)

    def char_class(self):
        negate = False
        if self.peek() == "^":
            negate = True
            self.at += 1
        mask = 0
        first = True
        while True:
            char = self.take()
            if char == "]" and not first:
                break
            first = False
            if char == "\\":
                escaped = self.take()
                if escaped in CLASS_ESCAPES:
                    mask |= CLASS_ESCAPES[escaped]
                    continue
                low = self.escaped_byte(escaped)
            else:
                low = self.byte(char)
            if self.peek() == "-" and self.text[self.at + 1:self.at + 2] not in ("]", ""):
                self.at += 1
                char = self.take()
                high = self.escaped_byte(self.take()) if char == "\\" else self.byte(char)
                if high < low:
                    self.error("bad range")
                mask |= byte_set((low, high))
            else:
                mask |= byte_set((low, low))
        return ALL_BYTES ^ mask if negate else mask


# epsilon graph

@dataclass
class GraphNode:
    kind: str
    opcode: int = FAIL
    lo: int = 0
    hi: int = 0
    next: int = None
    outs: list = field(default_factory=list)
    slot: int = 0
    loop: bool = False
    exit: int = None
    previous: int = None


class Graph:
    def __init__(self):
        self.nodes = []

    def add(self, node):
        self.nodes.append(node)
        return len(self.nodes) - 1

    def instruction(self, opcode, lo=0, hi=0, following=None):
        return self.add(GraphNode("op", opcode=opcode, lo=lo, hi=hi, next=following))

    def split(self, outs, loop=False):
        return self.add(GraphNode("split", outs=list(outs), loop=loop))

    def save(self, slot, following):
        return self.add(GraphNode("save", slot=slot, next=following))

    def successors(self, index):
        node = self.nodes[index]
        if node.kind == "split":
            return list(node.outs)
        return [] if node.next is None else [node.next]


@dataclass
class Rule:
    text: str
    graph: Graph
    start: int
    anchored: bool
    groups: int
    backrefs: bool


class Compiler:
    def __init__(self, graph):
        self.graph = graph

    def compile(self, node, following):
        graph = self.graph
        kind = node.kind
        if kind == "cat":
            for child in reversed(node.children):
                following = self.compile(child, following)
            return following
        if kind == "alt":
            return graph.split([self.compile(child, following) for child in node.children])
        if kind == "group":
            if node.value is None:
                return self.compile(node.children[0], following)
            body = self.compile(node.children[0], graph.save(2 * node.value + 1, following))
            return graph.save(2 * node.value, body)
        if kind == "set":
            return self.char_set(node.value, following)
        if kind == "ref":
            return graph.instruction(BACKREF, lo=node.value, following=following)
        if kind == "rep":
            return self.repeat(node, following)
        raise PatternError(f"anchor inside the pattern is not supported ({kind})")

    def char_set(self, mask, following):
        graph = self.graph
        if mask == ALL_BYTES:
            return graph.instruction(ANY, following=following)
        if mask == 0:
            return graph.instruction(FAIL)
        ranges = ranges_of(mask)
        outside = ranges_of(ALL_BYTES ^ mask)
        if len(ranges) == 1:
            return graph.instruction(RANGE, *ranges[0], following=following)
        if len(outside) == 1:
            return graph.instruction(NRANGE, *outside[0], following=following)
        return graph.split([graph.instruction(RANGE, lo, hi, following) for lo, hi in ranges])

    def repeat(self, node, following):
        graph = self.graph
        body = node.children[0]
        low, high = node.low, node.high

        def choice(enter, leave):
            return [enter, leave] if node.greedy else [leave, enter]

        if high is None:
            loop = graph.split([], loop=True)
            graph.nodes[loop].exit = following
            if low == 0:
                graph.nodes[loop].outs = choice(self.compile(body, loop), following)
                start = loop
            else:
                start = self.compile(body, loop)
                graph.nodes[loop].outs = choice(start, following)
                low -= 1
        else:
            # optional copies, built from the innermost out
            splits = [graph.split([]) for _ in range(high - low)]
            start = following
            for index in reversed(range(len(splits))):
                split = splits[index]
                graph.nodes[split].outs = choice(self.compile(body, start), following)
                graph.nodes[split].exit = following
                if index > 0:
                    graph.nodes[split].previous = splits[index - 1]
                start = split
        for _ in range(low):
            start = self.compile(body, start)
        return start


def translate(text):
    parser = Parser(text)
    tree = parser.parse()
    branches = tree.children if tree.kind == "alt" else [tree]

    anchored = [bool(b.children) and b.children[0].kind == "bol" for b in branches]
    if any(anchored) and not all(anchored):
        raise PatternError(f"'^' must start every alternative: {text!r}")
    backrefs = bool(parser.references)
    limit = MAX_BACKREF_GROUPS if backrefs else MAX_GROUPS
    if parser.groups > limit:
        raise PatternError(f"{parser.groups} groups, at most {limit}")

    graph = Graph()
    match = graph.instruction(MATCH)
    match_end = None
    outs = []
    for branch in branches:
        items = list(branch.children)
        if items and items[0].kind == "bol":
            items.pop(0)
        final = match
        if items and items[-1].kind == "eol":
            items.pop()
            if match_end is None:
                match_end = graph.instruction(MATCH_END)
            final = match_end
        compiler = Compiler(graph)
        outs.append(compiler.compile(Node("cat", children=items), graph.save(1, final)))
    body = outs[0] if len(outs) == 1 else graph.split(outs)
    start = graph.save(0, body)
    return Rule(text, graph, start, anchored[0], parser.groups, backrefs)
