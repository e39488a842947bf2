# ============================================================================
# scan.tcl : scan flop replacement on the database
# ============================================================================

# Cell area of the design in um2, with each flop counted as its scan twin
proc area_with_twins {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $twins [$master getName]]} {
            set master [$db findMaster [dict get $twins [$master getName]]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Replaces every flop named in twins by its scan twin under the same
# instance name. Pins of like names keep their nets. The twin's enable pin
# joins the enable port's net, and its scan input is looped to the flop's
# own output until the chains are stitched, so that no input floats.
proc swap_scan_flops {twins enable_port enable_pin input_pin output_pin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0

    foreach inst [$block getInsts] {
        set old [$inst getMaster]
        if {![dict exists $twins [$old getName]]} continue
        set master [$db findMaster [dict get $twins [$old getName]]]
        if {$master eq "NULL"} {
            error "scan twin [dict get $twins [$old getName]] of [$old getName] is not in the libraries"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm $enable_pin] connect $enable
        [$twin findITerm $input_pin] connect [dict get $nets $output_pin]
        incr count
    }
    return $count
}

# Registers of the design that are not scan flops
proc plain_registers {twins} {
    set scan [dict values $twins]
    set names {}
    foreach cell [all_registers -cells] {
        if {[get_property [get_property $cell liberty_cell] name] ni $scan} {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Centre of an instance or a block pin in um
proc scan_centre {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Removes a net that nothing reads, with the cells that drove only it and,
# in turn, their input nets that are left unread
proc remove_unread_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_unread_net $input }
}

# Stitches every register with a scan input pin, of whatever size, into
# chains by location, chain i from the port scan_in[i] to scan_out[i]. The
# flops are cut by x into one strip a chain, taken west to east as the
# chains' pin pairs are. A chain runs down the half of its strip on its input
# pin's side and back up the other half. The RTL's tie-off behind each scan
# output is removed. The chains are written to chains_file, each flop by its
# instance name, scan input first.
proc stitch_scan_chains {count limit input_pin output_pin chains_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master findMTerm $input_pin] eq "NULL"} continue
        lappend flops [list $inst {*}[scan_centre $inst]]
    }
    set total [llength $flops]
    if {$total > $count * $limit} {
        error "$total scan flops do not fit in $count chains of $limit"
    }

    set pairs {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "chain $chain has no scan_in or scan_out port" }
        lassign [scan_centre $input] input_x input_y
        lassign [scan_centre $output] output_x output_y
        lappend pairs [list $chain $input $output [expr {($input_x + $output_x) / 2}] \
            [expr {$input_x <= $output_x}] $input_x $input_y $output_x $output_y]
    }
    set pairs [lsort -real -index 3 $pairs]

    set flops [lsort -real -index 1 $flops]
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]
    set first 0
    set report [open $chains_file w]
    set summary {}
    set strip_index 0
    foreach pair $pairs {
        lassign $pair chain input output - west_in input_x input_y output_x output_y
        set size [expr {$base + ($strip_index < $extra)}]
        incr strip_index
        set strip [lrange $flops $first [expr {$first + $size - 1}]]
        incr first $size

        # Down the input's half, up the other
        set half [expr {($size + 1) / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        if {$west_in} {
            set order [concat [lsort -real -decreasing -index 2 $west] [lsort -real -increasing -index 2 $east]]
        } else {
            set order [concat [lsort -real -decreasing -index 2 $east] [lsort -real -increasing -index 2 $west]]
        }

        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$input getName]]
            $input connect $net
        }
        set x $input_x
        set y $input_y
        set length 0.0
        set names {}
        foreach flop $order {
            lassign $flop inst flop_x flop_y
            set pin [$inst findITerm $input_pin]
            $pin disconnect
            $pin connect $net
            set net [[$inst findITerm $output_pin] getNet]
            set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
            set x $flop_x
            set y $flop_y
            lappend names [$inst getName]
        }
        set length [expr {$length + abs($output_x - $x) + abs($output_y - $y)}]

        set tie [$output getNet]
        $output disconnect
        $output connect $net
        if {$tie ne "NULL"} { remove_unread_net $tie }

        puts $report [format "chain %d %s %s flops %d length %.1f" $chain [$input getName] [$output getName] \
            [llength $names] $length]
        foreach name $names { puts $report "  $name" }
        lappend summary [list $chain [llength $names] $length]
    }
    close $report
    return [lsort -integer -index 0 $summary]
}

# Chains of a chain file: index, input port, output port and flop names
proc read_scan_chains {file} {
    set chains {}
    set text [open $file]
    foreach line [split [read $text] \n] {
        if {[string match "chain *" $line]} {
            lappend chains [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 3 [concat [lindex $last 3] [list [string trim $line]]]
        }
    }
    close $text
    return $chains
}

# The pin that carries a chain's last flop to its scan output: the output
# port itself, or the input of the last of the buffers in between
proc scan_output_entry {output last} {
    set entry $output
    set net [$output getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "[$output getName] has no driver" }
        set inst [$driver getInst]
        if {$inst eq $last} { return $entry }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $inputs] != 1} { error "[$output getName] is not driven through buffers by [$last getName]" }
        set entry [lindex $inputs 0]
        set net [$entry getNet]
    }
}

# Orders the flops of each chain anew once the clock tree is built. Along
# the chain's way down and back up its strip, the flops of each leaf net of
# the tree are taken together, leaf after leaf, so that most neighbours
# share a leaf and need no hold padding. The chain keeps its flops and ports.
proc reorder_scan_chains {chains_in chains_out input_pin output_pin clock_pin} {
    set block [ord::get_db_block]
    set report [open $chains_out w]
    set summary {}
    foreach chain [read_scan_chains $chains_in] {
        lassign $chain index input_name output_name names
        set input [$block findBTerm $input_name]
        set output [$block findBTerm $output_name]
        set insts [lmap name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "chain $index: no instance $name" }
            set inst
        }]

        # Place of each flop along the chain's way
        set flops {}
        foreach inst $insts {
            lappend flops [list $inst {*}[scan_centre $inst]]
        }
        set by_x [lsort -real -index 1 $flops]
        set half [expr {([llength $flops] + 1) / 2}]
        set ys [lmap flop $flops { lindex $flop 2 }]
        set top [tcl::mathfunc::max {*}$ys]
        set bottom [tcl::mathfunc::min {*}$ys]
        set west_in [expr {[lindex [scan_centre $input] 0] <= [lindex [scan_centre $output] 0]}]
        set groups {}
        set position 0
        foreach flop $by_x {
            lassign $flop inst x y
            set down [expr {([incr position] <= $half) == $west_in}]
            set way [expr {$down ? $top - $y : ($top - $bottom) + ($y - $bottom)}]
            set leaf [[[$inst findITerm $clock_pin] getNet] getName]
            dict lappend groups [list $down $leaf] [list $inst $way $x $y]
        }

        # Leaves along the way, and the flops of each leaf along the way and
        # back in turn, so that one leaf ends near where the next begins
        set keyed {}
        dict for {key members} $groups {
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
            lappend keyed [list $mean [lsort -real -index 1 $members]]
        }
        set order {}
        set back 0
        foreach group [lsort -real -index 0 $keyed] {
            set members [lindex $group 1]
            if {$back} { set members [lreverse $members] }
            lappend order {*}$members
            set back [expr {!$back}]
        }

        # Stitch in the new order
        set old_first [lindex $insts 0]
        set old_last [lindex $insts end]
        set entry [scan_output_entry $output $old_last]
        set net [[$old_first findITerm $input_pin] getNet]
        set freed {}
        set length 0.0
        lassign [scan_centre $input] x y
        set ordered {}
        foreach member $order {
            lassign $member inst - flop_x flop_y
            set pin [$inst findITerm $input_pin]
            set old [$pin getNet]
            if {$old ne $net} {
                $pin disconnect
                $pin connect $net
                lappend freed $old
            }
            set net [[$inst findITerm $output_pin] getNet]
            set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
            set x $flop_x
            set y $flop_y
            lappend ordered [$inst getName]
        }
        lassign [scan_centre $output] output_x output_y
        set length [expr {$length + abs($output_x - $x) + abs($output_y - $y)}]
        if {[$entry getNet] ne $net} {
            $entry disconnect
            $entry connect $net
        }
        foreach old [lsort -unique $freed] { remove_unread_net $old }

        puts $report [format "chain %d %s %s flops %d length %.1f" $index $input_name $output_name \
            [llength $ordered] $length]
        foreach name $ordered { puts $report "  $name" }
        lappend summary [list $index [llength $ordered] $length [dict size $groups]]
    }
    close $report
    return $summary
}
