from dataclasses import dataclass, field

from model.isa import (
    ABORTED, BAD_RANGE, BAD_RULE, FRAMING_ERROR, KIND_CANDIDATE, KIND_PROGRAM, KIND_RULE,
    LIST_LIMITED, MAX_POSITION, MATCHED, NO_MATCH, PROGRAM_WORDS, RULES, SLOTS, UNSET, UNVERIFIED,
    RuleEntry, descriptor_kind, field as bits, result_word,
)
from model.machine import Program, run_window


class StreamError(Exception):
    pass


@dataclass
class Beat:
    data: int
    keep: int
    last: bool
    user: int


@dataclass
class Packet:
    beats: list

    @property
    def user(self):
        return self.beats[0].user

    def payload(self):
        out = bytearray()
        for beat in self.beats:
            for lane in range(8):
                if beat.keep >> lane & 1:
                    out.append(beat.data >> (8 * lane) & 0xFF)
        return bytes(out)


def make_packet(data, user, keeps=None):
    # keeps, when given, yields the keep mask of each beat in turn
    beats = []
    remaining = list(data)
    while True:
        keep = next(keeps) if keeps is not None else (1 << min(8, len(remaining))) - 1
        word = 0
        for lane in range(8):
            if keep >> lane & 1:
                if not remaining:
                    keep &= ~(1 << lane)
                    continue
                word |= remaining.pop(0) << (8 * lane)
        beats.append(Beat(word, keep, False, user))
        if not remaining:
            break
    beats[-1].last = True
    return Packet(beats)


@dataclass
class Candidate:
    descriptor: int
    tag: int = 0
    offset: int = 0
    length: int = 0
    rule: int = 0
    status: int = 0
    program: object = None
    entry: RuleEntry = None


@dataclass
class Result:
    tag: int
    status: int
    slots: tuple = (UNSET,) * SLOTS
    cost: int = 0
    list_sizes: list = field(default_factory=list)
    peak_vectors: int = 0
    either: bool = False

    def word(self):
        return result_word(self.tag, self.status, self.slots)


class Engine:
    def __init__(self):
        self.words = [0] * PROGRAM_WORDS
        self.rules = [RuleEntry(0, False, False)] * RULES
        self.programs = {}

    def reset_core(self):
        self.rules = [RuleEntry(0, False, False)] * RULES

    def program(self):
        key = tuple(self.words)
        if key not in self.programs:
            self.programs[key] = Program(self.words)
        return self.programs[key]

    def decode(self, descriptor):
        kind = descriptor_kind(descriptor)
        if kind == KIND_PROGRAM:
            self.words[bits(descriptor, 64, 7)] = bits(descriptor, 0, 64)
            return None
        if kind == KIND_RULE:
            self.rules[bits(descriptor, 64, 4)] = RuleEntry(
                bits(descriptor, 0, 7), bool(bits(descriptor, 7, 1)), bool(bits(descriptor, 8, 1)))
            return None
        if kind != KIND_CANDIDATE:
            return None
        candidate = Candidate(descriptor, bits(descriptor, 0, 24), bits(descriptor, 40, 16),
                              bits(descriptor, 56, 16), bits(descriptor, 72, 8))
        range_bad = candidate.length == 0 or candidate.offset + candidate.length > MAX_POSITION
        rule_bad = candidate.rule >= RULES or not self.rules[candidate.rule].valid
        if range_bad and rule_bad:
            raise StreamError(f"tag {candidate.tag:#x} has both a bad range and a bad rule")
        if range_bad:
            candidate.status = BAD_RANGE
        elif rule_bad:
            candidate.status = BAD_RULE
        else:
            candidate.program = self.program()
            candidate.entry = self.rules[candidate.rule]
        return candidate

    def run(self, descriptors, packets):
        candidates = [c for c in map(self.decode, descriptors) if c is not None]
        queue = list(packets)
        results = []
        for candidate in candidates:
            packet = None
            aborted = False
            if candidate.length != 0:
                while queue:
                    distance = (queue[0].user - candidate.tag) & 0xFFFF
                    if distance == 0:
                        packet = queue.pop(0)
                        break
                    if distance < 0x8000:
                        aborted = True
                        break
                    queue.pop(0)
                if packet is None and not aborted:
                    raise StreamError(f"tag {candidate.tag:#x} has no packet and would time out")
            results.append(self.outcome(candidate, packet, aborted))
        if queue:
            raise StreamError(f"{len(queue)} packets left unpaired at the end")
        return results

    def outcome(self, candidate, packet, aborted):
        if candidate.status != 0:
            if aborted or (packet is not None and len(packet.payload()) != candidate.length):
                raise StreamError(f"tag {candidate.tag:#x}: early status with a missing or bad packet")
            return Result(candidate.tag, candidate.status)
        if aborted:
            return Result(candidate.tag, ABORTED)
        data = packet.payload()
        if len(data) != candidate.length:
            return Result(candidate.tag, FRAMING_ERROR)
        outcome = run_window(candidate.program, candidate.entry.entry, candidate.entry.anchored,
                             data, candidate.offset)
        return Result(candidate.tag, outcome.status, outcome.slots, outcome.cost,
                      outcome.list_sizes, outcome.peak_vectors, outcome.either)


RUN_STATUSES = (NO_MATCH, MATCHED, UNVERIFIED, LIST_LIMITED)


def cost_sum(results):
    return sum(r.cost for r in results if r.status in RUN_STATUSES)


def largest_cost(results):
    return max((r.cost for r in results if r.status in RUN_STATUSES), default=0)
