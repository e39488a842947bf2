# ============================================================================
# eco/views.tcl : timing views of the patched top, gates timed input by input
# ============================================================================
# laypnr times the inputs of a gate that carry one net as switching together
# (its default), which shortens the earliest arc of such a gate by up to
# 20 ps in this kit. A Liberty view is timed from the cells' tables, one input
# at a time, and so is the routed netlist by a Liberty-based timer, so the view
# is written with the inputs timed one by one.
set_joint_inputs 0
