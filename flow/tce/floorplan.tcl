# ============================================================================
# floorplan.tcl : tce outline, macros, regions, grid, pins, scan flops
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_kit_lef
read_macro_lef
read_kit_liberty ss
read_macro_liberty
read_verilog [setting NETLIST]
link_design $block_name
read_constraints [setting SDC]
set_power_layer_rc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# Sizes from the views
# ----------------------------------------------------------------------------
set tile_width  [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set sram_width  [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
foreach lib [$db getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# West to east: a strip for the port logic, eight tile columns, and the
# result stream. The spine under the tile columns holds all 20 SRAMs in ten
# facing pairs, eight bank pairs and two weight pairs. North to south: a
# tile row, the spine, a tile row, with the edge margin outside each row
# because the pin placer finds no slot on an edge that a macro touches.
set column_pitch [expr {$tile_width + $channel}]
set first_tile_x [snap_up [expr {$west_width + $channel / 2}] $site_width]
set spine_x0     [expr {$first_tile_x - $channel / 2}]
set spine_x1     [expr {$first_tile_x + 7 * $column_pitch + $tile_width + $channel / 2}]
set die_width    [snap_up [expr {$spine_x1 + $east_width}] $site_width]
set die_height   [snap_up [expr {2 * ($edge_margin + $tile_height + $channel) + $spine_height}] $row_height]

set south_row_y  $edge_margin
set north_row_y  [expr {$die_height - $edge_margin - $tile_height}]
set spine_y0     [expr {$south_row_y + $tile_height + $channel}]
set spine_y1     [expr {$north_row_y - $channel}]
set sram_y       [expr {($spine_y0 + $spine_y1 - $sram_height) / 2}]

proc tile_x {column} {
    expr {$::first_tile_x + $column * $::column_pitch}
}

puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f um, tile pitch %.3f um" \
    $die_width $die_height $spine_x0 $spine_x1 $column_pitch]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [setting TRACKS_TCL]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped ahead of the placement regions, which hold instances by handle.
set swapped [swap_scan_flops $scan_twins $scan_enable SE SI QN]
puts "floorplan: $swapped flops replaced by scan flops"

# The SRAMs and tiles are registers to the timer, but no scan flops.
set plain [lmap name [plain_registers $scan_twins] {
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    set name
}]
if {[llength $plain]} {
    error "[llength $plain] registers have no scan flop, such as [lrange $plain 0 4]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# The units that face the ports are held at their ends of the spine
# during global placement, and the sequencer at mid-length over the backs
# of the middle banks, where no bank logic stands. A region keeps every
# other cell out, port and repair buffers too, so placement drops the
# regions once the units are in place. The token and weight bus registers
# stay free, so that they settle along the spine between their sources
# and the sixteen tiles.
proc place_region {name boxes patterns {exceptions {}}} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell_name [string map {\\ {}} [$inst getName]]
        foreach pattern $exceptions {
            if {[string match $pattern $cell_name]} {
                set cell_name ""
                break
            }
        }
        foreach pattern $patterns {
            if {[string match $pattern $cell_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "floorplan: region $name holds $members cells"
    if {!$members} {
        error "region $name matches no cell"
    }
}

place_region west_end [list [list 0 0 $spine_x0 $die_height]] \
    {u_regfile.* u_feeder.* u_loader.* u_control.* u_reset_sync.*} \
    {u_feeder.tok_* u_loader.wbus_*}
place_region east_end [list [list $spine_x1 0 $die_width $die_height]] {u_result.*}

set middle_x  [expr {[tile_x 4] - $channel / 2}]
set middle_x0 [expr {$middle_x - $sram_width}]
set middle_x1 [expr {$middle_x + $sram_width}]
place_region sequencer [list \
    [list $middle_x0 [expr {$sram_y + $sram_height + $macro_halo}] $middle_x1 [expr {$spine_y1 + $channel}]] \
    [list $middle_x0 [expr {$spine_y0 - $channel}] $middle_x1 [expr {$sram_y - $macro_halo}]]] \
    {u_sequencer.*}

# ----------------------------------------------------------------------------
# Taps, power grid, pins
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Plan record
# ----------------------------------------------------------------------------
# The floorplan check holds the placed layout to these regions and layers.
set tech [$db getTech]
set plan [open [file join [setting FLOW_BUILD] 2_floorplan.plan.json] w]
puts $plan "\{"
puts $plan [format {  "die": [%.3f, %.3f],} $die_width $die_height]
puts $plan [format {  "west_end": [0.0, 0.0, %.3f, %.3f],} $spine_x0 $die_height]
puts $plan [format {  "spine": [%.3f, %.3f, %.3f, %.3f],} \
    $spine_x0 [expr {$spine_y0 - $channel}] $spine_x1 [expr {$spine_y1 + $channel}]]
puts $plan [format {  "east_end": [%.3f, 0.0, %.3f, %.3f],} $spine_x1 $die_width $die_height]
puts $plan [format {  "signal_layers": ["%s", "%s"]} \
    [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
puts $plan "\}"
close $plan

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
check_constraints_and_supplies 2_floorplan -floorplanning [untimed_ports]
save_stage 2_floorplan
