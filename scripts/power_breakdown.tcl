# ============================================================================
# power_breakdown.tcl : power by level, cell group and threshold class
# ============================================================================
source [file join [file dirname [info script]] flat_design.tcl]

set started [clock seconds]
set corner [setting CORNER]
if {$corner ni {tt ss ff}} {
    error "CORNER is tt, ss or ff, not $corner"
}
set annotated_min 0.95
set tolerance     0.001

read_flat_design $corner
read_mode [setting SDC] [setting CLOCKS]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The share is held as in the power runs. A cell pin left out of the SAIF
# would take the timer's default activity unseen, so beyond the share only
# ports, tile boundaries and SRAM pins may go without.
read_saif -scope [setting SCOPE] [setting ACTIVITY]
with_output_to_variable text {report_activity_annotation -report_unannotated}
if {![regexp -line {^saif\s+(\d+)} $text -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    error "no annotation counts in: [string range $text 0 200]"
}
set share [expr {double($annotated) / ($annotated + $unannotated)}]
if {$share < $annotated_min} {
    error [format "only %.1f%% of the pins take the simulation's activity" [expr {100 * $share}]]
}

foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)/[^/\s]+\s*$} $line -> owner]} {
        set unannotated_owner($owner) 1
    }
}
foreach owner [array names unannotated_owner] {
    set cells [get_cells -quiet $owner]
    if {[llength $cells] != 1} {
        error "unannotated pins on $owner, which is no single instance"
    }
    if {![get_property $cells is_macro] && ![get_property $cells is_memory] &&
        ![get_property $cells is_hierarchical]} {
        error "standard cell $owner has pins without activity"
    }
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------
# Tap, fill and decap cells are in the DEF alone. The kit has no Liberty
# model for them, so they are counted with their LEF area and their leakage
# stays out of every total.
set physical_prefixes {TAPCELL FILLER DECAP}

foreach lef [setting CELL_LEFS] {
    set file [open $lef]
    unset -nocomplain macro
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[info exists macro] && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set lef_area($macro) [expr {$width * $height}]
        }
    }
    close $file
}

# Component count of one DEF by master
proc def_masters {def} {
    set file [open $def]
    set masters [dict create]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            dict incr masters $master
        }
    }
    close $file
    if {!$inside} {
        error "$def has no components"
    }
    return $masters
}

proc vt_class {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        error "$master has no threshold suffix"
    }
    return [dict get {SL SLVT L LVT R RVT} $suffix]
}

set classes {SLVT LVT RVT}
foreach def_level {tile top} {
    set def [setting [string toupper $def_level]_DEF]
    foreach class $classes {
        set physical($def_level,$class,count) 0
        set physical($def_level,$class,area)  0.0
    }
    set def_cells($def_level) 0
    dict for {master count} [def_masters $def] {
        if {![string match *_ASAP7_75t_* $master]} {
            continue
        }
        set is_physical 0
        foreach prefix $physical_prefixes {
            if {[string match $prefix* $master]} { set is_physical 1 }
        }
        if {!$is_physical} {
            incr def_cells($def_level) $count
            continue
        }
        if {[llength [get_lib_cells -quiet */$master]]} {
            error "$master has a Liberty model, so its leakage belongs in the totals"
        }
        if {![info exists lef_area($master)]} {
            error "$master of $def is in no cell LEF"
        }
        set class [vt_class $master]
        incr physical($def_level,$class,count) $count
        set physical($def_level,$class,area) [expr {$physical($def_level,$class,area) + $count * $lef_area($master)}]
    }
    set physical_total 0
    foreach class $classes {
        incr physical_total $physical($def_level,$class,count)
    }
    if {$physical_total == 0} {
        error "no physical cells in $def"
    }
}

# ----------------------------------------------------------------------------
# Cells by tile, group and class
# ----------------------------------------------------------------------------
# The clock group is the timer's: a cell whose every output drives a net of
# the clock network, which takes in the tree's buffers, inverters and clock
# gates. The group sums are compared with the timer's own below.
set scene [sta::cmd_scene]
set top [sta::top_instance]
set groups {clock registers logic}
set fields {count area internal switching leakage total}

set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == tce_tile" *] {get_full_name $tile}]]
set units [concat $tiles top]
foreach unit $units {
    foreach group $groups {
        foreach class $classes {
            foreach field $fields {
                set sum($unit,$group,$class,$field) 0.0
            }
        }
    }
    foreach kind {buffer inverter gate other} {
        set clock_kind($unit,$kind) 0
    }
    foreach field {count area leakage} {
        set tied($unit,$field) 0.0
    }
}
foreach field {count internal switching leakage total} {
    set sram($field) 0.0
}

foreach net [sta::find_all_clk_nets] {
    set clock_net([get_full_name $net]) 1
}

foreach inst [sta::network_leaf_instances] {
    set parent [sta::Instance_parent $inst]
    if {![info exists unit_of($parent)]} {
        set ancestor $parent
        while {$ancestor ne $top && [sta::Instance_parent $ancestor] ne $top} {
            set ancestor [sta::Instance_parent $ancestor]
        }
        if {$ancestor eq $top} {
            set unit_of($parent) top
        } elseif {[get_property $ancestor ref_name] eq "tce_tile"} {
            set unit_of($parent) [get_full_name $ancestor]
        } else {
            error "[get_full_name $inst] is inside [get_full_name $ancestor], which is no tile"
        }
    }
    set unit $unit_of($parent)

    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} {
        error "[get_full_name $inst] has no Liberty cell"
    }
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} {
        error "no power for [get_full_name $inst]: $power"
    }

    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        if {$unit ne "top"} {
            error "macro [get_full_name $inst] inside a tile"
        }
        foreach field {count internal switching leakage total} value [list 1 {*}$power] {
            set sram($field) [expr {$sram($field) + $value}]
        }
        continue
    }
    if {[lindex $power 2] <= 0} {
        error "no leakage for [get_full_name $inst] ([get_property $inst ref_name])"
    }
    set ref [get_property $inst ref_name]
    set class [vt_class $ref]

    set outputs 0
    set clocked 0
    set input_nets {}
    set is_tied 0
    set iterator [sta::Instance_pin_iterator $inst]
    while {[sta::InstancePinIterator_has_next $iterator]} {
        set pin [sta::InstancePinIterator_next $iterator]
        set net [sta::Pin_net $pin]
        set direction [sta::pin_direction $pin]
        if {$direction eq "output"} {
            incr outputs
            if {$net ne "NULL" && [info exists clock_net([get_full_name $net])]} {
                incr clocked
            }
        } elseif {$direction eq "input" && $net ne "NULL"} {
            if {$net in $input_nets} {
                set is_tied 1
            }
            lappend input_nets $net
        }
    }
    sta::InstancePinIterator_finish $iterator

    if {$outputs == $clocked} {
        set group clock
        if {[get_property $inst is_clock_gate]} {
            incr clock_kind($unit,gate)
        } elseif {[get_property $inst is_buffer]} {
            incr clock_kind($unit,buffer)
        } elseif {[get_property $inst is_inverter]} {
            incr clock_kind($unit,inverter)
        } else {
            incr clock_kind($unit,other)
        }
    } elseif {[get_property $inst is_sequential]} {
        set group registers
    } else {
        set group logic
    }

    set area [get_property $cell area]
    foreach field $fields value [list 1 $area {*}$power] {
        set sum($unit,$group,$class,$field) [expr {$sum($unit,$group,$class,$field) + $value}]
    }
    if {$is_tied} {
        foreach field {count area leakage} value [list 1 $area [lindex $power 2]] {
            set tied($unit,$field) [expr {$tied($unit,$field) + $value}]
        }
        set tied_level [expr {$unit eq "top" ? "top" : "tile"}]
        dict incr tied_ref($tied_level) $ref
    }
}

# One field summed over units, groups and classes
proc total {units groups classes field} {
    set value 0.0
    foreach unit $units {
        foreach group $groups {
            foreach class $classes {
                set value [expr {$value + $::sum($unit,$group,$class,$field)}]
            }
        }
    }
    return $value
}

# ----------------------------------------------------------------------------
# Checks against the timer
# ----------------------------------------------------------------------------
foreach unit $units {
    foreach group $groups {
        if {[total $unit $group $classes count] == 0} {
            error "no $group cells in $unit"
        }
    }
}
if {$sram(count) == 0} {
    error "no SRAM macros in the top"
}
set tile_cells [total [lindex $tiles 0] $groups $classes count]
foreach tile $tiles {
    if {[total $tile $groups $classes count] != $tile_cells} {
        error "$tile has [total $tile $groups $classes count] cells, [lindex $tiles 0] has $tile_cells"
    }
}
if {$def_cells(tile) != $tile_cells} {
    error "the tile DEF holds $def_cells(tile) standard cells, its netlist $tile_cells"
}
set top_cells [total top $groups $classes count]
if {$def_cells(top) != $top_cells} {
    error "the top DEF holds $def_cells(top) standard cells, its netlist $top_cells"
}

with_output_to_variable text {report_power -digits 6 -format json}
foreach timer_group {Total Macro Clock Sequential Combinational} {
    if {![regexp "\"$timer_group\":\\s*\{\[^\}\]*\"total\":\\s*(\[-0-9.eE+\]+)" $text -> watts]} {
        error "no $timer_group power in the report"
    }
    set timer($timer_group) $watts
}
set timer_cells [expr {$timer(Total) - $timer(Macro)}]
set cells_total [total $units $groups $classes total]

set compared [list "standard cells" $cells_total $timer_cells \
                   "clock network"  [total $units clock $classes total]     $timer(Clock) \
                   "registers"      [total $units registers $classes total] $timer(Sequential) \
                   "combinational"  [total $units logic $classes total]     $timer(Combinational) \
                   "SRAM macros"    $sram(total) $timer(Macro)]
foreach {name ours theirs} $compared {
    if {abs($ours - $theirs) > $tolerance * abs($theirs)} {
        error [format "%s: %.6f mW by cell, %.6f mW by the timer" $name [expr {$ours * 1e3}] [expr {$theirs * 1e3}]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set tile_count [llength $tiles]
set first_tile [lindex $tiles 0]
# label, units, scale of the cell figures, physical cells per DEF
set levels [list \
    "one tile (mean)" $tiles     [expr {1.0 / $tile_count}] {tile 1} \
    $first_tile       $first_tile 1.0                      {tile 1} \
    "$tile_count tiles" $tiles   1.0                       [list tile $tile_count] \
    "top own"         top        1.0                       {top 1} \
    "macro"           $units     1.0                       [list tile $tile_count top 1]]
# Class and tied tables leave out the single tile
set class_levels {0 2 3 4}
set group_names {clock "clock network" registers registers logic combinational}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }
proc uw {watts} { format %.2f [expr {$watts * 1e6}] }

set file [open [setting REPORT] w]
puts $file "Power breakdown at [string toupper $corner]"
puts $file ""
puts $file [format "%-12s %s" "Netlists" "[setting TOP_NETLIST] [setting TILE_NETLIST]"]
puts $file [format "%-12s %s" "SPEF" "[setting TOP_SPEF] [setting TILE_SPEF]"]
puts $file [format "%-12s %s" "DEF" "[setting TOP_DEF] [setting TILE_DEF]"]
puts $file [format "%-12s %s" "Activity" [setting ACTIVITY]]
puts $file [format "%-12s %.1f%% of pins annotated, every standard cell pin included" Annotation [expr {100 * $share}]]
puts $file ""
puts $file "Power is given per cell, so a register's clock pin internal power is counted"
puts $file "with the register. The clock network is the timer's clock group, the cells"
puts $file "whose every output drives a clock net. Cell area is the Liberty area."
puts $file "Physical cells (tap, fill, decap) come from the DEF with their LEF area. The"
puts $file "kit has no Liberty model for them, so their leakage is not modelled and is"
puts $file "in no total."

puts $file ""
puts $file "1. Power by level and group"
puts $file ""
set row "%-18s %-20s %8s %10s %10s %10s %10s"
puts $file [format $row Level Group Cells "Internal" "Switching" "Leakage" "Total"]
puts $file [format $row "" "" "" "(mW)" "(mW)" "(uW)" "(mW)"]
foreach {label level_units scale physical_defs} $levels {
    set name $label
    foreach {group group_name} $group_names {
        set values {}
        foreach field $fields {
            lappend values [expr {$scale * [total $level_units $group $classes $field]}]
        }
        lassign $values count area internal switching leakage power
        puts $file [format $row $name $group_name [format %.0f $count] [mw $internal] [mw $switching] \
            [uw $leakage] [mw $power]]
        set name ""
    }
    set count 0
    foreach {def_level copies} $physical_defs {
        foreach class $classes {
            incr count [expr {$copies * $physical($def_level,$class,count)}]
        }
    }
    puts $file [format $row "" physical $count - - "no model" -]
    set values {}
    foreach field $fields {
        lappend values [expr {$scale * [total $level_units $groups $classes $field]}]
    }
    lassign $values count area internal switching leakage power
    puts $file [format $row "" "standard cells" [format %.0f $count] [mw $internal] [mw $switching] \
        [uw $leakage] [mw $power]]
    if {$label eq "top own" || $label eq "macro"} {
        puts $file [format $row "" "SRAM macros" [format %.0f $sram(count)] [mw $sram(internal)] \
            [mw $sram(switching)] [uw $sram(leakage)] [mw $sram(total)]]
    }
    puts $file ""
}

set tile_power {}
foreach tile $tiles {
    lappend tile_power [list $tile [total $tile $groups $classes total]]
}
set tile_power [lsort -real -index 1 $tile_power]
puts $file [format "Tile totals range from %s mW (%s) to %s mW (%s)." \
    [mw [lindex $tile_power 0 1]] [lindex $tile_power 0 0] [mw [lindex $tile_power end 1]] [lindex $tile_power end 0]]
puts $file ""
puts $file "The clock network holds these cells."
puts $file ""
set row "%-18s %8s %8s %8s %8s"
puts $file [format $row Level Buffers Inverters Gates Other]
foreach {label level_units scale physical_defs} $levels {
    set values {}
    foreach kind {buffer inverter gate other} {
        set count 0
        foreach unit $level_units {
            incr count $clock_kind($unit,$kind)
        }
        lappend values [format %.0f [expr {$scale * $count}]]
    }
    puts $file [format $row $label {*}$values]
}
puts $file ""
puts $file "The cells sum to the timer's own figures."
puts $file ""
set row "%-18s %12s %12s"
puts $file [format $row "" "By cell (mW)" "Timer (mW)"]
foreach {name ours theirs} $compared {
    puts $file [format $row $name [format %.6f [expr {$ours * 1e3}]] [format %.6f [expr {$theirs * 1e3}]]]
}

puts $file ""
puts $file "2. Leakage by threshold class"
puts $file ""
set row "%-18s %-6s %-9s %8s %12s %12s %7s"
puts $file [format $row Level Class Kind Cells "Area (um2)" "Leakage (uW)" "Share"]
foreach index $class_levels {
    lassign [lrange $levels [expr {4 * $index}] [expr {4 * $index + 3}]] label level_units scale physical_defs
    set level_leakage [expr {$scale * [total $level_units $groups $classes leakage]}]
    set name $label
    foreach class $classes {
        set count   [expr {$scale * [total $level_units $groups $class count]}]
        set area    [expr {$scale * [total $level_units $groups $class area]}]
        set leakage [expr {$scale * [total $level_units $groups $class leakage]}]
        puts $file [format $row $name $class standard [format %.0f $count] [format %.2f $area] [uw $leakage] \
            [format %.1f%% [expr {100 * $leakage / $level_leakage}]]]
        set name ""
    }
    foreach class $classes {
        set count 0
        set area 0.0
        foreach {def_level copies} $physical_defs {
            incr count [expr {$copies * $physical($def_level,$class,count)}]
            set area [expr {$area + $copies * $physical($def_level,$class,area)}]
        }
        puts $file [format $row "" $class physical $count [format %.2f $area] "no model" -]
    }
    set count [expr {$scale * [total $level_units $groups $classes count]}]
    set area  [expr {$scale * [total $level_units $groups $classes area]}]
    puts $file [format $row "" all standard [format %.0f $count] [format %.2f $area] [uw $level_leakage] 100.0%]
    puts $file ""
}

puts $file "Leakage of each class splits over the groups as below, in uW."
puts $file ""
set row "%-18s %-6s %14s %10s %14s %10s"
puts $file [format $row Level Class "Clock network" Registers Combinational All]
foreach index $class_levels {
    lassign [lrange $levels [expr {4 * $index}] [expr {4 * $index + 3}]] label level_units scale physical_defs
    set name $label
    foreach class [concat $classes [list $classes]] {
        set values {}
        foreach group [concat $groups [list $groups]] {
            lappend values [uw [expr {$scale * [total $level_units $group $class leakage]}]]
        }
        puts $file [format $row $name [expr {[llength $class] > 1 ? "all" : $class}] {*}$values]
        set name ""
    }
    puts $file ""
}

puts $file "3. Gates with tied inputs"
puts $file ""
puts $file "A gate counts once when two or more of its input pins are on one net. The"
puts $file "share is of the level's standard cell leakage."
puts $file ""
set row "%-18s %8s %12s %12s %12s"
puts $file [format $row Level Gates "Area (um2)" "Leakage (uW)" "Share"]
foreach index $class_levels {
    lassign [lrange $levels [expr {4 * $index}] [expr {4 * $index + 3}]] label level_units scale physical_defs
    set values {}
    foreach field {count area leakage} {
        set value 0.0
        foreach unit $level_units {
            set value [expr {$value + $tied($unit,$field)}]
        }
        lappend values [expr {$scale * $value}]
    }
    lassign $values count area leakage
    puts $file [format $row $label [format %.0f $count] [format %.2f $area] [uw $leakage] \
        [format %.2f%% [expr {100 * $leakage / ($scale * [total $level_units $groups $classes leakage])}]]]
}
puts $file ""
puts $file "The ten most common tied gates, one tile and the top's own cells:"
foreach {tied_level label copies} [list tile "one tile" $tile_count top "top own" 1] {
    puts $file ""
    puts $file [format "%-26s %8s" $label Gates]
    if {![info exists tied_ref($tied_level)]} {
        puts $file [format "%-26s %8d" none 0]
        continue
    }
    set types [lsort -integer -decreasing -stride 2 -index 1 $tied_ref($tied_level)]
    foreach {ref count} [lrange $types 0 19] {
        puts $file [format "%-26s %8.0f" $ref [expr {double($count) / $copies}]]
    }
}
close $file

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set upper [string toupper $corner]
figure leakage_macro_$corner [format "%s uW leakage of the standard cells at %s, SRAMs excluded" \
    [uw [total $units $groups $classes leakage]] $upper] 1
figure leakage_tile_$corner [format "%s uW leakage of one tile at %s, mean of %d" \
    [uw [expr {[total $tiles $groups $classes leakage] / $tile_count}]] $upper $tile_count] 1
figure leakage_top_$corner [format "%s uW leakage of the top's own cells at %s" \
    [uw [total top $groups $classes leakage]] $upper] 1
figure power_cells_$corner [format "%s mW on standard cells at %s, timer %s mW" \
    [mw $cells_total] $upper [mw $timer_cells]] 1
puts "power breakdown at $upper took [expr {[clock seconds] - $started}] s"
