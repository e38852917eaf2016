import argparse
import random
from dataclasses import replace
from pathlib import Path

from model.engine import Beat, Engine, Packet, Result, cost_sum, largest_cost, make_packet
from model.generate import PatternMaker, fitting_rule, likely_text, random_text
from model.isa import (
    ANY, BACKREF, BACKREF_SLOT, EPSILON_BASE, FAIL, LIST_LIMIT, LIST_LIMITED, MATCH, MATCH_END, MATCHED, NO_MATCH,
    NRANGE, PROGRAM_WORDS, RANGE, SLOTS, UNSET, UNVERIFIED, ClosureEntry, Instruction, RuleEntry,
    candidate_descriptor, program_descriptor, rule_descriptor,
)
from model.loader import Image, LoadError, load
from model.machine import Program, Window, count_vectors
from model.pattern import translate
from model.reference import python_slots

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# half of the capture vectors, so that no expected result hangs on an allocation stall
PEAK_VECTORS = 128

# every capture vector but vector 0 and one kept free at the end of each step
EXHAUSTED_VECTORS = 254

# every capture vector but vector 0
ALL_VECTORS = 255


class VectorFile:
    def __init__(self, name, summary, first_tag=1):
        self.name = name
        self.summary = summary
        self.tag = first_tag
        self.items = []
        self.descriptors = []
        self.packets = []
        self.candidates = 0
        self.patterns = {}
        self.checked = set()
        self.windows = []
        self.kept = None
        self.exhausting = set()
        self.starved = set()

    def comment(self, text):
        self.items.append(("text", f"# {text}"))

    def descriptor(self, value):
        self.descriptors.append(value)
        self.items.append(("text", f"D {value:024x}"))

    def packet(self, packet):
        self.packets.append(packet)
        for beat in packet.beats:
            self.items.append(("text", f"B {beat.data:016x} {beat.keep:02x} {int(beat.last)} {beat.user:04x}"))

    def hold_results(self, tag, cycles):
        self.items.append(("text", f"H {tag:06x} {cycles}"))

    def core_reset(self, tag, beats, cycles):
        self.items.append(("text", f"C {tag:06x} {beats} {cycles}"))

    def configure(self, patterns, open_closure=None, image=None, over=None):
        given = image
        if image is None:
            image = load({index: translate(text) for index, text in patterns.items()}, open_closure)
        dropped = set(self.patterns) - set(patterns)
        self.patterns = dict(patterns)
        self.checked = set(patterns) if given is None else set()
        self.comment(f"configuration: {image.instructions_used} instructions, "
                     f"{image.entries_used} closure entries")
        for index, text in sorted(patterns.items()):
            self.comment(f"  rule {index}: {text}")
        descriptors = image.descriptors()
        if over is not None:
            # the engine already holds the words and rule entries of over, so only the others are written
            kept = set(over.descriptors())
            descriptors = [value for value in descriptors if value not in kept]
            self.comment(f"  {len(descriptors)} descriptors, the rest left from the program before")
        for value in descriptors:
            self.descriptor(value)
        for index in sorted(dropped):
            self.descriptor(rule_descriptor(index, RuleEntry(0, False, False)))
        return image

    def window(self, rule, data, offset=0, note=None, length=None, keeps=None, packet=True, flow=0, spread=0):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFFFFFF
        length = len(data) if length is None else length
        if note is None:
            text = self.patterns.get(rule, f"rule {rule}")
            shown = data if len(data) <= 40 else data[:32] + b"..."
            note = f"{text} on {shown!r}"
        self.comment(f"tag {tag:06x} rule {rule} offset {offset} length {length}: {note}")
        self.descriptor(candidate_descriptor(tag, offset, length, rule, flow))
        self.windows.append((self.patterns.get(rule) if rule in self.checked else None, data, offset))
        if packet and data is not None and (len(data) or length):
            if spread:
                self.packet(spread_packet(data, tag & 0xFFFF, spread))
            else:
                self.packet(make_packet(data, tag & 0xFFFF, keeps))
        self.items.append(("result", self.candidates))
        self.candidates += 1
        return tag

    def run(self):
        engine = Engine()
        if self.kept is not None:
            engine.words = list(self.kept.words)
        return engine.run(self.descriptors, self.packets)

    def rules_only(self, patterns, image):
        # the program words are left from the file before, across the reset between files
        self.kept = image
        self.patterns = dict(patterns)
        self.checked = set(patterns)
        self.comment("rule entries only, over the program of the file before")
        for index, rule in sorted(image.rules.items()):
            self.descriptor(rule_descriptor(index, rule))

    def cross_check(self, results):
        compared = 0
        for (text, data, offset), result in zip(self.windows, results):
            if text is None or result.status not in (NO_MATCH, MATCHED):
                continue
            groups = 7 if translate(text).backrefs else 8
            expected = python_slots(text, data, offset, groups)
            got = result.slots[:2 * groups] if result.status == MATCHED else None
            if expected is not None:
                expected = expected[:2 * groups]
            if got != expected:
                raise AssertionError(f"{self.name}: tag {result.tag:#x} {text!r} on {data!r}: "
                                     f"model {got}, re {expected}")
            compared += 1
        return compared

    def write(self, directory=OUTPUT, check=None):
        results = self.run()
        self.compared = self.cross_check(results)
        for index, result in enumerate(results):
            if result.tag in self.starved:
                # The banks reserve an entry for a copy that the dedup drops, so a step that fills every vector
                # waits for one that never comes and the window ends unverified. A list limit in the next step
                # would end it in the same way, so either status is then expected.
                if result.peak_vectors != ALL_VECTORS:
                    raise AssertionError(f"{self.name}: tag {result.tag:#x} holds {result.peak_vectors} vectors")
                results[index] = Result(result.tag, UNVERIFIED, cost=result.cost, list_sizes=result.list_sizes,
                                        peak_vectors=result.peak_vectors, either=result.status == LIST_LIMITED)
                continue
            limit = EXHAUSTED_VECTORS if result.tag in self.exhausting else PEAK_VECTORS
            if result.peak_vectors > limit:
                raise AssertionError(f"{self.name}: tag {result.tag:#x} holds {result.peak_vectors} vectors")
        if check is not None:
            check(results)
        lines = [f"# {self.name}.vec, generated by python3 -m model.vectors; do not edit",
                 f"# {self.summary}"]
        for kind, value in self.items:
            if kind == "text":
                lines.append(value)
            else:
                result = results[value]
                lines.append(f"{'E' if result.either else 'R'} {result.word():072x}")
        lines.append(f"K {cost_sum(results)}")
        lines.append(f"W {largest_cost(results)}")
        path = Path(directory) / f"{self.name}.vec"
        path.write_text("\n".join(lines) + "\n")
        return results


def spread_packet(data, user, quiet):
    # one byte a beat, each followed by quiet beats without a kept lane, and the last of these carries tlast
    beats = []
    for byte in data:
        beats.append(Beat(byte, 0x01, False, user))
        beats += [Beat(0, 0x00, False, user) for _ in range(quiet)]
    beats[-1].last = True
    return Packet(beats)


def keep_pattern(rng, sparse):
    while True:
        if not sparse or rng.random() < 0.5:
            yield 0xFF
        else:
            yield rng.choice([0x00, 0x01, 0x80, 0x0F, 0xF0, 0x55, 0xAA, 0x3C, 0x7E, 0x81,
                              rng.randrange(256)])


# directed cases

def directed():
    vectors = VectorFile("directed", "directed cases of the design review")
    image = vectors.configure({
        0: "ax|by|cz|dw|ev",
        1: "([a-z]+)=\\1",
        2: "(\\w+) \\1",
        3: "^([a-z]+)-\\1",
        4: "a$",
    }, open_closure=0)
    vectors.comment("rule 0 starts at a closure that ends at address 127 without a last flag")
    assert image.rules[0].entry + 5 == 128

    vectors.window(0, b"aby", note="match 1..3, not 0..2")
    vectors.window(1, b"ab=ab")
    vectors.window(2, b"the the")
    vectors.window(3, b"ab-ab")
    vectors.window(3, b"ab-ac", note="anchored, no match")
    vectors.window(0, b"qqqqev", offset=100)
    vectors.window(4, b"aaaa")
    vectors.window(4, b"aab", note="MATCH_END only at the end-of-window read")

    vectors.comment("position limits")
    vectors.window(0, b"zzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzdw",
                   offset=65534 - 72, note="offset + length = 65534, runs")
    vectors.window(0, b"zzdw", offset=65531, note="offset + length = 65535, bad range, packet drained")
    vectors.window(0, b"", note="length 0, bad range, no packet")
    vectors.window(0, b"ax", offset=65533, note="offset + length = 65535, bad range")

    vectors.comment("bad rules")
    vectors.window(16, b"ax", note="rule 16, bad rule, packet drained")
    vectors.window(9, b"ax", note="rule 9 never written, bad rule")
    vectors.window(255, b"ax", note="rule 255, bad rule")
    vectors.window(0, b"cz", note="still runs after the bad rules")

    vectors.comment("second configuration: the empty-group rules")
    vectors.configure({
        0: "(a*)b\\1c",
        1: "(aa)a*\\1",
        2: "(a*)(?:\\1)*b",
        3: "(a*)(?:\\1)*b$",
    })
    vectors.window(0, b"bc", note="group 1 empty, match 0..2")
    vectors.window(1, b"aaaa", note="match 0..4, group 1 0..2")
    vectors.window(2, b"b", note="empty-group loop, match 0..1")
    vectors.window(2, b"aab", note="match 0..3")
    vectors.window(3, b"ab", note="group 1 'a' once, no second copy, match 0..2")
    vectors.window(0, b"aabaac")
    vectors.window(1, b"aaaaaa")
    vectors.window(4, b"ab", note="rule 4 was written invalid, bad rule")

    vectors.comment("third configuration: empty backreferences between other candidates of one chunk")
    vectors.configure({0: "walk in lane 1, restart after it", 1: "walk in lane 3, restart after it",
                       2: "restart walk first", 3: "restart walk second", 4: "restart walk third"},
                      image=walker_image())
    for rule in (0, 1):
        vectors.window(rule, b"xz", offset=40)
    for rule in (2, 3, 4):
        vectors.window(rule, b"z", offset=50)

    vectors.comment("fourth and fifth configurations: closure entries that add nothing, in every lane and at every")
    vectors.comment("restart position, each before an entry of the same lane that leads to the match")
    for forms in (("first", "beside"), ("second",)):
        vectors.configure({index: f"idle entry {form} in each lane" for index, form in enumerate(forms)}
                          | {len(forms): "idle restart entries"}, image=idle_image(forms))
        for rule in range(len(forms)):
            for lane in range(4):
                vectors.window(rule, b"x" + bytes([ord("0") + lane]), offset=70)
        vectors.window(len(forms), b"0", offset=80)

    vectors.comment("sixth configuration: a BACKREF whose pass closure of seven entries spans four chunks of its")
    vectors.comment("lane after the stay candidate, so the later chunks take the outcome of the first")
    vectors.configure({0: "(ab|cd)\\1(?:e|f|g|h|i|j|k)", 1: "(a+)\\1(?:e|f|g|h|i|j|k)y"})
    vectors.window(0, b"ababk", note="stay, then pass, match on the last entry")
    vectors.window(0, b"xcdcde", note="pass, match on the first entry")
    vectors.window(0, b"ababx", note="pass, no entry steps")
    vectors.window(0, b"abcdk", note="the first compare fails")
    vectors.window(0, b"abaxk", note="stay, then the compare fails")
    vectors.window(0, b"qqababjqq", offset=300)
    vectors.window(1, b"aaaaky", note="threads of every outcome in one list")
    vectors.window(1, b"aaaaaaaaajy")
    vectors.window(1, b"aaaaaaaaaaaa", note="stays and passes, no entry steps")
    vectors.window(1, b"aaabaaaakyaaky")

    vectors.comment("seventh to eleventh configurations: 32 live leaves hold 4 vectors each, and every leaf steps to")
    vectors.comment("itself and to a partner, so each list of 128 threads meets 128 duplicates at the spacing that")
    vectors.comment("the partner sets. A duplicate that is kept makes 129 threads and meets the list limit.")
    dedup_tags = []
    for name, partner in LEAF_PARTNERS.items():
        vectors.configure({0: f"live leaves, partner {name}"}, image=leaf_image(partner))
        dedup_tags.append(vectors.window(0, b"a" * 8, note="lists of 4 to 128 threads, then three of 128"))

    vectors.comment("twelfth configuration: a BACKREF thread that stays over several steps as the only live entry")
    vectors.comment("of its list, ahead of restart entries that carry saves")
    vectors.configure({0: "^(abcdef)\\1", 1: "(abcdef)\\1"})
    stays = [vectors.window(0, b"abcdefabcdef"), vectors.window(1, b"xabcdefabcdefy")]

    vectors.comment("thirteenth configuration: a live instruction at address 0 with vector 0, kept in the close group")
    vectors.comment("of a list from the restart and met again in the first group of the next list")
    vectors.configure({0: "restart pair met again after the close", 1: "address 0 first in the seed"},
                      image=close_pair_image())
    close_pair = [vectors.window(0, b"ab" * 10 + b"m", offset=40), vectors.window(0, b"aabbbabm", offset=90),
                  vectors.window(1, b"m", offset=60)]

    vectors.comment("fourteenth configuration: a thread with a vector passes a chunk in lane k, and the thread of vector 0")
    vectors.comment("in lane k of the next word saves on the same byte, so its copy must not take the earlier vector")
    vectors.configure({lane: f"vector 0 saves behind a vector in lane {lane}" for lane in range(4)},
                      image=copy_source_image())
    copy_source = [vectors.window(lane, b"xab", offset=40 + lane) for lane in range(4)]
    vectors.configure({0: "(a)b", 1: "x(a)b|(c)"})
    for data in (b"xab", b"xaab", b"cxab"):
        vectors.window(0, data)
        vectors.window(1, data)

    vectors.comment("fifteenth configuration: an end-of-window read of 32 saving threads ahead of a MATCH_END, and a")
    vectors.comment("MATCH in lane 0 ahead of a word whose threads read their vectors")
    vectors.configure({0: "32 saving threads at the window end", 1: "MATCH in lane 0"}, image=window_end_image())
    window_end = [vectors.window(0, b"abcde", offset=70), vectors.window(1, b"ab", offset=80),
                  vectors.window(0, b"vwxyz", offset=90)]

    vectors.comment("sixteenth configuration: lists of saving threads that double on every byte, each closed by a tail")
    vectors.comment("word right behind a whole word while the words before it stream out of DP")
    vectors.configure({0: "doubling saving threads"}, image=doubling_image())
    doubling = [vectors.window(0, data, offset=100 + index)
                for index, data in enumerate((b"abcdez", b"hgfedz", b"abcdey", b"aaaaaz", b"dcbay", b"efghaz"))]

    def check(results):
        by_tag = {result.tag: result for result in results}
        for lane, tag in enumerate(copy_source):
            assert by_tag[tag].status == MATCHED and by_tag[tag].list_sizes == [5 + lane, 2, 2, 1]
            assert by_tag[tag].slots == (40 + lane,) + (UNSET,) * 15
        for tag in window_end[::2]:
            assert by_tag[tag].status == MATCHED and by_tag[tag].list_sizes == [2, 3, 5, 9, 17, 33]
            assert by_tag[tag].slots[9] != UNSET and by_tag[tag].slots[0] == UNSET
        assert by_tag[window_end[1]].status == MATCHED and by_tag[window_end[1]].list_sizes == [8]
        for tag in doubling:
            sizes = by_tag[tag].list_sizes
            assert by_tag[tag].status == MATCHED and sizes[:5] == [2, 5, 9, 17, 33][:len(sizes) - 1]
        assert by_tag[window_end[1]].slots == (80,) + (UNSET,) * 15
        assert by_tag[stays[0]].status == MATCHED and by_tag[stays[0]].list_sizes == [1] * 13
        assert by_tag[stays[1]].status == MATCHED
        for tag in close_pair:
            assert by_tag[tag].status == MATCHED and by_tag[tag].slots[2] != UNSET and by_tag[tag].slots[3] == UNSET
        assert results[0].slots[:2] == (1, 3)
        assert results[1].slots[:4] == (0, 5, 0, 2)
        for result in results:
            if result.tag in dedup_tags:
                assert result.status == NO_MATCH and result.list_sizes == [4, 8, 16, 32, 64, 128, 128, 128, 128]
    return vectors, check


def doubling_image():
    # Every thread at the live loop forks to two copies of itself, one saving slot 2 and one slot 3, and to a
    # plain thread that waits for "z". The restart adds a loop thread and one that waits for "y", so a list of
    # 4n + 1 threads follows one of 2n + 1 and DP takes more entries than LR reads.
    words = [Instruction(FAIL).encode()] * 128
    loop, on_z, on_y, match = range(4)
    words[loop] = Instruction(RANGE, ord("a"), ord("h"), 96, on_z, True, live=True).encode()
    words[on_z] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    words[on_y] = Instruction(RANGE, ord("y"), ord("y"), match).encode()
    words[match] = Instruction(MATCH).encode()
    words[96] = ClosureEntry(loop, 1 << 2).encode()
    words[97] = ClosureEntry(loop, 1 << 3, True).encode()
    words[98] = ClosureEntry(loop, 1 << 0).encode()
    words[99] = ClosureEntry(on_y, 1 << 0 | 1 << 4, True).encode()
    return Image(words, {0: RuleEntry(98, False)}, 4, 4)


def walker_image():
    # Each empty backreference entry (group 6, saving slots 12, 13 and 15) expands to a filler and then a step
    # to a "z" test that another candidate of the same chunk reaches as well, later in list order. The earlier one
    # is kept, so the match shows whether the expansion held back the candidates after it.
    match, on_z, other_z, filler, fail, backref, first, second, spare, spare2 = range(10)
    words = [Instruction(FAIL).encode()] * 128
    words[match] = Instruction(MATCH).encode()
    words[on_z] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    words[other_z] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    words[filler] = Instruction(ANY, 0, 0, fail).encode()
    words[backref] = Instruction(BACKREF, 6, 0, match).encode()
    words[spare] = Instruction(ANY, 0, 0, fail).encode()
    words[spare2] = Instruction(ANY, 0, 0, fail).encode()

    entries = []

    def closure(*items):
        address = 96 + len(entries)
        for index, item in enumerate(items):
            entries.append(replace(item, last=index == len(items) - 1))
        return address

    empty_group = 1 << 12 | 1 << 13 | 1 << 15
    expand_a = closure(ClosureEntry(filler), ClosureEntry(on_z))
    expand_b = closure(ClosureEntry(filler), ClosureEntry(other_z))

    def walk(target):
        return ClosureEntry(backref, empty_group, backref=True, group=6, empty=target)

    words[first] = Instruction(RANGE, ord("x"), ord("x"), closure(ClosureEntry(filler), walk(expand_a))).encode()
    words[second] = Instruction(RANGE, ord("x"), ord("x"), closure(walk(expand_a), ClosureEntry(filler))).encode()
    rules = {
        0: closure(ClosureEntry(on_z, 1 << 1), ClosureEntry(first)),
        1: closure(ClosureEntry(on_z, 1 << 1), ClosureEntry(spare), ClosureEntry(spare2), ClosureEntry(second)),
        2: closure(walk(expand_b), ClosureEntry(spare), ClosureEntry(spare2), ClosureEntry(other_z, 1 << 2)),
        3: closure(ClosureEntry(spare), walk(expand_b), ClosureEntry(spare2), ClosureEntry(other_z, 1 << 2)),
        4: closure(ClosureEntry(spare), ClosureEntry(spare2), walk(expand_b), ClosureEntry(other_z, 1 << 2)),
    }
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {index: RuleEntry(address, False) for index, address in rules.items()}, 10, len(entries))


def close_pair_image():
    # R at address 0 is live and steps on "m" to the MATCH that saves slot 2. Rule 0's restart closure ends with R,
    # which is kept in the close group while no earlier thread made it. On "b" the looping thread's partner steps
    # to R first, so the next list starts with the pair the close group kept. The restart's own R is then the
    # duplicate, and a competitor that saves slot 3 stays behind it.
    words = [Instruction(FAIL).encode()] * 128
    pair, match, competitor_match, loop, on_b, competitor = range(6)
    words[pair] = Instruction(RANGE, ord("m"), ord("m"), match, slot=2, save=True, live=True).encode()
    words[match] = Instruction(MATCH).encode()
    words[competitor_match] = Instruction(MATCH).encode()
    words[loop] = Instruction(ANY, 0, 0, loop, on_b, True).encode()
    words[on_b] = Instruction(RANGE, ord("b"), ord("b"), pair).encode()
    words[competitor] = Instruction(RANGE, ord("m"), ord("m"), competitor_match, slot=3, save=True).encode()
    fillers = list(range(6, 14))
    for address in fillers:
        words[address] = Instruction(ANY, 0, 0, address).encode()
    entries = [ClosureEntry(loop)] + [ClosureEntry(address) for address in fillers]
    entries += [ClosureEntry(competitor), ClosureEntry(pair, last=True)]
    entries += [ClosureEntry(pair), ClosureEntry(competitor, last=True)]
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {0: RuleEntry(96, False), 1: RuleEntry(107, True)}, 14, len(entries))


LEAF_PARTNERS = {
    "the same leaf twice in one lane": lambda leaf: (leaf, leaf),
    "the next leaf, from the next lane or the next word": lambda leaf: (leaf, (leaf + 1) % 32),
    "the leaf two on": lambda leaf: (leaf, (leaf + 2) % 32),
    "the mirror leaf, across the vector's whole run": lambda leaf: (leaf, 31 - leaf),
    "the next leaf first, itself second": lambda leaf: ((leaf + 1) % 32, leaf),
}


def leaf_image(partner):
    # A tree of live nodes takes the 4 vectors of the entry closure to 32 leaves at addresses 31 to 62. Leaf k
    # forks to the two leaves that partner(k) names, and one of them is always k itself.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for leaf in range(32):
        first, second = partner(leaf)
        words[31 + leaf] = Instruction(ANY, 0, 0, 31 + first, 31 + second, True, live=True).encode()
    for slot in range(4):
        words[96 + slot] = ClosureEntry(0, 1 << slot, slot == 3).encode()
    return Image(words, {0: RuleEntry(96, True)}, 63, 4)


def idle_image(forms):
    # Rule r holds four threads, one per lane, that step on "x". Lane k's successors hold an entry with the valid
    # bit clear, or one naming the epsilon region, ahead of the entry that steps on digit k and leads to the
    # match, so the digit after the "x" picks the lane whose entries decide the result. A form puts the idle
    # entry first in the lane's pair, second, or beside a direct successor. The last rule's restart closure
    # holds four idle entries before its real one.
    match, filler = 0, 1
    words = [Instruction(FAIL).encode()] * 128
    words[match] = Instruction(MATCH).encode()
    words[filler] = Instruction(ANY, 0, 0, filler).encode()
    entries = []

    def closure(*items):
        address = 96 + len(entries)
        for index, item in enumerate(items):
            entries.append(replace(item, last=index == len(items) - 1))
        return address

    address = 2
    rules = {}
    for rule, form in enumerate(forms):
        triggers = []
        for lane in range(4):
            digit = ord("0") + lane
            spurious, real, trigger = address, address + 1, address + 2
            address += 3
            words[spurious] = Instruction(RANGE, digit, digit, match).encode()
            words[real] = Instruction(RANGE, digit, digit, match).encode()
            idle = (ClosureEntry(spurious, 1 << 3, valid=False) if lane % 2 == 0
                    else ClosureEntry(EPSILON_BASE + 31, 1 << 4))
            wanted = ClosureEntry(real, 1 << 5)
            if form == "first":
                successor = Instruction(RANGE, ord("x"), ord("x"), closure(idle, wanted))
            elif form == "second":
                successor = Instruction(RANGE, ord("x"), ord("x"), closure(ClosureEntry(filler), idle, wanted))
            else:
                successor = Instruction(RANGE, ord("x"), ord("x"), filler, closure(idle, wanted), True)
            words[trigger] = successor.encode()
            triggers.append(ClosureEntry(trigger))
        rules[rule] = RuleEntry(closure(*triggers), True)

    spurious, real = address, address + 1
    words[spurious] = Instruction(RANGE, ord("0"), ord("0"), match).encode()
    words[real] = Instruction(RANGE, ord("0"), ord("0"), match).encode()
    rules[len(forms)] = RuleEntry(closure(ClosureEntry(spurious, 1 << 3, valid=False),
                                          ClosureEntry(EPSILON_BASE + 31, 1 << 4),
                                          ClosureEntry(spurious, 1 << 6, valid=False),
                                          ClosureEntry(spurious, 1 << 7, valid=False),
                                          ClosureEntry(real, 1 << 5)), False)
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, rules, address + 2, len(entries))


# sustained workload

HTTP_WORDS = [b"Host:", b"example.net", b"User-Agent:", b"probe/1.0", b"Accept:", b"*/*",
              b"GETTING", b"POSTED", b"HEADERS", b"DELETED", b"OPTIONSX", b"TRACES", b"CONNECTED",
              b"Content-Length:", b"512", b"/index.html", b"HTTP/1.1", b"Cache-Control:", b"no-cache",
              b"Connection:", b"keep-alive", b"X-GETS", b"POSTS", b"GETS", b"PUT", b"PATCH"]


def http_text(rng, length, tail=b""):
    body = bytearray()
    while len(body) < length - len(tail):
        body += rng.choice(HTTP_WORDS) + rng.choice([b" ", b"\r\n", b" ", b"; "])
    return bytes(body[:length - len(tail)]) + tail


def workload():
    import re
    rng = random.Random(1)
    vectors = VectorFile("workload", "sustained workload: windows of 256 bytes or more that run to their last byte")
    patterns = {
        0: "x[^\\n]{0,30}y",
        1: "(GET|POST|HEAD|DELETE|OPTIONS|TRACE|CONNECT) ",
        2: "^\\w+=",
        3: "(a|b)*abb",
        4: ".*(fo|ba)z",
        5: "[a-f]{0,8}z",
    }
    vectors.configure(patterns)
    plan = []
    plan.append((0, b"x" * 256))
    plan.append((1, http_text(rng, 256)))
    plan.append((2, bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz_0123456789") for _ in range(299)) + b"="))
    plan.append((1, http_text(rng, 320, b"\r\nGET ")))
    plan.append((3, bytes(rng.choice(b"ab") for _ in range(253)) + b"abb"))
    plan.append((0, b"x" * 280 + b"y"))
    plan.append((4, bytes(rng.choice(b"fobarz ") for _ in range(296)) + b"baz"))
    plan.append((1, http_text(rng, 300, b"OPTIONS ")))
    plan.append((2, bytes(rng.choice(b"ABCDEFGHIJKLMNOPQRSTUVWXYZ") for _ in range(256))))
    plan.append((1, http_text(rng, 400)))
    plan.append((3, bytes(rng.choice(b"aab") for _ in range(300))))
    plan.append((4, bytes(rng.choice(b"foobar ") for _ in range(260))))
    plan.append((1, http_text(rng, 256, b"CONNECT ")))
    plan.append((2, bytes(rng.choice(b"0123456789") for _ in range(270)) + b"="))
    plan.append((1, http_text(rng, 256)))
    plan.append((5, bytes(rng.choice(b"abcdef") for _ in range(300))))
    plan.append((0, bytes(rng.choice(b"xxxxxxxxxx-") for _ in range(256))))
    plan.append((5, bytes(rng.choice(b"0123456789abcdef") for _ in range(299)) + b"z"))
    plan.append((3, bytes(rng.choice(b"ab") for _ in range(256))))
    plan.append((0, b"x" * 300))
    plan.append((1, http_text(rng, 280, b"TRACE ")))
    plan.append((2, b"_" * 256 + b"="))
    offset = 0
    for rule, data in plan:
        vectors.window(rule, data, offset=offset)
        offset = (offset + 1500) % 40000

    def check(results):
        for (rule, data), result in zip(plan, results):
            assert len(data) >= 256
            assert len(result.list_sizes) == len(data) + 1, (patterns[rule], result.list_sizes[-3:])
    return vectors, check



# backreferences

def backref():
    rng = random.Random(2)
    vectors = VectorFile("backref", "backreferences, the 128-byte history boundary, the empty-group rules and the list limit")
    vectors.configure({
        0: "^([a-y]+)z\\1",
        1: "(a|b)\\1",
        2: "(\\d+)-\\1",
        3: "(a)(b)\\2\\1",
        4: "(a)?b\\1",
        5: "(a+)b\\1",
        6: "(a+?)\\1",
        7: "(.)\\1{3}",
        8: "([a-z]+) +\\1",
    })

    def letters(count):
        return bytes(rng.choice(b"abcdefghijklmnopqrstuvwxy") for _ in range(count))

    vectors.comment("history boundary: the group starts 128 bytes before the backreference (decided)")
    group = letters(127)
    vectors.window(0, group + b"z" + group, offset=200)
    vectors.comment("history boundary: 129 bytes (unverified)")
    group = letters(128)
    vectors.window(0, group + b"z" + group, offset=200)
    vectors.comment("126 bytes back, copy differs in its last byte")
    group = letters(125)
    vectors.window(0, group + b"z" + group[:-1] + b"z", offset=0)

    vectors.window(1, b"abba")
    vectors.window(1, b"abab")
    vectors.window(2, b"12-13 45-45", offset=7)
    vectors.window(2, b"123-12-3")
    vectors.window(3, b"xabba")
    vectors.window(4, b"b", note="unset group fails")
    vectors.window(4, b"abab")
    vectors.window(5, b"a" * 160, note="one live thread per start, list limit")
    vectors.window(5, b"a" * 60 + b"ba" * 3)
    vectors.window(6, b"xaaaay")
    vectors.window(7, b"xyzzzzq")
    vectors.window(8, b"hello world  world again")
    vectors.window(8, b"no repeats here at all")

    vectors.comment("every history byte read by a compare that fails")
    text = bytearray(b"a")
    while len(text) < 132:
        text.append(rng.choice([letter for letter in b"abcdefgh" if letter != text[-1]]))
    vectors.window(7, bytes(text) + b"qqqq", offset=1000, note="132 bytes without a doubled byte, then qqqq")

    vectors.comment("second configuration: empty groups")
    vectors.configure({
        0: "(a*)(b*)\\1\\2c",
        1: "((a)|b)+\\2",
        2: "(\\w+)\\s+\\1",
    })
    vectors.window(0, b"c", note="second empty backreference, unverified")
    vectors.window(0, b"ababc")
    vectors.window(0, b"aac", note="group 2 empty behind a nonempty group 1")
    vectors.window(1, b"abba")
    vectors.window(1, b"baab")
    vectors.window(2, b"the cat  cat sat")
    vectors.window(2, b"x_1\t\tx_1")

    vectors.comment("third configuration: every history byte read by a compare that passes")
    vectors.configure({0: "^(?:(.)\\1)+$"})
    for offset in (2000, 3001):
        pairs = bytes(rng.choice(b"abcdefgh") for _ in range(64))
        vectors.window(0, bytes(letter for letter in pairs for _ in range(2)), offset=offset,
                       note=f"64 doubled bytes from offset {offset}")

    vectors.comment("fourth configuration: a thread of vector 0 one word after a thread whose group 3 is set and")
    vectors.comment("empty, in the same lane, enters a BACKREF of group 3 and fails there instead of expanding")
    vectors.configure({lane: f"vector 0 behind an empty group in lane {lane}" for lane in range(4)},
                      image=vector_zero_image())
    vector_zero = [vectors.window(lane, b"xy", offset=20) for lane in range(4)]

    vectors.comment("fifth configuration: a MATCH ahead of a BACKREF that reaches back 129 bytes, in the lane")
    vectors.comment("before it, or in the word before it")
    vectors.configure({0: "MATCH in lane 0, BACKREF in lane 1", 1: "MATCH in word 0, BACKREF in word 1"},
                      image=hidden_history_image())
    hidden = [vectors.window(rule, b"a" + b"b" * 127 + b"zq", offset=300) for rule in (0, 1)]

    vectors.comment("sixth configuration: the order of the BACKREF checks, each with a later thread that matches")
    vectors.configure({0: "s unset, b = 199", 1: "e unset, b - s = 200", 2: "s one after b"},
                      image=check_order_image())
    order = [vectors.window(0, b"a" * 3 + b"txm", offset=195),
             vectors.window(1, b"a" * 199 + b"txm", offset=0),
             vectors.window(2, b"a" * 3 + b"tum", offset=500)]

    vectors.comment("seventh configuration: s = b compares the step's own byte, which differs from the byte 128")
    vectors.comment("back, and the staying thread is the 129th of the list")
    vectors.configure({0: "s = b beside 128 live leaves"}, image=same_start_image())
    same_start = vectors.window(0, b"b" * 130 + b"t" + b"a" * 8, offset=0)

    vectors.comment("groups of one byte compared at the next step, from the first, second and third word of lists of")
    vectors.comment("29 threads, and behind lists of one word")
    forward = []
    for group, place, letters in (("(.)", 0, b"abcdefgh"), ("(.)", 2, b"abcdefgh"), ("(.)", 4, b"abcdefgh"),
                                  ("(a)", 0, b"abcd"), ("(a)", 2, b"abcd"), ("(a)", 5, b"abcd"),
                                  ("([b-e])", 3, b"abcdef")):
        rule = padded_rule(group, place)
        image = vectors.configure({0: rule})
        pair = bytes([letters[-1]]) * 2 if group == "(.)" else bytes([letters[1]]) * 2 if group != "(a)" else b"aa"
        for offset, data in ((0, period_text(rng, 129, 150, letters)),
                             (600, period_text(rng, 131, 140, letters[:-1] if group == "(.)" else letters,
                                               pair))):
            tag = vectors.window(0, data, offset=offset)
            forward.append((tag, image, data, offset, place))
    vectors.configure({0: "(.)\\1", 1: "(a)\\1", 2: "x(.)\\1"})
    for rule, data in ((0, b"abcdcbaxyzzy"), (1, b"babcabaab"), (2, b"xyxzxaxbbxcc")):
        vectors.window(rule, data)

    def check(results):
        by_tag = {result.tag: result for result in results}
        for lane, tag in enumerate(vector_zero):
            assert by_tag[tag].status == NO_MATCH and by_tag[tag].list_sizes == [5 + lane, 2, 1]
        for tag in hidden:
            assert by_tag[tag].status == MATCHED and by_tag[tag].slots[0] == 300
        for tag in order:
            assert by_tag[tag].status == MATCHED and by_tag[tag].slots[4] != UNSET
        assert by_tag[same_start].status == LIST_LIMITED
        assert by_tag[same_start].list_sizes[-4:] == [9, 17, 33, 65]
        for tag, image, data, offset, place in forward:
            outcome, compares = compare_trace(image, 0, data, offset)
            assert (outcome.status, outcome.slots) == (by_tag[tag].status, by_tag[tag].slots)
            near = [index for position, index, compared, before in compares
                    if compared == position - 1 and before > 16 and position - offset > 129]
            assert near and all(index // 4 == place // 2 for index in near)
            wrong = compare_trace(image, 0, data, offset, "stale" if place == 0 else "own")[0]
            assert (wrong.status, wrong.slots) != (outcome.status, outcome.slots)
    return vectors, check


def small_program():
    words = [Instruction(FAIL).encode()] * 128
    entries = []

    def closure(*items):
        address = 96 + len(entries)
        for index, item in enumerate(items):
            entries.append(replace(item, last=index == len(items) - 1))
        return address

    def finish(rules, used):
        for index, entry in enumerate(entries):
            words[96 + index] = entry.encode()
        return Image(words, rules, used, len(entries))
    return words, closure, finish


def vector_zero_image():
    # Rule k seeds two words. Lane k of word 0 holds group 3 set and empty and reads its vector on "x". Lane k of
    # word 1 holds vector 0 and reaches a BACKREF of group 3 through an entry that saves slot 15 only, so its group
    # is unset and the thread fails, while an empty group would expand to the MATCH.
    words, closure, finish = small_program()
    match, backref, reader, sink, filler, zero = range(6)
    words[match] = Instruction(MATCH).encode()
    words[backref] = Instruction(BACKREF, 3, 0, match, live=True).encode()
    words[sink] = Instruction(ANY, 0, 0, sink).encode()
    words[filler] = Instruction(ANY, 0, 0, sink, live=True).encode()
    words[reader] = Instruction(ANY, 0, 0, sink, slot=5, save=True).encode()
    enter = closure(ClosureEntry(backref, 1 << 15, backref=True, group=3, empty=match))
    words[zero] = Instruction(ANY, 0, 0, enter, slot=0, save=True, live=True).encode()
    rules = {}
    for lane in range(4):
        seed = [ClosureEntry(filler, 1 << (8 + index)) for index in range(4)]
        seed[lane] = ClosureEntry(reader, 1 << 6 | 1 << 7)
        tail = [ClosureEntry(filler, 1 << (8 + index)) for index in range(lane)] + [ClosureEntry(zero)]
        rules[lane] = RuleEntry(closure(*seed, *tail), True)
    return finish(rules, 6)


def copy_source_image():
    # Rule k seeds two words. Lane k of word 0 holds a thread whose vector has slot 4 set and saves slot 5 on
    # "x". Lane k of word 1 holds vector 0 at an instruction that saves slot 0 on "x", so its copy has slot 4 unset
    # and the window matches with slot 0 alone.
    words, closure, finish = small_program()
    match, sink, filler, reader, saver, second = range(6)
    words[match] = Instruction(MATCH).encode()
    words[sink] = Instruction(ANY, 0, 0, sink).encode()
    words[filler] = Instruction(ANY, 0, 0, sink, live=True).encode()
    words[reader] = Instruction(RANGE, ord("x"), ord("x"), sink, slot=5, save=True, live=True).encode()
    words[second] = Instruction(RANGE, ord("a"), ord("a"), match).encode()
    words[saver] = Instruction(RANGE, ord("x"), ord("x"), second, slot=0, save=True).encode()
    rules = {}
    for lane in range(4):
        seed = [ClosureEntry(filler, 1 << (8 + index)) for index in range(4)]
        seed[lane] = ClosureEntry(reader, 1 << 4)
        tail = [ClosureEntry(filler, 1 << (12 + index)) for index in range(lane)] + [ClosureEntry(saver)]
        rules[lane] = RuleEntry(closure(*seed, *tail), True)
    return finish(rules, 6)


def window_end_image():
    # Rule 0 grows a tree of saving threads to 32 leaves in five bytes, and a chain of the same length ends at a
    # MATCH_END behind them, so the end-of-window read holds 32 threads that could read before the MATCH_END.
    # Rule 1 seeds a MATCH in lane 0 ahead of three fillers and a word of four threads with vectors of their own.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, node % 8, True).encode()
    for node in range(31, 63):
        words[node] = Instruction(ANY, 0, 0, node, slot=node % 8, save=True).encode()
    chain = list(range(63, 68))
    finish_at, match, sink, reader = 68, 69, 70, 71
    for here, there in zip(chain, chain[1:] + [finish_at]):
        words[here] = Instruction(ANY, 0, 0, there, slot=9, save=True).encode()
    words[finish_at] = Instruction(MATCH_END).encode()
    words[match] = Instruction(MATCH).encode()
    words[sink] = Instruction(ANY, 0, 0, sink, live=True).encode()
    words[reader] = Instruction(ANY, 0, 0, sink, slot=6, save=True, live=True).encode()
    entries = [ClosureEntry(0), ClosureEntry(chain[0], 1 << 10, True),
               ClosureEntry(match, 1 << 0)]
    entries += [ClosureEntry(sink, 1 << (11 + index)) for index in range(3)]
    entries += [ClosureEntry(reader, 1 << (1 + index), index == 3) for index in range(4)]
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {0: RuleEntry(96, True), 1: RuleEntry(98, True)}, 72, len(entries))


def hidden_history_image():
    # Both rules save slot 0 on the way to a MATCH and group 1 from position 0 to 1 on the way to a BACKREF, which
    # they enter on the "z" at 128, 129 bytes after the group's start. The MATCH stands ahead of the BACKREF in
    # the next list, in the lane before it (rule 0) or four entries before it (rule 1), and ends the list.
    words, closure, finish = small_program()
    match, backref, first, loop, on_z, group, group_loop, group_z, filler = range(9)
    words[match] = Instruction(MATCH).encode()
    words[backref] = Instruction(BACKREF, 1, 0, match, live=True).encode()
    words[filler] = Instruction(ANY, 0, 0, filler).encode()
    words[loop] = Instruction(RANGE, ord("b"), ord("b"), loop, on_z, True).encode()
    words[group_loop] = Instruction(RANGE, ord("b"), ord("b"), group_loop, group_z, True, live=True).encode()
    words[group] = Instruction(RANGE, ord("a"), ord("a"), closure(ClosureEntry(group_loop, 1 << 3)),
                               live=True).encode()
    words[group_z] = Instruction(RANGE, ord("z"), ord("z"), closure(
        ClosureEntry(backref, 1 << 15, backref=True, group=1, empty=match)), live=True).encode()
    words[first] = Instruction(RANGE, ord("a"), ord("a"), loop).encode()
    words[on_z] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    rules = {0: RuleEntry(closure(ClosureEntry(first, 1 << 0), ClosureEntry(group, 1 << 2)), True)}
    fillers = []
    for index in range(4):
        fillers.append(9 + index)
        words[9 + index] = Instruction(ANY, 0, 0, filler).encode()
    far_z = 13
    words[far_z] = Instruction(RANGE, ord("z"), ord("z"), closure(
        ClosureEntry(match), *(ClosureEntry(address) for address in fillers))).encode()
    far_loop = 14
    words[far_loop] = Instruction(RANGE, ord("b"), ord("b"), far_loop, far_z, True).encode()
    far_first = 15
    words[far_first] = Instruction(RANGE, ord("a"), ord("a"), far_loop).encode()
    rules[1] = RuleEntry(closure(ClosureEntry(far_first, 1 << 0), ClosureEntry(group, 1 << 2)), True)
    return finish(rules, 16)


def check_order_image():
    # Each rule reaches a BACKREF of group 2 on the "t" and holds a later thread that saves slot 4 and matches on
    # "m". Rule 0 saves slots 5 and 15 at position 199 with slot 4 unset, rule 1 saves slot 4 at 0 and slots 5
    # and 15 at 200 with slot 5 unset before, and rule 2 saves slots 5 and 15 on the "t" and slot 4 one byte
    # later. A check out of order would read 16'hFFFF, or s > b, as a compare 200 or 65,535 bytes back.
    words, closure, finish = small_program()
    match, backref, wait, on_m, later = range(5)
    words[match] = Instruction(MATCH).encode()
    words[backref] = Instruction(BACKREF, 2, 0, match, live=True).encode()
    words[on_m] = Instruction(RANGE, ord("m"), ord("m"), match, slot=4, save=True).encode()
    words[wait] = Instruction(NRANGE, ord("m"), ord("m"), wait).encode()
    words[later] = Instruction(ANY, 0, 0, on_m).encode()
    enter = ClosureEntry(backref, 1 << 5 | 1 << 15, backref=True, group=2, empty=match)
    t_unset = 5
    words[t_unset] = Instruction(RANGE, ord("t"), ord("t"), closure(enter, ClosureEntry(later)),
                                 live=True).encode()
    a_loop = 6
    words[a_loop] = Instruction(RANGE, ord("a"), ord("a"), a_loop, t_unset, True, live=True).encode()
    rules = {0: RuleEntry(closure(ClosureEntry(a_loop), ClosureEntry(t_unset)), True)}

    t_far = 7
    words[t_far] = Instruction(RANGE, ord("t"), ord("t"), closure(
        replace(enter, saves=1 << 15), ClosureEntry(later)), live=True).encode()
    far_loop = 8
    words[far_loop] = Instruction(RANGE, ord("a"), ord("a"), far_loop, t_far, True, live=True).encode()
    rules[1] = RuleEntry(closure(ClosureEntry(far_loop, 1 << 4)), True)

    after = 9
    words[after] = Instruction(ANY, 0, 0, closure(replace(enter, saves=1 << 4), ClosureEntry(on_m)),
                               live=True).encode()
    t_before = 10
    words[t_before] = Instruction(RANGE, ord("t"), ord("t"), closure(ClosureEntry(after, 1 << 5 | 1 << 15)),
                                  live=True).encode()
    near_loop = 11
    words[near_loop] = Instruction(RANGE, ord("a"), ord("a"), near_loop, t_before, True, live=True).encode()
    rules[2] = RuleEntry(near_loop, True)
    return finish(rules, 12)


def same_start_image():
    # Slot 5 is saved at the first position. On the "t" one entry saves slots 4 and 15 on the way to a BACKREF of
    # group 2 (s = b, e before both), and four more start a live tree whose leaves hold 128 threads five bytes on.
    # The BACKREF compares each step's byte with itself and stays, so the list of leaves is the 129th thread.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for node in range(31, 63):
        words[node] = Instruction(ANY, 0, 0, node, node, True, live=True).encode()
    match, backref, loop, on_t = 63, 64, 65, 66
    words[match] = Instruction(MATCH).encode()
    words[backref] = Instruction(BACKREF, 2, 0, match, live=True).encode()
    entries = [ClosureEntry(backref, 1 << 4 | 1 << 15, backref=True, group=2, empty=match)]
    entries += [ClosureEntry(0, 1 << slot, slot == 3) for slot in range(4)]
    entries += [ClosureEntry(loop, 1 << 5, True)]
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    words[loop] = Instruction(RANGE, ord("b"), ord("b"), loop, on_t, True, live=True).encode()
    words[on_t] = Instruction(RANGE, ord("t"), ord("t"), 96, live=True).encode()
    return Image(words, {0: RuleEntry(101, True)}, 67, len(entries))


# byte p - 1 of a backreference

class CompareTrace(Window):
    # Records (p, list index, compared position, size of the list before) for every compare that reaches the
    # history. A fault takes byte p - 129 for a first-word compare of byte p - 1 behind a list of five words or
    # more ("stale"), or byte p for a later-word compare of byte p - 1 ("own").
    def __init__(self, program, entry, anchored, data, offset, fault=None):
        super().__init__(program, entry, anchored, data, offset)
        self.fault = fault
        self.compares = []
        self.before = []
        self.listing = []

    def step(self, current, byte, position):
        self.listing = current.threads
        following = super().step(current, byte, position)
        self.before = current.threads
        return following

    def backref(self, address, instruction, vector, byte, position, following):
        index = next(i for i, (at, held) in enumerate(self.listing) if at == address and held is vector)
        start = vector.slots[2 * instruction.lo]
        began = vector.slots[BACKREF_SLOT]
        if UNSET in (start, began, vector.slots[2 * instruction.lo + 1]) or start > began:
            return super().backref(address, instruction, vector, byte, position, following)
        compared = start + position - began
        self.compares.append((position, index, compared, len(self.before)))
        stale = self.fault == "stale" and index < 4 and len(self.before) > 16
        own = self.fault == "own" and index >= 4
        if compared == position - 1 and (stale or own):
            saved = self.data
            shown = bytearray(saved)
            if own:
                shown[compared - self.offset] = byte
            elif compared - 128 >= self.offset:
                shown[compared - self.offset] = saved[compared - 128 - self.offset]
            self.data = bytes(shown)
            try:
                return super().backref(address, instruction, vector, byte, position, following)
            finally:
                self.data = saved
        return super().backref(address, instruction, vector, byte, position, following)


def compare_trace(image, rule, data, offset=0, fault=None):
    entry = image.rules[rule]
    window = CompareTrace(Program(image.words), entry.entry, entry.anchored, bytes(data), offset, fault)
    return window.run(), window.compares


def padded_rule(group, place, count=14):
    # Anchored lazy loops, one per alternative, keep every list at 2 * count + 1 threads. The BACKREF thread
    # of the alternative at place sits at list index 2 * place.
    branches = [f".*?{mark}" for mark in "!#%&@~;:=<>,_-"[:count - 1]]
    branches.insert(place, f".*?{group}\\1")
    return "^(?:" + "|".join(branches) + ")"


def period_text(rng, period, length, letters=b"abcdefgh", tail=b""):
    # no two equal neighbours, also across the period, so byte p - 129 equals byte p for a period of 129
    cycle = bytearray([rng.choice(letters)])
    while len(cycle) < period:
        last = len(cycle) == period - 1
        cycle.append(rng.choice([letter for letter in letters
                                 if letter != cycle[-1] and not (last and letter == cycle[0])]))
    return bytes(cycle[i % period] for i in range(length)) + tail


# timed backreferences

BACKREF_WORDS = [b"alpha", b"bravo", b"charlie", b"delta", b"echo", b"foxtrot", b"golf", b"hotel", b"india",
                 b"juliet", b"kilo", b"lima", b"mike", b"november", b"oscar", b"papa", b"quebec", b"romeo",
                 b"sierra", b"tango", b"uniform", b"victor", b"whiskey", b"xray", b"yankee", b"zulu"]


def free_text(rng, pattern, length, piece, tail=b""):
    # Pieces that would complete a match are drawn again, so only the tail can hold one.
    import re
    text = b""
    while len(text) + len(tail) < length:
        trial = text + piece(rng)
        if re.search(pattern.encode(), trial) is None:
            text = trial
    return text + tail


def word_piece(separators):
    def piece(rng):
        return (rng.choice(BACKREF_WORDS) + bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz")
                                                  for _ in range(rng.randint(0, 10))) + rng.choice(separators))
    return piece


def markup_piece(rng):
    # an empty element inside, so no [^<]* run reaches the end tag of its own element
    name = rng.choice(BACKREF_WORDS)[:rng.randint(1, 6)]
    words = b" ".join(rng.choice(BACKREF_WORDS) for _ in range(rng.randint(1, 3)))
    return b"<" + name + b">" + words + b"<br/>" + words[::-1] + b"</" + name + b">"


def list_piece(rng):
    # An end tag is never written, because its compare would reach back more than 128 bytes.
    return b"<" + rng.choice([b"li", b"p", b"dd"]) + b">" + rng.choice(BACKREF_WORDS) + b" " + rng.choice(BACKREF_WORDS)


def backref_timed():
    rng = random.Random(8)
    vectors = VectorFile("backref_timed", "timed windows of 256 bytes or more that run to their last byte, "
                                          "most threads at backreference-live addresses")
    patterns = {
        0: "(\\w+) \\1",
        1: "([a-z]+)=\\1",
        2: "<(\\w+)>[^<]*</\\1>",
        3: "(a+)b\\1",
        4: "(a+)b\\1c",
        5: "<([a-z]+)>.*</\\1>",
    }
    vectors.configure(patterns)
    plan = [
        (0, free_text(rng, patterns[0], 270, word_piece([b" "]), b"sierra sierra"),
         "words of 4 to 18 letters, a copy only at the end"),
        (1, free_text(rng, patterns[1], 260, word_piece([b"=", b";"]), b"tango=tango"),
         "pairs, a copy only at the end"),
        (3, (b"a" * 50 + b"c") * 3 + b"a" * 55 + b"b" + b"a" * 55, "runs of a, a copy at the end"),
        (4, (b"a" * 32 + b"b") * 7 + b"a" * 32, "runs of a, each b followed by copies, no c"),
        (5, free_text(rng, patterns[5], 256, list_piece), "start tags, never closed"),
        (2, free_text(rng, patterns[2], 256, markup_piece, b"<i>end</i>"),
         "markup, every element broken by an empty one but the last"),
    ]
    offset = 0
    for rule, data, note in plan:
        vectors.window(rule, data, offset=offset, note=note)
        offset = (offset + 2100) % 40000

    def check(results):
        image = load({index: translate(text) for index, text in patterns.items()})
        program = Program(image.words)
        live = total = 0
        for (rule, data, _), result in zip(plan, results):
            assert len(data) >= 256
            assert result.status in (NO_MATCH, MATCHED)
            assert len(result.list_sizes) == len(data) + 1, (patterns[rule], len(result.list_sizes), len(data))
            counts = live_threads(program, image.rules[rule], data)
            live += sum(counts)
            total += sum(result.list_sizes)
        assert live > total // 2, (live, total)
    return vectors, check


def live_threads(program, rule, data):
    counts = []

    class Counting(Window):
        def step(self, current, byte, position):
            counts.append(sum(program.instructions[address].live for address, _ in current.threads))
            return super().step(current, byte, position)

    Counting(program, rule.entry, rule.anchored, data, 0).run()
    return counts


# live-pair dedup while results are held

def dedup_held():
    vectors = VectorFile("dedup_held", "lists of 128 live pairs that meet their duplicates, for a run that holds res_ready")
    vectors.comment("a tree of live instructions fills the live-pair table, and every pair meets a duplicate")
    vectors.configure({0: "live tree", 1: "live duplicate before a plain thread"}, image=live_tree_image(False))
    tags = []
    for round in range(4):
        for length in (12, 20, 9):
            tags.append(vectors.window(0, b"a" * length, note=f"lists of 128 pairs and 128 duplicates from the sixth"))
        vectors.window(1, b"aaay" if round % 2 else b"aaaz")
    for name, partner in LEAF_PARTNERS.items():
        vectors.comment(f"live leaves, partner {name}")
        vectors.configure({0: f"live leaves, partner {name}"}, image=leaf_image(partner))
        for length in (10, 16):
            tags.append(vectors.window(0, b"a" * length))
    vectors.comment("64 live and 64 plain threads, the plain ones met again in later words")
    vectors.configure({0: "mixed trees"}, image=mixed_tree_image())
    for length in (10, 14):
        tags.append(vectors.window(0, b"q" + b"a" * length))

    def check(results):
        for result in results:
            if result.tag in tags:
                assert result.status == NO_MATCH and result.list_sizes.count(128) >= 4
    return vectors, check


# pairing and framing

def errors():
    rng = random.Random(3)
    vectors = VectorFile("errors", "pairing by tag and framing: older, newer, short and long packets, null keep lanes",
                         first_tag=0x00FFF6)
    vectors.configure({0: "ab+c", 1: "^x", 2: "[0-9]+$"})

    def text():
        return bytes(rng.choice(b"abcx0123") for _ in range(rng.randint(8, 40)))

    def stray(user, data):
        vectors.comment(f"stray packet, tuser {user:04x}")
        vectors.packet(make_packet(data, user))

    vectors.window(0, b"xxabbbcxx")
    tag = vectors.tag
    stray((tag - 1) & 0xFFFF, b"old packet")
    vectors.window(0, b"zzabczz", note="after an older packet, which is dropped")
    tag = vectors.tag
    stray((tag - 5) & 0xFFFF, b"older")
    stray((tag + 0x8000) & 0xFFFF, b"d = 32768 reads as older")
    vectors.window(2, b"abc123", note="after two older packets")
    vectors.window(0, b"abbc", packet=False, note="its packet never comes: aborted by the next one")
    vectors.window(0, b"xabcx", note="pairs after the abort")
    vectors.window(0, b"abc", packet=False, note="aborted")
    vectors.window(1, b"xy", packet=False, note="aborted by the same packet")
    vectors.window(0, b"", note="length 0 expects no packet")
    vectors.window(2, b"99", note="newer packet for this one aborted the two before")
    vectors.comment("tags cross 16-bit wrap around here")
    vectors.window(0, b"abc" * 4)
    vectors.window(0, b"aabbcc", length=7, note="short packet: framing error")
    vectors.window(0, b"aabbcc", length=5, note="long packet by one byte: framing error")
    vectors.window(0, b"x" * 20 + b"abc", length=15, note="long packet by a whole beat: framing error")
    vectors.window(1, b"xaaaaaaaaaaaaaaaaa", length=20, note="short packet on an anchored rule that ends early")
    vectors.window(1, b"qqqqqqqqqqqqqqqq", note="ends at the first byte, rest drained")
    vectors.window(1, b"x" * 30, length=29, note="match on the first byte, long packet: framing error")
    vectors.window(0, b"abc", packet=False, note="aborted")
    stray((vectors.tag - 2) & 0xFFFF, b"too late")
    vectors.window(0, b"zabbbbbbbbbc", note="after an older one that arrived late")

    vectors.comment("null keep lanes")
    for keeps in ([0x0F, 0xF0, 0x01, 0x00, 0x80, 0xFF, 0xFF],
                  [0x00, 0x00, 0xFF, 0x55, 0xAA, 0xFF, 0xFF],
                  [0x81, 0x42, 0x24, 0x18, 0xFF, 0xFF, 0xFF]):
        vectors.window(0, b"xxab" + b"b" * 8 + b"cxy", keeps=iter(keeps + [0xFF] * 8))
    data = b"abbbbbbc"
    vectors.window(0, data, note="full beat followed by a last beat with no lanes", packet=False)
    vectors.packet(Packet([Beat(int.from_bytes(data, "little"), 0xFF, False, (vectors.tag - 1) & 0xFFFF),
                           Beat(0, 0x00, True, (vectors.tag - 1) & 0xFFFF)]))
    vectors.window(2, b"0123", note="a packet of one beat with lanes 0 and 7 only", packet=False)
    vectors.packet(Packet([Beat(0x31 << 56 | 0x30, 0x81, False, (vectors.tag - 1) & 0xFFFF),
                           Beat(0x3332, 0x03, True, (vectors.tag - 1) & 0xFFFF)]))
    for _ in range(8):
        vectors.window(rng.randrange(3), text(), keeps=keep_pattern(rng, True))

    vectors.comment("second configuration: a window that ends at the list limit with live pairs in the table, then")
    vectors.comment("windows whose seed lists hold the same pairs")
    vectors.configure({0: "live keeper ahead of a live tree"}, image=keeper_image())
    flushed = [vectors.window(0, b"a" * 8, note="130 threads in the list of leaves, list limit"),
               vectors.window(0, b"mm", note="the keeper of vector 0 leads to the match"),
               vectors.window(0, b"a" * 8, note="list limit again"),
               vectors.window(0, b"aaamm", note="the keeper and the tree's pairs once more")]

    def check(results):
        by_tag = {result.tag: result for result in results}
        assert [by_tag[tag].status for tag in flushed] == [LIST_LIMITED, MATCHED, LIST_LIMITED, MATCHED]
    return vectors, check


def keeper_image():
    # The seed list starts with a live keeper of vector 0 that steps to itself and to a plain thread that saves
    # slot 4 on "m" and leads to the match, and continues with the four vectors of a live tree whose leaves hold
    # 128 threads. The keeper and its partner make the list of leaves 130 threads long.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for node in range(31, 63):
        words[node] = Instruction(ANY, 0, 0, node, node, True, live=True).encode()
    keeper, on_m, match = 63, 64, 65
    words[keeper] = Instruction(ANY, 0, 0, keeper, on_m, True, live=True).encode()
    words[on_m] = Instruction(RANGE, ord("m"), ord("m"), match, slot=4, save=True).encode()
    words[match] = Instruction(MATCH).encode()
    entries = [ClosureEntry(keeper)] + [ClosureEntry(0, 1 << slot, slot == 3) for slot in range(4)]
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {0: RuleEntry(96, True)}, 66, len(entries))


# configuration between windows

def config():
    rng = random.Random(4)
    vectors = VectorFile("config", "configuration descriptors between candidates: programs and rules rewritten")
    vectors.configure({0: "cat|dog", 1: "^[0-9]+"})
    vectors.window(0, b"hotdog")
    vectors.window(1, b"123abc")
    image = vectors.configure({0: "cow|pig", 1: "^[0-9]+", 2: "c.t"})
    vectors.window(0, b"hotdog", note="old pattern gone")
    vectors.window(0, b"a pig")
    vectors.window(2, b"the cut")

    vectors.comment("one instruction rewritten: the range of the first letter of 'cow'")
    words = list(image.words)
    for address in range(96):
        item = Instruction.decode(words[address])
        if item.opcode == RANGE and item.lo == ord("c") and item.hi == ord("c") and item.save:
            words[address] = replace(item, lo=ord("b"), hi=ord("c")).encode()
            vectors.descriptor(program_descriptor(address, words[address]))
            break
    vectors.patterns[0] = "[bc]ow|pig"
    vectors.window(0, b"a bow")

    vectors.comment("rule 1 made invalid, then valid and anchored-off")
    vectors.descriptor(rule_descriptor(1, RuleEntry(image.rules[1].entry, True, False)))
    vectors.window(1, b"42", note="bad rule")
    vectors.descriptor(rule_descriptor(1, RuleEntry(image.rules[1].entry, False, True)))
    vectors.patterns[1] = "[0-9]+"
    vectors.window(1, b"x42", note="unanchored now")
    vectors.comment("reserved descriptors are accepted and ignored")
    vectors.descriptor(3 << 94 | 0x123456789)
    vectors.descriptor(3 << 94)
    vectors.window(2, b"cat")
    vectors.comment("rule 2 points at rule 0's entry")
    vectors.descriptor(rule_descriptor(2, image.rules[0]))
    vectors.patterns[2] = vectors.patterns[0]
    vectors.window(2, b"big pig")

    image = vectors.configure({index: text for index, text in enumerate(
        ["a", "b+", "c*d", "(e|f)g", "^h", "i$", "[j-l]m", "n.o", "p?q", "(r)(s)", "t{2}", "u{1,2}v",
         "w+?x", "y|z", "\\d", "[^a-y]"])})
    vectors.window(15, b"abcz")
    for index in range(16):
        vectors.window(index, bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz0") for _ in range(12)))
    vectors.configure({0: "(x+)(y+)"})
    vectors.window(0, b"axxyyb")
    vectors.window(5, b"iii", note="rule 5 written invalid by the last configuration")

    vectors.comment("saves and backreferences, run again by config_kept after a reset that keeps the program")
    vectors.configure(KEPT_RULES)
    for rule, data in KEPT_TEXTS:
        vectors.window(rule, data, offset=5)
    return vectors, None


# the program map of the capture reads in IF

def map_bit(word):
    # set when a thread at the address can need its vector, as the map is decoded from the written word
    item = Instruction.decode(word)
    return item.opcode in (RANGE, NRANGE, ANY, BACKREF) and (
        item.save or item.opcode == BACKREF or item.target0 >= EPSILON_BASE
        or (item.fork and item.target1 >= EPSILON_BASE))


def map_image(depth, second, by_closure):
    # Restart entries 0 and 1 feed two chains of plain steps, and entries 2 and 3 threads that die on the next
    # byte, so every step makes four copies and each chain keeps its vectors in one bank. Every other level from
    # depth - 1 down has a map bit but no save, so a list word holds two threads without the bit ahead of two with
    # it, one of each chain.
    words = [Instruction(FAIL).encode()] * 128
    match = second + depth + 2
    dying = (second + depth, second + depth + 1)
    entries = [ClosureEntry(target, 1 | 1 << (4 + index), index == 3)
               for index, target in enumerate((0, second) + dying)]
    nothing = 96 + len(entries)
    if not by_closure:
        entries.append(ClosureEntry(0, last=True, valid=False))
    for chain, base in enumerate((0, second)):
        for level in range(1, depth + 1):
            address = base + level - 1
            if level == depth:
                letter = ord("z") if chain == 0 else ord("y")
                words[address] = Instruction(RANGE, letter, letter, match).encode()
            elif (depth - level) % 2 == 0:
                words[address] = Instruction(ANY, 0, 0, address + 1).encode()
            elif by_closure:
                words[address] = Instruction(ANY, 0, 0, 96 + len(entries)).encode()
                entries.append(ClosureEntry(address + 1, last=True))
            else:
                words[address] = Instruction(ANY, 0, 0, address + 1, nothing, True).encode()
    for address in dying:
        words[address] = Instruction(RANGE, ord("#"), ord("#"), match).encode()
    words[match] = Instruction(MATCH).encode()
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {0: RuleEntry(96, False)}, match + 1, len(entries))


def step_lists(program, rule, data, offset):
    lists = []

    class Recording(Window):
        def step(self, current, byte, position):
            lists.append(list(current.threads))
            return super().step(current, byte, position)

    Recording(program, rule.entry, rule.anchored, data, offset).run()
    return lists


def map_timed():
    rng = random.Random(9)
    vectors = VectorFile("map_timed", "timed windows whose list words hold two threads without a map bit ahead of "
                                      "two with one")
    shapes = [
        ("two chains of 40 levels, map bits from a fork into an entry that adds nothing",
         map_image(40, 40, False), (300, 260)),
        ("two chains of 25 levels, map bits from a target in the epsilon region",
         map_image(25, 26, True), (280, 240)),
    ]
    offset = 0
    for note, image, lengths in shapes:
        vectors.configure({0: note}, image=image)
        for length in lengths:
            data = bytes(rng.choice(b"abcdefgh") for _ in range(length)) + b"z"
            vectors.window(0, data, offset=offset, note=f"{length} letters, then 'z'")
            offset += 1000

    def check(results):
        maps = [[map_bit(word) for word in image.words[:EPSILON_BASE]] for _, image, _ in shapes]
        assert not any(first and second for first, second in zip(*maps))
        windows = iter(zip(results, vectors.windows))
        for (_, image, lengths), bits in zip(shapes, maps):
            for _ in lengths:
                result, (_, data, offset) = next(windows)
                assert result.status == MATCHED and result.slots[4] != UNSET and result.slots[5] == UNSET
                assert len(result.list_sizes) == len(data) + 1
                lists = step_lists(Program(image.words), image.rules[0], data, offset)
                full = max(len(threads) for threads in lists)
                paired = 0
                for threads in lists:
                    if len(threads) < full:
                        continue
                    for word in range(0, full - 3, 4):
                        group = threads[word:word + 4]
                        pattern = [bits[address] for address, _ in group]
                        assert pattern in ([False] * 4, [False, False, True, True]), pattern
                        if pattern[3]:
                            assert all(group[lane][1].slots[4 + lane % 2] != UNSET for lane in range(4))
                            assert group[0][1] is not group[2][1] and group[1][1] is not group[3][1]
                            paired += 1
                assert paired > 8 * len(data), (paired, len(data))
    return vectors, check


# capture bank pressure

def banks():
    rng = random.Random(5)
    vectors = VectorFile("banks", "many saves per byte on several threads")
    vectors.configure({
        0: "((a)|(b)|(c)|(d))+",
        1: "((.)(.))+z",
    })
    for _ in range(3):
        vectors.window(0, bytes(rng.choice(b"abcd") for _ in range(rng.randint(24, 64))))
    vectors.window(1, bytes(rng.choice(b"abcd") for _ in range(60)) + b"z")
    vectors.window(1, bytes(rng.choice(b"abcd") for _ in range(50)))

    vectors.comment("second configuration")
    vectors.configure({
        0: "((a)|(b)|(c)|(d))+e",
        2: "([ab])+?([cd])+",
    })
    vectors.window(2, bytes(rng.choice(b"abcd") for _ in range(48)))
    for _ in range(3):
        vectors.window(0, bytes(rng.choice(b"abcd") for _ in range(rng.randint(40, 80))) + b"e")

    vectors.comment("third configuration")
    vectors.configure({
        0: "(?:(a)|(b)|(c))*(d)",
        1: "(a|b)(c|d)(a|b)(c|d)",
    })
    vectors.window(0, bytes(rng.choice(b"abc") for _ in range(60)) + b"d")
    for _ in range(2):
        vectors.window(1, bytes(rng.choice(b"abcd") for _ in range(48)))

    vectors.comment("fourth configuration: 127 threads that all save on every byte, so each step holds 254 vectors")
    vectors.comment("at its end and every bank runs down to two, one and no free entries")
    image = exhausting_image()
    vectors.configure({0: "31 saving live steps, four threads each, and a plain pair"}, image=image)
    tags = []
    for length in (40, 63, 90, 127, 52, 75, 110, 44):
        text = bytes(rng.choice(b"abcdefgh") for _ in range(length))
        tags.append(vectors.window(0, text + b"z", note=f"{length} bytes, then 'z'"))
    for length in range(33, 65, 2):
        text = bytes(rng.choice(b"abcdefgh") for _ in range(length))
        tags.append(vectors.window(0, text + b"y", note=f"{length} bytes, then 'y'"))
    tags.append(vectors.window(0, bytes(rng.choice(b"abcdefgh") for _ in range(80)), note="80 bytes, no match"))
    vectors.exhausting.update(tags)
    program = Program(image.words)

    def check(results):
        low = 0
        for result, (_, data, offset) in zip(results[-len(tags):], vectors.windows[-len(tags):]):
            assert result.tag in tags and result.status not in (UNVERIFIED, LIST_LIMITED)
            counts = vector_counts(program, image.rules[0], data)
            assert max(counts) == EXHAUSTED_VECTORS
            low += counts.count(EXHAUSTED_VECTORS)
        assert low >= 690, low
        assert [r.status for r in results[-2:]] == [MATCHED, NO_MATCH]
    return vectors, check


def exhausting_image(fan=4, chain=31):
    # Four restart entries, each with a slot of its own, feed a chain of 31 live instructions that save slot 2,
    # and a fifth feeds a plain pair. The list holds 127 threads from the 31st byte on, all with different slots,
    # and every survivor makes a copy, so a copy written over a busy vector changes some thread's slots.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(chain):
        words[node] = Instruction(ANY, 0, 0, node + 1, slot=2, save=True, live=True).encode()
    close, first, second, match = chain, 40, 41, 42
    words[close] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    words[first] = Instruction(ANY, 0, 0, second, slot=3, save=True).encode()
    words[second] = Instruction(RANGE, ord("y"), ord("y"), match).encode()
    words[match] = Instruction(MATCH).encode()
    entries = [ClosureEntry(0, 1 | 1 << (4 + index)) for index in range(fan)]
    entries.append(ClosureEntry(first, 1 | 1 << 8, True))
    for index, entry in enumerate(entries):
        words[96 + index] = entry.encode()
    return Image(words, {0: RuleEntry(96, False)}, 43, len(entries))


def vector_counts(program, rule, data):
    # vectors in use at the end of each step, both lists and the recorded match, as the capture unit counts them
    counts = []

    class Counting(Window):
        def step(self, current, byte, position):
            following = super().step(current, byte, position)
            counts.append(count_vectors(current, following, self.match))
            slots = [vector.slots for _, vector in following.threads]
            assert len(set(slots)) == len(slots)
            return following

    Counting(program, rule.entry, rule.anchored, data, 0).run()
    return counts


# survivor queue overflow

def fork():
    vectors = VectorFile("fork", "instructions 0-47 fork on 'a' to 2i and 2i+1, 48-95 fail: lists of 1 to 96 threads")
    words = [0] * 128
    for address in range(48):
        words[address] = Instruction(RANGE, ord("a"), ord("a"), 2 * address, 2 * address + 1, True).encode()
    for address in range(48, 96):
        words[address] = Instruction(FAIL).encode()
    words[96] = ClosureEntry(0, 1, True).encode()
    image = Image(words, {0: RuleEntry(0, True), 1: RuleEntry(0, False), 2: RuleEntry(96, False)}, 96, 1)
    vectors.comment("hand-written image: rule 0 anchored at 0, rule 1 unanchored at 0, rule 2 at a closure saving slot 0")
    vectors.configure({0: "fork tree, anchored", 1: "fork tree", 2: "fork tree with a save"}, image=image)
    vectors.window(0, b"a" * 16, note="16 bytes of 'a'")
    vectors.window(1, b"a" * 12 + b"b" + b"a" * 12, note="restart joins after the 'b'")
    vectors.window(2, b"a" * 16, note="every thread shares one saved vector")
    vectors.window(0, b"a" * 7 + b"x", note="ends early on the 'x'")

    vectors.comment("second configuration: a tree of live instructions with 4 vectors at the root and 32 leaves, so")
    vectors.comment("the live-pair table fills to 128 pairs and every pair meets a duplicate")
    vectors.configure({0: "live tree", 1: "live duplicate before a plain thread"}, image=live_tree_image(False))
    vectors.window(0, b"a" * 6, note="lists of 4 to 128 threads, then one of 128 pairs and 128 duplicates")
    vectors.window(1, b"aaay", note="the first thread after a dropped duplicate leads to the match")
    vectors.window(1, b"aaaz", note="the second thread after a dropped duplicate leads to the match")
    vectors.comment("third configuration: leaf 62 forks to a plain address instead of its duplicate")
    vectors.configure({0: "live tree, one more thread"}, image=live_tree_image(True))
    vectors.window(0, b"a" * 6, note="129 threads in the second list of leaves, list limit")
    vectors.comment("fourth configuration: 64 live and 64 plain threads, the plain ones met again in later words")
    vectors.configure({0: "mixed trees"}, image=mixed_tree_image())
    vectors.window(0, b"q" + b"a" * 7, note="lists of exactly 128 threads from the sixth on")
    return vectors, None


def mixed_tree_image():
    # A live tree of 16 leaves holds the 4 vectors that "q" makes, and a plain tree of 32 leaves that the restart
    # feeds at every position fills the other addresses. Every plain leaf also forks to plain leaf 31, and the
    # restart names four plain leaves, so each list of 128 threads holds one more only if the address bitmap
    # misses one of these duplicates.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(15):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for node in range(15, 31):
        words[node] = Instruction(ANY, 0, 0, node, node - 1 if node % 4 == 0 else node, True, live=True).encode()
    plain = 31
    for node in range(31):
        words[plain + node] = Instruction(ANY, 0, 0, plain + 2 * node + 1, plain + 2 * node + 2, True).encode()
    leaf = plain + 31
    for node in range(31, 63):
        pair = (plain + node, leaf) if node % 2 else (leaf, plain + node)
        words[plain + node] = Instruction(ANY, 0, 0, *pair, True).encode()
    seed = 94
    words[seed] = Instruction(RANGE, ord("q"), ord("q"), 96).encode()
    for slot in range(4):
        words[96 + slot] = ClosureEntry(0, 1 << slot, slot == 3).encode()
    restart = [ClosureEntry(leaf + index) for index in range(4)] + [ClosureEntry(seed), ClosureEntry(plain, 0, True)]
    for index, entry in enumerate(restart):
        words[100 + index] = entry.encode()
    return Image(words, {0: RuleEntry(100, False)}, 95, 10)


def live_tree_image(extra):
    # Internal node i forks to 2i + 1 and 2i + 2. Leaf i (31 to 62) forks to itself twice, or for every fourth
    # leaf to itself and to leaf i - 1, whose pair the previous leaf made with another lookup in between. Every
    # node is live and none saves, so each list of leaves holds 128 live pairs in the same order, each met once
    # more by a duplicate that only the live-pair table drops.
    words = [Instruction(FAIL).encode()] * 128
    for node in range(31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for node in range(31, 63):
        words[node] = Instruction(ANY, 0, 0, node, node - 1 if node % 4 == 0 else node, True, live=True).encode()
    plain = 63
    if extra:
        words[62] = Instruction(ANY, 0, 0, 62, plain, True, live=True).encode()
    words[plain] = Instruction(ANY, 0, 0, plain).encode()
    for slot in range(4):
        words[96 + slot] = ClosureEntry(0, 1 << slot, slot == 3).encode()
    rules = {0: RuleEntry(96, True)}

    # Rule 1 saves slot 0 and splits into first and second, which both reach the live loop with the same vector.
    # The copy from second is the duplicate, and the plain threads on_y and on_z of its closure follow it.
    save, split, first, second, loop, on_y, on_z, match = range(64, 72)
    words[save] = Instruction(ANY, 0, 0, split, slot=0, save=True).encode()
    words[split] = Instruction(ANY, 0, 0, first, second, True).encode()
    words[first] = Instruction(ANY, 0, 0, loop, live=True).encode()
    words[second] = Instruction(ANY, 0, 0, loop, 100, True, live=True).encode()
    words[loop] = Instruction(ANY, 0, 0, loop, live=True).encode()
    words[on_y] = Instruction(RANGE, ord("y"), ord("y"), match).encode()
    words[on_z] = Instruction(RANGE, ord("z"), ord("z"), match).encode()
    words[match] = Instruction(MATCH).encode()
    words[100] = ClosureEntry(on_y).encode()
    words[101] = ClosureEntry(on_z, 0, True).encode()
    if not extra:
        rules[1] = RuleEntry(save, True)
    return Image(words, rules, 72, 6)


# early ends

def early():
    rng = random.Random(7)
    vectors = VectorFile("early", "windows that end long before their last byte, for the throughput bound")
    vectors.configure({
        0: "^GET /[a-z]+",
        1: "^[0-9]+x",
        2: "ab",
        3: "(?:xy)+z",
        4: "needle",
    })

    def filler(count):
        return bytes(rng.choice(b"abcdefghij0123456789 ") for _ in range(count))

    vectors.window(0, b"PUT /" + filler(300), note="anchored, ends at the first byte")
    vectors.window(0, b"GET /index " + filler(500), note="anchored, match, ends after the word")
    vectors.window(1, b"12345y" + filler(250), note="anchored, ends at the y")
    vectors.window(2, b"xxab" + filler(400).replace(b"a", b"c"), note="match at 2, then the list empties")
    vectors.window(3, b"xyxyz" + filler(600), note="match at 0 to 5, then the list empties")
    vectors.window(4, filler(60), note="no match, runs to the end")
    vectors.window(0, b"G", note="anchored, one byte")
    vectors.window(1, b"7" * 40 + b"x" + filler(700), note="anchored, match after 41 bytes")
    vectors.window(2, b"ab" * 3 + filler(200), note="match at 0, the restart stops")
    vectors.window(4, b"a needle " + filler(300).replace(b"e", b"f"), note="match, then the list empties")
    return vectors, None


# the list limit against the replay limits

LIMIT_TRIGGERS = ("rule 0 holds 127 threads from the fifth byte on. 'J' adds one thread, 'L' two, 'N' meets a",
                  "second empty backreference, 'M' does both, and 'H' adds a thread that compares byte 0 on the next",
                  "step, beyond the history from byte 129 on. Rule 2 seeds the same threads on 'K' behind its",
                  "restart, and rule 1 matches on 'Z'.")


def limit_image(ahead=0):
    # Rule 0's anchored seed holds 127 threads from the fifth byte on, a live tree whose 29 leaves hold 4 vectors
    # each and plain watchers. On "J" one plain loop joins, and on "L" or "M" two, which makes 129. On "M" or "N"
    # an entry sets group 2 empty on the way to a BACKREF whose empty closure holds a second one. On "H" a BACKREF
    # of group 1 joins, with the group at bytes 0 to 1, and compares byte 0 on the next step, 129 bytes back or more
    # from byte 129 on. A "Z" saves slot 0 on the way to the match. Rule 2 holds only its unanchored restart until
    # a "K" seeds the same threads but the filler, so the restart's thread is the 129th. Rule 1 matches on "Z".
    # The seeds put the first ahead of the tree's four roots before the watchers, whose threads then follow the
    # leaves of those roots in every list.
    words, closure, finish = small_program()
    for node in range(15):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    for node in range(15, 31):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, node < 28, live=True).encode()
    for leaf in range(31, 62):
        words[leaf] = Instruction(ANY, 0, 0, leaf, live=True).encode()
    on_z, on_z_save, match, watch, on_l, loop_a, loop_b = range(63, 70)
    empty_watch, on_n, first_backref, second_backref = range(70, 74)
    group_start, group_watch, on_h, backref = range(74, 78)
    filler, one_watch, on_j, seed_trigger, loop_c = range(78, 83)

    words[match] = Instruction(MATCH).encode()
    words[on_z] = Instruction(ANY, 0, 0, on_z, on_z_save, True).encode()
    words[on_z_save] = Instruction(RANGE, ord("Z"), ord("Z"), match, slot=0, save=True).encode()
    words[watch] = Instruction(ANY, 0, 0, watch, on_l, True).encode()
    words[loop_a] = Instruction(ANY, 0, 0, loop_a).encode()
    words[loop_b] = Instruction(ANY, 0, 0, loop_b).encode()
    words[on_l] = Instruction(RANGE, ord("L"), ord("M"), closure(ClosureEntry(loop_a), ClosureEntry(loop_b))).encode()
    words[one_watch] = Instruction(ANY, 0, 0, one_watch, on_j, True).encode()
    words[on_j] = Instruction(RANGE, ord("J"), ord("J"), loop_c).encode()
    words[loop_c] = Instruction(ANY, 0, 0, loop_c).encode()

    words[second_backref] = Instruction(BACKREF, 2, 0, match).encode()
    second = closure(ClosureEntry(second_backref, backref=True, group=2, empty=match))
    words[first_backref] = Instruction(BACKREF, 2, 0, second).encode()
    words[empty_watch] = Instruction(ANY, 0, 0, empty_watch, on_n, True).encode()
    words[on_n] = Instruction(RANGE, ord("M"), ord("N"), closure(
        ClosureEntry(first_backref, 1 << 4 | 1 << 5 | 1 << 15, backref=True, group=2, empty=second))).encode()

    words[backref] = Instruction(BACKREF, 1, 0, match).encode()
    words[group_watch] = Instruction(ANY, 0, 0, group_watch, on_h, True).encode()
    words[on_h] = Instruction(RANGE, ord("H"), ord("H"), closure(
        ClosureEntry(backref, 1 << 15, backref=True, group=1, empty=match))).encode()
    words[group_start] = Instruction(ANY, 0, 0, closure(ClosureEntry(group_watch, 1 << 3))).encode()

    words[filler] = Instruction(ANY, 0, 0, filler).encode()
    roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]
    seed = closure(ClosureEntry(filler), *roots[:ahead], ClosureEntry(on_z), ClosureEntry(watch),
                   ClosureEntry(empty_watch), ClosureEntry(group_start, 1 << 2), ClosureEntry(one_watch),
                   *roots[ahead:])
    words[seed_trigger] = Instruction(RANGE, ord("K"), ord("K"), seed + 1).encode()
    rules = {0: RuleEntry(seed, True), 1: RuleEntry(on_z_save, False), 2: RuleEntry(seed_trigger, False)}
    return finish(rules, 83)


def lag_image(tail):
    # Rule 0's anchored seed holds an empty watcher, two plain loops, a live tree that takes 4 vectors to 30 leaves,
    # the "L" watcher and tail live threads, 126 + tail threads from the fifth byte on. Each leaf and tail thread
    # steps to itself twice and the live-pair table drops the second, so the DP takes two survivors for each thread
    # it keeps and lags the lanes by its queue. The watcher's first successor meets a second empty backreference on
    # "N", and it is the first thread of every list. On "L" two plain loops join behind the watcher, ahead of the
    # tail, so step k's list limit stays in the queue while the lanes run step k + 1 on the first words of its list.
    words, closure, finish = small_program()
    for node in range(30):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, node != 14, live=True).encode()
    for leaf in range(31, 61):
        words[leaf] = Instruction(ANY, 0, 0, leaf, leaf, True, live=True).encode()
    match, empty_watch, on_n, first_backref, second_backref, watch, on_l, loop_a, loop_b = range(61, 70)
    fillers = (70, 71)
    tails = range(72, 72 + tail)

    words[match] = Instruction(MATCH).encode()
    words[second_backref] = Instruction(BACKREF, 2, 0, match).encode()
    second = closure(ClosureEntry(second_backref, backref=True, group=2, empty=match))
    words[first_backref] = Instruction(BACKREF, 2, 0, second).encode()
    words[empty_watch] = Instruction(ANY, 0, 0, on_n, empty_watch, True).encode()
    words[on_n] = Instruction(RANGE, ord("N"), ord("N"), closure(
        ClosureEntry(first_backref, 1 << 4 | 1 << 5 | 1 << 15, backref=True, group=2, empty=second))).encode()
    words[watch] = Instruction(ANY, 0, 0, watch, on_l, True).encode()
    words[on_l] = Instruction(RANGE, ord("L"), ord("L"), closure(ClosureEntry(loop_a), ClosureEntry(loop_b))).encode()
    for loop in (loop_a, loop_b, *fillers):
        words[loop] = Instruction(ANY, 0, 0, loop).encode()
    for address in tails:
        words[address] = Instruction(ANY, 0, 0, address, address, True, live=True).encode()

    roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]
    seed = closure(ClosureEntry(empty_watch), *[ClosureEntry(loop) for loop in fillers], *roots, ClosureEntry(watch),
                   *[ClosureEntry(address) for address in tails])
    return finish({0: RuleEntry(seed, True)}, 72 + tail)


HELD_CYCLES = 2000
CUT_CYCLES = 3000


def list_limit():
    vectors = VectorFile("list_limit", "the list limit and the replay limits, alone, in one step and in turn")
    for line in LIMIT_TRIGGERS:
        vectors.comment(line)
    vectors.configure({0: "127 threads", 1: "Z", 2: "restart, then 127 threads on K"}, image=limit_image())
    cases = []

    def window(rule, data, status, note, offset=0, either=False):
        cases.append((vectors.window(rule, data, offset=offset, note=note), status, either))

    fill = b"a"
    vectors.comment("the list limit alone, and the windows after it")
    window(0, fill * 8 + b"L" + fill * 7, LIST_LIMITED, "L at 8, 129 threads at step 8")
    window(0, fill * 8 + b"Zaa", MATCHED, "Z at 8, match")
    window(0, b"aL" + fill * 8, LIST_LIMITED, "L at 1, the list reaches 129 as the tree fills at step 4", offset=300)
    window(1, b"abZc", MATCHED, "match after a list-limit window")
    window(2, b"aaK" + fill * 8 + b"L" + fill * 4, LIST_LIMITED, "L at 11, the restart's thread is the 129th")
    window(2, b"aaK" + fill * 10, NO_MATCH, "127 threads to the end")
    window(0, fill * 8 + b"ZaaL", MATCHED, "the match cuts the list to three, and L adds two")
    window(0, fill * 8 + b"J" + fill * 4, NO_MATCH, "J at 8, 128 threads and no limit")

    vectors.comment("the replay limits alone")
    window(0, fill * 8 + b"N" + fill * 4, UNVERIFIED, "N at 8, a second empty backreference in a full list")
    window(0, fill * 12, NO_MATCH, "no limit after an unverified window")
    window(0, fill * 128 + b"Ha" + fill, UNVERIFIED, "H at 128, byte 0 lies 129 bytes back at step 129")
    window(0, fill * 127 + b"Ha" + fill, MATCHED, "H at 127, byte 0 lies 128 bytes back and equals byte 128",
           offset=40000)
    decided = cases[-1][0]

    vectors.comment("both in one step, either 8'h02 or 8'h07")
    window(0, fill * 8 + b"M" + fill * 4, LIST_LIMITED, "M at 8, two threads join and a second empty backreference",
           either=True)
    window(0, fill * 8 + b"Zaa", MATCHED, "match after a window of either status")
    window(0, fill * 128 + b"HL" + fill * 3, LIST_LIMITED, "H at 128 and L at 129, history and list at step 129",
           either=True)
    window(0, fill * 128 + b"HM" + fill, LIST_LIMITED, "H at 128 and M at 129, all three at step 129", either=True)
    window(2, b"aaK" + fill * 8 + b"M" + fill, LIST_LIMITED, "M at 11, the restart's thread is the 129th",
           either=True)

    vectors.comment("a limit met at the last byte, and one that only a step after the last byte would meet")
    window(0, fill * 8 + b"L", LIST_LIMITED, "L on the last byte")
    window(1, b"Z", MATCHED, "one byte, match")
    window(0, fill * 8 + b"M", LIST_LIMITED, "M on the last byte", either=True)
    window(0, fill * 8 + b"N", UNVERIFIED, "N on the last byte")
    window(0, fill * 128 + b"H", NO_MATCH, "H at 128 on the last byte, its compare would come after the window")

    vectors.comment("limits in turn, the first step that meets one decides")
    window(0, fill * 8 + b"NL" + fill * 3, UNVERIFIED, "N at 8, L at 9")
    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9")
    window(0, fill * 128 + b"HaL" + fill, UNVERIFIED, "H at 128, history at 129, L at 130")
    window(0, fill * 120 + b"L" + fill * 7 + b"Ha", LIST_LIMITED, "L at 120, history at 130")
    window(0, fill * 120 + b"J" + fill * 7 + b"Ha", LIST_LIMITED,
           "J at 120 and H at 128, 129 threads at step 128, history at 129")
    window(0, fill * 8 + b"J" + fill * 11 + b"Ha" + fill, LIST_LIMITED,
           "J at 8 and H at 20, 129 threads at step 20, a compare that passes at 21")
    window(0, fill * 8 + b"J" + fill * 11 + b"HN", LIST_LIMITED, "J at 8 and H at 20, 129 threads at step 20, N at 21")
    window(0, fill * 8 + b"JN" + fill * 3, UNVERIFIED, "J at 8, N at 9 with 128 threads")

    vectors.comment("the list limit met at the end of a step, a replay limit in the next by one of its first threads")
    window(2, b"aaK" + fill * 8 + b"LN" + fill, LIST_LIMITED,
           "L at 11, the restart's thread is the 129th, N at 12 for the 8th thread")
    window(2, b"aaK" + fill * 8 + b"JN" + fill, UNVERIFIED, "J at 11, 128 threads, N at 12 for the 6th thread")
    window(2, b"aaK" + fill * 8 + b"J" + fill * 119 + b"Ha" + fill, LIST_LIMITED,
           "J at 11 and H at 131, the restart's thread is the 129th, history at 132 for the 9th thread")
    window(2, b"aaK" + fill * 128 + b"Ha" + fill, UNVERIFIED,
           "H at 131, 128 threads, history at 132 for the 9th thread")

    vectors.comment("second configuration: the same, two roots ahead of the watchers, whose threads follow 58 leaves")
    vectors.configure({0: "127 threads, two roots ahead", 1: "Z", 2: "restart, then the same on K"},
                      image=limit_image(2))
    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9 for the 67th thread")
    window(0, fill * 8 + b"JN" + fill * 3, UNVERIFIED, "J at 8, 128 threads, N at 9 for the 65th thread")
    window(0, fill * 8 + b"J" + fill * 119 + b"Ha" + fill, LIST_LIMITED,
           "J at 8 and H at 128, 129 threads at step 128, history at 129 for the 68th thread")

    vectors.comment("third configuration: the same, four roots ahead of the watchers, whose threads follow 116 leaves")
    vectors.configure({0: "127 threads, four roots ahead", 1: "Z", 2: "restart, then the same on K"},
                      image=limit_image(4))
    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9 for the 125th thread")

    vectors.comment("fourth configuration: leaves and a tail that step to themselves twice, so the DP lags the lanes")
    vectors.comment("and the first threads of list k + 1 are run while step k's list limit waits in its queue")
    vectors.configure({0: "127 threads, the DP behind"}, image=lag_image(1))
    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED,
           "L at 8, N at 9 for the 1st thread a cycle before the DP takes the 129th thread of step 8")
    window(0, fill * 9 + b"N" + fill * 3, UNVERIFIED, "N at 9 for the 1st thread, 127 threads at step 8")

    vectors.comment("fifth configuration: the same with two tail threads")
    vectors.configure({0: "128 threads, the DP behind"}, image=lag_image(2))
    window(0, fill * 8 + b"LN" + fill * 3, LIST_LIMITED,
           "L at 8, N at 9 for the 1st thread in the cycle that the DP takes the 129th thread of step 8")

    def check(results):
        by_tag = {result.tag: result for result in results}
        for tag, status, either in cases:
            result = by_tag[tag]
            assert (result.status, result.either) == (status, either), (tag, result.status, result.either)
            if status != MATCHED:
                assert result.slots == (UNSET,) * 16
        full = [result for result in results if result.list_sizes.count(127) >= 4]
        assert len(full) > len(results) // 2
        assert by_tag[decided].slots[2:4] == (40000, 40001) and by_tag[decided].slots[15] == 40128
    return vectors, check


def list_limit_held():
    vectors = VectorFile("list_limit_held", "list-limit results held by res_ready and lost to rst_core_n")
    for line in LIMIT_TRIGGERS:
        vectors.comment(line)
    vectors.configure({0: "127 threads", 1: "Z", 2: "restart, then 127 threads on K"}, image=limit_image())
    fill = b"a"

    vectors.comment(f"an H line holds res_ready low for {HELD_CYCLES} cycles once the results ahead of its tag")
    vectors.comment("have left")
    vectors.window(1, b"abZc")
    held = vectors.window(0, fill * 8 + b"L" + fill * 23, note="list limit at 8, held while later results queue")
    vectors.hold_results(held, HELD_CYCLES)
    for rule, data in ((1, b"Zq"), (0, fill * 6), (1, b"xxZ"), (0, fill * 8 + b"M"), (1, b"Z"), (0, fill * 8 + b"L")):
        vectors.window(rule, data)
    first = vectors.window(1, b"qZ", note="a match held with list-limit results behind it")
    vectors.hold_results(first, HELD_CYCLES)
    for rule, data in ((0, fill * 8 + b"L"), (0, fill * 9 + b"L"), (2, b"aaK" + fill * 8 + b"L"), (0, fill * 8 + b"N")):
        vectors.window(rule, data)

    vectors.comment("a C line holds res_ready in the same way, stops the payload after some beats of the tag's")
    vectors.comment(f"packet, and pulses rst_core_n {CUT_CYCLES} cycles later. The window, its result and the queued")
    vectors.comment("candidates are lost.")
    cuts = [vectors.window(0, fill * 8 + b"L" + fill * 55, note="list limit at 8, rst_core_n with five beats to drain")]
    vectors.core_reset(cuts[-1], 3, CUT_CYCLES)
    later = ((1, b"Zq"), (0, fill * 8 + b"L" + fill * 3), (0, fill * 8 + b"Zaa"), (1, b"bZ"), (0, fill * 8 + b"L"),
             (2, b"aaK" + fill * 8 + b"L"), (1, b"ccZ"), (0, fill * 10))
    for rule, data in later:
        vectors.window(rule, data)
    cuts.append(vectors.window(0, fill * 8 + b"L" + fill * 23, note="list limit at 8, rst_core_n with the result out"))
    vectors.core_reset(cuts[-1], 4, CUT_CYCLES)
    for rule, data in later:
        vectors.window(rule, data)

    def check(results):
        by_tag = {result.tag: result for result in results}
        assert by_tag[held].status == LIST_LIMITED and by_tag[first].status == MATCHED
        for tag in cuts:
            assert by_tag[tag].status == LIST_LIMITED and 16 * by_tag[tag].cost < CUT_CYCLES
        assert sum(result.status == LIST_LIMITED for result in results) >= 8
    return vectors, check


def last_walk_image(tail=1):
    # As lag_image, but the empty watcher is the last thread of every list, so its successor meets the second empty
    # backreference in the step's last chunk, the one that closes the step, and the lanes then hold the next step's
    # first slot while the merge walks it. Two plain loops, the live tree's 30 leaves that step to themselves twice,
    # the "L" watcher and tail live threads come first, 126 + tail threads from the fifth byte on. "L" or "M" makes
    # two plain loops join behind the watcher, and "M" or "N" meets the second empty backreference, so "M" meets the
    # list limit and a replay limit in one step.
    words, closure, finish = small_program()
    for node in range(30):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, node != 14, live=True).encode()
    for leaf in range(31, 61):
        words[leaf] = Instruction(ANY, 0, 0, leaf, leaf, True, live=True).encode()
    match, empty_watch, on_n, first_backref, second_backref, watch, on_l, loop_a, loop_b = range(61, 70)
    fillers = (70, 71)
    tails = range(72, 72 + tail)

    words[match] = Instruction(MATCH).encode()
    words[second_backref] = Instruction(BACKREF, 2, 0, match).encode()
    second = closure(ClosureEntry(second_backref, backref=True, group=2, empty=match))
    words[first_backref] = Instruction(BACKREF, 2, 0, second).encode()
    words[empty_watch] = Instruction(ANY, 0, 0, on_n, empty_watch, True).encode()
    words[on_n] = Instruction(RANGE, ord("M"), ord("N"), closure(
        ClosureEntry(first_backref, 1 << 4 | 1 << 5 | 1 << 15, backref=True, group=2, empty=second))).encode()
    words[watch] = Instruction(ANY, 0, 0, watch, on_l, True).encode()
    words[on_l] = Instruction(RANGE, ord("L"), ord("M"), closure(ClosureEntry(loop_a), ClosureEntry(loop_b))).encode()
    for loop in (loop_a, loop_b, *fillers):
        words[loop] = Instruction(ANY, 0, 0, loop).encode()
    for address in tails:
        words[address] = Instruction(ANY, 0, 0, address, address, True, live=True).encode()

    roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]
    seed = closure(*[ClosureEntry(loop) for loop in fillers], *roots, ClosureEntry(watch),
                   *[ClosureEntry(address) for address in tails], ClosureEntry(empty_watch))
    return finish({0: RuleEntry(seed, True)}, 72 + tail)


def list_limit_last():
    vectors = VectorFile("list_limit_last", "a second empty backreference in the chunk that closes its step, "
                         "while the lanes hold the next step's first slot")
    vectors.comment("rule 0 holds 127 threads from the fifth byte on, the empty watcher last. 'L' adds two threads,")
    vectors.comment("'N' meets a second empty backreference in the step's last chunk, and 'M' does both.")
    vectors.configure({0: "127 threads, the empty watcher last"}, image=last_walk_image())
    cases = []

    def window(data, status, note, either=False):
        cases.append((vectors.window(0, data, note=note), status, either))

    fill = b"a"
    vectors.comment("the replay limit alone, at steps of both parities, and on the last byte")
    window(fill * 7 + b"N" + fill * 4, UNVERIFIED, "N at 7, the second empty backreference in the last chunk of step 7")
    window(fill * 8 + b"N" + fill * 4, UNVERIFIED, "N at 8, the second empty backreference in the last chunk of step 8")
    window(fill * 12, NO_MATCH, "no limit after an unverified window")
    window(fill * 8 + b"N", UNVERIFIED, "N on the last byte")

    vectors.comment("both in one step, either 8'h02 or 8'h07: the list's 129th thread comes after the walk")
    window(fill * 7 + b"M" + fill * 4, LIST_LIMITED, "M at 7, two threads join and a second empty backreference",
           either=True)
    window(fill * 8 + b"M" + fill * 4, LIST_LIMITED, "M at 8, two threads join and a second empty backreference",
           either=True)
    window(fill * 12, NO_MATCH, "no limit after a window of either status")

    vectors.comment("limits in turn, the first step that meets one decides")
    window(fill * 7 + b"LN" + fill * 3, LIST_LIMITED, "L at 7, N at 8")
    window(fill * 8 + b"LN" + fill * 3, LIST_LIMITED, "L at 8, N at 9")
    window(fill * 7 + b"NL" + fill * 3, UNVERIFIED, "N at 7, L at 8")
    window(fill * 8 + b"NL" + fill * 3, UNVERIFIED, "N at 8, L at 9")

    def check(results):
        by_tag = {result.tag: result for result in results}
        for tag, status, either in cases:
            result = by_tag[tag]
            assert (result.status, result.either) == (status, either), (tag, result.status, result.either)
            if status != MATCHED:
                assert result.slots == (UNSET,) * 16
        assert all(127 in result.list_sizes for result in results)
    return vectors, check


# random patterns

def randomized(seed, backrefs, windows):
    def build():
        rng = random.Random(seed)
        vectors = VectorFile(f"random{seed}", f"random patterns and texts, seed {seed}",
                             first_tag=rng.randrange(1 << 24))
        alphabet = rng.choice(["abc", "ab", "abcd", "ab-1"])
        maker = PatternMaker(rng, alphabet, backrefs=backrefs)
        patterns = {}
        while len(patterns) < 16:
            text, _ = fitting_rule(rng, maker)
            trial = dict(patterns)
            trial[len(patterns)] = text
            try:
                load({index: translate(t) for index, t in trial.items()})
            except LoadError:
                if len(patterns) >= 6:
                    break
                continue
            patterns = trial
        vectors.configure(patterns)
        rules = {index: translate(text) for index, text in patterns.items()}
        for _ in range(windows):
            rule = rng.randrange(len(patterns))
            data = likely_text(rng, rules[rule], alphabet, 1, 48)
            offset = rng.randrange(0, 65534 - len(data) + 1) if rng.random() < 0.3 else rng.randrange(64)
            vectors.window(rule, data, offset=offset, keeps=keep_pattern(rng, True),
                           flow=rng.randrange(1 << 16))
        return vectors, None
    return build


# long mixed stream for the reset runs

def long_stream():
    rng = random.Random(6)
    vectors = VectorFile("long", "a long mixed stream for the reset runs", first_tag=0x00FF80)
    patterns = {
        0: "GET /[a-z]+",
        1: "(\\w+)@(\\w+)",
        2: "^[0-9a-f]{4}",
        3: "x[^\\n]{0,8}y",
        4: "(ab|cd)+e",
        5: "([a-z]+)=\\1",
        6: "k.*?m$",
    }
    vectors.configure(patterns)
    samples = {
        0: b"GET /abc GET /index HTTP ",
        1: b"mail to bob@example now, or eve@box",
        2: b"0123456789abcdefxyz",
        3: b"xxxx\nxx123yxx xy",
        4: b"abcdabcde cdcd abe",
        5: b"ab=ab cd=ce xyz=xyz",
        6: b"kkk m mm kzm",
    }
    for _ in range(60):
        rule = rng.randrange(len(patterns))
        length = rng.randint(16, 200)
        sample = samples[rule]
        data = bytearray()
        while len(data) < length:
            if rng.random() < 0.6:
                data += sample[rng.randrange(len(sample)):][:rng.randint(1, 12)]
            else:
                data.append(rng.choice(b"abcdefxyz =@\n0123"))
        vectors.window(rule, bytes(data[:length]), offset=rng.randrange(3000),
                       keeps=keep_pattern(rng, rng.random() < 0.3))
    return vectors, None


KEPT_RULES = {0: "(a+)b\\1", 1: "(\\w+) \\1", 2: "x(y)?z\\1", 3: "(a)(b)?c"}
KEPT_TEXTS = [(0, b"xaaabaaay"), (1, b"the cat cat"), (2, b"xzq"), (2, b"xyzy"), (3, b"zacab"), (0, b"abab")]


def config_kept():
    vectors = VectorFile("config_kept", "the windows of the last configuration of config, after a reset that kept the program")
    vectors.rules_only(KEPT_RULES, load({index: translate(text) for index, text in KEPT_RULES.items()}))
    for rule, data in KEPT_TEXTS:
        vectors.window(rule, data, offset=5)

    def check(results):
        loaded = config()[0].run()[-len(KEPT_TEXTS):]
        assert [(r.status, r.slots) for r in results] == [(r.status, r.slots) for r in loaded]
        assert any(r.status == MATCHED and r.slots[3] != UNSET for r in results)
    return vectors, check


# lanes of five candidates

WIDE_LETTERS = b"abcdefghijklmnop"


class ChunkTrace(Window):
    # Records every thread that passes candidates as (position, list index, segment lengths, candidates), where a
    # candidate is (address, writes) in segment order and an entry with its valid bit clear has address None. The
    # restart thread has index None. Empty-group expansions are recorded as (position, closure start, entry index).
    def __init__(self, program, entry, anchored, data, offset):
        super().__init__(program, entry, anchored, data, offset)
        self.passes = []
        self.walks = []

    def closure_entries(self, target, saved):
        if target < EPSILON_BASE:
            return [(target, saved)]
        found = []
        for where in range(target, PROGRAM_WORDS):
            entry = self.program.entry_at(where)
            found.append((entry.target if entry.valid else None, saved or entry.saves != 0))
            if entry.last:
                break
        return found

    def record(self, position, index, address, instruction):
        segments = [[(address, False)]] if instruction.opcode == BACKREF else []
        segments.append(self.closure_entries(instruction.target0, instruction.save))
        if instruction.fork:
            segments.append(self.closure_entries(instruction.target1, instruction.save))
        self.passes.append((position, index, [len(segment) for segment in segments], sum(segments, [])))

    def step(self, current, byte, position):
        for index, (address, _) in enumerate(current.threads):
            instruction = self.program.instructions[address]
            opcode = instruction.opcode
            if opcode == MATCH:
                break
            if (opcode in (ANY, BACKREF) or (opcode == RANGE and instruction.lo <= byte <= instruction.hi)
                    or (opcode == NRANGE and not instruction.lo <= byte <= instruction.hi)):
                self.record(position, index, address, instruction)
        else:
            if self.restart:
                entries = self.closure_entries(self.entry, False)
                self.passes.append((position, None, [len(entries)], entries))
        return super().step(current, byte, position)

    def add_entry(self, into, where, entry, vector, saves, position, passed):
        written = dict(saves)
        for slot in range(SLOTS):
            if entry.saves >> slot & 1:
                written[slot] = position
        if passed is None and entry.backref and self.group_empty(vector, written, entry.group):
            start = where
            while start > EPSILON_BASE and not self.program.entry_at(start - 1).last:
                start -= 1
            self.walks.append((position, start, where - start))
        super().add_entry(into, where, entry, vector, saves, position, passed)


def chunk_trace(image, rule, data, offset=0):
    entry = image.rules[rule]
    trace = ChunkTrace(Program(image.words), entry.entry, entry.anchored, bytes(data), offset)
    return trace.run(), trace


def chunk_shapes(trace):
    # Groups a window's passes into the chunks of list words, counts what the lanes' first cycle holds and where
    # a candidate meets an address placed before it in the same step.
    program = trace.program
    shapes = {"successors": set(), "closures": set(), "two closures": 0, "stay beside closure": 0,
              "copies in a cycle": 0, "lane duplicates": 0, "bitmap duplicates": 0, "live saving": 0,
              "live plain": 0, "wide restart": 0}
    steps = {}
    for position, index, lengths, candidates in trace.passes:
        steps.setdefault(position, []).append((index, lengths, candidates))
    for position, passes in steps.items():
        placed = set()
        words = {}
        last_word = max((index // 4 for index, _, _ in passes if index is not None), default=0)
        for index, lengths, candidates in passes:
            word = last_word if index is None else index // 4
            words.setdefault(word, []).append((index, lengths, candidates))
            closures = [length for length in lengths if length > 1]
            if index is not None:
                shapes["successors"].add(sum(lengths))
                shapes["closures"].update(closures)
                shapes["two closures"] += len(closures) > 1
                first = candidates[0][0]
                shapes["stay beside closure"] += (first is not None and first < EPSILON_BASE and bool(closures)
                                                  and program.instructions[first].opcode == BACKREF)
            else:
                shapes["wide restart"] += lengths[0] > 4
        for word in sorted(words):
            first = [candidates[:4 if index is None else 5] for index, _, candidates in words[word]]
            shapes["copies in a cycle"] = max(shapes["copies in a cycle"],
                                              sum(writes for part in first for _, writes in part))
            seen = set()
            for index, _, candidates in words[word]:
                own = {address for address, _ in candidates if address is not None and address < EPSILON_BASE}
                for address, writes in candidates:
                    if address is None or address >= EPSILON_BASE:
                        continue
                    if program.instructions[address].live:
                        shapes["live saving" if writes else "live plain"] += 1
                    elif address in placed:
                        shapes["bitmap duplicates"] += 1
                    elif address in seen:
                        shapes["lane duplicates"] += 1
                seen |= own
            placed |= seen
    return shapes


def wide_image(layout, shapes, live=range(12, 16)):
    # Leaf j at address j steps on letter j of WIDE_LETTERS to the MATCH at 16. The layout fills the epsilon
    # region with (target, slot, last) entries, where a target is a leaf, "idle" for an entry with its valid bit
    # clear, "void" for one that names address 127, or ("restart", lane) for a trigger of the restart rule. A
    # seeded rule forks twice into a word of four triggers, which step on "x" with a save of slot 0 to 3 when the
    # shape asks for it. A lane's shape is a target, a pair of targets for a fork, or "match" for the MATCH itself.
    words, _, _ = small_program()
    match = 16
    for leaf in range(16):
        words[leaf] = Instruction(RANGE, WIDE_LETTERS[leaf], WIDE_LETTERS[leaf], match, live=leaf in live).encode()
    words[match] = Instruction(MATCH).encode()
    address = 17

    def trigger(lane, target, save):
        nonlocal address
        if target == "match":
            return match
        first, second = target if isinstance(target, tuple) else (target, 0)
        words[address] = Instruction(RANGE, ord("x"), ord("x"), first, second, isinstance(target, tuple),
                                     lane, save).encode()
        address += 1
        return address - 1

    rules = {}
    restart = []
    for rule, (kind, lanes) in shapes.items():
        if kind == "restart":
            restart = [trigger(lane, target, False) for lane, target in enumerate(lanes)]
            rules[rule] = RuleEntry(next(EPSILON_BASE + index for index, item in enumerate(layout)
                                         if isinstance(item[0], tuple)), False)
            continue
        saving = kind.endswith("saving")
        triggers = [trigger(lane, target, saving) for lane, target in enumerate(lanes)]
        root, left, right = address, address + 1, address + 2
        address += 3
        words[root] = Instruction(ANY, 0, 0, left, right, True).encode()
        words[left] = Instruction(ANY, 0, 0, triggers[0], triggers[1], True, 12, saving).encode()
        words[right] = Instruction(ANY, 0, 0, triggers[2], triggers[3], True, 13, saving).encode()
        rules[rule] = RuleEntry(root, kind.startswith("anchored"))
    assert len(layout) == 32 and address <= EPSILON_BASE
    for index, (target, slot, last) in enumerate(layout):
        saves = 0 if slot is None else 1 << slot
        if target == "idle":
            entry = ClosureEntry(0, saves, last, valid=False)
        elif target == "void":
            entry = ClosureEntry(EPSILON_BASE + 31, saves, last)
        elif isinstance(target, tuple):
            entry = ClosureEntry(restart[target[1]], saves, last)
        else:
            entry = ClosureEntry(target, saves, last)
        words[EPSILON_BASE + index] = entry.encode()
    return Image(words, rules, address, 32)


def open_layout(plain=(), spare=True):
    # one closure from 96 to 127 without a last flag, so a target at 96 + k starts a closure of 32 - k entries
    layout = []
    for index in range(32):
        target = index % 16
        if spare and index == 20:
            target = "idle"
        elif spare and index == 25:
            target = "void"
        layout.append((target, None if index in plain else 4 + index % 11, False))
    return layout


def closed_layout():
    # closures of 6 (96), 5 (102), 10 (107), 3 (117) and the restart closure of 8 (120)
    shape = [[(0, 4), (1, 5), (2, 6), (3, 7), (4, 8), (5, 9)],
             [(3, 10), (4, 11), (5, 12), (6, 13), (12, None)],
             [(6, 4), (7, 5), (8, 6), ("idle", 7), (10, 8), (11, 9), (12, 10), (13, None), (14, 11), (15, 12)],
             [(0, 14), (8, None), (13, 14)],
             [(("restart", 0), None), (("restart", 1), None), (("restart", 2), 14), (("restart", 3), None),
              (12, 14), (13, None), (2, 5), (7, None)]]
    return [(target, slot, index == len(closure) - 1) for closure in shape for index, (target, slot) in
            enumerate(closure)]


def wide_lanes():
    vectors = VectorFile("wide_lanes", "untimed windows whose threads pass up to 33 successors a step, for lanes "
                                       "of five candidates a cycle")
    traced = []
    image = None

    def configure(patterns, given=None):
        nonlocal image
        image = vectors.configure(patterns, image=given)

    def run(rule, texts, offset=0):
        tags = []
        for data in texts:
            tags.append(vectors.window(rule, data, offset=offset))
            traced.append((image, rule, tags[-1]))
        return tags

    def letters(rule, prefix, text, offset):
        return run(rule, [prefix + bytes([letter]) for letter in text], offset)

    vectors.comment("successor closures of 3 to 6 entries, and a BACKREF whose stay candidate precedes a closure")
    configure({0: "x(?:a|b|c)(?:d|e|f|g)(?:h|i|j|k|l)(?:m|n|o|p|q|r)s", 1: "(ab|cd)\\1(?:e|f|g|h|i)"})
    run(0, [b"xaehms", b"qxcglrs", b"xbfkpsxagiqs", b"xbfkp", b"xcdjr"], offset=40)
    run(1, [b"ababe", b"zcdcdi", b"abcdabg", b"cdcdcdh", b"ababab"])

    vectors.comment("a BACKREF whose stay and pass candidates meet another thread's at one non-live address")
    configure({0: "(a.|a)\\1x"})
    run(0, [b"aaax", b"aaaax", b"abax", b"aabaax", b"aaaaaax"])

    vectors.comment("four lanes that each pass a closure of five saving entries to the same five addresses")
    configure({0: "x(?:([a-c])|([b-d])|([c-e])|([a-e]))(?:d|e|f|g|h)y"})
    run(0, [b"xcdy", b"xaey", b"xbhy", b"xegy", b"xexy", b"qqxchyxaey", b"xcd"], offset=300)

    vectors.comment("empty groups that expand to six entries, in a lane's closure of six and in the restart")
    configure({0: "x(?:p|q|r|s|(a*)\\1)(?:b|c|d|e|f|g)", 1: "(a*)\\1(?:b|c|d|e|f|g)h"})
    run(0, [b"xb", b"xaag", b"xpc", b"zzxsg", b"xaaaq", b"xqq"])
    run(1, [b"bh", b"aagh", b"qqfh", b"aabah", b"aaaaa"], offset=7)

    vectors.comment("a group 127 and 128 bytes before its backreference, beside closures of six entries")
    configure({0: "^(a+)(?:[b-f]|[c-g]|[d-h]|[e-i]|[f-j])\\1"})
    run(0, [b"a" * 127 + b"e" + b"a" * 127, b"a" * 128 + b"e" + b"a" * 4, b"a" * 90 + b"g" + b"a" * 89 + b"b"],
        offset=1000)

    vectors.comment("one closure to address 127, entered at 96 + k for 32 - k entries, with leaves 12 to 15 live")
    configure({0: "four closures of 32 entries", 1: "closures of 10, 6, 5 and 4 entries",
               2: "two closure segments and direct targets"},
              wide_image(open_layout((3, 12, 13, 17, 29, 31)), {
                  0: ("anchored saving", [96, 96, 96, 96]),
                  1: ("anchored", [118, 122, 123, 124]),
                  2: ("unanchored saving", [(118, 123), (3, 122), (12, 123), 125])}))
    letters(0, b"--x", b"adhmnop", 50)
    letters(1, b"--x", b"cgjkmnp", 50)
    letters(2, b"--x", b"ablmop", 50)
    run(2, [b"-x--xn-"], 51)

    vectors.comment("closures of 6, 5, 10 and 3 entries with last flags, a MATCH in lane 1, and a restart closure of 8")
    configure({0: "forks into two closures", 1: "one closure a lane", 2: "MATCH in lane 1",
               3: "restart closure of eight entries"},
              wide_image(closed_layout(), {
                  0: ("anchored saving", [(96, 102), (107, 117), (6, 102), 117]),
                  1: ("anchored", [107, 96, 102, (14, 117)]),
                  2: ("anchored saving", [107, "match", 96, (96, 102)]),
                  3: ("restart", [96, 102, 107, 117])}))
    letters(0, b"--x", b"adgimn", 60)
    letters(1, b"--x", b"adfgnoh", 60)
    hidden = letters(2, b"--x", b"ab", 60)
    letters(2, b"--x", b"glm", 60)
    letters(3, b"x", b"bcfhmno", 60)
    run(3, [b"xxmxg", b"--xxcxdxxp"], 61)

    vectors.comment("every entry live and saving: four lanes of 32 survivors make a list of exactly 128, and one more")
    vectors.comment("candidate in lane 3, or the unanchored restart's word, makes 129")
    configure({0: "128 survivors", 1: "129 survivors in lane 3", 2: "129 with the restart"},
              wide_image(open_layout(spare=False), {
                  0: ("anchored", [96, 96, 96, 96]),
                  1: ("anchored", [96, 96, 96, (5, 96)]),
                  2: ("unanchored", [96, 96, 96, 96])}, live=range(16)))
    full = letters(0, b"--x", b"aep", 70)
    letters(1, b"--x", b"a", 70)
    letters(2, b"--x", b"a", 70)

    def check(results):
        by_tag = {result.tag: result for result in results}
        total = {}
        walks = []
        for image, rule, tag in traced:
            _, data, offset = vectors.windows[tag - 1]
            outcome, trace = chunk_trace(image, rule, data, offset)
            assert (outcome.status, outcome.slots, outcome.list_sizes) == (
                by_tag[tag].status, by_tag[tag].slots, by_tag[tag].list_sizes)
            walks += trace.walks
            for name, value in chunk_shapes(trace).items():
                if isinstance(value, set):
                    total[name] = total.get(name, set()) | value
                elif name == "copies in a cycle":
                    total[name] = max(total.get(name, 0), value)
                else:
                    total[name] = total.get(name, 0) + value
        assert {3, 4, 5, 6, 7, 10, 32}.issubset(total["successors"]), total["successors"]
        assert {5, 6, 10, 32}.issubset(total["closures"]), total["closures"]
        assert total["copies in a cycle"] == 20
        for name in ("two closures", "stay beside closure", "lane duplicates", "bitmap duplicates", "live saving",
                     "live plain", "wide restart"):
            assert total[name] > 0, name
        assert any(index >= 5 for _, _, index in walks) and len({start for _, start, _ in walks}) == 2
        statuses = [result.status for result in results]
        assert statuses.count(UNVERIFIED) == 1 and statuses.count(LIST_LIMITED) == 2
        assert [max(by_tag[tag].list_sizes) for tag in full] == [128, 128, 128]
        for tag in hidden:
            assert by_tag[tag].slots == (UNSET,) * 12 + (61,) + (UNSET,) * 3
    return vectors, check


def cut_layout():
    # closures of 5 (96) and 10 (101) that end in an entry with its valid bit clear, one of 5 that starts with
    # such an entry (111), and two of 5 leaves (116, 121)
    shape = [[1, 2, 3, 4, "idle"],
             [5, 6, 7, 8, 9, 10, 11, 12, 13, "idle"],
             ["idle", 1, 2, 3, 4],
             [0, 1, 2, 3, 4], [5, 6, 7, 8, 9]]
    layout = [(target, None, index == len(closure) - 1) for closure in shape for index, target in enumerate(closure)]
    return layout + [(15, None, True)] * (32 - len(layout))


class TreeProgram:
    # An anchored rule forks twice into one word of four triggers, which step on "x" into their successors, as in
    # wide_image. A trigger named None waits for the digit of its lane, which no window holds, so its lane passes
    # nothing. Each idle trigger needs an address of its own, because a shared one would be dropped as a duplicate
    # and move the later lanes forward.
    def __init__(self):
        self.words, self.closure, self.finish = small_program()
        self.address = 0
        self.known = {}

    def put(self, instruction):
        if instruction not in self.known:
            self.words[self.address] = instruction.encode()
            self.known[instruction] = self.address
            self.address += 1
        return self.known[instruction]

    def tree(self, targets):
        triggers = [self.put(Instruction(RANGE, ord("x"), ord("x"), target) if target is not None
                             else Instruction(RANGE, ord("0") + lane, ord("0") + lane))
                    for lane, target in enumerate(targets)]
        left = self.put(Instruction(ANY, 0, 0, triggers[0], triggers[1], True))
        right = self.put(Instruction(ANY, 0, 0, triggers[2], triggers[3], True))
        return RuleEntry(self.put(Instruction(ANY, 0, 0, left, right, True)), True)


CUT_LETTERS = bytes(range(ord("A"), ord("X")))


def walk_image():
    # Rule 0 passes a word whose lanes hold a plain leaf and then 19 entries at BACKREF instructions of an empty
    # group, each of which expands to a leaf of its own. The restart closure of rule 1 holds four more such
    # entries behind a plain leaf of lane 0. Leaf k steps on letter k of CUT_LETTERS to the MATCH, leaves 20 to 23
    # to a tail on "!".
    program = TreeProgram()
    match = program.put(Instruction(MATCH))
    tail = program.put(Instruction(RANGE, ord("!"), ord("!"), match))
    plain = program.put(Instruction(RANGE, ord("Z"), ord("Z"), match))
    empties = []
    for index, letter in enumerate(CUT_LETTERS):
        leaf = program.put(Instruction(RANGE, letter, letter, match if index < 19 else tail))
        target = program.put(Instruction(BACKREF, 1, 0, leaf, live=True))
        empties.append(ClosureEntry(target, 1 << 2 | 1 << 3 | 1 << 15, backref=True, group=1, empty=leaf))
    lanes = [program.closure(ClosureEntry(plain), *empties[:4])]
    lanes += [program.closure(*empties[first:first + 5]) for first in (4, 9, 14)]
    rules = {0: program.tree(lanes), 1: RuleEntry(program.closure(*empties[19:]), False)}
    return program.finish(rules, program.address)


def copy_cut_image(restart):
    # Each rule makes five copies in one chunk, the fifth at the chunk's last position, which the banks cut. In
    # the anchored rules lane 0 passes four saving entries and lane p // 5 the rest, for p = 4 to 19. In the
    # unanchored rules a trigger on "x" in lane 0 passes four saving entries, and the restart closure brings back
    # the trigger with a save (p = 20), or the trigger and leaf 15 with a save at position p (p = 21 to 23). Leaf
    # 15 ("p") or the trigger itself is the candidate that the cut holds back.
    program = TreeProgram()
    match = program.put(Instruction(MATCH))
    leaves = [program.put(Instruction(RANGE, letter, letter, match)) for letter in WIDE_LETTERS]
    rules = {}
    if restart:
        saving = program.closure(*[ClosureEntry(leaves[index], 1 << (4 + index)) for index in range(4)])
        trigger = program.put(Instruction(RANGE, ord("x"), ord("x"), saving))
        rules[0] = RuleEntry(program.closure(ClosureEntry(trigger, 1 << 9)), False)
        for offset in range(1, 4):
            entries = [ClosureEntry(leaves[4 + index]) for index in range(offset - 1)]
            rules[offset] = RuleEntry(program.closure(ClosureEntry(trigger), *entries,
                                                      ClosureEntry(leaves[15], 1 << 9)), False)
        return program.finish(rules, program.address)
    four = program.closure(*[ClosureEntry(leaves[index], 1 << (4 + index)) for index in range(4)])
    five = program.closure(*[ClosureEntry(leaves[index], 1 << (4 + index)) for index in range(4)],
                           ClosureEntry(leaves[15], 1 << 8))
    tails = [program.closure(*[ClosureEntry(leaves[4 + index]) for index in range(offset)],
                             ClosureEntry(leaves[15], 1 << 8)) for offset in range(5)]
    rules[0] = program.tree([five, None, None, None])
    for position in range(5, 20):
        lane, offset = divmod(position, 5)
        targets = [four, None, None, None]
        targets[lane] = tails[offset]
        rules[position - 4] = program.tree(targets)
    return program.finish(rules, program.address)


def fork_backref_image():
    # Three "a" triggers seed one word. On the first "a" lanes 0 and 1 step to idle threads while lane 2 opens
    # group 1 ahead of a BACKREF, which then passes on the second "a" from lane 2. It forks to a direct "b" leaf
    # and to a closure whose first entry has its valid bit clear and names a "w" leaf, and whose second entry is a
    # "v" leaf. Rule 1 differs only in a save of slot 5 on the idle entry.
    words, closure, finish = small_program()
    match, direct, hidden, second = range(4)
    words[match] = Instruction(MATCH).encode()
    words[direct] = Instruction(RANGE, ord("b"), ord("b"), match).encode()
    words[hidden] = Instruction(RANGE, ord("w"), ord("w"), match, slot=4, save=True).encode()
    words[second] = Instruction(RANGE, ord("v"), ord("v"), match, slot=6, save=True).encode()
    address = 4
    rules = {}
    for rule, saves in enumerate((0, 1 << 5)):
        backref, opener, address = address, address + 1, address + 2
        forks = closure(ClosureEntry(hidden, saves, valid=False), ClosureEntry(second))
        words[backref] = Instruction(BACKREF, 1, 0, direct, forks, True, live=True).encode()
        enter = closure(ClosureEntry(backref, 1 << 3 | 1 << 15, backref=True, group=1, empty=direct))
        words[opener] = Instruction(RANGE, ord("a"), ord("a"), enter, slot=2, save=True, live=True).encode()
        triggers = []
        for lane in range(2):
            idle, trigger, address = address, address + 1, address + 2
            words[idle] = Instruction(RANGE, ord("q") + lane, ord("q") + lane, match).encode()
            words[trigger] = Instruction(RANGE, ord("a"), ord("a"), idle).encode()
            triggers.append(ClosureEntry(trigger))
        rules[rule] = RuleEntry(closure(*triggers, ClosureEntry(opener)), True)
    return finish(rules, address)


def wide_cut():
    vectors = VectorFile("wide_cut", "untimed windows whose chunks are cut by the survivor queue or the banks, or "
                                     "wait for an empty group's walk, and a forked BACKREF beside an idle entry")
    image = None

    def configure(patterns, given=None):
        nonlocal image
        image = vectors.configure(patterns, image=given)

    def run(rule, texts, offset=0):
        return [vectors.window(rule, data, offset=offset) for data in texts]

    def letters(rule, prefix, text, offset):
        return run(rule, [prefix + bytes([letter]) for letter in text], offset)

    vectors.comment("a saving thread whose closure makes five copies at five addresses")
    configure({0: "x(?:(a)|(b)|(c)|(d)|(e))y", 1: "(x)(?:a|b|c|d|e|f)(y)"})
    run(0, [b"xey", b"qxdyxey", b"xay", b"xe"])
    run(1, [b"xey", b"xfy", b"zzxfyy"], offset=20)

    vectors.comment("an empty group ahead of other candidates of its chunk at the same addresses")
    configure({0: "x(?:()\\1|(z?))(?:b|c)", 1: "x(?:(a*)\\1|(z?))(?:b|c)", 2: "(?:(a*)\\1|(z?))(?:b|c)"})
    run(0, [b"xb", b"xc", b"xzc", b"qxcb"])
    run(1, [b"xb", b"xc", b"xaac", b"xzb"])
    run(2, [b"b", b"c", b"aac", b"zb", b"qc"], offset=9)

    idle = []
    vectors.comment("entries with their valid bit clear at the first and fifth outputs of lane 2's port")
    vectors.comment("and 20 candidates in one chunk, of which the queue takes 15")
    configure({0: "lane 2 reads a closure of five", 1: "lane 2 reads a closure of ten",
               2: "lane 2 reads a closure that starts with an idle entry", 3: "four closures of five"},
              wide_image(cut_layout(), {
                  0: ("anchored", [1, 2, 96, 3]),
                  1: ("anchored", [4, 5, 101, 6]),
                  2: ("anchored", [5, 6, 111, 7]),
                  3: ("anchored", [116, 121, 116, 15])}, live=()))
    idle += letters(0, b"--x", b"abe", 30)
    idle += letters(1, b"--x", b"afn", 30)
    idle += letters(2, b"--x", b"abe", 30)
    letters(3, b"--x", b"aop", 30)

    vectors.comment("empty groups at every position of a chunk after the first, each walked to a leaf of its own")
    configure({0: "a plain leaf and 19 empty groups in four lanes", 1: "a plain leaf and four empty groups in the "
                                                                       "restart"}, walk_image())
    walk = image
    walked = [(walk, 0, tag) for tag in letters(0, b"--x", CUT_LETTERS[:19] + b"Z", 40)]
    walked += [(walk, 1, tag) for tag in run(1, [b"xTT!", b"xTU!", b"xTV!", b"xTW!"], offset=40)]

    vectors.comment("five copies whose fifth is the last candidate of its chunk, at every position from 4 to 23")
    configure({rule: f"fifth copy at position {rule + 4}" for rule in range(16)}, copy_cut_image(False))
    cut = [tag for rule in range(16) for tag in run(rule, [b"--xp"], offset=60)]
    placed = [(image, rule, tag, rule + 4) for rule, tag in enumerate(cut)]
    configure({rule: f"fifth copy at position {rule + 20}" for rule in range(4)}, copy_cut_image(True))
    cut += run(0, [b"xxa", b"qxxb"], offset=60)
    cut += [tag for rule in range(1, 4) for tag in run(rule, [b"xp", b"qxp"], offset=60)]

    vectors.comment("a BACKREF in lane 2 that passes to a direct leaf and forks to a closure whose first entry is")
    vectors.comment("idle, at the third output of its lane")
    configure({0: "BACKREF of group 1 forks to a closure that starts idle", 1: "the same with a save on the idle "
                                                                            "entry"}, fork_backref_image())
    forked = [(image, rule, tag) for rule in range(2) for tag in run(rule, [b"aab", b"aav", b"aaw", b"abw"], 80)]

    def check(results):
        by_tag = {result.tag: result for result in results}
        assert [by_tag[tag].status for tag in idle] == [NO_MATCH, MATCHED, MATCHED] * 3
        assert all(by_tag[tag].status == MATCHED for tag in cut)
        for image, rule, tag, position in placed:
            _, data, offset = vectors.windows[tag - 1]
            _, trace = chunk_trace(image, rule, data, offset)
            ends = [5 * index + len(candidates) - 1 for step, index, _, candidates in trace.passes
                    if step == offset + 2]
            assert max(ends) == position, (position, ends)
        assert [by_tag[tag].status for _, _, tag in forked] == [MATCHED, MATCHED, NO_MATCH, NO_MATCH] * 2
        for image, rule, tag in forked:
            _, data, offset = vectors.windows[tag - 1]
            _, trace = chunk_trace(image, rule, data, offset)
            passing = [(index, lengths, candidates[2][0]) for step, index, lengths, candidates in trace.passes
                       if step == offset + 1 and lengths[0] == 1 and len(lengths) == 3]
            assert passing == [(2, [1, 1, 2], None)], passing
        for image, rule, tag in walked:
            _, data, offset = vectors.windows[tag - 1]
            outcome, trace = chunk_trace(image, rule, data, offset)
            assert (outcome.status, outcome.slots) == (by_tag[tag].status, by_tag[tag].slots)
            assert outcome.status == MATCHED
            first = trace.walks[0][0] if rule == 0 else trace.walks[4][0]
            assert sum(position == first for position, _, _ in trace.walks) == (19 if rule == 0 else 4)
    return vectors, check


# steps that end early

def report_image(words, rules):
    # program words left out are FAIL below 96 and an invalid entry with its last bit above
    image = [Instruction(FAIL).encode()] * EPSILON_BASE
    image += [ClosureEntry(0, last=True, valid=False).encode()] * (PROGRAM_WORDS - EPSILON_BASE)
    for address, word in words.items():
        image[address] = word
    instructions = sum(1 for address in words if address < EPSILON_BASE)
    return Image(image, rules, instructions, len(words) - instructions)


def end_read_image():
    # 5 saves slot 0 on "c" and enters the MATCH_END at 1 through an entry that saves slot 1
    return report_image({0: Instruction(MATCH).encode(), 1: Instruction(MATCH_END).encode(),
                         5: Instruction(RANGE, ord("c"), ord("c"), 98, save=True).encode(),
                         98: ClosureEntry(1, 1 << 1, True).encode()}, {1: RuleEntry(5, False)})


def short_step():
    rng = random.Random(31)
    vectors = VectorFile("short_step", "one byte a beat, each followed by beats without a kept lane, so that short "
                                       "lists step one at a time")
    vectors.comment("a MATCH_END reached on every 'c', read at the end of the window")
    vectors.configure({1: "c saving slots 0 and 1, then MATCH_END"}, image=end_read_image())
    end_read = [vectors.window(1, data, spread=4) for data in (b"acccc", b"cc", b"accca", b"ccccccc")]
    end_read.append(vectors.window(1, b"acccc", spread=20, note="'c' saving slots 0 and 1 on 'acccc', 20 beats apart"))

    vectors.comment("second configuration: rules of one or two list words")
    patterns = {0: "ab*", 1: "ab*$", 2: "(a|b)c", 3: "a+?b", 4: "(ab)+$", 5: "x(y|z)*"}
    vectors.configure(patterns)
    plain = [vectors.window(0, b"xabbb", spread=4)]
    for rule, data in ((1, b"xabbb"), (1, b"abba"), (2, b"xbca"), (3, b"aaab"), (4, b"abab"), (4, b"ababa"),
                       (5, b"xyzzy")):
        vectors.window(rule, data, spread=4)

    vectors.comment("third configuration: random rules over 'a' to 'c'")
    maker = PatternMaker(rng, "abc")
    patterns = {}
    while len(patterns) < 12:
        text, _ = fitting_rule(rng, maker)
        trial = dict(patterns)
        trial[len(patterns)] = text
        try:
            load({index: translate(rule) for index, rule in trial.items()})
        except LoadError:
            continue
        patterns = trial
    vectors.configure(patterns)
    rules = {index: translate(text) for index, text in patterns.items()}
    for _ in range(48):
        rule = rng.randrange(len(patterns))
        vectors.window(rule, likely_text(rng, rules[rule], "abc", 1, 12), offset=rng.randrange(64),
                       spread=rng.choice((2, 4, 4, 6, 8, 16)))

    def check(results):
        by_tag = {result.tag: result for result in results}
        assert by_tag[end_read[0]].status == MATCHED and by_tag[end_read[0]].slots[:2] == (4, 5)
        assert by_tag[plain[0]].status == MATCHED and by_tag[plain[0]].slots[:2] == (1, 5)
        statuses = [result.status for result in results]
        assert statuses.count(MATCHED) >= 20 and statuses.count(NO_MATCH) >= 10
    return vectors, check


class KillTrace(Window):
    # records (step, index of the MATCH, list size) for every MATCH that ends a step with threads behind it
    def run(self):
        self.kills = []
        self.steps = 0
        return super().run()

    def step(self, current, byte, position):
        self.steps += 1
        for index, (address, _) in enumerate(current.threads):
            if self.program.instructions[address].opcode == MATCH:
                if index + 1 < len(current.threads):
                    self.kills.append((self.steps, index, len(current.threads)))
                break
        return super().step(current, byte, position)

    def sudden(self, sizes, minimum):
        # A MATCH in the first word of a list that the step before tripled at least, so the list is still being
        # written when the MATCH ends its step, and a byte step follows.
        return any(step < self.steps and index < 4 and size >= minimum and step >= 2 and 3 * sizes[step - 2] <= size
                   for step, index, size in self.kills)


def kill_trace(image, rule, data, offset=0):
    entry = image.rules[rule]
    trace = KillTrace(Program(image.words), entry.entry, entry.anchored, bytes(data), offset)
    return trace.run(), trace


KILLED_WORDS = {2: 0x10001462612, 15: 0x104ae062621, 21: 0x10006062625, 28: 0x10706062621, 34: 0x1b4e6062611,
                96: 0x100400f, 97: 0x0, 98: 0x1800022}


def killed_image():
    # 34 saves slot 6 on "a" or "b" and forks to 28, 15 forks on "b" to the MATCH at 21, 28 steps twice on "b",
    # and closure 96 holds 15 saving slot 7, an idle entry and 34; every address is live
    return report_image(KILLED_WORDS, {0: RuleEntry(96, False)})


def grown_kill_image(rng):
    # The shape of killed_image with drawn ranges, saves and addresses: the first step forks to the MATCH, the
    # second saves and forks to the third, which enters the closure twice, and an extra step may join the closure.
    # An idle entry and the extra step's entry are drawn too.
    ranges = [(ord("a"), ord("a")), (ord("b"), ord("b")), (ord("a"), ord("b"))]
    first, second, third, match, extra = rng.sample(range(2, 40), 5)
    closure = 96 + rng.randrange(20)

    def slot():
        return rng.choice((4, 5, 6, 7))

    words = {match: Instruction(MATCH).encode()}
    low, high = rng.choice((ranges[0], ranges[1], ranges[1]))
    words[first] = Instruction(RANGE, low, high, closure, match, True, slot(), rng.random() < 0.3, True).encode()
    low, high = rng.choice((ranges[2], ranges[2], ranges[0]))
    words[second] = Instruction(RANGE, low, high, closure, third, True, slot(), rng.random() < 0.8, True).encode()
    low, high = rng.choice(ranges)
    words[third] = Instruction(RANGE, low, high, closure, closure, True, slot(), rng.random() < 0.3, True).encode()
    low, high = rng.choice(ranges)
    words[extra] = Instruction(RANGE, low, high, closure, second, rng.random() < 0.5, slot(), rng.random() < 0.3,
                               True).encode()
    entries = [ClosureEntry(first, 1 << slot() if rng.random() < 0.7 else 0),
               ClosureEntry(second, 1 << slot() if rng.random() < 0.3 else 0)]
    if rng.random() < 0.6:
        entries.insert(rng.randrange(1, len(entries) + 1), ClosureEntry(0, valid=False))
    if rng.random() < 0.4:
        entries.append(ClosureEntry(extra, 1 << slot() if rng.random() < 0.5 else 0))
    for index, entry in enumerate(entries):
        words[closure + index] = replace(entry, last=index == len(entries) - 1).encode()
    return report_image(words, {0: RuleEntry(closure, False)})


def random_kill_image(rng):
    # Live RANGE and ANY steps over "a" and "b" with forks and saves, two MATCH instructions and closures of two
    # or three entries. The restart closure holds every step.
    words = {}
    steps = list(range(1, 11))
    matches = [11, 12]
    for address in matches:
        words[address] = Instruction(MATCH).encode()
    closures = [96 + 3 * index for index in range(6)]
    targets = steps + matches + closures
    for address in steps:
        low = rng.choice(b"ab")
        high = rng.choice([byte for byte in b"ab" if byte >= low])
        opcode = ANY if rng.random() < 0.2 else RANGE
        fork = rng.random() < 0.6
        save = rng.random() < 0.4
        words[address] = Instruction(opcode, low if opcode == RANGE else 0, high if opcode == RANGE else 0,
                                     rng.choice(targets), rng.choice(targets) if fork else 0, fork,
                                     rng.choice((4, 5, 6, 7)), save, rng.random() < 0.7).encode()
    for start in closures:
        count = rng.choice((2, 3))
        for index in range(count):
            saves = 1 << rng.choice((4, 5, 6, 7)) if rng.random() < 0.3 else 0
            words[start + index] = ClosureEntry(rng.choice(steps + matches), saves, index == count - 1,
                                                rng.random() < 0.9).encode()
    restart = 96 + 3 * len(closures)
    seeds = rng.sample(steps, 5)
    for index, address in enumerate(seeds):
        words[restart + index] = ClosureEntry(address, 0, index == len(seeds) - 1).encode()
    return report_image(words, {0: RuleEntry(restart, False)})


def killed_step():
    rng = random.Random(32)
    vectors = VectorFile("killed_step", "a MATCH that ends its step early, ahead of the threads of long lists")
    image = killed_image()
    vectors.configure({0: "live forks on 'a' and 'b', a MATCH after 'b'"}, image=image)
    report = vectors.window(0, b"aaabab", note="match 4..5 of the end-of-window read")
    kills = [(image, 0, report)]
    for count in (1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20):
        for tail in (b"bab", b"bb", b"babab", b"bba", b"baab"):
            data = b"a" * count + tail
            kills.append((image, 0, vectors.window(0, data, offset=count)))
    for length in (12, 20, 30):
        data = bytes(rng.choice(b"aab") for _ in range(length))
        kills.append((image, 0, vectors.window(0, data, offset=length)))

    def chosen_windows(image, texts, count, minimum):
        windows = []
        for _ in range(60):
            data = texts()
            outcome, trace = kill_trace(image, 0, data)
            if outcome.status not in (NO_MATCH, MATCHED) or outcome.peak_vectors > PEAK_VECTORS:
                continue
            if trace.sudden(outcome.list_sizes, minimum):
                windows.append(data)
            if len(windows) == count:
                return windows
        return None

    vectors.comment("drawn variants of the first program, windows whose MATCH ends a step in the first word of a list")
    vectors.comment("that the step before tripled")
    chosen = 0
    while chosen < 12:
        image = grown_kill_image(rng)
        windows = chosen_windows(image, lambda: b"a" * rng.randint(2, 12) + random_text(rng, "ab", 2, 5), 6, 20)
        if windows is None:
            continue
        vectors.configure({0: f"drawn variant {chosen}"}, image=image)
        kills += [(image, 0, vectors.window(0, data)) for data in windows]
        chosen += 1

    vectors.comment("random programs of live forks and two MATCH instructions, with the same kind of windows")
    chosen = 0
    while chosen < 6:
        image = random_kill_image(rng)
        windows = chosen_windows(image, lambda: random_text(rng, "ab", 6, 40), 4, 16)
        if windows is None:
            continue
        vectors.configure({0: f"random program {chosen}"}, image=image)
        kills += [(image, 0, vectors.window(0, data)) for data in windows]
        chosen += 1

    def check(results):
        by_tag = {result.tag: result for result in results}
        assert by_tag[report].status == MATCHED and by_tag[report].slots[6:8] == (4, 5)
        killed = 0
        for image, rule, tag in kills:
            _, data, offset = vectors.windows[tag - 1]
            outcome, trace = kill_trace(image, rule, data, offset)
            assert (outcome.status, outcome.slots) == (by_tag[tag].status, by_tag[tag].slots)
            killed += any(step < trace.steps for step, _, _ in trace.kills)
        assert killed >= len(kills) * 3 // 4, (killed, len(kills))
    return vectors, check


# capture banks full

def full_banks_image():
    # Every "a" or "b" adds a thread at the live ANY at 17 that saves slot 15 on each step, so a list of n threads
    # holds n vectors. The copy of the entry to 6 that saves slot 4 is dropped by the dedup.
    return report_image({6: Instruction(RANGE, ord("a"), ord("b"), 105).encode(),
                         17: Instruction(ANY, 0, 0, 105, live=True).encode(),
                         101: ClosureEntry(6, 0, True).encode(),
                         105: ClosureEntry(17, 1 << 15).encode(),
                         106: ClosureEntry(6, 1 << 4, True).encode()}, {0: RuleEntry(101, False)})


def full_banks():
    rng = random.Random(33)
    vectors = VectorFile("full_banks", "a thread and a vector more on every byte, up to every capture vector")
    vectors.configure({0: "a saving live thread more on each byte"}, image=full_banks_image())

    def text(length):
        return bytes(rng.choice(b"ab") for _ in range(length))

    for length in (40, 100, 126):
        vectors.exhausting.add(vectors.window(0, text(length), note=f"{length} bytes, no match"))
    vectors.comment("127 bytes fill every vector, and the dropped copy's bank waits until the time-out")
    for _ in range(3):
        vectors.starved.add(vectors.window(0, text(127), note="127 bytes, unverified"))
        vectors.exhausting.add(vectors.window(0, text(126), note="126 bytes, no match"))
    vectors.comment("128 bytes: the vectors run out a step before the list limit, either status")
    vectors.starved.add(vectors.window(0, text(128), note="128 bytes, either status"))
    vectors.exhausting.add(vectors.window(0, text(30), note="30 bytes after the time-outs"))

    def check(results):
        statuses = [result.status for result in results]
        assert statuses == [NO_MATCH] * 3 + [UNVERIFIED, NO_MATCH] * 3 + [UNVERIFIED, NO_MATCH]
        assert [result.either for result in results].count(True) == 1
        assert max(results[2].list_sizes) == 127 and results[2].peak_vectors == ALL_VECTORS - 2
    return vectors, check


# passed BACKREF

def passed_backref_image(saves, anchored=True):
    # The entry at 96 sets group 1 to (p, p) on the way to the ANY at 0, which enters the BACKREF at 1 through 97.
    # Group 1 is empty, so 97 expands to 98, whose own entry at 1 carries the given saves and must be skipped.
    return report_image({0: Instruction(ANY, 0, 0, 97).encode(),
                         1: Instruction(BACKREF, 1, 0, 98, live=True).encode(),
                         2: Instruction(RANGE, ord("x"), ord("x"), 4).encode(),
                         4: Instruction(MATCH).encode(),
                         96: ClosureEntry(0, 1 << 2 | 1 << 3, True).encode(),
                         97: ClosureEntry(1, 1 << 15, True, backref=True, group=1, empty=98).encode(),
                         98: ClosureEntry(1, saves, False, backref=True, group=1, empty=98).encode(),
                         99: ClosureEntry(2, 0, True).encode()}, {0: RuleEntry(96, anchored)})


def passed_backref():
    vectors = VectorFile("passed_backref", "an entry at the BACKREF that its group's expansion passed, with saves "
                                           "of its own")
    shapes = [(1 << 3 | 1 << 15, True, "saves slots 3 and 15, anchored"),
              (1 << 2 | 1 << 15, True, "saves slots 2 and 15, anchored"),
              (1 << 3, True, "saves slot 3, anchored"),
              (1 << 2 | 1 << 3 | 1 << 15, True, "saves slots 2, 3 and 15, anchored"),
              (1 << 15, True, "saves slot 15, anchored"),
              (1 << 3 | 1 << 15, False, "saves slots 3 and 15, unanchored")]
    tags = []
    for saves, anchored, note in shapes:
        vectors.configure({0: f"the passed BACKREF's entry {note}"}, image=passed_backref_image(saves, anchored))
        for data in (b"aax", b"ax", b"aaax", b"axx", b"abx", b"aaxa"):
            # "ax" and "axx" match through 98's entry to 2 at the first position
            tags.append(vectors.window(0, data))

    def check(results):
        by_tag = {result.tag: result for result in results}
        anchored = [by_tag[tag].status for tag in tags[:30]]
        assert anchored == [NO_MATCH, MATCHED, NO_MATCH, MATCHED, NO_MATCH, NO_MATCH] * 5
        assert by_tag[tags[30]].slots[2:4] == (1, 1)
    return vectors, check


# successors of a thread

def fanout_image(size, closures):
    # Instruction j steps on any byte to closure j mod closures, and closure c holds size entries to instructions
    # size * c to size * c + size - 1, so that after a few bytes every list holds every instruction.
    words = {}
    for closure in range(closures):
        for index in range(size):
            words[EPSILON_BASE + size * closure + index] = ClosureEntry(size * closure + index, 0,
                                                                          index == size - 1).encode()
    for address in range(size * closures):
        words[address] = Instruction(ANY, 0, 0, EPSILON_BASE + size * (address % closures)).encode()
    return report_image(words, {0: RuleEntry(EPSILON_BASE, True)})


def forking_image(threads, live=False):
    # Instruction i forks on any byte to 2i and 2i + 1 mod threads, so that a list doubles until it holds every
    # instruction. At live addresses every thread holds vector 0.
    words = {}
    for address in range(threads):
        target0 = 2 * address % threads
        target1 = (2 * address + 1) % threads
        word = Instruction(ANY, 0, 0, target0, target1, fork=True, live=live).encode()
        assert word == 0x400000003 | target0 << 20 | target1 << 27 | live << 40, (threads, address, hex(word))
        words[address] = word
    return report_image(words, {0: RuleEntry(0, True)})


FORKING_THREADS = (48, 64, 80, 94)
LIVE_FORKING_THREADS = (48, 94)
FORKING_BYTES = 300


def fanout_timed():
    # Each program's configuration is written between windows while the engine is idle, and those cycles count
    # against the ratio, so a long window follows each short one and keeps them near 1% of the file. A forking
    # program has one window only, so it writes just the words that differ from the program before.
    vectors = VectorFile("fanout_timed", "timed windows whose threads have two to five successors each, and "
                                         "forking lists that double up to 48, 64, 80 and 94 threads, at plain "
                                         "addresses and, with 48 and 94, at live ones")
    shapes = [(5, 6, ((120, 100), (1100, 100), (200, 0))),
              (2, 12, ((200, 100), (1450, 100))),
              (3, 8, ((200, 100), (1450, 100))),
              (4, 6, ((200, 100), (1450, 100)))]
    for size, closures, windows in shapes:
        image = vectors.configure({0: f"{size * closures} ANY steps, closures of {size} entries"},
                                  image=fanout_image(size, closures))
        for length, offset in windows:
            vectors.window(0, b"w" * length, offset=offset, note=f"{length} bytes of 'w'")
    for threads in FORKING_THREADS:
        image = vectors.configure({0: f"{threads} forking ANY steps"}, image=forking_image(threads), over=image)
        vectors.window(0, b"w" * FORKING_BYTES, note=f"{FORKING_BYTES} bytes of 'w'")
    for threads in LIVE_FORKING_THREADS:
        image = vectors.configure({0: f"{threads} forking ANY steps at live addresses"},
                                  image=forking_image(threads, live=True), over=image)
        vectors.window(0, b"w" * FORKING_BYTES, note=f"{FORKING_BYTES} bytes of 'w'")

    def check(results):
        assert all(result.status == NO_MATCH for result in results)
        windows = iter(results)
        for size, closures, shape_windows in shapes:
            for length, _ in shape_windows:
                sizes = next(windows).list_sizes
                assert len(sizes) == length + 1
                full = sizes.index(size * closures)
                assert full <= 4 and sizes[full:] == [size * closures] * (length + 1 - full)
        for threads in FORKING_THREADS + LIVE_FORKING_THREADS:
            sizes = next(windows).list_sizes
            assert sizes == [min(1 << step, threads) for step in range(FORKING_BYTES + 1)]
        costs = [result.cost for result in results]
        assert costs[:3] == [965, 8805, 1605] and costs[3:9:2] == [1206, 1206, 1206], costs
        assert costs[9:] == [3578, 4758, 5934, 7110, 3578, 7110], costs
    return vectors, check


def forking_vectors_image(region):
    # The live forking region of forking_image, entered from the RANGE "s" at 90, which saves slot 0, so that each
    # "s" of an unanchored window starts a vector of its own that doubles until it holds the whole region.
    words = {address: Instruction(ANY, 0, 0, 2 * address % region, (2 * address + 1) % region, fork=True,
                                  live=True).encode() for address in range(region)}
    words[90] = Instruction(RANGE, ord("s"), ord("s"), 0, slot=0, save=True, live=True).encode()
    return report_image(words, {0: RuleEntry(90, False)})


FORKING_VECTORS = ((48, 2), (32, 3), (16, 6), (8, 12))


def fanout_vectors():
    # Not in the sign-off bench: the engine misses the cost formula on these lists, whose live threads hold
    # several vectors, and the file keeps the miss measurable with the fanout test.
    vectors = VectorFile("fanout_vectors", "timed forking lists at live addresses whose threads hold two, three, six "
                                           "and twelve vectors")
    image = None
    for region, starts in FORKING_VECTORS:
        image = vectors.configure({0: f"{region} live forking ANY steps entered on 's'"},
                                  image=forking_vectors_image(region), over=image)
        vectors.window(0, b"s" * starts + b"w" * FORKING_BYTES, note=f"{starts} of 's', {FORKING_BYTES} of 'w'")

    def check(results):
        assert all(result.status == NO_MATCH for result in results)
        for result, (region, starts) in zip(results, FORKING_VECTORS):
            assert max(result.list_sizes) == region * starts + 1, (region, starts, result.list_sizes)
    return vectors, check


# lists of exactly 128 threads

class FullList:
    # Addresses are taken in order from the live tree's root at 0, so node i forks to 2i + 1 and 2i + 2, and each
    # leaf holds the four vectors of the root's entries.
    def __init__(self, leaves, doubled=0):
        self.words, self.closure, self.finish = small_program()
        for node in range(leaves - 1):
            self.put(node, Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True))
        self.used = 2 * leaves - 1
        for leaf in range(leaves - 1, self.used):
            self.put(leaf, Instruction(ANY, 0, 0, leaf, leaf, leaf >= self.used - doubled, live=True))
        self.roots = [ClosureEntry(0, 1 << (8 + index)) for index in range(4)]

    def put(self, address, instruction):
        self.words[address] = instruction.encode()

    def take(self):
        self.used += 1
        return self.used - 1

    def loop(self, opcode=ANY, byte=0, twice=False):
        address = self.take()
        self.put(address, Instruction(opcode, byte, byte, address, address if twice else 0, twice, live=twice))
        return address

    def watcher(self, byte, target, save=False, stop=False):
        loop, test = self.take(), self.take()
        self.put(test, Instruction(RANGE, byte, byte, target, slot=0, save=save))
        body = self.closure(ClosureEntry(loop), ClosureEntry(test))
        self.put(loop, Instruction(NRANGE, byte, byte, body) if stop else Instruction(ANY, 0, 0, body))
        return loop

    def match_watcher(self):
        match = self.take()
        self.put(match, Instruction(MATCH))
        return self.watcher(ord("z"), match, save=True, stop=True)


def full_list_image(leaves, plain_last=0, doubled=0, doublers=0):
    program = FullList(leaves, doubled)
    seeds = program.roots + [ClosureEntry(program.match_watcher())]
    if plain_last:
        spawned = [program.loop(NRANGE, ord("k")) for _ in range(plain_last)]
        seeds.append(ClosureEntry(program.watcher(ord("k"), program.closure(*map(ClosureEntry, spawned)))))
    # plain loops up to the limit
    fill = LIST_LIMIT - 4 * leaves - 2 - (2 if plain_last else 0) - plain_last - doublers
    seeds += [ClosureEntry(program.loop()) for _ in range(fill)]
    seeds += [ClosureEntry(program.loop(NRANGE, ord("k"))) for _ in range(plain_last)]
    seeds += [ClosureEntry(program.loop(twice=True)) for _ in range(doublers)]
    return program.finish({0: RuleEntry(program.closure(*seeds), True)}, program.used)


def full_restart_image(leaves):
    program = FullList(leaves)
    loop, seed = program.take(), program.take()
    program.put(seed, Instruction(RANGE, ord("q"), ord("q"), program.closure(*program.roots)))
    fills = [program.loop() for _ in range(LIST_LIMIT - 4 * leaves - 4)]
    watch = program.match_watcher()
    program.put(loop, Instruction(ANY, 0, 0, program.closure(
        ClosureEntry(loop), ClosureEntry(seed), ClosureEntry(watch), *map(ClosureEntry, fills))))
    return program.finish({0: RuleEntry(program.closure(ClosureEntry(loop)), False)}, program.used)


def burst_keeps(size, quiet):
    while True:
        yield (1 << size) - 1
        yield from [0] * quiet


FULL_LIST_PACES = (("back to back", 0, None),
                   ("one byte a beat, 60 beats apart", 60, None),
                   ("one byte a beat, 30 beats apart", 30, None),
                   ("8-byte beats, 300 quiet beats between", 0, (8, 300)),
                   ("4-byte beats, 150 quiet beats between", 0, (4, 150)),
                   ("2-byte beats, 70 quiet beats between", 0, (2, 70)))


def list_full():
    vectors = VectorFile("list_full", "lists of exactly 128 threads whose close marker reaches DP after their 32nd "
                                      "word, at six paces of the payload")

    def windows(data, note):
        for pace, spread, burst in FULL_LIST_PACES:
            keeps = burst_keeps(*burst) if burst else None
            vectors.window(0, data, note=f"{note}, {pace}", keeps=keeps, spread=spread)

    fill = b"a"
    vectors.comment("first configuration: 30 live leaves of four vectors each, a watcher pair for 'z' and six plain")
    vectors.comment("loops make lists of 128 threads from the sixth on, and each step reads a list that DP may not")
    vectors.comment("have closed yet")
    vectors.configure({0: "128 threads, steady"}, image=full_list_image(30))
    windows(fill * 14 + b"z" + fill * 2, "steady lists, match on the 'z'")

    vectors.comment("second configuration: the list's last word holds four plain loops that die on 'k', and a watcher")
    vectors.comment("earlier in the list adds four loops on 'k', so the step on 'k' packs its 32nd word before its")
    vectors.comment("last slot")
    vectors.configure({0: "128 threads, last word dies on k"}, image=full_list_image(29, plain_last=4))
    windows(fill * 8 + b"k" + fill * 3 + b"z" + fill, "k at 8, match on the 'z'")
    windows(fill * 8 + b"kz" + fill, "k at 8, z right after")

    for doublers, loops in ((1, "one live loop that steps to itself"), (2, "two live loops that step to themselves"),
                            (3, "three live loops that step to themselves")):
        vectors.comment(f"the list ends in {loops} twice, and DP drops the second copies after the 128th thread")
        image = full_list_image(30, doublers=doublers)
        vectors.configure({0: f"128 threads, {doublers} doubled last"}, image=image)
        windows(fill * 10 + b"z" + fill * 2, f"{doublers} doubled last, match on the 'z'")

    vectors.comment("the last five leaves step to themselves twice, so DP takes their duplicates among the tree's pairs")
    vectors.configure({0: "128 threads, 5 leaves doubled"}, image=full_list_image(30, doubled=5))
    windows(fill * 10 + b"z" + fill * 2, "5 doubled leaves, match on the 'z'")

    vectors.comment("unanchored: the restart names a loop that is already in the list, and as that copy is dropped")
    vectors.comment("the terminator adds only the close marker")
    vectors.configure({0: "128 threads, dropped restart"}, image=full_restart_image(30))
    windows(b"aq" + fill * 10 + b"z" + fill * 2, "q at 1, match on the 'z'")

    def check(results):
        assert len(results) == 8 * len(FULL_LIST_PACES)
        for result in results:
            assert result.status == MATCHED, (hex(result.tag), result.status)
            assert max(result.list_sizes) == LIST_LIMIT, (hex(result.tag), result.list_sizes)
    return vectors, check


# restart threads at live addresses

def live_restart_image(leaves, fillers):
    # Four trees of live forking nodes hold a vector each, started by the restart's step on "q", which saves slot 8.
    # The last leaf of each tree steps to itself and to the live RANGE "z" at L, whose thread reads the MATCH. The
    # restart names L with vector 0 on every byte, and the plain loops follow the first tree in every list, so the
    # first thread of a list holds the first tree's vector. With four full trees a list holds 4 x (leaves + 1)
    # tree threads, the loops, and the restart's two threads.
    words, closure, finish = small_program()
    nodes = leaves - 1
    for node in range(nodes):
        words[node] = Instruction(ANY, 0, 0, 2 * node + 1, 2 * node + 2, True, live=True).encode()
    last = 2 * leaves - 2
    live_z, match, gate = last + 1, last + 2, last + 3
    for leaf in range(nodes, last + 1):
        words[leaf] = Instruction(ANY, 0, 0, leaf, live_z if leaf == last else leaf, leaf == last, live=True).encode()
    words[live_z] = Instruction(RANGE, ord("z"), ord("z"), match, live=True).encode()
    words[match] = Instruction(MATCH).encode()
    words[gate] = Instruction(RANGE, ord("q"), ord("q"), 0, slot=8, save=True).encode()
    loops = list(range(gate + 1, gate + 1 + fillers))
    for loop in loops:
        words[loop] = Instruction(ANY, 0, 0, loop).encode()
    entry = closure(ClosureEntry(gate), ClosureEntry(live_z), *map(ClosureEntry, loops))
    return finish({0: RuleEntry(entry, False)}, loops[-1] + 1 if loops else gate + 1)


def live_restart():
    vectors = VectorFile("live_restart", "lists over the limit by the restart's vector 0 at a live address that the "
                                         "list's first vector holds as well")
    leaves = 24
    tree_threads = 4 * (leaves + 1)
    cases = ((27, b"", LIST_LIMITED, "the restart's thread at the live RANGE is the 129th"),
             (26, b"", NO_MATCH, "the lists hold 128 threads"),
             (25, b"z" + b"a" * 3, MATCHED, "the lists hold 127 threads and match on the 'z'"))
    for fillers, end, status, note in cases:
        vectors.comment(f"four trees of {leaves} live leaves, {fillers} plain loops and the restart's two threads: "
                        f"{tree_threads + fillers + 2} threads once the trees are full")
        vectors.configure({0: f"four live trees, {fillers} loops"}, image=live_restart_image(leaves, fillers))
        for gap in (0, 3):
            data = (b"q" + b"a" * gap) * 4 + b"a" * 12 + end
            vectors.window(0, data, note=f"'q' every {gap + 1} bytes, {note}")

    def check(results):
        statuses = [status for _, _, status, _ in cases for _ in range(2)]
        assert [result.status for result in results] == statuses, [result.status for result in results]
        assert all(max(result.list_sizes) == LIST_LIMIT for result in results[:4])
    return vectors, check


BUILDERS = {
    "directed": directed,
    "workload": workload,
    "backref": backref,
    "backref_timed": backref_timed,
    "map_timed": map_timed,
    "errors": errors,
    "config": config,
    "config_kept": config_kept,
    "banks": banks,
    "fork": fork,
    "dedup_held": dedup_held,
    "early": early,
    "random1": randomized(1, False, 40),
    "random2": randomized(2, False, 40),
    "random3": randomized(3, True, 40),
    "long": long_stream,
    "list_limit": list_limit,
    "list_limit_held": list_limit_held,
    "list_limit_last": list_limit_last,
    "wide_lanes": wide_lanes,
    "wide_cut": wide_cut,
    "short_step": short_step,
    "killed_step": killed_step,
    "full_banks": full_banks,
    "passed_backref": passed_backref,
    "fanout_timed": fanout_timed,
    "list_full": list_full,
    "live_restart": live_restart,
    "fanout_vectors": fanout_vectors,
}


def main():
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("names", nargs="*", help="files to write (default: all)")
    parser.add_argument("--output", default=str(OUTPUT))
    parser.add_argument("--summary", action="store_true", help="print windows, statuses and costs")
    arguments = parser.parse_args()
    for name in arguments.names or BUILDERS:
        vectors, check = BUILDERS[name]()
        results = vectors.write(arguments.output, check)
        statuses = {}
        for result in results:
            statuses[result.status] = statuses.get(result.status, 0) + 1
        print(f"{name}.vec: {len(results)} windows, {vectors.compared} equal to re, statuses {dict(sorted(statuses.items()))}, "
              f"K {cost_sum(results)}, W {largest_cost(results)}, peak vectors {max((r.peak_vectors for r in results), default=0)}")
        if arguments.summary:
            for result in results:
                print(f"  {result.tag:06x} status {result.status} slots {result.slots[:4]} "
                      f"reads {len(result.list_sizes)} max T {max(result.list_sizes, default=0)} "
                      f"cost {result.cost}")


if __name__ == "__main__":
    main()
