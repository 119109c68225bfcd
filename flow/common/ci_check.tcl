# ============================================================================
# ci_check.tcl : runs the CI checks on a saved stage
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/ci_checks.tcl
