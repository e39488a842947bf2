# ============================================================================
# global_route.tcl : tce global routes and repair on them
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_top_stage_corners [setting STAGE_IN] $repair_corners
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
# scan_en is held by case analysis, so its tree is asked for by name. Its
# slowest pins sat at the slew limit once routed, so a margin is kept.
global_route -start_incremental
set ::design_slew_margin 5
if {![run_hook design]} {
    repair_design -slew_margin 5
}
run_hook repair
repair_timing -setup
run_hook repaired
unset_dont_use $hold_cells
set hold_margin_now $route_hold_margin
run_hook hold
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_stage_timing 5_1_grt
check_constraints_and_supplies 5_1_grt {} [untimed_ports]
save_stage 5_1_grt
