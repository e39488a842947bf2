# ============================================================================
# repaired.tcl : laypnr plain timing after a repair
# ============================================================================
# The stage's reports keep the plain timer's figures.
set_signoff_aim -off
