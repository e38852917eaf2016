import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clock_branches"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

pytestmark = pytest.mark.skipif(shutil.which("openroad") is None, reason="needs the open timer")


def branches(tmp_path, **variables):
    stack = tmp_path / "stack"
    stack.mkdir(exist_ok=True)
    for name, source in {"tech.lef": PLATFORM / "lef" / "asap7_tech_1x_201209.lef", "setRC.tcl": PLATFORM / "setRC.tcl"}.items():
        if not (stack / name).exists():
            (stack / name).symlink_to(source)
    environment = {**os.environ, "FLOW_PLATFORM": str(PLATFORM), "CLOCK_STACK": str(stack), "CLOCK_OUT": str(tmp_path / "out"),
                   **variables}
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/clock_branches.tcl"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=600)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("clock branches:")]
    assert verdicts, result.stdout + result.stderr
    return result.returncode, verdicts


def test_missing_layout_fails(tmp_path):
    status, verdicts = branches(tmp_path, CLOCK_DEF=str(tmp_path / "none.def"), CLOCK_ESTIMATE_LAYER="M5")
    assert status == 1
    assert "FAIL, no layout" in verdicts[-1]


def test_missing_parasitics_fails(tmp_path):
    status, verdicts = branches(tmp_path, CLOCK_DEF=str(CASES / "no_tree.def"))
    assert status == 1
    assert "neither parasitics" in verdicts[-1]


def test_layout_without_tree_fails(tmp_path):
    status, verdicts = branches(tmp_path, CLOCK_DEF=str(CASES / "no_tree.def"), CLOCK_ESTIMATE_LAYER="M5",
                                CLOCK_CORNERS="slow SS")
    assert status == 1
    assert any("no clock tree" in line for line in verdicts)
    assert "did not run" in verdicts[-1]
