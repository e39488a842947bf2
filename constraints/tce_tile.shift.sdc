# ============================================================================
# tce_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports take 30% of the shift period. The other ports keep their
# functional budgets, since the same top registers drive and take them.
set outside [at_mean_arrival clk]

# Scan ports
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Token bus and weight bus
set spine_inputs [get_ports {tok_* wbus_*}]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 100 $spine_inputs

# Sequencer and reset
set sequencer_inputs [get_ports {exp_advance reset}]
set_input_delay {*}$outside -max 400 $sequencer_inputs
set_input_delay {*}$outside -min  50 $sequencer_inputs

# Export bus
set_output_delay {*}$outside -max 780 [get_ports {exp_data[*]}]
set_output_delay {*}$outside -min   0 [get_ports {exp_data[*]}]
set_output_delay {*}$outside -max 700 [get_ports exp_valid]
set_output_delay {*}$outside -min   0 [get_ports exp_valid]
