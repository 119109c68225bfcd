# ============================================================================
# global_route.tcl : top global routes with hold repair in every mode
# ============================================================================

set congestion $::env(REPORTS_DIR)/$::env(STAGE).congestion.rpt
file delete -force $congestion

source $::env(FLOW_DIR)/rishi_cdeq/modes.tcl
source $::env(FLOW_DIR)/common/global_route.tcl

# ------------------------------------------------------------ overflow
# The router ends its rounds with an overflow left over and no error, so
# the step stops here on any gcell edge that its report lists.
if {[file exists $congestion]} {
  set file  [open $congestion]
  set edges [regexp -all {violation type} [read $file]]
  close $file
  if {$edges > 0} {
    error "global route: $edges gcell edges over capacity, listed in $congestion"
  }
}
