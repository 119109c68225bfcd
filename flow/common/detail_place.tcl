# ============================================================================
# detail_place.tcl : legal placement of all cells
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
