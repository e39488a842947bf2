# ============================================================================
# pdn.tcl : tce_tile power grid on M1, M2 and M5
# ============================================================================
# The tile's grid ends on M5, whose straps are the block pins that the top
# joins from M6.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name tile -voltage_domains CORE -pins $top_layer

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $top_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $top_layer]

pdngen
