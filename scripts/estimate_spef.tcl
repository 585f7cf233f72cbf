# ==============================================================================
# estimate_spef.tcl : placement-based parasitics of one level as SPEF
# ==============================================================================

set kit_dir $::env(PLATFORM_DIR)

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(TILE_VIEWS)]} {
  foreach view $::env(TILE_VIEWS) {
    read_lef $view.lef
    read_liberty ${view}_ss.lib
  }
}
foreach library $::env(LIB_SLOW) {
  read_liberty $library
}

read_db $::env(DATABASE)

# A database after the clock tree has its clock nets timed as built.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
