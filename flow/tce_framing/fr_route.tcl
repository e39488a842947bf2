# ============================================================================
# fr_route.tcl : touched nets routed around the released wires
# ============================================================================
# As for the tie nets of release 1.3, every net that the change leaves
# alone is held as special wiring in this scratch session, so that the
# router cannot move its wires. Only the touched nets are routed, and
# their wiring is joined to the changed design afterwards.
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]

set text [open [setting TOUCHED]]
set touched [lsearch -all -inline -not [split [read $text] \n] {}]
close $text

# Held wires as special wires of their nets
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held  0
set boxes 0
foreach net [$block getNets] {
    if {[$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via ne "NULL"} {
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held, special shapes: $boxes"

# Touched nets on the change's layers, clock nets on the upper ones as the
# released tree, so that a rerouted leaf keeps its resistance
set layers [setting CHANGE_LAYERS]
set_routing_layers -signal $layers -clock [setting CHANGE_CLOCK_LAYERS]
set nets [lmap name $touched { get_nets $name }]
puts "touched nets: [llength $nets]"
global_route -allow_congestion
lassign [split $layers -] bottom top
set drc [file join [setting FLOW_BUILD] reports change_route.drc.rpt]
file mkdir [file dirname $drc]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc -verbose 1
if {[file size $drc] > 0} { error "routing violations are left, see $drc" }
set faults [check_wiring]
if {$faults != 0} { error "$faults wiring faults" }
write_def [file join [setting FLOW_BUILD] 7_change_route.def]
