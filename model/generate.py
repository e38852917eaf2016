from model.isa import ANY, BACKREF, MATCH, MATCH_END, NRANGE, RANGE
from model.loader import LoadError, load
from model.pattern import PatternError, translate


class PatternMaker:
    def __init__(self, rng, alphabet="abc", backrefs=False, max_groups=None, depth=3):
        self.rng = rng
        self.alphabet = alphabet
        self.backrefs = backrefs
        self.max_groups = max_groups if max_groups is not None else (6 if backrefs else 7)
        self.depth = depth

    def make(self):
        self.groups = 0
        self.closed = []
        self.open = []
        rng = self.rng
        if self.backrefs and rng.random() < 0.7:
            # lead with a group so that backreferences have something to name
            self.groups = 1
            lead = self.sequence(1)
            self.closed.append(1)
            body = f"({lead}){self.sequence(self.depth)}"
        else:
            body = self.alternation(self.depth)
        if rng.random() < 0.15 and "|" not in body:
            body = "^" + body
        if rng.random() < 0.15 and not body.endswith("\\"):
            body = body + "$"
        return body

    def alternation(self, depth):
        count = 1 if self.rng.random() < 0.7 else self.rng.randint(2, 3)
        return "|".join(self.sequence(depth) for _ in range(count))

    def sequence(self, depth):
        return "".join(self.piece(depth) for _ in range(self.rng.randint(1, 4)))

    def piece(self, depth):
        rng = self.rng
        atom = self.atom(depth)
        if rng.random() < 0.3:
            atom += self.quantifier()
        return atom

    def quantifier(self):
        rng = self.rng
        low, high = rng.choice([(0, None), (1, None), (0, 1), (2, 2), (1, 3), (2, None), (0, 2)])
        text = {(0, None): "*", (1, None): "+", (0, 1): "?"}.get((low, high))
        if text is None:
            text = f"{{{low}}}" if low == high else f"{{{low},{'' if high is None else high}}}"
        if rng.random() < 0.3:
            text += "?"
        return text

    def atom(self, depth):
        rng = self.rng
        roll = rng.random()
        if depth > 0 and roll < 0.25:
            return self.group(depth)
        if self.backrefs and self.closed and roll < 0.4:
            return f"\\{rng.choice(self.closed)}"
        if roll < 0.55:
            return self.char_class()
        if roll < 0.6:
            return "."
        return self.literal()

    def literal(self):
        char = self.rng.choice(self.alphabet)
        return "\\" + char if char in ".^$*+?()[]{}|\\-" else char

    def char_class(self):
        rng = self.rng
        chars = sorted(rng.sample(self.alphabet, rng.randint(1, min(3, len(self.alphabet)))))
        if len(chars) >= 2 and rng.random() < 0.4:
            body = f"{chars[0]}-{chars[-1]}"
        else:
            body = "".join(chars)
        return f"[{'^' if rng.random() < 0.3 else ''}{body}]"

    def group(self, depth):
        rng = self.rng
        capture = self.groups < self.max_groups and rng.random() < 0.6
        if capture:
            self.groups += 1
            number = self.groups
            self.open.append(number)
        body = self.alternation(depth - 1)
        if capture:
            self.open.pop()
            self.closed.append(number)
        return f"({'' if capture else '?:'}{body})"


def random_text(rng, alphabet, low, high):
    return bytes(rng.choice(alphabet.encode("latin-1")) for _ in range(rng.randint(low, high)))


def likely_text(rng, rule, alphabet, low, high):
    # random filler around a sampled match, about half of the time
    text = random_text(rng, alphabet, low, high)
    if rng.random() < 0.5:
        return text
    sample = sample_match(rule, rng, alphabet)
    if sample is None:
        return text
    cut = 0 if rule.anchored else rng.randint(0, len(text))
    text = text[:cut] + sample + text[cut:]
    return text[:max(high, 1)] or alphabet[0].encode("latin-1")


def fitting_rule(rng, maker, attempts=50):
    for _ in range(attempts):
        text = maker.make()
        try:
            rule = translate(text)
            load({0: rule})
        except (PatternError, LoadError):
            continue
        return text, rule
    raise RuntimeError("no fitting pattern")


def sample_match(rule, rng, alphabet, limit=40):
    # a random walk through the rule's graph, so the text holds at least one match
    graph = rule.graph
    letters = alphabet.encode("latin-1")
    for _ in range(20):
        text = bytearray()
        slots = {}
        node = rule.start
        steps = 0
        while node is not None and steps < 200:
            steps += 1
            item = graph.nodes[node]
            if item.kind == "save":
                slots[item.slot] = len(text)
                node = item.next
            elif item.kind == "split":
                outs = item.outs
                if item.exit is not None and len(text) > limit:
                    node = item.exit
                else:
                    node = rng.choice(outs)
            elif item.opcode == BACKREF:
                start, end = slots.get(2 * item.lo), slots.get(2 * item.lo + 1)
                if start is None or end is None:
                    break
                text += text[start:end]
                node = item.next
            elif item.opcode in (MATCH, MATCH_END):
                return bytes(text)
            else:
                byte = pick_byte(item, rng, letters)
                if byte is None:
                    break
                text.append(byte)
                node = item.next
    return None


def pick_byte(item, rng, letters):
    def accepts(byte):
        if item.opcode == RANGE:
            return item.lo <= byte <= item.hi
        if item.opcode == NRANGE:
            return byte < item.lo or byte > item.hi
        return item.opcode == ANY

    choices = [byte for byte in letters if accepts(byte)]
    if choices:
        return rng.choice(choices)
    choices = [byte for byte in range(0x20, 0x7F) if accepts(byte)]
    return rng.choice(choices) if choices else None
