import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VIEW = """library (small) {
  cell (small) {
    pin("clk") {
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("100"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("200"); }
      }
    }
    pin("q") {
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("400,500",\\
 "600,700");
        }
        rise_transition(template_2) { values("10,20"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_fall(template_1) { values("400,500"); }
      }
    }
    pin("d") {
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) { values("30,40"); }
      }
    }
  }
}
"""


def derate(tmp_path, view, sdc="set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n"):
    (tmp_path / "small.lib").write_text(view)
    (tmp_path / "views.sdc").write_text(sdc)
    return subprocess.run([sys.executable, ROOT / "flow" / "derate_views.py", tmp_path / "small.lib",
                           "--sdc", tmp_path / "views.sdc"], capture_output=True, text=True)


def test_delay_arcs_are_derated(tmp_path):
    result = derate(tmp_path, VIEW)
    assert result.returncode == 0, result.stdout
    assert "2 early arcs x 0.95, 2 late arcs x 1.05" in result.stdout
    text = (tmp_path / "small.lib").read_text()
    assert 'values("95")' in text and 'values("210")' in text
    assert 'values("380,475",\\\n "570,665")' in text
    assert 'values("420,525")' in text
    assert 'values("10,20")' in text and 'values("30,40")' in text


def test_a_derated_view_is_refused(tmp_path):
    derate(tmp_path, VIEW)
    again = subprocess.run([sys.executable, ROOT / "flow" / "derate_views.py", tmp_path / "small.lib",
                            "--sdc", tmp_path / "views.sdc"], capture_output=True, text=True)
    assert again.returncode == 1 and "derated already" in again.stdout


def test_constraints_without_derates_cannot_run(tmp_path):
    result = derate(tmp_path, VIEW, sdc="set_load 4 [all_outputs]\n")
    assert result.returncode == 1 and "cannot run" in result.stdout
