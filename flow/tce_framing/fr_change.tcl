# ============================================================================
# fr_change.tcl : a gate change wired onto spares of the routed top
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open [file join [reports_dir] change.rpt] w]

proc note {text} {
    puts $text
    puts $::log $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

proc spare_kind {inst} {
    regexp {^spare_g[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind
    return $kind
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "fr_change: net $name is not in the database" }
    return $net
}

# New nets carry the change's prefix
set prefix [setting NEW_NET_PREFIX fr_]

# ============================================================================
# Spares and flops of the released top
# ============================================================================
# A spare is free while an input of it is on a tie net.
proc tied {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [string match spare_* [$net getName]]} { return 1 }
    }
    return 0
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] && [tied $inst]} {
        dict lappend spares $kind $inst
    }
}

# The clock port that a flop's clock pin reaches through buffers alone
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set root [clock_root $inst]
    if {$root in {clk hclk}} { dict lappend flops $root $inst }
}
note "released flops on an ungated leaf: [llength [dict get $flops clk]] clk, [llength [dict get $flops hclk]] hclk"

proc nearest_flop {x y domain} {
    set best ""
    set distance 0
    foreach inst [dict get $::flops $domain] {
        lassign [centre $inst] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $d < $distance} { set best $inst; set distance $d }
    }
    return $best
}

# ============================================================================
# Gates of the change
# ============================================================================
# Each line names a gate, its spare kinds and its pins, and may hold it to
# a group. A net that carries the prefix is new; any other is a released
# net. A flop's clock is the leaf of the nearest released flop of its
# clock (@clk, @hclk) or a named net, its scan enable that of the nearest
# released flop of its clock (@se:clk, @se:hclk), and its scan input comes
# from the chain that it joins below. An input named @tie stays on the
# spare's tie net.
set gates {}
set text [open [setting GATES]]
foreach line [split [read $text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    set pins {}
    foreach pair [split [lindex $fields 2] " "] {
        lassign [split $pair =] pin net
        dict set pins $pin $net
    }
    lappend gates [list [lindex $fields 0] [lindex $fields 1] $pins [lindex $fields 3]]
}
close $text

# ============================================================================
# Choice of spares
# ============================================================================
# The spares are chosen for the least wire over all the change's nets: to
# the nearest pin of a released net, the half perimeter of a new net's
# pins, and from a flop to the nearest released flop of its clock, where
# its leaf lies. A gate may be held to a group. A first choice gate by gate
# is improved by moving single gates and swapping pairs until no move
# shortens the wire.
set moves_list {}
if {[setting MOVES none] ne "none"} {
    set text [open [setting MOVES]]
    foreach line [split [read $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend moves_list [split $line \t]
    }
    close $text
}

set gate_names [lmap gate $gates { lindex $gate 0 }]
set gate_kinds {}
set gate_pins {}
set gate_groups {}
foreach gate $gates {
    lassign $gate name kind pins group
    dict set gate_kinds $name $kind
    dict set gate_pins $name $pins
    dict set gate_groups $name $group
}

# Pins of each new net outside the change's gates
set fixed_points {}
foreach move $moves_list {
    lassign $move load net
    lassign [split $load /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "fr_change: instance $inst_name is not in the database" }
    dict lappend fixed_points $net [centre $inst]
}

proc released_points {name} {
    set net [find_net $name]
    set points {}
    foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Distance from a spare to a released net or to a clock's flops, kept once
# worked out
set near_cache {}
proc near {inst key} {
    if {[dict exists $::near_cache $inst $key]} { return [dict get $::near_cache $inst $key] }
    lassign [centre $inst] x y
    if {$key in {@clk @hclk}} {
        set points [lmap flop [dict get $::flops [string range $key 1 end]] { centre $flop }]
    } else {
        if {![dict exists $::point_cache $key]} { dict set ::point_cache $key [released_points $key] }
        set points [dict get $::point_cache $key]
    }
    set best -1
    foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $d < $best} { set best $d }
    }
    if {$best < 0} { error "fr_change: $key has no pins to reach" }
    dict set ::near_cache $inst $key $best
    return $best
}
set point_cache {}

# Nets of the change, and the gates on each new net
set new_net_gates {}
foreach name $gate_names {
    foreach {pin net} [dict get $gate_pins $name] {
        if {[string match ${::prefix}* $net]} {
            if {![dict exists $new_net_gates $net] || $name ni [dict get $new_net_gates $net]} {
                dict lappend new_net_gates $net $name
            }
        }
    }
}

proc new_net_cost {net assignment} {
    set xs {}
    set ys {}
    foreach gate [dict get $::new_net_gates $net] {
        lassign [centre [dict get $assignment $gate]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[dict exists $::fixed_points $net]} {
        foreach point [dict get $::fixed_points $net] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Wire of one gate's released connections, and of the new nets it is on
proc gate_cost {gate assignment} {
    set inst [dict get $assignment $gate]
    set cost 0
    set seen {}
    foreach {pin net} [dict get $::gate_pins $gate] {
        if {$net in {@tie @chain @se:clk @se:hclk} || $net in $seen} continue
        lappend seen $net
        if {[string match ${::prefix}* $net]} {
            incr cost [new_net_cost $net $assignment]
        } else {
            incr cost [near $inst $net]
        }
    }
    return $cost
}

proc total_cost {assignment} {
    set cost 0
    foreach name $::gate_names {
        foreach {pin net} [dict get $::gate_pins $name] {
            if {$net in {@tie @chain @se:clk @se:hclk} || [string match ${::prefix}* $net]} continue
            incr cost [near [dict get $assignment $name] $net]
        }
    }
    foreach net [dict keys $::new_net_gates] { incr cost [new_net_cost $net $assignment] }
    return $cost
}

# A gate's spares: those of its kinds, in its group where it names one
proc candidates {gate} {
    set group [dict get $::gate_groups $gate]
    set list {}
    foreach option [dict get $::gate_kinds $gate] {
        if {![dict exists $::spares $option]} continue
        foreach inst [dict get $::spares $option] {
            if {$group eq "" || [string match ${group}_* [$inst getName]]} { lappend list $inst }
        }
    }
    return $list
}

# First choice: each gate in turn at its cheapest free spare, those with
# the fewest spares to choose from first, new nets counted over the gates
# already placed
set assignment {}
set order [lsort -integer -index 1 [lmap name $gate_names { list $name [llength [candidates $name]] }]]
foreach name [lmap entry $order { lindex $entry 0 }] {
    set best ""
    set cost 0
    foreach inst [candidates $name] {
        if {$inst in [dict values $assignment]} continue
        set trial [dict replace $assignment $name $inst]
        set sum 0
        foreach {pin net} [dict get $gate_pins $name] {
            if {$net in {@tie @chain @se:clk @se:hclk}} continue
            if {[string match ${::prefix}* $net]} {
                set placed_gates [lmap gate [dict get $new_net_gates $net] { if {[dict exists $trial $gate]} { set gate } else continue }]
                if {[llength $placed_gates] > 1 || [dict exists $fixed_points $net]} {
                    set saved $new_net_gates
                    dict set new_net_gates $net $placed_gates
                    incr sum [new_net_cost $net $trial]
                    set new_net_gates $saved
                }
            } else {
                incr sum [near $inst $net]
            }
        }
        if {$best eq "" || $sum < $cost} { set best $inst; set cost $sum }
    }
    if {$best eq ""} { error "fr_change: no spare of [dict get $gate_kinds $name] [dict get $gate_groups $name] is left for $name" }
    dict set assignment $name $best
}
note "spare choice: first [format %.1f [expr {[total_cost $assignment] / double($dbu)}]] um of wire"

# Improvement by single moves and pair swaps
for {set pass 1} {$pass <= 20} {incr pass} {
    set improved 0
    foreach name $gate_names {
        set current [total_cost $assignment]
        foreach inst [candidates $name] {
            if {$inst in [dict values $assignment]} continue
            set trial [dict replace $assignment $name $inst]
            set cost [total_cost $trial]
            if {$cost < $current} { set assignment $trial; set current $cost; set improved 1 }
        }
    }
    foreach first $gate_names {
        foreach second $gate_names {
            if {[string compare $first $second] >= 0} continue
            set a [dict get $assignment $first]
            set b [dict get $assignment $second]
            if {$b ni [candidates $first] || $a ni [candidates $second]} continue
            set trial [dict replace $assignment $first $b $second $a]
            if {[total_cost $trial] < [total_cost $assignment]} { set assignment $trial; set improved 1 }
        }
    }
    if {!$improved} break
}
note "spare choice: [format %.1f [expr {[total_cost $assignment] / double($dbu)}]] um of wire after $pass passes"

set placed {}
foreach name $gate_names { lappend placed $name [dict get $assignment $name] }
set used [dict values $assignment]

set plan [open [file join [setting FLOW_BUILD] plan.tsv] w]
puts $plan "gate\tkind\tspare\tgroup\tx_um\ty_um\tnet\tpin\tdistance_um"
foreach name $gate_names {
    set inst [dict get $assignment $name]
    lassign [centre $inst] sx sy
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    foreach {pin net} [dict get $gate_pins $name] {
        if {$net in {@tie @chain @se:clk @se:hclk}} continue
        if {[string match ${::prefix}* $net]} {
            set d [new_net_cost $net $assignment]
        } else {
            set d [near $inst $net]
        }
        puts $plan [join [list $name [spare_kind $inst] [$inst getName] $group [um $sx] [um $sy] $net $pin [um $d]] \t]
    }
}
close $plan

# ============================================================================
# Rewiring
# ============================================================================
# Each used spare leaves its tie net. The net stays on the tie cell's output
# with its wiring removed, or is routed again where an input named @tie
# stays on it.
set touched {}
set cleared {}
foreach {name inst} $placed {
    set pins [lindex [lsearch -inline -index 0 $gates $name] 2]
    set tie ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![string match spare_* [$net getName]]} continue
        set tie $net
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne "@tie"} { $iterm disconnect }
    }
    if {$tie eq ""} { error "fr_change: [$inst getName] is not on a tie net" }
    set tie_name [$tie getName]
    set loads [lmap it [$tie getITerms] { if {[$it isInputSignal]} { set it } else continue }]
    if {[llength $loads]} {
        lappend touched $tie_name
        note "$name: [$inst getName] keeps [llength $loads] inputs on $tie_name"
    } else {
        set wire [$tie getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend cleared $tie_name
        note "$name: [$inst getName] taken off $tie_name, whose wiring is removed"
    }
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match ${::prefix}* $name]} { error "fr_change: net $name is not in the database" }
        set net [odb::dbNet_create $::block $name]
    }
    if {$name ni $::touched} { lappend ::touched $name }
    return $net
}

set new_flops {}
foreach {name inst} $placed {
    set gate [lsearch -inline -index 0 $gates $name]
    lassign $gate name kind pins
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" && [spare_kind $inst] eq "inv" && $pin eq "B"} continue
        if {$iterm eq "NULL"} { error "fr_change: [$inst getName] has no pin $pin" }
        switch -glob -- $net {
            @clk - @hclk {
                lassign [centre $inst] x y
                set neighbour [nearest_flop $x $y [string range $net 1 end]]
                set leaf [[$neighbour findITerm CLK] getNet]
                $iterm connect $leaf
                if {[$leaf getName] ni $touched} { lappend touched [$leaf getName] }
                note [format "%s: clock %s of %s, %s um away" $name [$leaf getName] [$neighbour getName] \
                    [um [expr {abs([lindex [centre $neighbour] 0] - $x) + abs([lindex [centre $neighbour] 1] - $y)}]]]
            }
            @se:clk - @se:hclk {
                set domain [string range $net 4 end]
                lassign [centre $inst] x y
                set neighbour [nearest_flop $x $y $domain]
                set enable [[$neighbour findITerm SE] getNet]
                $iterm connect $enable
                if {[$enable getName] ni $touched} { lappend touched [$enable getName] }
                lappend new_flops [list $name $inst $domain]
                note "$name: scan enable [$enable getName] of [$neighbour getName]"
            }
            @tie - @chain {}
            default { $iterm connect [net_of $net] }
        }
    }
}

# A released load moved onto a new net, where the change cuts a net
if {[setting MOVES none] ne "none"} {
    set text [open [setting MOVES]]
    foreach line [split [read $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] load net
        lassign [split $load /] inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "fr_change: instance $inst_name is not in the database" }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {[$old getName] ni $touched} { lappend touched [$old getName] }
        $iterm disconnect
        $iterm connect [net_of $net]
        note "$load moved from [$old getName] to $net"
    }
    close $text
}

# ============================================================================
# Scan chains
# ============================================================================
# Each new flop joins the chain of its clock between two neighbouring flops,
# at the link that adds the least wire. The synchronizer's two stages go in
# together, first stage ahead, no link after a first stage is cut, and only
# links whose net feeds the next scan input alone are taken.
set chains {}
set text [open [setting CHAINS_IN]]
foreach line [split [read $text] \n] {
    if {[string match "chain *" $line]} {
        lappend chains [list [lindex $line 1] [lindex $line 3] [lindex $line 5] {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
    }
}
close $text

set first_stage {stage\\?\[0\\?\]}
set no_cut {}
if {[dict exists $placed fr_sync1]} { lappend no_cut [dict get $placed fr_sync1] }
set units {}
foreach entry $new_flops {
    lassign $entry name inst domain
    if {$name eq "fr_sync2"} continue
    if {$name eq "fr_sync1"} {
        lappend units [list $domain [list $inst [dict get $placed fr_sync2]]]
    } else {
        lappend units [list $domain [list $inst]]
    }
}

# A link whose net also feeds logic is left alone, so that no functional
# path takes the new flop's wire
proc scan_only {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads == 1}
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach unit $units {
    lassign $unit domain insts
    set head [lindex $insts 0]
    set tail [lindex $insts end]
    set best ""
    set cost 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] chain clock count names
        if {$clock ne $domain} continue
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set before_name [string map {\\ {}} [lindex $names $position]]
            if {[regexp $first_stage $before_name]} continue
            set before [$block findInst $before_name]
            if {$before in $no_cut} continue
            set after [$block findInst [string map {\\ {}} [lindex $names $position+1]]]
            if {$before eq "NULL" || $after eq "NULL"} continue
            if {![scan_only [[$after findITerm SI] getNet]]} continue
            set added [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
            if {$best eq "" || $added < $cost} { set best [list $index $position $before $after]; set cost $added }
        }
    }
    if {$best eq ""} { error "fr_change: no chain of $domain to join" }
    lassign $best index position before after
    # The link is taken at the scan input that it feeds, behind any buffer
    set link [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$head findITerm SI] connect $link
    set previous $head
    foreach inst [lrange $insts 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        set previous $inst
    }
    [$after findITerm SI] connect [[$tail findITerm QN] getNet]
    if {[$link getName] ni $touched} { lappend touched [$link getName] }
    set old [lindex $chains $index]
    set names [linsert [lindex $old 3] [expr {$position + 1}] {*}[lmap inst $insts { $inst getName }]]
    lset chains $index [list [lindex $old 0] [lindex $old 1] [expr {[lindex $old 2] + [llength $insts]}] $names]
    note [format "scan: %s joins chain %d between %s and %s, %s um of added wire" \
        [join [lmap inst $insts { $inst getName }] ", "] [lindex $old 0] [$before getName] [$after getName] [um $cost]]
}

set chain_file [open [file join [setting FLOW_BUILD] 6_final.chains] w]
set longest 0
foreach entry $chains {
    lassign $entry chain domain count names
    puts $chain_file "chain $chain clock $domain flops $count"
    foreach name $names { puts $chain_file "  $name" }
    set longest [expr {max($longest, $count)}]
}
close $chain_file
note "scan: the longest chain holds $longest flops"
if {$longest > [setting CHAIN_LIMIT]} { error "fr_change: a chain holds $longest flops, over [setting CHAIN_LIMIT]" }

# ============================================================================
# Touched nets
# ============================================================================
# A net that the change leaves without pins is removed. Every other net
# whose pins changed loses its wiring, to be routed again in a session that
# holds all other nets.
foreach name $touched {
    set net [find_net $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        set touched [lsearch -all -inline -not -exact $touched $name]
        note "$name has no pins left and is removed"
    }
}

set touched_file [open [file join [setting FLOW_BUILD] touched_nets.txt] w]
foreach name [lsort $touched] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $touched_file $name
}
close $touched_file
note "touched nets: [llength $touched]"
note "tie nets cleared: [llength $cleared]"
note "spares used: [expr {[llength $placed] / 2}]"

save_stage [setting STAGE_OUT]
close $log
