# ============================================================================
# tce.func.sdc : top functional mode constraints
# ============================================================================
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, so every scan mux selects its
# data input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# Activation stream
set_input_delay  {*}$core -max 450 [get_ports {act_tdata[*] act_tvalid act_tlast}]
set_input_delay  {*}$core -min 0   [get_ports {act_tdata[*] act_tvalid act_tlast}]
set_output_delay {*}$core -max 450 [get_ports act_tready]
set_output_delay {*}$core -min 0   [get_ports act_tready]

# Weight stream
set_input_delay  {*}$core -max 400 [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay  {*}$core -min 0   [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_output_delay {*}$core -max 400 [get_ports wgt_tready]
set_output_delay {*}$core -min 0   [get_ports wgt_tready]

# Result stream
set_input_delay  {*}$core -max 550 [get_ports res_tready]
set_input_delay  {*}$core -min 0   [get_ports res_tready]
set_output_delay {*}$core -max 550 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core -min 0   [get_ports {res_tdata[*] res_tvalid res_tlast}]

# Scan ports of the core clock chains, at 30% of the period
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    if {$chain == 19} continue
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 300 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival hclk]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Top scan chain 19 holds the register file's flops, at 30% of the period
set_input_delay  {*}$fabric -max 750 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# The core reset is asynchronous and enters a two-flop synchronizer. The
# zero input delay only gives the pin a clock for the bound, which keeps
# its delay within one core period so that the release is seen well
# inside the specified minimum length. It has no hold check.
set_input_delay 0 {*}$core [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The start request and the acknowledge and busy levels cross between the
# two clocks through two-flop synchronizers, and the shape crosses as data
# held stable while the request is high. One core period bounds every
# crossing so that the shape settles before the synchronized request
# samples it. Hold has no meaning across asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
