# ============================================================================
# final.tcl : tce_tile final database and timing on extracted wires
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# The database and DEF are written before extraction, which drops the
# router's patches.
set ::clock_tree_built 1
open_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]
save_stage 6_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set spef [file join [setting FLOW_BUILD] 6_final.spef]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $spef
read_spef $spef
report_clock_tree 6_final
report_stage_timing 6_final
