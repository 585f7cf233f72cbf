# ==============================================================================
# eco_port_buffers.tcl : buffers on top outputs that a gate drives
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/../tools/eco_hooks.tcl

read_kit_lefs
read_tile_lefs
read_repair_corners
read_db $build_dir/5_4_vt.odb
setup_tree_timing
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco start: [dict size $start_places] cells"

proc stage_slacks {label} {
  puts [format "eco %s setup %.1f hold %.1f" $label [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
setup_tree_timing
stage_slacks before
open_edit_session

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Every output must leave the block through a buffer or an inverter. The
# handshake outputs pass a gate after their registers, which holds them low
# in scan shift, and the timing repair buffered only some of them. Each output
# that a gate still drives gets a buffer beside that gate, and the gate keeps
# its other loads.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "eco: no cell drives [$bterm getName]" }
  set master_name [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^(BUF|INV|HB|SDF|DFF)} $master_name]} { continue }

  set port [$bterm getName]
  set inside_net [odb::dbNet_create $block eco_${port}_gate]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inside_net
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_${port}_buffer]
  [$buffer findITerm A] connect $inside_net
  [$buffer findITerm Y] connect $port_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added_cells [$buffer getName]
  puts [format "eco %-10s driven by %s %s at (%.3f %.3f)" $port [$driver getName] $master_name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco buffers: [llength $added_cells]"
global_connect

# The start's cells are fixed, so the legalizer moves only the new buffers,
# each to the nearest free site beside its gate.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} { $inst setPlacementStatus FIRM }
}
detailed_placement
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco %s placed at (%.3f %.3f) %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
set routed [route_edited_nets $route_floor_layer $top_route_layer($design) $kit_dir/rcx_patterns.rules]
puts "eco route: $routed"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} { $inst setPlacementStatus [lindex [dict get $start_places $name] 3] }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A moved or removed cell, an open, a short, a router marker or an antenna
# violation fails the stage.
set moved 0
set removed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: $name removed"
    incr removed
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    puts "eco: $name moved from $place"
    incr moved
  }
}
puts "eco cells: [llength $added_cells] buffers added, $moved start cells moved, $removed removed"

check_placement -verbose
set faults [count_wiring_faults]
detailed_route -check_only -output_drc $build_dir/5_5_eco_drc.rpt
set report [open $build_dir/5_5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/5_5_eco_antenna.rpt]
puts "eco checks: $faults wiring faults, $markers router markers, $antennas antenna violations"
if {$moved || $removed || $faults || $markers || $antennas} {
  error "eco: the layout fails its checks"
}

write_stage 5_5_eco

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
setup_tree_timing
stage_slacks after
report_stage eco
