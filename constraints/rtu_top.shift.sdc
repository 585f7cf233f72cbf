# ----------------------------------------------------------------------------
# rtu_top.shift.sdc : block top, scan shift mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000  [get_ports core_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Case analysis
# ============================================================================

# Scan enable is held high while the chains shift. The functional mode times
# the capture paths with it low.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {core_rst_n iss_valid iss_op iss_tag* iss_dst* opd_valid opd_data* opd_mask* opd_last ring_rst_n ring_in ring_shift ring_update scan_en scan_in*}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk: issue port
# ============================================================================
# The scheduler and the register file shift at 100 MHz too, so every port of
# core_clk is given a third of the shift period at each end.

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3333 [get_ports {iss_valid iss_op iss_tag* iss_dst*}]
set_input_delay  {*}$core -min 0    [get_ports {iss_valid iss_op iss_tag* iss_dst*}]

set_output_delay {*}$core -max 3333 [get_ports iss_ready]
set_output_delay {*}$core -min 0    [get_ports iss_ready]

# ============================================================================
# core_clk: operand port
# ============================================================================

set_input_delay  {*}$core -max 3333 [get_ports {opd_valid opd_data* opd_mask* opd_last}]
set_input_delay  {*}$core -min 0    [get_ports {opd_valid opd_data* opd_mask* opd_last}]

set_output_delay {*}$core -max 3333 [get_ports {opd_ready opd_replay}]
set_output_delay {*}$core -min 0    [get_ports {opd_ready opd_replay}]

# ============================================================================
# core_clk: result port
# ============================================================================

set_output_delay {*}$core -max 3333 [get_ports {res_valid res_mask* res_data* res_tag* res_reg*}]
set_output_delay {*}$core -min 0    [get_ports {res_valid res_mask* res_data* res_tag* res_reg*}]

# ============================================================================
# core_clk: reset
# ============================================================================

# The core reset is asynchronous to the block and enters a two-flop
# synchronizer. Its bound keeps the wire from the pin to the first stage short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on an asynchronous input, see the bound above.
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Scan chains
# ============================================================================
# Chains 3c and 3c+1 of tile column c and chains 24 to 28 of the top run on
# core_clk, chains 3c+2 and 29 on ring_clk. Every chain is given a third of
# the 10 ns shift period at each end.

set core_scan_in  {}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  if {$chain % 3 == 2 && $chain < 24 || $chain == 29} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set_input_delay  {*}$core -max 3333 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0    [get_ports $core_scan_in]

set_output_delay {*}$core -max 3333 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]

# ============================================================================
# ring_clk: ring port
# ============================================================================

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4500 [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_rst_n ring_in ring_shift ring_update}]

set_output_delay {*}$ring -max 4500 [get_ports ring_out]
set_output_delay {*}$ring -min 0    [get_ports ring_out]

set_input_delay  {*}$ring -max 3333 [get_ports $ring_scan_in]
set_input_delay  {*}$ring -min 0    [get_ports $ring_scan_in]

set_output_delay {*}$ring -max 3333 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0    [get_ports $ring_scan_out]

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# Sticky flag levels reach the ring through two-flop synchronizers. The bound
# of one core period keeps the bits of a flag word close together, and hold
# is not checked because the clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The update toggles reach the core through two-flop synchronizers, and the
# sixteen held disable bits and the held clear and update bits are sampled
# only after a toggle has passed one. The bound of one core period keeps them
# settled by then. After a core reset the disable bits also pass a two-flop
# synchronizer of their own, which takes a word only from two equal samples.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
