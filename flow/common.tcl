# ==============================================================================
# common.tcl : kit files, libraries and design loading
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set kit_dir   $::env(PLATFORM_DIR)
set lib_dir   $kit_dir/lib/NLDM
set flow_dir  [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set threshold_flavors {RVT LVT SLVT}
set lef_tags          {RVT R LVT L SLVT SL}

# One corner per session: SS for setup, FF for hold.
proc read_corner_libraries {corner} {
  global lib_dir threshold_flavors
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
        # Skip the newer SIMPLE release, which duplicates the 211120 cells.
        if {[string match *250407* $file]} { continue }
        read_liberty $file
      }
    }
  }
}

# Slow and fast corners together, for the repairs after the clock tree
proc read_repair_corners {} {
  global lib_dir threshold_flavors
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavor $threshold_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*] {
          if {[string match *250407* $file]} { continue }
          read_liberty -corner $corner $file
        }
      }
    }
    if {[info exists ::env(TILE_VIEWS)]} {
      foreach tile $::env(TILE_VIEWS) {
        read_liberty -corner $corner ${tile}_[string tolower $tag].lib
      }
    }
  }
}

proc read_kit_lefs {} {
  global kit_dir lef_tags
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach {flavor tag} $lef_tags {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# Hardened tile views for the top
proc read_tile_lefs {} {
  foreach tile $::env(TILE_VIEWS) {
    read_lef $tile.lef
  }
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------
proc setup_timing {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  read_sdc $::env(SDC_FUNC)
}

# Cells that synthesis is also kept from: weak drives and the scan twins before the swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# A net that fed only inputs which were moved away goes, with its tie cells.
proc remove_unloaded_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
  }
  odb::dbNet_destroy $net
}

# Clocks propagated, with the port budgets taken against the built tree.
# The scan enable is freed afterwards, so that the repairs see the shift paths too.
proc setup_tree_timing {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::port_hold_reference]} { port_hold_reference }
}

# ------------------------------------------------------------------------------
# Hold reference of the top's input ports
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# The top's own timing finds it among the top's registers alone, since the
# tiles are macros there. The flat timing of both levels finds it among all
# the block's registers, the tiles' included, which are four in five of
# them: that mean is the one that the chip's spine balances against. At FF
# the tiles' registers stand earlier behind the tree than the top's own, by
# an amount that moves with each placement, so the input ports' hold
# budgets are moved to the early arrival of that mean over both levels, found
# on the layout at hand: the top's registers as timed, and each tile's
# registers at its clock pin's arrival plus the tile's own mean latency
# behind the pin, which the tile's view session writes. The budgets move at
# every corner by the figure of the corner where hold binds.

# Early and late arrival in ps of a rising edge of the clock at a pin, at a
# named corner of a session with several, or at the one corner loaded
proc clock_pin_arrival {clock pin {corner ""}} {
  if {$corner eq ""} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_pin_arrival: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# The tile's register count and mean early and late latency behind its pin
proc tile_clock_mean {tile tag} {
  set name ${tile}_[string tolower $tag]_clock.txt
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {core_clk registers (\d+) early (-?[\d.]+) late (-?[\d.]+)} $text -> count early late]} {
    error "tile_clock_mean: no core_clk line in $name"
  }
  list $count $early $late
}

# Register count and mean early and late core_clk arrival over the top's own
# registers and the tiles' (TAG names the tiles' corner: SS, FF or TT)
proc mean_arrival_both_levels {corner tag} {
  set count 0
  set early 0.0
  set late  0.0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} { continue }
    lassign [clock_pin_arrival core_clk $pin $corner] pin_early pin_late
    set early [expr {$early + $pin_early}]
    set late  [expr {$late + $pin_late}]
    incr count
  }
  set own_count $count
  foreach tile $::env(TILE_VIEWS) {
    lassign [tile_clock_mean $tile $tag] tile_count tile_early tile_late
    foreach cell [get_cells -filter "ref_name == [file tail $tile]" *] {
      lassign [clock_pin_arrival core_clk [get_pins -of_objects $cell -filter "name == core_clk"] $corner] \
        pin_early pin_late
      set early [expr {$early + $tile_count * ($pin_early + $tile_early)}]
      set late  [expr {$late + $tile_count * ($pin_late + $tile_late)}]
      incr count $tile_count
    }
  }
  if {$count == $own_count} { error "mean_arrival_both_levels: no tile clock pin found" }
  list $count [expr {$early / $count}] [expr {$late / $count}]
}

proc flat_port_reference {ports corner tag} {
  set args [at_mean_arrival core_clk]
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} { error "flat_port_reference: core_clk has no reference pin before the tree" }
  set reference [lindex $args [expr {$at + 1}]]
  set own [lindex [clock_pin_arrival core_clk $reference $corner] 0]
  lassign [mean_arrival_both_levels $corner $tag] count flat
  set offset [expr {$flat - $own}]
  puts [format "port hold reference at %s: %d registers, flat mean early %.1f ps, own reference %s early %.1f ps, input hold budgets move by %.1f ps" \
    $corner $count $flat [get_full_name $reference] $own $offset]
  set_input_delay {*}$args -min $offset [get_ports $ports]
  return $offset
}

# The repairing stages call this once their wires are estimated or extracted.
# Each later reading of the constraints in the session finds the offset again.
proc port_hold_reference {} {
  global design port_hold_inputs
  if {![info exists ::env(TILE_VIEWS)] || ![info exists port_hold_inputs($design)]} { return }
  set ::port_hold_reference 1
  flat_port_reference $port_hold_inputs($design) fast FF
}

# Setup at the slow corner, hold at both, area and the clock tree
proc report_stage {stage} {
  report_design_area
  foreach {check corner} {max slow min slow min fast} {
    set slack [worst_slack -$check -corner $corner]
    puts [format "%s %s %s worst slack %.1f" $stage $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
  }
  puts "$stage tns [format %.1f [total_negative_slack -max]] hold tns [format %.1f [total_negative_slack -min]]"
  foreach corner {slow fast} {
    puts "$stage clock tree at $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

proc write_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
