# ==============================================================================
# antenna.tcl : antenna check and repair on the routed design
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/5_2_route.odb
setup_tree_timing
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

set violations [check_antennas -report_file $build_dir/5_3_antenna.rpt]
puts "antenna violations: $violations"

# Diodes need a second detailed route, which runs only when there is something to cure.
if {$violations > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $build_dir/5_3_route_drc.rpt \
    -bottom_routing_layer $route_floor_layer -top_routing_layer $top_route_layer($design)
  puts "antenna violations after repair: [check_antennas]"
}

write_stage 5_route
