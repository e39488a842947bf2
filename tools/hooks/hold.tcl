# ============================================================================
# hold.tcl : laypnr hold repair to a stage's margin
# ============================================================================
# Only ends that miss hold_margin_now are padded. Without -hold_missed_only
# the repair also pads ends that meet it narrowly, which took about 7,000
# buffers for 139 failing ends on the top's global routes.
repair_timing -hold -hold_margin $::hold_margin_now -hold_missed_only
