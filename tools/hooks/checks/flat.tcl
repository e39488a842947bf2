# ============================================================================
# checks/flat.tcl : flat timing with gates timed input by input
# ============================================================================
# With the tiles linked as hierarchy, laypnr times a few gates of some tile
# copies as if inputs on different nets switched together (FAx1 _16039_ of
# g_tile[2] reads A to CON 12 ps slow), where the tile alone and OpenSTA do
# not. Joint timing is therefore turned off, as in a Liberty-based timer.
set_joint_inputs 0
