import hashlib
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


LISTED = ["--left-out", "rst_n", "--untimed", "reg_addr", "scan_out"]


def check_model(model, listed=LISTED, liberty="model_ss.lib"):
    return run("timing_model_check.py", ["--netlist", MODEL_CASES / "netlist_ss.txt", "--model", MODEL_CASES / model,
                                         "--corner", "ss", "--liberty", MODEL_CASES / liberty, *listed])


class TimingModelCheck(unittest.TestCase):
    def assertFails(self, finding, model, **options):
        code, text = check_model(model, **options)
        self.assertNotEqual(code, 0, text)
        self.assertIn(finding, text)
        self.assertNotIn("PASS timing model", text)
        return text

    def test_pessimistic_model_passes(self):
        code, text = check_model("model_ss.txt")
        self.assertEqual(code, 0, text)
        # db_chid[0]: hold fall 1.5 ps optimistic, within the limit; setup fall 2.5 ps pessimistic
        self.assertRegex(text, r"doorbell +input +4 +\+0\.00 +-2\.50 +\+1\.50 +\+0\.00")
        self.assertRegex(text, r"doorbell +output +4 +-1\.00 +-24\.00 +\+0\.00 +-5\.00")
        self.assertIn("SS: 16 arcs compared on 4 ports: setup rise 4, setup fall 4, hold rise 4, hold fall 4", text)
        self.assertIn("SS: largest optimism +1.50 ps, db_chid[0] hold fall (clk rise to clk rise)", text)
        self.assertIn("SS: largest pessimism -24.00 ps, db_ready setup fall (clk rise to clk rise)", text)
        self.assertIn("listed as untimed, no arc in either view or in the Liberty file: 2 ports, "
                      "reg_addr[0:0] (1), scan_out[0:0] (1)", text)
        self.assertIn("PASS timing model SS", text)

    def test_optimistic_arc(self):
        self.assertFails("db_ready setup rise (clk rise to clk rise): model 212.50 ps, netlist 210.00 ps, "
                         "optimistic by 2.50 ps", "bad_optimistic_ss.txt")

    def test_fall_arc_alone(self):
        # The rise arc keeps the least slack of the port, so a comparison by port passes this model
        text = self.assertFails("db_ready setup fall (clk rise to clk rise): model 224.00 ps, netlist 214.00 ps, "
                                "optimistic by 10.00 ps", "bad_fall_arc_ss.txt")
        self.assertNotIn("FAIL timing model SS: db_ready setup rise", text)
        self.assertIn("by port, the least slack of each port and check: largest optimism +1.50 ps, db_chid[0] hold",
                      text)

    def test_arc_missing_from_model(self):
        self.assertFails("db_ready hold fall (clk rise to clk rise): 60.00 ps with the netlist, no such arc with the model",
                         "bad_missing_arc_ss.txt")

    def test_other_clock_edge(self):
        text = self.assertFails("reg_rdata[0] setup rise (regclk fall to regclk rise): 1801.00 ps with the model, "
                                "no such arc with the netlist", "bad_clock_edge_ss.txt")
        self.assertIn("reg_rdata[0] setup rise (regclk rise to regclk rise): 1801.00 ps with the netlist, "
                      "no such arc with the model", text)

    def test_port_untimed_in_model(self):
        self.assertFails("ft_in[0] hold fall (clk rise to clk rise): 12.00 ps with the netlist, no such arc with the model",
                         "bad_untimed_ss.txt")

    def test_port_missing_from_model(self):
        self.assertFails("reg_rdata[0] is in the netlist report and not in the model report",
                         "bad_missing_port_ss.txt")

    def test_unfinished_report(self):
        self.assertFails("has no count line", "bad_unfinished_ss.txt")

    def test_count_differs(self):
        self.assertFails("counts 7 ports, 5 timed, 18 arcs; it lists 6, 4 timed, 14 arcs", "bad_count_ss.txt")

    def test_unreadable_slack(self):
        self.assertFails("slack '1g.50' is no number", "bad_number_ss.txt")

    def test_unparsed_line(self):
        self.assertFails("neither an arc nor 'port direction none value': ft_in[0] input hold rise clk rise 12.50",
                         "bad_line_ss.txt")

    def test_unknown_comment(self):
        self.assertFails("unknown line: # reg_addr[0] input none X", "bad_comment_ss.txt")

    def test_value_differs(self):
        self.assertFails("scan_out[0] is 0 with the netlist and 1 with the model", "bad_value_ss.txt")

    def test_other_corner(self):
        self.assertFails("the netlist report is of ss func, the model report of ff func", "bad_corner_ss.txt")

    def test_missing_report(self):
        self.assertFails("no_such.txt is missing", "no_such.txt")

    def test_untimed_port_not_listed(self):
        self.assertFails("reg_addr[0] is timed in neither view and not listed as untimed", "model_ss.txt",
                         listed=["--left-out", "rst_n", "--untimed", "scan_out"])

    def test_listed_port_timed(self):
        text = self.assertFails("db_ready is listed as untimed, but has 4 arcs with the netlist and 4 with the model",
                                "model_ss.txt", listed=LISTED + ["db_ready"])
        self.assertIn("db_ready is listed as untimed, but has arcs in the model's Liberty file", text)

    def test_listed_port_missing(self):
        self.assertFails("scan_in is listed as untimed, but the netlist report has no such port", "model_ss.txt",
                         listed=LISTED + ["scan_in"])

    def test_scan_arc_in_liberty(self):
        self.assertFails("scan_out[0] is listed as untimed, but has arcs in the model's Liberty file; "
                         "compare it in the mode that times it", "model_ss.txt", liberty="bad_scan_arc_ss.lib")

    def test_left_out_port_with_arcs(self):
        self.assertFails("rst_n is left out of the model, but has arcs in its Liberty file", "model_ss.txt",
                         listed=["--left-out", "rst_n"], liberty="../handoff/violet_host_ss.lib")


class Summary(unittest.TestCase):
    def summarise(self, model, folder):
        gds = Path(folder) / "layout.gds"
        gds.write_bytes(b"layout")
        release = hashlib.sha256(b"layout").hexdigest()[:8]
        out = Path(folder) / "timing-model-ss.txt"
        code, text = run("timing_model_summary.py", [
            "--model", MODEL_CASES / model,
            "--netlist", MODEL_CASES / "netlist_ss.txt", "the netlist with the hand-off SDC",
            "--netlist", MODEL_CASES / "netlist_ss.txt", "the netlist with func.sdc",
            "--liberty", MODEL_CASES / "model_ss.lib", *LISTED,
            "--target", "timing-model-check", "--record-target", "timing-model-record",
            "--layout", "13_eco with fill (14_fill.odb)", "--gds", gds, "--release", release, "release 9.9",
            "--files", "scripts/timing_model_summary.py", "--out", out])
        return code, text, out, release

    def test_summary(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text, out, release = self.summarise("model_ss.txt", folder)
            self.assertEqual(code, 0, text)
            lines = out.read_text().splitlines()
            self.assertRegex(lines[0], rf"^make timing-model-check, layout 13_eco with fill \(14_fill\.odb\), "
                                       rf"release 9\.9, GDS sha256 {release}, commit [0-9a-f]{{7,}}")
            self.assertIn("Arcs compared: 16 arcs on 4 ports, against the netlist with the hand-off SDC.", lines)
            self.assertIn("Largest optimism: +1.50 ps, db_chid[0] hold fall (clk rise to clk rise).", lines)
            self.assertIn("Largest pessimism: -24.00 ps, db_ready setup fall (clk rise to clk rise).", lines)
            self.assertIn("  func: 16 arcs on 4 ports compared, 0 optimistic by more than 2.0 ps.", lines)
            self.assertIn("  shift: 0 arcs compared; the model carries no arc of scan_out[0:0] (1) "
                          "(no timing group in its Liberty file), so shift is not compared.", lines)
            self.assertEqual(lines[-1], "Result: PASS.")

    def test_failing_summary_is_not_written(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text, out, _ = self.summarise("bad_fall_arc_ss.txt", folder)
            self.assertNotEqual(code, 0, text)
            self.assertIn("Result: FAIL, db_ready setup fall (clk rise to clk rise)", text)
            self.assertFalse(out.exists())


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

    def test_fall_alone(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder) / "violet_host_ss.lib"
            code, text = run("faster_arc.py", ["--case", MODEL_CASES / "faster_fall_arc.toml",
                                               "--liberty", CASES / "handoff" / "violet_host_ss.lib", "--out", out])
            self.assertEqual(code, 0, text)
            old = (CASES / "handoff" / "violet_host_ss.lib").read_text().splitlines()
            new = out.read_text().splitlines()
            changed = [(before.strip(), after.strip()) for before, after in zip(old, new) if before != after]
            # db_ready: cell_rise 400,410 stays, cell_fall 395,405 moves by -10 ps
            self.assertEqual(changed, [('values("395,405");', 'values("385,395");')])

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
