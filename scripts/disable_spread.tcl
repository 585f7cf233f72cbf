# ==============================================================================
# disable_spread.tcl : arrival spread of the disable word's synchronizer
# ==============================================================================

# The capture after a core reset takes the disable word from two equal
# samples, which holds while the sixteen bits of one ring edge reach their
# first stage within one core period. The window counts each bit's arrival
# behind the ring edge less its flop's core clock arrival, latest against
# earliest, at each corner.
source [file join [file dirname [info script]] .. flow common.tcl]

read_kit_lefs
read_tile_lefs
read_repair_corners
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
setup_tree_timing

set period [expr {[get_property [get_clocks core_clk] period]}]
set limit  [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : $period}]
set flops  [get_cells -hierarchical *disable_sync.first*]
if {[llength $flops] != 16} {
  error "disable spread: [llength $flops] first-stage flops, not 16"
}

set failed 0
foreach corner {slow fast} {
  set latest  -1e9
  set earliest 1e9
  foreach flop $flops {
    set data  [get_pins -of_objects $flop -filter "name == D"]
    set clock [get_pins -of_objects $flop -filter "name == CLK"]
    lassign [clock_pin_arrival ring_clk $data $corner] data_early data_late
    lassign [clock_pin_arrival core_clk $clock $corner] clock_early clock_late
    set latest   [expr {max($latest, $data_late - $clock_early)}]
    set earliest [expr {min($earliest, $data_early - $clock_late)}]
    puts [format "disable spread %s %-44s data %.1f to %.1f, clock %.1f to %.1f" $corner [get_full_name $flop] \
      $data_early $data_late $clock_early $clock_late]
  }
  set window [expr {$latest - $earliest}]
  puts [format "disable spread %s: window %.1f ps against %.1f ps" $corner $window $limit]
  if {$window >= $limit} { incr failed }
}
if {$failed} { error "disable spread: the window reaches the limit" }
puts "disable spread: PASS"
