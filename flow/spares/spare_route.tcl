# ============================================================================
# spare_route.tcl : tie nets routed around the released wires
# ============================================================================
# The router moves wires of routed nets to make way for new ones, and neither
# a fixed wire type nor dont_touch stops it. In this scratch session every
# released net is therefore made special, with its wires and vias as special
# wires, so that only the tie nets are routed. The
# tie nets' wires are then written out and joined to the placed design.
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Released wires as special wires of their nets
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held  0
set boxes 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} continue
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

# Tie nets on the two lowest routing layers
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting SIGNAL_LAYERS]
set tie_nets [get_nets spare_*]
puts "tie nets: [llength $tie_nets]"
set_net_routing -layers [setting TIE_LAYERS] $tie_nets
global_route -allow_congestion
lassign [split [setting SIGNAL_LAYERS] -] bottom top
set drc [file join [setting FLOW_BUILD] reports spare_route.drc.rpt]
file mkdir [file dirname $drc]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc -verbose 1
if {[file size $drc] > 0} { error "routing violations are left, see $drc" }
set faults [check_wiring]
if {$faults != 0} { error "$faults wiring faults" }
write_def [file join [setting FLOW_BUILD] 7_tie_route.def]
