# ============================================================================
# chains.tcl : tce scan chains stitched by location
# ============================================================================
# The fabric clock's flops form the last chain and the core clock's flops
# the others. Each core chain takes a strip of the die by x, runs north
# through the west half of its strip and back south through the east half,
# so that both of its ends face the chain ports at the west edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc flop_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Removes a net that nothing reads, with the cells that drove only it, and
# in turn their inputs that nothing else reads
proc drop_unread_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && $other ne $net} return
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_unread_net $input }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# A synchronizer's stages stay together, first stage first, and count as
# one link at the place of its first stage. Such a link never ends a chain.
set fabric_flops {}
foreach cell [all_registers -cells -clock $scan_fabric_clock] {
    lappend fabric_flops [string map {\\ {}} [get_full_name $cell]]
}

set links {}
set stages {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $scan_input_pin] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set domain [expr {$name in $fabric_flops ? "fabric" : "core"}]
    if {[regexp $synchronizer_stage $name -> prefix stage]} {
        dict set stages $domain $prefix $stage $inst
        continue
    }
    dict lappend links $domain [list [list $inst] {*}[flop_location $inst] 0]
}
dict for {domain synchronizers} $stages {
    dict for {prefix by_stage} $synchronizers {
        set insts [lmap stage [lsort -integer [dict keys $by_stage]] { dict get $by_stage $stage }]
        dict lappend links $domain [list $insts {*}[flop_location [lindex $insts 0]] 1]
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc link_count {links} {
    tcl::mathop::+ 0 {*}[lmap link $links { llength [lindex $link 0] }]
}

# North through the west half, south through the east half, with no
# synchronizer at the end
proc loop_order {links} {
    set links [lsort -real -index 1 $links]
    set half [expr {[llength $links] / 2}]
    set order [concat [lsort -real -increasing -index 2 [lrange $links 0 [expr {$half - 1}]]] \
                      [lsort -real -decreasing -index 2 [lrange $links $half end]]]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![lindex $order $last 3]} break
    }
    concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]
}

set core_chains [expr {$scan_chains - 1}]
set core_links [lsort -real -index 1 [dict get $links core]]
set core_total [link_count $core_links]
set chain_links {}
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set share [expr {round(double($core_total) * ($chain + 1) / $core_chains)}]
    set strip {}
    while {[llength $core_links] && $taken < $share} {
        set link [lindex $core_links 0]
        set core_links [lrange $core_links 1 end]
        lappend strip $link
        incr taken [llength [lindex $link 0]]
    }
    lappend chain_links [loop_order $strip]
}
lappend chain_links [loop_order [dict get $links fabric]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each flop's scan input leaves the loop to its own output that the swap
# made. The tie-off behind each top scan output in the RTL is removed.
set chain_file [open [file join [setting FLOW_BUILD] 3_place.chains] w]
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "chain $chain has no scan_in or scan_out port"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }

    set names {}
    foreach link [lindex $chain_links $chain] {
        foreach inst [lindex $link 0] {
            set scan_in [$inst findITerm $scan_input_pin]
            $scan_in disconnect
            $scan_in connect $net
            set scan_out [$inst findITerm $scan_output_pin]
            set net [$scan_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $scan_out connect $net
            }
            lappend names [$inst getName]
        }
    }

    set tie [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie ne "NULL"} { drop_unread_net $tie }

    set domain [expr {$chain == $core_chains ? $scan_fabric_clock : $scan_core_clock}]
    puts $chain_file "chain $chain clock $domain flops [llength $names]"
    foreach name $names { puts $chain_file "  $name" }
    puts [format "chains: chain %2d on %s, %d flops" $chain $domain [llength $names]]
    set longest [expr {max($longest, [llength $names])}]
}
close $chain_file

if {$longest > $chain_limit} {
    error "the longest chain holds $longest flops, over the limit of $chain_limit"
}
