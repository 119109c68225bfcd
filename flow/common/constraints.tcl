# ============================================================================
# constraints.tcl : functional constraints read again behind the tree
# ============================================================================

# The stage opened the constraints as written before the tree, with port
# budgets counted from ideal clocks. They are read again with the tree in
# place, so that the budgets count from the mean clock arrival. The first
# set_mode drops the constraints that the stage had read.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
