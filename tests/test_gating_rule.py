import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "gating_rule"
SCRIPT = ROOT / "scripts" / "check_gating_rule.py"


def run(banks, chapter, netlist=CASES / "netlist.v"):
    done = subprocess.run([sys.executable, SCRIPT, banks, "--chapter", chapter, "--netlist", netlist],
                          capture_output=True, text=True)
    return done.returncode, done.stdout


def test_rule_met():
    code, out = run(CASES / "banks.csv", CASES / "chapter.rst")
    assert code == 0 and out.startswith("gating rule: PASS"), out


def test_ungated_bank_fails(tmp_path):
    banks = tmp_path / "banks.csv"
    text = (CASES / "banks.csv").read_text().replace("res_data,288,288", "res_data,288,0")
    banks.write_text(text)
    code, out = run(banks, CASES / "chapter.rst")
    assert code == 1 and "u_formatter.res_data: 288 bits" in out, out


def test_stale_name_fails(tmp_path):
    banks = tmp_path / "banks.csv"
    banks.write_text("".join(line for line in (CASES / "banks.csv").read_text().splitlines(True)
                             if "sync" not in line))
    code, out = run(banks, CASES / "chapter.rst")
    assert code == 1 and "u_fifo.sync.stage: named as left ungated" in out, out


def test_gate_count_fails(tmp_path):
    chapter = tmp_path / "chapter.rst"
    chapter.write_text((CASES / "chapter.rst").read_text().replace("has 2 gates", "has 3 gates"))
    code, out = run(CASES / "banks.csv", chapter)
    assert code == 1 and "cannot run: the unit table sums to 2 gates, the chapter states 3" in out, out


def test_missing_section_fails(tmp_path):
    chapter = tmp_path / "chapter.rst"
    chapter.write_text((CASES / "chapter.rst").read_text().replace("Registers left ungated", "Other registers"))
    code, out = run(CASES / "banks.csv", chapter)
    assert code == 1 and "no section 'Registers left ungated'" in out, out
