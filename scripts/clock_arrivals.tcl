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

set tiles [get_cells -filter "ref_name == $::env(TILE)" *]

proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [string map {\[ \\\[ \] \\\]} [get_full_name $tile]] $::env(TILE_SPEF)
  }
}

# The functional constraints give the clock, its driving cell and the 5%
# derates. Their loads are timed right only after the parasitics are read
# again.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics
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
