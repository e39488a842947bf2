# ============================================================================
# synth.tcl : gatesyn synthesis of one block
# ============================================================================
# Run from the project root by tools.mk with SYNTH_* set in the environment.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS $out]
file mkdir $out $reports

set_thread_count [setting NUM_CORES 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units, so a macro's view comes last.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
read_lef [setting SYNTH_LEFS]
source [setting SYNTH_RC]
set_dont_use [setting SYNTH_DONT_USE]

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pin, so the estimate must not add the tree's depth at the ports.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its own flop and polarity, so that the
# floorplan is sized for the scan flops that replace them and the sign-off
# comparison finds each register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set boxes {}
foreach box [setting SYNTH_BLACKBOX] { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes [setting SYNTH_RTL]

read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                > $reports/synth_results.rpt
report_estimate               > $reports/synth_estimate.rpt
report_cell_usage -flat       > $reports/synth_cells.rpt
report_design_area            > $reports/synth_area.rpt
report_checks -path_count 20  > $reports/synth_paths.rpt
report_wns                    > $reports/synth_wns.rpt
report_tns                    > $reports/synth_tns.rpt
write_register_record -flat     $reports/synth_registers.tsv

write_netlist -flat $out/$top.v
