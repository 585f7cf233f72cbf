# ==============================================================================
# handoff.tcl : block abstract and one corner's timing model
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner per session: with both loaded the fast model would take the
# slow delays and hide hold misses at the chip.
set corner  $::env(CORNER)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tag     [string tolower $corner]
set name    [expr {$mode eq "func" ? "${design}_$tag" : "${design}_${mode}_$tag"}]
set out_dir $::env(HANDOFF_DIR)
set top_level [info exists ::env(TILE_VIEWS)]

# In shift mode the top reads the tiles' shift models from the hand-off, since
# their functional models hold no scan arcs.
read_kit_lefs
read_corner_libraries $corner
if {$top_level} {
  read_tile_lefs
  foreach tile $::env(TILE_VIEWS) {
    if {$mode eq "func"} {
      read_liberty ${tile}_$tag.lib
    } else {
      read_liberty $out_dir/[file tail $tile]_${mode}_$tag.lib
    }
  }
}
read_db $build_dir/6_final.odb

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The chip's own driver stands at each port, so the model leaves it out.
set sdc_in  [open [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]]
set sdc_out [open $build_dir/handoff_${mode}_$tag.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

# Port budgets count from the mean register arrival on the extracted wires,
# and the port loads hold only once the parasitics are read again.
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $build_dir/handoff_${mode}_$tag.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# ------------------------------------------------------------------------------
# Clock arrival at the level's own registers
# ------------------------------------------------------------------------------
# The level's own mean, from which its own sign-off counts the port budgets.
# The tiles' clock pins are no registers of the top.
set tile_master [expr {$top_level ? [file tail [lindex $::env(TILE_VIEWS) 0]] : ""}]
set late  {}
set early {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} { continue }
  lappend late  [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} { error "handoff: no core_clk register in $design" }
puts [format "handoff %s %s core_clk registers %d, mean late %.1f ps, mean early %.1f ps, earliest %.1f ps, latest %.1f ps" \
  $mode $corner [llength $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
# The mean over both levels, which the chip's clock spine balances against:
# each tile's registers at its pin's arrival plus the tile's mean latency
# behind the pin, which its view session wrote
if {$top_level} {
  lassign [mean_arrival_both_levels "" $corner] count early late
  puts [format "handoff %s %s core_clk registers of both levels %d, mean late %.1f ps, mean early %.1f ps" \
    $mode $corner $count $late $early]
}
puts [format "handoff %s %s slack of setup %.1f ps, of hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name $name $out_dir/$name.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer to M7 is closed over the die. M8 and M9 hold only the supply
# mesh, which is written as the supply pins, so the chip's grid can land on
# any strap. The writer's own supply pins and its M8 and M9 obstructions are
# replaced.
proc um {value} {
  global dbu
  regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] {}
}

if {$top_level && $mode eq "func" && $corner eq "SS"} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set ::dbu [$block getDbUnitsPerMicron]
  set last_closed [[$tech findLayer M7] getNumber]
  set supply_layers {M8 M9}

  write_abstract_lef -bloat_occupied_layers $build_dir/${design}_abstract.lef

  set supply_text {}
  foreach {net_name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "handoff: no $net_name net" }
    set shapes [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} { continue }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} { continue }
        dict lappend shapes $layer "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $shapes $layer]} { error "handoff: $net_name has no strap on $layer" }
    }
    lappend supply_text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
      lappend supply_text "      LAYER $layer ;"
      foreach rect [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $shapes $layer]]]] {
        lappend supply_text "        RECT  $rect ;"
      }
    }
    lappend supply_text "    END" "  END $net_name"
    puts "handoff supply pin $net_name: [join [lmap layer $supply_layers {
      format {%d straps on %s} [llength [lsort -unique [dict get $shapes $layer]]] $layer }] {, }]"
  }

  set lef_in [open $build_dir/${design}_abstract.lef]
  set lines  [split [read $lef_in] \n]
  close $lef_in

  set output  {}
  set section {}
  set keep    1
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$section eq "supply"} {
      if {$words eq [list END $pin_name]} { set section {} }
      continue
    }
    if {$first eq "PIN" && [lindex $words 1] in {VDD VSS}} {
      set section supply
      set pin_name [lindex $words 1]
      continue
    }
    if {$first eq "OBS"} {
      lappend output {*}$supply_text
      set supply_text {}
      set section obs
    } elseif {$section eq "obs" && $words eq "END"} {
      set section {}
      set keep 1
    } elseif {$section eq "obs" && $first eq "LAYER"} {
      set layer [$tech findLayer [lindex $words 1]]
      set keep [expr {$layer ne "NULL" && [$layer getNumber] <= $last_closed}]
    }
    if {$section eq "obs" && !$keep} { continue }
    if {$first eq "END" && [lindex $words 1] eq $design && [llength $supply_text]} {
      lappend output {*}$supply_text
      set supply_text {}
    }
    lappend output $line
  }

  set lef_out [open $out_dir/$design.lef w]
  puts -nonewline $lef_out [join $output \n]
  close $lef_out
  puts "handoff abstract $out_dir/$design.lef"
}
