# ============================================================================
# post_cts.tcl : top repair after the tree in every mode
# ============================================================================

source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

# ------------------------------------------------------------ timing behind the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ electrical
repair_design

# ------------------------------------------------------------ setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ------------------------------------------------------------ hold
# The platform bars the kit's delay cells, which give a string of buffers'
# delay in one cell. They are let in for hold repair alone, and only the
# ends that miss the margin are padded.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
