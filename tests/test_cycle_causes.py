import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cycle_causes"


def run(log, *files):
    command = [sys.executable, str(ROOT / "scripts" / "cycle_causes.py"), str(CASES / log)]
    for name in files or ("backref_timed.vec",):
        command += ["--file", name]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_good_log():
    result = run("good.log")
    assert result.returncode == 0, result.stdout + result.stderr
    # window 000001 is the (\w+) \1 window of the timed file: 5,562 cycles, 2,978 of them lanes' walks
    row = next(line for line in result.stdout.splitlines() if line.startswith("``(\\w+) \\1``  "))
    assert " 5562 " in row and " 2978 " in row
    assert "1489" in result.stdout  # threads of five successors


def test_unparsed_cause_fails():
    result = run("unparsed.log")
    assert result.returncode == 1 and "unknown cause vectr" in result.stdout


def test_missing_verdict_fails():
    result = run("no_verdict.log")
    assert result.returncode == 1 and "no bench verdict" in result.stdout


def test_file_without_windows_fails():
    result = run("good.log", "workload.vec")
    assert result.returncode == 1 and "no windows of workload.vec" in result.stdout
