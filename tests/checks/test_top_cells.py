# ==============================================================================
# test_top_cells.py : cell, wire and power counts on a made-up top
# ==============================================================================

import csv
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "top_cells.py"
CASE = ROOT / "tests" / "cases" / "top_cells"


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


class TopCells(unittest.TestCase):

    def run_script(self, edits=(), power=True, remove=(), synth="1_synth.v"):
        """Each edit is (file, old, new) on a copy of the case, and the files
        named in remove are deleted from the copy."""
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        case = self.folder / "case"
        shutil.copytree(CASE, case)
        for name, old, new in edits:
            text = (case / name).read_text()
            self.assertIn(old, text, f"{name} holds no '{old}'")
            (case / name).write_text(text.replace(old, new))
        for name in remove:
            (case / name).unlink()
        self.out = self.folder / "out"
        inputs = {
            "--synth": [case / synth],
            "--def": [case / "3_place.def", case / "6_final.def"],
            "--lef": [case / "cells.lef", case / "rtu_lane.lef"],
            "--power": [case / "instances.tsv"],
            "--report": [case / "report.json"],
        }
        if not power:
            del inputs["--power"]
        command = [sys.executable, str(SCRIPT), "--out", str(self.out)]
        for option, paths in inputs.items():
            command += [option, *map(str, paths)]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def groups(self):
        return {row["group"]: row for row in read_csv(self.out / "groups.csv")}

    # ------------------------------------------------------------------------------
    # Counts
    # ------------------------------------------------------------------------------
    def test_pass(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        groups = self.groups()
        expected = {"Registers": 3, "Clock tree and clock gates": 5, "Network logic": 5, "Other logic": 3,
                    "Design and setup repair buffers": 4, "Hold buffers": 1, "Tie cells": 2, "Other": 1}
        self.assertEqual({group: int(row["cells"]) for group, row in groups.items()}, expected)
        self.assertEqual(groups["Registers"]["power_mw"], "0.600000")
        self.assertIn("not counted at 6_final: 4 tiles, 2 taps, 2 fill cells", output)

        columns = read_csv(self.out / "columns.csv")
        self.assertEqual([int(row["cells"]) for row in columns], [22, 2])
        self.assertEqual([int(row["placed"]) for row in columns], [15, 3])
        self.assertEqual([int(row["channel"]) for row in columns], [2, 0])
        self.assertEqual([int(row["synthesized"]) for row in columns], [11, 1])
        self.assertEqual([row["wire_um"] for row in columns], ["9.000", "4.000"])
        self.assertEqual(columns[1]["tile_end_um"], columns[1]["x_end_um"])

        wire = {row["layer"]: row["wire_um"] for row in read_csv(self.out / "wire.csv")}
        self.assertEqual(wire, {"M2": "7.000", "M3": "2.000", "M4": "4.000", "total": "13.000",
                                "clock": "3.000"})
        self.assertRegex(output, r"block power with the tiles \(mW\) +41\.650 +41\.650 +0\.000")
        self.assertRegex(output, r"cells of the top +24 +24 +0")

    # _10_ feeds registers of compaction and expansion, _13_ a sequencer register
    # and _17_ a tile, so only the first is network logic.
    def test_network_rule(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"Synthesized +2 +1 +0 +1 +4")
        self.assertRegex(output, r"Final +2 +2 +0 +1 +5")

    def test_unit_prefix(self):
        name = "compaction.g_column[0].column/_13_"
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        edits = [("1_synth.v", " _13_ (", f" \\{name}  ("),
                 ("3_place.def", "- _13_ ", f"- {escaped} "), ("3_place.def", "( _13_ ", f"( {escaped} "),
                 ("6_final.def", "- _13_ ", f"- {escaped} "), ("6_final.def", "( _13_ ", f"( {escaped} "),
                 ("instances.tsv", "_13_\t", f"{name}\t")]
        status, output = self.run_script(edits)
        self.assertEqual(status, 0, output)
        self.assertEqual(self.groups()["Network logic"]["cells"], "6")
        self.assertRegex(output, r"Synthesized +3 +1 +0 +1 +5")

    # _11_ and _15_ sit in a kept module, and _10_ reaches the compaction register
    # only through its ports.
    def test_kept_module(self):
        edits = []
        for cell in ("_11_", "_15_"):
            name = f"compaction.g_column[0].column/{cell}"
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            edits += [("3_place.def", f"- {cell} ", f"- {escaped} "), ("3_place.def", f"( {cell} ", f"( {escaped} "),
                      ("6_final.def", f"- {cell} ", f"- {escaped} "), ("6_final.def", f"( {cell} ", f"( {escaped} "),
                      ("instances.tsv", f"{cell}\t", f"{name}\t")]
        status, output = self.run_script(edits, synth="1_synth_kept.v")
        self.assertEqual(status, 0, output)
        self.assertEqual(self.groups()["Network logic"]["cells"], "5")
        self.assertRegex(output, r"Synthesized +2 +1 +0 +1 +4")
        self.assertRegex(output, r"cells of the top +24 +24 +0")

    def test_without_power(self):
        status, output = self.run_script(power=False)
        self.assertEqual(status, 0, output)
        self.assertIn("No power instance list was given", output)
        self.assertEqual({row["power_mw"] for row in self.groups().values()}, {""})
        self.assertRegex(output, r"Registers +3 +1\.1 +- +-")

    # ------------------------------------------------------------------------------
    # Failures
    # ------------------------------------------------------------------------------
    def assertFails(self, status, output, message):
        self.assertEqual(status, 1, output)
        self.assertIn("top cells: FAIL", output)
        self.assertIn(message, output)

    def test_unknown_kind(self):
        status, output = self.run_script([("6_final.def", "- scan_enable_root ", "- spare_buffer_3 ")])
        self.assertFails(status, output, "no kind for spare_buffer_3 (BUFx2_ASAP7_75t_R)")

    def test_register_not_synthesized(self):
        edits = [("6_final.def", "COMPONENTS 32 ;", "COMPONENTS 33 ;"),
                 ("6_final.def", "END COMPONENTS",
                  "    - spare_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;\nEND COMPONENTS")]
        status, output = self.run_script(edits)
        self.assertFails(status, output, "no kind for register spare_flop")

    def test_missing_file(self):
        status, output = self.run_script(remove=["instances.tsv"])
        self.assertFails(status, output, "instances.tsv: missing")
        status, output = self.run_script(remove=["rtu_lane.lef"])
        self.assertFails(status, output, "rtu_lane.lef: missing")

    def test_unparsed_component(self):
        status, output = self.run_script([("6_final.def", "    - _13_ AND2x2", "    _13_ AND2x2")])
        self.assertFails(status, output, "unparsed component")

    def test_unparsed_route(self):
        status, output = self.run_script([("6_final.def", "( 16000 * )", "( 16000 y2 )")])
        self.assertFails(status, output, "unparsed routing point")

    def test_unparsed_netlist(self):
        status, output = self.run_script([("1_synth.v", "    .A(o0)\n", "    .A(o0),\n    A(o1)\n")])
        self.assertFails(status, output, "unparsed connection")

    def test_power_instance_not_in_def(self):
        first = "PHY_EDGE_ROW_0_Left_1\t"
        spare = "spare_buffer_4\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t5e-05\n"
        status, output = self.run_script([("instances.tsv", first, spare + first)])
        self.assertFails(status, output, "instance spare_buffer_4 is not in the final DEF")

    def test_report_without_figure(self):
        status, output = self.run_script([("report.json", '    "vias": 1,\n', "")])
        self.assertFails(status, output, "report.json: no figure vias")
        self.assertFalse((self.out / "groups.csv").exists())

    def test_cell_without_power(self):
        line = "_14_\tINVx1_ASAP7_75t_R\t2e-05\t2.9e-05\t1e-06\t5e-05\n"
        status, output = self.run_script([("instances.tsv", line, "")])
        self.assertFails(status, output, "no power for 1 cells of 6_final, _14_")


if __name__ == "__main__":
    unittest.main()
