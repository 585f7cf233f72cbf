# ==============================================================================
# pdn_tile.tcl : tile rails and M5 straps as supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins; the top lands via stacks on them.
# There are no M4 straps: the grid builder cannot reach the M2 rails beneath
# an M4 strap (PDN-0178), so the M5 straps take the rails directly.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_m5_pitch -offset $grid_m5_offset

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
