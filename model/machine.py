from dataclasses import dataclass, field

from model.cost import window_cost
from model.isa import (
    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, HISTORY_BYTES, LIST_LIMIT, LIST_LIMITED, MATCH, MATCH_END,
    MATCHED, NO_MATCH, NRANGE, PROGRAM_WORDS, RANGE, SLOTS, UNSET, UNVERIFIED,
    ClosureEntry, Instruction,
)


class ProgramError(Exception):
    pass


class Vector:
    # identity stands for the capture pointer, so equal contents do not make equal vectors
    __slots__ = ("slots",)

    def __init__(self, slots):
        self.slots = slots

    def written(self, saves):
        slots = list(self.slots)
        for slot, position in saves.items():
            slots[slot] = position
        return Vector(tuple(slots))


NULL_VECTOR = Vector((UNSET,) * SLOTS)


@dataclass
class WindowOutcome:
    status: int
    slots: tuple
    list_sizes: list = field(default_factory=list)
    peak_vectors: int = 0
    # one step met the list limit and a replay limit, so 8'h02 is as right as the 8'h07 given
    either: bool = False

    @property
    def cost(self):
        return window_cost(self.list_sizes)


class Program:
    def __init__(self, image):
        if len(image) != PROGRAM_WORDS:
            raise ProgramError(f"image has {len(image)} words, not {PROGRAM_WORDS}")
        self.image = list(image)
        self.instructions = [Instruction.decode(word) for word in image[:EPSILON_BASE]]
        self.entries = [ClosureEntry.decode(word) for word in image[EPSILON_BASE:]]

    def entry_at(self, address):
        return self.entries[address - EPSILON_BASE]


class ThreadList:
    def __init__(self, program):
        self.program = program
        self.threads = []
        self.vectors_at = {}
        self.overflow = False

    def push(self, address, vector, saves):
        if saves:
            vector = vector.written(saves)
        present = self.vectors_at.get(address)
        if present is not None:
            if not self.program.instructions[address].live:
                return
            if any(other is vector for other in present):
                return
        if len(self.threads) == LIST_LIMIT:
            self.overflow = True
            return
        self.threads.append((address, vector))
        self.vectors_at.setdefault(address, []).append(vector)

    def __len__(self):
        return len(self.threads)


class Window:
    def __init__(self, program, entry, anchored, data, offset):
        self.program = program
        self.entry = entry
        self.anchored = anchored
        self.data = data
        self.offset = offset

    # closure expansion

    def expand(self, into, address, vector, saves, position, passed=None):
        instructions = self.program.instructions
        if address < EPSILON_BASE:
            if instructions[address].opcode == BACKREF:
                raise ProgramError(f"BACKREF at {address} reached without a closure entry")
            into.push(address, vector, saves)
            return

        for where in range(address, PROGRAM_WORDS):
            entry = self.program.entry_at(where)
            if entry.valid and entry.target < EPSILON_BASE and not (entry.backref and entry.target == passed):
                self.add_entry(into, where, entry, vector, saves, position, passed)
            if entry.last:
                break

    def add_entry(self, into, where, entry, vector, saves, position, passed):
        written = dict(saves)
        for slot in range(SLOTS):
            if entry.saves >> slot & 1:
                written[slot] = position
        if entry.backref and self.group_empty(vector, written, entry.group):
            if passed is not None:
                self.replay_limit = True
                return
            self.expand(into, entry.empty, vector, written, position, entry.target)
            return
        if self.program.instructions[entry.target].opcode == BACKREF and not entry.backref:
            raise ProgramError(f"entry {where} reaches a BACKREF without the backref bit")
        into.push(entry.target, vector, written)

    @staticmethod
    def group_empty(vector, written, group):
        start = written.get(2 * group, vector.slots[2 * group])
        end = written.get(2 * group + 1, vector.slots[2 * group + 1])
        return start != UNSET and end != UNSET and start == end

    # one byte

    def advance(self, instruction, vector, position, into):
        saves = {instruction.slot: position} if instruction.save else {}
        self.expand(into, instruction.target0, vector, saves, position + 1)
        if instruction.fork:
            self.expand(into, instruction.target1, vector, saves, position + 1)

    def step(self, current, byte, position):
        following = ThreadList(self.program)
        instructions = self.program.instructions
        for address, vector in current.threads:
            instruction = instructions[address]
            opcode = instruction.opcode
            if opcode == MATCH:
                self.match = vector
                self.restart = False
                break
            if opcode == RANGE:
                if instruction.lo <= byte <= instruction.hi:
                    self.advance(instruction, vector, position, following)
            elif opcode == NRANGE:
                if byte < instruction.lo or byte > instruction.hi:
                    self.advance(instruction, vector, position, following)
            elif opcode == ANY:
                self.advance(instruction, vector, position, following)
            elif opcode == BACKREF:
                self.backref(address, instruction, vector, byte, position, following)
        if self.restart:
            self.expand(following, self.entry, NULL_VECTOR, {}, position + 1)
        return following

    def backref(self, address, instruction, vector, byte, position, following):
        group = instruction.lo
        start = vector.slots[2 * group]
        end = vector.slots[2 * group + 1]
        if start == UNSET or end == UNSET:
            return
        began = vector.slots[BACKREF_SLOT]
        if began == UNSET:
            raise ProgramError(f"BACKREF at {address} without its start in slot 15")
        if start > began:
            return
        compared = start + (position - began)
        if position - compared > HISTORY_BYTES:
            self.replay_limit = True
            return
        if self.data[compared - self.offset] != byte:
            return
        if compared + 1 == end:
            self.advance(instruction, vector, position, following)
        else:
            following.push(address, vector, {})

    # whole window

    # A step that meets a limit is still run to its end, so that a second cause in the same step is seen. A thread
    # that met a replay limit adds nothing, and the list limit is then judged on the threads that are certain.
    def limited(self, following, sizes, peak):
        if following.overflow:
            return WindowOutcome(LIST_LIMITED, (UNSET,) * SLOTS, sizes, peak, self.replay_limit)
        if self.replay_limit:
            return WindowOutcome(UNVERIFIED, (UNSET,) * SLOTS, sizes, peak)
        return None

    def run(self):
        self.match = None
        self.restart = not self.anchored
        self.replay_limit = False
        sizes = []
        peak = 0
        current = ThreadList(self.program)
        self.expand(current, self.entry, NULL_VECTOR, {}, self.offset)
        ended = self.limited(current, sizes, peak)
        if ended is not None:
            return ended
        for index, byte in enumerate(self.data):
            if not current.threads:
                break
            sizes.append(len(current))
            following = self.step(current, byte, self.offset + index)
            ended = self.limited(following, sizes, peak)
            if ended is not None:
                return ended
            peak = max(peak, count_vectors(current, following, self.match))
            current = following
        else:
            if current.threads:
                sizes.append(len(current))
                for address, vector in current.threads:
                    if self.program.instructions[address].opcode in (MATCH, MATCH_END):
                        self.match = vector
                        break
        if self.match is None:
            return WindowOutcome(NO_MATCH, (UNSET,) * SLOTS, sizes, peak)
        return WindowOutcome(MATCHED, self.match.slots, sizes, peak)


def count_vectors(current, following, match):
    seen = {id(vector) for _, vector in current.threads}
    seen.update(id(vector) for _, vector in following.threads)
    if match is not None:
        seen.add(id(match))
    seen.discard(id(NULL_VECTOR))
    return len(seen)


def run_window(program, entry, anchored, data, offset=0):
    if not isinstance(program, Program):
        program = Program(program)
    return Window(program, entry, anchored, bytes(data), offset).run()
