# ============================================================================
# chip_timing.tcl : macro instances beside chip registers, one corner
# ============================================================================
# Only the hand-off folder and the kit's cell libraries are read.
source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set corner   [setting CORNER]
set handoff  [setting HANDOFF]
set work     [setting WORK]
set engines  [setting ENGINES]
set latency  [setting CHIP_LATENCY]
set liberty  [setting LIBERTY $handoff/tce_$corner.lib]
set lef      [setting LEF $handoff/tce.lef]
set sdc      [setting SDC $handoff/tce_func_$corner.sdc]
set report   [setting REPORT]

set flop     DFFHQNx1_ASAP7_75t_L
set tie      TIELOx1_ASAP7_75t_L
set buffer   BUFx12f_ASAP7_75t_L
set slew     30
set problems {}

proc problem {text} {
    lappend ::problems $text
}

file mkdir $work
read_kit_liberty $corner
read_liberty $liberty

# ----------------------------------------------------------------------------
# Macro pins in the Liberty view and in the LEF
# ----------------------------------------------------------------------------
set cell [lindex [get_lib_cells */tce] 0]
if {$cell eq ""} { error "$liberty holds no cell tce" }
set lib_pins {}
set lib_buses {}
set members [$cell liberty_port_iterator]
while {[$members has_next]} {
    set port [$members next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
        set bits [$port member_iterator]
        set names {}
        while {[$bits has_next]} {
            set bit [get_name [$bits next]]
            lappend names $bit
            dict set lib_pins $bit $direction
        }
        $bits finish
        dict set lib_buses $name $names
    } else {
        dict set lib_pins $name $direction
    }
}
$members finish

set lef_pins {}
set supplies {}
set text [open $lef]
set pin ""
foreach line [split [read $text] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            dict set lef_pins $pin {}
        }
        DIRECTION {
            if {$pin ne ""} { dict set lef_pins $pin [string tolower [lindex $words 1]] }
        }
        USE {
            if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
                lappend supplies $pin
                dict unset lef_pins $pin
                set pin ""
            }
        }
        END {
            if {[lindex $words 1] eq $pin} { set pin "" }
        }
    }
}
close $text
if {![dict size $lef_pins]} { error "$lef holds no signal pin" }

foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} {
        problem "LEF pin $name is not a Liberty pin"
    } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
        problem "$name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in the Liberty"
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} { problem "Liberty pin $name is not a LEF pin" }
}
set pin_count "LEF signal pins [dict size $lef_pins], Liberty pins [dict size $lib_pins], supply pins in the LEF: [join $supplies]"

# ----------------------------------------------------------------------------
# Budgets of the hand-off SDC
# ----------------------------------------------------------------------------
# The SDC runs in a safe interpreter in which its queries return the macro's
# pin names. Its header lists the clock arrival that each port delay counts
# from, the late one for a maximum and the early one for a minimum, so the
# budget is the delay less that arrival for an input and plus it for an output.
set records {}
proc record {args} { lappend ::records $args }
proc match_ports {args} {
    set found {}
    foreach pattern [concat {*}$args] {
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach name [dict keys $::lib_pins] {
            if {[string match $glob $name]} { lappend found $name }
        }
        if {[dict exists $::lib_buses $pattern]} { lappend found {*}[dict get $::lib_buses $pattern] }
    }
    if {![llength $found]} { error "[concat {*}$args] matches no pin of the macro" }
    return $found
}
proc direction_ports {direction} {
    dict keys [dict filter $::lib_pins value $direction]
}
proc name_list {args} { concat {*}$args }

set reader [interp create -safe]
$reader alias get_ports match_ports
$reader alias all_inputs direction_ports input
$reader alias all_outputs direction_ports output
foreach query {get_clocks get_lib_cells get_pins get_cells} {
    $reader alias $query name_list
}
$reader alias _record record
$reader eval {proc unknown {args} { _record {*}$args }}
set text [open $sdc]
set source [read $text]
close $text
$reader eval $source
interp delete $reader

set arrivals {}
foreach line [split $source \n] {
    if {[regexp {^#\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s*$} $line -> clock early late mean]} {
        dict set arrivals $clock [dict create early $early late $late mean $mean]
    }
}
if {![dict size $arrivals]} { error "$sdc lists no clock arrival in its header" }

proc option {words name} {
    set index [lsearch -exact $words $name]
    if {$index < 0} { return "" }
    lindex $words $index+1
}

set clocks {}
set uncertainty {}
set constants {}
set no_hold {}
set unlatched {}
set budgets {}
set derates {}
set load 0
foreach words $records {
    set command [lindex $words 0]
    switch -- $command {
        create_clock {
            dict set clocks [option $words -name] \
                [dict create period [option $words -period] port [lindex [lindex $words end] 0]]
        }
        set_clock_uncertainty {
            set side [expr {"-setup" in $words ? "setup" : "hold"}]
            foreach clock [lindex $words end] { dict set uncertainty $clock $side [lindex $words end-1] }
        }
        set_case_analysis {
            foreach name [lindex $words end] { dict set constants $name [lindex $words 1] }
        }
        set_timing_derate {
            # Global cell derates alone, since those of the SRAMs stay inside the macro
            if {"-cell_delay" in $words && [string index [lindex $words end] 0] eq "-"} {
                set value [lsearch -inline -regexp [lrange $words 1 end] {^[0-9.]+$}]
                dict set derates [expr {"-early" in $words ? "early" : "late"}] $value
            }
        }
        set_load {
            set load [lindex $words end-1]
        }
        set_driving_cell {
            set driver [option $words -lib_cell]
        }
        set_false_path {
            if {"-hold" in $words && [option $words -from] ne ""} { lappend no_hold {*}[option $words -from] }
        }
        set_max_delay {
            if {"-ignore_clock_latency" in $words && [option $words -from] ne ""} {
                foreach name [option $words -from] {
                    if {[dict exists $lib_pins $name]} { lappend unlatched $name }
                }
            }
        }
        set_input_delay - set_output_delay {
            set side [expr {"-max" in $words ? "max" : "min"}]
            set clock [option $words -clock]
            set value [option $words -$side]
            set arrival [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
            set budget [expr {$command eq "set_input_delay" ? $value - $arrival : $value + $arrival}]
            foreach name [lindex $words end] {
                if {[dict exists $budgets $name clock] && [dict get $budgets $name clock] ne $clock} {
                    problem "$name has delays on two clocks"
                }
                dict set budgets $name clock $clock
                dict set budgets $name $side $budget
            }
        }
    }
}
foreach needed {early late} {
    if {![dict exists $derates $needed]} { error "$sdc sets no $needed cell derate" }
}
if {![info exists driver]} { error "$sdc sets no driving cell" }

# ----------------------------------------------------------------------------
# Ports that the macro leaves unused or constant
# ----------------------------------------------------------------------------
# Found in the macro's netlist by macro_ports.tcl. Such a port has no arc
# in the view, and a constant output gets no chip register.
set quiet {}
set text [open [setting MACRO_PORTS]]
foreach line [split [read $text] \n] {
    if {[llength $line] == 2} { dict set quiet [lindex $line 0] [lindex $line 1] }
}
close $text

# ----------------------------------------------------------------------------
# Published insertion delay
# ----------------------------------------------------------------------------
# The macro's clock tree paths as the timer reads them: one instance, its
# clocks propagated from ideal ports, so the table's first point is taken.
set probe [file join $work probe_$corner.v]
set file [open $probe w]
set ports [lmap clock [dict keys $clocks] { dict get $clocks $clock port }]
puts $file "module probe ([join $ports {, }]);"
foreach port $ports { puts $file "  input $port;" }
puts $file "  tce u_macro ([join [lmap port $ports { string cat ".$port\($port\)" }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $probe
link_design probe
set insertion {}
dict for {clock data} $clocks {
    create_clock -name $clock -period [dict get $data period] [get_ports [dict get $data port]]
}
set_propagated_clock [all_clocks]
dict for {clock data} $clocks {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 2]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
        error "no insertion of $clock in the view:\n$text"
    }
    dict set insertion $clock [dict create early $early late $late mid [expr {($early + $late) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Chip netlist
# ----------------------------------------------------------------------------
# Each macro input is driven by a register on the clock of its budget,
# through the driving cell of the SDC, and each output taken by a register,
# named by the unit that it stands for. The registers' data inputs are tied
# low, since only their launch and capture are timed.
proc unit_of {name} {
    switch -glob -- $name {
        act_*   { return activation_source }
        wgt_*   { return weight_source }
        res_*   { return result_sink }
        ahb_*   { return fabric }
        hresetn { return fabric }
        rst_n   { return reset_source }
        scan_*  { return test_controller }
        default { return chip }
    }
}

proc net_name {engine name} {
    return "engine${engine}_[string map {[ _ ] {}} $name]"
}

set clock_ports [lmap clock [dict keys $clocks] { dict get $clocks $clock port }]
set shared [concat $clock_ports [dict keys $constants]]
set lines {}
lappend lines "module chip ([join $shared {, }]);"
foreach name $shared { lappend lines "  input $name;" }
lappend lines "  wire tie_low;" "  $tie u_tie (.L(tie_low));"

# One branch of each clock's tree for the chip registers and one for each
# macro, each a buffer whose delay is assigned below
proc clock_of_port {port} {
    dict for {clock data} $::clocks {
        if {[dict get $data port] eq $port} { return $clock }
    }
}
dict for {clock data} $clocks {
    set port [dict get $data port]
    lappend lines "  wire ${clock}_registers;" "  $buffer u_${clock}_registers (.A($port), .Y(${clock}_registers));"
    for {set engine 0} {$engine < $engines} {incr engine} {
        lappend lines "  wire ${clock}_engine$engine;" \
            "  $buffer u_${clock}_engine$engine (.A($port), .Y(${clock}_engine$engine));"
    }
}
set registers {}
for {set engine 0} {$engine < $engines} {incr engine} {
    set connections {}
    set done {}
    dict for {name direction} $lef_pins {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] && [dict exists $lib_buses $bus]} {
            if {$bus in $done} continue
            lappend done $bus
            set nets [lmap bit [dict get $lib_buses $bus] {
                expr {[dict exists $lef_pins $bit] ? [net_name $engine $bit] : "1'b0"}
            }]
            lappend connections "    .$bus\({[join $nets {, }]}\)"
        } elseif {$name in $clock_ports} {
            lappend connections "    .$name\([clock_of_port $name]_engine$engine\)"
        } elseif {$name in $shared} {
            lappend connections "    .$name\($name\)"
        } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
            lappend connections "    .$name\([net_name $engine $name]\)"
        } else {
            lappend connections "    .\\$name ([net_name $engine $name])"
        }
    }
    dict for {name direction} $lef_pins {
        if {$name in $shared} continue
        set net [net_name $engine $name]
        lappend lines "  wire $net;"
        if {![dict exists $budgets $name clock] || [dict exists $quiet $name] && $direction eq "output"} continue
        set clock [dict get $budgets $name clock]
        set register "[unit_of $name]_$net"
        set tree "${clock}_registers"
        if {$direction eq "input"} {
            lappend lines "  wire ${net}_launch;" \
                "  $flop $register (.CLK($tree), .D(tie_low), .QN(${net}_launch));" \
                "  $driver [string map {_engine _driver_engine} $register] (.A(${net}_launch), .Y($net));"
        } else {
            lappend lines "  $flop $register (.CLK($tree), .D($net), .QN());"
        }
        dict set registers $engine $name $register
    }
    lappend lines "  tce u_engine$engine (\n[join $connections ,\n]\n  );"
}
lappend lines "endmodule"
set chip [file join $work chip_$corner.v]
set file [open $chip w]
puts $file [join $lines \n]
close $file

# A LEF pin that the view lacks is wired here all the same, and the link
# leaves it out with a warning.
read_verilog $chip
if {![link_design chip]} { error "the chip netlist does not link" }
for {set engine 0} {$engine < $engines} {incr engine} {
    foreach name [dict keys $lef_pins] {
        if {![dict exists $lib_pins $name]} { problem "u_engine$engine/$name does not link: the view has no such pin" }
    }
}

# ----------------------------------------------------------------------------
# Chip constraints
# ----------------------------------------------------------------------------
# The chip's tree reaches every chip register at its insertion delay, and
# each macro clock pin earlier by the midpoint of the macro's published
# insertion, so that the macro's registers stand with the chip's. The
# clocks are propagated, so the view's arcs are taken as written, with the
# macro's own tree inside them.
dict for {clock data} $clocks {
    create_clock -name $clock -period [dict get $data period] [get_ports [dict get $data port]]
    foreach side {setup hold} {
        if {[dict exists $uncertainty $clock $side]} {
            set_clock_uncertainty -$side [dict get $uncertainty $clock $side] [get_clocks $clock]
        }
    }
    set_assigned_delay -cell -from [get_pins u_${clock}_registers/A] -to [get_pins u_${clock}_registers/Y] $latency
    for {set engine 0} {$engine < $engines} {incr engine} {
        set_assigned_delay -cell -from [get_pins u_${clock}_engine$engine/A] -to [get_pins u_${clock}_engine$engine/Y] \
            [expr {$latency - [dict get $insertion $clock mid]}]
    }
}
set_propagated_clock [all_clocks]

# The one buffer of the registers' branch stands for a whole tree, so its
# transition is set to the slew of a built tree.
dict for {clock data} $clocks {
    set_assigned_transition $slew [get_pins u_${clock}_registers/Y]
}
dict for {name value} $constants {
    set_case_analysis $value [get_ports $name]
}

# The view's checks hold the macro's on-chip variation but its clock-to-
# output arcs do not, so the SDC's derates go on the macro's cell delays,
# which leaves its checks as written. The chip registers stand for budgets
# and are not derated.
set_timing_derate -cell_delay -early [dict get $derates early] [get_lib_cells */tce]
set_timing_derate -cell_delay -late  [dict get $derates late]  [get_lib_cells */tce]

# A register's clock to output is the whole input budget, to which the
# driving cell adds its delay as at the macro's own sign-off, and a
# register's setup and hold checks are the output budget, so each outside
# path takes its budget exactly.
for {set engine 0} {$engine < $engines} {incr engine} {
    if {![dict exists $registers $engine]} continue
    dict for {name register} [dict get $registers $engine] {
        set max [dict get $budgets $name max]
        set min [expr {[dict exists $budgets $name min] ? [dict get $budgets $name min] : $max}]
        if {[dict get $lib_pins $name] eq "input"} {
            set_assigned_delay -cell -max -from [get_pins $register/CLK] -to [get_pins $register/QN] $max
            set_assigned_delay -cell -min -from [get_pins $register/CLK] -to [get_pins $register/QN] $min
        } else {
            set_assigned_check -setup -from [get_pins $register/CLK] -to [get_pins $register/D] $max
            set_assigned_check -hold  -from [get_pins $register/CLK] -to [get_pins $register/D] [expr {-$min}]
            set_load $load [get_nets [net_name $engine $name]]
        }
        if {$name in $no_hold} {
            set_false_path -hold -to [get_pins u_engine$engine/$name]
        }
    }
}

# ----------------------------------------------------------------------------
# Links, constraints and slacks
# ----------------------------------------------------------------------------
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_text \n] {
    if {[string trim $line] ne ""} { problem "check_setup: [string trim $line]" }
}

proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

set rows {}
set linked 0
for {set engine 0} {$engine < $engines} {incr engine} {
    set instance u_engine$engine
    dict for {name direction} $lib_pins {
        set pin [get_pins -quiet $instance/$name]
        if {$pin eq "" || [get_nets -quiet -of_objects $pin] eq ""} {
            problem "$instance/$name is not connected"
            continue
        }
        incr linked
        set setup [slack $pin max]
        set hold [slack $pin min]
        set budget [expr {[dict exists $budgets $name clock] ? [dict get $budgets $name clock] : ""}]
        if {$name in $clock_ports} {
            set status [expr {[sta::is_clock $pin] ? "clock" : "no clock"}]
        } elseif {[dict exists $constants $name]} {
            set status "held at [dict get $constants $name]"
        } elseif {[dict exists $quiet $name]} {
            set status [expr {$setup eq "" && $hold eq "" ? "[dict get $quiet $name] in the macro" : "[dict get $quiet $name] but timed"}]
        } elseif {$setup eq ""} {
            set status "unconstrained"
        } elseif {$hold eq "" && $name ni $no_hold} {
            set status "no hold check"
        } elseif {$setup < 0 || ($hold ne "" && $hold < 0)} {
            set status "negative slack"
        } else {
            set status [expr {$name in $unlatched ? "met, bound by its view arc" : "met"}]
        }
        if {$status ni {clock met "met, bound by its view arc" "unused in the macro" "constant in the macro"}
            && ![string match "held at*" $status]} {
            problem "$instance/$name: $status"
        }
        set max [expr {[dict exists $budgets $name max] ? [dict get $budgets $name max] : ""}]
        set min [expr {[dict exists $budgets $name min] ? [dict get $budgets $name min] : ""}]
        lappend rows [list $instance $name $direction [unit_of $name] $budget $max $min $setup $hold $status]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > [file rootname $report].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > [file rootname $report].hold.rpt

proc ps {value} {
    if {$value eq ""} { return - }
    format %.2f $value
}

set out [open $report w]
puts $out "Chip-level timing of $engines tce instances at [string toupper $corner], func mode"
puts $out ""
puts $out "Read: $liberty, $lef, $sdc, and the ports that [file tail [setting MACRO_PORTS]] lists from $handoff/tce.v."
puts $out "Chip registers at $latency ps of clock insertion with $slew ps of clock slew, inputs driven by $driver"
puts $out "behind the registers and outputs loaded with $load fF. Times in ps."
puts $out ""
puts $out "Pins"
puts $out "  $pin_count"
puts $out "  linked and connected: $linked of [expr {$engines * [dict size $lib_pins]}]"
puts $out "  unused or constant in the macro: [join [dict keys $quiet]]"
puts $out ""
puts $out "Clocks, with the macro's published insertion (rising edge)"
puts $out [format "  %-6s %-8s %-12s %-12s %-12s %-12s %s" clock period "insertion" "" "chip regs" "macro pin" uncertainty]
puts $out [format "  %-6s %-8s %-12s %-12s %-12s %-12s %s" "" "" earliest latest latency latency "setup/hold"]
dict for {clock data} $clocks {
    set values [dict get $insertion $clock]
    puts $out [format "  %-6s %-8s %-12.2f %-12.2f %-12.2f %-12.2f %s/%s" $clock [dict get $data period] \
        [dict get $values early] [dict get $values late] $latency \
        [expr {$latency - [dict get $values mid]}] [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold]]
}
puts $out ""
puts $out "Interface paths by unit, the worst pin of all engines and the pin count of all engines"
puts $out [format "  %-18s %-7s %-6s %5s %-12s %-12s %-12s %-12s" unit dir clock pins "setup slack" "hold slack" \
    "max budget" "min budget"]
set groups {}
foreach row $rows {
    lassign $row instance name direction unit clock max min setup hold status
    if {$clock eq ""} continue
    set key [list $unit $clock $direction]
    if {![dict exists $groups $key]} { dict set groups $key [dict create pins 0 setup {} hold {} max $max min $min] }
    set group [dict get $groups $key]
    dict incr group pins
    foreach field {setup hold} value [list $setup $hold] {
        if {$value ne "" && ([dict get $group $field] eq "" || $value < [dict get $group $field])} {
            dict set group $field $value
        }
    }
    dict set groups $key $group
}
dict for {key group} $groups {
    lassign $key unit clock direction
    puts $out [format "  %-18s %-7s %-6s %5d %-12s %-12s %-12s %-12s" $unit $direction $clock [dict get $group pins] \
        [ps [dict get $group setup]] [ps [dict get $group hold]] [ps [dict get $group max]] [ps [dict get $group min]]]
}
puts $out ""
puts $out "Problems"
if {[llength $problems]} {
    foreach line $problems { puts $out "  $line" }
} else {
    puts $out "  none"
}
puts $out ""
puts $out "Every macro pin"
puts $out [format "  %-10s %-20s %-7s %-18s %-6s %-10s %-10s %-10s %-10s %s" instance pin dir unit clock \
    "max budget" "min budget" setup hold status]
foreach row $rows {
    lassign $row instance name direction unit clock max min setup hold status
    puts $out [format "  %-10s %-20s %-7s %-18s %-6s %-10s %-10s %-10s %-10s %s" $instance $name $direction $unit \
        [expr {$clock eq "" ? "-" : $clock}] [ps $max] [ps $min] [ps $setup] [ps $hold] $status]
}
close $out

puts "chip timing at $corner: [llength $problems] problems, report $report"
exit [expr {[llength $problems] > 0}]
