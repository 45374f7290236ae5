import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"
GOOD = {
    "--netlist": "violet_host.v",
    "--power-netlist": "violet_host_pg.v",
    "--lef": "violet_host.lef",
    "--slow": "violet_host_ss.lib",
    "--fast": "violet_host_ff.lib",
    "--def": "violet_host.def",
    "--pin-order": "feedthrough_pin_order.txt",
}


def run(changes=None):
    """The check on the good views, with the files of some options replaced."""
    files = {**GOOD, **(changes or {})}
    arguments = []
    for option, name in files.items():
        arguments += [option, str(CASES / name)]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_handoff.py"), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Handoff(unittest.TestCase):
    def assertFails(self, finding, option, name):
        code, text = run({option: name})
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)
        self.assertNotIn("PASS handoff", text)

    def test_good_views_pass(self):
        code, text = run()
        self.assertEqual(code, 0, text)
        self.assertIn("netlist 8 ports, 14 bits, 2 supplies", text)
        self.assertIn("pin order 2 bits", text)
        self.assertIn("clock-to-output db_ready: SS 400.0 ps, FF 240.0 ps", text)
        self.assertIn("PASS handoff", text)

    def test_direction_differs(self):
        self.assertFails("db_ready is output bit in the netlist, input bit in the LEF", "--lef", "bad_direction.lef")

    def test_pin_missing_from_lef(self):
        self.assertFails("hub_req_addr is output [7:5] in the netlist, output bits 5,7 in the LEF",
                         "--lef", "bad_missing_pin.lef")

    def test_layer_without_obstruction(self):
        self.assertFails("the LEF obstructs no shape on M7", "--lef", "bad_obstruction.lef")

    def test_size_differs_from_die(self):
        self.assertFails("the LEF is 10.800 x 7.200 um, the DEF's die 10.800 x 7.344 um", "--def", "bad_size.def")

    def test_bus_width_differs(self):
        self.assertFails("hub_req_addr is output [7:5] in the netlist, output [8:5] in the SS Liberty",
                         "--slow", "bad_bus_width_ss.lib")

    def test_clock_missing(self):
        self.assertFails("the SS Liberty has no clock pin regclk", "--slow", "bad_no_regclk_ss.lib")

    def test_same_model_at_both_corners(self):
        self.assertFails("6 outputs are no faster at FF than at SS", "--fast", "violet_host_ss.lib")

    def test_slow_period_in_fast_model(self):
        self.assertFails("clock clk: least period 1035.2 ps at FF, 1035.2 ps at SS", "--fast", "bad_period_ff.lib")

    def test_pin_order_differs_from_lef(self):
        self.assertFails("pin order: ft_out[0] is at x 5.000 um on M5 in the LEF, at 5.144 um on M5 in the order",
                         "--pin-order", "bad_pin_order.txt")

    def test_netlist_without_supplies(self):
        self.assertFails("the netlist with supplies has no supply port", "--power-netlist", "violet_host.v")

    def test_empty_file(self):
        self.assertFails("is empty", "--fast", "empty.lib")

    def test_missing_file(self):
        self.assertFails("is missing", "--lef", "no_such.lef")


if __name__ == "__main__":
    unittest.main()
