# ============================================================================
# macro_ports.tcl : macro ports that its netlist leaves unused or constant
# ============================================================================
# An input that drives nothing inside the macro, or an output that a
# constant drives, has no arc in the timing view. The chip run reads this
# list to tell them from a view that lacks an arc.
source [file join [file dirname [info script]] .. handoff common.tcl]

set corner [setting CORNER]
set handoff [setting HANDOFF]

read_level tce $corner $handoff/tce.v "" "[setting SRAM_LIB] $handoff/tce_tile_$corner.lib"

set file [open [setting OUT] w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [[sta::top_instance] find_pin $name]
    set direction [get_property $port direction]
    set value [sta::pin_sim_logic_value $pin]
    set edges 0
    foreach vertex [$pin vertices] {
        set iterator [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        while {[$iterator has_next]} {
            $iterator next
            incr edges
        }
        $iterator finish
    }
    if {$direction eq "input" && !$edges} {
        puts $file "$name unused"
    } elseif {$direction eq "output" && $value in {0 1}} {
        puts $file "$name constant"
    } elseif {$direction eq "output" && !$edges} {
        puts $file "$name undriven"
    }
}
close $file
puts "wrote [setting OUT]"
