# ============================================================================
# post_cts.tcl : setup and hold repair behind the clock tree
# ============================================================================

# ------------------------------------------------------------ timing behind the tree
# This session read the SDC with the tree in place, so the port budgets
# already count from the mean clock arrival.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ electrical
repair_design

# ------------------------------------------------------------ setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ------------------------------------------------------------ hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
