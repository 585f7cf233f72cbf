# ==============================================================================
# test_scan_held.py : held outputs of the scan shift on two-flop chains
# ==============================================================================

import importlib.util
import os
import shlex
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASE = ROOT / "tests" / "cases" / "scan_held"
HELD = ["res_valid", "iss_ready"]


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "scripts" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_shift = load("scan_shift")


def case_text(name, edits=()):
    text = (CASE / name).read_text()
    for old, new in edits:
        if old not in text:
            raise AssertionError(f"{name} holds no '{old}'")
        text = text.replace(old, new)
    return text


# ------------------------------------------------------------------------------
# Fan-in cones, without the simulator
# ------------------------------------------------------------------------------
class HeldCone(unittest.TestCase):

    def held(self, name, edits=(), names=HELD, chains_text=None):
        folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, folder)
        (folder / "case.v").write_text(case_text(name, edits))
        scan_shift.rvt_copy(folder / "case.v", folder / "netlist.v")
        text = (folder / "netlist.v").read_text()
        chains_path = folder / "scan_chains.txt"
        chains_path.write_text(chains_text or (CASE / "scan_chains.txt").read_text())
        flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), scan_shift.KIT_MODELS)
        models = sorted(flow_home.glob("asap7sc7p5t_*.v"))
        self.assertTrue(models, f"no kit cell models under {flow_home}")
        ports = scan_shift.module_ports(text, "rtu_lane")
        return scan_shift.held_registers(text, names, ports, scan_shift.read_chains(chains_path), models)

    def test_ungated(self):
        held = {entry["name"]: entry for entry in self.held("ungated.v")}
        self.assertEqual(held["res_valid"]["flop"], "expansion.res_valid$_SDFF_PP0_")
        self.assertEqual((held["res_valid"]["chain"], held["res_valid"]["position"]), (0, 1))
        self.assertEqual(held["res_valid"]["pin"], "QN")
        self.assertEqual(held["iss_ready"]["flop"], "issue.iss_ready$_SDFF_PP0_")
        self.assertEqual(held["iss_ready"]["position"], 0)

    def test_gated(self):
        held = {entry["name"]: entry["flop"] for entry in self.held("gated.v")}
        self.assertEqual(held, {"res_valid": "expansion.res_valid$_SDFF_PP0_",
                                "iss_ready": "issue.iss_ready$_SDFF_PP0_"})

    def test_two_registers(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "res_valid: fan-in cone holds 2 registers"):
            self.held("gated.v", [(".B(shift_n),\n    .Y(res_valid)", ".B(ready_qn),\n    .Y(res_valid)")])

    def test_other_input(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "res_valid: fan-in cone reaches the inputs start"):
            self.held("gated.v", [(".B(shift_n),\n    .Y(res_valid)", ".B(start),\n    .Y(res_valid)")])

    def test_undriven_net(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "res_valid: net valid is driven by no kit cell"):
            self.held("gated.v", [(".Y(valid));", ".Y(unused));")])

    def test_not_an_output(self):
        with self.assertRaisesRegex(scan_shift.CheckError, "held output start is not a one-bit output"):
            self.held("gated.v", names=["start"])

    def test_off_chain(self):
        chains = "# chain clock position flop\n0 core_clk 0 issue.iss_ready$_SDFF_PP0_\n"
        with self.assertRaisesRegex(scan_shift.CheckError, "register expansion.res_valid\\$_SDFF_PP0_ is on no chain"):
            self.held("gated.v", chains_text=chains)


# ------------------------------------------------------------------------------
# Shift and capture in the simulator
# ------------------------------------------------------------------------------
# The simulator command comes from make, where the tools are named. The case
# netlists stand in for a tile, so they run at the tile's level.
def simulator():
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "--no-print-directory", "-s", "print-SCAN_CASE_SIMULATE"], cwd=ROOT,
                            capture_output=True, text=True, env=environment)
    command = result.stdout.strip()
    if result.returncode != 0 or "{files}" not in command:
        raise AssertionError(f"no simulator command from make: {result.stdout}{result.stderr}")
    return command


class HeldShift(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.command = simulator()

    def run_check(self, name, edits=(), held=True):
        folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, folder)
        (folder / "case.v").write_text(case_text(name, edits))
        out = folder / "out"
        command = [sys.executable, str(SCRIPT), "--level", "rtu_lane", "--out", str(out),
                   "--netlist", str(folder / "case.v"), "--chains", str(CASE / "scan_chains.txt"),
                   "--simulate", self.command.replace("{files}", shlex.quote(str(out / "files.f"))),
                   "--timeout", "120"]
        if held:
            command += ["--held-low", ",".join(HELD)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def test_ungated_fails(self):
        status, output = self.run_check("ungated.v")
        self.assertEqual(status, 1, output)
        for name in HELD:
            self.assertRegex(output, rf"(?m)^held {name}: FAIL shift not 0 in \d+ of \d+ samples, "
                                     rf"first [1x] at [\d.]+ ns; capture follows ")
        self.assertIn("chain 0: 2 flops, core_clk, 128 bits out as expected", output)
        self.assertIn("SCAN FAIL 2 of 2 held outputs", output)
        self.assertIn("scan shift: FAIL: rtu_lane: the scan shift failed (exit 1), res_valid, iss_ready not held "
                      "low while shifting", output)

    def test_gated_passes(self):
        status, output = self.run_check("gated.v")
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"(?m)^held res_valid: PASS shift 0 in all \d+ samples; capture follows "
                                 r"expansion\.res_valid\$_SDFF_PP0_ \(chain 0 flop 1\) at 0 and 1 in \d+ captures$")
        self.assertRegex(output, r"(?m)^held iss_ready: PASS shift 0 in all \d+ samples; capture follows "
                                 r"issue\.iss_ready\$_SDFF_PP0_ \(chain 0 flop 0\) at 0 and 1 in \d+ captures$")
        self.assertIn("SCAN PASS 1 chains, 130 steps, 2 outputs held low", output)

    # Held low, but at the complement of its register once scan_en falls
    def test_inverted_fails(self):
        status, output = self.run_check("gated.v", [("hold_valid (.A(valid),", "hold_valid (.A(valid_qn),")])
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^held res_valid: FAIL shift 0 in all \d+ samples; capture reads [01] at "
                                 r"[\d.]+ ns where expansion\.res_valid\$_SDFF_PP0_ holds [01]$")
        self.assertRegex(output, r"(?m)^held iss_ready: PASS ")
        self.assertIn("res_valid not following the register", output)

    def test_without_option(self):
        status, output = self.run_check("ungated.v", held=False)
        self.assertEqual(status, 0, output)
        self.assertNotIn("held ", output)
        self.assertRegex(output, r"(?m)^SCAN PASS 1 chains, 130 steps$")


if __name__ == "__main__":
    unittest.main()
