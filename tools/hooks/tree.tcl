# ============================================================================
# tree.tcl : laypnr options of the clock tree
# ============================================================================
# The tree builder spends skew on data paths unless a limit bounds it, and
# repair then keeps within the same limit.
lappend ::tree_options -max_skew $::clock_max_skew
