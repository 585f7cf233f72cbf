# ==============================================================================
# clock_arrivals.tcl : clock arrivals at listed pins, both levels flat
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# The functional constraints give the clock, its driving cell and the 5%
# derates. The tree is timed as built.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)" *]
foreach tile $tiles {
  read_spef -path [string map {\[ \\\[ \] \\\]} [get_full_name $tile]] $::env(TILE_SPEF)
}
puts "tiles [llength $tiles]"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set names [open $::env(PINS) r]
set table [open $::env(ARRIVALS) w]
set count 0
while {[gets $names name] >= 0} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    close $table
    error "no pin $name"
  }
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend values [get_property $pin $property]
  }
  puts $table "$name [join $values { }]"
  incr count
}
close $names
close $table
puts "arrivals $count"
