# ============================================================================
# vt_timing.tcl : timing of a swapped database at one corner
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

set corner [setting CORNER]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db [setting STAGE_IN]
read_kit_liberty $corner
foreach lib [setting MACRO_LIBS_[string toupper $corner] " "] {
    read_liberty $lib
}
read_spef [setting SPEF]
read_constraints [setting SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stage [setting REPORT_NAME]
report_stage_timing $stage
report_clock_tree $stage

# Cells by threshold class, taps, fill and decap left out
set classes [dict create SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} { error "no threshold class in $master" }
    dict incr classes $flavor
}
set out [open [file join [reports_dir] $stage.classes.rpt] w]
puts $out "cells SLVT [dict get $classes SL] LVT [dict get $classes L] RVT [dict get $classes R]"
close $out
