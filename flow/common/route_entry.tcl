# ============================================================================
# route_entry.tcl : setup on global routes before detailed routing
# ============================================================================

# Detailed routing is started only where the global routes nearly meet
# setup; the global routing hook has already refused any overflow.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "detailed route: setup %.1f ps on global routes" $setup_slack]
if {$setup_slack < $::env(ROUTE_SETUP_LIMIT)} {
  error [format "setup %.1f ps on global routes, under the limit of %s ps" \
    $setup_slack $::env(ROUTE_SETUP_LIMIT)]
}
