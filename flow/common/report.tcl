# ============================================================================
# report.tcl : reports on a saved stage
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report_place.tcl
