import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "register_banks"
GOOD = {"power": "power.tsv", "activity": "activity.tcl", "vcd": "workload.vcd", "lib": "seq.lib"}


def table(tmp_path, **files):
    inputs = {**GOOD, **files}
    command = [sys.executable, ROOT / "scripts" / "register_banks.py", "table", CASES / inputs.pop("netlist", "top.v")]
    for option, name in inputs.items():
        command += [f"--{option}", CASES / name]
    command += ["--rst", tmp_path / "banks.rst", "--csv", tmp_path / "banks.csv"]
    return subprocess.run([str(part) for part in command], capture_output=True, text=True)


def test_small_layout(tmp_path):
    result = table(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {row["bank"]: row for row in csv.DictReader(open(tmp_path / "banks.csv"))}
    assert set(rows) == {"u_a.word", "u_b.count"}
    # the word is behind the ICG; it changes in cycles 1, 3 and 5 of 5 (the repeated value of cycle 4 is a hold)
    assert rows["u_a.word"]["gated_bits"] == "2" and rows["u_a.word"]["gates"] == "u_a.u_gate.u_icg"
    assert (rows["u_a.word"]["cycles"], rows["u_a.word"]["hold_cycles"]) == ("5", "2")
    # the counter is on the root clock with a hold multiplexer; its start value at time 0 is no cycle
    assert rows["u_b.count"]["gated_bits"] == "0" and rows["u_b.count"]["hold_mux_ungated_bits"] == "1"
    assert rows["u_b.count"]["hold_cycles"] == "4"
    # 0.6 fJ a cycle (both supply tables, mean of the states) at 800 MHz, and 0.5 fF at 0.63 V
    assert float(rows["u_b.count"]["clock_pin_internal_mw"]) == pytest.approx(0.00048)
    assert float(rows["u_b.count"]["clock_pin_load_mw"]) == pytest.approx(0.5e-15 * 0.63 ** 2 * 0.8e9 * 1e3, abs=1e-6)
    text = (tmp_path / "banks.rst").read_text()
    assert "coverage 66.7 %" in text and "hold multiplexer and no gate: 1" in text
    assert text.index("u_b.count") < text.index("u_a.word")  # sorted by clock-pin power


@pytest.mark.parametrize("files, message", [
    ({"power": "no_such.tsv"}, "no such file"),
    ({"activity": "activity_unparsed.tcl"}, "unparsed line"),
    ({"power": "power_missing_row.tsv"}, "no power row for flip-flop u_b.count$_DFFE_PP_"),
    ({"vcd": "banks_missing.vcd"}, "no variable dumped for bank u_b.count"),
])
def test_bad_input_fails(tmp_path, files, message):
    result = table(tmp_path, **files)
    assert result.returncode != 0
    assert "register banks: FAIL" in result.stderr and message in result.stderr, result.stderr
    assert not (tmp_path / "banks.rst").exists()


def test_dump_module(tmp_path):
    out = tmp_path / "dump.sv"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "register_banks.py"), "dump", str(CASES / "top.v"),
                             "--out", str(out)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "rxe_engine_tb.dut.clk_core," in text and "rxe_engine_tb.dut.u_a.word," in text
    assert "rxe_engine_tb.dut.u_b.count);" in text
