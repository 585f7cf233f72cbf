# ==============================================================================
# abstract.tcl : tile LEF and one corner's timing model
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# Views are written one corner per session: with both corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)

read_kit_lefs
read_corner_libraries $corner
read_db $build_dir/3_place.odb
source $kit_dir/setRC.tcl

# The timing model must not carry the port driver, which the top adds again.
set sdc_in  [open $::env(SDC_FUNC)]
set sdc_out [open $build_dir/abstract_[string tolower $corner].sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_sdc $build_dir/abstract_[string tolower $corner].sdc

estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] \
  $build_dir/${design}_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
