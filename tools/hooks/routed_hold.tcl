# ============================================================================
# routed_hold.tcl : laypnr timing repair on extracted routes
# ============================================================================
# Repairs on extracted parasitics, routes the new cells and extracts again,
# and undoes a round that leaves the design worse. Hold pads only the ends
# that miss routed_hold_margin. Design repair takes in the nets under case
# analysis (scan_en).
repair_routed_timing -hold_margin $::routed_hold_margin -hold_args {-hold_missed_only} \
    -design_args {-case_ports} \
    -extract_args [list -ext_model_file [setting RCX_RULES]] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer_routed]
