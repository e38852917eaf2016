#!/usr/bin/env python3
"""Predicted core cycles of the timed backreference file and the workload for lanes of several widths.

The prediction runs the model's list machine over every window of a timed vector file (rebuilt by
model.vectors, so it is the committed file's stimulus) and counts, for each step, three bounds:

- LR: ceil(T / 4) list words, at least 6 (the loop of a step, the cost formula's floor);
- EX: the slots' cycles when a lane passes at most WIDTH successors of its thread a cycle, from at
  most one closure, and a lane passes only once the lanes before it have finished (their last
  cycle shared), the terminator slot included;
- DP: ceil((S + 1) / 4) for the S survivors of the step and its close marker.

A step is taken to cost the largest of the three. Capture-read refusals, EP's cut and the walker are
left out, and so is the overlap of short steps, which the RTL runs in fewer than six cycles, so the
figure is an estimate rather than a bound either way. Measured cycles given with --measured are
printed beside it. No figure is fitted.
"""

import argparse
import sys

from model import vectors as V
from model.isa import ANY, BACKREF, EPSILON_BASE, MATCH, NRANGE, RANGE
from model.loader import load
from model.machine import Program, ThreadList, Window
from model.pattern import translate

MIN_STEP = 6


def closure_length(program, target):
    if target < EPSILON_BASE:
        return 1
    length = 0
    for where in range(target, EPSILON_BASE + 32):
        length += 1
        if program.entry_at(where).last:
            break
    return length


def segments_of(program, instruction, emits):
    """Successor segments of an emitting thread: a list of (size, is_closure)."""
    if not emits:
        return []
    segments = []
    if instruction.opcode == BACKREF:
        segments.append((1, False))
    for target in [instruction.target0] + ([instruction.target1] if instruction.fork else []):
        segments.append((closure_length(program, target), target >= EPSILON_BASE))
    return segments


def lane_cycles(segments, width):
    """Cycles a lane needs: up to width successors a cycle, entries of one closure a cycle at most."""
    if not segments:
        return 0
    cycles = 1
    room = width
    closure_used = False
    for size, is_closure in segments:
        left = size
        if room == 0 or (is_closure and closure_used):
            cycles += 1
            room = width
            closure_used = False
        while True:
            take = min(left, room)
            left -= take
            room -= take
            closure_used = closure_used or is_closure
            if not left:
                break
            cycles += 1
            room = width
            closure_used = False
    return cycles


def width_two_cycles(segments):
    """Cycles of the lane as the RTL of release 1.4 has it: two consecutive entries of one closure, or a
    single candidate beside a closure entry; two closure entries of different segments take two cycles."""
    cells = []
    for index, (size, is_closure) in enumerate(segments):
        cells += [(index, is_closure)] * size
    cycles = 0
    position = 0
    while position < len(cells):
        cycles += 1
        first = cells[position]
        if position + 1 < len(cells):
            second = cells[position + 1]
            same = second[0] == first[0]
            if same or not (first[1] and second[1]):
                position += 2
                continue
        position += 1
    return cycles


def emits(instruction, byte, end):
    if end:
        return False
    if instruction.opcode == RANGE:
        return instruction.lo <= byte <= instruction.hi
    if instruction.opcode == NRANGE:
        return not instruction.lo <= byte <= instruction.hi
    return instruction.opcode in (ANY, BACKREF)


class Timed(Window):
    def __init__(self, program, rule, data, offset, widths):
        super().__init__(program, rule.entry, rule.anchored, data, offset)
        self.widths = widths
        self.bounds = {width: 0 for width in widths}
        self.cost = 0

    def slot_cycles(self, lanes, width):
        end = 0
        for segments in lanes:
            need = width_two_cycles(segments) if width == 2 else lane_cycles(segments, width)
            if need:
                end = max(end, 1) + need - 1
        return max(end, 1)

    def step(self, current, byte, position):
        following = super().step(current, byte, position)
        self.account(current.threads, byte, following, False)
        return following

    def account(self, threads, byte, following, end):
        count = len(threads)
        lr = max(-(-count // 4), MIN_STEP)
        self.cost += lr
        lanes = []
        for address, _ in threads:
            instruction = self.program.instructions[address]
            if instruction.opcode == MATCH:
                break
            lanes.append(segments_of(self.program, instruction, emits(instruction, byte, end)))
        dp = -(-(len(following) + 1) // 4) if following is not None else 0
        for width in self.widths:
            ex = sum(self.slot_cycles(lanes[word:word + 4], width) for word in range(0, len(lanes), 4))
            ex += 0 if len(lanes) % 4 else 1
            self.bounds[width] += max(lr, ex, dp)


def windows_of(name):
    build = V.BUILDERS[name] if hasattr(V, "BUILDERS") and name in V.BUILDERS else getattr(V, name)
    vectors, _ = build()
    image = load({index: translate(text) for index, text in vectors.patterns.items()})
    program = Program(image.words)
    texts = {text: index for index, text in vectors.patterns.items()}
    result = []
    for text, data, offset in vectors.windows:
        rule = image.rules[texts[text]]
        result.append((text, program, rule, data, offset))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", default="backref_timed", help="timed vector file builder in model.vectors")
    parser.add_argument("--widths", default="2,4,5,6,8")
    parser.add_argument("--measured", nargs="*", default=[], help="measured cycles of the windows, in order")
    args = parser.parse_args()
    widths = [int(item) for item in args.widths.split(",")]
    rows = []
    totals = {width: 0 for width in widths}
    cost_total = 0
    for text, program, rule, data, offset in windows_of(args.file):
        run = Timed(program, rule, data, offset, widths)
        outcome = run.run()
        cost_total += outcome.cost
        for width in widths:
            totals[width] += run.bounds[width]
        rows.append((text, outcome.cost, [run.bounds[width] for width in widths]))
    header = ["Rule", "Cost"] + [f"width {width}" for width in widths]
    if args.measured:
        header.append("measured")
    print("  ".join(header))
    for index, (text, cost, bounds) in enumerate(rows):
        line = [text, str(cost)] + [str(bound) for bound in bounds]
        if args.measured:
            line.append(args.measured[index] if index < len(args.measured) else "-")
        print("  ".join(line))
    print("whole file", cost_total, " ".join(f"{totals[width]} ({totals[width] / cost_total:.4f})" for width in widths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
