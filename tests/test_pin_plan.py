import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "pin_plan.lef"


def run(lef, out):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_plan.py"), str(lef), "--source", "a case",
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class PinPlan(unittest.TestCase):
    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = Path(folder.name)

    def test_signal_pins_but_the_feedthrough(self):
        out = self.folder / "plan.txt"
        code, text = run(CASE, out)
        self.assertEqual(code, 0, text)
        lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
        self.assertEqual(lines, ["clk M6 0.000 85.376 0.069 85.408", "disp_valid M4 259.116 66.432 259.200 66.456"])

    def test_pin_with_two_shapes_fails(self):
        lef = self.folder / "two.lef"
        lef.write_text(CASE.read_text().replace("        RECT  0 85.376 0.069 85.408 ;\n",
                                                "        RECT  0 85.376 0.069 85.408 ;\n        RECT  0 90 0.069 90.032 ;\n"))
        code, text = run(lef, self.folder / "plan.txt")
        self.assertNotEqual(code, 0, text)
        self.assertIn("pin_plan: pin clk has 2 shapes on 1 layers, not 1", text)

    def test_lef_without_signal_pins_fails(self):
        lef = self.folder / "none.lef"
        lef.write_text("VERSION 5.8 ;\nEND LIBRARY\n")
        code, text = run(lef, self.folder / "plan.txt")
        self.assertNotEqual(code, 0, text)
        self.assertIn("no signal pin", text)
