# ==============================================================================
# scan_stitch.tcl : chains by clock and location after placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock root of a flop, traced through clock gates and buffers
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    lassign $driver kind item
    if {$kind eq "port"} { return $item }
    set cell   [$item getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flops whose data comes from another clock: synchronizer first stages
# ------------------------------------------------------------------------------
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc crossing_sources {inst} {
  set sources {}
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} { continue }
      dict set seen $net 1
      set driver [net_driver $net]
      if {[lindex $driver 0] ne "cell"} { continue }
      set cell [[lindex $driver 1] getInst]
      if {[is_flop $cell] || [string match DFF* [[$cell getMaster] getName]]} {
        lappend sources $cell
        continue
      }
      # A hardened tile registers its outputs on its own clocks.
      if {[[$cell getMaster] isBlock]} { continue }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return $sources
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
set flops_by_clock {}
set root_of {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} { continue }
  set root [clock_root $inst]
  if {$root eq ""} { error "scan stitch: no clock root for [$inst getName]" }
  dict lappend flops_by_clock $root $inst
  dict set root_of $inst $root
}

# A flop that takes an input port with no clock of its own (the asynchronous
# core reset), and feeds only the data pin of one more flop, is a synchronizer
# first stage too.
proc asynchronous_port {name} {
  foreach path [find_timing_paths -from [get_ports $name] -path_delay max] {
    if {[get_property $path startpoint_clock] ne ""} { return 0 }
  }
  return 1
}

proc through_inverters_back {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "cell"} { return $driver }
    set cell [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return $driver }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

proc single_flop_load {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {$current eq "NULL"} { continue }
    if {[llength [$current getBTerms]]} { return 0 }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set cell [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        lappend frontier [[$cell findITerm Y] getNet]
      } elseif {[is_flop $cell] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $cell
      } else {
        return 0
      }
    }
  }
  return [expr {[llength $loads] == 1}]
}

set receivers {}
dict for {inst root} $root_of {
  lassign [through_inverters_back [[$inst findITerm D] getNet]] kind port
  if {$kind eq "port" && [asynchronous_port $port] && [single_flop_load [[$inst findITerm QN] getNet]]} {
    dict set receivers $inst 1
  }
  foreach source [crossing_sources $inst] {
    if {[dict exists $root_of $source] && [dict get $root_of $source] ne $root} {
      dict set receivers $inst 1
    } elseif {![dict exists $root_of $source] && [clock_root $source] ne $root} {
      dict set receivers $inst 1
    }
  }
}

# ------------------------------------------------------------------------------
# Location order: bands from south to north, alternating east and west
# ------------------------------------------------------------------------------
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Port takes the last flop's output
proc drive_output_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne $net} { remove_unloaded_net $old }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {int(8 * 0.27 * $dbu)}]

# Chain order for the shift test. Every SDFH stores and drives the inverse
# of its scan input (QN only), so a bit is inverted once per flop.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock position flop"

foreach spec $scan_chains($design) {
  lassign $spec clock first count
  if {![dict exists $flops_by_clock $clock]} { error "scan stitch: no flops on $clock" }
  set flops [dict get $flops_by_clock $clock]

  # Equal shares from west to east
  set by_x {}
  foreach inst $flops { lappend by_x [list [lindex [$inst getLocation] 0] $inst] }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]

  for {set chain 0} {$chain < $count} {incr chain} {
    set low  [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $by_x $low $high] { lappend members [lindex $item 1] }
    set order [serpentine $members $band]
    if {[llength $order] > $chain_limit($design)} {
      error "scan stitch: chain [expr {$first + $chain}] has [llength $order] flops, over $chain_limit($design)"
    }

    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [dict exists $receivers [lindex $order $last]]} { incr last -1 }
    if {$last < 0} { error "scan stitch: chain [expr {$first + $chain}] holds only synchronizer stages" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set index [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $order {
      puts $chain_file "$index $clock $position [$inst getName]"
      incr position
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $block $inst]
    }
    drive_output_port $block "scan_out\[$index\]" $previous
    puts "scan stitch: chain $index on $clock, [llength $order] flops"
  }
  dict unset flops_by_clock $clock
}

close $chain_file

dict for {clock flops} $flops_by_clock {
  error "scan stitch: [llength $flops] flops on $clock fit no chain"
}
puts "scan stitch: [dict size $receivers] synchronizer first stages kept off chain ends"
