# ==============================================================================
# pdn_top.tcl : strip rails, M6 to M9 straps, vias to tiles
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
# M6 and M7 straps over the whole die
# ------------------------------------------------------------------------------
# M6 runs under each M8 strap and crosses every M5 strap of the tiles and the
# strip. M7 joins M6 to M8 at the M9 pitch. Via stacks alone would leave M6
# pads as tall as the M8 strap, beyond the M6 width limit.
# Offsets count from the core, which starts one row above the die edge. The
# horizontal straps keep their places on the die.
set core_bottom [lindex $core_area 1]
add_pdn_stripe -grid top -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
  -pitch $grid_m6_pitch -offset [expr {$grid_m6_offset - $core_bottom}]
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
  -pitch $grid_m7_pitch -offset $grid_m7_offset

# ------------------------------------------------------------------------------
# Mesh over the whole die
# ------------------------------------------------------------------------------
add_pdn_stripe -grid top -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing \
  -pitch $grid_m8_pitch -offset [expr {$grid_m8_offset - $core_bottom}]
add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing \
  -pitch $grid_m9_pitch -offset $grid_m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The V6 and V7 cuts need 45 nm of spacing, where the grid builder's default
# arrays leave 34 nm. A 78 nm cut pitch leaves 46 nm between 32 nm cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
# Wider cut pitch keeps the V8 arrays within their spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Vias from M6 onto the tile straps
# ------------------------------------------------------------------------------
define_pdn_grid -name tile_stacks -voltage_domains CORE -macro -cells $tile_master \
  -halo "$tile_halo $tile_halo $tile_halo $tile_halo"
add_pdn_connect -grid tile_stacks -layers {M5 M6}

pdngen
