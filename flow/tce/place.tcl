# ============================================================================
# place.tcl : tce placement, design repair, legalization
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

open_top_stage [setting STAGE_IN]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The top's logic fills a small share of the free rows, so the density
# only sets how tightly each unit gathers at its macro pins.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage_timing 3_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] chains.tcl]

# The regions have held the units at the ends of the spine. Port buffers,
# repair buffers and legalization are free of them from here on.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port buffers give the chip one light pin at each port. scan_en is held by
# case analysis in the functional mode, so its buffer tree is asked for
# here. The runs along the spine are put on the upper layers first, so that
# their repeaters are spaced for those layers.
buffer_ports -inputs -outputs
run_hook layers
set ::design_slew_margin 0
if {![run_hook design]} {
    repair_design
}
estimate_parasitics -placement
report_stage_timing 3_2_repair

# Design repair buffers only for slew and load. Timing repair then sizes
# the repeaters for their delay, aimed at the sign-off reading of the wires.
run_hook repair
repair_timing -setup
run_hook repaired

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
check_constraints_and_supplies 3_place {} [untimed_ports]
save_stage 3_place
