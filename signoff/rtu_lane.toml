# ----------------------------------------------------------------------------
# rtu_lane.toml : sign-off of the lane tile
# ----------------------------------------------------------------------------

include = "signoff/rtu_lane.limits.toml"
design  = "designs/rtu_lane.json"

# ============================================================================
# Views
# ============================================================================

# The layout's stage: 6_final for sign-off, 3_place (-D stage=3_place) for a
# look at the placed design's crossings and structure.
[vars]
stage = "6_final"

# The layout is release 1.3's tile with an ECO, and synth is the tile's RTL
# as it is now, synthesized apart for the proof of the final netlist.
[files]
synth = "build/rtu_lane_rtl/1_synth.v"
def   = "build/rtu_lane/$stage.def"
gds   = "build/rtu_lane/6_final.gds"

# The ECO starts from the recovered routed database of release 1.3's tile,
# before its fill. Its four gates are replaced on their own sites, so no cell
# moves, and the ports, pins, outline and clock tree stay as they are.
[frozen]
start = "build/rtu_lane/5_4_vt.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ============================================================================
# Power
# ============================================================================
# The top feeds a tile only through its via stacks from M8 onto the M5
# straps, so the tile is fed at those points. They are the stack points of
# a south-row tile, whose strap ends beyond the last stack are the longer.

[power]
sources.VDD = [
  ["M5", 2.862, 9.584], ["M5", 8.262, 9.584], ["M5", 13.662, 9.584], ["M5", 19.062, 9.584], ["M5", 24.462, 9.584], ["M5", 29.862, 9.584], ["M5", 35.262, 9.584], ["M5", 40.662, 9.584],
  ["M5", 2.862, 20.384], ["M5", 8.262, 20.384], ["M5", 13.662, 20.384], ["M5", 19.062, 20.384], ["M5", 24.462, 20.384], ["M5", 29.862, 20.384], ["M5", 35.262, 20.384], ["M5", 40.662, 20.384],
  ["M5", 2.862, 31.184], ["M5", 8.262, 31.184], ["M5", 13.662, 31.184], ["M5", 19.062, 31.184], ["M5", 24.462, 31.184], ["M5", 29.862, 31.184], ["M5", 35.262, 31.184], ["M5", 40.662, 31.184],
  ["M5", 2.862, 41.984], ["M5", 8.262, 41.984], ["M5", 13.662, 41.984], ["M5", 19.062, 41.984], ["M5", 24.462, 41.984], ["M5", 29.862, 41.984], ["M5", 35.262, 41.984], ["M5", 40.662, 41.984],
  ["M5", 2.862, 52.784], ["M5", 8.262, 52.784], ["M5", 13.662, 52.784], ["M5", 19.062, 52.784], ["M5", 24.462, 52.784], ["M5", 29.862, 52.784], ["M5", 35.262, 52.784], ["M5", 40.662, 52.784],
  ["M5", 2.862, 63.584], ["M5", 8.262, 63.584], ["M5", 13.662, 63.584], ["M5", 19.062, 63.584], ["M5", 24.462, 63.584], ["M5", 29.862, 63.584], ["M5", 35.262, 63.584], ["M5", 40.662, 63.584]
]
sources.VSS = [
  ["M5", 2.43, 6.984], ["M5", 7.83, 6.984], ["M5", 13.23, 6.984], ["M5", 18.63, 6.984], ["M5", 24.03, 6.984], ["M5", 29.43, 6.984], ["M5", 34.83, 6.984], ["M5", 40.23, 6.984],
  ["M5", 2.43, 17.784], ["M5", 7.83, 17.784], ["M5", 13.23, 17.784], ["M5", 18.63, 17.784], ["M5", 24.03, 17.784], ["M5", 29.43, 17.784], ["M5", 34.83, 17.784], ["M5", 40.23, 17.784],
  ["M5", 2.43, 28.584], ["M5", 7.83, 28.584], ["M5", 13.23, 28.584], ["M5", 18.63, 28.584], ["M5", 24.03, 28.584], ["M5", 29.43, 28.584], ["M5", 34.83, 28.584], ["M5", 40.23, 28.584],
  ["M5", 2.43, 39.384], ["M5", 7.83, 39.384], ["M5", 13.23, 39.384], ["M5", 18.63, 39.384], ["M5", 24.03, 39.384], ["M5", 29.43, 39.384], ["M5", 34.83, 39.384], ["M5", 40.23, 39.384],
  ["M5", 2.43, 50.184], ["M5", 7.83, 50.184], ["M5", 13.23, 50.184], ["M5", 18.63, 50.184], ["M5", 24.03, 50.184], ["M5", 29.43, 50.184], ["M5", 34.83, 50.184], ["M5", 40.23, 50.184],
  ["M5", 2.43, 60.984], ["M5", 7.83, 60.984], ["M5", 13.23, 60.984], ["M5", 18.63, 60.984], ["M5", 24.03, 60.984], ["M5", 29.43, 60.984], ["M5", 34.83, 60.984], ["M5", 40.23, 60.984]
]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rtu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_lane.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The top's compaction and expansion registers are given a third of the
# period on each side of the lane bus, and every ring port keeps the block's
# ring budget. Drivers and loads are those of the block's ports.

[[timing.port]]
name       = ["core_rst_n", "lane_enable", "in_*", "out_*", "scan_*"]
input_pct  = [0.0, 33.0]
output_pct = [0.0, 33.0]

[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*_clk"]
driver  = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["ring.toggle"]
reason = "the ring's update toggle reaches the core through rtu_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["ring.sticky"]
reason = "sticky flag levels reach the ring through rtu_sync"

[[crossing]]
scheme = "qualified"
from   = ["ring.clear_held"]
reason = "the held clear bits are read by the core only on a change of the synchronized update toggle, two core cycles after they settle"

[[goal]]
figure = "cells_moved"
max    = 0
