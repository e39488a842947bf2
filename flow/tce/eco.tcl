# ============================================================================
# eco.tcl : tce clock balance and last repairs on the routed top
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set part [setting ECO_PART]
set ::clock_tree_built 1
lassign [split $signal_layers -] bottom_layer top_layer_routed

# Extracted routes for the timer, through a SPEF of the stage's own
proc extract_routes {name} {
    set spef [file join [setting FLOW_BUILD] $name.spef]
    extract_parasitics -ext_model_file [setting RCX_RULES]
    write_spef $spef
    read_spef $spef
}

proc route_changes {} {
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer_routed \
        -output_drc [file join [reports_dir] 5_3_balance.drc.rpt] -verbose 1
}

if {$part eq "clock"} {
    # ------------------------------------------------------------------------
    # Clock balance at SS
    # ------------------------------------------------------------------------
    # Arrivals are read with the slow corner alone loaded. Each tile adds the
    # earliest early and latest late arrival of its own flops, from its
    # routed layout, to the arrival at its clock pin.
    set balance_passes 2
    set balance_rounds 4
    set balance_spare  4.0
    set balance_cells {
        BUFx3_ASAP7_75t_L   22.0
        BUFx2_ASAP7_75t_L   26.0
        HB1xp67_ASAP7_75t_L 37.0
        HB2xp67_ASAP7_75t_L 48.0
        HB3xp67_ASAP7_75t_L 61.0
    }

    open_top_stage_corners [setting STAGE_IN] ss
    set_propagated_clock [all_clocks]
    unset_dont_use [dict keys $balance_cells]
    source [setting TILE_CLOCK]
    set offsets [dict create $tile_master [list $tile_clock(early) $tile_clock(late)]]

    remove_fillers
    extract_routes 5_3_balance
    set before [report_clock_balance [file join [reports_dir] 5_3_balance.before.rpt] clk $offsets]

    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        global_route -start_incremental
        lassign [balance_clock clk $offsets $balance_rounds $balance_cells $balance_spare] resized changes
        place_cells $resized
        route_changes
        extract_routes 5_3_balance
        set after [report_clock_balance [file join [reports_dir] 5_3_balance.rpt] clk $offsets]
        puts [format "balance pass %d: %d drivers changed, %d resized, skew %.1f ps routed (%.1f ps before)" \
            $pass $changes [llength $resized] $after $before]
        if {!$changes} break
    }
    global_connect
    save_stage 5_3_balance
    exit
}

# ----------------------------------------------------------------------------
# Timing on extracted routes at both corners
# ----------------------------------------------------------------------------
open_top_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells

# The scan enable is a constant in both modes, so the timer gives its tree
# no transition and no repair reaches it, while sign-off holds its slew to
# the library's limit. With the constant lifted, design repair buffers and
# sizes that tree like any net, and the new cells are routed.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
extract_routes 5_4_eco
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer_routed \
    -output_drc [file join [reports_dir] 5_4_eco.drc.rpt] -verbose 1

# Hold is repaired here to twice the route stage's margin. With the clock
# balanced, sign-off read the SRAM address paths 0.35 ps over their 50 ps
# hold where the layout tool read 3 ps.
set routed_hold_margin [expr {2 * $routed_hold_margin}]
run_hook routed_hold

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file [file join [reports_dir] 5_4_eco.antenna.rpt]]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
# The free rows take decap cells where they fit, and plain fillers in the
# gaps left. The placer fills each gap in the threshold flavor of its
# neighbours, so the decaps come in all three. Signals route from M2 up,
# so the decaps' M1 meets only the rails and their neighbours' pins.
set decap_cells {}
foreach flavor {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
    }
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
save_stage 5_4_eco
