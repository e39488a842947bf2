# ============================================================================
# pdn.tcl : tce power grid from the rows to M9
# ============================================================================
# The rows take M1 and M2, the spine and ends M5 and M6, the tiles' own M5
# straps join the M6 straps, and M7 to M9 carry the supply down from the
# bumps. M8 and M9 hold nothing else.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict for {layer strap} $straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7, and between M8 and M9, break
# the cut spacing of the design rules, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# A tile's supply pins are its own M5 straps, crossed by the M6 straps.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# An SRAM's supply pins are M4 bars across its width, crossed by the M5
# straps.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# The bumps land on M9, so only the M9 straps are supply pins of the
# macro. pdngen also makes pins of every rail and strap that reaches the
# die edge, which the new pin leaves out.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus FIRM
        }
    }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The bumps of each rail stand on a grid of the bump pitch, the ground
# bumps offset by half a pitch in both directions. Each bump feeds the M9
# strap of its rail nearest its centre.
set half_pitch [expr {$bump_pitch / 2}]
set feed_file [open [file join [setting FLOW_BUILD] 2_floorplan.sources.txt] w]
foreach {net first} [list VDD $half_pitch VSS $bump_pitch] {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set nearest [lindex $centres 0]
        foreach centre $centres {
            if {abs($centre - $x) < abs($nearest - $x)} {
                set nearest $centre
            }
        }
        for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $feed_file [format "%s M9 %.3f %.3f" $net $nearest $y]
        }
    }
}
close $feed_file
