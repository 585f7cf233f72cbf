# ==============================================================================
# cts.tcl : clock tree and timing repair at SS and FF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings.tcl

read_kit_lefs
set top_level [info exists ::env(TILE_VIEWS)]
if {$top_level} {
  read_tile_lefs
}
read_repair_corners
read_db $build_dir/3_place.odb
setup_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers($design) -clock $clock_layers($design)

# M5 carries the clock wires; the kit's default clock estimate is much higher.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock gates on LVT
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_(R|SL)$} $master_name {\1_L} lvt_name]} {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr swapped
  }
}
puts "clock gates moved to LVT: $swapped"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Inputs that reach logic before a register get a buffer of their own, so that
# the driver outside sees one pin.
buffer_ports -inputs

# Outputs driven straight from a tile pin get one too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set name port_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name $name -net_name $name
    }
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
if {$top_level} {
  source $flow_dir/clock_top.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_skew($design)
}

# ------------------------------------------------------------------------------
# Timing against the built tree
# ------------------------------------------------------------------------------
setup_tree_timing
set_dont_use $dont_use_cells
estimate_parasitics -placement
port_hold_reference
report_stage cts_before_repair

# ------------------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin($design)
if {[llength $hold_cells($design)]} {
  unset_dont_use [get_lib_cells [lmap cell $hold_cells($design) { string cat */ $cell }]]
}
repair_timing -hold -hold_margin $tree_hold_margin($design)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $build_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  >> $build_dir/4_cts_timing.rpt

write_stage 4_cts
