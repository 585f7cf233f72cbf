# ==============================================================================
# pdn_top.tcl : strip rails, M8 and M9 mesh, stacks to tiles
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# ------------------------------------------------------------------------------
# Strip and channel rails
# ------------------------------------------------------------------------------
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins

# One M5 pair stands in the middle of every column channel; the rest follow at the same pitch.
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
  -pitch $grid_strip_m5_pitch -offset $grid_strip_m5_offset

# ------------------------------------------------------------------------------
# Mesh over the whole die
# ------------------------------------------------------------------------------
add_pdn_stripe -grid top -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing \
  -pitch $grid_m8_pitch -offset $grid_m8_offset
add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing \
  -pitch $grid_m9_pitch -offset $grid_m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
# Wider cut pitch keeps the V8 arrays within their spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Via stacks from M8 onto the tile straps
# ------------------------------------------------------------------------------
define_pdn_grid -name tile_stacks -voltage_domains CORE -macro -cells $tile_master \
  -halo "$tile_halo $tile_halo $tile_halo $tile_halo"
add_pdn_connect -grid tile_stacks -layers {M5 M8}

pdngen
