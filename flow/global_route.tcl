# ==============================================================================
# global_route.tcl : global routes and timing repair on them
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/4_cts.odb
setup_tree_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

foreach {layer share} $route_adjustment($design) {
  set_global_routing_layer_adjustment $layer $share
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
port_hold_reference
report_stage grt_before_repair

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# Slew and load were repaired behind the tree. A repair of them here would
# buffer nets over the tiles against crosstalk, which no limit asks for, and
# those buffers crowd the strip.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin($design)
repair_timing -hold -hold_margin $hold_margin($design)
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage grt
check_placement -verbose

write_stage 5_1_grt
