from dataclasses import dataclass

FAIL, RANGE, NRANGE, ANY, BACKREF, MATCH, MATCH_END = range(7)
OPCODE_NAMES = ["FAIL", "RANGE", "NRANGE", "ANY", "BACKREF", "MATCH", "MATCH_END"]

PROGRAM_WORDS = 128
EPSILON_BASE = 96
RULES = 16
SLOTS = 16
BACKREF_SLOT = 15
UNSET = 0xFFFF
HISTORY_BYTES = 128
LIST_LIMIT = 128
MAX_POSITION = 65534

NO_MATCH = 0x00
MATCHED = 0x01
UNVERIFIED = 0x02
ABORTED = 0x03
FRAMING_ERROR = 0x04
BAD_RULE = 0x05
BAD_RANGE = 0x06
LIST_LIMITED = 0x07

KIND_CANDIDATE = 0
KIND_PROGRAM = 1
KIND_RULE = 2
KIND_RESERVED = 3


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Instruction:
    opcode: int
    lo: int = 0
    hi: int = 0
    target0: int = 0
    target1: int = 0
    fork: bool = False
    slot: int = 0
    save: bool = False
    live: bool = False

    def encode(self):
        return (self.opcode
                | self.lo << 4
                | self.hi << 12
                | self.target0 << 20
                | self.target1 << 27
                | int(self.fork) << 34
                | self.slot << 35
                | int(self.save) << 39
                | int(self.live) << 40)

    @staticmethod
    def decode(word):
        return Instruction(field(word, 0, 4), field(word, 4, 8), field(word, 12, 8),
                           field(word, 20, 7), field(word, 27, 7), bool(field(word, 34, 1)),
                           field(word, 35, 4), bool(field(word, 39, 1)), bool(field(word, 40, 1)))


@dataclass(frozen=True)
class ClosureEntry:
    target: int
    saves: int = 0
    last: bool = False
    valid: bool = True
    backref: bool = False
    group: int = 0
    empty: int = 0

    def encode(self):
        return (self.target
                | self.saves << 7
                | int(self.last) << 23
                | int(self.valid) << 24
                | int(self.backref) << 25
                | self.group << 26
                | self.empty << 29)

    @staticmethod
    def decode(word):
        return ClosureEntry(field(word, 0, 7), field(word, 7, 16), bool(field(word, 23, 1)),
                            bool(field(word, 24, 1)), bool(field(word, 25, 1)),
                            field(word, 26, 3), field(word, 29, 7))


@dataclass(frozen=True)
class RuleEntry:
    entry: int
    anchored: bool = False
    valid: bool = True


# descriptors

def candidate_descriptor(tag, offset, length, rule, flow=0):
    assert 0 <= tag < 1 << 24 and 0 <= offset < 1 << 16 and 0 <= length < 1 << 16
    assert 0 <= rule < 256 and 0 <= flow < 1 << 16
    return tag | flow << 24 | offset << 40 | length << 56 | rule << 72 | KIND_CANDIDATE << 94


def program_descriptor(address, word):
    assert 0 <= address < PROGRAM_WORDS and 0 <= word < 1 << 64
    return word | address << 64 | KIND_PROGRAM << 94


def rule_descriptor(index, rule):
    assert 0 <= index < RULES and 0 <= rule.entry < PROGRAM_WORDS
    return rule.entry | int(rule.anchored) << 7 | int(rule.valid) << 8 | index << 64 | KIND_RULE << 94


def descriptor_kind(descriptor):
    return field(descriptor, 94, 2)


def result_word(tag, status, slots):
    value = tag | status << 24
    for index, position in enumerate(slots):
        value |= position << (32 + 16 * index)
    return value
