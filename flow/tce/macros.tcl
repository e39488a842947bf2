# ============================================================================
# macros.tcl : tiles, accumulator banks and weight SRAMs
# ============================================================================

proc place_by_name {name x y orientation} {
    if {[$::block findInst $name] eq "NULL"} {
        error "macro $name is missing from the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tiles 0 to 7 form the north row with their pin edge facing south, and
# tiles 8 to 15 the south row, mirrored so that their pin edge faces north.
for {set column 0} {$column < 8} {incr column} {
    set x [tile_x $column]
    place_by_name "g_tile\[$column\].u_tile" $x $north_row_y R0
    place_by_name "g_tile\[[expr {$column + 8}]\].u_tile" $x $south_row_y MX
}

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------
# The two banks of a column stand upright with their pin edges facing the
# read-modify-write logic under the tile. The bank of the north tile is
# mirrored to bring its pins east, and the bank of the south tile keeps
# them west. Banks of neighbouring columns stand back to back under the
# channel between the tiles.
for {set column 0} {$column < 8} {incr column} {
    set x [tile_x $column]
    place_by_name "g_bank\[$column\].u_bank.u_sram.u_macro" \
        [expr {$x - $channel / 2}] $sram_y MY
    place_by_name "g_bank\[[expr {$column + 8}]\].u_bank.u_sram.u_macro" \
        [expr {$x + $tile_width + $channel / 2 - $sram_width}] $sram_y R0
}

# ----------------------------------------------------------------------------
# Weight SRAMs
# ----------------------------------------------------------------------------
# Two facing pairs side by side at the west end of the spine, SRAM 3 back
# to back with bank 0. The pairs are counted from bank 0, because a sliver
# between the two backs, left by snapping the tiles to the sites, hems in
# the wires along it.
set pair_width [expr {2 * $sram_width + $loader_gap}]
set west_start [expr {$spine_x0 - 2 * $pair_width}]
for {set sram 0} {$sram < 4} {incr sram} {
    set pair [expr {$sram / 2}]
    if {$sram % 2 == 0} {
        set x [expr {$west_start + $pair * $pair_width}]
        set orientation MY
    } else {
        set x [expr {$west_start + $pair * $pair_width + $sram_width + $loader_gap}]
        set orientation R0
    }
    place_by_name "u_loader.g_sram\[$sram\].u_sram.u_macro" $x $sram_y $orientation
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Rows kept free
# ----------------------------------------------------------------------------
# No standard cell goes into the tile rows: the pieces between the tiles
# are too short for taps, and the tiles take their pins from the spine
# side. The strip between SRAM 0 and the west edge is left out likewise.
proc remove_rows {x0 y0 x1 y1} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    lassign $box left bottom right top
    foreach row [$::block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $bottom || [$bbox yMin] >= $top} continue
        if {[$bbox xMax] <= $left || [$bbox xMin] >= $right} continue
        set name   [$row getName]
        set site   [$row getSite]
        set width  [$site getWidth]
        set orient [$row getOrient]
        set y      [$bbox yMin]
        set origin [$bbox xMin]
        set west_end [expr {$origin + ($left - $origin) / $width * $width}]
        set east_start [expr {$origin + ($right - $origin + $width - 1) / $width * $width}]
        set pieces [list $origin $west_end $east_start [$bbox xMax]]
        odb::dbRow_destroy $row
        foreach {start end} $pieces suffix {_west _east} {
            set sites [expr {($end - $start) / $width}]
            if {$sites > 0} {
                odb::dbRow_create $::block $name$suffix $site $start $y $orient HORIZONTAL $sites $width
            }
        }
    }
}
remove_rows $spine_x0 0 $spine_x1 [expr {$south_row_y + $tile_height}]
remove_rows $spine_x0 $north_row_y $spine_x1 $die_height
remove_rows 0 $sram_y $edge_margin [expr {$sram_y + $sram_height}]
