# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================

# ------------------------------------------------------------ entry check
# Detailed routing is started only where the global routes nearly meet
# setup; global_route has already refused any overflow.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "detailed route: setup %.1f ps on global routes" $setup_slack]
if {$setup_slack < $::env(ROUTE_SETUP_LIMIT)} {
  error [format "setup %.1f ps on global routes, under the limit of %s ps" \
    $setup_slack $::env(ROUTE_SETUP_LIMIT)]
}

# ------------------------------------------------------------ route
set drc_report $::env(REPORTS_DIR)/$::env(STAGE).drc.rpt
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $drc_report \
  -verbose              1
