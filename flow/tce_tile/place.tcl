# ============================================================================
# place.tcl : tce_tile placement, design repair, legalization
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

open_stage [setting STAGE_IN]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage_timing 3_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [stitch_scan_chains $scan_chains $chain_limit SI QN \
    [file join [setting FLOW_BUILD] 3_place.chains]]
foreach chain $chains {
    puts [format "scan chain %2d: %d flops, %.1f um" {*}$chain]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port buffers give the top one light pin at each port and keep the tile's
# inner loads out of its timing views.
buffer_ports -inputs -outputs

# Repair leaves a net under case analysis alone, so scan_en gets its buffer
# tree with the functional mode's constant lifted for the repair.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_stage_timing 3_place
check_constraints_and_supplies 3_place
save_stage 3_place
