# ============================================================================
# place_repair.tcl : setup repair of paths that legalization lengthened
# ============================================================================

# Repair puts buffers on the straight line of a route, also over a
# partition, and legalization then moves them out to its edge. A second
# round repairs the paths that this has lengthened.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
