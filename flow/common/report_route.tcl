# ============================================================================
# report_route.tcl : timing, clock and area of the routed partition
# ============================================================================

source $::env(FLOW_DIR)/common/open_corners.tcl

set prefix $::env(REPORTS_DIR)/$::env(STAGE)

# ------------------------------------------------------------ parasitics
# The timer reads the extracted wires back from the SPEF.
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef  $spef

# ------------------------------------------------------------ worst paths
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 \
    -fields {slew cap input_pins fanout} > $prefix.paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 \
    >> $prefix.paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# ------------------------------------------------------------ clock
set clock_report $prefix.clock.rpt
file delete -force $clock_report
foreach corner {ss ff} {
  report_clock_skew    -scenes $corner -digits 1 >> $clock_report
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
}

# ------------------------------------------------------------ cells
set block       [ord::get_db_block]
set cell_count  0
set cell_area   0.0
set macro_area  0.0
set hold_count  0
set hold_area   0.0
set clock_count 0
set slvt        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match "FILL*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match "clkbuf*" [$inst getName]]} {
    incr clock_count
  }
  if {[string match "*_SL" $name]} {
    incr slvt
  }
}

set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ------------------------------------------------------------ summary
set summary [open $prefix.rpt w]
puts $summary [format "%-22s %12s"   stage               $::env(STAGE)]
puts $summary [format "%-22s %12s"   parasitics          extracted]
foreach corner {ss ff} {
  puts $summary [format "%-22s %12.1f" setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]]
  puts $summary [format "%-22s %12.1f" setup_tns_${corner}_ps [sta::total_negative_slack -max -scene $corner]]
  puts $summary [format "%-22s %12.1f" hold_wns_${corner}_ps  [sta::worst_slack -min -scene $corner]]
  puts $summary [format "%-22s %12.1f" hold_tns_${corner}_ps  [sta::total_negative_slack -min -scene $corner]]
}
puts $summary [format "%-22s %12d"   cells               $cell_count]
puts $summary [format "%-22s %12d"   clock_buffers       $clock_count]
puts $summary [format "%-22s %12d"   hold_buffers        $hold_count]
puts $summary [format "%-22s %12.1f" hold_area_pct       [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "%-22s %12.1f" cell_area_um2       $cell_area]
puts $summary [format "%-22s %12.1f" macro_area_um2      $macro_area]
puts $summary [format "%-22s %12.1f" core_area_um2       $core_area]
puts $summary [format "%-22s %12.1f" utilization_pct     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %12.1f" slvt_pct            [expr {100.0 * $slvt / $cell_count}]]
close $summary

puts [exec cat $clock_report]
puts [exec cat $prefix.rpt]
