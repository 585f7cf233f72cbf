# ==============================================================================
# settings.tcl : per-level routing and scan settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_layers(rtu_lane) M2-M5
set signal_layers(rtu_top)  M2-M7
set clock_layers(rtu_lane)  M4-M5
set clock_layers(rtu_top)   M4-M7

# ------------------------------------------------------------------------------
# Scan chains: clock, first scan_in index, chain count
# ------------------------------------------------------------------------------
set scan_chains(rtu_lane) {{core_clk 0 2} {ring_clk 2 1}}
set scan_chains(rtu_top)  {{core_clk 24 5} {ring_clk 29 1}}
# Inputs with no clock of their own, whose first flop must not end a chain
set asynchronous_inputs(rtu_lane) {}
set asynchronous_inputs(rtu_top)  {core_rst_n}

# A column chain passes two tiles, so a tile's chain holds half the limit of 2,500.
set chain_limit(rtu_lane) 1250
set chain_limit(rtu_top)  2500

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density(rtu_lane) 0.68
set place_density(rtu_top)  0.50

# Setup slack kept in hand by the repair after placement, for the clock
# tree and the routed wires to come
set setup_margin(rtu_lane) 20
set setup_margin(rtu_top)  20
