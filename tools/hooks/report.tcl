# ============================================================================
# report.tcl : laypnr forecast of sign-off slack at a stage
# ============================================================================
# set_signoff_aim times the layout as sign-off will read it (crosstalk, the
# slower reading of gated clocks). The stage keeps the plain timer's figures,
# so the aim is taken off again once the forecast is written.
set_signoff_aim
report_failing_paths -file [reports_dir]/$::stage_name.forecast.json
set forecast [format "forecast %s wns %.1f tns %.1f" $::stage_name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set_signoff_aim -off

set summary [open [reports_dir]/$::stage_name.summary.rpt a]
puts $summary $forecast
close $summary
puts $forecast
