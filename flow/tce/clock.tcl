# ============================================================================
# clock.tcl : tce clock trees and first timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

open_top_stage_corners [setting STAGE_IN] $repair_corners
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on one tree with the tiles, which clocks them
# well before the flops around them. Their clock pins are taken off before
# the tree and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree is estimated on M6, where the trunk will run.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------
# Leaf buffers of a tree: those that drive plain registers' clock pins and
# are reached from the root net through buffers alone
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_buffers [$output getNet]]
                }
            }
        } elseif {[regexp {^SDF} $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set leaf 1
        }
    }
    if {[info exists leaf]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
        }
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM takes a buffer of its own at its clock pin, driven from the
# input net of the nearest leaf buffer of its clock, so that it is clocked
# with the registers around it.
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
    lassign $sram inst root
    set pin [$inst findITerm $sram_clock_pin]
    lassign [pin_centre $pin] x y
    set nearest ""
    foreach leaf [lsort -unique [leaf_buffers $root]] {
        set leaf_x [[$leaf getBBox] xMin]
        set leaf_y [[$leaf getBBox] yMin]
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no register tree leaf found for [$inst getName]"
    }
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} { $pin connect [$iterm getNet] }
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clkbuf -net_name sram_clk
}
global_connect
detailed_placement

# The trunk runs on the upper layers like the spine's long nets, and the
# tree is evened out with the SRAMs on it.
estimate_parasitics -placement
run_hook trunk
puts "clock: [llength $srams] SRAM clock pins on buffers of their own"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_1_tree

# Setup is repaired on sign-off's reading and hold on the plain timer's,
# since the crosstalk that the first adds to early edges would pad about
# five times as many ends.
run_hook repair
repair_timing -setup
run_hook repaired
unset_dont_use $hold_cells
set hold_margin_now $hold_margin
run_hook hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------
report_clock_skew -digits 1 > [reports_dir]/4_clock.skew.rpt
report_clock_latency -digits 1 > [reports_dir]/4_clock.latency.rpt
report_stage_timing 4_clock
check_constraints_and_supplies 4_clock {} [untimed_ports]
save_stage 4_clock
