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
set west_width    33.0
set weight_gap    14.0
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

# The fabric clock's flops take the last of the top's own chains. A chain
# holds at most the specification's 320 flops.
set scan_chains        20
set chain_limit        320
set scan_input_pin     SI
set scan_output_pin    QN
set scan_core_clock    clk
set scan_fabric_clock  hclk
set synchronizer_stage {^(.*sync)\.stage\[([0-9]+)\]}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew     60
set clock_trunk_layers M6-M7
set sram_clock_pin     clk
set sram_clock_buffer  BUFx12f_ASAP7_75t_L

# The specification's insertion delay and skew of the core clock, over
# every flop, SRAM and tile flop
set insertion_limit 595.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at SS and FF, with both corners loaded.
set repair_corners {ss ff}
set hold_margin    0

# The delay cells, which the common list bars with the other fractional
# sizes, serve the SRAMs' 50 ps of hold with a single input pin each.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold is repaired to 0 ps after the tree and to a small margin on the
# routes, so that the margin is paid only where the wires are known.
set route_hold_margin  3
set routed_hold_margin 3

# Runs along the spine go to the upper layers, where a repeater reaches
# about three times as far as on M2 to M5.
set long_net_length 150.0
set long_net_layers M6-M7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment 0.0
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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

# The SRAM has one view, which every corner reads.
proc read_corner_liberty {corner} {
    set name [string toupper $corner]
    foreach lib [concat [setting LIBS_$name] [setting MACRO_LIBS_$name]] {
        read_liberty -corner $corner $lib
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. These are the extraction rules' values.
proc set_power_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Ports that no timing path reaches: inputs that drive nothing, because
# the RTL leaves them unread, and outputs fed by a block pin that has no
# timing arc in its view (the tile's scan outputs before its own chains are
# stitched). These are left to a report of their own.
proc untimed_ports {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend names [$bterm getName] }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            if {![get_property [get_property $pin instance] is_macro]} continue
            if {![llength [get_timing_edges -to $pin]]} {
                lappend names [get_full_name $port]
                break
            }
        }
    }
    return $names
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

# A saved stage with several corners, for repairs that must hold at all
proc open_top_stage_corners {odb corners} {
    read_db $odb
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_liberty $corner
    }
    read_constraints [setting SDC]
    set_power_layer_rc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
