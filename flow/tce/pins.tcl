# ============================================================================
# pins.tcl : tce ports by interface and tile
# ============================================================================

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc scan_ports {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core clock enters at the middle of the spine, where its trunk runs
# east, and the fabric clock beside the register file. Both stand midway
# between two supply straps of their layer.
proc between_straps {y} {
    lassign [dict get $::straps $::side_pin_layer] width spacing pitch offset
    set gap_centre [expr {$offset + 2 * $width + $spacing + ($pitch - 2 * $width - $spacing) / 2}]
    set y [expr {$gap_centre + $pitch * round(($y - $gap_centre) / $pitch)}]

    # On the nearest track of the layer, or the wire to the pin runs off the grid
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $::side_pin_layer]]
    set nearest ""
    foreach track [$grid getGridY] {
        set track [microns $track]
        if {$nearest eq "" || abs($track - $y) < abs($nearest - $y)} { set nearest $track }
    }
    return $nearest
}
place_pin -pin_name clk -layer $side_pin_layer \
    -location [list 0 [between_straps [expr {($spine_y0 + $spine_y1) / 2}]]]
place_pin -pin_name hclk -layer $side_pin_layer \
    -location [list 0 [between_straps [expr {$spine_y0 / 2}]]]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# Activations above the spine beside the feeder, weights along the weight
# SRAMs, the AHB-Lite slave and its reset below the spine beside the
# register file, then the core reset, the scan enable and the top's own
# scan chains.
set_io_pin_constraint -region left:$spine_y1-$die_height -pin_names [port_names {act_*}]
set_io_pin_constraint -region left:$spine_y0-$spine_y1 -pin_names [port_names {wgt_*}]
set_io_pin_constraint -region left:[expr {$spine_y0 / 2}]-$spine_y0 \
    -pin_names [concat [port_names {ahb_*}] hresetn]
set_io_pin_constraint -region left:0-[expr {$spine_y0 / 2}] \
    -pin_names [concat rst_n scan_en [scan_ports 0 20]]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
set_io_pin_constraint -region right:* -pin_names [port_names {res_*}]

# ----------------------------------------------------------------------------
# Tile scan chains
# ----------------------------------------------------------------------------
# A tile's chains leave over the die edge next to its scan pins, north of
# the north row and south of the mirrored south row. The top's own 20
# chains come first in the scan ports.
set tile_chains [expr {([llength [get_ports {scan_in[*]}]] - 20) / 16}]
for {set column 0} {$column < 8} {incr column} {
    set x0 [tile_x $column]
    set x1 [expr {$x0 + $tile_width}]
    set_io_pin_constraint -region top:$x0-$x1 \
        -pin_names [scan_ports [expr {20 + $tile_chains * $column}] $tile_chains]
    set_io_pin_constraint -region bottom:$x0-$x1 \
        -pin_names [scan_ports [expr {20 + $tile_chains * ($column + 8)}] $tile_chains]
}

place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer
