# ============================================================================
# route_repair.tcl : top timing and overflow on global routes
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/rishi_cdeq/port_hold_margin.tcl
read_port_hold_margin $::env(RESULTS_DIR)/4_cts.port_hold_margin
source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl

set congestion $::env(REPORTS_DIR)/5_1_grt.congestion.rpt
file delete -force $congestion

# ------------------------------------------------------------ global routes again
# Hold waits for the extracted wires of the ECO stage. The design is
# routed again only for the router's summary of overflow.
utl::teeStringBegin
global_route -congestion_report_file $congestion -verbose
set route_messages [utl::teeStringEnd]

# ------------------------------------------------------------ timing
estimate_parasitics -global_routing

foreach scene {ss ff ss_shift ff_shift ss_capture ff_capture} {
  puts [format "global route %-10s setup %7.1f ps, tns %7.1f ps, hold %7.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------ overflow
# The rounds may end with an edge or two over the capacity that the
# adjustment leaves, with tracks still free on them, as at the west end of
# the first channel in run r14 (22 of 21 tracks). Those are left to the
# detailed router, which writes its violations to a report of its own.
# An edge short of tracks stops the step here. The router's summary is
# read by a procedure of the tool notes (ROUTE_OVERFLOW_TCL).
source $::env(ROUTE_OVERFLOW_TCL)
lassign [route_overflow $route_messages] tracks edges short
puts "global route: $tracks tracks over the adjusted capacity on $edges gcell edges, $short edges short of tracks"
if {$short > 0} {
  error "global route: $short gcell edges short of tracks, listed in $congestion"
}
