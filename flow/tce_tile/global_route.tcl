# ============================================================================
# global_route.tcl : tce_tile global routes and repair on them
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file [file join [reports_dir] 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $route_hold_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_clock_tree 5_1_grt
report_stage_timing 5_1_grt
check_constraints_and_supplies 5_1_grt
save_stage 5_1_grt
