import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from make_cases import write_cases

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF = ["--lef", str(CASES / "cells.lef")]
STITCH_LEF = ["--lef", str(CASES / "stitch_cells.lef")]

# The DEF cases and the pin order are written from tests/cases/layouts.toml for each run.
LAYOUTS = tempfile.TemporaryDirectory()
LAYOUT_CASES = Path(LAYOUTS.name)


def setUpModule():
    write_cases(LAYOUT_CASES)


def tearDownModule():
    LAYOUTS.cleanup()


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Utilisation(unittest.TestCase):
    def test_good_floorplan_passes(self):
        code, text = run("check_utilisation.py", LAYOUT_CASES / "floorplan_good.def", *LEF)
        self.assertEqual(code, 0, text)
        self.assertIn("utilisation: 52.1%", text)

    def test_full_core_fails(self):
        code, text = run("check_utilisation.py", LAYOUT_CASES / "bad_utilisation.def", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL utilisation: 70.1% is over 60%", text)

    def test_empty_def_fails_in_report_mode(self):
        code, text = run("check_utilisation.py", CASES / "empty.def", "--report-only", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL utilisation: the DEF has no components", text)


class VtMix(unittest.TestCase):
    def test_good_netlist_passes(self):
        code, text = run("check_vt_mix.py", CASES / "vt_good.v")
        self.assertEqual(code, 0, text)
        self.assertIn("SLVT 25.0%", text)

    def test_slvt_over_limit_fails(self):
        code, text = run("check_vt_mix.py", CASES / "bad_vt_mix.v")
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL vt_mix: SLVT is 41.7% of the cells, over 32%", text)

    def test_def_counts_placed_cells(self):
        code, text = run("check_vt_mix.py", LAYOUT_CASES / "floorplan_good.def")
        self.assertEqual(code, 0, text)
        self.assertIn("1272 cells (LVT 1152, RVT 120, SLVT 0)", text)


# The flow's settings with the outline of the layout cases in place of the frozen one
OUTLINE = ["--settings", ROOT / "flow" / "settings.tcl", "--settings", CASES / "frozen_outline.tcl"]


class Floorplan(unittest.TestCase):
    def check(self, placed, floorplan="floorplan_good.def", order=None):
        arguments = ["--floorplan", LAYOUT_CASES / floorplan, "--placed", LAYOUT_CASES / placed, *OUTLINE, *LEF]
        if order:
            arguments += ["--pin-order", LAYOUT_CASES / order]
        return run("check_floorplan.py", *arguments)

    def assertFinding(self, placed, finding, floorplan="floorplan_good.def"):
        code, text = self.check(placed, floorplan)
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)

    def test_good_floorplan_passes(self):
        code, text = self.check("six_slots_good.def", floorplan="six_slots_good.def", order="feedthrough_pin_order.txt")
        self.assertEqual(code, 0, text)
        self.assertIn("15 planned at SLOTS = 6", text)
        self.assertIn("PASS floorplan", text)

    def test_die_other_than_the_frozen_outline_fails(self):
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "six_slots_good.def",
                         "--placed", LAYOUT_CASES / "six_slots_good.def", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("outline: die is 261.252 x 174.150 um, not the frozen 259.200 x 172.800 um", text)

    def test_frozen_outline_from_other_cell_area_fails(self):
        settings = Path(LAYOUTS.name) / "frozen_small.tcl"
        settings.write_text("set frozen_die {261.252 174.150}\nset frozen_cell_area 11938\n")
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "six_slots_good.def",
                         "--placed", LAYOUT_CASES / "six_slots_good.def", "--settings", ROOT / "flow" / "settings.tcl",
                         "--settings", settings, *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("utilisation: the freeze's starting utilisation is 49.7%", text)

    def test_macro_count_follows_slots(self):
        self.assertFinding("bad_macro_count.def", "macros: 8 fakeregfile_128x64, not 6 at SLOTS = 6",
                           floorplan="six_slots_good.def")

    def test_package_without_slots_fails(self):
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "six_slots_good.def",
                         "--placed", LAYOUT_CASES / "six_slots_good.def", "--package", CASES / "cells.lef", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("no SLOTS in", text)

    def test_design_file_sets_slots(self):
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "floorplan_good.def",
                         "--placed", LAYOUT_CASES / "floorplan_good.def", "--design", CASES / "eight_slots.json", *LEF)
        self.assertIn("17 planned at SLOTS = 8", text)
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "six_slots_good.def",
                         "--placed", LAYOUT_CASES / "six_slots_good.def", "--design", CASES / "eight_slots.json", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("macros: 6 fakeregfile_128x64, not 8 at SLOTS = 8", text)

    def test_runlist_facing_the_other_side_fails(self):
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "six_slots_good.def",
                         "--placed", LAYOUT_CASES / "six_slots_good.def", "--runlist-pins", "east", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("u_sched.u_runlist.u_macro is N; its pins must face east", text)

    def test_pin_on_wrong_edge(self):
        self.assertFinding("bad_pin_edge.def", "rel_valid is on the south edge, not the north")

    def test_macro_pair_not_mirrored(self):
        self.assertFinding("bad_macro_orientation.def",
                           "u_watch.u_way0 and u_watch.u_way1 are N and N, not a mirrored pair")

    def test_macro_outside_core(self):
        self.assertFinding("bad_macro_outside.def", "macros: u_sched.u_runlist.u_macro is not inside the core")

    def test_cell_in_keepout(self):
        self.assertFinding("bad_keepout.def", "keep-outs: 1 cells lie in macro keep-outs")

    def test_outline_ratio(self):
        self.assertFinding("bad_outline.def", "die is 1.7298 times as wide as tall", floorplan="bad_outline.def")

    def test_supply_above_top_layer(self):
        self.assertFinding("bad_layers.def", "layers: supply wire on M8")

    def test_flop_without_scan(self):
        self.assertFinding("bad_scan.def", "scan: 1 flops without scan")

    def test_routing_above_top_layer(self):
        code, text = run("check_floorplan.py", "--floorplan", LAYOUT_CASES / "floorplan_good.def",
                         "--placed", LAYOUT_CASES / "floorplan_good.def", "--settings", CASES / "bad_settings.tcl", *LEF)
        self.assertNotEqual(code, 0, text)
        self.assertIn("layers: signal routing ends at M8", text)

    def test_missing_feedthrough(self):
        self.assertFinding("bad_pin_edge.def", "feedthrough: 0 ft_in bits")


class ScanChains(unittest.TestCase):
    def check(self, stitched):
        return run("check_floorplan.py", "--stitched", LAYOUT_CASES / stitched, *STITCH_LEF)

    def assertFinding(self, stitched, finding):
        code, text = self.check(stitched)
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)

    def test_good_chains_pass(self):
        code, text = self.check("chains_good.def")
        self.assertEqual(code, 0, text)
        self.assertIn("6 scan flops (4 clk, 2 regclk), lockup latches 1", text)
        self.assertIn("clk to regclk at u_core.f1 to u_regs.r0 through scan_lockup_0", text)
        self.assertIn("PASS chains", text)

    def test_regclk_to_clk_fails(self):
        self.assertFinding("bad_chain_regclk_to_clk.def", "regclk flop u_regs.r1 feeds the SI of clk flop u_core.f3")

    def test_clk_to_regclk_without_lockup_fails(self):
        self.assertFinding("bad_chain_no_lockup.def",
                           "clk flop u_core.f1 feeds the SI of regclk flop u_regs.r0 without a lockup latch")

    def test_lockup_on_regclk_fails(self):
        self.assertFinding("bad_chain_lockup_clock.def",
                           "lockup latch scan_lockup_0 is DLLx1_ASAP7_75t_R on regclk, not open while clk is low")

    def test_untraced_clock_fails(self):
        self.assertFinding("bad_chain_clock_unknown.def", "clock of u_core.f2 traces to nothing, not clk or regclk")

    def test_scan_input_from_logic_fails(self):
        self.assertFinding("bad_chain_si_unknown.def",
                           "SI of u_core.f3 comes from u_core.clock_gate (ICGx1_ASAP7_75t_R), not a scan flop")

    def test_scan_input_from_other_port_fails(self):
        self.assertFinding("bad_chain_si_port.def", "SI of u_core.f2 comes from port scan_en")


class CongestionMap(unittest.TestCase):
    def draw(self, report):
        with tempfile.TemporaryDirectory() as folder:
            picture = Path(folder) / "map.png"
            code, text = run("congestion_map.py", CASES / report, "--def", LAYOUT_CASES / "floorplan_good.def",
                             "--out", picture, *LEF)
            return code, text, picture.exists() and picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"

    def test_good_report_draws(self):
        code, text, drawn = self.draw("congestion_good.rpt")
        self.assertEqual(code, 0, text)
        self.assertIn("congestion map: 2 gcell edges into the reserve, worst 2 tracks over", text)
        self.assertTrue(drawn)

    def test_entry_without_box_fails(self):
        code, text, drawn = self.draw("congestion_bad.rpt")
        self.assertNotEqual(code, 0, text)
        self.assertIn("entry without a box", text)
        self.assertFalse(drawn)



class LefSizes(unittest.TestCase):
    def test_class_after_size(self):
        sys.path.insert(0, str(ROOT / "scripts"))
        from layout_files import read_lef_sizes
        sizes = read_lef_sizes([CASES / "size_before_class.lef"])
        self.assertEqual(sizes["ram_a"], (8.36, 42.0, "BLOCK"))
        self.assertEqual(sizes["inv_a"], (0.162, 0.27, "CORE"))


class DrcWindows(unittest.TestCase):
    """A die of 40 x 20 um: 4 columns and 2 rows of 10 um windows."""

    def draw(self, folder, vias):
        import klayout.db as kdb
        Path(folder, "die.def").write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 20000 ) ;\n")
        draw = Path(folder, "drc")
        draw.mkdir()
        for number, boxes in enumerate(vias):
            layout = kdb.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell("top")
            for box in boxes:
                cell.shapes(layout.layer(21, 0)).insert(kdb.DBox(*box))
            layout.write(str(draw / f"window{number}.gds"))
        return run("drc_windows.py", "--def", Path(folder, "die.def"), draw)

    def test_windows_are_named_on_the_die_grid(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
        self.assertEqual(code, 0, text)
        self.assertIn("in 1 windows", text)
        self.assertIn("  1,1\n", text)
        self.assertIn("never drawn: 7", text)

    def test_vias_across_two_windows_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.draw(folder, [[(1.0, 1.0, 1.1, 1.1), (28.0, 8.0, 28.1, 8.1)]])
        self.assertNotEqual(code, 0, text)
        self.assertIn("can't be placed", text)

    def test_folder_without_windows_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.draw(folder, [])
        self.assertNotEqual(code, 0, text)
        self.assertIn("no window layouts", text)

    def record(self, folder, text):
        path = Path(folder, "record.txt")
        path.write_text(text)
        return path

    DIE = "die 40.0 x 20.0 um: 4 columns of 10.000 um, 2 rows of 10.000 um, 8 windows\n"

    def test_record_draws_are_counted(self):
        with tempfile.TemporaryDirectory() as folder:
            record = self.record(folder, "title\n" + self.DIE + "old/drc: 2 window layouts in 2 windows; 5 markers in violations.txt\n  0,0 3,1\n  rules: M1.S.2\nall draws: 2 of 8 windows\nnever drawn: 6\n  x\n")
            self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
            code, text = run("drc_windows.py", "--def", Path(folder, "die.def"), "--record", record, Path(folder, "drc"))
        self.assertEqual(code, 0, text)
        self.assertTrue(text.startswith("title\n"), text)
        self.assertIn("  rules: M1.S.2\n", text)
        self.assertIn("all draws: 3 of 8", text)
        self.assertIn("never drawn: 5", text)

    def test_windows_left_by_place(self):
        with tempfile.TemporaryDirectory() as folder:
            self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
            die = Path(folder, "die.def")
            die.write_text(die.read_text() + "COMPONENTS 1 ;\n    - u_ram ram_a + FIXED ( 0 0 ) N ;\nEND COMPONENTS\n")
            lef = CASES / "size_before_class.lef"
            code, text = run("drc_windows.py", "--def", die, "--lef", lef, Path(folder, "drc"))
            self.assertEqual(code, 0, text)
            self.assertIn("  over a macro (at least half the window): 2\n", text)
            self.assertIn("  in the west half (window centre): 3\n", text)
            self.assertIn(": 1 new, 1 checked\n", text)
            # The output reads back as a record; a line of its own sections that can't be read fails.
            record = self.record(folder, text)
            code, again = run("drc_windows.py", "--def", die, "--lef", lef, "--record", record)
            self.assertEqual(code, 0, again)
            self.assertEqual(again, text)
            record = self.record(folder, text + "  stray line\n")
            code, bad = run("drc_windows.py", "--def", die, "--record", record)
            self.assertNotEqual(code, 0, bad)
            self.assertIn("can't be read", bad)

    def test_record_for_another_die_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            record = self.record(folder, self.DIE.replace("40.0", "50.0") + "old/drc: 1 window layouts in 1 windows; x\n  0,0\nall draws: 1 of 8 windows\nnever drawn: 7\n  x\n")
            self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
            code, text = run("drc_windows.py", "--def", Path(folder, "die.def"), "--record", record)
        self.assertNotEqual(code, 0, text)
        self.assertIn("not for this die", text)

    def test_record_line_that_cannot_be_read_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            record = self.record(folder, self.DIE + "old/drc: 1 window layouts in 1 windows; x\n  0,0 oops\nall draws: 1 of 8 windows\nnever drawn: 7\n  x\n")
            self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
            code, text = run("drc_windows.py", "--def", Path(folder, "die.def"), "--record", record)
        self.assertNotEqual(code, 0, text)
        self.assertIn("not column,row", text)

    def test_folder_that_differs_from_its_record_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            self.draw(folder, [[(9.5, 9.5, 9.6, 9.6), (20.5, 20.5, 20.6, 20.6)]])
            name = str(Path(folder, "drc"))
            record = self.record(folder, self.DIE + f"{name}: 1 window layouts in 1 windows; x\n  2,0\nall draws: 1 of 8 windows\nnever drawn: 7\n  x\n")
            code, text = run("drc_windows.py", "--def", Path(folder, "die.def"), "--record", record, name)
        self.assertNotEqual(code, 0, text)
        self.assertIn("other windows than the record", text)


class MacroPinSpacing(unittest.TestCase):
    """One macro at (1, 1) um whose signal pin lies 24 nm from its supply pin, as in the kit's SRAMs."""

    def layout(self, folder, wires):
        import klayout.db as kdb
        Path(folder, "die.def").write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 10000 ) ;\n"
                                           "COMPONENTS 1 ;\n    - u_ram ram_t + FIXED ( 1000 1000 ) N ;\nEND COMPONENTS\n")
        layout = kdb.Layout()
        layout.dbu = 0.00025
        cell = layout.create_cell("top")
        for box in wires:
            cell.shapes(layout.layer(40, 0)).insert(kdb.DBox(*box))
        layout.write(str(Path(folder, "die.gds")))
        return run("macro_pin_spacing.py", "--gds", Path(folder, "die.gds"), "--def", Path(folder, "die.def"),
                   "--lef", CASES / "macro_pins.lef")

    def test_wire_landing_on_a_pin_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.layout(folder, [(0.5, 1.0, 1.012, 1.024)])
        self.assertEqual(code, 0, text)
        self.assertIn("side by side: 2 edges within 40 nm of a macro pin, 2 on the pins, 0 on routed M4", text)

    def test_wire_stopping_short_of_a_pin_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.layout(folder, [(0.5, 1.0, 0.972, 1.024)])
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL macro_pin_spacing: 1 routed M4 edges", text)

    def test_layout_without_m4_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = self.layout(folder, [])
        self.assertNotEqual(code, 0, text)
        self.assertIn("has no M4", text)


if __name__ == "__main__":
    unittest.main()
