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
# here.
buffer_ports -inputs -outputs
repair_design -case_ports
estimate_parasitics -placement
report_stage_timing 3_2_repair

# Repair buffers only for slew and load, which leaves the runs of the
# spine with chains of small buffers. Timing repair gives them repeaters
# sized for their delay. The tools' own settings for it come from the hook.
run_hook repair
repair_timing -setup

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
