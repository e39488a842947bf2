# ============================================================================
# spare_place.tcl : spare groups placed and tied off
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]
set db    [ord::get_db]

# Plan
set plan [open [setting PLAN]]
gets $plan header
if {$header ne "op\tinstance\tcell\tx\ty\torient"} { error "[setting PLAN]: unexpected header $header" }
set orients {N R0 S R180 FN MY FS MX}
set removed 0
set added   0
while {[gets $plan line] >= 0} {
    lassign [split $line \t] op name cell x y orient
    if {$op eq "remove"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        if {[[$inst getMaster] getName] ne $cell} { error "$name is not a $cell" }
        odb::dbInst_destroy $inst
        incr removed
    } elseif {$op eq "add"} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "no cell $cell" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    } else {
        error "unknown step $op"
    }
}
close $plan
puts "fill removed: $removed, cells added: $added"

# Tie-off: each spare's inputs go to the tie cell that abuts it. Outputs
# stay open.
set tie_nets 0
set tied 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g[0-9]+_[a-z0-9]+$} $name]} continue
    set tie [$block findInst ${name}_tie]
    if {$tie eq "NULL"} { error "no tie cell for $name" }
    set net [odb::dbNet_create $block ${name}_tie_net]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    incr tie_nets
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
            incr tied
        }
    }
}
puts "tie nets: $tie_nets, spare inputs tied: $tied"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
save_stage [setting STAGE_OUT]
