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
