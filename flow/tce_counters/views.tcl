# ============================================================================
# views.tcl : timing views of the patched top (release 1.1)
# ============================================================================
# The views of release 1.0, written by flow/tce/views.tcl, after the hook
# eco/views, which sets how the timer takes the inputs of a gate that carry
# one net (Section 17 of the specification). Without the hook the views would
# differ from the layout's timing, so a missing hook stops the stage.
source [file join [file dirname [info script]] .. lib common.tcl]
if {![run_hook eco/views]} {
    error "hook eco/views is missing from [setting HOOKS_DIR]"
}
source [file join [file dirname [info script]] .. tce views.tcl]
