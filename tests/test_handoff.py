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
    "--typical": "violet_host_tt.lib",
    "--fast": "violet_host_ff.lib",
    "--def": "violet_host.def",
    "--pin-order": "feedthrough_pin_order.txt",
}


PIN_ORDER = {
    "--def": "feedthrough.def",
    "--pin-order": "feedthrough_pin_order.txt",
    "--cell-lef": "cells.lef",
}
PORTABLE = ["violet_host_func_ss.sdc", "violet_host.lef", "violet_host_ss.lib", "violet_host_tt.lib",
            "violet_host_ff.lib", "feedthrough_pin_order.txt"]


def check(script, arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def with_files(good, changes):
    """Options of the good case, with the files of some replaced."""
    arguments = []
    for option, name in {**good, **(changes or {})}.items():
        arguments += [option, str(CASES / name)]
    return arguments


def run(changes=None):
    return check("check_handoff.py", with_files(GOOD, changes))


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
        self.assertIn("USE CLOCK on clk, regclk,", text)
        self.assertIn("clock-to-output db_ready: SS 400.0 ps, TT 320.0 ps, FF 240.0 ps", text)
        self.assertIn("PASS handoff", text)

    def test_direction_differs(self):
        self.assertFails("db_ready is output bit in the netlist, input bit in the LEF", "--lef", "bad_direction.lef")

    def test_pin_missing_from_lef(self):
        self.assertFails("hub_req_addr is output [7:5] in the netlist, output bits 5,7 in the LEF",
                         "--lef", "bad_missing_pin.lef")

    def test_clock_pin_without_clock_use(self):
        self.assertFails("the LEF pin regclk has USE SIGNAL, not USE CLOCK", "--lef", "bad_clock_signal.lef")

    def test_clock_use_on_other_pin(self):
        self.assertFails("the LEF pin rst_n has USE CLOCK, but is no clock port", "--lef", "bad_clock_extra.lef")

    def test_layer_without_obstruction(self):
        self.assertFails("the LEF obstructs no shape on M7", "--lef", "bad_obstruction.lef")

    def test_size_differs_from_die(self):
        self.assertFails("the LEF is 10.800 x 7.200 um, the DEF's die 10.800 x 7.344 um", "--def", "bad_size.def")

    def test_bus_width_differs(self):
        self.assertFails("hub_req_addr is output [7:5] in the netlist, output [8:5] in the SS Liberty",
                         "--slow", "bad_bus_width_ss.lib")

    def test_clock_missing(self):
        self.assertFails("the SS Liberty has no clock pin regclk", "--slow", "bad_no_regclk_ss.lib")

    def test_slow_model_at_fast_corner(self):
        self.assertFails("6 outputs are no faster at FF than at TT", "--fast", "violet_host_ss.lib")

    def test_slow_model_at_typical_corner(self):
        self.assertFails("6 outputs are no faster at TT than at SS", "--typical", "violet_host_ss.lib")

    def test_slow_period_in_fast_model(self):
        self.assertFails("clock clk: least period 1035.2 ps at FF, 828.2 ps at TT", "--fast", "bad_period_ff.lib")

    def test_pin_order_differs_from_lef(self):
        self.assertFails("pin order: ft_out[0] is at x 5.000 um on M5, 0.024 um wide in the LEF, "
                         "at 5.144 um on M5, 0.024 um wide in the order", "--pin-order", "bad_pin_order.txt")

    def test_netlist_without_supplies(self):
        self.assertFails("the netlist with supplies has no supply port", "--power-netlist", "violet_host.v")

    def test_empty_file(self):
        self.assertFails("is empty", "--fast", "empty.lib")

    def test_missing_file(self):
        self.assertFails("is missing", "--lef", "no_such.lef")


class PinOrder(unittest.TestCase):
    def assertFails(self, finding, changes):
        code, text = check("check_pin_order.py", with_files(PIN_ORDER, changes))
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)
        self.assertNotIn("PASS pin order", text)

    def test_good_order_passes(self):
        code, text = check("check_pin_order.py", with_files(PIN_ORDER, {}))
        self.assertEqual(code, 0, text)
        self.assertIn("pin order: 2 bits, x 5.000 to 5.144 um, layers M5", text)
        self.assertIn("at most 2 repeaters on one hop", text)
        self.assertIn("PASS pin order", text)

    def test_order_differs_from_def(self):
        self.assertFails("ft_out[0] is at x 5.000 um on M5, 0.024 um wide in the DEF, at 5.144 um on M5, "
                         "0.024 um wide in the pin order", {"--pin-order": "bad_pin_order.txt"})

    def test_bit_missing_from_order(self):
        self.assertFails("the pin order lists 1 bits, the DEF has 2", {"--pin-order": "bad_short_order.txt"})

    def test_edges_at_other_x(self):
        self.assertFails("bit 1: ft_in[1] is at x 5.144 um, ft_out[1] at 5.288 um", {"--def": "bad_ft_x.def"})

    def test_x_falls_with_bit(self):
        self.assertFails("x falls from bit 0 to bit 1: 5.144 to 5.000 um",
                         {"--def": "bad_ft_falling.def", "--pin-order": "bad_ft_falling_order.txt"})

    def test_stations_crossed(self):
        self.assertFails("ft_in[0] to u_ft.stage1[0]$_DFF_P_ reaches u_ft.stage2[1]$_DFF_P_, "
                         "not only the u_ft.stage2 flop of bit 0", {"--def": "bad_ft_crossed.def"})

    def test_logic_between_stations(self):
        self.assertFails("ft_in[1] to u_ft.stage1[1]$_DFF_P_ reaches no flop", {"--def": "bad_ft_logic.def"})

    def test_bit_inverted(self):
        self.assertFails("ft_out[0] is ft_in[0] inverted: 3 inversions on the way",
                         {"--def": "bad_ft_inverted.def"})

    def test_missing_def(self):
        self.assertFails("no_such.def", {"--def": "no_such.def"})


class Portable(unittest.TestCase):
    def assertFails(self, finding, name):
        code, text = check("check_portable.py", [str(CASES / name)])
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)
        self.assertNotIn("PASS portable", text)

    def test_good_views_pass(self):
        code, text = check("check_portable.py", [str(CASES / name) for name in PORTABLE])
        self.assertEqual(code, 0, text)
        self.assertIn("portable: 6 files", text)
        self.assertIn("PASS portable", text)

    def test_sourced_path(self):
        self.assertFails("bad_source.sdc:5 names the path /opt/", "bad_source.sdc")

    def test_arrival_call(self):
        self.assertFails("bad_source.sdc:6 reads or calls outside itself: at_mean_arrival", "bad_source.sdc")

    def test_environment_variable(self):
        self.assertFails("bad_variable.lef:11 names the environment: $FLOW_HOME", "bad_variable.lef")

    def test_work_path(self):
        self.assertFails("bad_path_order.txt:1 names the path /work/", "bad_path_order.txt")

    def test_missing_file(self):
        self.assertFails("no_such.sdc is missing", "no_such.sdc")


if __name__ == "__main__":
    unittest.main()
