# ============================================================================
# vt_swap.tcl : threshold-voltage swap on a routed database
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

set guard      [setting GUARD]
set task       [setting TASK swap]
set registers  [setting SWAP_REGISTERS 0]
set thresholds {400 200 120 80 50 30 20 12 6 0}
set epsilon    0.05

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The extracted wires are read ahead of the constraints, so that the port
# budgets count from the clock arrivals on real wires, as at sign-off.
set ::clock_tree_built 1
read_db [setting STAGE_IN]
read_kit_liberty ss
foreach lib [setting MACRO_LIBS_SS " "] {
    read_liberty $lib
}
read_spef [setting SPEF]
read_constraints [setting SDC]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dir [reports_dir]
set prefix [file join $dir [setting REPORT_NAME vt]]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Data-path cells only. The clock tree's buffers, inverters and gates, every
# cell with a pin on the clock network, taps, fill and decap keep their
# cells, and registers too unless SWAP_REGISTERS is set.
proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} { return $flavor }
    return ""
}

proc twin {master flavor} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" name
    return $name
}

proc on_clock_network {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

set candidates {}
set cells {}
set kept [dict create physical 0 clock 0 register 0 macro 0 rvt 0]
foreach db_inst [$block getInsts] {
    set master [[$db_inst getMaster] getName]
    if {[[$db_inst getMaster] isBlock]} { dict incr kept macro; continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict incr kept physical; continue }
    set flavor [flavor_of $master]
    if {$flavor eq ""} { error "no threshold class in $master" }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set role register
    } elseif {[on_clock_network [get_cells [$db_inst getName]]]} {
        set role clock
    } else {
        set role data
    }
    lappend cells [list $db_inst $role]
    if {$role eq "register" && !$registers} { dict incr kept register; continue }
    if {$role eq "clock"} { dict incr kept clock; continue }
    if {$flavor eq "R"} { dict incr kept rvt; continue }
    lappend candidates $db_inst
}
puts "candidates [llength $candidates], kept $kept"

# ----------------------------------------------------------------------------
# Timing helpers
# ----------------------------------------------------------------------------
proc worst_slack {db_inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$db_inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc leakage {db_inst} {
    lindex [sta::instance_power [get_cells [$db_inst getName]] [lindex [sta::scenes] 0]] 2
}

# Endpoints under the guard band, with their slack
proc endpoints_under {limit} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

# Setup slack of every endpoint, for the comparison with sign-off
proc write_endpoints {file} {
    set out [open $file w]
    foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 1e6] {
        puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $out
}

proc swap {db_inst flavor} {
    set name [twin [[$db_inst getMaster] getName] $flavor]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    $db_inst swapMaster $master
}

# Pins over their slew or load limit that were not over it at the start
proc limit_pins {} {
    global start_limits
    set found {}
    foreach pin [limit_violators] {
        if {![dict exists $start_limits $pin]} { lappend found $pin }
    }
    return $found
}

proc limit_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -digits 3
    }
    set pins [dict create]
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {$name eq "" || ![llength [get_pins -quiet $name]]} continue
        dict set pins $name 1
    }
    return [dict keys $pins]
}

# Swapped cells on a limit miss's net, its driver and its loads
proc limit_drivers {pins saving} {
    set found {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects [get_pins $pin]] {
            foreach other [get_pins -quiet -of_objects $net] {
                set inst [get_full_name [get_property $other instance]]
                if {[dict exists $saving $inst]} { lappend found $inst }
            }
        }
    }
    return $found
}

# Swapped cells that load the output nets of a cell
proc swapped_loads {inst saving} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load [get_full_name [get_property $other instance]]
                if {![dict exists $saving $load]} continue
                set db_inst [lindex [dict get $saving $load] 0]
                if {[[$db_inst getMaster] getName] ne [lindex [dict get $saving $load] 1]} { lappend found $load }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------
# Paths under the guard band may stay, but no swap may make them worse.
set start_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_slew [sta::max_slew_violation_count]
set start_cap [sta::max_capacitance_violation_count]
set base [endpoints_under $guard]
set start_limits [dict create]
foreach pin [limit_violators] { dict set start_limits $pin 1 }
write_endpoints $prefix.endpoints_before.tsv
puts [format "start: worst setup %.2f ps, %d endpoints under the guard of %.1f ps, slew %d, capacitance %d" \
    $start_wns [dict size $base] $guard $start_slew $start_cap]

# Worst slack and leakage of every cell before any swap
set out [open $prefix.cells.tsv w]
puts $out "instance\tcell\tclass\trole\tslack_ps\tleakage_w"
foreach item $cells {
    lassign $item db_inst role
    set master [[$db_inst getMaster] getName]
    puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.6g" [$db_inst getName] $master [flavor_of $master] $role \
        [worst_slack $db_inst] [leakage $db_inst]]
}
close $out

if {$task eq "measure"} {
    exit
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round swaps every cell whose worst slack is at least the guard band
# plus the round's margin. Endpoints that fall under the guard band, or
# under their starting slack where that was already below it, are then
# mended on their worst path: of the cells swapped in this round, the half
# that spends the most delay for the leakage it saves goes back. Cells that
# went back keep their class for the rest of the pass.
proc violations {} {
    global guard base epsilon
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max $guard] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $base $end] && $slack >= [dict get $base $end] - $epsilon} continue
        lappend found $path
    }
    return $found
}

# Cells of a path with the delay that each adds to it
proc path_cells {path} {
    set cells [dict create]
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            dict set cells [get_full_name [get_property $pin instance]] [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return $cells
}

# Cells among the names that are not in their first class
proc swapped_among {names} {
    global originals
    set found {}
    foreach inst $names {
        if {![dict exists $originals $inst]} continue
        set db_inst [[ord::get_db_block] findInst $inst]
        if {[[$db_inst getMaster] getName] ne [dict get $originals $inst]} { lappend found $inst }
    }
    return $found
}

proc run_pass {target from_flavors} {
    global candidates thresholds guard tried originals
    foreach margin $thresholds {
        set batch {}
        foreach db_inst $candidates {
            set name [$db_inst getName]
            if {[dict exists $tried $name,$target]} continue
            set flavor [flavor_of [[$db_inst getMaster] getName]]
            if {$flavor ni $from_flavors} continue
            if {[worst_slack $db_inst] < $guard + $margin} continue
            lappend batch $db_inst
        }
        if {![llength $batch]} continue
        set saving [dict create]
        foreach db_inst $batch {
            set before [leakage $db_inst]
            dict set saving [$db_inst getName] [list $db_inst [[$db_inst getMaster] getName] $before]
            swap $db_inst $target
            dict set tried [$db_inst getName],$target 1
        }

        # Mend the paths that the round broke
        set reverted 0
        set others_back 0
        set full 0
        for {set step 1} {1} {incr step} {
            set paths [violations]
            set limits [limit_pins]
            if {![llength $paths] && ![llength $limits]} break
            if {$step > 40} { error "round $target/$margin does not settle after 40 steps" }
            set back [dict create]
            set late_back {}
            foreach path $paths {
                set costs {}
                set loads {}
                dict for {inst delay} [path_cells $path] {
                    if {[dict exists $saving $inst]} {
                        lassign [dict get $saving $inst] db_inst master before
                        if {[[$db_inst getMaster] getName] ne $master} {
                            set saved [expr {max(1e-15, $before - [leakage $db_inst])}]
                            lappend costs [list $inst [expr {$delay / $saved}]]
                        }
                    }
                    lappend loads {*}[swapped_loads $inst $saving]
                }
                set costs [lsort -real -decreasing -index 1 $costs]
                foreach item [lrange $costs 0 [expr {([llength $costs] + 1) / 2 - 1}]] {
                    dict set back [lindex $item 0] 1
                }
                # A path that no swapped cell lies on was slowed by the pin
                # load of a swapped cell beside it
                if {![llength $costs]} {
                    foreach inst $loads { dict set back $inst 1 }
                }
                # Failing that, swapped cells on the path, then in the
                # endpoint's fan-in, go back to their first class
                if {![llength $costs] && ![llength $loads]} {
                    set swapped [swapped_among [dict keys [path_cells $path]]]
                    if {![llength $swapped]} {
                        set cone [lmap cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
                            get_full_name $cell
                        }]
                        set swapped [swapped_among $cone]
                    }
                    foreach inst $swapped { lappend late_back $inst }
                }
            }
            foreach inst [limit_drivers $limits $saving] { dict set back $inst 1 }
            if {![dict size $back] && ![llength $late_back]} {
                error "round $target/$margin: [llength $paths] endpoints and [llength $limits] limit misses with no swapped cell"
            }
            set undone 0
            foreach inst $late_back {
                set db_inst [[ord::get_db_block] findInst $inst]
                $db_inst swapMaster [[ord::get_db] findMaster [dict get $originals $inst]]
                dict set tried $inst,R 1
                dict set tried $inst,L 1
                incr undone
                incr others_back
            }
            dict for {inst flag} $back {
                lassign [dict get $saving $inst] db_inst master before
                if {[[$db_inst getMaster] getName] eq $master} continue
                $db_inst swapMaster [[ord::get_db] findMaster $master]
                incr undone
                incr reverted
            }
            puts "  step $step: [llength $paths] endpoints, [llength $limits] limit pins, $undone cells back"
            # Incremental timing can leave a stale arrival behind: time
            # everything again once before giving up
            if {!$undone && !$full} {
                sta::delays_invalid
                set full 1
                continue
            }
            if {!$undone} {
                foreach path [lrange $paths 0 2] {
                    puts "  [get_full_name [get_property $path endpoint]] [get_property $path slack]"
                }
                error "round $target/$margin: nothing left to send back"
            }
        }
        set kept [expr {[llength $batch] - $reverted}]
        puts [format "pass %s margin %3d ps: %5d tried, %5d kept, %d others back to their first class, worst setup %.2f ps" \
            $target $margin [llength $batch] $kept $others_back [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
}

set tried [dict create]
set originals [dict create]
foreach db_inst $candidates {
    dict set originals [$db_inst getName] [[$db_inst getMaster] getName]
}
run_pass R {SL L}
run_pass L {SL}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
sta::delays_invalid
set end_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set out [open $prefix.swaps.tsv w]
puts $out "instance\tfrom\tto"
set moves [dict create]
dict for {name master} $originals {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now eq $master} continue
    puts $out "$name\t$master\t$now"
    dict incr moves "[flavor_of $master]->[flavor_of $now]"
}
close $out
if {[llength [violations]]} { error "endpoints under the guard band after the swaps" }
write_endpoints $prefix.endpoints_after.tsv
set summary [format "swaps %s; worst setup %.2f -> %.2f ps; slew misses %d -> %d; capacitance misses %d -> %d" \
    $moves $start_wns $end_wns $start_slew [sta::max_slew_violation_count] \
    $start_cap [sta::max_capacitance_violation_count]]
puts $summary
set out [open $prefix.summary.rpt w]
puts $out $summary
close $out
save_stage [setting STAGE_OUT]
