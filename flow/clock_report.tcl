# ==============================================================================
# clock_report.tcl : insertion and skew of the routed clock trees
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/6_final.odb
setup_tree_timing
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
# Port budgets against the mean arrival on extracted wires
setup_tree_timing

# Latencies with the derates of the SDC; a tile's registers count with the
# tree inside it, as its timing model states.
foreach corner {slow fast} {
  puts "clock tree at $corner, registers of this level"
  report_clock_latency -corner $corner -digits 1
  puts "clock tree at $corner, registers of both levels"
  report_clock_latency -corner $corner -digits 1 -include_internal_latency
  report_clock_skew -corner $corner -digits 1 -include_internal_latency
}
