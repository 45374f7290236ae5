import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF = ["--lef", str(CASES / "outline.lef")]


def run(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "outline.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Outline(unittest.TestCase):
    # By hand: 98 x 100 um2 + 2 flops at their 125 um2 twins = 10,050 um2, and a macro of
    # 16.72 x 84 um = 1,404.48 um2. At 52% the core needs 22,027.8 um2. With a margin of
    # 2.16 um and w + 2m = 1.5 (h + 2m), h = 120.47 um, which rounds to 56 blocks of 2.16 um:
    # 120.96 um. The die is 125.28 um tall and 1.5 x 125.28 = 187.92 um wide (3,480 sites).
    def test_case_by_hand(self):
        code, text = run(CASES / "outline.v", *LEF)
        self.assertEqual(code, 0, text)
        self.assertIn("100 standard cells (2 flops with a scan twin), 1 macros (1 fakeram_256x128)", text)
        self.assertIn("cell area: 10050 um2 with scan flops, 10000 um2 before the scan swap", text)
        self.assertIn("macro area: 1404 um2", text)
        self.assertIn("core area at 52%: 22028 um2", text)
        self.assertIn("core: 183.600 x 120.960 um", text)
        self.assertIn("die: 187.920 x 125.280 um (23543 um2), margin 2.160 um", text)

    def test_cell_without_size_fails(self):
        code, text = run(CASES / "outline_unknown_cell.v", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("no LEF size for LOGIC20_ASAP7_75t_R", text)

    def test_lef_without_site_fails(self):
        code, text = run(CASES / "outline.v", "--lef", CASES / "cells.lef")
        self.assertNotEqual(code, 0, text)
        self.assertIn("no site asap7sc7p5t", text)


if __name__ == "__main__":
    unittest.main()
