import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_reroutes"


def run(eco):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_reroutes.py"), str(CASES / "start.def"),
                             str(eco), str(CASES / "plan.txt"), "--lef", str(CASES / "tech.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class EcoReroutes(unittest.TestCase):
    """The case: one flop, two new gates, two nets with new pins, a clock patch and a moved feedthrough net."""

    def variant(self, *pairs):
        text = (CASES / "eco.def").read_text()
        for old, new in pairs:
            self.assertIn(old, text)
            text = text.replace(old, new)
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        path = Path(folder.name) / "eco.def"
        path.write_text(text)
        return path

    def test_case_counts(self):
        code, text = run(CASES / "eco.def")
        self.assertEqual(code, 0, text)
        self.assertIn("existing nets whose pins changed: 2; the stage's figure of 3 adds 1 new nets", text)
        self.assertIn("rerouted: 6 nets", text)
        self.assertIn("    clock            1", text)
        self.assertIn("    feedthrough      1", text)
        self.assertIn("feedthrough  ft_c                   M2,M3                0%", text)

    def test_unknown_word_fails(self):
        code, text = run(self.variant(("NEW M2 ( 1700 5500 ) VIA23", "NEW M2 ( 1700 5500 ) VIA99")))
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL eco_reroutes", text)
        self.assertIn("unknown via or word 'VIA99'", text)

    def test_net_in_one_def_fails(self):
        stray = "    - stray ( u1 Y ) + USE SIGNAL ;\nEND NETS"
        code, text = run(self.variant(("NETS 9 ;", "NETS 10 ;"), ("END NETS", stray)))
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL eco_reroutes: 1 nets are in one DEF only and are not new, first stray", text)

    def test_net_count_off_its_head_fails(self):
        code, text = run(self.variant(("NETS 9 ;", "NETS 10 ;")))
        self.assertNotEqual(code, 0, text)
        self.assertIn("9 statements in NETS, whose head says 10", text)


if __name__ == "__main__":
    unittest.main()
