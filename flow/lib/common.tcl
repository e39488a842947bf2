# ============================================================================
# common.tcl : procs shared by every stage of the layout flow
# ============================================================================

# A value that make hands over in the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "setting $name is missing from the environment"
}

# Tool-specific additions, kept with the tools
proc run_hook {name} {
    set hook [file join [setting HOOKS_DIR] $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
        return 1
    }
    return 0
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
proc read_kit_liberty {corner} {
    foreach lib [setting LIBS_[string toupper $corner]] {
        read_liberty $lib
    }
}

proc read_kit_lef {} {
    read_lef [setting TECH_LEF]
    foreach lef [setting CELL_LEFS] {
        read_lef $lef
    }
}

proc read_constraints {sdc} {
    read_sdc $sdc
    source [setting RC_TCL]
    set_dont_use [setting DONT_USE]
}

# A saved stage, its libraries at one corner and its constraints
proc open_stage {odb {corner ss} {sdc ""}} {
    read_db $odb
    read_kit_liberty $corner
    if {$sdc eq ""} { set sdc [setting SDC] }
    read_constraints $sdc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A saved stage with several corners loaded, each with its own libraries,
# for repairs that must hold at all of them
proc open_stage_corners {odb corners {sdc ""}} {
    read_db $odb
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [setting LIBS_[string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    if {$sdc eq ""} { set sdc [setting SDC] }
    read_constraints $sdc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The database for the next stage and a DEF for the checks and sign-off
proc save_stage {name} {
    set build [setting FLOW_BUILD]
    write_db $build/$name.odb
    write_def $build/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc reports_dir {} {
    set dir [file join [setting FLOW_BUILD] reports]
    file mkdir $dir
    return $dir
}

# Setup and hold at the loaded corner, paths and a one-line summary
proc report_stage_timing {stage} {
    set dir [reports_dir]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.limits.rpt

    set wns  [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set tns  [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set area [expr {[rsz::design_area] * 1e12}]
    set util [expr {100.0 * [rsz::utilization]}]
    set summary [format "stage %s wns %.1f tns %.1f hold %.1f area %.1f utilization %.1f cells %d" \
        $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] \
        $area $util [llength [[ord::get_db_block] getInsts]]]
    set file [open $dir/$stage.summary.rpt w]
    puts $file $summary
    close $file
    puts $summary
    report_failing_groups $dir/$stage.groups.rpt

    set ::stage_name $stage
    run_hook report
}

# Skew and latency of the tree at each loaded corner
proc report_clock_tree {stage} {
    set file [file join [reports_dir] $stage.clock.rpt]
    close [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set out [open $file a]
        puts $out "corner $name"
        close $out
        report_clock_skew -scenes $name -digits 1 >> $file
        report_clock_latency -scenes $name -digits 1 >> $file
    }
}

# Failing setup endpoints grouped by the RTL names of start and end, so that
# a miss reads as a path of the RTL. Bit indexes and cell suffixes are dropped.
proc report_failing_groups {file} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            regsub {/[^/]*$} $name {} name
            regsub -all {\[[0-9]+\]} $name {} name
            regsub {\$_.*$} $name {} name
            lappend ends $name
        }
        set key [join $ends " -> "]
        if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0] }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    set out [open $file w]
    puts $out [format "%-8s %-10s %s" endpoints worst path]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
        puts $out [format "%-8d %-10.1f %s" {*}$value $key]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Checks that stop a stage
# ----------------------------------------------------------------------------
# Every endpoint timed, every supply pin on its net, each grid in one piece.
# Endpoints named in unjudged may stay open. They are listed in a report of
# their own, and every other line of the check still fails the stage.
proc check_constraints_and_supplies {stage {grid_options {}} {unjudged {}}} {
    set dir [reports_dir]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
        > $dir/$stage.check_setup.rpt
    set text [open $dir/$stage.check_setup.rpt]
    set open_lines {}
    set skipped {}
    foreach line [split [read $text] \n] {
        if {[string trim $line] in $unjudged} {
            lappend skipped [string trim $line]
        } elseif {[string trim $line] ne ""} {
            lappend open_lines $line
        }
    }
    close $text
    if {[llength $skipped]} {
        set file [open $dir/$stage.unjudged.rpt w]
        puts $file "endpoints left open and not judged: [llength $skipped]"
        foreach name $skipped { puts $file "  $name" }
        close $file
        puts "[llength $skipped] endpoints are left open and not judged, see $dir/$stage.unjudged.rpt"
        # A heading whose endpoints were all skipped no longer counts
        set open_lines [lsearch -all -inline -not -regexp $open_lines \
            "^Warning: There (are|is) [llength $skipped] unconstrained endpoints?\\.\$"]
    }
    if {[llength $open_lines]} {
        error "constraints leave endpoints or clocks open, see $dir/$stage.check_setup.rpt"
    }

    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend unconnected [$iterm getName] }
        }
    }
    set file [open $dir/$stage.supplies.rpt w]
    puts $file "unconnected supply pins: [llength $unconnected]"
    foreach name [lrange $unconnected 0 99] { puts $file "  $name" }
    close $file
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are not connected, see $dir/$stage.supplies.rpt"
    }

    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$grid_options -error_file $dir/$stage.grid_$net.rpt
    }
}
