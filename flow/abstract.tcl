# ==============================================================================
# abstract.tcl : tile LEF and one corner's timing model
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# Views are written one corner per session: with both corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
set tag    [string tolower $corner]

read_kit_lefs
read_corner_libraries $corner
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl

# The timing model must not carry the port driver, which the top adds again.
set sdc_in  [open $::env(SDC_FUNC)]
set sdc_out [open $build_dir/abstract_$tag.sdc w]
set drivers {}
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  } else {
    lappend drivers $line
  }
}
close $sdc_in
close $sdc_out

# Behind a built tree the model carries its insertion, and port budgets count
# from the mean arrival at the registers.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $build_dir/abstract_$tag.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

if {[string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$tag $build_dir/${design}_$tag.lib

# Mean latency of the core_clk registers behind the clock pin, which the
# top's flow adds to each tile's pin arrival to find the mean arrival over
# both levels. The constraints' own port drivers stand for the top's clock
# pin buffer here, since the latency behind the pin grows with its slew:
# on die-edges the mean early latency at FF was 69.6 ps behind a sharp edge
# and 73.8 ps behind the driver. Before the tree the latencies are 0.
foreach line $drivers { eval $line }
set early {}
set late  {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock"] {
  lappend early [get_property $pin arrival_min_rise]
  lappend late  [get_property $pin arrival_max_rise]
}
if {![llength $early]} { error "abstract: no core_clk register in $design" }
set line [format "core_clk registers %d early %.2f late %.2f" [llength $early] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
set file [open $build_dir/${design}_${tag}_clock.txt w]
puts $file [format "# Written by flow/abstract.tcl from %s at %s, in ps behind the clock pin" $stage $corner]
puts $file $line
close $file
puts "abstract $line"

# The tile's shapes are kept within 1.5 um of its edge and the rest is closed.
# Pins of the outer columns lie on the die's edge, where the top can reach
# them only from above, past the tile's own wires. The pins then take their
# own wires from the obstructions (abstract_pins.py).
if {$corner eq "SS"} {
  write_abstract_lef -edge_detail 1.5 $build_dir/${design}_abstract.lef
}
