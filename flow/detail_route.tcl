# ==============================================================================
# detail_route.tcl : detailed routing to a clean layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/5_1_grt.odb
setup_tree_timing
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $route_floor_layer -top_routing_layer $top_route_layer($design) -verbose 1

# ------------------------------------------------------------------------------
# Setup and hold on extracted wires
# ------------------------------------------------------------------------------
# The input ports' hold reference is found on the extracted wires.
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
port_hold_reference

# Clock wires as routed move the port registers off the mean arrival that the
# input budgets count from, which can cost a few picoseconds of hold.
# The repair's own reroutes can leave a few markers where pins crowd, which
# the router then mends.
source $flow_dir/../tools/pnr_hooks.tcl
set markers [repair_extracted_timing $routed_setup_margin($design) $route_hold_margin($design) \
  $kit_dir/rcx_patterns.rules $route_floor_layer $top_route_layer($design)]
puts "router violations after repair: $markers"
detailed_route -check_only -output_drc $build_dir/5_2_route_drc.rpt

write_stage 5_2_route
