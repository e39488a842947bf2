# ============================================================================
# vt_mend.tcl : swaps taken back where flat timing falls under the guard
# ============================================================================
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]

set guard [setting GUARD]

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The flat macro is timed as the own flat timing check times it, which reads
# some paths inside the tiles slower than each level's own timing does.
read_flat_design ss
read_mode [setting SDC] propagated

# instance -> {first cell, swapped cell}, for each level
proc read_swaps {file} {
    set swaps [dict create]
    set text [open $file]
    gets $text header
    if {$header ne "instance\tfrom\tto"} { error "$file: unexpected header $header" }
    while {[gets $text line] >= 0} {
        lassign [split $line \t] inst from to
        dict set swaps $inst [list $from $to]
    }
    close $text
    return $swaps
}

set tile_swaps [read_swaps [setting TILE_SWAPS]]
set top_swaps  [read_swaps [setting TOP_SWAPS]]
set tiles      [get_cells -filter "ref_name == tce_tile" *]
set tile_back  [dict create]
set top_back   [dict create]

# ----------------------------------------------------------------------------
# Taking swaps back
# ----------------------------------------------------------------------------
# A tile cell goes back in every tile instance, since the tiles are copies
# of one layout.
proc take_back {name} {
    global tile_swaps top_swaps tiles tile_back top_back
    if {[regexp {^g_tile\[\d+\]\.u_tile/(.+)$} $name -> local]} {
        if {![dict exists $tile_swaps $local] || [dict exists $tile_back $local]} { return 0 }
        set from [lindex [dict get $tile_swaps $local] 0]
        foreach tile $tiles {
            replace_cell [get_cells [get_full_name $tile]/$local] [get_lib_cells */$from]
        }
        dict set tile_back $local $from
        return 1
    }
    if {![dict exists $top_swaps $name] || [dict exists $top_back $name]} { return 0 }
    set from [lindex [dict get $top_swaps $name] 0]
    replace_cell [get_cells $name] [get_lib_cells */$from]
    dict set top_back $name $from
    return 1
}

# Cells of a path, and the cells that load its nets
proc path_cells {path} {
    set cells {}
    set loads {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        lappend cells [get_full_name [get_property $pin instance]]
        if {[get_property $pin direction] ne "output"} continue
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend loads [get_full_name [get_property $load instance]]
            }
        }
    }
    list [lsort -unique $cells] [lsort -unique $loads]
}

for {set round 1} {1} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                   -slack_max $guard]
    puts [format "round %d: %d endpoints under %.1f ps, worst %.2f ps" $round [llength $paths] $guard \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {![llength $paths]} break
    if {$round > 20} { error "flat timing does not settle after 20 rounds" }
    set changed 0
    foreach path $paths {
        lassign [path_cells $path] cells loads
        set done 0
        foreach name $cells { incr done [take_back $name] }
        if {!$done} {
            foreach name $loads { incr done [take_back $name] }
        }
        if {!$done} {
            foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
                incr done [take_back [get_full_name $cell]]
            }
        }
        incr changed $done
    }
    if {!$changed} {
        error "[llength $paths] endpoints under the guard band hold no swapped cell"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
foreach {file back} [list [setting TILE_BACK] $tile_back [setting TOP_BACK] $top_back] {
    set out [open $file w]
    puts $out "instance\tcell"
    dict for {inst cell} $back { puts $out "$inst\t$cell" }
    close $out
}
set line [format "taken back: %d tile cells, %d top cells; flat worst setup %.2f ps" \
    [dict size $tile_back] [dict size $top_back] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $line
set out [open [setting RESULT] w]
puts $out $line
close $out
