# ============================================================================
# stage_corners.tcl : runs one clocked layout step at both corners
# ============================================================================

source $::env(FLOW_DIR)/common/open_corners.tcl
source $::env(STAGE_TCL)
source $::env(FLOW_DIR)/common/save.tcl
