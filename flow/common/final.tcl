# ============================================================================
# final.tcl : supplies and checks of the routed partition
# ============================================================================

global_connect
check_placement -verbose
