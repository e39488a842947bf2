# ============================================================================
# scan.tcl : scan flop replacement on the database
# ============================================================================

# Cell area of the design in um2, with each flop counted as its scan twin
proc area_with_twins {twins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $twins [$master getName]]} {
            set master [$db findMaster [dict get $twins [$master getName]]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Replaces every flop named in twins by its scan twin under the same
# instance name. Pins of like names keep their nets. The twin's enable pin
# joins the enable port's net, and its scan input is looped to the flop's
# own output until the chains are stitched, so that no input floats.
proc swap_scan_flops {twins enable_port enable_pin input_pin output_pin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0

    foreach inst [$block getInsts] {
        set old [$inst getMaster]
        if {![dict exists $twins [$old getName]]} continue
        set master [$db findMaster [dict get $twins [$old getName]]]
        if {$master eq "NULL"} {
            error "scan twin [dict get $twins [$old getName]] of [$old getName] is not in the libraries"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm $enable_pin] connect $enable
        [$twin findITerm $input_pin] connect [dict get $nets $output_pin]
        incr count
    }
    return $count
}

# Registers of the design that are not scan flops
proc plain_registers {twins} {
    set scan [dict values $twins]
    set names {}
    foreach cell [all_registers -cells] {
        if {[get_property [get_property $cell liberty_cell] name] ni $scan} {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}
