# ============================================================================
# design.tcl : design repair that reaches ports under case analysis
# ============================================================================
# -case_ports lets the repair build a buffer tree on scan_en, which case
# analysis holds at 0 in the functional mode. The stage sets the margin.
repair_design -case_ports -slew_margin $::design_slew_margin
