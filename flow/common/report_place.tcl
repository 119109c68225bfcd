# ============================================================================
# report_place.tcl : timing, area and utilization after placement
# ============================================================================

# Timing is read at the slow corner of the loaded libraries, with the
# derates and uncertainty of the SDC, wires estimated from placement and
# ideal clocks.

estimate_parasitics -placement

set prefix $::env(REPORTS_DIR)/$::env(STAGE)

# ------------------------------------------------------------ worst paths
report_checks -path_delay max -group_path_count 3 -digits 1 \
  -fields {slew cap input_pins fanout} > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $prefix.paths.rpt

set paths [open $prefix.worst.rpt w]
puts $paths [format "%9s %6s  %-60s %s" slack_ps levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set start  [get_property $path startpoint]
  set levels 0
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  if {![get_property $start is_port]} {
    incr levels -1
  }
  puts $paths [format "%9.1f %6d  %-60s %s" [get_property $path slack] $levels \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
close $paths

# ------------------------------------------------------------ cells
set block       [ord::get_db_block]
set cell_count  0
set cell_area   0.0
set macro_area  0.0
set flops       0
set slvt        0
set taps        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match "$::env(SCAN_CELL)*" [$master getName]]} {
    incr flops
  }
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
  if {[$master getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}

set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ------------------------------------------------------------ summary
set summary [open $prefix.rpt w]
puts $summary [format "%-22s %12s"   stage               $::env(STAGE)]
puts $summary [format "%-22s %12.1f" setup_wns_ps        [sta::worst_slack -max]]
puts $summary [format "%-22s %12.1f" setup_tns_ps        [sta::total_negative_slack -max]]
puts $summary [format "%-22s %12.1f" hold_wns_ps         [sta::worst_slack -min]]
puts $summary [format "%-22s %12d"   cells               $cell_count]
puts $summary [format "%-22s %12d"   scan_flops          $flops]
puts $summary [format "%-22s %12d"   taps_and_endcaps    $taps]
puts $summary [format "%-22s %12.1f" cell_area_um2       $cell_area]
puts $summary [format "%-22s %12.1f" macro_area_um2      $macro_area]
puts $summary [format "%-22s %12.1f" core_area_um2       $core_area]
puts $summary [format "%-22s %12.1f" utilization_pct     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %12.1f" slvt_pct            [expr {100.0 * $slvt / $cell_count}]]
close $summary

puts [exec cat $prefix.rpt]
