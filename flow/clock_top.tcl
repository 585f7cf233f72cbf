# ==============================================================================
# clock_top.tcl : core_clk trunk, H-tree and channel nodes
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer of the given cell at a place, driving a new net
proc clock_buffer {name cell location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lassign $location x y
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
    [expr {round($y * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} { [$inst findITerm Y] getNet }

# ------------------------------------------------------------------------------
# Sinks of core_clk
# ------------------------------------------------------------------------------
set clock_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $tile_pins] == 0} { error "clock_top: no tile clock pins on [$clock_net getName]" }
foreach iterm [concat $tile_pins $top_sinks] { $iterm disconnect }

# ------------------------------------------------------------------------------
# Channel nodes
# ------------------------------------------------------------------------------
# Tile clock pins that face each other share a channel. Pins are grouped by x,
# and a node stands midway between the four pins of its channel.
set pins_by_x [lsort -real -index 0 [lmap iterm $tile_pins { concat [pin_centre $iterm] [list $iterm] }]]
set channels {}
set group {}
foreach entry $pins_by_x {
  if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > $clock_channel_gap} {
    lappend channels $group
    set group {}
  }
  lappend group $entry
}
lappend channels $group

set node_points {}
foreach group $channels {
  set xs [lmap entry $group { lindex $entry 0 }]
  set ys [lmap entry $group { lindex $entry 1 }]
  lappend node_points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set channel_count [llength $node_points]
if {$channel_count & ($channel_count - 1)} {
  error "clock_top: $channel_count clock channels, an H-tree needs a power of two"
}
puts "clock_top: [llength $tile_pins] tile clock pins in $channel_count channels"

# ------------------------------------------------------------------------------
# Trunk from the pin to the array centre
# ------------------------------------------------------------------------------
set root_x [expr {[tcl::mathop::+ {*}[lmap point $node_points { lindex $point 0 }]] / $channel_count}]
set root_y [lindex $node_points 0 1]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [to_um $pin_x]
set pin_y [to_um $pin_y]

# The trunk runs east along the strip at the pin's height, then north up the
# channel at the array centre. Buffers stand at equal steps along it.
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / $clock_trunk_step)))}]
set step         [expr {$trunk_length / $trunk_stages}]
set trunk_nets   [list $clock_net]
set tree_cells   {}
set input_net    $clock_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set along [expr {$stage * $step}]
  set east  [expr {abs($root_x - $pin_x)}]
  if {$along <= $east} {
    set point [list [expr {$pin_x + $along}] $pin_y]
  } else {
    set point [list $root_x [expr {$pin_y + $along - $east}]]
  }
  set inst [clock_buffer clock_trunk_$stage $clock_tree_cell $point $input_net]
  lappend tree_cells $inst
  set input_net [output_net $inst]
  lappend trunk_nets $input_net
}
puts [format "clock_top: trunk of %.1f um in %d stages" $trunk_length $trunk_stages]

# ------------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------------
# Each level splits the nodes in two halves and puts a buffer midway between
# them, so every channel node lies at the same distance from the root.
proc htree {name points input_net} {
  upvar #0 tree_cells tree_cells htree_nets htree_nets node_inputs node_inputs clock_tree_cell cell
  if {[llength $points] == 1} {
    dict set node_inputs [lindex $points 0] $input_net
    return
  }
  set half [expr {[llength $points] / 2}]
  foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] side {0 1} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
    set y [lindex $part 0 1]
    if {[llength $part] == 1} {
      dict set node_inputs [lindex $part 0] $input_net
      continue
    }
    set inst [clock_buffer ${name}_$side $cell [list $x $y] $input_net]
    lappend tree_cells $inst
    lappend htree_nets [output_net $inst]
    htree ${name}_$side $part [output_net $inst]
  }
}
set htree_nets  [list $input_net]
set node_inputs {}
htree clock_htree $node_points $input_net

# ------------------------------------------------------------------------------
# Channel nodes: one buffer a tile pin, one for the top's registers
# ------------------------------------------------------------------------------
# A buffer of its own drives each tile pin, so that the sixteen pin wires can
# be held to one length.
set pin_nets    {}
set leaf_nets   {}
set gate_nets   {}
set leaf_points {}
set channel     0
foreach group $channels point $node_points {
  set node [clock_buffer clock_node_$channel $clock_tree_cell $point [dict get $node_inputs $point]]
  lappend tree_cells $node
  lappend htree_nets [output_net $node]
  set index 0
  foreach entry $group {
    set inst [clock_buffer clock_node_${channel}_tile_$index $clock_pin_cell $point [output_net $node]]
    lappend tree_cells $inst
    [lindex $entry 2] connect [output_net $inst]
    lappend pin_nets [output_net $inst]
    incr index
  }
  set inst [clock_buffer clock_node_${channel}_top $clock_tree_cell $point [output_net $node]]
  lappend tree_cells $inst
  lappend leaf_nets [output_net $inst]
  # The clock gates hang on a buffer of their own, so that every node drives
  # the same six inputs and the tile pins of all channels see one delay.
  set inst [clock_buffer clock_node_${channel}_gates $clock_tree_cell $point [output_net $node]]
  lappend tree_cells $inst
  lappend gate_nets [output_net $inst]
  lappend leaf_points [lindex $point 0]
  incr channel
}

proc nearest_node {x} {
  upvar #0 leaf_points points
  set nearest 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {abs($x - [lindex $points $index]) < abs($x - [lindex $points $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

# Free registers go to the leaf of the nearest channel node.
set gates {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    $iterm connect [lindex $leaf_nets [nearest_node [lindex [pin_centre $iterm] 0]]]
  }
}

# ------------------------------------------------------------------------------
# Tile columns and their nodes
# ------------------------------------------------------------------------------
# A column spans its tiles in x and hangs on the channel node of their clock pins.
set column_nodes {}
set channel 0
foreach group $channels {
  foreach entry $group {
    set box [[[lindex $entry 2] getInst] getBBox]
    dict set column_nodes [list [to_um [$box xMin]] [to_um [$box xMax]]] $channel
  }
  incr channel
}
set columns [lsort -real -index 0 [dict keys $column_nodes]]

# Columns that a point can belong to: its own, or the two beside a channel
proc column_candidates {x} {
  upvar #0 columns columns
  set below {}
  set above {}
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] low high
    if {$x >= $low && $x <= $high} { return [list $index] }
    if {$high < $x} { set below $index }
    if {$low > $x && $above eq ""} { set above $index }
  }
  lsearch -all -inline -not [list $below $above] {}
}

proc column_centre {index} { tcl::mathop::/ [tcl::mathop::+ {*}[lindex $::columns $index]] 2.0 }

# Registers of a gate by node. A register in a channel joins the column beside
# it that the gate's registers border most, so registers in the channels around
# one column stay with that column and its gate gets no copy across a channel.
proc gate_groups {gate} {
  upvar #0 columns columns column_nodes column_nodes
  set sinks {}
  set score {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} { continue }
    set x [lindex [pin_centre $iterm] 0]
    set candidates [column_candidates $x]
    lappend sinks [list $iterm $x $candidates]
    foreach column $candidates { dict incr score $column }
  }
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm x candidates
    set best [lindex $candidates 0]
    foreach column [lrange $candidates 1 end] {
      if {[dict get $score $column] > [dict get $score $best] || [dict get $score $column] == [dict get $score $best]
          && abs($x - [column_centre $column]) < abs($x - [column_centre $best])} {
        set best $column
      }
    }
    dict lappend groups [dict get $column_nodes [lindex $columns $best]] $iterm
  }
  return $groups
}

# A clock gate whose registers lie in columns of several nodes is copied, one
# copy for each node, and each copy stands among its registers and hangs on
# that node. Gated branches then stay short, because the tree builder does not
# balance a gated branch against a free one.
set gate_copies 0
foreach gate $gates {
  set groups [gate_groups $gate]
  set ranked [lsort -integer -decreasing -index 1 [lmap {node sinks} $groups { list $node [llength $sinks] }]]
  set first 1
  foreach entry $ranked {
    set node  [lindex $entry 0]
    set sinks [dict get $groups $node]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_node$node"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block "[$gate getName]_node${node}_gclk"]
      $gated_net setSigType CLOCK
      [$copy findITerm GCLK] connect $gated_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated_net
      }
      incr gate_copies
    }
    [$copy findITerm CLK] connect [lindex $gate_nets $node]
    set xs [lmap iterm $sinks { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [pin_centre $iterm] 1 }]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock_top: [llength $gates] clock gates, $gate_copies copies"

# ------------------------------------------------------------------------------
# Legal places, routing rules
# ------------------------------------------------------------------------------
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus LOCKED
}

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat [lrange $trunk_nets 1 end] $htree_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source $flow_dir/../tools/pnr_hooks.tcl
route_nets_on_layers M6-M7 [lmap net [concat [lrange $trunk_nets 1 end] $htree_nets] { $net getName }]
route_nets_matched 2 [lmap net $pin_nets { $net getName }]
set_dont_touch [lmap inst $tree_cells { $inst getName }]
set_dont_touch [lmap net [concat $trunk_nets $htree_nets $pin_nets $gate_nets] { $net getName }]

# ------------------------------------------------------------------------------
# Trees below the channel nodes, the clock gates and ring_clk
# ------------------------------------------------------------------------------
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_skew($design) \
  -clk_nets [lmap net [concat $leaf_nets $gated_nets [list $ring_net]] { $net getName }]

source $flow_dir/clock_balance.tcl
