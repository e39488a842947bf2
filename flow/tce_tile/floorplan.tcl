# ============================================================================
# floorplan.tcl : tce_tile outline, rows, scan flops, taps, grid, pins
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_kit_lef
read_kit_liberty ss
read_verilog [setting NETLIST]
link_design $block_name
read_constraints [setting SDC]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, each flop counted as its scan twin,
# at the planned utilization. Width runs along the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

set cell_area  [area_with_twins $scan_twins]
set core_area  [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_rows  [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [setting TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $scan_twins $scan_enable SE SI QN]
puts "floorplan: $swapped flops replaced by scan flops"
set plain [plain_registers $scan_twins]
if {[llength $plain]} {
    error "[llength $plain] registers have no scan flop, such as [lrange $plain 0 4]"
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports in the order of a pattern list, bus bits by index
proc ports_in_order {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        $bterm getName
    }]
    set ordered {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
        if {![llength $matched]} { error "pin pattern $pattern matches no port" }
        foreach name $matched {
            if {$name ni $ordered} { lappend ordered $name }
        }
    }
    return $ordered
}

# Free tracks of the pin layer across the die, clear of the grid's straps
proc free_pin_tracks {layer_name margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                lappend blocked [list [expr {[$box xMin] - $margin * $dbu}] [expr {[$box xMax] + $margin * $dbu}]]
            }
        }
    }
    set tracks {}
    foreach x [$grid getGridX] {
        set clear 1
        foreach span $blocked {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend tracks [expr {double($x) / $dbu}] }
    }
    return $tracks
}

# Spreads the ports evenly over the free tracks of one horizontal edge
proc place_edge_pins {ports tracks y} {
    set count [llength $ports]
    set step [expr {double([llength $tracks]) / $count}]
    if {$step < 2} { error "[llength $ports] pins need more free tracks than the edge has" }
    for {set index 0} {$index < $count} {incr index} {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name [lindex $ports $index] -layer $::pin_layer \
            -location [list $x $y] -pin_size $::pin_size
    }
}

set edge_tracks [lmap x [free_pin_tracks $pin_layer 0.1] {
    if {$x < $core_margin || $x > $die_width - $core_margin} continue
    set x
}]
set south [ports_in_order $south_pins]
set north [ports_in_order $north_pins]
set left_out [lmap name [ports_in_order *] { if {$name in $south || $name in $north} continue; set name }]
if {[llength $left_out]} { error "ports on no edge: $left_out" }

set half_pin [expr {[lindex $pin_size 1] / 2.0}]
place_edge_pins $south $edge_tracks $half_pin
place_edge_pins $north $edge_tracks [expr {$die_height - $half_pin}]

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
check_constraints_and_supplies 2_floorplan -floorplanning
save_stage 2_floorplan
