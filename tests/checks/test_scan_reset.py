# ==============================================================================
# test_scan_reset.py : inputs that the scan and reset checks refuse
# ==============================================================================

import importlib.util
import tempfile
import unittest
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"


def load(name):
    spec = importlib.util.spec_from_file_location(name, SCRIPTS / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_shift = load("scan_shift")
reset_sim = load("reset_sim")

GOOD_CHAINS = """# chain clock position flop
0 core_clk 0 first\\[0\\]$_DFF_P_
0 core_clk 1 second$_DFF_P_
2 ring_clk 0 ring.shift\\[1\\]$_DFF_P_
"""


class ChainFile(unittest.TestCase):

    def read(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "scan_chains.txt"
            path.write_text(text)
            return scan_shift.read_chains(path)

    def test_good(self):
        chains = self.read(GOOD_CHAINS)
        self.assertEqual(chains[0]["flops"], ["first[0]$_DFF_P_", "second$_DFF_P_"])
        self.assertEqual(chains[2]["clock"], "ring_clk")

    def test_missing(self):
        with self.assertRaises(scan_shift.CheckError):
            scan_shift.read_chains("/nonexistent/scan_chains.txt")

    def test_unparsed_line(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "unparsed"):
            self.read(GOOD_CHAINS + "3 core_clk\n")

    def test_clock_change(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "changes clock"):
            self.read(GOOD_CHAINS + "0 ring_clk 2 third$_DFF_P_\n")

    def test_position_gap(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "out of order"):
            self.read(GOOD_CHAINS + "0 core_clk 5 third$_DFF_P_\n")

    def test_empty(self):
        with self.assertRaises(scan_shift.CheckError):
            self.read("")

    def test_chains_and_ports(self):
        chains = self.read(GOOD_CHAINS)
        expected = scan_shift.expected_chains("rtu_top", {24: chains[0]}, chains, columns=2)
        self.assertEqual(expected[3], (4, "core_clk"))
        self.assertEqual(expected[5], (2, "ring_clk"))
        self.assertEqual(expected[24], (2, "core_clk"))


class ResetFiles(unittest.TestCase):

    def test_replacement_outside_design(self):
        with self.assertRaisesRegex(reset_sim.CheckError, "not in the design"):
            reset_sim.file_list("rtu_lane", {"rtl/nothing.sv": "copy.sv"}, "/opt/orfs/flow")

    def test_missing_replacement(self):
        with self.assertRaisesRegex(reset_sim.CheckError, "missing"):
            reset_sim.file_list("rtu_lane", {"rtl/rtu_result.sv": "/nonexistent/rtu_result.sv"}, "/opt/orfs/flow")

    def test_missing_models(self):
        with self.assertRaisesRegex(reset_sim.CheckError, "missing"):
            reset_sim.file_list("rtu_lane", {}, "/nonexistent")


if __name__ == "__main__":
    unittest.main()
