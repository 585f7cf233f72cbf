# ==============================================================================
# column_regions.tcl : compaction and expansion held under their columns
# ==============================================================================

# ------------------------------------------------------------------------------
# Members by column
# ------------------------------------------------------------------------------
# Globs on instance names. A '/' or '.' in a pattern matches either one in the
# name, because the cells of a kept module may be named with either separator.
set column_members {}
foreach column {0 1 2 3 4 5 6 7} {
  dict set column_members $column [list \
    compaction.g_column\[$column\].column/* \
    expansion.g_column\[$column\].column/* \
    operand_pins.g_column\[$column\].beat_gate.gate]
}

# A trial on another netlist names its members in a file of the same form.
if {[info exists ::env(COLUMN_MEMBERS)]} {
  source $::env(COLUMN_MEMBERS)
}

# ------------------------------------------------------------------------------
# Column boxes from the tiles
# ------------------------------------------------------------------------------
# Column c takes the strip below its tiles up to the west edge of the next
# column, and the channel east of its south tile. The control's zone in the
# strip is left to the control and to the cells that no column names.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set tiles_by_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend tiles_by_edge [[$inst getBBox] xMin] [$inst getBBox]
  }
}
set west_edges [lsort -integer [dict keys $tiles_by_edge]]
if {[llength $west_edges] != [dict size $column_members]} {
  error "column regions: [llength $west_edges] tile columns for [dict size $column_members] member lists"
}

lassign [lmap value $control_zone {$block micronsToDbu $value}] zone_west zone_east

# Parts of a box in x that lie outside the control's zone
proc outside_zone {box zone_west zone_east} {
  lassign $box x0 y0 x1 y1
  set parts {}
  if {$x0 < $zone_west} { lappend parts [list $x0 $y0 [expr {min($x1, $zone_west)}] $y1] }
  if {$x1 > $zone_east} { lappend parts [list [expr {max($x0, $zone_east)}] $y0 $x1 $y1] }
  if {$x1 <= $zone_west || $x0 >= $zone_east} { return [list $box] }
  return $parts
}

set column_boxes {}
foreach west $west_edges next [lrange $west_edges 1 end] {
  if {$next eq ""} { set next [$core xMax] }
  set tiles [dict get $tiles_by_edge $west]
  set south [tcl::mathfunc::min {*}[lmap tile $tiles {$tile yMin}]]
  set top   [tcl::mathfunc::min {*}[lmap tile $tiles {$tile yMax}]]
  set east  [tcl::mathfunc::max {*}[lmap tile $tiles {$tile xMax}]]
  set boxes [list [list $west [$core yMin] $next $south]]
  if {$east < $next} {
    lappend boxes [list $east $south $next $top]
  }
  set kept {}
  foreach box $boxes {
    lappend kept {*}[outside_zone $box $zone_west $zone_east]
  }
  lappend column_boxes $kept
}

# ------------------------------------------------------------------------------
# Members by query
# ------------------------------------------------------------------------------
set instances {}
set names     {}
foreach inst [$block getInsts] {
  lappend instances $inst
  lappend names [string map {\\ "" / .} [$inst getName]]
}

# Member names and their column, for the steps that follow the placement
set column_member_names {}
foreach column [lsort -integer [dict keys $column_members]] {
  foreach pattern [dict get $column_members $column] {
    set matches [lsearch -all -glob $names [string map {[ \\[ ] \\] / .} $pattern]]
    if {[llength $matches] == 0} {
      error "column regions: pattern $pattern of column $column matches no cell"
    }
    foreach index $matches {
      set name [[lindex $instances $index] getName]
      if {[dict exists $column_member_names $name] && [dict get $column_member_names $name] != $column} {
        error "column regions: $name matches columns [dict get $column_member_names $name] and $column"
      }
      dict set column_member_names $name $column
    }
  }
}

# ------------------------------------------------------------------------------
# Regions and groups
# ------------------------------------------------------------------------------
# Both placers keep every cell outside a region's group out of the region,
# whatever the region's type, and the placer's own repair would put its new
# cells in no group. The regions are removed before the database is written,
# so that the clock tree and later repairs can place cells anywhere.
set columns [lsort -integer [dict keys $column_members]]
set column_groups {}
foreach column $columns boxes $column_boxes {
  set region [odb::dbRegion_create $block column_$column]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set column_groups $column [odb::dbGroup_create $region column_$column]
}

set member_counts {}
dict for {name column} $column_member_names {
  [dict get $column_groups $column] addInst [$block findInst $name]
  dict incr member_counts $column
}
foreach column $columns boxes $column_boxes {
  set microns [lmap box $boxes {lmap value $box {format %.3f [$block dbuToMicrons $value]}}]
  puts "column region $column: [dict get $member_counts $column] members, [join $microns {, }]"
}

# ------------------------------------------------------------------------------
# Other cells by location
# ------------------------------------------------------------------------------
# A cell that no column names may stand in a region only as a member of its
# group. Ahead of a global placement only fixed and locked cells (the port
# registers) join the region they stand in, so the others move out. Ahead of
# a detailed placement every such cell joins it, and keeps its place.
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [$master getType] ne "CORE_WELLTAP"}]
}

proc column_regions_follow {{which held}} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    if {![string match column_* [$region getName]]} { continue }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} { continue }
    if {[dict exists $::column_member_names [$inst getName]]} { continue }
    set current [$inst getGroup]
    if {$current ne "NULL"} { $current removeInst $inst }
    if {$which eq "held" && !([$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED")} { continue }

    set bbox [$inst getBBox]
    set x    [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y    [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "column regions: $joined other cells join the column where they stand ($which)"
}

# ------------------------------------------------------------------------------
# Members away from their column and cells by column
# ------------------------------------------------------------------------------
# Run after the last legalisation, when the regions are gone and the repairs
# have moved a few cells. A member is away when its centre stands more than
# column_tolerance um from its column's boxes, and more than column_away_share
# of a column's members away fails the stage.
set column_tolerance  5.0
set column_away_share 0.01

proc report_column_regions {} {
  set block     [ord::get_db_block]
  set tolerance [$block micronsToDbu $::column_tolerance]
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} { lappend cells $inst }
  }

  puts [format "%-8s %8s %8s %8s %8s %8s" column members outside away removed cells]
  set away_total 0
  set counted    0
  foreach column $::columns boxes $::column_boxes {
    set members 0
    set outside 0
    set away    0
    set removed 0
    dict for {name member_column} $::column_member_names {
      if {$member_column != $column} { continue }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        incr removed
        continue
      }
      incr members
      set bbox     [$inst getBBox]
      set x        [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y        [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      set distance Inf
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {min($distance, hypot($dx, $dy))}]
      }
      if {$distance > 0} { incr outside }
      if {$distance > $tolerance} { incr away }
    }

    set inside 0
    foreach inst $cells {
      set bbox [$inst getBBox]
      set x    [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y    [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          incr inside
          break
        }
      }
    }

    puts [format "%-8s %8d %8d %8d %8d %8d" $column $members $outside $away $removed $inside]
    if {$away > $::column_away_share * $members} {
      incr away_total $away
    }
    incr counted $inside
  }
  puts [format "%-8s %8s %8s %8s %8s %8d" other "" "" "" "" [expr {[llength $cells] - $counted}]]
  if {$away_total > 0} {
    error "column regions: $away_total members more than $::column_tolerance um from their column, over [expr {100 * $::column_away_share}]% of a column"
  }
}

# ------------------------------------------------------------------------------
# Regions off before the database is written
# ------------------------------------------------------------------------------
proc column_regions_release {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![string match column_* [$region getName]]} { continue }
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
