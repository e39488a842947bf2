# ============================================================================
# write_netlist.tcl : netlist of a saved stage for the equivalence check
# ============================================================================
# Ports that the RTL ties off until a later step (the scan outputs before
# stitching) are removed from this copy, as from the reference.
source [file join [file dirname [info script]] common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]

set remove_ports [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : ""}]
foreach pattern $remove_ports {
    foreach bterm [$block getBTerms] {
        if {![string match "$pattern*" [$bterm getName]]} continue
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [setting NETLIST_OUT]
