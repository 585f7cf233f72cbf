# ==============================================================================
# eco_flag_sync.tcl : tile flag synchronizer without the ring reset
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/../tools/eco_hooks.tcl

read_kit_lefs
read_repair_corners
read_db $build_dir/5_4_vt.odb
setup_tree_timing
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# Every cell of the start keeps its place and status, except the gates that
# the change replaces.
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
# Gates of the ring reset
# ------------------------------------------------------------------------------
# Each stage of the flag synchronizer takes NOR2(ring reset, QN of the stage
# before). Without the reset it takes the inverse of that QN, so each NOR2
# gives way to an inverter of the same drive on the gate's own site.
set gates {}
foreach name [lsort [dict keys $start_places]] {
  if {![string match {ring.flag_sync.*} $name]} { continue }
  set flop [$block findInst $name]
  set data_pin [$flop findITerm D]
  if {$data_pin eq "NULL"} { error "eco: $name has no D pin" }
  set d_net [$data_pin getNet]
  set driver ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match NOR2* [[$driver getMaster] getName]]} {
    error "eco: D of $name is not driven by a NOR2"
  }
  if {[llength [$d_net getITerms]] != 2} {
    error "eco: the gate ahead of $name drives more than its D pin"
  }
  lappend gates [list $flop $driver $d_net]
}
if {[llength $gates] != 4} {
  error "eco: [llength $gates] flag synchronizer flip-flops, not 4"
}

# The reset is the one input net that all four gates share.
set input_count [dict create]
foreach gate $gates {
  set driver [lindex $gate 1]
  foreach pin {A B} {
    dict incr input_count [[[$driver findITerm $pin] getNet] getName]
  }
}
set reset_name ""
dict for {name count} $input_count {
  if {$count == 4} { set reset_name $name }
}
if {$reset_name eq ""} { error "eco: the four gates share no input net" }
puts "eco ring reset net: $reset_name"

set removed_cells {}
set added_cells {}
foreach gate $gates {
  lassign $gate flop driver d_net
  set data_net ""
  foreach pin {A B} {
    set net [[$driver findITerm $pin] getNet]
    if {[$net getName] ne $reset_name} { set data_net $net }
  }
  set gate_master [[$driver getMaster] getName]
  set master [[ord::get_db] findMaster [regsub {^NOR2} $gate_master INV]]
  if {$master eq "NULL"} { error "eco: no inverter for $gate_master" }
  lassign [$driver getLocation] x y
  set orient [$driver getOrient]
  set gate_name [$driver getName]
  odb::dbInst_destroy $driver
  lappend removed_cells $gate_name

  regexp {flag_sync\.(\w+)\\?\[(\d+)\\?\]} [$flop getName] -> stage bit
  set inverter [odb::dbInst_create $block $master eco_flag_sync_${stage}_${bit}]
  [$inverter findITerm A] connect $data_net
  [$inverter findITerm Y] connect $d_net
  $inverter setOrient $orient
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  lappend added_cells "[$inverter getName] [$master getName]"
  puts [format "eco %-24s %s %s at (%.3f %.3f) gives way to %s, input %s" [$flop getName] $gate_name $gate_master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$master getName] [$data_net getName]]
}
puts "eco added cells: [join $added_cells {, }]"
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# The start's cells are fixed while the router follows the edit, so only the
# new cells could move, and they already stand on legal sites.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} { $inst setPlacementStatus FIRM }
}
set routed [route_edited_nets $route_floor_layer $top_route_layer($design) $kit_dir/rcx_patterns.rules]
puts "eco route: $routed"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} { $inst setPlacementStatus [lindex [dict get $start_places $name] 3] }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A moved cell, an open, a short, a router marker or an antenna violation
# fails the stage.
set moved 0
set unexpected {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_cells} { lappend unexpected $name }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    puts "eco: $name moved from $place"
    incr moved
  }
}
puts "eco cells: [llength $removed_cells] gates replaced, $moved start cells moved, [llength $unexpected] other start cells removed"

check_placement -verbose
set faults [count_wiring_faults]
detailed_route -check_only -output_drc $build_dir/5_5_eco_drc.rpt
set report [open $build_dir/5_5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/5_5_eco_antenna.rpt]
puts "eco checks: $faults wiring faults, $markers router markers, $antennas antenna violations"
if {$moved || [llength $unexpected] || $faults || $markers || $antennas} {
  error "eco: the layout fails its checks"
}

write_stage 5_5_eco

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
setup_tree_timing
stage_slacks after
report_stage eco
