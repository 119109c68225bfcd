# ============================================================================
# global_place.tcl : timing and routability driven global placement
# ============================================================================

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
