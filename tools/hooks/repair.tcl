# ============================================================================
# repair.tcl : laypnr sign-off aim for timing repair
# ============================================================================
# Repairs aim at sign-off's reading of the layout (crosstalk, the slower
# reading of gated clocks) until the repaired hook takes the aim off.
set_signoff_aim

# Repairs keep every port's buffer, unread inputs' too, since sign-off asks
# for one at each port.
set_opt_config -keep_port_buffers 1
