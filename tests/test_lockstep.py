import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lockstep"
sys.path.insert(0, str(ROOT / "scripts"))

import lockstep  # noqa: E402
from register_banks import InputError  # noqa: E402

MANIFEST = {"base": "6765fa0", "registers": 6, "allowed": [], "clocks": ["clk_core", "clk_pb"]}


def small_registers(name="small.sv"):
    modules, constants = lockstep.read_modules([(name, (CASES / name).read_text())])
    return lockstep.elaborate(modules, constants)


# register list

def test_registers_of_always_ff_blocks():
    registers, clocks = small_registers()
    assert clocks == ["clk_core", "clk_pb"]
    assert sorted(registers) == ["count", "g_way[0].word", "g_way[1].word", "pair", "u_unit.high", "u_unit.low"]
    assert registers["pair"].ranges == [(0, 1)] and registers["count"].ranges == []
    # the ways are clocked through their gates, the unit from the port that carries clk_pb
    assert {path: registers[path].clock for path in registers} == {
        "count": "clk_core", "pair": "clk_core", "g_way[0].word": "clk_core", "g_way[1].word": "clk_core",
        "u_unit.high": "clk_pb", "u_unit.low": "clk_pb"}


def test_missing_register_fails():
    registers, _ = small_registers()
    base = dict(registers)
    del base["g_way[1].word"]
    with pytest.raises(InputError, match=r"missing in the base RTL: g_way\[1\]\.word"):
        lockstep.match_sides(registers, base)
    with pytest.raises(InputError, match=r"missing in the new RTL, or not mapped whole: g_way\[1\]\.word"):
        lockstep.match_sides(base, registers)
    lockstep.match_sides(registers, dict(registers))


def test_unread_construct_fails():
    text = (CASES / "small.sv").read_text().replace("for (genvar way = 0; way < WAYS; way++) begin : g_way",
                                                    "if (WAYS > 1) begin : g_way")
    with pytest.raises(InputError, match="generate if"):
        lockstep.read_modules([("small.sv", text)])


# module renaming

def test_renaming_keeps_kit_cells_and_signals():
    text = (CASES / "small.sv").read_text()
    renamed = lockstep.rename(text, lockstep.defined_names(text))
    assert "module base_rxe_engine" in renamed and "module base_rxe_unit" in renamed
    assert "package base_rxe_pkg;" in renamed and "import base_rxe_pkg::*;" in renamed
    assert "base_rxe_clock_gate u_gate (" in renamed and "base_rxe_unit u_unit (" in renamed
    assert "ICGx1_ASAP7_75t_R u_icg (" in renamed
    assert "rxe_unit_data" in renamed and "base_rxe_unit_data" not in renamed


# list of registers allowed to differ or mapped

def test_stale_list():
    registers, _ = small_registers()
    allowed, moved = lockstep.read_list(CASES / "stale_good.txt", registers, registers)
    assert sorted(allowed) == ["g_way[0].word", "g_way[1].word", "u_unit.low"] and not moved


@pytest.mark.parametrize("name, message", [
    ("stale_no_reason.txt", "unparsed line"),
    ("stale_unknown.txt", "names no register"),
    ("stale_twice.txt", "listed twice"),
    ("moved_unparsed.txt", "unparsed line"),
    ("no_such_list.txt", "no such file"),
])
def test_stale_list_fails(name, message):
    registers, _ = small_registers()
    with pytest.raises(InputError, match=message):
        lockstep.read_list(CASES / name, registers, registers)


def test_moved_registers():
    registers, _ = small_registers()
    base, _ = small_registers("small_base.sv")
    with pytest.raises(InputError, match=r"missing in the base RTL: g_way\[0\]\.word, g_way\[1\]\.word"):
        lockstep.match_sides(registers, base)
    allowed, moved = lockstep.read_list(CASES / "moved.txt", registers, base)
    assert moved == {"g_way[0].word": ("way_word", (0,)), "g_way[1].word": ("way_word", (1,))}
    lockstep.match_sides(registers, base, allowed, moved)


def test_moved_in_part_fails():
    registers, _ = small_registers()
    base, _ = small_registers("small_base.sv")
    allowed, moved = lockstep.read_list(CASES / "moved_part.txt", registers, base)
    with pytest.raises(InputError, match="not mapped whole: way_word"):
        lockstep.match_sides(registers, base, allowed, moved)


# verdicts of a run

def test_judge_pass():
    passed, line, _ = lockstep.judge(CASES / "pass.log", MANIFEST, 0)
    assert passed, line


@pytest.mark.parametrize("log, status, message", [
    ("mismatch.log", 0, "127 mismatching register cycles in 1"),
    ("unfinished.log", 0, "no bench verdict"),
    ("pass.log", "timeout", "did not finish"),
    ("pass.log", 1, "exited with 1"),
    ("no_such.log", 0, "no lockstep summary"),
])
def test_judge_fails(log, status, message):
    passed, line, _ = lockstep.judge(CASES / log, MANIFEST, status)
    assert not passed and message in line


def test_judge_counts_registers():
    passed, line, _ = lockstep.judge(CASES / "pass.log", {**MANIFEST, "registers": 7}, 0)
    assert not passed and "6 registers" in line


def test_mismatch_lines():
    _, _, lines = lockstep.judge(CASES / "mismatch.log", MANIFEST, 0)
    assert lines == ["  u_unit.low at 793.750 ns: new 'h4, base 'h1"]


# the whole check on the bench's errors run, with one write branch of pending_ptr dropped from the base
# commit's RTL: the bench passes, the lockstep names the register, and passes once the register is listed.
# The errors run is the one of the base commit's design.json, whose RTL passes errors.vec.

BASE = "6765fa0"


def mutant(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    for source, text in lockstep.base_sources(BASE):
        (rtl / Path(source).name).write_text(text)
    formatter = rtl / "rxe_result_formatter.sv"
    text = formatter.read_text()
    old = "      pending_status <= req_status;\n      pending_ptr <= req_ptr;\n    end\n"
    assert old in text
    formatter.write_text(text.replace(old, "      pending_status <= req_status;\n    end\n"
                                           "    if (req_fire && req_match) begin\n"
                                           "      pending_ptr <= req_ptr;\n    end\n"))
    files = [rtl / "rxe_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "rxe_pkg.sv")
    return " ".join(str(path) for path in files)


def make_lockstep(tmp_path, stale):
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"] = ["+test=errors"]
    (tmp_path / "design.json").write_text(json.dumps(design))
    command = ["make", "-s", "lockstep", f"LOCKSTEP_RTL={mutant(tmp_path)}", f"LOCKSTEP_OUT={tmp_path / 'out'}",
               f"LOCKSTEP_DESIGN={tmp_path / 'design.json'}", "LOCKSTEP_RUNS=errors", f"LOCKSTEP_STALE={stale}",
               f"LOCKSTEP_BASE={BASE}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_dropped_branch_fails(tmp_path):
    result = make_lockstep(tmp_path, CASES / "stale_none.txt")
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "LOCKSTEP FAIL" in output and "u_formatter.pending_ptr at " in output
    assert "BENCH PASS" in (tmp_path / "out" / "runs" / "errors.log").read_text()


def test_listed_register_passes(tmp_path):
    result = make_lockstep(tmp_path, CASES / "stale_pending_ptr.txt")
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "LOCKSTEP PASS" in output and "allowed to differ: u_formatter.pending_ptr" in output
