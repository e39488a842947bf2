# ============================================================================
# common.tcl : loading shared by the hand-off timing sessions
# ============================================================================
source [file join [file dirname [info script]] .. .. flow lib common.tcl]

# A level at one corner: kit and macro libraries, its netlists, linked and
# annotated. Every leaf must find its cell, and every net of the SPEF its
# net in the netlist.
proc read_level {top corner netlists spef macro_libs} {
    read_kit_liberty $corner
    foreach lib $macro_libs {
        read_liberty $lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {![link_design $top]} {
        error "$top does not link"
    }
    set missing [lmap inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
        get_full_name $inst
    }]
    if {[llength $missing]} {
        error "[llength $missing] instances have no cell, first [lindex $missing 0]"
    }
    if {$spef ne ""} {
        read_spef $spef
    }
}
