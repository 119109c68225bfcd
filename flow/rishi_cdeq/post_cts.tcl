# ============================================================================
# post_cts.tcl : top repair after the tree in every mode
# ============================================================================

source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl
source $::env(FLOW_DIR)/common/post_cts.tcl
