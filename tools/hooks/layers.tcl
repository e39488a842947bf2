# ============================================================================
# layers.tcl : laypnr routing layers of long nets
# ============================================================================
# Signal nets whose pins span more than long_net_length um go to the layers
# long_net_layers of the block's settings. Buffers that repair adds on them
# take over the layers, so the hook runs ahead of the design repair. Clock
# nets are left to the tree.
if {[info exists ::long_net_length] && [info exists ::long_net_layers]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$::long_net_length * $dbu}]
    set long_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1; break }
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {$clocked} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] < 4} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $reach} { lappend long_nets [$net getName] }
    }
    if {[llength $long_nets]} {
        set_net_routing -layers $::long_net_layers [get_nets $long_nets]
    }
    puts [format "layers hook: %d nets over %.0f um on %s" [llength $long_nets] $::long_net_length $::long_net_layers]
}

# No buffers against crosstalk on wires over the hardened blocks, which no
# limit asks for. At the top they took about 20,000 buffers on the global
# routes. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
