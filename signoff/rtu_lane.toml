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

[files]
synth = "build/rtu_lane/1_synth.v"
def   = "build/rtu_lane/$stage.def"
gds   = "build/rtu_lane/6_final.gds"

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
