# ----------------------------------------------------------------------------
# rtu_top.toml : sign-off of the block top
# ----------------------------------------------------------------------------

include = "signoff/rtu_top.limits.toml"
design  = "designs/rtu_top.json"

# ============================================================================
# Views
# ============================================================================

# The layout's stage: 6_final for sign-off, 3_place (-D stage=3_place) for a
# look at the placed design's crossings and structure.
[vars]
stage = "6_final"

[files]
synth = "build/rtu_top/1_synth.v"
def   = "build/rtu_top/$stage.def"
gds   = "build/rtu_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtu_top.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# In shift mode every port of core_clk, and in both modes every scan port, is
# given a third of its clock's period at each end.

[[timing.port]]
name       = ["opd_*", "iss_*", "res_*"]
modes      = ["shift"]
input_pct  = [0.0, 33.0]
output_pct = [0.0, 33.0]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 33.0]
output_pct = [0.0, 33.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# ============================================================================
# Lane tile
# ============================================================================

[[macro]]
name = "rtu_lane"
lef  = "build/rtu_lane/rtu_lane.lef"
gds  = "build/rtu_lane/6_final.gds"
lib  = { slow = "build/rtu_lane/rtu_lane_ss.lib", typical = "build/rtu_lane/rtu_lane_tt.lib", fast = "build/rtu_lane/rtu_lane_ff.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset is asynchronous to the block and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["top_ring.toggle"]
reason = "the top ring segment's update toggle reaches the core through rtu_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["top_ring.sticky"]
reason = "the top's sticky flag levels reach the ring through rtu_sync"

[[crossing]]
scheme = "qualified"
from   = ["top_ring.clear_held"]
reason = "the held clear bits are read by the core only on a change of the synchronized update toggle, two core cycles after they settle"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].tile.ring_disable"]
reason = "the sixteen held disable bits of the tiles are captured together only on a change of the synchronized update toggle, or once after a core reset while the ring holds them"
