# ============================================================================
# detail_place.tcl : legal placement, channel cells kept in place
# ============================================================================

# Legalization keeps every cell that is not a member out of a region, so
# the logic and repair buffers that global placement and repair put in a
# channel join its region first and stay beside the flops they serve.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] ||
          [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        incr joined
      }
    }
  }
  puts "region [$region getName]: $joined cells joined, [llength [$region getRegionInsts]] in all"
}

detailed_placement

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
