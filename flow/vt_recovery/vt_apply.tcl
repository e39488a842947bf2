# ============================================================================
# vt_apply.tcl : cells of a list back to their released class
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]

set text [open [setting BACK]]
gets $text header
if {$header ne "instance\tcell"} { error "[setting BACK]: unexpected header $header" }
set count 0
while {[gets $text line] >= 0} {
    lassign [split $line \t] name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    $inst swapMaster $master
    incr count
}
close $text
puts "taken back: $count cells"
save_stage [setting STAGE_OUT]
