# ============================================================================
# after_cts.tcl : SRAM clock leaves, scan order and repair behind the tree
# ============================================================================

# The stock step sources its hooks inside a procedure. This one runs again
# at global level, where its procedures find its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

set sram_clocks  $::sram_clocks
set free_running $::free_running

# ------------------------------------------------------------ SRAMs on the leaves
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach sram_clock $sram_clocks {
  lassign [pin_center $sram_clock] sram_x sram_y
  set nearest  ""
  set distance inf
  foreach iterm $free_running {
    lassign [pin_center $iterm] x y
    set gap [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest  [$iterm getNet]
    }
  }
  $sram_clock connect $nearest
  puts [format "cts: %s/clk on leaf %s, %.1f um from its nearest register" \
    [[$sram_clock getInst] getName] [$nearest getName] [ord::dbu_to_microns $distance]]
}

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts.clock.rpt
file delete -force $report
foreach corner {ss ff} {
  report_clock_skew    -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
puts [exec cat $report]

# ------------------------------------------------------------ scan order
source $::env(FLOW_DIR)/common/scan_order.tcl

# ------------------------------------------------------------ timing behind the tree
source $::env(FLOW_DIR)/common/constraints.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------ electrical
repair_design

# ------------------------------------------------------------ setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ------------------------------------------------------------ hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ------------------------------------------------------------ legalize
detailed_placement
check_placement -verbose

# ------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
