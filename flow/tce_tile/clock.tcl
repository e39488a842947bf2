# ============================================================================
# clock.tcl : tce_tile clock tree and first timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

open_stage [setting STAGE_IN]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is estimated on M5, whose resistance is far below the platform's
# clock default, and built of LVT buffers like the flops.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc [setting SDC]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_clock_skew > [reports_dir]/4_clock.skew.rpt
report_clock_latency > [reports_dir]/4_clock.latency.rpt
report_stage_timing 4_clock
check_constraints_and_supplies 4_clock
save_stage 4_clock
