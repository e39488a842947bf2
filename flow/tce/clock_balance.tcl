# ============================================================================
# clock_balance.tcl : clock leaves evened out against the skew measure
# ============================================================================
# The routed tree is balanced against the skew measure of the specification:
# the latest late arrival less the earliest early arrival over every sink,
# with the derates. Sinks are grouped by the cell that drives their clock
# pin. Round by round, each group's driver takes the size and threshold
# flavor, two size steps from its own at most, that sets the group best
# within the window below the latest late arrival. A flavor swap keeps the
# footprint and pins and needs no new routes; a new size is legalized and
# its nets routed again.

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# {driver {early late sinks}} over the registers of a clock. offsets holds,
# by master name, what a hardened block adds inside to its pin's early and
# late arrival.
proc clock_groups {clock offsets} {
    set groups {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set master [get_property [get_property $pin instance] ref_name]
        if {[dict exists $offsets $master]} {
            lassign [dict get $offsets $master] early_offset late_offset
            set early [expr {$early + $early_offset}]
            set late  [expr {$late + $late_offset}]
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock pin [get_full_name $pin] has no single driver"
        }
        set key [get_full_name [get_property $driver instance]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] group_early group_late count pins
            dict set groups $key [list [expr {min($group_early, $early)}] [expr {max($group_late, $late)}] \
                [incr count] [lappend pins $pin]]
        } else {
            dict set groups $key [list $early $late 1 [list $pin]]
        }
    }
    return $groups
}

# Earliest early and latest late arrival over a group's pins
proc group_window {pins offsets} {
    set early 1e30
    set late -1e30
    foreach pin $pins {
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        set master [get_property [get_property $pin instance] ref_name]
        if {[dict exists $offsets $master]} {
            lassign [dict get $offsets $master] early_offset late_offset
            set pin_early [expr {$pin_early + $early_offset}]
            set pin_late  [expr {$pin_late + $late_offset}]
        }
        set early [expr {min($early, $pin_early)}]
        set late  [expr {max($late, $pin_late)}]
    }
    list $early $late
}

proc clock_window {groups} {
    set early 1e30
    set late -1e30
    dict for {driver group} $groups {
        set early [expr {min($early, [lindex $group 0])}]
        set late  [expr {max($late, [lindex $group 1])}]
    }
    list $early $late
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# The clock input of a driver: a buffer's or inverter's A, a clock gate's CLK
proc clock_input {driver} {
    foreach name {A CLK} {
        set pin [get_pins -quiet $driver/$name]
        if {[llength $pin]} { return $pin }
    }
    error "no clock input on $driver"
}

# ----------------------------------------------------------------------------
# Driver choices
# ----------------------------------------------------------------------------
set ::buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Masters a driver may take: its own size and up to two sizes smaller and
# larger, each in the three threshold flavors. A clock gate keeps its size.
proc driver_choices {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base flavor]} { return {} }
    set bases [list $base]
    set index [lsearch -exact $::buffer_sizes $base]
    if {$index >= 0} {
        set bases [lrange $::buffer_sizes [expr {max(0, $index - 2)}] [expr {$index + 2}]]
    }
    set choices {}
    foreach choice $bases {
        foreach other {SL L R} {
            set master [[ord::get_db] findMaster ${choice}_ASAP7_75t_$other]
            if {$master ne "NULL"} { lappend choices $master }
        }
    }
    return $choices
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each group is scored by its distance from the nearer end of the window
# that the earliest early and latest late arrival of all sinks span, and
# its driver takes the best-scoring master. A choice that would push a
# group past either end scores below its present one, so a round never
# widens the window, and the groups at its ends move inwards. cells lists
# each delay cell with its delay at SS into a clock buffer's input. A group
# first takes the largest cell ahead of its driver that moves it at most
# half again the shift that would centre it and keeps its late arrival
# spare short of the latest. Returns the drivers that changed footprint and
# the count of changes.
proc balance_clock {clock offsets rounds cells spare} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized {}
    set changes 0
    set groups [clock_groups $clock $offsets]
    lassign [clock_window $groups] early late
    puts [format "balance start: %d groups, early %.1f ps, late %.1f ps, skew %.1f ps" \
        [dict size $groups] $early $late [expr {$late - $early}]]

    set inserted 0
    dict for {driver group} $groups {
        lassign $group group_early group_late
        set shift [expr {(($late - $group_late) - ($group_early - $early)) / 2}]
        set room  [expr {($late - $group_late - $spare) / 1.05}]
        set choice ""
        foreach {cell delay} $cells {
            if {$delay <= 1.5 * $shift && $delay <= $room} { set choice $cell }
        }
        if {$choice eq ""} continue
        set box [[$block findInst $driver] getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        insert_buffer -buffer_cell $choice -load_pins [clock_input $driver] -location $location \
            -buffer_name clock_delay -net_name clock_delay_net
        incr inserted
    }
    if {$inserted} {
        set groups [clock_groups $clock $offsets]
        lassign [clock_window $groups] early late
        puts [format "balance: %d delay cells, early %.1f ps, late %.1f ps, skew %.1f ps" \
            $inserted $early $late [expr {$late - $early}]]
    }

    for {set round 1} {$round <= $rounds} {incr round} {
        set round_changes 0
        dict for {driver group} $groups {
            set inst [$block findInst $driver]
            set pins [lindex $group 3]
            set original [$inst getMaster]
            set best $original
            lassign [group_window $pins $offsets] group_early group_late
            set best_score [expr {min($group_early - $early, $late - $group_late)}]
            foreach master [driver_choices $inst] {
                if {$master eq $original} continue
                $inst swapMaster $master
                lassign [group_window $pins $offsets] group_early group_late
                set score [expr {min($group_early - $early, $late - $group_late)}]
                if {$score > $best_score + 0.2} {
                    set best $master
                    set best_score $score
                }
            }
            if {[$inst getMaster] ne $best} { $inst swapMaster $best }
            if {$best ne $original} {
                incr round_changes
                if {[$best getWidth] != [$original getWidth]} { dict set resized $driver 1 }
            }
        }
        incr changes $round_changes
        set groups [clock_groups $clock $offsets]
        lassign [clock_window $groups] early late
        puts [format "balance round %d: %d drivers changed, early %.1f ps, late %.1f ps, skew %.1f ps" \
            $round $round_changes $early $late [expr {$late - $early}]]
        if {!$round_changes} break
    }
    list [dict keys $resized] [expr {$changes + $inserted}]
}

# ----------------------------------------------------------------------------
# Legalization of the resized cells alone
# ----------------------------------------------------------------------------
proc place_cells {names} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && $name ni $names && ![string match clock_delay* $name]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc report_clock_balance {file clock offsets} {
    set groups [clock_groups $clock $offsets]
    lassign [clock_window $groups] early late
    set report [open $file w]
    puts $report [format "skew %.1f ps, earliest early %.1f ps, latest late %.1f ps, %d groups" \
        [expr {$late - $early}] $early $late [dict size $groups]]
    puts $report [format "%-10s %-10s %-7s %s" early late sinks driver]
    foreach driver [lsort [dict keys $groups]] {
        lassign [dict get $groups $driver] group_early group_late count
        puts $report [format "%-10.1f %-10.1f %-7d %s" $group_early $group_late $count $driver]
    }
    close $report
    return [expr {$late - $early}]
}
