import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
GOOD = (CASES / "floorplan_small.def").read_text()


def run(tmp_path, text, planned="47.5"):
    layout = tmp_path / "small.def"
    layout.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(layout), "--settings", str(CASES / "floorplan_small.tcl"),
                           "--utilization", planned], capture_output=True, text=True)


def test_small_layout_meets_every_target(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "9 of 9 targets met" in result.stdout


BAD = {
    "rotated macro": ([("u_list fakeregfile_64x64 + FIXED ( 27220 4176 ) N", "u_list fakeregfile_64x64 + FIXED ( 27220 4176 ) W")],
                      "FAIL  macro orientation", "only N (R0) and FN (MY)"),
    "unmirrored macro": ([("u_prog fakeram7_128x64 + FIXED ( 5460 4176 ) FN", "u_prog fakeram7_128x64 + FIXED ( 5460 4176 ) N")],
                         "FAIL  macro orientation", "the settings give FN"),
    "macro off its tracks": ([("u_cap_1 fakeram7_64x256 + FIXED ( 78130 4176 )", "u_cap_1 fakeram7_64x256 + FIXED ( 78130 4200 )")],
                             "FAIL  macro pins on tracks", "off the track grid"),
    "row in a halo": ([("ROW ROW_1 ", "ROW ROW_9 asap7sc7p5t 2160 3000 N DO 2073 BY 1 STEP 54 0 ;\nROW ROW_1 ")],
                      "FAIL  macro keep-outs", "enters the keep-out"),
    "result pin on the west edge": ([("+ PLACED ( 116278 40044 ) N", "+ PLACED ( 42 50044 ) N")],
                                    "FAIL  pin sides", "res_valid is on the west edge"),
    "pin above M7": ([("+ LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 31020 42 )", "+ LAYER M8 ( -12 -42 ) ( 12 42 )\n        + PLACED ( 31020 42 )")],
                     "FAIL  routing layers", "the layout uses M8"),
    "chain without lockup latch": ([("( pb_0 QN ) ( scan_lockup_0 D )", "( pb_0 QN ) ( core_0 SI )"),
                                    ("( scan_lockup_0 Q ) ( core_0 SI )", "( scan_lockup_0 Q )")],
                                   "FAIL  scan chains", "no lockup latch"),
    "synchronizer swapped for scan": ([("u_sync_wr_0 DFFHQNx1_ASAP7_75t_R", "u_sync_wr_0 SDFHx1_ASAP7_75t_R")],
                                      "FAIL  scan exclusions", "is a scan flip-flop"),
    "synchronizer outside the patterns": ([("u_sync_wr_0", "u_gray_stage_0")],
                                          "FAIL  scan exclusions", "match no pattern of scan_exclude"),
}


def test_chain_through_a_clock_inverter_is_followed(tmp_path):
    # the repair drove a chain's long net with CKINVDCx20 in run r15g, and the check stopped there
    text = GOOD.replace("- scan_lockup_0_q ( scan_lockup_0 Q ) ( core_0 SI ) + USE SIGNAL ;",
                        "- scan_lockup_0_q ( scan_lockup_0 Q ) ( u_ckinv A ) + USE SIGNAL ;\n"
                        "    - u_ckinv_y ( u_ckinv Y ) ( u_ckinv_back A ) + USE SIGNAL ;\n"
                        "    - u_ckinv_back_y ( u_ckinv_back Y ) ( core_0 SI ) + USE SIGNAL ;")
    text = text.replace("    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 27216 53460 ) FS ;",
                        "    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 27216 53460 ) FS ;\n"
                        "    - u_ckinv CKINVDCx20_ASAP7_75t_R + PLACED ( 30240 53460 ) FS ;\n"
                        "    - u_ckinv_back INVx2_ASAP7_75t_R + PLACED ( 40240 53460 ) FS ;")
    text = text.replace("COMPONENTS 14 ;", "COMPONENTS 16 ;").replace("NETS 17 ;", "NETS 19 ;")
    result = run(tmp_path, text)
    assert "pass  scan chains" in result.stdout, result.stdout


def test_utilization_off_the_plan_fails(tmp_path):
    result = run(tmp_path, GOOD, planned="49.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  utilization" in result.stdout and "wanted 48.0 to 50.0%" in result.stdout, result.stdout


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_layout_fails(tmp_path, name):
    edits, verdict, reason = BAD[name]
    text = GOOD
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    result = run(tmp_path, text)
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdict in result.stdout and reason in result.stdout, result.stdout


def test_chapter_planning_another_utilization_fails(tmp_path):
    chapter = tmp_path / "floorplan.rst"
    text = (ROOT / "doc" / "plan" / "floorplan.rst").read_text()
    assert "starting utilization                           48.0%" in text
    chapter.write_text(text.replace("starting utilization                           48.0%",
                                    "starting utilization                           55.9%"))
    layout = tmp_path / "small.def"
    layout.write_text(GOOD)
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout), "--settings", str(CASES / "floorplan_small.tcl"),
                             "--utilization", "47.5", "--chapter", str(chapter)], capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the floorplan chapter plans 55.9%, the specification 48.0%" in result.stdout, result.stdout
