# ============================================================================
# regions.tcl : channel cells joined to their regions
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
