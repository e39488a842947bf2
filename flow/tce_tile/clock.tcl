# ============================================================================
# clock.tcl : tce_tile clock tree and first timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

open_stage_corners [setting STAGE_IN] $repair_corners

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is estimated on M5, whose resistance is far below the platform's
# clock default, and built of LVT buffers like the flops. The tree hook adds
# the layout tool's own options, the skew limit clock_max_skew among them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_options {}
run_hook tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
# The placer interleaves flops of many gated branches, so three quarters of
# the neighbours in a chain stitched by location crossed from one branch to
# another and needed hold padding. Each chain is ordered anew by the leaves
# of the tree, which costs about three times its wire and saved about 1,400
# hold buffers.
set chains [reorder_scan_chains [file rootname [setting STAGE_IN]].chains \
    [file join [setting FLOW_BUILD] 4_clock.chains] SI QN CLK]
foreach chain $chains {
    puts [format "scan chain %2d: %d flops, %.1f um, %d leaf groups" {*}$chain]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $clock_hold_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_clock_tree 4_clock
report_stage_timing 4_clock
check_constraints_and_supplies 4_clock
save_stage 4_clock
