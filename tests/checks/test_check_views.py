# ==============================================================================
# test_check_views.py : view check on small made-up views
# ==============================================================================

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_views.py"

PINS = {"core_clk": ("INPUT", "M4", "9.916 9.9 10 9.924"), "in_valid": ("INPUT", "M5", "2.0 0 2.024 0.084"),
        "out_valid": ("OUTPUT", "M5", "4.0 19.916 4.024 20"), "ring_in": ("INPUT", "M4", "0 5.0 0.084 5.024")}


def lef(pins=PINS, size="10 BY 20"):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO rtu_lane", "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, (direction, layer, rect) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect} ;", "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 3), ("VSS", "GROUND", 6)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT  {x} 1 {x + 0.2} 19 ;", "    END", f"  END {name}"]
    lines += ["  OBS"] + [f"    LAYER M{level} ;\n     RECT  0 0 10 20 ;" for level in range(1, 6)]
    lines += ["  END", "END rtu_lane", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def liberty(corner):
    pins = []
    for name, (direction, _, _) in PINS.items():
        timing = ""
        if name == "in_valid":
            table = 'values("30,34", \\\n "26,30");'
            timing = ('      timing() {\n        related_pin : "core_clk";\n        timing_type : setup_rising;\n'
                      f"        rise_constraint(pair) {{\n {table}\n        }}\n"
                      f"        fall_constraint(pair) {{\n {table}\n        }}\n      }}\n")
        pins.append(f'    pin("{name}") {{\n      direction : {direction.lower()};\n{timing}    }}')
    return (f"/* made up */\nlibrary (rtu_lane_{corner}) {{\n  time_unit : \"1ps\";\n"
            "  lu_table_template(pair) {\n    variable_1 : related_pin_transition;\n"
            '    variable_2 : constrained_pin_transition;\n    index_1("0,40");\n    index_2("0,40");\n  }\n'
            '  cell ("rtu_lane") {\n    pg_pin("VDD") {\n      pg_type : primary_power;\n    }\n'
            '    pg_pin("VSS") {\n      pg_type : primary_ground;\n    }\n' + "\n".join(pins) + "\n  }\n}\n")


NETLIST = """module rtu_lane (core_clk,
    in_valid,
    out_valid,
    ring_in);
 input core_clk;
 input in_valid;
 output out_valid;
 input ring_in;

 wire _1_;

 INVx1_ASAP7_75t_R _2_ (.A(in_valid),
    .Y(_1_));
 INVx1_ASAP7_75t_SL \\out_reg  (.A(_1_),
    .Y(out_valid));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
"""

DEF = "VERSION 5.8 ;\nDESIGN rtu_lane ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 20000 ) ;\n"


# Setup implied: 1066.6 - 32.0 - 509.5 - slack, 30.0 ps at a slack of 495.1 ps
def report(slack=495.1, start="in_valid (input port clocked by core_clk)"):
    return f"""Startpoint: {start}
Endpoint: beat_valid$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0   clock core_clk (rise edge)
 153.1  153.1   clock network delay (propagated)
 355.0  508.1 ^ input external delay
   1.4  509.5 ^ in_valid (in)
  36.0  545.5 ^ _2_/Y (BUFx2_ASAP7_75t_R)
        545.5   data arrival time

1066.6 1066.6   clock core_clk (rise edge)
 126.7 1193.3   clock network delay (propagated)
 -32.0 1161.3   clock uncertainty
   0.0 1161.3   clock reconvergence pessimism
       1161.3 ^ beat_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -20.8 1140.6   library setup time
       1140.6   data required time
-------------------------------------------------------
       1140.6   data required time
       -545.5   data arrival time
-------------------------------------------------------
{slack:15.1f}   slack (MET)

"""


class CheckViews(unittest.TestCase):

    def run_check(self, lef_text=None, ss=None, flat=None):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "rtu_lane.lef").write_text(lef_text or lef())
            (folder / "rtu_lane_ss.lib").write_text(ss or liberty("ss"))
            (folder / "rtu_lane_ff.lib").write_text(liberty("ff"))
            (folder / "rtu_lane_tt.lib").write_text(liberty("tt"))
            (folder / "rtu_lane_shift_ss.lib").write_text(liberty("shift_ss"))
            (folder / "rtu_lane_shift_ff.lib").write_text(liberty("shift_ff"))
            (folder / "rtu_lane.v").write_text(NETLIST)
            (folder / "final.def").write_text(DEF)
            (folder / "flat.setup").write_text(flat or report())
            result = subprocess.run([sys.executable, str(SCRIPT), "check", "--level", "rtu_lane", "--views",
                                     str(folder), "--def", str(folder / "final.def"), "--flat-report",
                                     str(folder / "flat.setup")], capture_output=True, text=True)
            return result.returncode, result.stdout

    def test_pass(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("SS Liberty 30.0 ps, flat 30.0 ps", output)
        self.assertIn("check views: PASS rtu_lane", output)

    def test_renamed_pin(self):
        status, output = self.run_check(lef().replace("PIN ring_in", "PIN ring_input").replace("END ring_in",
                                                                                                 "END ring_input"))
        self.assertEqual(status, 1)
        self.assertIn("MISS pins: not in the LEF: ring_in", output)
        self.assertIn("MISS pins: not in the netlist: ring_input", output)

    def test_flipped_direction(self):
        status, output = self.run_check(lef().replace("DIRECTION OUTPUT", "DIRECTION INPUT"))
        self.assertEqual(status, 1)
        self.assertIn("MISS directions: out_valid", output)

    def test_wrong_size_and_layer(self):
        status, output = self.run_check(lef(size="10 BY 21").replace("LAYER M4 ;\n        RECT  0 5.0",
                                                                      "LAYER M3 ;\n        RECT  0 5.0"))
        self.assertEqual(status, 1)
        self.assertIn("MISS size", output)
        self.assertIn("MISS pin_layers: ring_in on the west edge is on M3, not M4", output)

    def test_own_wire_in_band(self):
        status, output = self.run_check(lef().replace("RECT  2.0 0 2.024 0.084 ;",
                                                      "RECT  2.0 0 2.024 0.084 ;\n        RECT  2.0 0.084 2.8 1.2 ;"))
        self.assertEqual(status, 0, output)
        self.assertIn("check views: PASS rtu_lane", output)

    def test_own_wire_beyond_band(self):
        status, output = self.run_check(lef().replace("RECT  2.0 0 2.024 0.084 ;",
                                                      "RECT  2.0 0 2.024 0.084 ;\n        RECT  2.0 0.084 2.8 1.6 ;"))
        self.assertEqual(status, 1)
        self.assertIn("MISS pin_edges: in_valid has a M5 shape 1.600 um inside its south edge, beyond the 1.5 um band",
                      output)

    def test_pin_off_the_edge(self):
        status, output = self.run_check(lef().replace("RECT  2.0 0 2.024 0.084 ;", "RECT  2.0 0.5 2.024 0.584 ;"))
        self.assertEqual(status, 1)
        self.assertIn("MISS pin_edges: in_valid on M5 touches 0 edges", output)

    def test_setup_apart(self):
        status, output = self.run_check(flat=report(slack=455.1))
        self.assertEqual(status, 1)
        self.assertIn("MISS port_setup: in_valid", output)

    def test_no_port_path(self):
        status, output = self.run_check(flat=report(start="beat_valid$_DFF_P_"))
        self.assertEqual(status, 1)
        self.assertIn("no path from an input port", output)

    def test_unparsed_liberty(self):
        status, output = self.run_check(ss=liberty("ss").replace("  time_unit", "  time unit here\n  time_unit"))
        self.assertEqual(status, 1)
        self.assertIn("unparsed statement", output)

    def test_unparsed_lef(self):
        status, output = self.run_check(lef().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  WHATEVER 1 ;"))
        self.assertEqual(status, 1)
        self.assertIn("unparsed line", output)

    def test_mix(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "rtu_lane.v"
            netlist.write_text(NETLIST)
            result = subprocess.run([sys.executable, str(SCRIPT), "mix", "--netlist", f"rtu_lane={netlist}",
                                     "--out", str(Path(folder) / "mix.txt")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"rtu_lane\s+2 cells\s+RVT\s+1\s+50\.0 %\s+LVT\s+0\s+0\.0 %\s+SLVT\s+1")


if __name__ == "__main__":
    unittest.main()
