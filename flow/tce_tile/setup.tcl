# ============================================================================
# setup.tcl : tce_tile layout settings
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set block_name tce_tile

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization   0.58
set aspect_ratio  1.5
set core_margin   1.08
set site          asap7sc7p5t

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers M2-M5
set clock_layers  M4-M5
set top_layer     M5
set pin_layer     M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge faces the spine, west to east in the order of the data flow
set south_pins {
    tok_valid tok_act* tok_slot* tok_set tok_start tok_row tok_pixel tok_zero
    wbus_we wbus_set wbus_slot* wbus_data*
    clk reset scan_en
    exp_advance exp_valid exp_data*
}
set pin_size   {0.024 0.24}

# ----------------------------------------------------------------------------
# Taps and power
# ----------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable  scan_en
set scan_chains  15
set chain_limit  300

# North edge: each chain's input beside its output, chain 0 at the west end
set north_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend north_pins "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.66

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    50

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF, with both corners loaded. Port
# buffers are kept, so that every port meets one cell. Hold is repaired to
# 0 ps after the tree, because a margin there also pads the many scan inputs
# that meet it narrowly (it doubled the hold buffers), then to the margin on
# global routes, and again on extracted routes, whose clock wires move the
# arrivals by a few ps.
set repair_corners     {ss ff}
set clock_hold_margin  0
set route_hold_margin  3
set routed_hold_margin 3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment 0.25
set fill_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
