# ============================================================================
# placed_views.tcl : netlist and estimated SPEF of a placed level
# ============================================================================
# Stands in for the routed netlist and extracted SPEF until a level is
# routed. The wires are estimated from the placement, so every figure made
# from these files is a placed figure, not a final one.
source [file join [file dirname [info script]] .. flow lib common.tcl]

read_db [setting STAGE_IN]
read_kit_liberty [setting CORNER]
foreach lib [setting MACRO_LIBS " "] {
    read_liberty $lib
}
source [setting RC_TCL]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [setting NETLIST_OUT]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file [setting SPEF_OUT]
puts "placed views: [setting NETLIST_OUT], [setting SPEF_OUT]"
