# ============================================================================
# port_timing.tcl : port slacks and clock insertion of netlist or view
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set top    [setting TOP]
set corner [setting CORNER]
set sdc    [setting SDC]
set view   [setting VIEW " "]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A view is timed as the one instance of a wrapper with the same ports,
# written here from the ports that the timer reads in the Liberty.
if {[string trim $view] eq ""} {
    read_level $top $corner [setting NETLIST] [setting SPEF] [setting MACRO_LIBS " "]
} else {
    read_liberty $view
    set cell [lindex [get_lib_cells */$top] 0]
    if {$cell eq ""} { error "$view holds no cell $top" }
    set ports {}
    set declarations {}
    set connections {}
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
        set port [$members next]
        if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
        set name [get_name $port]
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} { error "$top/$name is $direction" }
        set range ""
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            set indexes {}
            while {[$bits has_next]} {
                regexp {\[([0-9]+)\]$} [get_name [$bits next]] -> index
                lappend indexes $index
            }
            $bits finish
            set range "\[[lindex $indexes 0]:[lindex $indexes end]\] "
        }
        lappend ports $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $members finish

    set wrapper [file rootname [setting OUT]].v
    set file [open $wrapper w]
    puts $file "module ${top}_view ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_view (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file

    read_kit_liberty $corner
    foreach lib [setting MACRO_LIBS " "] {
        read_liberty $lib
    }
    read_verilog $wrapper
    if {![link_design ${top}_view]} { error "the wrapper of $top does not link" }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project's SDC finds its reference registers behind the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# A port held constant, an input that drives nothing and an output that
# nothing drives are not timed, whatever slack the timer gives them.
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} { return - }
    format %.2f $value
}

proc timed {pin direction} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return 0 }
    set edges 0
    foreach vertex [$pin vertices] {
        set iterator [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        while {[$iterator has_next]} {
            $iterator next
            incr edges
        }
        $iterator finish
    }
    expr {$edges > 0}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set file [open [setting OUT] w]
puts $file [format "%-10s %-24s %-10s %-10s" kind name setup hold]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set pin [[sta::top_instance] find_pin $name]
    if {[timed $pin $direction]} {
        puts $file [format "%-10s %-24s %-10s %-10s" $direction $name [slack $pin max] [slack $pin min]]
    } else {
        puts $file [format "%-10s %-24s %-10s %-10s" $direction $name - -]
    }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Latest and earliest arrival of a rising edge at the registers, macros with
# their own tree included, in the setup and hold columns. They are written
# first as signed off and then without derates, as a view's clock tree
# paths are.
proc insertion {kind} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable report [list report_clock_latency -clock $clock \
            -include_internal_latency -digits 2]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> early late]} {
            error "no latency of clock $name in\n$report"
        }
        puts $::file [format "%-10s %-24s %-10s %-10s" $kind $name $late $early]
    }
}

insertion derated
unset_timing_derate
insertion nominal
close $file
puts "wrote [setting OUT]"
