# ----------------------------------------------------------------------------
# rtu_lane.shift.sdc : lane tile, scan shift mode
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {core_rst_n lane_enable in_* ring_rst_n ring_in ring_shift ring_update scan_en scan_in*}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk: lane bus
# ============================================================================
# As in the functional mode, the top is given a third of the period.

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3333 [get_ports {core_rst_n lane_enable in_*}]
set_input_delay  {*}$core -min 0    [get_ports {core_rst_n lane_enable in_*}]

set_output_delay {*}$core -max 3333 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0    [get_ports {out_valid out_data*}]

# ============================================================================
# core_clk: scan chains 0 and 1
# ============================================================================

set_input_delay  {*}$core -max 3333 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1]}]

set_output_delay {*}$core -max 3333 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1]}]

# ============================================================================
# ring_clk: ring segment and scan chain 2
# ============================================================================
# The ring keeps the block's 4.5 ns ring budget at every tile edge, because
# each neighbour segment launches from a register of its own.

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4500 [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_rst_n ring_in ring_shift ring_update}]

set_output_delay {*}$ring -max 4500 [get_ports {ring_out ring_disable}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out ring_disable}]

set_input_delay  {*}$ring -max 3333 [get_ports {scan_in[2]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[2]}]

set_output_delay {*}$ring -max 3333 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[2]}]

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# Sticky flag levels reach the ring through two-flop synchronizers. The bound
# of one core period keeps the bits of a flag word close together, and hold
# is not checked because the clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The update toggle reaches the core through a two-flop synchronizer, and the
# held disable and clear bits are sampled only after the toggle has passed it.
# The bound of one core period keeps them settled by then.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, see the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
