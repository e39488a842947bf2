# ============================================================================
# trunk.tcl : laypnr trunk layers and evening out of a clock tree
# ============================================================================
# Clock nets that feed no register or macro clock pin, only the tree's own
# buffers, go to the layers clock_trunk_layers of the block's settings. The
# tree is then evened out within clock_max_skew, with the loads that the
# stage hung on it after it was built.
if {[info exists ::clock_trunk_layers]} {
    set trunk {}
    foreach net [[ord::get_db_block] getNets] {
        if {![llength [$net getITerms]]} continue
        set inner 1
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] isBlock] || ![regexp {^(BUF|INV)} $name]} {
                set inner 0
                break
            }
        }
        if {!$inner} continue
        set pins [get_pins -quiet -of_objects [get_nets [$net getName]]]
        if {[llength $pins] && [sta::is_clock [lindex $pins 0]]} { lappend trunk [$net getName] }
    }
    if {[llength $trunk]} {
        set_net_routing -layers $::clock_trunk_layers [get_nets $trunk]
    }
    puts "trunk hook: [llength $trunk] clock nets on $::clock_trunk_layers"
}
estimate_parasitics -placement
repair_clock_tree -max_skew $::clock_max_skew
