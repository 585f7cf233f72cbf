# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

set design     $env(DESIGN)
set build_dir  $env(BUILD_DIR)
set blackboxes [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The scan swap after the floorplan needs a scan twin with the same output pin
# for every flop, so DFFHQx4 (Q only, its twin has QN), the flops with
# asynchronous set and reset, and latches are barred. Scan flops are left to
# the swap, falling-edge flops are never wanted, and the only clock gate is the
# one that the RTL wrapper names.

set dont_use {
  DFFHQx4_*
  DFFASRHQNx1_*
  DFFL*
  DHL*
  DLL*
  SDF*
  ICGx[2-9]*
  ICGx1_ASAP7_75t_L
  ICGx1_ASAP7_75t_SL
}

read_liberty -dont_use $dont_use {*}$env(LIB_FILES)

# ============================================================================
# Register rules
# ============================================================================
# Registers keep their RTL names and polarity, and equal or constant ones are
# not joined, so the sign-off check against the RTL can pair them by name.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

set read_options [list -top $design]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$env(RTL_FILES)

# Kept modules stay a level of their own. Constants still pass into them and
# unread ports go; keeping the ports of the text (-in_place) tied the column
# chains' open ends and buffered every pass-through, 5,500 cells more. Keeping
# every module with optimisation over the borders (-all -across) saved 2,200
# cells more, but it would rename every register of the top by its module.
if {[info exists env(KEEP_MODULES)] && $env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(KEEP_MODULES)
}

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# ============================================================================
# Clock gating
# ============================================================================
# Off unless CLOCK_GATING is 1. Gates that synthesis adds get their test pin
# tied low, so the flops behind them would not shift until the scan step
# connects those pins to scan_en.

if {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING)} {
  unset_dont_use ICGx1_ASAP7_75t_R
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# ============================================================================
# Build
# ============================================================================

# Build with the rewrites that eqcheck can prove. Without -provable the
# carry-save rows of the dot product's multipliers left the proof of rtu_dot
# undecided after 6 minutes; with it the proof took 20 s. High effort takes
# the tile's core_clk estimate from -137 ps to within 3 ps of the clock, with
# 363 fewer cells, for three times the run time.
file delete -force $build_dir/synth_stages
synthesize -provable -effort high -stages $build_dir/synth_stages

report_results
report_cell_usage
report_checks -path_count 5 -format full
report_wns
report_tns

write_netlist $build_dir/1_synth.v
if {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING)} {
  write_hints $build_dir/synth_hints
}
write_register_record $build_dir/1_synth.registers
