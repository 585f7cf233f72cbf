# ==============================================================================
# clock_balance.tcl : top clock branches padded to the tiles' registers
# ==============================================================================

# The trees below the channel nodes are built one net at a time, so gated and
# free branches and the tile pins come out at different times. Each branch is
# padded with buffers at its root until its registers' mean arrival meets the
# latest of them, where a tile's registers count with the latency that its
# timing model gives.

setup_tree_timing
estimate_parasitics -placement

set block [ord::get_db_block]

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}

# Clock pins of the registers that a net reaches through repeaters
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
  expr {$total / [llength $pins]}
}

# ------------------------------------------------------------------------------
# Branches: tile pins, free leaves and clock gates
# ------------------------------------------------------------------------------
# Each entry: name, pin to pad ahead of, clock pins whose mean is judged, and
# the latency that stands behind those pins.
set branches {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clock_node_\d+_tile_\d+$} $name]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend branches [list $name "$name/A" \
          [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $tile_clock_latency]
      }
    }
  } elseif {[regexp {^clock_node_\d+_top$} $name]} {
    lappend branches [list $name "$name/A" [branch_sinks [[$inst findITerm Y] getNet]] 0.0]
  } elseif {[string match ICG* $master]} {
    set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      lappend branches [list $name "$name/CLK" $sinks 0.0]
    }
  }
}
puts "clock balance: [llength $branches] branches"

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------
# The target is the latest branch before padding. Each round pads a branch by
# whole stages, never past the target, and then measures what a stage added.
proc branch_arrivals {} {
  global branches
  set arrivals {}
  foreach branch $branches {
    lassign $branch name pad_pin sinks behind
    lappend arrivals [expr {[mean_arrival $sinks] + $behind}]
  }
  return $arrivals
}

set arrivals [branch_arrivals]
set target   [tcl::mathfunc::max {*}$arrivals]
set report   [open $build_dir/clock_balance.txt w]
puts $report [format "%-60s %6s %9s" branch sinks "arrival"]
foreach branch $branches arrival $arrivals {
  puts $report [format "%-60s %6d %9.1f" [lindex $branch 0] [llength [lindex $branch 2]] $arrival]
}

# A stage's delay differs with the pin that it drives, so each branch keeps
# its own figure, first a guess on the high side, then what its last round
# showed. A branch that went past the target loses its last pad.
set pads {}
set stage_delays {}
foreach branch $branches {
  dict set pads [lindex $branch 0] {}
  dict set stage_delays [lindex $branch 0] 25.0
}

for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  # After the first round the target is the latest branch without pads,
  # which no pad can bring earlier.
  if {$round > 1} {
    set free {}
    foreach branch $branches arrival $arrivals {
      if {[llength [dict get $pads [lindex $branch 0]]] == 0} { lappend free $arrival }
    }
    if {[llength $free]} { set target [tcl::mathfunc::max {*}$free] }
  }
  puts [format "clock balance round %d: branches from %.1f to %.1f ps, target %.1f ps" \
    $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

  set changed {}
  foreach branch $branches arrival $arrivals {
    lassign $branch name pad_pin
    set pin  [get_pins $pad_pin]
    set net  [get_nets -of_objects $pin]
    set cell [get_cells -of_objects $pin]
    set stage_delay [dict get $stage_delays $name]
    set stages [expr {int(floor(($target - $arrival) / $stage_delay))}]
    if {$round > 1} {
      set stages [expr {min(int(round(($target - $arrival) / $stage_delay)), 2)}]
    }

    if {$arrival > $target + $clock_balance_tolerance && [llength [dict get $pads $name]]} {
      set last [lindex [dict get $pads $name] end]
      dict set pads $name [lrange [dict get $pads $name] 0 end-1]
      unset_dont_touch [get_cells $last]
      remove_buffers [list $last]
      lappend changed [list $name -1 $arrival]
      continue
    }
    if {$target - $arrival < $clock_balance_tolerance || $stages < 1} { continue }

    set owner [sta::sta_to_db_inst $cell]
    set location [lmap value [$owner getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
    unset_dont_touch $net
    unset_dont_touch $cell
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $clock_pad_cell -load_pins $pad_pin \
        -location $location -buffer_name clock_pad -net_name clock_pad]
      set_dont_touch $buffer
      dict lappend pads $name [get_full_name $buffer]
    }
    set_dont_touch $net
    if {[string match clock_node_* $name]} {
      set_dont_touch $cell
    }
    lappend changed [list $name $stages $arrival]
  }
  if {[llength $changed] == 0} { break }
  detailed_placement
  estimate_parasitics -placement

  set arrivals [branch_arrivals]
  foreach entry $changed {
    lassign $entry name stages before
    set index [lsearch -exact -index 0 $branches $name]
    set added [expr {([lindex $arrivals $index] - $before) / $stages}]
    if {$added > 8.0} {
      dict set stage_delays $name $added
    }
  }
}

set pad_count 0
foreach {name list} $pads { incr pad_count [llength $list] }
puts $report [format "\n%-60s %6s %9s" branch sinks "padded"]
foreach branch $branches arrival $arrivals {
  puts $report [format "%-60s %6d %9.1f" [lindex $branch 0] [llength [lindex $branch 2]] $arrival]
}
close $report
puts [format "clock balance: %d pad buffers, branches from %.1f to %.1f ps" \
  $pad_count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
