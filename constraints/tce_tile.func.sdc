# ============================================================================
# tce_tile.func.sdc : tile constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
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
# Functional mode: the scan multiplexers select D and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers of both levels.
# The top's part is its launching flop (60 ps clock to output at SS),
# repeated wire on M6 and M7 at about 0.45 ps/um, and the branches of a
# broadcast to 16 tiles (60 ps), all with the 5% late derate.
#
#   ports               top side                      top needs   delay   tile keeps
#   tok_*, wbus_*       feeder and loader, 550 um     390 ps      550 in  420 ps
#   exp_advance, reset  sequencer, reset, 300 um      270 ps      400 in  570 ps
#   exp_data            bank adder under the tile     see below   780 out 190 ps
#   exp_valid           sequencer, 300 um, AND of 16  about 650   700 out 270 ps
#   scan_in, scan_out   chip test ports               30% of the period
#
# exp_data joins the SRAM read data at the bank adder. The read data arrives
# at 240 ps (218 ps clock to output and 10%), so exp_data must be there no
# later, which leaves it 220 ps to the tile pin after 20 ps of wire.
# Minimum input delays are the shortest launch from the top at FF (a flop
# and the shortest repeated wire). Outputs carry no hold requirement of the
# tile's own, since the bank path's hold is repaired in the top.
set outside [at_mean_arrival clk]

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

# Scan ports
set_input_delay  {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]
