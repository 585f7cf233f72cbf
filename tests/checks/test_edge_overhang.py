# ==============================================================================
# test_edge_overhang.py : edge overhang of a made-up block
# ==============================================================================

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "edge_overhang.py"

# Die of 10 by 8 um, in DEF units of 0.5 nm
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
"""

# The first macro reaches far out and must be left alone.
LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO other
  SIZE 1 BY 1 ;
  OBS
    LAYER M1 ;
      RECT -5 -5 6 6 ;
  END
END other

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 8 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.05 1.02 ;
    END
  END a
  PIN VDD
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 -0.009 2 8.009 ;
      LAYER M1 ;
        RECT MASK 1 0 7.99 10 8.009 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 -0.017 10 8.017 ;
    LAYER M2 ;
      POLYGON 0 0 10.003 0
        10.003 4 0 4 ;
  END
END blk

END LIBRARY
"""

# Boxes of the top cell as (layer, datatype, left, bottom, right, top) in um
OVERHANG = [(19, 0, 0, -0.009, 10, 8.009), (90, 0, 1, -0.0125, 2, 8), (10, 0, -0.004, 1, 10.006, 2),
            (19, 1, 1, 1, 2, 2), (18, 0, 3, 3, 4, 4)]
INSIDE = [(19, 0, 0, 0, 10, 8), (90, 0, 1, 0, 2, 8), (10, 0, 0, 1, 10, 2)]
LEF_INSIDE = [("-0.009", "0"), ("8.009", "8"), ("-0.017", "0"), ("8.017", "8"), ("10.003", "10")]


def write_gds(path, top, boxes, row_places):
    """The subcell row holds 88/0 alone, 5 by 0.1 um, and is placed once
    for each (mirrored, x, y) in row_places."""
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(top)
    for layer, datatype, *corners in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*corners))
    row = layout.create_cell("row")
    row.shapes(layout.layer(88, 0)).insert(db.DBox(0, 0, 5, 0.1))
    for mirrored, x, y in row_places:
        rotation = db.DTrans.M0 if mirrored else db.DTrans.R0
        cell.insert(db.DCellInstArray(row.cell_index(), db.DTrans(rotation, db.DVector(x, y))))
    layout.write(str(path))


class EdgeOverhang(unittest.TestCase):

    def run_script(self, boxes=OVERHANG, rows=((False, 2, 7.95), (True, 3, 0.05)), gds_top="blk",
                   edits=(), remove=(), write=None, extra=()):
        """Each edit is (file, old, new) on the written inputs, the files named
        in remove are deleted and those in write replaced by its text."""
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        (self.folder / "blk.def").write_text(DEF)
        (self.folder / "blk.lef").write_text(LEF)
        write_gds(self.folder / "blk.gds", gds_top, boxes, rows)
        for name, old, new in edits:
            text = (self.folder / name).read_text()
            self.assertIn(old, text, f"{name} holds no '{old}'")
            (self.folder / name).write_text(text.replace(old, new))
        for name in remove:
            (self.folder / name).unlink()
        for name, text in (write or {}).items():
            (self.folder / name).write_text(text)

        self.out = self.folder / "layout" / "edge_overhang.txt"
        self.out.parent.mkdir()
        self.out.write_text("earlier run\n")
        command = [sys.executable, str(SCRIPT), "--def", str(self.folder / "blk.def"),
                   "--gds", str(self.folder / "blk.gds"), "--top", "blk",
                   "--lef", str(self.folder / "blk.lef"), "--out", str(self.out), *extra]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def rows(self, view):
        """Rows of one view's table, keyed by their first two columns."""
        lines = self.out.read_text().splitlines()
        start = lines.index(view) + 2
        rows = {}
        for line in lines[start:]:
            if not line:
                break
            words = line.split()
            if len(words) == 5:
                words.insert(1, "")
            rows[(words[0], words[1])] = tuple(words[2:])
        return rows

    # ------------------------------------------------------------------------------
    # Measurements
    # ------------------------------------------------------------------------------
    # The row is placed as is at the north edge and mirrored at the south
    # edge, so its layer reaches 50 nm past both.
    def test_overhang(self):
        status, output = self.run_script()
        self.assertEqual(status, 0, output)
        self.assertEqual(self.rows("GDS"), {
            ("10/0", ""): ("0", "0", "4", "6"),
            ("18/0", "V0"): ("0", "0", "0", "0"),
            ("19/0", "M1"): ("9", "9", "0", "0"),
            ("19/1", ""): ("0", "0", "0", "0"),
            ("88/0", ""): ("50", "50", "0", "0"),
            ("90/0", "M9"): ("12.5", "0", "0", "0"),
        })
        self.assertEqual(self.rows("LEF"), {
            ("M4", "pins"): ("0", "0", "0", "0"),
            ("M9", "pins"): ("9", "9", "0", "0"),
            ("M1", "pins"): ("0", "9", "0", "0"),
            ("M1", "OBS"): ("17", "17", "0", "0"),
            ("M2", "OBS"): ("0", "0", "0", "3"),
        })
        self.assertIn("edge overhang: GDS blk 4 of 6 layers past the outline, at most 50 nm (88/0, south)",
                      output)
        self.assertIn("edge overhang: LEF blk 3 of 4 layers past the outline, at most 17 nm (M1 OBS, south)",
                      output)

    def test_inside(self):
        status, output = self.run_script(INSIDE, ((False, 2, 7.9),),
                                         edits=[("blk.lef", old, new) for old, new in LEF_INSIDE])
        self.assertEqual(status, 0, output)
        for view in ("GDS", "LEF"):
            for key, values in self.rows(view).items():
                self.assertEqual(values, ("0", "0", "0", "0"), key)
        self.assertIn("edge overhang: GDS blk 0 of 4 layers past the outline\n", output)
        self.assertIn("edge overhang: LEF blk 0 of 4 layers past the outline\n", output)

    def test_inside_required(self):
        status, output = self.run_script(INSIDE, ((False, 2, 7.9),), extra=["--inside"],
                                         edits=[("blk.lef", old, new) for old, new in LEF_INSIDE])
        self.assertEqual(status, 0, output)
        self.assertIn("edge overhang: PASS, every shape within the outline", output)

    def test_overhang_fails_when_inside_required(self):
        status, output = self.run_script(extra=["--inside"])
        self.assertEqual(status, 1, output)
        # Seven layer edges of the GDS and six of the abstract
        self.assertIn("FAIL edge overhang: 13 layer edges past the outline, GDS 10/0 west, GDS 10/0 east, "
                      "GDS 19/0 M1 south and 10 more", output)
        self.assertTrue(self.out.exists())

    # ORIGIN moves the abstract's shapes 5 nm east before they are compared.
    def test_origin(self):
        status, output = self.run_script(edits=[("blk.lef", "ORIGIN 0 0 ;", "ORIGIN 0.005 0 ;")])
        self.assertEqual(status, 0, output)
        rows = self.rows("LEF")
        self.assertEqual(rows[("M2", "OBS")], ("0", "0", "0", "8"))
        self.assertEqual(rows[("M1", "OBS")], ("17", "17", "0", "5"))

    def test_size_within_one_nm(self):
        status, output = self.run_script(edits=[("blk.lef", "SIZE 10 BY 8 ;", "SIZE 10.001 BY 8 ;")])
        self.assertEqual(status, 0, output)

    # ------------------------------------------------------------------------------
    # Failures
    # ------------------------------------------------------------------------------
    def assertFails(self, status, output, message):
        self.assertEqual(status, 1, output)
        self.assertRegex(output, r"(?m)^FAIL ")
        self.assertIn(message, output)
        self.assertFalse(self.out.exists())

    def test_missing_gds(self):
        status, output = self.run_script(remove=["blk.gds"])
        self.assertFails(status, output, "blk.gds: missing")

    def test_unreadable_gds(self):
        status, output = self.run_script(write={"blk.gds": "not a layout\n"})
        self.assertFails(status, output, "blk.gds: unreadable")

    def test_missing_top_cell(self):
        status, output = self.run_script(gds_top="blk_old")
        self.assertFails(status, output, "blk.gds: no cell blk")

    def test_no_diearea(self):
        status, output = self.run_script(edits=[("blk.def", "DIEAREA ( 0 0 ) ( 20000 16000 ) ;\n", "")])
        self.assertFails(status, output, "blk.def: no DIEAREA")

    def test_no_units(self):
        status, output = self.run_script(edits=[("blk.def", "UNITS DISTANCE MICRONS 2000 ;\n", "")])
        self.assertFails(status, output, "blk.def: no UNITS DISTANCE MICRONS")

    def test_size_differs(self):
        status, output = self.run_script(edits=[("blk.lef", "SIZE 10 BY 8 ;", "SIZE 10 BY 8.002 ;")])
        self.assertFails(status, output, "SIZE 10 BY 8.002 is not the die's 10 by 8 um")

    def test_no_macro(self):
        status, output = self.run_script(edits=[("blk.lef", "MACRO blk", "MACRO blk_old")])
        self.assertFails(status, output, "blk.lef: no MACRO blk")

    def test_unparsed_rect(self):
        status, output = self.run_script(edits=[("blk.lef", "RECT 0 -0.017 10 8.017 ;", "RECT 0 -0.017 10 ;")])
        self.assertFails(status, output, "blk.lef:36: unparsed RECT line 'RECT 0 -0.017 10 ;'")

    def test_unparsed_polygon(self):
        status, output = self.run_script(edits=[("blk.lef", "10.003 4 0 4 ;", "10.003 4 0 ;")])
        self.assertFails(status, output, "blk.lef:38: unparsed POLYGON line")


if __name__ == "__main__":
    unittest.main()
