# ============================================================================
# clock_tree.tcl : insertion delay and skew of clk over the flat macro
# ============================================================================
source [file join [file dirname [info script]] flat_design.tcl]

set corner        [setting CORNER]
set insertion_max 595.0
set skew_max      100.0
set sram_count    20

read_flat_design $corner
read_mode [setting SDC] propagated

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every flop of the top and the tiles on clk, and the SRAMs' clock pins,
# which the timer counts among the registers.
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set srams 0
foreach pin $sinks {
    if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x128"} { incr srams }
}
if {$srams != $sram_count} {
    error "$srams SRAM clock pins among the sinks, expected $sram_count"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Insertion is the latest late arrival, derate included, and skew is that
# less the earliest early arrival, as the 5% OCV spreads the sinks.
set latest   {-1e30 ""}
set earliest {1e30 ""}
set report [open [setting REPORT] w]
puts $report [format "%-10s %-10s %s" early late "clock pin"]
foreach pin $sinks {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    puts $report [format "%-10.1f %-10.1f %s" $early $late [get_full_name $pin]]
    if {$late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    if {$early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
}
close $report

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set count [llength $sinks]

figure clock_insertion_$corner \
    [format "%.1f ps at %s of %d sinks (limit %.0f ps)" $insertion [lindex $latest 1] $count $insertion_max] \
    [expr {$insertion <= $insertion_max}]
figure clock_skew_$corner \
    [format "%.1f ps, earliest %.1f ps at %s (limit %.0f ps)" $skew [lindex $earliest 0] \
        [lindex $earliest 1] $skew_max] \
    [expr {$skew <= $skew_max}]

exit [expr {$missed > 0}]
