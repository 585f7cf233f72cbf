# ==============================================================================
# final.tcl : fill, final database, netlist and routed timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/5_5_eco.odb
setup_tree_timing

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# The router's checker after fill, which could touch pins of the rows' ends
detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_stage 6_final
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
# Parasitics of the level, for timing across the hierarchy
write_spef $build_dir/6_final.spef
# Port budgets against the mean arrival on extracted wires
setup_tree_timing
report_stage final
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $build_dir/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build_dir/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold with the input ports counted from the mean arrival over both levels,
# as the flat timing and the repairs count them
if {[info exists ::env(TILE_VIEWS)]} {
  port_hold_reference
  puts [format "final fast hold with the input budgets over both levels %.1f" [worst_slack -min -corner fast]]
}
