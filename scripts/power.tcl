# ============================================================================
# power.tcl : standard cell power of one testbench run at TT
# ============================================================================
source [file join [file dirname [info script]] flat_design.tcl]

set run [setting RUN]
set annotated_min 0.95

read_flat_design tt
read_mode [setting SDC] [setting CLOCKS]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The cell pins must take their activity from the simulation, since the
# timer's defaults would stand in silently for pins left out. The ports of
# the top and of the tile instances, about 0.6% of all pins, have none.
read_saif -scope [setting SCOPE] [setting ACTIVITY]
with_output_to_variable text {report_activity_annotation}
if {![regexp -line {^saif\s+(\d+)} $text -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    error "no annotation counts in: $text"
}
set share [expr {double($annotated) / ($annotated + $unannotated)}]
if {$share < $annotated_min} {
    error [format "only %.1f%% of the pins take the simulation's activity" [expr {100 * $share}]]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAMs are the only macros of the flat design, so their share is the
# Macro group, which is subtracted from the total.
report_power -digits 4 > [setting REPORT].rpt
with_output_to_variable text {report_power -digits 6 -format json}
foreach group {Total Macro} {
    if {![regexp "\"$group\":\\s*\{\[^\}\]*\"total\":\\s*(\[-0-9.eE+\]+)" $text -> watts]} {
        error "no $group power in the report"
    }
    set power($group) $watts
}
set cells [expr {$power(Total) - $power(Macro)}]

set file [open [setting REPORT] w]
puts $file "standard_cells_w $cells"
puts $file "sram_w $power(Macro)"
puts $file "total_w $power(Total)"
puts $file "annotated_share $share"
close $file

figure power_$run [format "%.3f mW on standard cells, %.3f mW of SRAMs subtracted, %.1f%% of pins annotated" \
    [expr {$cells * 1e3}] [expr {$power(Macro) * 1e3}] [expr {100 * $share}]] 1
