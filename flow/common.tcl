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

proc write_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
