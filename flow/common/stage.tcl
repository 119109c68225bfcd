# ============================================================================
# stage.tcl : runs one layout step between saved databases
# ============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(STAGE_TCL)
source $::env(FLOW_DIR)/common/save.tcl
