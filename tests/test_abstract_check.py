import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PLAN = ROOT / "doc" / "plan" / "floorplan.rst"


@pytest.fixture(scope="module")
def stack(tmp_path_factory):
    out = tmp_path_factory.mktemp("stack")
    derive = subprocess.run([sys.executable, ROOT / "flow" / "derive_stack.py", "--out", out],
                            capture_output=True, text=True)
    assert derive.returncode == 0, derive.stdout + derive.stderr
    return out / "tech.lef"


def check(abstract, stack, margin=1.0):
    return subprocess.run([sys.executable, ROOT / "scripts" / "abstract_check.py", abstract, "--stack", stack,
                           "--plan", PLAN, "--margin", str(margin)], cwd=ROOT, capture_output=True, text=True)


def summary(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("abstract check:")]
    assert lines, result.stdout + result.stderr
    return lines[-1]


def edited(tmp_path, old, new):
    text = (CASES / "abstract_good.lef").read_text()
    assert old in text
    path = tmp_path / "edited.lef"
    path.write_text(text.replace(old, new))
    return path


def test_small_abstract_passes(stack):
    result = check(CASES / "abstract_good.lef", stack)
    assert result.returncode == 0, result.stdout
    assert "pass" in summary(result) and "3 on their planned edge and layer" in summary(result)


def test_shape_on_m8_fails(stack):
    result = check(CASES / "abstract_m8.lef", stack)
    assert result.returncode == 1
    assert "FAIL" in summary(result)
    assert "on M8, which the stack does not have" in result.stdout


def test_via_above_m7_fails(tmp_path, stack):
    path = edited(tmp_path, "  OBS\n", "  OBS\n    VIA 4.0 4.0 VIA78 ;\n")
    result = check(path, stack)
    assert result.returncode == 1 and "via VIA78, which the stack does not define" in result.stdout


def test_pin_off_its_edge_fails(tmp_path, stack):
    path = edited(tmp_path, "RECT  9.516 4.8 9.6 4.824", "RECT  0 4.8 0.084 4.824")
    result = check(path, stack)
    assert result.returncode == 1 and "pin res_valid" in result.stdout and "east edge on M4" in result.stdout


def test_pin_on_the_wrong_layer_fails(tmp_path, stack):
    path = edited(tmp_path, "      LAYER M5 ;\n        RECT  4.8 0", "      LAYER M4 ;\n        RECT  4.8 0")
    result = check(path, stack)
    assert result.returncode == 1 and "pin clk_core has a shape on M4" in result.stdout


def test_open_routing_layer_fails(tmp_path, stack):
    path = edited(tmp_path, "    LAYER M3 ;\n      RECT  0 0 9.6 7.2 ;", "    LAYER M3 ;\n      RECT  0 0 9.6 3.0 ;")
    result = check(path, stack)
    assert result.returncode == 1 and "M3:" in result.stdout and "open away from the pins" in result.stdout


def test_missing_abstract_cannot_run(tmp_path, stack):
    result = check(tmp_path / "missing.lef", stack)
    assert result.returncode == 1 and "cannot run" in summary(result)
