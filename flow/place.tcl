# ==============================================================================
# place.tcl : global placement, scan chains, detailed placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
set top_level [info exists ::env(TILE_VIEWS)]
if {$top_level} {
  read_tile_lefs
}
read_corner_libraries SS
if {$top_level} {
  foreach tile $::env(TILE_VIEWS) { read_liberty ${tile}_ss.lib }
}
read_db $build_dir/2_floorplan.odb
setup_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# ------------------------------------------------------------------------------
# First placement, for the chain order
# ------------------------------------------------------------------------------
global_placement -density $place_density($design)

# ------------------------------------------------------------------------------
# Column regions of the top's compaction and expansion
# ------------------------------------------------------------------------------
# The regions need the first placement, because the cells that no column names
# take the column where they stand, and the members then move into theirs.
if {$top_level} {
  source $flow_dir/column_regions.tcl
  global_placement -incremental -density $place_density($design)
}

# ------------------------------------------------------------------------------
# Registers of the top's data ports at their pins
# ------------------------------------------------------------------------------
# Placed before the chains are stitched by location, legalised, and held while
# the rest is placed around them.
if {$top_level} {
  source $flow_dir/port_registers.tcl
  place_port_registers
  column_regions_follow all
  detailed_placement
  port_registers_lock
}

# ------------------------------------------------------------------------------
# Scan chains and scan enable
# ------------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# One root buffer on scan_en; design repair then builds the tree below it.
set block       [ord::get_db_block]
set port_net    [[$block findBTerm scan_en] getNet]
set tree_net    [odb::dbNet_create $block scan_enable_tree]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_enable_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $tree_net
lassign [[$block findBTerm scan_en] getFirstPinLocation] pin_found pin_x pin_y
$root setLocation $pin_x $pin_y
$root setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------
# The placer's own repair passes are off at the top, because their new cells
# would belong to no column and be kept out of every region. The regions go
# before the repairs, which place their cells by the nets they mend.
if {$top_level} {
  column_regions_follow held
  global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density($design)
  column_regions_release
} else {
  global_placement -incremental -timing_driven -density $place_density($design)
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin($design)
if {$top_level} {
  port_registers_release
}
detailed_placement
optimize_mirroring
check_placement -verbose
if {$top_level} {
  report_column_regions
}

# ------------------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $build_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 1

# Failing endpoints by unit, the first part of the register name
set by_unit {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  regsub {[.\[/].*} $endpoint {} unit
  dict lappend by_unit $unit [get_property $path slack]
}
set report [open $build_dir/3_place_units.rpt w]
puts $report [format "%-20s %9s %10s %12s" unit endpoints worst total]
dict for {unit slacks} $by_unit {
  set total 0.0
  foreach slack $slacks { set total [expr {$total + $slack}] }
  puts $report [format "%-20s %9d %10.1f %12.1f" $unit [llength $slacks] [lindex [lsort -real $slacks] 0] $total]
}
close $report

write_stage 3_place
write_verilog $build_dir/3_place.v
