# ============================================================================
# cts.tcl : register clock tree with the SRAMs on its leaves
# ============================================================================

estimate_parasitics -placement

set block      [ord::get_db_block]
set clock_net  [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# ------------------------------------------------------------ SRAMs off the tree
# The tree builder would give the SRAM clock pins a macro tree of their
# own, clocked well before the registers around them. They leave the net
# while the tree is built and join the nearest free-running register leaf
# afterwards; a leaf behind a clock gate would gate the SRAM too.
set sram_clocks {}
set free_running {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks $iterm
  } elseif {[string match "$::env(SCAN_CELL)*" [[$inst getMaster] getName]]} {
    lappend free_running $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# ------------------------------------------------------------ tree
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# CTS_ARGS holds the tree builder's own limits on skew and slew.
clock_tree_synthesis \
  -root_buf  $::env(CTS_BUF_CELL) \
  -buf_list  $::env(CTS_BUF_CELL) \
  {*}$::env(CTS_ARGS)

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
set report $::env(REPORTS_DIR)/$::env(STAGE).clock.rpt
file delete -force $report
foreach corner {ss ff} {
  report_clock_skew    -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
puts [exec cat $report]
