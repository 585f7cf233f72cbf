# ==============================================================================
# eco_scan_hold.tcl : handshake outputs held low in scan shift
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl
source $flow_dir/../tools/eco_hooks.tcl

read_kit_lefs
read_tile_lefs
read_repair_corners
read_db $::env(ECO_START)
setup_tree_timing
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set held_ports {res_valid iss_ready opd_ready opd_replay}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# Every cell of the start keeps its place and status, fillers included,
# except the fillers that make room for the new cells.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco start: [dict size $start_places] cells"

proc output_slacks {label} {
  global held_ports
  foreach port $held_ports {
    set setup [get_property [get_ports $port] slack_max]
    set hold  [get_property [get_ports $port] slack_min]
    puts [format "eco %s %-10s setup %.1f hold %.1f" $label $port $setup $hold]
  }
}

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
output_slacks before
open_edit_session

# ------------------------------------------------------------------------------
# Free sites beside a driver
# ------------------------------------------------------------------------------
# Fillers by row, in order of x, outside every placement region
set fillers_by_row [dict create]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_region {x0 y0 x1 y1} {
  foreach box $::region_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  if {[in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { continue }
  dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row entries} $fillers_by_row {
  dict set fillers_by_row $row [lsort -integer -index 0 $entries]
}

# The abutting fillers nearest to (x, y) that together are at least width wide
proc free_sites {x y width} {
  global fillers_by_row
  set best {}
  set best_cost 1e18
  dict for {row entries} $fillers_by_row {
    set row_cost [expr {abs($row - $y)}]
    if {$row_cost >= $best_cost} { continue }
    set count [llength $entries]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $entries $first 0]
      set cost [expr {$row_cost + abs($start - $x)}]
      if {$cost >= $best_cost} { continue }
      set end [lindex $entries $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $entries [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $entries $last 1]
      }
      if {$end - $start < $width} { continue }
      set best [lrange $entries $first $last]
      set best_cost $cost
    }
  }
  if {$best eq {}} { error "free_sites: no room for $width near $x $y" }

  # The fillers taken leave the table, so that cells placed later look elsewhere.
  set row [[lindex $best 0 2] getBBox]
  set row [$row yMin]
  set taken [lmap entry $best { lindex $entry 2 }]
  set rest {}
  foreach entry [dict get $fillers_by_row $row] {
    if {[lindex $entry 2] ni $taken} { lappend rest $entry }
  }
  dict set fillers_by_row $row $rest
  return $best
}

# ------------------------------------------------------------------------------
# Gates on the four outputs
# ------------------------------------------------------------------------------
# The sign-off wants a buffer or an inverter on every port, so each gate goes
# ahead of the cell that drives the pin. Ahead of an inverter an OR with the
# scan enable holds the pin low, and ahead of a buffer an AND with the
# inverted scan enable. The scan enable is tapped from the net of the nearest
# scan flip-flop. Where the pin's net also feeds logic inside, the old driver
# keeps those loads with the unheld value, and a copy of it drives the pin.
set or_master       [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set and_master      [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

proc nearest_scan_enable {x y} {
  set best ""
  set best_distance 1e18
  foreach flop $::scan_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  [$best findITerm SE] getNet
}

set removed_fillers {}
set added_cells {}
foreach port $held_ports {
  set port_net [$block findNet $port]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "eco: no cell drives $port" }
  set driver_master [$driver getMaster]
  set inverting [string match INV* [$driver_master getName]]
  if {!$inverting && ![string match BUF* [$driver_master getName]]} {
    error "eco: $port is driven by [$driver_master getName], not by a buffer or an inverter"
  }
  set driver_input [$driver findITerm A]
  set data_net [$driver_input getNet]
  lassign [$driver getLocation] x y
  set enable_net [nearest_scan_enable $x $y]

  set cells {}
  set held_net [odb::dbNet_create $block eco_${port}_held]
  if {$inverting} {
    set gate [odb::dbInst_create $block $or_master eco_${port}_hold]
    [$gate findITerm B] connect $enable_net
  } else {
    set enable_n_net [odb::dbNet_create $block eco_${port}_scan_en_n]
    set inverter [odb::dbInst_create $block $inverter_master eco_${port}_scan_en_inv]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $enable_n_net
    lappend cells $inverter
    set gate [odb::dbInst_create $block $and_master eco_${port}_hold]
    [$gate findITerm B] connect $enable_n_net
  }
  [$gate findITerm A] connect $data_net
  [$gate findITerm Y] connect $held_net
  lappend cells $gate

  if {[llength [$port_net getITerms]] > 1} {
    set inside_net [odb::dbNet_create $block eco_${port}_inside]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inside_net
    }
    set pin_driver [odb::dbInst_create $block $driver_master eco_${port}_driver]
    [$pin_driver findITerm A] connect $held_net
    [$pin_driver findITerm Y] connect $port_net
    lappend cells $pin_driver
  } else {
    $driver_input disconnect
    $driver_input connect $held_net
  }

  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set sites [free_sites $x $y $width]
  set first [lindex $sites 0 2]
  set site_x [lindex $sites 0 0]
  set site_y [[$first getBBox] yMin]
  set orient [$first getOrient]
  foreach entry $sites {
    lappend removed_fillers [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  set cell_x $site_x
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $cell_x $site_y
    $cell setPlacementStatus PLACED
    incr cell_x [[$cell getMaster] getWidth]
    lappend added_cells "[$cell getName] [[$cell getMaster] getName]"
  }
  puts [format "eco %-10s driver %s %s at (%.3f %.3f), %d cells at (%.3f %.3f) %s, scan enable %s, %d fillers out" \
    $port [$driver getName] [$driver_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [llength $cells] [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] $orient \
    [$enable_net getName] [llength $sites]]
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

filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A moved cell, an open, a short, a router marker or an antenna violation
# fails the stage.
set moved 0
set missing {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    puts "eco: $name moved from $place"
    incr moved
  }
}
set unexpected {}
foreach name $missing {
  if {$name ni $removed_fillers} { lappend unexpected $name }
}
puts "eco cells: [llength $removed_fillers] fillers removed, $moved start cells moved, [llength $unexpected] other start cells removed"
puts "eco removed fillers: $removed_fillers"

check_placement -verbose
set faults [count_wiring_faults]
detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt
set report [open $build_dir/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
puts "eco checks: $faults wiring faults, $markers router markers, $antennas antenna violations"
if {$moved || [llength $unexpected] || $faults || $markers || $antennas} {
  error "eco: the layout fails its checks"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
write_stage 6_final
write_verilog $build_dir/6_final.v

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
setup_tree_timing
output_slacks after
report_stage final
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $build_dir/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build_dir/6_final_timing.rpt
foreach port $held_ports {
  report_checks -to [get_ports $port] -path_delay max -corner slow -digits 1 >> $build_dir/6_final_timing.rpt
  report_checks -to [get_ports $port] -path_delay min -corner fast -digits 1 >> $build_dir/6_final_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
port_hold_reference
puts [format "final fast hold with the input budgets over both levels %.1f" [worst_slack -min -corner fast]]
