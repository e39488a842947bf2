# ============================================================================
# clock_report.tcl : tce insertion delay and skew at one corner
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

set corner [setting CORNER]
set ::clock_tree_built 1
read_db [setting STAGE_IN]
read_kit_liberty $corner
foreach lib [setting MACRO_LIBS_[string toupper $corner]] {
    read_liberty $lib
}
read_constraints [setting SDC]
set_power_layer_rc
set_propagated_clock [all_clocks]
read_spef [setting SPEF]

# ----------------------------------------------------------------------------
# Sinks by kind
# ----------------------------------------------------------------------------
# Arrivals of the rising edge without derates, at the register clock pins,
# the SRAM clock pins and the tile clock pins. The tile's own tree comes on
# top of the last, in the timer's report below.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set kinds {}
foreach clock {clk hclk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
        set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
        switch -glob $cell {
            fakeram* { set kind "$clock SRAM clock pins" }
            tce_tile { set kind "$clock tile clock pins" }
            default  { set kind "$clock flops" }
        }
        dict lappend kinds $kind [get_property $pin arrival_max_rise]
    }
}

set report [open [file join [reports_dir] clock_$corner.rpt] w]
puts $report "corner $corner, rising edge at the sinks without derates"
puts $report [format "%-22s %6s %8s %8s %8s" sinks count min mean max]
dict for {kind arrivals} $kinds {
    set arrivals [lsort -real $arrivals]
    puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $kind [llength $arrivals] [lindex $arrivals 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew over the whole macro
# ----------------------------------------------------------------------------
# The timer adds each tile's own tree from its view to the tile's clock pin.
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 1 -clock clk }
puts $report "\nwith the tiles' internal latency\n$text"
regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest
set skew [expr {$latest - $earliest}]
puts $report [format "insertion %.1f to %.1f ps, at most %.0f; skew %.1f ps, at most %.0f" \
    $earliest $latest $insertion_limit $skew $skew_limit]
close $report

if {$latest > $insertion_limit || $skew > $skew_limit} {
    error [format "clk insertion %.1f ps or skew %.1f ps over the specification's %.0f and %.0f" \
        $latest $skew $insertion_limit $skew_limit]
}
