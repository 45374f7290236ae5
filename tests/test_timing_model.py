import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MODEL_CASES = CASES / "timing_model"


def run(script, arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check_model(model):
    return run("timing_model_check.py", ["--netlist", MODEL_CASES / "netlist_ss.txt",
                                         "--model", MODEL_CASES / model, "--corner", "ss"])


class TimingModelCheck(unittest.TestCase):
    def assertFails(self, finding, model):
        code, text = check_model(model)
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)
        self.assertNotIn("PASS timing model", text)

    def test_pessimistic_model_passes(self):
        code, text = check_model("model_ss.txt")
        self.assertEqual(code, 0, text)
        # db_chid[0]: hold 1.5 ps optimistic, within the limit; setup 2.5 ps pessimistic
        self.assertRegex(text, r"doorbell +input +1 +-2\.50 +-2\.50 +\+1\.50 +\+1\.50")
        self.assertRegex(text, r"doorbell +output +1 +-20\.00 +-20\.00 +-5\.00 +-5\.00")
        self.assertIn("not timed in either view: 1 ports, reg_addr[0:0] (1)", text)
        self.assertIn("PASS timing model SS", text)

    def test_optimistic_port(self):
        self.assertFails("db_ready setup: model 212.50 ps, netlist 210.00 ps, optimistic by 2.50 ps",
                         "bad_optimistic_ss.txt")

    def test_port_untimed_in_model(self):
        self.assertFails("ft_in[0] hold: 12.00 ps with the netlist, not timed with the model", "bad_untimed_ss.txt")

    def test_port_missing_from_model(self):
        self.assertFails("ft_out[0] is in the netlist report and not in the model report",
                         "bad_missing_port_ss.txt")

    def test_unfinished_report(self):
        self.assertFails("has no count line", "bad_unfinished_ss.txt")

    def test_count_differs(self):
        self.assertFails("counts 6 ports, 5 timed; it lists 5, 4 timed", "bad_count_ss.txt")

    def test_unreadable_slack(self):
        self.assertFails("slack '3g.00' is no number", "bad_number_ss.txt")

    def test_missing_report(self):
        self.assertFails("no_such.txt is missing", "no_such.txt")


class Liberty(unittest.TestCase):
    def compare(self, new):
        return run("compare_liberty.py", ["--old", CASES / "handoff", "--new", new, "--corners", "ss"])

    def test_same_models(self):
        code, text = self.compare(CASES / "handoff")
        self.assertEqual(code, 0, text)
        self.assertNotRegex(text, r"[-+](?!0\.00)\d+\.\d\d ")
        self.assertIn("clock to output late               doorbell          +0.00  db_ready (ps)", text)

    def test_faster_arc(self):
        code, text = self.compare(CASES / "liberty" / "faster")
        self.assertEqual(code, 0, text)
        self.assertIn("clock to output late               doorbell         -10.00  db_ready (ps)", text)

    def test_missing_arc(self):
        code, text = self.compare(CASES / "liberty" / "missing")
        self.assertNotEqual(code, 0, text)
        self.assertIn("only the old set has hold (rise_constraint) of rst_n from clk", text)

    def test_missing_model(self):
        code, text = self.compare(CASES / "liberty")
        self.assertNotEqual(code, 0, text)
        self.assertIn("is missing", text)


class FasterArc(unittest.TestCase):
    def test_case_gives_the_committed_model(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "violet_host_ss.lib"
            code, text = run("faster_arc.py", ["--case", CASES / "liberty" / "db_ready_faster.toml",
                                               "--liberty", CASES / "handoff" / "violet_host_ss.lib", "--out", out])
            self.assertEqual(code, 0, text)
            self.assertEqual(out.read_text(), (CASES / "liberty" / "faster" / "violet_host_ss.lib").read_text())

    def test_no_such_arc(self):
        with tempfile.TemporaryDirectory() as folder:
            case = Path(folder) / "case.toml"
            case.write_text('pin = "db_ready"\nrelated_pin = "regclk"\nkind = "setup"\nchange_ps = -10.0\n')
            code, text = run("faster_arc.py", ["--case", case, "--liberty", CASES / "handoff" / "violet_host_ss.lib",
                                               "--out", Path(folder) / "out.lib"])
            self.assertNotEqual(code, 0, text)
            self.assertIn("0 setup arcs of db_ready from regclk, not one", text)


class Wrapper(unittest.TestCase):
    def test_ports_wired_through(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "wrapper.v"
            code, text = run("model_wrapper.py", ["--netlist", CASES / "handoff" / "violet_host.v", "--out", out])
            self.assertEqual(code, 0, text)
            wrapper = out.read_text()
            self.assertIn("  input [1:0] ft_in;", wrapper)
            self.assertIn("  output [7:5] hub_req_addr;", wrapper)
            self.assertIn("  violet_host u_block (", wrapper)
            self.assertIn("    .hub_req_addr(hub_req_addr)", wrapper)
            self.assertEqual(wrapper.count("    ."), 8)


class Netlists(unittest.TestCase):
    def compare(self, other):
        return run("compare_netlists.py", [CASES / "netlists" / "handoff.v", CASES / "netlists" / other,
                                           "--physical-only", "TAPCELL_*", "FILLER*"])

    def test_other_escapes_and_order(self):
        code, text = self.compare("signoff.v")
        self.assertEqual(code, 0, text)
        self.assertIn("5 instances in both, 13 pin connections compared", text)
        self.assertIn("PASS netlists", text)

    def test_tap_in_one_only(self):
        code, text = self.compare("tap.v")
        self.assertEqual(code, 0, text)
        self.assertIn("1 TAPCELL_ASAP7_75t_R only in tap.v, physical only", text)

    def test_pins_swapped(self):
        code, text = self.compare("bad_swapped.v")
        self.assertNotEqual(code, 0, text)
        self.assertIn("only bad_swapped.v has a net that joins _1_/A, port_buffer1/Y", text)

    def test_other_cell(self):
        code, text = self.compare("bad_cell.v")
        self.assertNotEqual(code, 0, text)
        self.assertIn("instance _1_ is AND2x2_ASAP7_75t_R in handoff.v, AND2x4_ASAP7_75t_R in bad_cell.v", text)

    def test_extra_cell(self):
        code, text = self.compare("bad_extra.v")
        self.assertNotEqual(code, 0, text)
        self.assertIn("instance extra_1 (BUFx2_ASAP7_75t_R) is only in bad_extra.v", text)

    def test_missing_netlist(self):
        code, text = self.compare("no_such.v")
        self.assertNotEqual(code, 0, text)
        self.assertIn("no_such.v is missing or empty", text)


if __name__ == "__main__":
    unittest.main()
