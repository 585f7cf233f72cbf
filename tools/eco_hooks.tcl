# ----------------------------------------------------------------------------
# eco_hooks.tcl : laypnr commands of the ECO stages
# ----------------------------------------------------------------------------

# ============================================================================
# Edit session on a routed database
# ============================================================================
# The router's edit session takes the nets whose pins change, keeps their
# global routes and the parts of their wires that still serve, and routes
# only those nets in detail.

proc open_edit_session {} {
  follow_edits
}

proc route_edited_nets {bottom_layer top_layer rules_file} {
  follow_edits -detailed \
    -route_args "-bottom_routing_layer $bottom_layer -top_routing_layer $top_layer" \
    -extract_args "-ext_model_file $rules_file"
}

# Opens, dead ends and loops by metal alone
proc count_wiring_faults {} {
  check_wiring -verbose
}
