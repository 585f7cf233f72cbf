# ==============================================================================
# test_clock_flat.py : clock tree and flat timing checks on made-up inputs
# ==============================================================================

import importlib.util
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))


def load(name):
    spec = importlib.util.spec_from_file_location(name, SCRIPTS / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


clock_tree = load("clock_tree")
flat_timing = load("flat_timing")

TILE = """module rtu_lane (core_clk,
    ring_clk);
 input core_clk;
 input ring_clk;

 wire leaf;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(leaf));
 SDFHx1_ASAP7_75t_R \\held[0]$_DFF_P_  (.CLK(leaf),
    .D(n1),
    .QN(n2));
 SDFHx1_ASAP7_75t_R ring_flop (.CLK(ring_clk),
    .D(n3),
    .QN(n4));
endmodule
"""

TOP = """module rtu_top (core_clk,
    ring_clk);
 input core_clk;
 input ring_clk;

 wire trunk;
 wire branch;

 BUFx12_ASAP7_75t_R clock_trunk (.A(core_clk),
    .Y(trunk));
 BUFx4_ASAP7_75t_R clock_branch (.A(trunk),
    .Y(branch));
 SDFHx1_ASAP7_75t_R top_flop (.CLK(branch),
    .D(n1),
    .QN(n2));
 rtu_lane \\g_lane[0].tile  (.core_clk(trunk),
    .ring_clk(ring_clk));
endmodule
"""

# late rise, late fall, early rise, early fall
ARRIVALS = {
    "clock_trunk/Y": (200.0, 733.0, 180.0, 713.0),
    "clock_branch/Y": (260.0, 793.0, 235.0, 768.0),
    "top_flop/CLK": (300.0, 833.0, 270.0, 803.0),
    "g_lane[0].tile/clkbuf_0/Y": (280.0, 813.0, 252.0, 785.0),
    "g_lane[0].tile/held[0]$_DFF_P_/CLK": (320.0, 853.0, 288.0, 821.0),
}


def sinks_of(top=TOP, tile=TILE):
    with tempfile.TemporaryDirectory() as folder:
        (Path(folder) / "top.v").write_text(top)
        (Path(folder) / "tile.v").write_text(tile)
        return clock_tree.clock_sinks(clock_tree.read_modules(Path(folder) / "top.v"),
                                      clock_tree.read_modules(Path(folder) / "tile.v"), "rtu_top", "rtu_lane")


class ClockTree(unittest.TestCase):

    def test_paths_cross_the_tile_edge(self):
        sinks = sinks_of()
        self.assertEqual(sorted(sinks), ["g_lane[0].tile/held[0]$_DFF_P_/CLK", "top_flop/CLK"])
        nodes = [node for node, _ in sinks["g_lane[0].tile/held[0]$_DFF_P_/CLK"][1]]
        self.assertEqual(nodes, ["g_lane[0].tile/clkbuf_0/Y", "clock_trunk/Y"])

    def test_ring_tree_reported(self):
        with tempfile.TemporaryDirectory() as folder:
            (Path(folder) / "top.v").write_text(TOP)
            (Path(folder) / "tile.v").write_text(TILE)
            sinks = clock_tree.clock_sinks(clock_tree.read_modules(Path(folder) / "top.v"),
                                           clock_tree.read_modules(Path(folder) / "tile.v"), "rtu_top",
                                           "rtu_lane", "ring_clk")
        self.assertEqual(sorted(sinks), ["g_lane[0].tile/ring_flop/CLK"])
        lines = clock_tree.report_ring(sinks, {"g_lane[0].tile/ring_flop/CLK": (40.0, 41.0, 35.0, 36.0)}, "test")
        self.assertIn("ring_clk: 1 flops, spread 5.0 ps", lines)

    def test_pass_with_shared_trunk_credited(self):
        lines, misses = clock_tree.judge(sinks_of(), ARRIVALS, "test")
        self.assertEqual(misses, [])
        # 320 late against 270 early, less 20 ps of derate on the shared trunk
        self.assertTrue(any(line.startswith("skew          30.0") for line in lines), lines)

    def test_insertion_miss(self):
        arrivals = {name: tuple(value + 400 for value in values) for name, values in ARRIVALS.items()}
        _, misses = clock_tree.judge(sinks_of(), arrivals, "test")
        self.assertEqual([key for key, _ in misses], ["clock_insertion"])

    def test_skew_miss(self):
        arrivals = dict(ARRIVALS)
        arrivals["g_lane[0].tile/held[0]$_DFF_P_/CLK"] = (450.0, 983.0, 410.0, 943.0)
        _, misses = clock_tree.judge(sinks_of(), arrivals, "test")
        self.assertEqual([key for key, _ in misses], ["clock_skew"])

    def test_unparsed_statement(self):
        with self.assertRaisesRegex(clock_tree.CheckError, "unparsed statement"):
            sinks_of(top=TOP.replace("clock_branch (.A(trunk),", "clock_branch .A(trunk),"))

    def test_flop_with_no_clock_port(self):
        broken = TOP.replace(".CLK(branch)", ".CLK(floating)")
        with self.assertRaisesRegex(clock_tree.CheckError, "clock from no port"):
            sinks_of(top=broken)

    def test_unparsed_arrivals(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "arrivals.txt"
            path.write_text("top_flop/CLK 300.0 833.0 INF\n")
            with self.assertRaisesRegex(clock_tree.CheckError, "unparsed arrivals"):
                clock_tree.read_arrivals(path)


class FlatFigures(unittest.TestCase):

    GOOD = "\n".join(["figure tiles 16", "figure setup_wns 12.50", "figure setup_tns 0.00",
                      "figure hold_wns 3.10", "figure hold_tns 0.00", "figure input_hold_wns 5.20",
                      "figure done 1"])

    def test_good(self):
        figures = flat_timing.read_figures(self.GOOD, "log")
        self.assertEqual(figures["setup_wns"], 12.5)

    def test_missing_figure(self):
        with self.assertRaisesRegex(flat_timing.CheckError, "no figure done"):
            flat_timing.read_figures(self.GOOD.replace("figure done 1", ""), "log")

    def test_missing_input_hold(self):
        with self.assertRaisesRegex(flat_timing.CheckError, "no figure input_hold_wns"):
            flat_timing.read_figures(self.GOOD.replace("figure input_hold_wns 5.20", ""), "log")

    def test_unparsed_figure(self):
        with self.assertRaisesRegex(flat_timing.CheckError, "unparsed figure"):
            flat_timing.read_figures(self.GOOD.replace("12.50", "INF ps"), "log")

    def test_missing_database(self):
        with self.assertRaisesRegex(flat_timing.CheckError, "missing"):
            flat_timing.require("/nonexistent/4_cts.odb")


if __name__ == "__main__":
    unittest.main()
