# ----------------------------------------------------------------------------
# pnr_hooks.tcl : laypnr commands that the flow scripts call
# ----------------------------------------------------------------------------
#
# The stage scripts in flow/ keep to OpenROAD's commands. The few steps that
# only laypnr offers are wrapped here, so that another router needs only a
# new copy of this file.

# ============================================================================
# Clock routing
# ============================================================================

proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc route_nets_matched {tolerance nets} {
  set_net_routing -match_length $tolerance $nets
}

# ============================================================================
# Repair on extracted wires
# ============================================================================
# Setup and hold repair and reroute on extracted parasitics, then the
# router's own mending of the markers that the reroutes leave. Returns the
# marker count.

proc repair_extracted_timing {setup_margin hold_margin rules_file bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules_file" \
    -route_args "-bottom_routing_layer $bottom_layer -top_routing_layer $top_layer"
  return [finish_route]
}
