# ============================================================================
# flat_design.tcl : top and tiles linked flat, and figure lines
# ============================================================================
source [file join [file dirname [info script]] .. flow lib common.tcl]

set tile_count 16

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The design is linked from Liberty alone, which keeps the hierarchy, so
# that each tile instance takes the tile's SPEF by its path.
proc read_flat_design {corner} {
    read_kit_liberty $corner
    foreach lib [setting MACRO_LIBS] {
        read_liberty $lib
    }
    read_verilog [setting TILE_NETLIST]
    read_verilog [setting TOP_NETLIST]
    if {![link_design tce]} {
        error "the top netlist does not link"
    }

    set tiles [get_cells -filter "ref_name == tce_tile" *]
    if {[llength $tiles] != $::tile_count} {
        error "[llength $tiles] tile instances, expected $::tile_count"
    }
    read_spef [setting TOP_SPEF]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] [setting TILE_SPEF]
    }
}

# Constraints of one mode. Behind a clock tree the SDC takes its port
# budgets from the mean clock arrival of every register, the tiles'
# included.
proc read_mode {sdc clocks} {
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# One line a figure, its key first, also written to the result file that
# make prints. A missed figure is counted for the exit code.
set missed 0

proc figure {key text met} {
    set line [format "%-26s %s%s" $key $text [expr {$met ? "" : ", missed"}]]
    puts $line
    set file [open [setting RESULT] a]
    puts $file $line
    close $file
    if {!$met} { incr ::missed }
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}
