# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, one mode
# ============================================================================
source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting CORNER]
set mode   [setting MODE]

read_flat_design $corner
read_mode [setting SDC] [setting CLOCKS]

# Each input of a gate is timed alone, as sign-off's timer does. The hook is
# required because the layout tool's default marks some gates inside the
# tile copies as having inputs that switch together.
if {![run_hook checks/flat]} {
    error "hook checks/flat is missing from [setting HOOKS_DIR]"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set report [setting REPORT]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report.hold.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    figure flat_${check}_${mode}_$corner \
        [format "WNS %s ps, TNS %s ps, %d failing endpoints" [ps $wns] [ps $tns] $failing] \
        [expr {$failing == 0 && $wns >= 0}]
}

exit [expr {$missed > 0}]
