# Lane tile: a hardened partition, sixteen copies under the top.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% static drop; the top holds 1.5%

[routing]
top_layer = "M5"                   # tiles route on M1 to M5
top_supply_layer = "M5"

# Core clock: 937.5 MHz in the functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Ring clock: 100 MHz in every mode, asynchronous to the core clock.
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline frozen with the RTL: 42.12 x 71.82 um, at 58% utilization.
[[goal]]
figure = "die_area_um2"
max = 3025.1
