# ============================================================================
# spare_final.tcl : spliced design saved as the level's final database
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

read_kit_lef
foreach lef [setting MACRO_LEFS none] {
    if {$lef ne "none"} { read_lef $lef }
}
read_def [setting DEF_IN]

set block [ord::get_db_block]
set spares 0
set ties   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g[0-9]+_[a-z0-9]+_tie$} $name]} {
        incr ties
    } elseif {[regexp {^spare_g[0-9]+_[a-z0-9]+$} $name]} {
        incr spares
    }
}
puts "spares: $spares, tie cells: $ties"

check_placement -verbose
set faults [check_wiring]
if {$faults != 0} { error "$faults wiring faults" }
save_stage [setting STAGE_OUT]
