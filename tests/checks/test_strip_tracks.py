# ==============================================================================
# test_strip_tracks.py : strip tracks and crossings on a made-up top
# ==============================================================================

import csv
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "strip_tracks.py"
CASE = ROOT / "tests" / "cases" / "strip_tracks"


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


class StripTracks(unittest.TestCase):

    def run_script(self, edits=(), remove=(), grid=True, extra=()):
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
        command = [sys.executable, str(SCRIPT), "--def", str(case / "6_final.def"),
                   "--lef", str(case / "tech.lef"), "--tile-lef", str(case / "tile.lef"),
                   "--congestion", str(case / "5_1_congestion.rpt"), "--grt-log", str(case / "5_1_grt.log"),
                   "--out", str(self.out), *extra]
        if grid:
            command += ["--grid-def", str(case / "2_floorplan.def")]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def tracks(self):
        rows = read_csv(self.out / "tracks.csv")
        return {(row["region"], row["boundary"], row["layer"]): row for row in rows}

    # ------------------------------------------------------------------------------
    # Counts
    # ------------------------------------------------------------------------------
    # The stack at x 2.7 um narrows the M4 tracks of boundary 0|1 to 7, and
    # stub_h crosses the middle line but not the stack.
    def test_strip(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        self.assertIn("strip tracks: done", output)
        rows = self.tracks()
        figures = ("tracks", "free_whole_width", "usable_at_x", "signal", "clock", "narrowest_x_um",
                   "usable_narrowest", "signal_narrowest", "clock_narrowest", "usable_no_jog")
        expected = {
            ("strip", "0|1", "M2"): ("5", "4", "4", "1", "0", "2.500", "4", "1", "0", "4"),
            ("strip", "0|1", "M4"): ("10", "4", "8", "3", "1", "2.700", "7", "2", "1", "7"),
            ("strip", "0|1", "M6"): ("12", "7", "7", "1", "0", "2.500", "7", "1", "0", "7"),
            ("strip", "0|1", "all horizontal"): ("27", "15", "19", "5", "1", "", "18", "4", "1", "18"),
            ("strip", "1|2", "M4"): ("10", "4", "6", "1", "1", "5.500", "6", "1", "1", "6"),
            ("south row", "0|1", "M6"): ("25", "19", "19", "1", "0", "2.500", "19", "1", "0", "19"),
            ("row channel", "0|1", "M6"): ("5", "3", "5", "1", "0", "2.500", "5", "1", "0", "5"),
            ("row channel", "1|2", "M6"): ("5", "3", "3", "0", "0", "5.500", "3", "0", "0", "3"),
            ("row channel", "1|2", "M4"): ("4", "4", "4", "1", "0", "5.500", "4", "1", "0", "4"),
        }
        for key, values in expected.items():
            self.assertEqual(tuple(rows[key][field] for field in figures), values, key)
        self.assertEqual(rows[("strip", "0|1", "M3")]["signal"], "1")
        self.assertEqual(rows[("strip", "0|1", "M3")]["usable_at_x"], "")
        self.assertEqual(rows[("strip", "0|1", "M4")]["x_um"], "2.500")
        self.assertRegex(output, r"0\|1 +M4 +H +2\.500 +8 +3 +1 +50\.0% +2\.700 +7 +2 +1 +42\.9% +7")
        self.assertIn("Segments of nets with USE POWER or GROUND, left out: 1", output)

    def test_over_tiles(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        rows = read_csv(self.out / "tile_tracks.csv")
        self.assertEqual([(row["tracks"], row["usable"], row["signal"], row["clock"]) for row in rows],
                         [("19", "16", "0", "0"), ("20", "20", "1", "1"), ("20", "20", "0", "0")])

    def test_congestion(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        rows = read_csv(self.out / "congestion.csv")
        self.assertEqual([(row["place"], row["band"], row["horizontal"], row["vertical"], row["tracks_over"])
                          for row in rows],
                         [("column 0", "strip", "1", "0", "1"), ("channel 0|1", "strip", "1", "0", "2"),
                          ("column 1", "south row", "0", "1", "1")])
        self.assertIn("3 entries, 2 horizontal and 1 vertical, 4 tracks over capacity", output)
        self.assertRegex(output, r"M4 +100 +70 +70\.00% +1")
        self.assertRegex(output, r"Total +280 +120 +42\.86% +3")

    # The grid comes from the floorplan DEF when it is given, so its strap
    # alone decides the M4 tracks.
    def test_grid_def(self):
        edits = [("2_floorplan.def", "      NEW M4 100 + SHAPE STRIPE ( 0 600 ) ( 8000 600 )\n", "")]
        status, output = self.run_script(edits)
        self.assertEqual(status, 0, output)
        self.assertEqual(self.tracks()[("strip", "0|1", "M4")]["usable_at_x"], "10")
        status, output = self.run_script(edits, grid=False)
        self.assertEqual(status, 0, output)
        self.assertEqual(self.tracks()[("strip", "0|1", "M4")]["usable_at_x"], "8")

    # ------------------------------------------------------------------------------
    # Failures
    # ------------------------------------------------------------------------------
    def assertFails(self, status, output, message):
        self.assertEqual(status, 1, output)
        self.assertIn("strip tracks: FAIL", output)
        self.assertIn(message, output)
        self.assertFalse((self.out / "report.txt").exists())

    def test_missing_file(self):
        status, output = self.run_script(remove=["6_final.def"])
        self.assertFails(status, output, "6_final.def: missing")
        status, output = self.run_script(remove=["2_floorplan.def"])
        self.assertFails(status, output, "2_floorplan.def: missing")
        status, output = self.run_script(remove=["5_1_congestion.rpt"])
        self.assertFails(status, output, "5_1_congestion.rpt: missing")

    def test_unparsed_point(self):
        status, output = self.run_script([("6_final.def", "( 6500 * )", "( 6500 y2 )")])
        self.assertFails(status, output, "unparsed routing point '( 6500 y2 )'")

    def test_unparsed_statement(self):
        status, output = self.run_script([("6_final.def", "NEW M2 ( 2400 100 ) ( 2600 * )",
                                           "NEW M2 ( 2400 100 ) 77 ( 2600 * )")])
        self.assertFails(status, output, "unparsed routing statement at '77'")

    def test_unknown_layer(self):
        status, output = self.run_script([("6_final.def", "NEW M2 ( 2400 100 )", "NEW M12 ( 2400 100 )")])
        self.assertFails(status, output, "unknown layer M12")
        status, output = self.run_script([("2_floorplan.def", "NEW M7 200", "NEW M10 200")])
        self.assertFails(status, output, "unknown layer M10")

    def test_unknown_via(self):
        status, output = self.run_script([("6_final.def", "VIA34 ( * 450 )", "VIA99 ( * 450 )")])
        self.assertFails(status, output, "unknown via VIA99")

    def test_diagonal_segment(self):
        status, output = self.run_script([("6_final.def", "( 6500 * ) VIA34", "( 6500 160 ) VIA34")])
        self.assertFails(status, output, "diagonal segment on M4")

    def test_no_tracks(self):
        status, output = self.run_script([("6_final.def", "TRACKS Y 50 DO 54 STEP 100 LAYER M4 ;\n", "")])
        self.assertFails(status, output, "no Y tracks for M4")

    def test_one_column(self):
        edits = [("6_final.def", "    - g_lane\\[1\\].tile rtu_lane + FIXED ( 3000 1000 ) FN ;\n", ""),
                 ("6_final.def", "    - g_lane\\[2\\].tile rtu_lane + FIXED ( 6000 1000 ) N ;\n", "")]
        status, output = self.run_script(edits)
        self.assertFails(status, output, "1 tiles in the south row, no column boundary")

    def test_unparsed_congestion(self):
        status, output = self.run_script([("5_1_congestion.rpt", "\tsrcs: net:clk\n",
                                           "\tsrcs: net:clk\n\tnote: merged\n")])
        self.assertFails(status, output, "unparsed congestion line 'note: merged'")

    def test_no_layer_table(self):
        status, output = self.run_script([("5_1_grt.log", "Usage (%)", "Use (%)")])
        self.assertFails(status, output, "no layer congestion table")


if __name__ == "__main__":
    unittest.main()
