# ============================================================================
# setup.tcl : tce layout settings
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set block_name tce

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site          asap7sc7p5t
set tile_master   tce_tile
set sram_master   fakeram_256x128
set channel       10.0
set spine_height  100.0
set loader_gap    16.0
set east_width    20.0
set edge_margin   2.16
set macro_halo    2.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
set side_pin_layer M6
set edge_pin_layer M7

# ----------------------------------------------------------------------------
# Taps and power
# ----------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set bump_pitch    50.0

# Straps of each rail pair: width, spacing, pitch and offset in um
set straps {
    M5 {0.12  0.072 5.4  0.3}
    M6 {0.288 0.096 5.4  0.5}
    M7 {0.544 4.856 10.8 1.0}
    M8 {1.6   3.4   10.0 5.0}
    M9 {1.6   3.4   10.0 5.0}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable  scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.6

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
proc read_macro_lef {} {
    foreach lef [setting MACRO_LEFS] {
        read_lef $lef
    }
}

proc read_macro_liberty {} {
    foreach lib [setting MACRO_LIBS_SS] {
        read_liberty $lib
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. These are the extraction rules' values.
proc set_power_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# A saved stage of the top at SS. The constraints derate the SRAM by its
# library cell, so the macros' views come before them.
proc open_top_stage {odb} {
    read_db $odb
    read_kit_liberty ss
    read_macro_liberty
    read_constraints [setting SDC]
    set_power_layer_rc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
