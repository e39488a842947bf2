# ============================================================================
# fr_map.tcl : spare map of the top, used spares marked
# ============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]

read_db [setting STAGE_IN]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set map [open [setting MAP_OUT] w]
puts $map "instance\tcell\tkind\tgroup\tx_um\ty_um\ttie_net\tstate\tpins"
set count 0
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)(_tie)?$} [$inst getName] -> group kind tie_cell]} continue
    if {$tie_cell ne ""} { set kind tie }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set tie ""
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[string match spare_* [$net getName]]} {
            set tie [$net getName]
        } else {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    if {$kind eq "tie"} {
        set state [expr {$tie eq "" ? "open" : "tied"}]
    } elseif {$tie ne "" && ![llength $pins]} {
        set state tied
    } elseif {[llength $pins]} {
        set state used
        incr used
    } else {
        error "[$inst getName] is on no net"
    }
    puts $map [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        $kind $group $x $y [expr {$tie eq "" ? "-" : $tie}] $state [expr {[llength $pins] ? [join $pins " "] : "-"}]]
    incr count
}
close $map
puts "spare map: $count cells, $used spares used"
