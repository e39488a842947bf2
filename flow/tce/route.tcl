# ============================================================================
# route.tcl : tce detailed routes, hold on extracted wires, fill
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_top_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
# Signals stop at M7, so that M8 and M9 carry the supply alone.
lassign [split $signal_layers -] bottom_layer top_layer_routed
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer_routed \
    -output_drc [file join [reports_dir] 5_2_route.drc.rpt] -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired at both corners to routed_hold_margin, including the
# SRAM inputs, and the new cells are routed.
run_hook routed_hold

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file [file join [reports_dir] 5_2_route.antenna.rpt]]
puts "antenna violations: $antennas"

save_stage 5_2_route
