# ============================================================================
# eco.tcl : tce_tile last repairs and fill on the routed tile
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]
lassign [split $signal_layers -] bottom_layer top_layer_routed

# ----------------------------------------------------------------------------
# Timing on extracted routes at both corners
# ----------------------------------------------------------------------------
# The tile's clock is not evened out here. Moving its leaves by size and
# threshold took the skew of its flops from 46.5 to 44.8 ps at SS, but cost
# 6 ps of setup that repair did not win back.
run_hook routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file [file join [reports_dir] 5_3_eco.antenna.rpt]]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
# Plain fillers only: the tile's rows are 64% full, and its free sites are
# kept for later repairs.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 5_3_eco
