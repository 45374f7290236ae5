import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from make_cases import write_cases

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "figures"
V8_CASES = ROOT / "tests" / "cases" / "v8_groute"
RTL = CASES / "host.sv"
INTERFACES = ("release", "hub_request", "hub_return", "doorbell", "register", "dispatch")
BOUNDS = [f"--port-bound={name}=25" for name in INTERFACES]


def run(folder, *arguments, bounds=BOUNDS):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "route_figures.py"), str(folder),
                             "--rtl", str(RTL), *bounds, *map(str, arguments)], capture_output=True, text=True)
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
        self.assertIn("ss     clk         11   240.0   250.0   260.0   20.0", text)
        self.assertIn("feedthrough: 2 bits, stations 2 per bit", text)
        self.assertIn("repeaters: 8 (2 buf, 2 hold, 4 inv), at most 4 per bit", text)
        self.assertIn("ff: worst setup 390.0 ps, worst hold 22.0 ps", text)
        self.assertIn("bits that reach no register: rel_addr[0] rel_addr[1]", text)
        self.assertIn("PASS route_figures", text)

    def test_port_registers_at_pins(self):
        code, text = run(self.folder)
        self.assertEqual(code, 0, text)
        self.assertIn("hub_request  west       2          3           19.5          25     0  "
                      "u_hub.hub_req_valid, hub_req_ready", text)
        self.assertIn("doorbell     west       1          1           10.0          25     0  "
                      "u_db.port_valid, db_valid", text)

    def test_bus_plan(self):
        code, text = run(self.folder)
        self.assertEqual(code, 0, text)
        self.assertIn("  e6 (E6 bank address): cell:u_sched.load_chid* to pin:u_chst.u_bank0_lo.u_macro/addr_in[*]", text)
        self.assertIn("      u_ft.stage1 2: +110.0 / +16.0", text)
        self.assertIn("    setup at ss +110.0 ps, ft_in[0] to u_ft.stage1[0]; at ff +310.0 ps", text)
        self.assertIn("    hold at ff +16.0 ps, to u_ft.stage1[0]; at ss +41.0 ps", text)
        self.assertIn("    setup at ss +220.0 ps, u_disp.disp_valid to disp_valid; at ff +420.0 ps", text)
        self.assertIn("      g_slot[*].u_fifo.u_macro/wdata_in 1: +180.0 / +23.0", text)

    def test_feedthrough_bits(self):
        bits = self.folder / "feedthrough_bits.txt"
        code, text = run(self.folder, "--feedthrough-bits", bits)
        self.assertEqual(code, 0, text)
        self.assertIn("in-S1       2        0          0                      2 (0)  0/2/0/0/0", text)
        lines = bits.read_text().splitlines()
        self.assertEqual(len(lines), 1 + 2 * 3)
        self.assertIn("ft_in[0] in-S1 0 0 1 M2:2.4,M4:7.9,M5:1.8 hold10:HB4xp67_ASAP7_75t_R", lines)
        self.assertIn("ft_in[1] S1-S2 1 1 0 M3:25.5,M5:92.6,M7:41.0 inv11:INVx1_ASAP7_75t_R,buf11:BUFx3_ASAP7_75t_R",
                      lines)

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

    def test_port_register_beyond_its_bound(self):
        self.assertFails("port_far", "FAIL dispatch: 1 port registers lie farther than 25 um from their pins, "
                                     "the farthest u_disp.disp_valid at 31.5 um from disp_valid")

    def test_interface_without_port_register(self):
        self.assertFails("no_port_register", "FAIL register: no port register found")

    def test_register_without_distance(self):
        self.assertFails("no_distance", "ports_ff.txt:21: the register of hub_rsp_valid has no distance")

    def test_bound_of_unknown_interface(self):
        code, text = run(self.folder, bounds=BOUNDS + ["--port-bound=feedthrough=25"])
        self.assertNotEqual(code, 0, text)
        self.assertIn("--port-bound feedthrough=25: no interface feedthrough", text)

    def test_bound_missing(self):
        code, text = run(self.folder, bounds=BOUNDS[:-1])
        self.assertNotEqual(code, 0, text)
        self.assertIn("no --port-bound for dispatch", text)

    def test_tighter_bound_fails(self):
        code, text = run(self.folder, bounds=BOUNDS[:1] + ["--port-bound=hub_request=19"] + BOUNDS[2:])
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL hub_request: 1 port registers lie farther than 19 um from their pins, "
                      "the farthest u_hub.hub_req_valid at 19.5 um from hub_req_ready", text)

    def test_plan_bus_missing(self):
        self.assertFails("plan_missing_bus", "FAIL ss: dispatch: missing from the bus plan dump")

    def test_plan_hop_missing(self):
        self.assertFails("plan_missing_hop", "FAIL ss: release_loop: hop e6 missing from the bus plan dump")

    def test_plan_hop_unknown(self):
        self.assertFails("plan_unknown_hop", "FAIL ss: release_loop: hop e10 is not in the bus plan")

    def test_plan_hop_without_path(self):
        self.assertFails("plan_no_path", "FAIL ss: hub_request: hop grant has no timed path")

    def test_plan_end_untimed(self):
        self.assertFails("plan_untimed", "FAIL ff: release_loop: hop e3 has 1 ends without a timed setup or hold "
                                         "path, first u_sched.blocked[0]$_SDFF_PP0_/D")

    def test_plan_wire_above_m7(self):
        self.assertFails("plan_wire_on_m8", "FAIL ss: hub_return: hop staging has wire on M8, above M7")

    def test_plan_without_wire_line(self):
        self.assertFails("plan_no_wire", "FAIL ss: doorbell: hop queue has no wire line")

    def test_plan_corners_from_two_layouts(self):
        self.assertFails("plan_mixed_layouts", "the hop ends of the SS and FF bus plans differ")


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


class GlobalRouteFigures(unittest.TestCase):
    """The derivative's figures at global route: the good plan dumps of the routed figures, with
    the feedthrough and worst-path dumps of tests/cases/v8_groute/good; each bad case replaces one."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        for name in ("plan_ss.txt", "plan_ff.txt"):
            shutil.copy(CASES / "good" / name, self.folder)
        for dump in (V8_CASES / "good").iterdir():
            shutil.copy(dump, self.folder)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_case(self, name=None):
        if name:
            for dump in (V8_CASES / name).iterdir():
                shutil.copy(dump, self.folder)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "v8_groute_figures.py"), str(self.folder),
                                 "--name", "A", "--bits", "2"], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_good_dumps_pass(self):
        code, text = self.run_case()
        self.assertEqual(code, 0, text)
        self.assertIn("worst setup at ss +12.5 ps, u_sched.runnable[3] to u_sched.group_index[7]", text)
        self.assertIn("in_to_s1: 3 hold cells; bits with 0 / 1 / 2 / 3 / 4 or more: 0 / 1 / 1 / 0 / 0", text)

    def test_cut_feedthrough_dump_fails(self):
        code, text = self.run_case("cut_feedthrough")
        self.assertNotEqual(code, 0, text)
        self.assertIn("not a whole dump of corner ff", text)

    def test_worst_path_without_ends_fails(self):
        code, text = self.run_case("no_worst_path")
        self.assertNotEqual(code, 0, text)
        self.assertIn("no worst slack with its start and end", text)

    def test_worst_slack_without_its_path_fails(self):
        code, text = self.run_case("worst_not_reported")
        self.assertNotEqual(code, 0, text)
        self.assertIn("is not the worst slack -52.10", text)
