# ============================================================================
# routed.tcl : laypnr hold repair on extracted routes
# ============================================================================
# Repairs on extracted parasitics, routes the new cells and extracts again,
# and undoes a round that leaves the design worse.
repair_routed_timing -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file [setting RCX_RULES]] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer_routed]
