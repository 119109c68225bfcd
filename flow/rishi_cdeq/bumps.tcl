# ============================================================================
# bumps.tcl : bump feed points of the top power grid
# ============================================================================

set block        [ord::get_db_block]
set die          [$block getDieArea]
set bump_pitch   $::env(BUMP_PITCH)
set bump_offset  $::env(BUMP_OFFSET)

# ------------------------------------------------------------ bump feed points
# A bump is taken as the M9 straps of its own rail inside a square of
# BUMP_SIDE centred on it. Each strap inside the square gives points every
# 2 um along its middle, which sign-off takes as power sources.
set half   [expr {$::env(BUMP_SIDE) / 2.0}]
set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
set column 0
for {set x $bump_offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set low    [expr {max($y - $half, [ord::dbu_to_microns [$box yMin]])}]
        set high   [expr {min($y + $half, [ord::dbu_to_microns [$box yMax]])}]
        if {abs($middle - $x) > $half || $low > $high} {
          continue
        }
        for {set along $low} {$along <= $high} {set along [expr {$along + 2.0}]} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $middle $along]
        }
        incr found
      }
    }
    if {$found == 0} {
      error [format "bump %s at %.1f %.1f has no M9 strap of its rail" $net $x $y]
    }
    dict incr bumps $net
    incr row
  }
  incr column
}

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Bump feed points of $::env(DESIGN_NAME), written by flow/rishi_cdeq/bumps.tcl"
puts $sources "\[power.sources\]"
dict for {net list} $points {
  puts $sources "$net = \[\n  [join $list ",\n  "],\n\]"
}
close $sources
puts "bumps VDD [dict get $bumps VDD], VSS [dict get $bumps VSS];\
      feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]]"
