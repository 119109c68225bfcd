# ============================================================================
# fill_check.tcl : rows covered by cells, taps and fill
# ============================================================================

# Every row must be filled, so that each n-well runs unbroken to a tap.
global_connect
check_placement -verbose

# ------------------------------------------------------------ check
# Cells, taps and fill together must cover the rows exactly.
set block      [ord::get_db_block]
set row_area   0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "fill: rows %.1f um2, cells, taps and fill %.1f um2" \
  [expr {$row_area / double($dbu) ** 2}] [expr {$cell_area / double($dbu) ** 2}]]
if {$row_area != $cell_area} {
  error [format "fill: %.3f um2 of the rows left empty" [expr {($row_area - $cell_area) / double($dbu) ** 2}]]
}
