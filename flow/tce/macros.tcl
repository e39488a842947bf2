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
# SRAM pairs along the spine
# ----------------------------------------------------------------------------
# Each pair stands upright with its two pin edges facing the logic between
# them: the west SRAM mirrored to bring its pins east, the east one as drawn.
# Pairs stand back to back from the west end of the spine to the east end.
# The two weight pairs sit between columns 1 and 2 and between columns 5
# and 6, where each weight bus reaches its two columns (c and c + 4) in
# about 170 um and no bank moves more than half a column from its tile.
# The bank pairs share what the weight pairs leave of the spine.
set pair_order {bank 0 bank 1 weight 0 bank 2 bank 3 bank 4 bank 5 weight 1 bank 6 bank 7}
set spine_length [expr {$spine_x1 - $spine_x0}]
set bank_gap [expr {floor(($spine_length - 20 * $sram_width - 2 * $weight_gap) / 8 / $site_width) * $site_width}]
set slack_x  [expr {$spine_length - 20 * $sram_width - 2 * $weight_gap - 8 * $bank_gap}]
puts [format "floorplan: bank pair gap %.3f um, weight pair gap %.3f um" $bank_gap $weight_gap]

set pair_x [expr {$spine_x0 + $slack_x / 2}]
foreach {kind index} $pair_order {
    if {$kind eq "bank"} {
        set west_sram "g_bank\[$index\].u_bank.u_sram.u_macro"
        set east_sram "g_bank\[[expr {$index + 8}]\].u_bank.u_sram.u_macro"
        set gap $bank_gap
    } else {
        set west_sram "u_loader.g_sram\[[expr {2 * $index}]\].u_sram.u_macro"
        set east_sram "u_loader.g_sram\[[expr {2 * $index + 1}]\].u_sram.u_macro"
        set gap $weight_gap
    }
    place_by_name $west_sram $pair_x $sram_y MY
    place_by_name $east_sram [expr {$pair_x + $sram_width + $gap}] $sram_y R0
    set pair_x [expr {$pair_x + 2 * $sram_width + $gap}]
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
# side.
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
