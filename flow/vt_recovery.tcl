# ==============================================================================
# vt_recovery.tcl : leakage recovery by Vt swaps after routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

set start_time [clock seconds]

read_kit_lefs
if {[info exists ::env(TILE_VIEWS)]} {
  read_tile_lefs
}

# ------------------------------------------------------------------------------
# Corners of both extractions
# ------------------------------------------------------------------------------
# slow and fast are timed on the flow's extraction, as in the other stages and
# the flat timing, and signoff_slow and signoff_fast on the sign-off's.
set corner_tags {slow SS fast FF signoff_slow SS signoff_fast FF}
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*] {
        if {[string match *250407* $file]} { continue }
        read_liberty -corner $corner $file
      }
    }
  }
  if {[info exists ::env(TILE_VIEWS)]} {
    foreach tile $::env(TILE_VIEWS) {
      read_liberty -corner $corner ${tile}_[string tolower $tag].lib
    }
  }
}
read_db $build_dir/5_route.odb
setup_tree_timing
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Parasitics as the sign-off extracts them
# ------------------------------------------------------------------------------
# The router's extraction takes no via resistance. It read the released top's
# worst setup 7.0 ps better than the sign-off's extraction, and a later layout's
# worst path 27 ps worse, so neither extraction bounds the other. The routed
# DEF is also extracted by OpenROAD with the kit's via resistances, as the
# sign-off does. Swaps change no wire, so one extraction serves the stage.
proc via_resistances {} {
  global kit_dir
  set ohms {}
  set file [open $kit_dir/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
      lappend ohms $layer [sta::resistance_ui_sta $value]
    }
  }
  close $file
  if {[llength $ohms] == 0} { error "vt_recovery: no via resistance in $kit_dir/setRC.tcl" }
  return $ohms
}

if {![info exists ::env(EXTRACT_RUN)]} {
  error "vt_recovery: EXTRACT_RUN is not set: the tools make include defines it"
}
set extract_run $::env(EXTRACT_RUN)
set spef   $build_dir/5_4_vt.spef
set script [open $build_dir/5_4_vt_extract.tcl w]
puts $script "read_lef $kit_dir/lef/asap7_tech_1x_201209.lef"
foreach {flavor tag} $lef_tags {
  puts $script "read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
}
if {[info exists ::env(TILE_VIEWS)]} {
  foreach tile $::env(TILE_VIEWS) { puts $script "read_lef $tile.lef" }
}
puts $script "read_def $build_dir/5_route.def"
foreach {layer ohms} [via_resistances] {
  puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $script "extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script

file delete $spef
if {[catch {exec {*}$extract_run $build_dir/5_4_vt_extract.tcl < /dev/null >& $build_dir/5_4_vt_extract.log}]
    || ![file exists $spef]} {
  error "vt_recovery: the extraction failed, see $build_dir/5_4_vt_extract.log"
}
foreach corner {signoff_slow signoff_fast} {
  read_spef -corner $corner $spef
}
setup_tree_timing
port_hold_reference

# ------------------------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------------------------
proc timing_figures {} {
  dict create \
    setup_wns [worst_slack -max -corner slow] \
    setup_tns [total_negative_slack -max -corner slow] \
    hold_wns  [worst_slack -min -corner fast] \
    hold_tns  [total_negative_slack -min -corner fast] \
    signoff_setup_wns [worst_slack -max -corner signoff_slow] \
    signoff_hold_wns  [worst_slack -min -corner signoff_fast] \
    tns_max   [total_negative_slack -max] \
    tns_min   [total_negative_slack -min] \
    slew      [sta::max_slew_violation_count] \
    cap       [sta::max_capacitance_violation_count] \
    fanout    [sta::max_fanout_violation_count]
}

# A level that reaches the stage with less slack than a margin keeps what it
# has: a swap may not take the worst slack below the margin, or below its
# value before recovery where that is smaller.
proc timing_holds {figures floors} {
  global electrical_start
  expr {[dict get $figures setup_wns] >= [dict get $floors setup_wns]
        && [dict get $figures hold_wns] >= [dict get $floors hold_wns]
        && [dict get $figures signoff_setup_wns] >= [dict get $floors signoff_setup_wns]
        && [dict get $figures signoff_hold_wns] >= [dict get $floors signoff_hold_wns]
        && [dict get $figures tns_max] >= [dict get $floors tns_max]
        && [dict get $figures tns_min] >= [dict get $floors tns_min]
        && [dict get $figures slew] <= [dict get $electrical_start slew]
        && [dict get $figures cap] <= [dict get $electrical_start cap]
        && [dict get $figures fanout] <= [dict get $electrical_start fanout]}
}

proc format_timing {figures} {
  format "setup WNS %6.1f TNS %6.1f at slow, hold WNS %6.1f TNS %6.1f at fast, sign-off's extraction %6.1f %6.1f" \
    [dict get $figures setup_wns] [dict get $figures setup_tns] \
    [dict get $figures hold_wns] [dict get $figures hold_tns] \
    [dict get $figures signoff_setup_wns] [dict get $figures signoff_hold_wns]
}

# Leakage of the whole level in uW
proc leakage_power {corner} {
  with_output_to_variable text [list report_power -corner $corner -format json -digits 4]
  if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $text -> watts]} {
    error "vt_recovery: no total leakage in the power report at $corner"
  }
  expr {$watts * 1e6}
}

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------
# The shift SDC sets every clock, case and port delay that the functional one
# does, and the same exceptions, so reading it over the functional mode
# leaves the shift mode alone. The functional mode is read back the same way.
proc shift_figures {} {
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  if {[info exists ::port_hold_reference]} { port_hold_reference }
  set figures [timing_figures]
  setup_tree_timing
  return $figures
}

if {![info exists ::env(SDC_SHIFT)] || ![file readable $::env(SDC_SHIFT)]} {
  error "vt_recovery: the shift constraints (SDC_SHIFT) can't be read"
}

# ------------------------------------------------------------------------------
# Cells and flavors
# ------------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

# Flavor of a kit cell, or empty for physical-only cells and macros
proc cell_flavor {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return "" }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    error "vt_recovery: [$inst getName] has master $name of no known flavor"
  }
  return [dict get {R RVT L LVT SL SLVT} $tag]
}

proc flavor_counts {} {
  global block
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set flavor [cell_flavor $inst]
    if {$flavor ne ""} { dict incr counts $flavor }
  }
  return $counts
}

proc format_counts {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text "[format %6d $total] cells"
  foreach flavor {SLVT LVT RVT} {
    set count [dict get $counts $flavor]
    append text [format "  %s %6d %5.1f %%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  return $text
}

# A cell on a clock net at any pin stays as the tree builder left it. This
# keeps the registers too, whose clock pin load sets the tree's skew.
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { return 1 }
  }
  return 0
}

proc setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swaps {cell from to} toward a flavor, largest setup slack first
proc swap_candidates {from_tag to_tag} {
  global db block vt_setup_margin
  set candidates {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^(\\w+_ASAP7_75t)_${from_tag}\$" $master_name -> base]} { continue }
    if {[cell_flavor $inst] eq ""} { continue }
    if {[regexp {^(TIE|ICG|CKINV)} $master_name]} { continue }
    if {[$inst isDoNotTouch] || [on_clock_network $inst]} { continue }

    set target_name ${base}_${to_tag}
    if {[$db findMaster $target_name] eq "NULL"} { continue }
    if {[llength [get_lib_cells -quiet */$target_name]] == 0} { continue }

    set cell [sta::db_to_sta_inst $inst]
    set slack [setup_slack $cell]
    if {$slack < $vt_setup_margin} { continue }
    lappend candidates [list $slack $cell $master_name $target_name]
  }
  lmap candidate [lsort -real -decreasing -index 0 $candidates] { lrange $candidate 1 end }
}

# ------------------------------------------------------------------------------
# Batches
# ------------------------------------------------------------------------------
proc apply_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap cell from to
    replace_cell $cell $to
  }
}

proc undo_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap cell from to
    replace_cell $cell $from
  }
}

# A batch that breaks a margin is undone and tried again in halves, down to
# single cells. Returns the number of swaps kept.
proc try_swaps {swaps} {
  global checks
  if {[llength $swaps] == 0} { return 0 }
  apply_swaps $swaps
  incr checks
  if {[timing_holds [timing_figures] $::func_floors]} { return [llength $swaps] }
  undo_swaps $swaps
  if {[llength $swaps] == 1} { return 0 }
  set half [expr {[llength $swaps] / 2}]
  expr {[try_swaps [lrange $swaps 0 $half-1]] + [try_swaps [lrange $swaps $half end]]}
}

proc recovery_pass {label from_tag to_tag} {
  global vt_batch_size
  set candidates [swap_candidates $from_tag $to_tag]
  set kept 0
  for {set first 0} {$first < [llength $candidates]} {incr first $vt_batch_size} {
    incr kept [try_swaps [lrange $candidates $first [expr {$first + $vt_batch_size - 1}]]]
  }
  puts [format "vt pass %-12s %6d tried %6d kept" $label [llength $candidates] $kept]
  return $kept
}

# ------------------------------------------------------------------------------
# Before recovery
# ------------------------------------------------------------------------------
set shift_before [shift_figures]
set timing_before [timing_figures]
set electrical_start $timing_before
set counts_before [flavor_counts]
set leakage_before [leakage_power slow]

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------
proc timing_floors {figures} {
  global vt_setup_margin vt_signoff_setup_margin vt_hold_margin
  dict create \
    setup_wns [expr {min($vt_setup_margin, [dict get $figures setup_wns])}] \
    hold_wns  [expr {min($vt_hold_margin, [dict get $figures hold_wns])}] \
    signoff_setup_wns [expr {min($vt_signoff_setup_margin, [dict get $figures signoff_setup_wns])}] \
    signoff_hold_wns  [expr {min($vt_hold_margin, [dict get $figures signoff_hold_wns])}] \
    tns_max   [dict get $figures tns_max] \
    tns_min   [dict get $figures tns_min]
}

set func_floors  [timing_floors $timing_before]
set shift_floors [timing_floors $shift_before]
puts [format "vt floors: setup %.1f ps at slow, hold %.1f ps at fast; sign-off's extraction %.1f and %.1f ps" \
  [dict get $func_floors setup_wns] [dict get $func_floors hold_wns] \
  [dict get $func_floors signoff_setup_wns] [dict get $func_floors signoff_hold_wns]]

set checks 0
if {[dict get $timing_before tns_max] == 0.0 && [dict get $timing_before tns_min] == 0.0} {
  recovery_pass LVT->RVT  L  R
  recovery_pass SLVT->RVT SL R
  recovery_pass SLVT->LVT SL L
} else {
  puts "vt recovery skipped: the routed design has negative slack before any swap"
}

# ------------------------------------------------------------------------------
# After recovery
# ------------------------------------------------------------------------------
set timing_after  [timing_figures]
set counts_after  [flavor_counts]
set leakage_after [leakage_power slow]
set shift_after   [shift_figures]

puts ""
puts "Vt recovery of $design, margins $vt_setup_margin ps setup at SS ($vt_signoff_setup_margin ps on the sign-off's extraction), $vt_hold_margin ps hold at FF"
puts "  cells before  [format_counts $counts_before]"
puts "  cells after   [format_counts $counts_after]"
puts "  func before   [format_timing $timing_before]"
puts "  func after    [format_timing $timing_after]"
puts "  shift before  [format_timing $shift_before]"
puts "  shift after   [format_timing $shift_after]"
puts [format "  leakage       %.3f uW before, %.3f uW after at slow (%.1f %%)" \
  $leakage_before $leakage_after [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]
puts [format "  electrical    slew %d cap %d fanout %d violations after" \
  [dict get $timing_after slew] [dict get $timing_after cap] [dict get $timing_after fanout]]
puts "  timing checks $checks, [expr {[clock seconds] - $start_time}] s"
puts ""

set failures {}
foreach {mode figures floors} [list func $timing_after $func_floors shift $shift_after $shift_floors] {
  if {![timing_holds $figures $floors]} {
    lappend failures "$mode mode: [format_timing $figures]"
  }
}
if {[llength $failures] > 0} {
  error "vt_recovery: timing outside the margins after recovery, [join $failures {; }]"
}

write_stage 5_4_vt
