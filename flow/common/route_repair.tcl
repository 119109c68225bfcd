# ============================================================================
# route_repair.tcl : hold repair on global routes
# ============================================================================

# The global routes foretell the extracted wires better than placement, so
# hold is repaired once more on them, with a margin for the flat timing of
# the level above. The whole design is then routed again, which takes
# seconds and ends with a congestion report of its own.
source $::env(FLOW_DIR)/common/constraints.tcl

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt -verbose

# ------------------------------------------------------------ timing
estimate_parasitics -global_routing

foreach corner {ss ff} {
  puts [format "global route %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
