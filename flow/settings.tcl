# ==============================================================================
# settings.tcl : per-level routing and scan settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_layers(rtu_lane) M2-M5
set signal_layers(rtu_top)  M2-M7
set clock_layers(rtu_lane)  M4-M5
set clock_layers(rtu_top)   M4-M7

# ------------------------------------------------------------------------------
# Scan chains: clock, first scan_in index, chain count
# ------------------------------------------------------------------------------
set scan_chains(rtu_lane) {{core_clk 0 2} {ring_clk 2 1}}
set scan_chains(rtu_top)  {{core_clk 24 5} {ring_clk 29 1}}
# Inputs with no clock of their own, whose first flop must not end a chain
set asynchronous_inputs(rtu_lane) {}
set asynchronous_inputs(rtu_top)  {core_rst_n}

# A column chain passes two tiles, so a tile's chain holds half the limit of 2,500.
set chain_limit(rtu_lane) 1250
set chain_limit(rtu_top)  2500

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density(rtu_lane) 0.68
set place_density(rtu_top)  0.50

# The top's control stands in the strip around the channel of columns 0 and 1,
# beside its pins, and the column regions leave that zone to it (x in um).
set control_zone {26.0 68.0}

# Setup slack kept in hand by the repair after placement, for the clock
# tree and the routed wires to come
set setup_margin(rtu_lane) 20
set setup_margin(rtu_top)  20

# ------------------------------------------------------------------------------
# Clock tree and repair after it
# ------------------------------------------------------------------------------
# Clock cells are LVT, so that the tree is no slower than the flops it feeds.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L

# Skew bound of the tree builder: the tile's share of the skew budget is 30 ps.
set clock_skew(rtu_lane) 25
set clock_skew(rtu_top)  25

# Delay cells for the hold repair after the tree, which the weak-drive rule of
# dont_use_cells would bar. A BUFx2 adds about 12 ps at FF, where an operand
# input of the top needs about 45 ps.
set hold_cells(rtu_lane) {}
set hold_cells(rtu_top)  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Hold slack kept by the repair after the tree. The delay cells come in coarse
# steps, so 10 ps took hardly more cells at the top than none.
set tree_hold_margin(rtu_lane) 25
set tree_hold_margin(rtu_top)  10

# Hold slack kept by the repair on global routes. At the top it runs after
# setup repair has sped up short paths, which Vt recovery later slows again,
# and even a margin of 0 padded every end to about 10 ps. It therefore mends
# only the ends that miss by more than 5 ps, and the repair on extracted wires
# keeps route_hold_margin.
set hold_margin(rtu_lane) 25
set hold_margin(rtu_top)  -5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing keeps a quarter of every layer for the detailed router's pin
# access and vias. The top's M6 and M7 reach no cell pin and keep a tenth.
set route_adjustment(rtu_lane) {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route_adjustment(rtu_top)  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}

set top_route_layer(rtu_lane) M5
set top_route_layer(rtu_top)  M7

# The cells' pins are on M1, and the detailed router reaches them from M2 with
# a V1 inside the pin. Routed M1 over a pin widened the metal beside the
# cell's own V0 (V0.M1.AUX.3) and left corner spacing markers at the strip's
# pins, so M1 carries no routing and only the access that a pin needs.
set route_floor_layer M2

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Setup slack kept in hand on global routes; detailed routes come out faster
set route_setup_margin(rtu_lane) 10
set route_setup_margin(rtu_top)  10

# Hold slack kept by the repair on extracted wires. The top keeps 14 ps, as in
# release 1.1, which left the sign-off 11.8 ps of hold at FF: run
# port-reference kept 10 ps and left 8.7 ps. The top's input ports count from
# the mean arrival over both levels (port_hold_inputs below), so the margin no
# longer has to carry the gap between that mean and the top's own, which was
# 10.0 ps in columns-final and 12.9 ps in die-edges, and the ports' flat hold
# aims at the margin itself.
set route_hold_margin(rtu_lane) 5
set route_hold_margin(rtu_top)  14

# Inputs of the top whose hold repair counts from the early mean arrival over
# the registers of both levels (flat_port_reference in common.tcl): the issue
# and operand ports, and the scan inputs of the chains on core_clk, which the
# constraints give the same hold budget. Chain 3c+2 of tile column c and
# chain 29 run on ring_clk.
set port_hold_inputs(rtu_top) {iss_valid iss_op iss_tag* iss_dst* opd_valid opd_data* opd_mask* opd_last}
for {set chain 0} {$chain < 29} {incr chain} {
  if {$chain >= 24 || $chain % 3 != 2} {
    lappend port_hold_inputs(rtu_top) "scan_in\[$chain\]"
  }
}

# Setup slack that the repair on extracted wires keeps. The top's worst setup
# slack fell from 71.8 ps on global routes to 5.8 ps on detailed ones, and
# flat timing across both levels read its port paths 11 ps worse still.
set routed_setup_margin(rtu_lane) 0
set routed_setup_margin(rtu_top)  25

# ------------------------------------------------------------------------------
# Vt recovery
# ------------------------------------------------------------------------------
# Slack in ps that every kept batch leaves at SS (setup) and FF (hold). The
# flow's extraction keeps 15 ps of setup for the flat timing across both levels.
# On the sign-off's extraction the router's timer read 0.7 ps more setup than
# the sign-off's timer on the released top of release 1.0, and 1.7 ps more on
# columns-final (14.3 ps in the sign-off against a floor of 16 ps), so 18 ps
# hands off 15 with 1.3 ps to spare.
set vt_setup_margin         15.0
set vt_signoff_setup_margin 18.0
set vt_hold_margin          5.0
set vt_batch_size           200

# ------------------------------------------------------------------------------
# Clock trunk and H-tree of the top
# ------------------------------------------------------------------------------
set clock_tree_cell   BUFx16f_ASAP7_75t_L
set clock_pin_cell    BUFx8_ASAP7_75t_L
set clock_trunk_step  110

# Branches of the top are padded to the latest register arrival. A tile's
# registers count at their mean late arrival behind the tile pin, 158 ps in
# the flat timing of both levels at SS with the 5% derate, where the tile's
# view gives 111 to 136 ps for its own tree at a sharp edge.
set tile_clock_latency      158.0
set clock_pad_cell          BUFx2_ASAP7_75t_L
set clock_balance_rounds    6
set clock_balance_tolerance 6.0
# Tile clock pins closer than this in x face one channel
set clock_channel_gap 20
