import random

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
