import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import vectors  # noqa: E402
from model.cost import read_cost, window_cost  # noqa: E402
from model.engine import Beat, Engine, Packet, make_packet  # noqa: E402
from model.generate import PatternMaker, fitting_rule, likely_text  # noqa: E402
from model.isa import (  # noqa: E402
    ABORTED, ANY, BACKREF, BAD_RANGE, BAD_RULE, EPSILON_BASE, FAIL, FRAMING_ERROR, MATCH, MATCHED, NO_MATCH,
    LIST_LIMITED, RANGE, UNSET, UNVERIFIED, ClosureEntry, Instruction, RuleEntry, candidate_descriptor,
    program_descriptor, result_word, rule_descriptor,
)
from model.loader import LoadError, load  # noqa: E402
from model.machine import Program, Window, run_window  # noqa: E402
from model.pattern import PatternError, translate  # noqa: E402
from model.reference import python_slots  # noqa: E402


def run(text, data, offset=0, **options):
    image = load({0: translate(text)}, **options)
    rule = image.rules[0]
    return run_window(image.words, rule.entry, rule.anchored, data, offset)


def spans(outcome, groups=2):
    slots = outcome.slots
    return [(slots[2 * g], slots[2 * g + 1]) for g in range(groups)]


# encodings

def test_instruction_round_trip():
    item = Instruction(RANGE, 0x41, 0x5A, 17, 99, True, 9, True, True)
    assert Instruction.decode(item.encode()) == item
    assert item.encode() >> 41 == 0


def test_closure_entry_round_trip():
    item = ClosureEntry(95, 0x8003, True, True, True, 6, 127)
    assert ClosureEntry.decode(item.encode()) == item
    assert item.encode() >> 36 == 0


def test_descriptor_fields():
    assert candidate_descriptor(0xABCDEF, 0x1234, 0x0056, 7, 0x9999) == (
        0xABCDEF | 0x9999 << 24 | 0x1234 << 40 | 0x56 << 56 | 7 << 72)
    assert program_descriptor(127, 1) >> 94 == 1 and program_descriptor(127, 1) >> 64 & 0x7F == 127
    word = rule_descriptor(15, RuleEntry(100, True, True))
    assert word >> 94 == 2 and word >> 64 & 0xF == 15 and word & 0x1FF == 100 | 1 << 7 | 1 << 8


def test_result_layout():
    slots = [UNSET] * 16
    slots[0], slots[15] = 3, 0x1234
    word = result_word(0x000042, MATCHED, slots)
    assert word & 0xFFFFFF == 0x42 and word >> 24 & 0xFF == 1
    assert word >> 32 & 0xFFFF == 3 and word >> (32 + 16 * 15) == 0x1234


# cost

@pytest.mark.parametrize("threads, cycles", [(1, 6), (24, 6), (25, 7), (32, 8), (96, 24), (128, 32)])
def test_read_cost(threads, cycles):
    assert read_cost(threads) == cycles


def test_window_cost_counts_end_read():
    outcome = run("x[^\\n]{0,30}y", b"x" * 256)
    assert outcome.status == NO_MATCH
    assert len(outcome.list_sizes) == 257
    assert max(outcome.list_sizes) == 32
    assert outcome.cost == window_cost(outcome.list_sizes)


# the review's cases

@pytest.mark.parametrize("text, data, expected", [
    ("ax|by|cz|dw|ev", b"aby", [(1, 3)]),
    ("([a-z]+)=\\1", b"ab=ab", [(0, 5), (0, 2)]),
    ("(\\w+) \\1", b"the the", [(0, 7), (0, 3)]),
    ("^([a-z]+)-\\1", b"ab-ab", [(0, 5), (0, 2)]),
    ("(a*)b\\1c", b"bc", [(0, 2), (0, 0)]),
    ("(aa)a*\\1", b"aaaa", [(0, 4), (0, 2)]),
    ("(a*)(?:\\1)*b", b"b", [(0, 1), (0, 0)]),
])
def test_review_cases(text, data, expected):
    outcome = run(text, data, offset=10)
    assert outcome.status == MATCHED
    assert spans(outcome, len(expected)) == [(s + 10, e + 10) for s, e in expected]


def test_history_boundary():
    group = bytes(random.Random(1).choice(b"abcdefgh") for _ in range(127))
    decided = run("^([a-y]+)z\\1", group + b"z" + group)
    assert decided.status == MATCHED and spans(decided) == [(0, 255), (0, 127)]
    group += b"a"
    assert run("^([a-y]+)z\\1", group + b"z" + group).status == UNVERIFIED


def test_second_empty_backreference_is_unverified():
    # both groups can be empty at every start, so every window meets the pair
    assert run("(a*)(b*)\\1\\2c", b"c").status == UNVERIFIED
    assert run("(a*)(b*)\\1\\2c", b"ababc").status == UNVERIFIED
    assert spans(run("(a+)(b*)\\1\\2c", b"aac"), 3) == [(0, 3), (0, 1), (1, 1)]


def test_unset_group_fails():
    assert run("(a)?b\\1", b"b").status == NO_MATCH


def test_list_limit():
    outcome = run("(a+)b\\1", b"a" * 160)
    assert outcome.status == LIST_LIMITED
    assert outcome.list_sizes[-1] == 127 and len(outcome.list_sizes) == 64


def test_live_dedup_keeps_other_vectors():
    # every start position keeps its own threads at the live loop and at the 'b'
    outcome = run("(a+)b\\1", b"a" * 40)
    assert outcome.list_sizes[:5] == [1, 3, 5, 7, 9]
    plain = run("(a+)b", b"a" * 40)
    assert max(plain.list_sizes) <= 3


def test_live_dedup_drops_same_vector():
    # two successors at a live address from one source, with no save between, are one thread
    words = [0] * 128
    words[0] = Instruction(RANGE, ord("a"), ord("a"), 1, 1, True, live=True).encode()
    words[1] = Instruction(RANGE, ord("a"), ord("a"), 1, 2, True, live=True).encode()
    words[2] = Instruction(MATCH).encode()
    outcome = run_window(words, 0, True, b"aaa")
    assert outcome.list_sizes == [1, 1, 2, 2]
    words[96] = ClosureEntry(1, 1 << 4, True).encode()
    words[0] = Instruction(RANGE, ord("a"), ord("a"), 96, 96, True, live=True).encode()
    outcome = run_window(words, 0, True, b"aaa")
    assert outcome.list_sizes[:2] == [1, 2]


def test_passed_backreference_is_skipped_whatever_its_group():
    # the entry at 97 names the BACKREF passed empty, and its own save makes the group look set
    words = [0] * 128
    words[0] = Instruction(RANGE, ord("a"), ord("a"), 96).encode()
    words[1] = Instruction(BACKREF, 1, 0, 2, live=True).encode()
    words[2] = Instruction(MATCH).encode()
    words[96] = ClosureEntry(1, 1 << 15, True, True, True, 1, 97).encode()
    words[97] = ClosureEntry(1, 1 << 2 | 1 << 15, False, True, True, 1, 97).encode()
    words[98] = ClosureEntry(2, 0, True).encode()
    words[99] = ClosureEntry(0, 1 << 2 | 1 << 3, True).encode()
    outcome = run_window(words, 99, True, b"a")
    assert outcome.list_sizes == [1, 1] and outcome.status == MATCHED


def test_match_cut_off_and_restart_stop():
    outcome = run("a|ab", b"abab")
    assert outcome.status == MATCHED and spans(outcome, 1) == [(0, 1)]
    assert len(outcome.list_sizes) == 2


def test_match_end_only_at_end():
    assert run("a$", b"aab").status == NO_MATCH
    assert spans(run("a$", b"baa"), 1) == [(2, 3)]


def test_closure_to_address_127():
    image = load({0: translate("ax|by|cz|dw|ev")}, open_closure=0)
    entry = image.rules[0].entry
    assert entry + 5 == 128
    assert not any(ClosureEntry.decode(image.words[a]).last for a in range(entry, 128))
    outcome = run_window(image.words, entry, False, b"qqev")
    assert spans(outcome, 1) == [(2, 4)]


def test_empty_iteration_ends_a_counted_repeat():
    outcome = run("(?:(a{0,2}?|b)){0,2}c", b"ac")
    assert spans(outcome, 2) == [(0, 2), (1, 1)]


@pytest.mark.parametrize("text", ["a{,2}b", "a{,}", "x{", "x{1", "[a-]+", "[]a]+", "[^]a]", "\\x61+",
                                  "()a", "a||b", "|a", "(a){0}b", "[\\]a]", "\\.", "a.b", "\\\\",
                                  "x\\{", "[^\\d\\s]+", "\\W\\w"])
def test_syntax_agrees_with_re(text):
    image = load({0: translate(text)})
    entry = image.rules[0]
    for length in range(1, 4):
        for letters in itertools.product(b"ab{,]-.\\ 1", repeat=length):
            data = bytes(letters)
            outcome = run_window(image.words, entry.entry, entry.anchored, data)
            got = outcome.slots if outcome.status == MATCHED else None
            assert got == python_slots(text, data), data


# loader and translator failures

def test_loader_fails_on_too_many_instructions():
    with pytest.raises(LoadError):
        load({0: translate("a{97}")})


def test_loader_fails_on_too_many_closure_entries():
    with pytest.raises(LoadError):
        load({0: translate("((a)|(b)|(c)|(d))+"), 1: translate("((e)|(f)|(g)|(h))+")})


@pytest.mark.parametrize("text", ["(?=a)", "a**", "\\7", "a^b", "^a|b", "(a", "a)", "[b-a]", "\\q", "a{1}{2}",
                                  "a{2,1}", "(?P<x>a)", "\\b"])
def test_translator_rejects(text):
    with pytest.raises(PatternError):
        translate(text)


# survivor queue overflow program

def test_fork_tree_list_sizes():
    words = [0] * 128
    for address in range(48):
        words[address] = Instruction(RANGE, ord("a"), ord("a"), 2 * address, 2 * address + 1, True).encode()
    for address in range(48, 96):
        words[address] = Instruction(FAIL).encode()
    outcome = run_window(words, 0, True, b"a" * 10)
    assert outcome.list_sizes == [1, 2, 4, 8, 16, 32, 64, 96, 96, 96, 96]
    assert outcome.status == NO_MATCH


# live-pair table programs

def test_live_tree_fills_the_table():
    image = vectors.live_tree_image(False)
    outcome = run_window(image.words, image.rules[0].entry, True, b"a" * 6)
    assert outcome.list_sizes == [4, 8, 16, 32, 64, 128, 128]
    assert outcome.status == NO_MATCH


def test_live_tree_with_one_more_thread_overflows():
    image = vectors.live_tree_image(True)
    outcome = run_window(image.words, image.rules[0].entry, True, b"a" * 6)
    assert outcome.list_sizes == [4, 8, 16, 32, 64, 128]
    assert outcome.status == LIST_LIMITED


@pytest.mark.parametrize("data, slots", [(b"aaay", (0,) + (UNSET,) * 15), (b"aaaz", (0,) + (UNSET,) * 15)])
def test_thread_after_a_duplicate_matches(data, slots):
    image = vectors.live_tree_image(False)
    outcome = run_window(image.words, image.rules[1].entry, True, data)
    assert outcome.status == MATCHED and outcome.slots == slots
    assert outcome.list_sizes == [1, 1, 2, 3, 2]


def test_mixed_trees_hold_exactly_128_threads():
    image = vectors.mixed_tree_image()
    outcome = run_window(image.words, image.rules[0].entry, False, b"q" + b"a" * 7)
    assert outcome.list_sizes[5:] == [128] * 4
    assert outcome.status == NO_MATCH


def duplicate_spacing(image, data):
    # (candidates, list words) from each dropped duplicate back to the copy that was kept, in lists of 128
    program = Program(image.words)
    spacing = []

    class Recording(Window):
        def step(self, current, byte, position):
            if len(current) == 128:
                kept = {}
                for index, (address, vector) in enumerate(current.threads):
                    item = program.instructions[address]
                    for order, target in enumerate((item.target0, item.target1)):
                        key = (target, id(vector))
                        where = (2 * index + order, index // 4)
                        if key in kept:
                            spacing.append((where[0] - kept[key][0], where[1] - kept[key][1]))
                        else:
                            kept[key] = where
            return super().step(current, byte, position)

    outcome = Recording(program, image.rules[0].entry, True, data, 0).run()
    return outcome, spacing


def test_leaf_lists_meet_their_duplicates_at_every_spacing():
    candidates, words = set(), set()
    for partner in vectors.LEAF_PARTNERS.values():
        outcome, spacing = duplicate_spacing(vectors.leaf_image(partner), b"a" * 8)
        assert outcome.status == NO_MATCH and outcome.list_sizes[5:] == [128] * 4
        assert len(spacing) == 3 * 128
        candidates.update(distance for distance, _ in spacing)
        words.update(distance for _, distance in spacing)
    assert {1, 3, 5} <= candidates and max(candidates) >= 60
    assert {0, 1, 3, 5, 7} <= words


def test_leaf_list_with_more_threads_overflows():
    image = vectors.leaf_image(vectors.LEAF_PARTNERS["the leaf two on"])
    words = list(image.words)
    words[31] = Instruction(ANY, 0, 0, 31, 95, True, live=True).encode()
    outcome = run_window(words, image.rules[0].entry, True, b"a" * 8)
    assert outcome.status == LIST_LIMITED


# closure entries that add nothing

@pytest.mark.parametrize("forms", [("first", "beside"), ("second",)])
def test_idle_entries_add_nothing(forms):
    image = vectors.idle_image(forms)
    expected = [UNSET] * 16
    for rule in range(len(forms)):
        for lane in range(4):
            outcome = run_window(image.words, image.rules[rule].entry, True, b"x" + bytes([48 + lane]), 70)
            expected[5] = 71
            assert outcome.status == MATCHED and list(outcome.slots) == expected
    outcome = run_window(image.words, image.rules[len(forms)].entry, False, b"0", 80)
    expected[5] = 80
    assert outcome.status == MATCHED and list(outcome.slots) == expected


# empty-group expansion between other candidates

@pytest.mark.parametrize("rule, data", [(0, b"xz"), (1, b"xz"), (2, b"z"), (3, b"z"), (4, b"z")])
def test_expansion_comes_before_later_candidates(rule, data):
    image = vectors.walker_image()
    outcome = run_window(image.words, image.rules[rule].entry, False, data, 40)
    expected = [UNSET] * 16
    for slot in (12, 13, 15):
        expected[slot] = 41 if rule < 2 else 40
    assert outcome.status == MATCHED and list(outcome.slots) == expected


# history reads

def test_history_windows_read_every_index():
    file, _ = vectors.backref()
    failing = [window for window in file.windows if window[0] == "(.)\\1{3}" and len(window[1]) > 128]
    passing = [window for window in file.windows if window[0] == "^(?:(.)\\1)+$"]
    assert len(failing) == 1 and len(passing) == 2
    _, data, offset = failing[0]
    assert all(data[i] != data[i + 1] for i in range(131))
    assert {(offset + i) % 128 for i in range(131)} == set(range(128))
    starts = {(offset + i) % 128 for _, data, offset in passing for i in range(0, len(data) - 1, 2)}
    assert starts == set(range(128))


# early ends

def test_early_windows_end_before_their_last_byte():
    file, _ = vectors.early()
    results = file.run()
    ended = [r for (_, data, _), r in zip(file.windows, results) if len(r.list_sizes) + 100 < len(data)]
    assert len(ended) >= 7
    assert sum(len(data) for _, data, _ in file.windows) > 10 * sum(len(r.list_sizes) for r in results)


# stream rules

def stream(descriptors, packets):
    return [(r.tag & 0xFFFF, r.status) for r in Engine().run(descriptors, packets)]


def configuration(text="ab+c"):
    return load({0: translate(text)}).descriptors()


def test_pairing_older_newer_and_framing():
    config = configuration()
    descriptors = config + [candidate_descriptor(tag, 0, 4, 0) for tag in range(1, 7)]
    packets = [make_packet(b"abbc", 0xFFFF), make_packet(b"abbc", 1),
               make_packet(b"abbc", 3), make_packet(b"abb", 4),
               make_packet(b"abbcc", 5), make_packet(b"a", 6, iter([0x00, 0x00, 0x01, 0xFF]))]
    assert stream(descriptors, packets) == [(1, MATCHED), (2, ABORTED), (3, MATCHED),
                                            (4, FRAMING_ERROR), (5, FRAMING_ERROR),
                                            (6, FRAMING_ERROR)]


def test_tag_distance_32768_is_older():
    descriptors = configuration() + [candidate_descriptor(5, 0, 3, 0)]
    packets = [make_packet(b"abc", 5 + 0x8000), make_packet(b"abc", 5)]
    assert stream(descriptors, packets) == [(5, MATCHED)]


def test_null_keep_lanes():
    packet = Packet([Beat(0x62 << 56 | 0x61, 0x81, False, 1), Beat(0, 0, False, 1),
                     Beat(0x6362, 0x03, False, 1), Beat(0, 0, True, 1)])
    assert packet.payload() == b"abbc"
    assert stream(configuration() + [candidate_descriptor(1, 0, 4, 0)], [packet]) == [(1, MATCHED)]


def test_bad_range_and_bad_rule():
    config = configuration()
    descriptors = config + [candidate_descriptor(1, 65530, 4, 0), candidate_descriptor(2, 65531, 4, 0),
                            candidate_descriptor(3, 0, 0, 0), candidate_descriptor(4, 0, 3, 16),
                            candidate_descriptor(5, 0, 3, 1)]
    packets = [make_packet(b"zabc", 1), make_packet(b"abcz", 2), make_packet(b"abc", 4),
               make_packet(b"abc", 5)]
    result = Engine().run(descriptors, packets)
    assert [(r.status, r.slots[:2]) for r in result] == [
        (MATCHED, (65531, 65534)), (BAD_RANGE, (UNSET, UNSET)), (BAD_RANGE, (UNSET, UNSET)),
        (BAD_RULE, (UNSET, UNSET)), (BAD_RULE, (UNSET, UNSET))]


def test_configuration_in_order_with_candidates():
    first = configuration("cat")
    second = configuration("dog")
    descriptors = first + [candidate_descriptor(1, 0, 3, 0)] + second + [candidate_descriptor(2, 0, 3, 0)]
    packets = [make_packet(b"cat", 1), make_packet(b"cat", 2)]
    assert stream(descriptors, packets) == [(1, MATCHED), (2, NO_MATCH)]


def test_reset_invalidates_rules():
    engine = Engine()
    for descriptor in configuration():
        engine.decode(descriptor)
    engine.reset_core()
    assert engine.decode(candidate_descriptor(1, 0, 3, 0)).status == BAD_RULE


# against Python's re

def compare(seed, backrefs, patterns, texts):
    rng = random.Random(seed)
    maker = PatternMaker(rng, rng.choice(["abc", "ab", "abcd"]), backrefs=backrefs)
    compared = unverified = 0
    for _ in range(patterns):
        text, rule = fitting_rule(rng, maker)
        image = load({0: rule})
        entry = image.rules[0]
        groups = 7 if rule.backrefs else 8
        for _ in range(texts):
            data = likely_text(rng, rule, maker.alphabet, 1, 14)
            offset = rng.randrange(1000)
            outcome = run_window(image.words, entry.entry, entry.anchored, data, offset)
            if outcome.status in (UNVERIFIED, LIST_LIMITED):
                unverified += 1
                continue
            expected = python_slots(text, data, offset, groups)
            got = outcome.slots[:2 * groups] if outcome.status == MATCHED else None
            assert got == (expected[:2 * groups] if expected else None), (text, data)
            compared += 1
    return compared, unverified


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_patterns_equal_re(seed):
    compared, unverified = compare(seed, False, 300, 8)
    assert unverified == 0 and compared == 2400


@pytest.mark.parametrize("seed", [4, 5])
def test_random_backreferences_equal_re_when_decided(seed):
    compared, unverified = compare(seed, True, 300, 8)
    assert unverified < compared // 20


# generated files

def test_vector_files_are_current(tmp_path):
    for name, builder in vectors.BUILDERS.items():
        file, check = builder()
        file.write(tmp_path, check)
        assert (tmp_path / f"{name}.vec").read_text() == (ROOT / "tests" / "cases" / f"{name}.vec").read_text(), name


def test_workload_runs_to_the_last_byte():
    file, check = vectors.workload()
    results = file.run()
    check(results)
    assert 35000 <= sum(r.cost for r in results) <= 45000


# backreference checks and live pairs of the full-rate plan

def lists_of(image, rule, data, offset=0):
    program = Program(image.words)
    seen = []

    class Recording(Window):
        def step(self, current, byte, position):
            seen.append([(address, vector) for address, vector in current.threads])
            return super().step(current, byte, position)

    entry = image.rules[rule]
    outcome = Recording(program, entry.entry, entry.anchored, data, offset).run()
    return outcome, seen


def with_words(image, changes):
    words = list(image.words)
    for address, word in changes.items():
        words[address] = word
    return vectors.Image(words, image.rules, image.instructions_used, image.entries_used)


@pytest.mark.parametrize("lane", range(4))
def test_vector_zero_follows_an_empty_group_in_its_lane(lane):
    image = vectors.vector_zero_image()
    outcome, seen = lists_of(image, lane, b"xy", 20)
    assert outcome.status == NO_MATCH
    first = seen[0]
    assert first[lane][1].slots[6] == first[lane][1].slots[7] == 20
    assert first[4 + lane][1].slots == (UNSET,) * 16
    entry = Window(Program(image.words), 0, True, b"", 0)
    assert not entry.group_empty(first[4 + lane][1], {0: 20, 15: 21}, 3)
    assert entry.group_empty(first[lane][1], {0: 20, 15: 21}, 3)


@pytest.mark.parametrize("rule, place", [(0, 1), (1, 5)])
def test_match_hides_a_backreference_129_bytes_back(rule, place):
    image = vectors.hidden_history_image()
    data = b"a" + b"b" * 127 + b"zq"
    outcome, seen = lists_of(image, rule, data, 300)
    assert outcome.status == MATCHED
    program = Program(image.words)
    last = seen[-1]
    assert program.instructions[last[0][0]].opcode == MATCH
    assert program.instructions[last[place][0]].opcode == BACKREF
    assert last[place][1].slots[15] - last[place][1].slots[2] == 129
    shown = {0: 4, 1: 13}[rule]
    exposed = with_words(image, {shown: Instruction(RANGE, ord("z"), ord("z"), 2).encode()})
    assert lists_of(exposed, rule, data, 300)[0].status == UNVERIFIED


@pytest.mark.parametrize("rule, data, offset", [(0, b"aaatxm", 195), (1, b"a" * 199 + b"txm", 0),
                                                (2, b"aaatum", 500)])
def test_backreference_checks_come_before_the_history(rule, data, offset):
    image = vectors.check_order_image()
    outcome, seen = lists_of(image, rule, data, offset)
    assert outcome.status == MATCHED
    program = Program(image.words)
    threads = [vector for threads in seen for address, vector in threads
               if program.instructions[address].opcode == BACKREF]
    assert len(threads) == 1
    start, end, began = threads[0].slots[4], threads[0].slots[5], threads[0].slots[15]
    assert {0: start == UNSET and began == 199, 1: end == UNSET and began - start == 200,
            2: start == began + 1}[rule]


def test_same_start_stays_as_the_129th_thread():
    image = vectors.same_start_image()
    data = b"b" * 130 + b"t" + b"a" * 8
    outcome, seen = lists_of(image, 0, data)
    assert outcome.status == LIST_LIMITED
    backref = seen[131][0][1]
    assert backref.slots[4] == backref.slots[15] == 131 and backref.slots[5] == 0
    assert data[131 % 128] != data[131]
    dies = with_words(image, {64: Instruction(FAIL).encode()})
    outcome = lists_of(dies, 0, data)[0]
    assert outcome.status == NO_MATCH and outcome.list_sizes[-4:] == [128] * 4


def test_close_group_pair_meets_the_next_list():
    image = vectors.close_pair_image()
    outcome, seen = lists_of(image, 0, b"ab" * 10 + b"m", 40)
    assert outcome.status == MATCHED and outcome.slots[2] == 60 and outcome.slots[3] == UNSET
    for before, after in zip(seen[1::2], seen[2::2]):
        assert before[-1][0] == 0 and after[2][0] == 0 and before[-1][1] is after[2][1]
    assert lists_of(image, 1, b"m", 60)[0].slots[2] == 60


def test_flushed_window_leaves_no_pairs():
    image = vectors.keeper_image()
    assert lists_of(image, 0, b"a" * 8)[0].status == LIST_LIMITED
    outcome, seen = lists_of(image, 0, b"mm")
    assert outcome.status == MATCHED and outcome.slots[4] == 1
    assert seen[0][0] == (63, seen[0][0][1]) and seen[0][0][1].slots == (UNSET,) * 16


def test_exhausting_lists_keep_one_vector_free():
    image = vectors.exhausting_image()
    counts = vectors.vector_counts(Program(image.words), image.rules[0], b"abcdefgh" * 8 + b"z")
    assert max(counts) == vectors.EXHAUSTED_VECTORS
    assert counts[40:-1] == [vectors.EXHAUSTED_VECTORS] * (len(counts) - 41)


def test_exhausting_lists_with_one_more_thread_are_refused(tmp_path):
    file = vectors.VectorFile("exhausted", "one more thread a list")
    file.configure({0: "five threads a step"}, image=vectors.exhausting_image(fan=5, chain=25))
    file.exhausting.add(file.window(0, b"abcdefgh" * 5 + b"y"))
    with pytest.raises(AssertionError, match="holds 2"):
        file.write(tmp_path)


@pytest.mark.parametrize("instruction, expected", [
    (Instruction(ANY, 0, 0, 5), False),
    (Instruction(RANGE, 97, 122, 5, slot=3, save=True), True),
    (Instruction(ANY, 0, 0, 100), True),
    (Instruction(ANY, 0, 0, 5, 100, True), True),
    (Instruction(ANY, 0, 0, 5, 100, False), False),
    (Instruction(BACKREF, 1, 0, 5), True),
    (Instruction(MATCH, 0, 0, 100, slot=3, save=True), False),
    (Instruction(FAIL, 0, 0, 100), False),
])
def test_map_bit_follows_the_written_word(instruction, expected):
    assert vectors.map_bit(instruction.encode()) == expected


def test_map_words_put_two_plain_threads_ahead_of_two_with_map_bits():
    image = vectors.map_image(40, 40, False)
    lists = vectors.step_lists(Program(image.words), image.rules[0], b"abcdefgh" * 12 + b"z", 0)
    full = [threads for threads in lists if len(threads) == 82]
    assert len(full) == len(lists) - 39
    for threads in (full[0], lists[38]):
        bits = [vectors.map_bit(image.words[address]) for address, _ in threads]
        turned = len(threads) < 82
        assert bits[:80] == ([True, True, False, False] if turned else [False, False, True, True]) * 20


def test_wide_lanes_reach_every_chunk_shape():
    file, check = vectors.wide_lanes()
    check(file.run())


def test_wide_lanes_check_fails_on_a_changed_result():
    file, check = vectors.wide_lanes()
    results = file.run()
    changed = [r for r in results if r.status == MATCHED and 128 in r.list_sizes][0]
    changed.slots = (UNSET,) + changed.slots[1:] if changed.slots[0] != UNSET else (7,) + changed.slots[1:]
    with pytest.raises(AssertionError):
        check(results)


def test_wide_cut_windows_reach_their_chunks():
    file, check = vectors.wide_cut()
    check(file.run())


def test_wide_cut_check_fails_on_a_lost_walk():
    file, check = vectors.wide_cut()
    results = file.run()
    lost = [r for r in results if r.status == MATCHED and r.slots[2] != UNSET][-1]
    lost.status = NO_MATCH
    lost.slots = (UNSET,) * 16
    with pytest.raises(AssertionError):
        check(results)


def test_wide_cut_check_fails_when_an_idle_entry_is_taken():
    file, check = vectors.wide_cut()
    results = file.run()
    taken = [r for r in results if r.status == NO_MATCH][-2]
    taken.status = MATCHED
    with pytest.raises(AssertionError):
        check(results)
