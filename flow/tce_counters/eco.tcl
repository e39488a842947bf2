# ============================================================================
# eco.tcl : layer counters patched into the routed top
# ============================================================================
source [file join [file dirname [info script]] .. tce setup.tcl]

set ::clock_tree_built 1
lassign [split $signal_layers -] bottom_layer top_layer_routed

open_top_stage_corners [setting STAGE_IN] $repair_corners
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells
source [setting PATCH]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set log   [open [file join [reports_dir] eco.rpt] w]

proc note {text} {
    puts $text
    puts $::log $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Start
# ============================================================================
# Fill and decap leave the rows for the time of the ECO. Those that no new
# cell covers go back where they stood at the end.
set start_insts {}
set start_status {}
set fills {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        lappend fills [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    lappend start_insts $inst
    dict set start_status $inst [$inst getPlacementStatus]
}
note "start: [llength $start_insts] cells, [llength $fills] fill and decap cells taken out"

global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================
set new_nets  {}
set new_insts {}
set touched_nets {}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
        dict set ::new_nets $name $net
    }
    dict get $::new_nets $name
}

# The layout net of a patch reference: a net of the patch, a register's or
# macro's output, or an input port behind its buffer
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        cell {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
                [$inst findITerm $pin] connect $net
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set buffer [$iterm getInst]
                if {[string match BUF* [[$buffer getMaster] getName]] && [llength [$net getITerms]] == 1} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco: reference $reference"
}

proc add_inst {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_insts $inst
    return $inst
}

# Gates of the changed cones
foreach {name master inputs outputs} $eco_gates {
    set inst [add_inst $master "eco_[regsub -all {[^A-Za-z0-9]+} $name {}]"]
    foreach input $inputs {
        [$inst findITerm [lindex $input 0]] connect [reference_net [lrange $input 1 end]]
    }
    foreach output $outputs {
        [$inst findITerm [lindex $output 0]] connect [new_net [lindex $output 1]]
    }
}

# New registers, as scan flops under their register names, with the
# brackets escaped as in every released instance name
set new_flops {}
foreach {name master data output clock} $eco_flops {
    set inst [add_inst [dict get $scan_twins $master] [string map {\[ \\\[ \] \\\]} $name]]
    [$inst findITerm D] connect [reference_net [lrange $data 1 end]]
    [$inst findITerm QN] connect [new_net [lindex $output 1]]
    lappend new_flops [list $inst $clock]
}

# Changed endpoints of the released logic. A register takes its new data
# net; an output port's buffer its new input, or a new buffer where the
# port had none.
set unread {}
foreach {kind name pin reference} $eco_endpoints {
    set net [reference_net $reference]
    if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
        lappend unread [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
        continue
    }
    set port_net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
    if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && \
            [lsearch $new_insts $buffer] < 0 && [[$buffer findITerm A] getNet] ne "NULL"} {
        set input [$buffer findITerm A]
        lappend unread [[$input getNet] getName]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
            set dead [odb::dbNet_create $block "eco_unread_[regsub -all {[^A-Za-z0-9]+} $name _]"]
            $driver connect $dead
            lappend unread [$dead getName]
        }
        set buffer [add_inst BUFx2_ASAP7_75t_L "eco_output_[regsub -all {[^A-Za-z0-9]+} $name _]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A net that nothing reads goes with the gates that drove only it, and so on
# back through their inputs. Registers, macros and the clock tree stay.
set removed {}
proc sweep {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set inputs {}
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match clk* [$inst getName]]} return
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && $other ne $net} return
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
        }
    }
    foreach inst $drivers {
        lappend ::removed [$inst getName]
        set ::start_insts [lsearch -all -inline -not -exact $::start_insts $inst]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep $input }
}
foreach name $unread { sweep $name }
note "patch: [llength $new_insts] cells added ([llength $new_flops] flops), [llength $removed] cells removed"
foreach name $removed { puts $log "  removed $name" }

# ============================================================================
# Placement
# ============================================================================
# The new registers start beside the released registers of their unit, the
# counters beside the core control. Each new gate starts at the mean of the
# new cells it meets and of the released drivers of its inputs, so that a
# broadcast net does not pull it away from its source. The legalizer then
# moves the new cells alone.
proc unit_centre {pattern} {
    set xs 0
    set ys 0
    set count 0
    foreach inst $::start_insts {
        if {![string match $pattern [$inst getName]]} continue
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} { error "eco: no released cell matches $pattern" }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}
set anchors [dict create u_counters.* [unit_centre u_control.*] u_regfile.* [unit_centre u_regfile.*]]

proc neighbours_mean {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed $cell]} continue
            if {[lsearch -exact $::new_insts $cell] < 0 && ![$other isOutputSignal]} continue
            lassign [dict get $placed $cell] x y
            incr xs $x
            incr ys $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [scan_centre $bterm] x y
            incr xs [expr {int($x * $::dbu)}]
            incr ys [expr {int($y * $::dbu)}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

set placed {}
foreach inst $start_insts {
    dict set placed $inst [centre $inst]
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    dict for {pattern anchor} $anchors {
        if {[string match $pattern [$inst getName]]} { dict set placed $inst $anchor }
    }
}
set waiting [lmap inst $new_insts { if {[dict exists $placed $inst]} continue; set inst }]
for {set pass 0} {$pass < 30} {incr pass} {
    set found {}
    foreach inst $waiting {
        set mean [neighbours_mean $inst $placed]
        if {$mean ne ""} { dict set found $inst $mean }
    }
    dict for {inst mean} $found { dict set placed $inst $mean }
}
set unplaced [lmap inst $new_insts { if {[dict exists $placed $inst]} continue; set inst }]
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells meet no placed pin" }

foreach inst $start_insts {
    if {[dict get $start_status $inst] in {PLACED NONE UNPLACED}} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_insts {
    lassign [dict get $placed $inst] x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
foreach inst $new_insts {
    lassign [dict get $placed $inst] x y
    lassign [centre $inst] nx ny
    set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
}
note [format "placement: new cells legalized, at most %.1f um from their start" [expr {double($moved) / $dbu}]]

# ============================================================================
# Clock and scan enable
# ============================================================================
# Each new flop takes the clock leaf and the scan enable net of the nearest
# flop of its clock that the tree reaches with no clock gate on the way.
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set old_flops {hclk {} clk {}}
set fabric_names [lmap cell [all_registers -cells -clock hclk] { get_full_name $cell }]
foreach inst $start_insts {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock] || ![ungated $inst]} continue
    set domain [expr {[string map {\\ {}} [$inst getName]] in $fabric_names ? "hclk" : "clk"}]
    dict lappend old_flops $domain [list $inst {*}[centre $inst]]
}

# The fabric clock's new flops take the leaf of the nearest released flop.
# The core clock's new flops, which sit together beside the core control,
# get leaf buffers of their own, on the input net of the nearest released
# leaf buffer, so that they see about that leaf's delay without loading it
# or reaching it over a long wire. The released leaf buffers are sized for
# their own loads, so the new ones are of the tree's second size.
proc nearest_flop {inst domain} {
    lassign [centre $inst] x y
    set best ""
    set distance 0
    foreach entry [dict get $::old_flops $domain] {
        lassign $entry other ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $other
            set distance $d
        }
    }
    return $best
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net [$net getName] has no driver"
}

set clock_fanout 24
set core_new {}
foreach entry $new_flops {
    lassign $entry inst domain
    if {$domain eq "clk"} {
        lappend core_new $inst
    } else {
        [$inst findITerm CLK] connect [[[nearest_flop $inst hclk] findITerm CLK] getNet]
    }
}
set core_new [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}}} $core_new]
set clock_count 0
for {set first 0} {$first < [llength $core_new]} {incr first $clock_fanout} {
    set chunk [lrange $core_new $first [expr {$first + $clock_fanout - 1}]]
    set xs 0
    set ys 0
    foreach inst $chunk {
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
    }
    set x [expr {$xs / [llength $chunk]}]
    set y [expr {$ys / [llength $chunk]}]
    set model [net_driver [[[nearest_flop [lindex $chunk 0] clk] findITerm CLK] getNet]]
    set buffer [add_inst [lindex $clock_buffers 1] "eco_clock_leaf_[incr clock_count]"]
    set leaf [odb::dbNet_create $block "eco_clock_leaf_net_$clock_count"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach inst $chunk {
        [$inst findITerm CLK] connect $leaf
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    note "clock: eco_clock_leaf_$clock_count beside [$model getName] for [llength $chunk] flops"
}

# The new flops of each scan enable net hang on buffers of their own, at
# most enable_fanout flops each, so that the released net takes a few new
# loads and its slew stays within the library's limit.
set enable_groups {}
foreach entry $new_flops {
    lassign $entry inst domain
    dict lappend enable_groups [[[nearest_flop $inst $domain] findITerm SE] getNet] $inst
}
set enable_fanout 16
set enable_count 0
dict for {net insts} $enable_groups {
    set insts [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
    }}} $insts]
    for {set first 0} {$first < [llength $insts]} {incr first $enable_fanout} {
        set chunk [lrange $insts $first [expr {$first + $enable_fanout - 1}]]
        set buffer [add_inst BUFx4_ASAP7_75t_L "eco_scan_enable_[incr enable_count]"]
        set branch [odb::dbNet_create $block "eco_scan_enable_net_$enable_count"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set xs 0
        set ys 0
        foreach inst $chunk {
            [$inst findITerm SE] connect $branch
            lassign [centre $inst] x y
            incr xs $x
            incr ys $y
        }
        $buffer setLocation [expr {$xs / [llength $chunk]}] [expr {$ys / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
    }
}
detailed_placement
note "scan enable: $enable_count buffers for the new flops"

# ============================================================================
# Scan chains
# ============================================================================
# The new flops join the ends of the chains of their clock: the fabric
# clock's all the last chain, the core clock's two or three at the end of
# each core chain, by height. A synchronizer's stages stay in order, and
# no chain ends on a first stage.
set chains {}
set text [open [setting CHAINS_IN]]
foreach line [split [read $text] \n] {
    if {[string match "chain *" $line]} {
        lappend chains [list [lindex $line 1] [lindex $line 3] [lindex $line 5] {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
    }
}
close $text
set core_chains [expr {$scan_chains - 1}]

proc chain_end {chain} {
    set output [$::block findBTerm "scan_out\[$chain\]"]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} { return [$buffer findITerm A] }
        }
    }
    error "eco: scan_out\[$chain\] has no output buffer"
}

set chain_nets {}
proc append_to_chain {chain insts} {
    set entry [chain_end $chain]
    set net [$entry getNet]
    lappend ::chain_nets [$net getName]
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $entry disconnect
    $entry connect $net
    set names [lmap inst $insts { $inst getName }]
    set old [lindex $::chains $chain]
    lset ::chains $chain [list [lindex $old 0] [lindex $old 1] [expr {[lindex $old 2] + [llength $insts]}] \
        [concat [lindex $old 3] $names]]
}

# Nearest neighbour order from a chain's last flop, first stages placed
# right before their second stages
proc walk_order {start insts} {
    set order {}
    lassign [centre $start] x y
    while {[llength $insts]} {
        set best -1
        set distance 0
        for {set index 0} {$index < [llength $insts]} {incr index} {
            lassign [centre [lindex $insts $index]] ox oy
            set d [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best < 0 || $d < $distance} { set best $index; set distance $d }
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        lassign [centre $inst] x y
    }
    set stages {}
    set others {}
    foreach inst $order {
        if {[regexp $::synchronizer_stage [$inst getName]]} { lappend stages $inst } else { lappend others $inst }
    }
    set stages [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages]
    set middle [expr {[llength $others] / 2}]
    concat [lrange $others 0 [expr {$middle - 1}]] $stages [lrange $others $middle end]
}

set fabric_new {}
set core_new {}
foreach entry $new_flops {
    lassign $entry inst domain
    if {$domain eq "hclk"} { lappend fabric_new $inst } else { lappend core_new [list $inst {*}[centre $inst]] }
}

set last_fabric [$block findInst [lindex [lindex $chains $core_chains] 3 end]]
append_to_chain $core_chains [walk_order $last_fabric $fabric_new]

set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ends [list $chain {*}[centre [$block findInst [lindex [lindex $chains $chain] 3 end]]]]
}
set ends [lsort -integer -index 2 $ends]
set core_new [lsort -integer -index 2 $core_new]
set base [expr {[llength $core_new] / $core_chains}]
set extra [expr {[llength $core_new] % $core_chains}]
set first 0
set rank 0
foreach end $ends {
    set size [expr {$base + ($rank < $extra)}]
    incr rank
    set insts [lmap entry [lrange $core_new $first [expr {$first + $size - 1}]] { lindex $entry 0 }]
    incr first $size
    set chain [lindex $end 0]
    append_to_chain $chain [walk_order [$block findInst [lindex [lindex $chains $chain] 3 end]] $insts]
}

set chain_file [open [file join [setting FLOW_BUILD] 6_final.chains] w]
set longest 0
foreach entry $chains {
    lassign $entry chain domain count names
    puts $chain_file "chain $chain clock $domain flops $count"
    foreach name $names { puts $chain_file "  $name" }
    set longest [expr {max($longest, $count)}]
}
close $chain_file
note "scan: chain $core_chains holds [lindex [lindex $chains $core_chains] 2] flops, the longest $longest"
if {$longest > $chain_limit} { error "eco: a chain holds $longest flops, over $chain_limit" }

# ============================================================================
# Routing of the changes
# ============================================================================
# Released nets that gained or lost a pin lose their wires, so that the
# router connects them anew.
set start_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![string match eco_* [$net getName]]} { dict set start_nets [$net getName] 1 }
    }
}
foreach name [concat $unread $chain_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set start_nets $name 1 }
}
set rewired 0
foreach name [dict keys $start_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
note "routing: $rewired released nets rewired"

global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer_routed \
    -output_drc [file join [reports_dir] eco_route.drc.rpt] -verbose 1

# ============================================================================
# Repair
# ============================================================================
# The released cells keep their sizes, and stay locked in place since the
# placement of the new cells; repair buffers and sizes the new logic and
# pads its hold paths to the released margin.
foreach inst $start_insts {
    set_dont_touch [get_cells -quiet [string map {\\ {}} [$inst getName]]]
}
set routed_hold_margin [expr {2 * $routed_hold_margin}]
run_hook routed_hold
foreach inst $start_insts {
    unset_dont_touch [get_cells -quiet [string map {\\ {}} [$inst getName]]]
    $inst setPlacementStatus [dict get $start_status $inst]
}

extract_parasitics -ext_model_file [setting RCX_RULES]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join [reports_dir] eco_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [file join [reports_dir] eco_hold.rpt]
report_check_types -max_slew -max_capacitance -violators > [file join [reports_dir] eco_electrical.rpt]

set antennas [check_antennas -report_file [file join [reports_dir] eco.antenna.rpt]]
note "antenna violations: $antennas"

# ============================================================================
# Fill
# ============================================================================
# The fill and decap cells go back where no cell stands now, and the gaps
# left take new ones as in the released flow.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach fill $fills {
    lassign $fill name master x y orient
    set cell [$db findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set clash 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} { set clash 1; break }
        }
    }
    if {$clash} { lappend dropped $name; continue }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
set decap_cells {}
foreach flavor {L R SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
    }
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
note "fill: $restored fill and decap cells back in place, [llength $dropped] taken out for good"
foreach name $dropped { puts $log "  fill removed $name" }
close $log
save_stage 6_eco
