# ============================================================================
# views.tcl : tce_tile abstract, timing views and parasitics for the top
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set view [setting VIEW]
set views [file join [setting FLOW_BUILD] views]
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_db [setting STAGE_IN]
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view and parasitics at one corner
# ----------------------------------------------------------------------------
# The view's constraints leave out set_driving_cell, which would otherwise
# add the driver's delay to every arc that starts at a port.
set text [open [setting SDC]]
set lines [lsearch -all -inline -not -regexp [split [read $text] \n] {^\s*set_driving_cell}]
close $text
set view_sdc [file join $views ${block_name}_$view.sdc]
set text [open $view_sdc w]
puts $text [join $lines \n]
close $text

set ::clock_tree_built 1
open_stage [setting STAGE_IN] $view $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $views/${block_name}_$view.spef
read_spef $views/${block_name}_$view.spef
write_timing_model -library_name ${block_name}_$view -cell_name $block_name \
    $views/${block_name}_$view.lib
