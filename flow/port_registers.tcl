# ==============================================================================
# port_registers.tcl : registers of the data ports at their pins
# ==============================================================================
#
# The top's result outputs leave from a register through one inverter, and
# its operand inputs enter a register directly. Their budgets give the block
# about 600 ps of the period, while the register's other side has the whole
# period: in signoff-closure the result registers stood up to 262 um from
# their pins (median 67 um), their outputs needed eight buffers and missed the
# flat timing by 22.7 ps, while their data inputs kept 582 ps or more. Each such
# register is therefore put at its pin before the timing-driven placement and
# held there while the rest is placed around it.
#
# A port register is one that the port's net reaches with no other load, or
# through one buffer or inverter whose other net has no other load. Sourced
# after the first global placement; port_registers_lock and
# port_registers_release bracket the steps that must not move them.

proc port_register_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set inst [[lindex $iterms 0] getInst]
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { return $inst }
  if {![regexp {^(BUF|INV)} $name]} { return "" }
  # Through the one buffer or inverter to the register on its other side
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] in [list NULL $net]} { continue }
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} { continue }
    set other [[$iterm getNet] getITerms]
    if {[llength $other] != 2 || [llength [[$iterm getNet] getBTerms]]} { return "" }
    foreach far $other {
      set cell [$far getInst]
      if {$cell ne $inst && [string match SDFH* [[$cell getMaster] getName]]} { return $cell }
    }
  }
  return ""
}

proc place_port_registers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  {}
  foreach row [$block getRows] {
    lappend rows [lindex [[$row getBBox] ll] 1]
  }
  set rows [lsort -integer -unique $rows]
  set ::port_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set inst [port_register_of $bterm]
    if {$inst eq "" || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} { continue }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} { continue }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    # The row nearest the pin; pins on the east and west edges keep their height.
    set y [lindex $rows 0]
    foreach row_y $rows {
      if {abs($row_y - $pin_y) < abs($y - $pin_y)} { set y $row_y }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::port_registers $inst
  }
  puts "port registers: [llength $::port_registers] placed at their pins"
}

proc port_registers_lock {} {
  foreach inst $::port_registers { $inst setPlacementStatus LOCKED }
}

proc port_registers_release {} {
  foreach inst $::port_registers { $inst setPlacementStatus PLACED }
}
