# ============================================================================
# tce_resets.func.sdc : release 1.5 bounds on two reset crossings
# ============================================================================
# Units are ps. Read after tce.func.sdc.

# The core reset clears the framing flag and raises reset_q one core period
# before it clears busy_c. The register file needs both to reach their
# synchronizers no later than the fall of busy_c, so these two crossings
# are held to half a core period. The lead that is left covers the core
# clock's skew between the launching flops.
set_max_delay 500 -ignore_clock_latency -from [get_cells spare_g008_flop] -to [get_clocks hclk]
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_reset_sync.reset_q$_DFF_P_}] -to [get_clocks hclk]
