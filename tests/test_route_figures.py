import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from make_cases import write_cases

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "figures"
RTL = CASES / "host.sv"


def run(folder, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "route_figures.py"), str(folder),
                             "--rtl", str(RTL), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class RouteFigures(unittest.TestCase):
    """Each bad case replaces some dumps of the good case."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        for dump in (CASES / "good").iterdir():
            shutil.copy(dump, self.folder)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def case(self, name):
        for dump in (CASES / name).iterdir():
            shutil.copy(dump, self.folder)
        return run(self.folder)

    def assertFails(self, name, finding):
        code, text = self.case(name)
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)

    def test_good_dumps_pass(self):
        code, text = run(self.folder)
        self.assertEqual(code, 0, text)
        self.assertIn("ss     clk         10   240.0   249.0   258.0   18.0", text)
        self.assertIn("feedthrough: 2 bits, stations 2 per bit", text)
        self.assertIn("repeaters: 8 (2 buf, 2 hold, 4 inv), at most 4 per bit", text)
        self.assertIn("ff: worst setup 390.0 ps, worst hold 22.0 ps", text)
        self.assertIn("bits that reach no register: rel_addr[0] rel_addr[1]", text)
        self.assertIn("PASS route_figures", text)

    def test_missing_dump(self):
        (self.folder / "clocks_ff.txt").unlink()
        code, text = run(self.folder)
        self.assertNotEqual(code, 0, text)
        self.assertIn("missing dump", text)

    def test_truncated_dump(self):
        self.assertFails("truncated", "buses_ss.txt: no closing line 'end 28', the dump is cut short")

    def test_unparsable_arrival(self):
        self.assertFails("bad_number", "clocks_ss.txt:5: '2x1.5' is not a number")

    def test_feedthrough_with_three_stations(self):
        self.assertFails("three_stations", "feedthrough: ft_in[1] has 3 stations, not 2")

    def test_wire_above_m7(self):
        self.assertFails("wire_on_m8", "ff: hub_request: hub_req_valid has wire on M8, above M7")

    def test_missing_bus(self):
        self.assertFails("missing_bus", "dispatch: missing from the dump")

    def test_bit_count_against_rtl(self):
        self.assertFails("bit_count", "hub_request: 1 bits in the dump, the RTL has 2")

    def test_port_missing_from_dump(self):
        self.assertFails("missing_port", "ports_ss.txt lacks 1 ports of the RTL, first reg_req")

    def test_untimed_hop(self):
        self.assertFails("untimed_hop", "release: hop 1 of rel_valid has no timed setup or hold path")

    def test_corners_from_two_layouts(self):
        self.assertFails("mixed_layouts", "the stations of the SS and FF dumps differ")


class RoutedLayout(unittest.TestCase):
    """Utilisation and SLVT share of a DEF, by the functions of the existing checks."""

    @classmethod
    def setUpClass(cls):
        cls.layouts = tempfile.TemporaryDirectory()
        write_cases(Path(cls.layouts.name))

    @classmethod
    def tearDownClass(cls):
        cls.layouts.cleanup()

    def test_full_core_fails(self):
        code, text = run(CASES / "good", "--def", Path(self.layouts.name) / "bad_utilisation.def",
                         "--lef", ROOT / "tests" / "cases" / "cells.lef")
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL utilisation 70.1% is over 60%", text)

    def test_good_layout_passes(self):
        code, text = run(CASES / "good", "--def", Path(self.layouts.name) / "floorplan_good.def",
                         "--lef", ROOT / "tests" / "cases" / "cells.lef")
        self.assertEqual(code, 0, text)
        self.assertIn("SLVT: 0 of 1272 cells, 0.0%, limit 32%", text)


if __name__ == "__main__":
    unittest.main()
