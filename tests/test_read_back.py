import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "read_back"

spec = importlib.util.spec_from_file_location("read_back", ROOT / "scripts" / "read_back.py")
read_back = importlib.util.module_from_spec(spec)
spec.loader.exec_module(read_back)


def move(tmp_path, *options):
    out = tmp_path / "moved.lib"
    result = subprocess.run([sys.executable, CASES / "move_arc.py", CASES / "arcs.lib", out, *options],
                            capture_output=True, text=True)
    return result, out


def tables(text, pin, kind):
    body = text[text.index(f'pin("{pin}")'):]
    group = body[body.index(f"timing_type : {kind};"):]
    group = group[:group.index("timing()") if "timing()" in group else len(group)]
    return [float(value) for value in re.findall(r"-?\d+\.?\d*", " ".join(re.findall(r"values\(([^)]*)\)", group)))]


@pytest.fixture
def signoff(tmp_path):
    folder = tmp_path / "so_slack"
    (folder / "timing" / "func" / "SS").mkdir(parents=True)
    (folder / "timing" / "func" / "SS" / "sta.tsv").write_text((CASES / "sta.tsv").read_text())
    return folder


def port_paths(tmp_path, signoff, edit=lambda text: text):
    path = tmp_path / "port_paths_slow.tsv"
    path.write_text(edit((CASES / "port_paths.tsv").read_text().replace("@SIGNOFF@", str(signoff))))
    return path


# arc mover

def test_moved_arc_shifts_its_own_tables_only(tmp_path):
    result, out = move(tmp_path, "--pin", "res_ready", "--related", "clk_core", "--type", "hold_rising", "--ps", "-3")
    assert result.returncode == 0, result.stdout
    assert "8 values of res_ready hold_rising" in result.stdout
    before, after = (CASES / "arcs.lib").read_text(), out.read_text()
    assert tables(after, "res_ready", "hold_rising") == pytest.approx(
        [value - 3 for value in tables(before, "res_ready", "hold_rising")])
    assert tables(after, "res_ready", "setup_rising") == tables(before, "res_ready", "setup_rising")
    assert tables(after, "desc_valid", "hold_rising") == tables(before, "desc_valid", "hold_rising")


def test_missing_arc_cannot_run(tmp_path):
    result, out = move(tmp_path, "--pin", "res_ready", "--related", "clk_core", "--type", "setup_falling", "--ps", "3")
    assert result.returncode == 1 and "cannot run: 0 timing groups" in result.stdout
    assert not out.exists()


# reference from the port paths

def test_reference_is_the_worst_port_of_each_group(tmp_path, signoff):
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    assert reference[("desc_in", "setup")][:2] == (54.28, "desc_data[0]")
    assert reference[("res_ready", "hold")] == (168.289, "res_ready", "res_ready", "u_formatter.out_valid$_DFFE_PP_/D")
    assert len(reference) == 2 * len(read_back.GROUPS)


def test_missing_port_path_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, signoff, lambda text: re.sub(r"pay_tready\toutput\thold[^\n]*\n", "", text))
    with pytest.raises(read_back.ReadBackError, match="no hold path through output pay_tready"):
        read_back.port_path_slacks(path, signoff)


def test_untimed_group_port_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, signoff, lambda text: text.replace("res_ready\tinput\thold\t168.289", "res_ready\tinput\thold\tnone"))
    with pytest.raises(read_back.ReadBackError, match="no hold path through input res_ready"):
        read_back.port_path_slacks(path, signoff)


def test_unloaded_port_is_passed_over(tmp_path, signoff):
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    assert reference[("desc_in", "hold")][:2] == (65.93, "desc_data[0]")


def test_group_of_unloaded_ports_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, signoff, lambda text: re.sub(r"(pay_tready\toutput\t\w+\t)[^\n]*", r"\1unloaded\t-\t-", text))
    with pytest.raises(read_back.ReadBackError, match="every port of pay_tready is unloaded"):
        read_back.port_path_slacks(path, signoff)


def test_unparsed_line_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, signoff, lambda text: text + "res_ready hold 168.289\n")
    with pytest.raises(read_back.ReadBackError, match="not understood"):
        read_back.port_path_slacks(path, signoff)


def test_paths_of_another_signoff_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, tmp_path / "elsewhere")
    with pytest.raises(read_back.ReadBackError, match="outside the sign-off folder"):
        read_back.port_path_slacks(path, signoff)


def test_missing_port_paths_cannot_run(tmp_path, signoff):
    with pytest.raises(read_back.ReadBackError, match="no port paths"):
        read_back.port_path_slacks(tmp_path / "port_paths_slow.tsv", signoff)


# comparison

def views_at(reference, offsets={}):
    return {key: value[0] + offsets.get(key, 0.34) for key, value in reference.items()}


def test_release_1_4_res_ready_hold_passes(tmp_path, signoff):
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    assert listed[0][("res_ready", "hold")] == pytest.approx(171.904)
    rows, faults = read_back.compare("slow", views_at(reference), reference, listed, 2, 2)
    assert len(rows) == 12 and not faults


def test_view_3_ps_optimistic_fails(tmp_path, signoff):
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    top = views_at(reference, {("res_ready", "hold"): 3.34})
    rows, faults = read_back.compare("slow", top, reference, listed, 2, 2)
    assert faults == ["slow res_ready hold: view 171.63 ps, sign-off 168.29 ps "
                      "(res_ready to u_formatter.out_valid$_DFFE_PP_/D)"]


def test_view_3_ps_pessimistic_fails(tmp_path, signoff):
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    top = views_at(reference, {("pay_in", "setup"): -3.0})
    rows, faults = read_back.compare("slow", top, reference, listed, 2, 2)
    assert len(faults) == 1 and faults[0].startswith("slow pay_in setup:")


def test_reference_above_the_listed_path_cannot_run(tmp_path, signoff):
    path = port_paths(tmp_path, signoff, lambda text: text.replace("pay_tvalid\tinput\tsetup\t234.070", "pay_tvalid\tinput\tsetup\t234.100"))
    reference = read_back.port_path_slacks(path, signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    with pytest.raises(read_back.ReadBackError, match="above the sign-off's listed 234.07 ps"):
        read_back.compare("slow", views_at(reference), reference, listed, 2, 2)


# a group with no path in the sign-off's list (release 1.5's res_ready hold at SS)

def unlisted(signoff, pattern):
    facts = signoff / "timing" / "func" / "SS" / "sta.tsv"
    facts.write_text(re.sub(pattern, "", facts.read_text()))


def test_unlisted_group_is_held_to_its_end_point(tmp_path, signoff):
    unlisted(signoff, r"slack\tmin\thold\t0\t0.171904[^\n]*\n")
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    assert ("res_ready", "hold") not in listed[0]
    rows, faults = read_back.compare("slow", views_at(reference), reference, listed, 2, 2)
    row = next(row for row in rows if row[1:3] == ("res_ready", "hold"))
    assert row[6] == "139.63e" and not faults


def test_unlisted_group_still_fails_on_a_moved_view(tmp_path, signoff):
    unlisted(signoff, r"slack\tmin\thold\t0\t0.171904[^\n]*\n")
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    rows, faults = read_back.compare("slow", views_at(reference, {("res_ready", "hold"): -3.0}), reference, listed, 2, 2)
    assert len(faults) == 1 and faults[0].startswith("slow res_ready hold:")


def test_unlisted_group_below_its_end_point_cannot_run(tmp_path, signoff):
    unlisted(signoff, r"slack\tmin\thold\t0\t0.171904[^\n]*\n")
    path = port_paths(tmp_path, signoff, lambda text: text.replace("res_ready\tinput\thold\t168.289", "res_ready\tinput\thold\t130.000"))
    reference = read_back.port_path_slacks(path, signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    with pytest.raises(read_back.ReadBackError, match="below the sign-off's listed worst 139.63 ps"):
        read_back.compare("slow", views_at(reference), reference, listed, 2, 2)


def test_unlisted_group_and_end_point_cannot_run(tmp_path, signoff):
    unlisted(signoff, r"slack\tmin\thold\t0\t0.1(71904|39630)[^\n]*\n")
    reference = read_back.port_path_slacks(port_paths(tmp_path, signoff), signoff)
    listed = read_back.listed_slacks(signoff, "func", "SS")
    with pytest.raises(read_back.ReadBackError, match="lists no path of the group and no hold path"):
        read_back.compare("slow", views_at(reference), reference, listed, 2, 2)


def test_empty_path_list_cannot_run(signoff):
    (signoff / "timing" / "func" / "SS" / "sta.tsv").write_text("")
    with pytest.raises(read_back.ReadBackError, match="no paths in"):
        read_back.listed_slacks(signoff, "func", "SS")
