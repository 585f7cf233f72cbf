# ==============================================================================
# floorplan.tcl : outline, tiles, taps, grid, pins and scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $build_dir/floorplan.tcl

read_kit_lefs
set top_level [info exists ::env(TILE_VIEWS)]
if {$top_level} {
  read_tile_lefs
}
read_corner_libraries SS
if {$top_level} {
  foreach tile $::env(TILE_VIEWS) { read_liberty ${tile}_ss.lib }
}
read_verilog $::env(NETLIST)
link_design $design

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Lane c takes column c of the south row, lane c+8 the same column of the north row.
if {$top_level} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      if {![regexp {\[(\d+)} [$inst getName] -> lane]} {
        error "floorplan: no lane index in the name of [$inst getName]"
      }
      dict set tiles $lane [$inst getName]
    }
  }
  if {[dict size $tiles] != [llength $tile_slots]} {
    error "floorplan: [dict size $tiles] tiles for [llength $tile_slots] slots"
  }
  foreach slot $tile_slots {
    lassign $slot lane x y orient
    place_macro -macro_name [dict get $tiles $lane] -location [list $x $y] -orientation $orient
  }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set halo [expr {$top_level ? $tile_halo : 0}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
if {$top_level} {
  source $flow_dir/pdn_top.tcl
} else {
  source $flow_dir/pdn_tile.tcl
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "floorplan: $net grid is not connected" }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source $build_dir/pins.tcl

# ------------------------------------------------------------------------------
# Cut keep-out at the side pins
# ------------------------------------------------------------------------------
# The top lands a V4 on a tile's M4 side pin, and the tile's abstract carries
# no cuts. A V4 of the tile's own inside the pin then stood beside the top's
# (V4.S.1-2-3 at the clock pins), so the tile keeps its V4 cuts 0.2 um clear
# of every M4 pin and leaves its pins on M4. The M5 pins on the north and
# south edges are short, and the top lands a V4 on them too: where the tile
# had come up from M4 under such a pin, its V4 stood beside the top's
# (V4.S.1-2-3 at the north-row tiles' scan_out pins), so the same keep-out
# stands at the M5 pins and the tile reaches them on M5.
if {!$top_level} {
  set block      [ord::get_db_block]
  set cut_layer  [[ord::get_db_tech] findLayer V4]
  set clearance  [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set keep_outs  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M4 M5}} { continue }
        odb::dbObstruction_create $block $cut_layer \
          [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
        incr keep_outs
      }
    }
  }
  puts "cut keep-outs: $keep_outs M4 and M5 pins"
}

# ------------------------------------------------------------------------------
# Scan flops and clock gates
# ------------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl
source $flow_dir/clock_gates.tcl

report_design_area
write_stage 2_floorplan
