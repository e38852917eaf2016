"""The list-limit status (8'h07) of the model: one cause alone, both in one step, the first step
that meets a limit, windows in a stream and the vector files' E lines."""

from pathlib import Path

import pytest
from types import SimpleNamespace

from model import engine, isa, loader, machine, pattern, vectors

ROOT = Path(__file__).resolve().parent.parent

# the five results of release 1.2's vectors that the list limit ends with 8'h07 from release 1.3
CHANGED = {("backref", 0x00000B), ("backref", 0x000024), ("errors", 0x010015), ("errors", 0x010017),
           ("fork", 0x000008)}


def model_modules():
    return SimpleNamespace(isa=isa, machine=machine, engine=engine, loader=loader, pattern=pattern, vectors=vectors)


def run_rule(eco, rule, data, offset=0):
    image = eco.vectors.limit_image()
    entry = image.rules[rule]
    return eco.machine.run_window(image.words, entry.entry, entry.anchored, data, offset)


def run_pattern(eco, text, data):
    image = eco.loader.load({0: eco.pattern.translate(text)})
    entry = image.rules[0]
    return eco.machine.run_window(image.words, entry.entry, entry.anchored, data)


def status_of(outcome):
    return outcome.status, outcome.either


# status codes

def test_list_limit_status_code():
    eco = model_modules()
    isa = eco.isa
    assert isa.LIST_LIMITED == 0x07 and isa.UNVERIFIED == 0x02 and isa.LIST_LIMIT == 128
    assert isa.result_word(0x123456, isa.LIST_LIMITED, (isa.UNSET,) * 16) >> 24 & 0xFF == 0x07


# one cause alone

@pytest.mark.parametrize("rule, data", [
    (0, b"a" * 8 + b"L" + b"a" * 7),
    (0, b"aL" + b"a" * 8),
    (2, b"aaK" + b"a" * 8 + b"L" + b"a" * 4),
])
def test_list_limit_alone(rule, data):
    eco = model_modules()
    outcome = run_rule(eco, rule, data)
    assert status_of(outcome) == (eco.isa.LIST_LIMITED, False)
    assert outcome.slots == (eco.isa.UNSET,) * 16


@pytest.mark.parametrize("data", [b"a" * 8 + b"N" + b"a" * 4, b"a" * 128 + b"Ha" + b"a", b"a" * 8 + b"N"])
def test_replay_limit_alone(data):
    eco = model_modules()
    outcome = run_rule(eco, 0, data)
    assert status_of(outcome) == (eco.isa.UNVERIFIED, False)
    assert outcome.slots == (eco.isa.UNSET,) * 16


def test_history_boundary_in_a_full_list():
    eco = model_modules()
    decided = run_rule(eco, 0, b"a" * 127 + b"Ha" + b"a", offset=100)
    assert decided.status == eco.isa.MATCHED and decided.slots[2:4] == (100, 101) and max(decided.list_sizes) == 128


def test_pattern_list_limit_keeps_its_lists():
    eco = model_modules()
    outcome = run_pattern(eco, "(a+)b\\1", b"a" * 160)
    assert status_of(outcome) == (eco.isa.LIST_LIMITED, False)
    assert outcome.list_sizes[-1] == 127 and len(outcome.list_sizes) == 64


def test_pattern_replay_limits_stay_unverified():
    eco = model_modules()
    assert run_pattern(eco, "(a*)(b*)\\1\\2c", b"c").status == eco.isa.UNVERIFIED
    group = b"abcdefgh" * 16
    assert run_pattern(eco, "^([a-y]+)z\\1", group + b"z" + group).status == eco.isa.UNVERIFIED


# both in one step

@pytest.mark.parametrize("rule, data", [
    (0, b"a" * 8 + b"M" + b"a" * 4),
    (0, b"a" * 128 + b"HL" + b"a" * 3),
    (0, b"a" * 128 + b"HM" + b"a"),
    (2, b"aaK" + b"a" * 8 + b"M" + b"a"),
    (0, b"a" * 8 + b"M"),
])
def test_both_in_one_step_allow_either(rule, data):
    eco = model_modules()
    outcome = run_rule(eco, rule, data)
    assert status_of(outcome) == (eco.isa.LIST_LIMITED, True)
    assert outcome.slots == (eco.isa.UNSET,) * 16


# the first step that meets a limit decides

@pytest.mark.parametrize("data, status", [
    (b"a" * 8 + b"NL" + b"a" * 3, "UNVERIFIED"),
    (b"a" * 128 + b"HaL" + b"a", "UNVERIFIED"),
    (b"a" * 8 + b"LN" + b"a" * 3, "LIST_LIMITED"),
    (b"a" * 120 + b"L" + b"a" * 7 + b"Ha", "LIST_LIMITED"),
    (b"a" * 120 + b"J" + b"a" * 7 + b"Ha", "LIST_LIMITED"),
    (b"a" * 8 + b"J" + b"a" * 11 + b"HN", "LIST_LIMITED"),
    (b"a" * 8 + b"JN" + b"a" * 3, "UNVERIFIED"),
])
def test_earlier_step_wins(data, status):
    eco = model_modules()
    outcome = run_rule(eco, 0, data)
    assert status_of(outcome) == (getattr(eco.isa, status), False)


def test_128_threads_are_no_limit():
    eco = model_modules()
    outcome = run_rule(eco, 0, b"a" * 8 + b"J" + b"a" * 4)
    assert outcome.status == eco.isa.NO_MATCH and max(outcome.list_sizes) == 128


def test_limited_step_ends_the_lists():
    eco = model_modules()
    outcome = run_rule(eco, 0, b"a" * 8 + b"L" + b"a" * 7)
    assert len(outcome.list_sizes) == 9 and outcome.list_sizes[-1] == 127


def test_limit_on_the_last_byte():
    eco = model_modules()
    assert status_of(run_rule(eco, 0, b"a" * 8 + b"L")) == (eco.isa.LIST_LIMITED, False)
    assert status_of(run_rule(eco, 0, b"a" * 8 + b"N")) == (eco.isa.UNVERIFIED, False)


def test_compare_after_the_last_byte_does_not_count():
    eco = model_modules()
    assert run_rule(eco, 0, b"a" * 128 + b"H").status == eco.isa.NO_MATCH


def test_match_before_the_trigger_stands():
    eco = model_modules()
    outcome = run_rule(eco, 0, b"a" * 8 + b"ZaaL")
    assert outcome.status == eco.isa.MATCHED and outcome.slots[0] == 8


# windows in a stream

def test_status_does_not_carry_over():
    eco = model_modules()
    file = eco.vectors.VectorFile("stream", "list limit, then other windows")
    file.configure({0: "127 threads", 1: "Z", 2: "restart"}, image=eco.vectors.limit_image())
    for rule, data in ((0, b"a" * 8 + b"L"), (0, b"a" * 8 + b"Zaa"), (0, b"a" * 8 + b"M"), (1, b"abZc"),
                       (0, b"a" * 10), (0, b"a" * 8 + b"N"), (0, b"a" * 8 + b"L")):
        file.window(rule, data)
    results = file.run()
    isa = eco.isa
    assert [(r.status, r.either) for r in results] == [
        (isa.LIST_LIMITED, False), (isa.MATCHED, False), (isa.LIST_LIMITED, True), (isa.MATCHED, False),
        (isa.NO_MATCH, False), (isa.UNVERIFIED, False), (isa.LIST_LIMITED, False)]
    limited = [r for r in results if r.status == isa.LIST_LIMITED]
    assert eco.engine.cost_sum(results) == sum(r.cost for r in results) and all(r.cost > 0 for r in limited)
    assert eco.engine.largest_cost(results) == max(r.cost for r in results)


# vector files

def test_either_results_are_written_as_e_lines(tmp_path):
    eco = model_modules()
    file = eco.vectors.VectorFile("either", "one window of each kind")
    file.configure({0: "127 threads", 1: "Z", 2: "restart"}, image=eco.vectors.limit_image())
    file.window(0, b"a" * 8 + b"M")
    file.window(0, b"a" * 8 + b"L")
    file.hold_results(2, 100)
    file.core_reset(2, 1, 200)
    file.write(tmp_path)
    lines = (tmp_path / "either.vec").read_text().splitlines()
    results = [line for line in lines if line[:2] in ("R ", "E ")]
    assert [line[0] for line in results] == ["E", "R"]
    assert all(line[-8:-6] == "07" and set(line[2:-8]) == {"f"} for line in results)
    assert "H 000002 100" in lines and "C 000002 1 200" in lines


def results_by_tag(path):
    found = {}
    for line in path.read_text().splitlines():
        if line[:2] in ("R ", "E "):
            found[int(line[-6:], 16)] = line
    return found


def test_list_limited_results_of_the_earlier_vectors():
    for name, tag in sorted(CHANGED):
        line = results_by_tag(ROOT / "tests" / "cases" / f"{name}.vec")[tag]
        assert line[-8:-6] == "07", (name, tag)


# list_limit_last.vec: the second empty backreference in the chunk that closes its step

def test_empty_watcher_is_the_last_thread_of_every_full_list():
    image = vectors.last_walk_image()
    program = machine.Program(image.words)
    entry = image.rules[0]
    seen = []

    class Recording(machine.Window):
        def step(self, current, byte, position):
            seen.append([address for address, _ in current.threads])
            return super().step(current, byte, position)

    Recording(program, entry.entry, entry.anchored, b"a" * 12, 0).run()
    full = [threads for threads in seen if len(threads) == 127]
    assert len(full) >= 6
    # the watcher's threads lie in the list's last word of four, the one that closes the step
    assert all(threads[-2:] == [63, 62] for threads in full)


def test_last_walk_windows():
    file, check = vectors.list_limit_last()
    results = file.run()
    check(results)
    by_status = [(r.status, r.either) for r in results]
    assert by_status.count((isa.LIST_LIMITED, True)) == 2
    assert by_status.count((isa.UNVERIFIED, False)) == 5
    assert by_status.count((isa.LIST_LIMITED, False)) == 2


def test_last_walk_file_has_e_lines_for_both_causes_in_one_step():
    lines = (ROOT / "tests" / "cases" / "list_limit_last.vec").read_text().splitlines()
    notes = [line for line in lines if line.startswith("# tag ")]
    results = [line for line in lines if line[:2] in ("R ", "E ")]
    assert len(notes) == len(results) == 11
    for note, result in zip(notes, results):
        assert (result[0] == "E") == (": M at" in note), note
