# ============================================================================
# route.tcl : tce_tile detailed routes, antenna check, fill
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer_routed
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer_routed \
    -output_drc [file join [reports_dir] 5_2_route.drc.rpt] -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# The routed clock wires move the arrivals by a few ps from the global
# routes' estimate, which a margin there did not cover. The routed hook
# repairs hold to routed_hold_margin, routes the change and extracts again.
run_hook routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file [file join [reports_dir] 5_2_route.antenna.rpt]]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 5_2_route
