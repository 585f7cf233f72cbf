# ==============================================================================
# test_layout_figures.py : layout figures on small made-up layouts
# ==============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "layout_figures.py"

LEF = """SITE asap7sc7p5t
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO INVx1_ASAP7_75t_R
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO rtu_lane
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
END rtu_lane
"""


def tile_def(flavours, rows=4, sites=20):
    lines = ["VERSION 5.8 ;", "DESIGN rtu_lane ;", "UNITS DISTANCE MICRONS 1000 ;"]
    lines += [f"ROW ROW_{row} asap7sc7p5t 0 {270 * row} N DO {sites} BY 1 STEP 54 0 ;" for row in range(rows)]
    cells = [f"    - tap_{n} TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 {270 * n} ) N ;" for n in range(rows)]
    cells += [f"    - cell_{n} INVx1_ASAP7_75t_{flavour} + PLACED ( {200 + 200 * (n % 4)} {270 * (n // 4)} ) N ;"
              for n, flavour in enumerate(flavours)]
    lines += [f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def top_def(channel=5.0):
    cells = []
    for column in range(2):
        x = int(1000 * column * (10.0 + channel))
        cells.append(f"    - g_lane\\[{column}\\].tile rtu_lane + FIXED ( {x} 0 ) N ;")
        cells.append(f"    - g_lane\\[{column + 2}\\].tile rtu_lane + FIXED ( {x} 25000 ) N ;")
    cells += [f"    - top_{n} INVx1_ASAP7_75t_R + PLACED ( {200 * n} 50000 ) N ;" for n in range(4)]
    lines = ["VERSION 5.8 ;", "DESIGN rtu_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class LayoutFigures(unittest.TestCase):

    def run_script(self, tile, top, lef=LEF):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "tile.def").write_text(tile)
            (folder / "top.def").write_text(top)
            (folder / "cells.lef").write_text(lef)
            result = subprocess.run([sys.executable, str(SCRIPT), "--tile-def", str(folder / "tile.def"),
                                     "--top-def", str(folder / "top.def"), "--lef", str(folder / "cells.lef"),
                                     "--out", str(folder / "figures.txt")], capture_output=True, text=True)
            return result.returncode, result.stdout

    # 4 taps and 13 inverters fill 0.685 of 1.166 um2, 58.7%.
    def good_tile(self, flavours=("R",) * 10 + ("SL",) * 3):
        return tile_def(flavours)

    def test_pass(self):
        status, output = self.run_script(self.good_tile(), top_def())
        self.assertEqual(status, 0, output)
        self.assertIn("layout figures: PASS", output)

    def test_wide_channel(self):
        status, output = self.run_script(self.good_tile(), top_def(channel=12.5))
        self.assertEqual(status, 1)
        self.assertIn("MISS channels", output)

    def test_slvt_heavy(self):
        status, output = self.run_script(self.good_tile(("R",) * 6 + ("SL",) * 7), top_def())
        self.assertEqual(status, 1)
        self.assertIn("MISS vt_mix_rtu_lane", output)

    def test_low_utilization(self):
        status, output = self.run_script(tile_def(("R",) * 10 + ("SL",) * 3, sites=40), top_def())
        self.assertEqual(status, 1)
        self.assertIn("MISS utilization_rtu_lane", output)

    def test_unparsed_component(self):
        broken = self.good_tile().replace("    - cell_3 ", "    cell_3 ")
        status, output = self.run_script(broken, top_def())
        self.assertEqual(status, 1)
        self.assertIn("unparsed component", output)

    def test_unknown_flavour(self):
        lef = LEF + "MACRO INVx1_OTHER\n  SIZE 0.162 BY 0.270 ;\nEND INVx1_OTHER\n"
        status, output = self.run_script(self.good_tile().replace("cell_0 INVx1_ASAP7_75t_R", "cell_0 INVx1_OTHER"),
                                         top_def(), lef)
        self.assertEqual(status, 1)
        self.assertIn("no known flavour", output)

    def test_missing_lef(self):
        status, output = self.run_script(self.good_tile(), top_def(), lef="")
        self.assertEqual(status, 1)
        self.assertIn("FAIL", output)


if __name__ == "__main__":
    unittest.main()
