# ==============================================================================
# flat_timing.tcl : top and tile netlists timed as one design
# ==============================================================================

set view $::env(VIEW)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# No LEF is read, so the design links from Liberty alone and keeps the tile
# as a level of hierarchy that a SPEF can be read into.
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
if {$view eq "views"} {
  read_liberty $::env(TILE_LIBERTY)
} else {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
set tiles [get_cells -filter "ref_name == $::env(TILE)" *]

proc read_parasitics {} {
  global tiles view
  read_spef $::env(TOP_SPEF)
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path [string map {\[ \\\[ \] \\\]} [get_full_name $tile]] $::env(TILE_SPEF)
    }
  }
}

# Once the tree is built the port budgets count from the mean clock arrival,
# which the constraints find from the wires read before them. The loads that
# they set are timed right only after the parasitics are read again.
read_parasitics
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
puts "figure tiles [llength $tiles]"
puts "figure setup_wns [format %.2f [sta::worst_slack -max]]"
puts "figure setup_tns [format %.2f [sta::total_negative_slack -max]]"
puts "figure hold_wns [format %.2f [sta::worst_slack -min]]"
puts "figure hold_tns [format %.2f [sta::total_negative_slack -min]]"
# Hold of the paths from the data inputs, whose budgets count from the mean
# arrival over both levels here and over the top's own registers with views
set input_paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1]
if {![llength $input_paths]} { error "flat_timing: no hold path from an input port" }
puts "figure input_hold_wns [format %.2f [tcl::mathfunc::min {*}[lmap path $input_paths { get_property $path slack }]]]"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $::env(REPORT).hold
report_checks -path_delay min -from [all_inputs -no_clocks] -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $::env(REPORT).hold_inputs
report_parasitic_annotation > $::env(REPORT).parasitics
puts "figure done 1"
