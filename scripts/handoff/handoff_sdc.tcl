# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set top    [setting TOP]
set mode   [setting MODE]
set corner [setting CORNER]
set sdc    [setting SDC]
set out    [setting SDC_OUT]

read_level $top $corner [setting NETLIST] [setting SPEF] [setting MACRO_LIBS " "]

# ----------------------------------------------------------------------------
# Project constraints on the routed level
# ----------------------------------------------------------------------------
# The sign-off's at_mean_arrival picks, for each clock, the register whose
# arrival is nearest the mean and names it as the reference pin of every
# port delay.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set references {}
foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    dict set references $clock [dict create pin [get_full_name $pin] \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise] \
        mean [mean_clock_arrival $clock]]
}

# ----------------------------------------------------------------------------
# The same constraints, command by command
# ----------------------------------------------------------------------------
# The SDC runs again in a safe interpreter. Tcl itself runs there, every
# constraint is recorded with the line it came from, and each object query
# returns the names that the timer finds, one tagged word per object.
set records {}

proc record {frame args} {
    lappend ::records [list [dict get $frame line] $args]
}

proc query {kind args} {
    set type [dict get {get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks
        get_lib_cells lib_cells get_lib_pins lib_pins all_inputs ports all_outputs ports
        all_clocks clocks all_registers cells} $kind]
    lmap object [$kind {*}$args] {
        token $type [expr {$type eq "clocks" ? [get_name $object] : [get_full_name $object]}]
    }
}

proc token {kind name} {
    return "\x01$kind\x01$name"
}

proc is_objects {word} {
    if {![string is list $word]} { return 0 }
    set objects [concat {*}$word]
    expr {[llength $objects] && [lsearch -not -glob $objects "\x01*"] < 0}
}

proc untoken {word} {
    lrange [split $word \x01] 1 end
}

proc reference_arrival {clock} {
    set clock [get_name [get_clocks $clock]]
    if {![dict exists $::references $clock]} {
        error "at_mean_arrival $clock: no register was chosen in the first reading"
    }
    list -clock [token clocks $clock] -reference_pin [token pins [dict get $::references $clock pin]]
}

set reader [interp create -safe]
foreach kind {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
              all_inputs all_outputs all_clocks all_registers} {
    $reader alias $kind query $kind
}
$reader alias at_mean_arrival reference_arrival
$reader alias mean_clock_arrival mean_clock_arrival
$reader alias _record record
$reader eval {proc unknown {args} { _record [info frame 1] {*}$args }}
set text [open $sdc]
set source [read $text]
close $text
$reader eval $source
interp delete $reader

# ----------------------------------------------------------------------------
# Statements and their comments
# ----------------------------------------------------------------------------
# Each top-level statement of the SDC, its first and last line, the comment
# lines right above it and whether a blank line stands before them.
set statements {}
set pending {}
set blank 0
set lines [split $source \n]
set number 0
while {$number < [llength $lines]} {
    set line [string trimright [lindex $lines $number]]
    incr number
    if {[string trim $line] eq ""} {
        set blank 1
    } elseif {[string index [string trim $line] 0] eq "#"} {
        if {$blank && [llength $pending]} { lappend pending "" }
        lappend pending $line
        set blank 0
    } else {
        set start $number
        set command $line
        while {![info complete $command] && $number < [llength $lines]} {
            append command \n [lindex $lines $number]
            incr number
        }
        # The file's own banner and unit line stay behind.
        if {![llength $statements]} { set pending {} }
        set spaced [expr {$blank || [llength $pending]}]
        lappend statements [dict create start $start end $number comments $pending spaced $spaced]
        set pending {}
        set blank 0
    }
}

proc statement_of {line} {
    set index 0
    foreach statement $::statements {
        if {$line >= [dict get $statement start] && $line <= [dict get $statement end]} {
            return $index
        }
        incr index
    }
    error "no statement holds line $line of the SDC"
}

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------
# An input delay counts from the reference register's clock arrival, the
# late one for a maximum and the early one for a minimum, and an output
# delay is taken from it alike.
proc port_delays {command words} {
    set value ""
    set reference ""
    set sides {}
    set kept {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                lappend kept $word [lindex $words [incr index]]
            }
            -reference_pin {
                set reference [lindex [untoken [lindex $words [incr index]]] 1]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            -clock_fall - -network_latency_included - -source_latency_included {
                lappend kept $word
                set unsupported $word
            }
            default {
                if {[string index $word 0] eq "-" || [is_objects $word]} {
                    lappend kept $word
                } elseif {$value eq ""} {
                    set value $word
                } else {
                    error "$command [join $words]: unexpected word $word"
                }
            }
        }
    }
    if {$reference eq ""} { return [list [list $command {*}$words]] }
    if {[info exists unsupported]} { error "$command $unsupported with a reference pin is not converted" }
    if {![llength $sides]} { set sides {max min} }

    set clock ""
    dict for {name reference_data} $::references {
        if {[dict get $reference_data pin] eq $reference} { set clock $name }
    }
    set result {}
    foreach side $sides {
        set arrival [dict get $::references $clock [expr {$side eq "max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend result [list $command -$side [number $delay 2] {*}$kept]
    }
    return $result
}

proc number {value {digits 4}} {
    set text [format %.${digits}f $value]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    if {$text eq "-0"} { set text 0 }
    return $text
}

# ----------------------------------------------------------------------------
# Object lists
# ----------------------------------------------------------------------------
# A whole bus is named by its pattern, and all inputs or all outputs by
# their query.
set buses {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
    switch [get_property $port direction] {
        input  { lappend inputs $name }
        output { lappend outputs $name }
    }
}

proc compress {names} {
    set bits {}
    set patterns {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            if {![dict exists $bits $bus]} { lappend patterns [list bus $bus] }
            dict lappend bits $bus $bit
        } else {
            lappend patterns [list name $name]
        }
    }
    set result {}
    foreach pattern $patterns {
        lassign $pattern kind name
        if {$kind eq "name"} {
            lappend result $name
        } elseif {[llength [lsort -unique [dict get $bits $name]]] == [llength [dict get $::buses $name]]} {
            lappend result "$name\[*\]"
        } else {
            foreach bit [dict get $bits $name] { lappend result "$name\[$bit\]" }
        }
    }
    return $result
}

# A word that holds tagged objects only, or else the word as written
proc render_word {word {option ""}} {
    if {![is_objects $word]} {
        if {[regexp {[\s\[\]$\\{}"]} $word]} { return "{$word}" }
        return $word
    }
    set objects [concat {*}$word]
    set kinds [lsort -unique [lmap object $objects { lindex [untoken $object] 0 }]]
    if {[llength $kinds] != 1} {
        error "a word mixes [join $kinds { and }]"
    }
    set names [lmap object $objects { lindex [untoken $object] 1 }]
    switch $kinds {
        ports {
            if {[lsort $names] eq [lsort $::inputs]} { return {[all_inputs]} }
            if {[lsort $names] eq [lsort $::outputs]} { return {[all_outputs]} }
            return "\[get_ports {[join [compress $names]]}\]"
        }
        clocks {
            if {$option eq "-clock" && [llength $names] == 1} { return [lindex $names 0] }
            return "\[get_clocks {[join $names]}\]"
        }
        default {
            return "\[get_$kinds {[join $names]}\]"
        }
    }
}

# Long commands go on several lines, each ended by a backslash, which Tcl
# reads as a space even inside braces.
proc wrap {text} {
    set lines {}
    set line ""
    set previous ""
    foreach word [split $text " "] {
        set breakable [expr {[string index $word 0] ne "\{" && [string index $previous 0] ne "-"}]
        if {$line ne "" && $breakable && [string length "$line $word"] > 88} {
            lappend lines "$line \\"
            set line "        $word"
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
        set previous $word
    }
    lappend lines $line
    join $lines \n
}

proc render {words} {
    set option ""
    set text {}
    foreach word $words {
        lappend text [render_word $word $option]
        set option $word
    }
    wrap [join $text]
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
set rule [string repeat = 76]
set file [open $out w]
puts $file "# $rule"
puts $file "# [file tail $out] : $top constraints, $mode mode, [string toupper $corner] corner"
puts $file "# $rule"
puts $file "# Generated by [info script] from $sdc"
puts $file "# and the routed netlist and parasitics at [string toupper $corner]. Do not edit."
puts $file "#"
puts $file "# Port delays hold the budgets counted from the clock arrival at the register"
puts $file "# nearest the mean arrival, its late arrival for a maximum delay and its"
puts $file "# early arrival for a minimum delay. Those arrivals, in ps, are:"
puts $file "#"
puts $file [format "#   %-8s %-9s %-9s %-9s %s" clock early late mean register]
foreach clock [lsort [dict keys $references]] {
    set reference [dict get $references $clock]
    puts $file [format "#   %-8s %-9.2f %-9.2f %-9.2f %s" $clock [dict get $reference early] \
        [dict get $reference late] [dict get $reference mean] [dict get $reference pin]]
}
puts $file "#"
puts $file "# Units are ps and fF."

set written {}
set last 0
foreach record $records {
    lassign $record line words
    set command [lindex $words 0]
    if {$command eq "source"} {
        if {[lindex $words 1] ne "/opt/signoff/sdc.tcl"} {
            error "$sdc sources [lindex $words 1], which the hand-off SDC cannot hold"
        }
        continue
    }
    # Statements that wrote nothing, such as the setting of a variable,
    # leave their comments to the next one that does.
    set statement [statement_of $line]
    if {$statement ni $written} {
        set comments {}
        set spaced [expr {![llength $written]}]
        for {set index [expr {$last + 1}]} {$index <= $statement} {incr index} {
            set data [lindex $statements $index]
            if {[dict get $data spaced] && [llength $comments]} { lappend comments "" }
            lappend comments {*}[dict get $data comments]
            if {[dict get $data spaced]} { set spaced 1 }
        }
        if {$spaced} { puts $file "" }
        foreach comment $comments { puts $file $comment }
        lappend written $statement
        set last [expr {max($last, $statement)}]
    }
    if {$command in {set_input_delay set_output_delay}} {
        set expanded [port_delays $command [lrange $words 1 end]]
    } else {
        set expanded [list $words]
    }
    foreach words $expanded {
        puts $file [render $words]
    }
}

# The port delays count from arrivals behind the built trees.
set rule [string repeat - 76]
puts $file ""
puts $file "# $rule"
puts $file "# Built clock trees"
puts $file "# $rule"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "wrote $out"
