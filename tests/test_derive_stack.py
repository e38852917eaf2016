import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "derive_stack.py"
MACROS = ["lef/fakeram7_128x64.lef", "lef/fakeram7_64x256.lef", "lef/fakeregfile_64x64.lef"]


def derive(out, abstracts):
    command = [sys.executable, str(SCRIPT), "--out", str(out)]
    for name in abstracts:
        command += ["--abstract", name]
    return subprocess.run(command, capture_output=True, text=True)


class DeriveStackTest(unittest.TestCase):
    def test_m7_stack(self):
        with tempfile.TemporaryDirectory() as folder:
            run = derive(folder, MACROS)
            self.assertEqual(run.returncode, 0, run.stderr)
            summary = json.loads((Path(folder) / "stack.json").read_text())
            self.assertEqual(summary["routing_layers"][-1], "M7")
            for layer in ("M8", "M9", "V7", "V8"):
                self.assertIn(layer, summary["removed_layers"])
            tech = (Path(folder) / "tech.lef").read_text()
            for name in ("LAYER M8", "LAYER M9", "LAYER V7", "LAYER V8", "VIA78", "M8_M7"):
                self.assertNotIn(name, tech)
            self.assertIn("M7_M6", tech)
            rules = (Path(folder) / "rcx_patterns.rules").read_text()
            self.assertIn("LayerCount 7", rules)
            self.assertNotIn("Metal 8", rules)
            self.assertNotIn("UNDER 8", rules)
            set_rc = (Path(folder) / "setRC.tcl").read_text()
            self.assertNotIn("V7", set_rc)
            self.assertIn("-layer M7", set_rc)

    def test_abstract_on_removed_layer_fails(self):
        probe = ROOT / "tests" / "cases" / "stack_m8_pin.lef"
        with tempfile.TemporaryDirectory() as folder:
            run = derive(folder, MACROS + [str(probe)])
            self.assertNotEqual(run.returncode, 0)
            self.assertIn("stack_probe uses removed layer M8", run.stderr)
            self.assertFalse((Path(folder) / "tech.lef").exists())


if __name__ == "__main__":
    unittest.main()
